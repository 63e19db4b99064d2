import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"ABSTRACT ANTENNA FAIL {message}")
    sys.exit(1)


# CELL PIN AREAS
# Gate and diffusion area of every pin of every cell and macro, from their
# LEFs. An area that the LEF gives per layer is summed over the layers.
def read_pin_areas(paths):
    gate = {}
    diffusion = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif pin and words[0] == "ANTENNAGATEAREA":
                    gate[(macro, pin)] = gate.get((macro, pin), 0.0) + float(words[1])
                elif pin and words[0] == "ANTENNADIFFAREA":
                    diffusion[(macro, pin)] = diffusion.get((macro, pin), 0.0) + float(words[1])
    if not gate:
        fail("no ANTENNAGATEAREA in the cell LEFs")
    return gate, diffusion


def read_widths(path):
    widths = {}
    layer = None
    routing = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                layer = words[1]
                routing = False
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif layer and routing and len(words) == 3 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
    if "Metal2" not in widths:
        fail(f"no routing layer widths in {path}")
    return widths


# ROUTED NETS
# For each net on a partition pin: its cell pins and its wire area per
# layer, each segment counted at the layer's default width with a half
# width beyond each end.
def read_def(path, widths):
    units = None
    components = {}
    nets = {}
    section = None
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"no UNITS in {path}")
    units = float(match.group(1))

    statements = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and not line.startswith(" "):
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            components[words[1]] = words[2]
        elif section == "NETS":
            if words[0] == "-":
                statements.append([])
            if statements:
                statements[-1].extend(words)

    for words in statements:
        name = words[1]
        pins = []
        areas = defaultdict(float)
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        layer = None
        points = []
        position = index
        while position < len(words):
            word = words[position]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[position + 1]
                points = []
                position += 2
                if position < len(words) and re.fullmatch(r"\d+", words[position]):
                    position += 1
                continue
            if word == "(" and layer:
                end = words.index(")", position)
                values = words[position + 1:end]
                if len(values) >= 2:
                    x = points[-1][0] if values[0] == "*" and points else values[0]
                    y = points[-1][1] if values[1] == "*" and points else values[1]
                    points.append((float(x), float(y)))
                    if len(points) >= 2 and layer in widths:
                        (x0, y0), (x1, y1) = points[-2], points[-1]
                        length = (abs(x1 - x0) + abs(y1 - y0)) / units
                        width = widths[layer]
                        areas[layer] += (length + width) * width
                position = end + 1
                continue
            if word == "RECT" and layer:
                end = words.index(")", position)
                dx0, dy0, dx1, dy1 = (float(value) for value in words[position + 2:end])
                areas[layer] += abs(dx1 - dx0) * abs(dy1 - dy0) / units / units
                position = end + 1
                continue
            position += 1
        nets[name] = (pins, areas)
    if not nets:
        fail(f"no NETS in {path}")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="routed", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    gate_areas, diffusion_areas = read_pin_areas(args.cells)
    widths = read_widths(args.tech)
    components, nets = read_def(args.routed, widths)

    by_pin = {}
    for name, (pins, areas) in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                by_pin[pin] = (pins, areas)

    # FIGURES PER PIN
    figures = {}
    for port, (pins, areas) in by_pin.items():
        gate = 0.0
        diffusion = 0.0
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master is None:
                fail(f"net on {port} names unknown instance {instance}")
            gate += gate_areas.get((master, pin), 0.0)
            diffusion += diffusion_areas.get((master, pin), 0.0)
        figures[port] = (gate, diffusion, dict(areas))

    # ABSTRACT
    # The figures go into each signal pin, ahead of its first PORT.
    lines = open(args.abstract).read().splitlines()
    written = []
    pin = None
    done = set()
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
        if pin and words[:1] == ["PORT"] and pin not in done and pin in figures:
            gate, diffusion, areas = figures[pin]
            for layer in sorted(areas):
                if areas[layer] > 0:
                    written.append(f"    ANTENNAPARTIALMETALAREA {areas[layer]:.4f} LAYER {layer} ;")
            if diffusion > 0:
                written.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
            if gate > 0:
                written.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
            done.add(pin)
        written.append(line)
    missing = sorted(set(figures) - done)
    if missing:
        fail(f"pins of the routed partition not in {args.abstract}: {' '.join(missing[:5])}")
    if not done:
        fail(f"no pin of {args.abstract} written")
    with open(args.abstract, "w") as lef:
        lef.write("\n".join(written) + "\n")

    with open(args.report, "w") as report:
        report.write(f"{'pin':<20} {'gate um2':>9} {'diff um2':>9} partial metal um2\n")
        for port in sorted(figures):
            gate, diffusion, areas = figures[port]
            metal = " ".join(f"{layer} {area:.2f}" for layer, area in sorted(areas.items()))
            report.write(f"{port:<20} {gate:9.4f} {diffusion:9.4f} {metal}\n")
    inputs = sum(1 for gate, _, _ in figures.values() if gate > 0)
    print(f"abstract antenna figures: {len(done)} pins, {inputs} with gate area, report {args.report}")


if __name__ == "__main__":
    main()
