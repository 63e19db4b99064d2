import sys
import pya


def fail(message):
    print(f"HANDOFF FAIL {level} GDS: {message}")
    sys.exit(1)


with open(outline) as channel:
    macro, width, height = channel.read().split()

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    fail(f"{len(tops)} top cells ({' '.join(tops[:5])})")
top = layout.top_cell()
if top.name != macro:
    fail(f"top cell {top.name}, LEF macro {macro}")

# LAYERS
# Every layer that holds a shape anywhere under the top cell is counted.
used = []
for index in layout.layer_indexes():
    if not top.bbox_per_layer(index).empty():
        info = layout.get_info(index)
        used.append(f"{info.layer}/{info.datatype}")
if not used:
    fail("no shapes")

# OUTLINE
# The layout must lie within the abstract's outline, which starts at the
# origin.
box = top.dbbox()
limit = pya.DBox(0, 0, float(width), float(height))
grown = limit.enlarged(0.001, 0.001)
if not (grown.contains(box.p1) and grown.contains(box.p2)):
    fail(f"layout {box} reaches outside the LEF outline {limit}")

line = (f"HANDOFF PASS {level:<9} GDS  top cell {top.name}, {len(used)} layers, "
        f"extent {box.width():.2f} x {box.height():.2f} um")
with open(result, "w") as channel:
    channel.write(line + "\n")
print(line)
