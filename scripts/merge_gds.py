import os
import sys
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

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.macro_layout_files = [os.path.abspath(path) for path in gds]
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = f"{platform}/sg13g2.map"

merged = pya.Layout()
merged.read(routed, options)

# PARTITIONS
# A partition's GDS carries its own copies of the kit's cells and SRAMs.
# Read as a macro layout, those copies came in renamed (with a $ suffix) and
# were no longer seen as the kit's SRAMs. The partition is read afterwards
# instead, into the empty cell that the DEF left for it, and the cells that
# the chip already holds are kept.
def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)

for name in os.environ["BLOCKS"].split():
    cell = merged.cell(name)
    if cell is None or not cell.is_ghost_cell():
        fail(f"no empty cell {name} for the partition")
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    merged.read(f"{os.path.dirname(build)}/{name}/6_final.gds", block_options)
    if merged.cell(name).is_ghost_cell() or merged.cell(name).bbox().empty():
        fail(f"partition {name} stayed empty")

# The kit's SRAM GDS files share helper cell names, which are renamed on
# merge as they must be. A renamed macro, standard cell or partition is a
# fault.
kept = set(os.environ["MACROS"].split()) | set(os.environ["BLOCKS"].split())
renamed = [cell.name for cell in merged.each_cell()
           if "$" in cell.name and (cell.name.split("$")[0] in kept or cell.name.startswith("sg13g2_"))]
if renamed:
    fail(f"cells renamed on merge: {' '.join(renamed[:10])}")
merged.write(out)
