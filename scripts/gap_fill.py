import fnmatch
import sys
import time
import pya


def fail(message):
    print(f"gap_fill: {message}", file=sys.stderr)
    sys.exit(1)


# SETTINGS
# Layer numbers and rule values are the kit's (metal fill rules MFil.a1, a2,
# b, c and d, and the global minimum density of 35%).
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)
SPACE = 0.42
SPACE_TO_TRANS = 1.0
GRID = 0.005
SHAPES = [(4.58, 4.58), (4.58, 1.0), (1.0, 4.58), (2.0, 2.0), (1.0, 1.0)]  # um, largest first
TARGET = 0.35
BIN = 50.0
THREADS = 4
KEEP_OUT = ["RM_IHPSG13_*_bm_bist", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad_*"]

try:
    source, target, names = input, output, layers.split()  # noqa: F821 (set by -rd)
except NameError:
    fail("usage: klayout -zz -r gap_fill.py -rd input=GDS -rd output=GDS -rd layers='Metal2 Metal4'")
unknown = [name for name in names if name not in METALS]
if unknown or not names:
    fail(f"unknown layer {' '.join(unknown)}")

start = time.time()
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
if top is None:
    fail(f"no single top cell in {source}")


def microns(value):
    return int(round(value / layout.dbu))


def square_microns(area):
    return area * layout.dbu ** 2


def flat(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


class BinAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, column, row, tile, value, dbu, clip):
        self.values[(tile.left // bin_size, tile.bottom // bin_size)] = value


def bin_areas(region):
    receiver = BinAreas()
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.frame = area.bbox().to_dtype(layout.dbu)
    processor.tile_origin(0, 0)
    processor.tile_size(BIN, BIN)
    processor.threads = THREADS
    processor.input("shapes", region)
    processor.output("areas", receiver)
    processor.queue("_output(areas, (shapes & _tile).area)")
    processor.execute("gap fill bins")
    return receiver.values


# FILL AREA
# Inside the seal ring, off the SRAMs and the pad ring. The SRAMs' own layout
# is left as the kit drew it, and the pads are left to the kit's filler.
seal = flat(*EDGE_SEAL)
if seal.is_empty():
    fail("no seal ring, so no area to fill")
area = seal.merged().holes()
keep_out = pya.Region()
instances = top.begin_instances_rec()
instances.targets = [cell.cell_index() for cell in layout.each_cell()
                     if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in KEEP_OUT)]
while not instances.at_end():
    keep_out.insert(instances.inst_cell().bbox().transformed(instances.trans() * instances.inst_trans()))
    instances.next()
area -= keep_out
print(f"gap_fill: fill area {square_microns(area.area()) / 1e6:.3f} mm2, {keep_out.count()} cells kept out")

# Each fill rectangle sits in a footprint half a fill space larger on every
# side. Footprints are placed only where they fit in the gaps, and may abut,
# so every rectangle stays a full space from metal, from the kit's fill and
# from the next rectangle, even across the corners of a gap.
halo = microns(SPACE / 2)
trans_keep_out = flat(*TRANS).sized(microns(SPACE_TO_TRANS) - halo) + flat(*NO_METAL_FILL)


def gap_shapes(number, free):
    scratch = layout.create_cell("gap_fill_scratch")
    patterns = []
    for width, height in SHAPES:
        shape = layout.create_cell("gap_fill_shape")
        patterns.append(shape.cell_index())
        shape.shapes(layout.layer(number, 22)).insert(pya.Box(halo, halo, halo + microns(width),
                                                              halo + microns(height)))
        footprint = pya.Box(0, 0, microns(width) + 2 * halo, microns(height) + 2 * halo)
        remaining = pya.Region()
        scratch.fill_region_multi(free, shape.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                                  pya.Vector(0, footprint.height()), pya.Vector(0, 0), remaining, pya.Box())
        free = remaining
    grid = microns(GRID)
    shapes = [box for box in (polygon.bbox() for polygon in
                              pya.Region(scratch.begin_shapes_rec(layout.layer(number, 22))).each())
              if not (box.left % grid or box.bottom % grid or box.right % grid or box.top % grid)]
    layout.delete_cells(patterns + [scratch.cell_index()])
    return shapes


# FILL EACH METAL
# The kit's filler steps its squares on a fixed raster, which seldom fits
# between routed wires. Here the rectangles are fitted to each gap, and each
# bin takes them, spread over the bin, until its metal and fill reach the
# target, so open areas keep the kit's fill alone.
bin_size = microns(BIN)
for name in names:
    number = METALS[name]
    metal = (flat(number, 0) + flat(number, 2)).merged()
    fill = flat(number, 22).merged()
    blocked = metal.sized(halo) + fill.sized(halo) + flat(number, 23) + flat(number, 24) + trans_keep_out
    candidates = gap_shapes(number, area - blocked)

    present = bin_areas((metal + fill).merged())
    buckets = {}
    for box in candidates:
        centre = box.center()
        buckets.setdefault((centre.x // bin_size, centre.y // bin_size), []).append(box)
    added = pya.Region()
    for key, pieces in buckets.items():
        need = TARGET * bin_size ** 2 - present.get(key, 0)
        if need <= 0:
            continue
        pieces.sort(key=lambda box: (box.bottom, box.left))
        ratio = min(1.0, need / sum(box.area() for box in pieces))
        credit = 0.0
        for box in pieces:
            credit += box.area() * ratio
            if credit >= box.area() / 2:
                added.insert(box)
                credit -= box.area()

    top.shapes(layout.layer(number, 22)).insert(added)
    print(f"gap_fill: {name} {added.count()} shapes, {square_microns(added.area()) / 1e6:.3f} mm2 added "
          f"to {square_microns(fill.area()) / 1e6:.3f} mm2 of fill, "
          f"{square_microns(sum(box.area() for box in candidates)) / 1e6:.3f} mm2 of gaps")

if len(layout.top_cells()) != 1:
    fail(f"top cells {' '.join(cell.name for cell in layout.top_cells())} in the output")
layout.write(target)
print(f"gap_fill: wrote {target} in {time.time() - start:.0f} s")
