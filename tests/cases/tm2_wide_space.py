# Writes the bad input of the TopMetal2 wide-space deck
# (signoff/rules/tm2_wide_space.drc): four pairs of TopMetal2 lines, of which
# only the first breaks the kit's TM2.bR.
#
#   klayout -zz -r tests/cases/tm2_wide_space.py -rd output=FILE.gds
import sys
import pya

TOPMETAL2 = (134, 0)
PAIRS = [  # name, width of each line, space between them, run, both in um
    ("wide_close", (8.0, 8.0), 2.0, 100.0),   # 2 um beside an 8 um line over 100 um: broken
    ("wide_apart", (8.0, 8.0), 5.0, 100.0),   # 5 um: kept
    ("wide_short", (8.0, 4.0), 3.0, 40.0),    # a run of 40 um: kept
    ("narrow", (4.0, 4.0), 2.0, 100.0),       # neither line wider than 5 um: kept
]
PITCH = 60.0

try:
    target = output  # noqa: F821 (set by -rd)
except NameError:
    print("tm2_wide_space: run as klayout -zz -r tm2_wide_space.py -rd output=FILE.gds", file=sys.stderr)
    sys.exit(2)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_wide_space")
layer = layout.layer(*TOPMETAL2)
for index, (name, (first, second), space, run) in enumerate(PAIRS):
    y = index * PITCH
    top.shapes(layer).insert(pya.DBox(0.0, y, run, y + first))
    top.shapes(layer).insert(pya.DBox(0.0, y + first + space, run, y + first + space + second))
layout.write(target)
print(f"tm2_wide_space: {len(PAIRS)} pairs written to {target}")
