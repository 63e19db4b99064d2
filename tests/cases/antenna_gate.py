import sys
import pya

# LAYERS
# GDS layer numbers of the IHP SG13G2 layer map
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
TEXT = (63, 0)

# GATES
# Each gate is 1.0 um of Activ crossed by 0.5 um of GatPoly (0.5 um2). The
# source and drain carry no contact, so the deck finds no diode on any net
# and a ratio is the wire's metal area over 0.5 um2. The Metal2 wires hang
# on a 0.4 x 0.8 um Metal1 stub, which adds 0.64 to their ratios.
GATE_AREA = 0.5
STUB_AREA = 0.4 * 0.8
GATES = [  # name, wire layer, wire length at 1.0 um width
    ("long", METAL2, 500.0),
    ("short", METAL2, 40.0),
    ("between", METAL1, 105.0),
]
PITCH = 10.0

try:
    target = output  # noqa: F821 (set by -rd)
except NameError:
    print("antenna_gate: run as klayout -zz -r antenna_gate.py -rd output=FILE.gds", file=sys.stderr)
    sys.exit(2)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gate")
layers = {spec: layout.layer(*spec) for spec in (ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1, TEXT)}


def box(spec, left, bottom, right, top_edge):
    top.shapes(layers[spec]).insert(pya.DBox(left, bottom, right, top_edge))


for index, (name, wire, length) in enumerate(GATES):
    y = index * PITCH

    # TRANSISTOR
    box(ACTIV, 0.0, y, 2.0, y + 1.0)
    box(GATPOLY, 0.75, y - 0.3, 1.25, y + 1.6)
    box(CONT, 0.92, y + 1.32, 1.08, y + 1.48)
    top.shapes(layers[TEXT]).insert(pya.DText(f"{name}_gate", 1.0, y + 0.5))

    # WIRE
    if wire == METAL1:
        box(METAL1, 0.5, y + 1.2, 0.5 + length, y + 2.2)
        metal = length
    else:
        box(METAL1, 0.8, y + 1.2, 1.2, y + 2.0)
        box(VIA1, 0.905, y + 1.705, 1.095, y + 1.895)
        box(METAL2, 0.5, y + 1.3, 0.5 + length, y + 2.3)
        metal = STUB_AREA + length
    print(f"{name}_gate at (0.75,{y:g}): {metal:.2f} um2 of metal, ratio {metal / GATE_AREA:.2f}")

layout.write(target)
