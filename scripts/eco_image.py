import os
import pya

# LAYOUT
# As scripts/layout_image.py reads it, with each wire carrying its net's
# name, so that the nets that the ECO routed can be picked out.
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
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
cellview = view.active_cellview()
target = cellview.layout()
top = cellview.cell

# CHANGED NETS
# Their wires are copied to a layer of their own, drawn in red over the
# rest, and the picture is framed on them.
names = set(open(nets).read().split())
marker = target.layer(pya.LayerInfo(1001, 0, "eco"))
frame = pya.Box()
found = set()
for index in target.layer_indexes():
    for shape in top.shapes(index).each():
        name = shape.property(1)
        if name in names:
            top.shapes(marker).insert(shape.polygon)
            frame += shape.bbox()
            found.add(name)
missing = names - found
if missing:
    raise SystemExit(f"ECO IMAGE FAIL no wires of {' '.join(sorted(missing))} in {layout}")

properties = pya.LayerPropertiesNode()
properties.source = "1001/0@1"
properties.fill_color = 0xFF0000
properties.frame_color = 0xFF0000
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
margin = int(15 / target.dbu)
view.zoom_box(frame.enlarged(margin, margin).to_dtype(target.dbu))
box = frame.enlarged(margin, margin)
view.save_image(out, 1000, int(1000 * box.height() / box.width()))
print(f"ECO IMAGE {len(found)} nets in a box of {box.width() * target.dbu:.0f} x {box.height() * target.dbu:.0f} um")
