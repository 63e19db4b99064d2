import os
import pya

# LAYOUT
# The DEF is read with the technology, cell, pad and macro LEFs that the
# flow used, so that every instance shows its outline and pins.
platform = os.environ["PLATFORM_DIR"]
sram = os.environ["SRAM_DIR"]
build = os.environ["BUILD_DIR"]
lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
if os.environ["PADS"] == "1":
    lefs += [f"{platform}/lef/sg13g2_io.lef", f"{platform}/lef/bondpad_70x70.lef"]
lefs += [f"{sram}/lef/{name}.lef" for name in os.environ["MACROS"].split()]
lefs += [f"{os.path.dirname(build)}/{name}/{name}.lef" for name in os.environ["BLOCKS"].split()]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

# PICTURE
view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()

# SPARE GROUPS
# Each group is drawn as a red square of 24 um around its cells.
spares = os.path.splitext(layout)[0] + ".spares"
if os.path.exists(spares):
    cellview = view.active_cellview()
    target = cellview.layout()
    marker = target.layer(pya.LayerInfo(1000, 0, "spares"))
    for line in open(spares):
        x0, y0, x1, y1 = (float(value) for value in line.split())
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        cellview.cell.shapes(marker).insert(pya.DBox(x - 12, y - 12, x + 12, y + 12))
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xFF0000
    properties.frame_color = 0xFF0000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(out, 1000, int(1000 * box.height() / box.width()))
