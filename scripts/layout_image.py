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
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(out, 1000, int(1000 * box.height() / box.width()))
