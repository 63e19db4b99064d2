import os
import pya

# STREAM OUT
# The routed DEF is read with the LEFs of the flow and each cell's layout is
# taken from the kit's GDS, then written as one GDS.
platform = os.environ["PLATFORM_DIR"]
sram = os.environ["SRAM_DIR"]
build = os.environ["BUILD_DIR"]
lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
gds = [f"{platform}/gds/sg13g2_stdcell.gds"]
if os.environ["PADS"] == "1":
    lefs += [f"{platform}/lef/sg13g2_io.lef", f"{platform}/lef/bondpad_70x70.lef"]
    gds += [f"{platform}/gds/sg13g2_io.gds", f"{platform}/gds/bondpad_70x70.gds"]
lefs += [f"{sram}/lef/{name}.lef" for name in os.environ["MACROS"].split()]
gds += [f"{sram}/gds/{name}.gds" for name in os.environ["MACROS"].split()]
lefs += [f"{os.path.dirname(build)}/{name}/{name}.lef" for name in os.environ["BLOCKS"].split()]
gds += [f"{os.path.dirname(build)}/{name}/6_final.gds" for name in os.environ["BLOCKS"].split()]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.macro_layout_files = [os.path.abspath(path) for path in gds]
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = f"{platform}/sg13g2.map"

merged = pya.Layout()
merged.read(routed, options)
merged.write(out)
