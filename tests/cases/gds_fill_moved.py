import sys
import pya

# The kit's filler places Act_FILL_CELL, one 3.4 um Activ square, in rows of
# arrays and as single placements. The single placement nearest the origin
# is moved 0.5 um east, so the copy differs from its source in exactly one
# Activ fill square.
FILL_CELL = "Act_FILL_CELL"
SHIFT = 0.5


def fail(message):
    print(f"gds_fill_moved: {message}", file=sys.stderr)
    sys.exit(1)


try:
    source, target = input, output  # noqa: F821 (set by -rd)
except NameError:
    fail("usage: klayout -zz -r gds_fill_moved.py -rd input=GDS -rd output=GDS")

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
fill = layout.cell(FILL_CELL)
if top is None or fill is None:
    fail(f"no single top cell or no {FILL_CELL} in {source}")

singles = [instance for instance in top.each_inst()
           if instance.cell_index == fill.cell_index() and not instance.is_regular_array()]
if not singles:
    fail(f"no single {FILL_CELL} placement in the top cell of {source}")
moved = min(singles, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
before = moved.trans.disp
moved.transform(pya.Trans(int(round(SHIFT / layout.dbu)), 0))
layout.write(target)
print(f"gds_fill_moved: {FILL_CELL} at {before.x * layout.dbu:.3f},{before.y * layout.dbu:.3f} um "
      f"moved {SHIFT} um east in {target}")
