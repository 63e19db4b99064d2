import argparse
import collections
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class CompareError(Exception):
    pass


# KIT LAYER NAMES
# Names are those of the kit's layer properties, such as Metal1.drawing on
# 8/0. A name without a purpose stands for every datatype of its layer.
def kit_layer_table(path=None):
    if path is None:
        path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(path):
        raise CompareError(f"no layer properties file {path} (is PDK_ROOT set?)")
    table = {}
    for entry in ElementTree.parse(path).iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        numbers = source.split("/")
        if "." not in name or len(numbers) != 2 or not all(part.isdigit() for part in numbers):
            continue
        table[(int(numbers[0]), int(numbers[1]))] = name
    if not table:
        raise CompareError(f"no layers in {path}")
    return table


def layer_numbers(names, table):
    by_name = collections.defaultdict(set)
    for (layer, _), name in table.items():
        by_name[name.split(".")[0]].add(layer)
    numbers = set()
    for name in names:
        if len(by_name.get(name, ())) != 1:
            raise CompareError(f"unknown layer {name} (not a layer name of the kit)")
        numbers |= by_name[name]
    return numbers


def layer_label(key, table):
    if key in table:
        return f"{table[key]} {key[0]}/{key[1]}"
    bases = {name.split(".")[0] for (layer, _), name in table.items() if layer == key[0]}
    base = bases.pop() if len(bases) == 1 else "layer"
    return f"{base} {key[0]}/{key[1]}"


def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        raise CompareError(f"no cells in {path}")
    return layout


# KEYS
# Each shape and placement is written as a line of text, and a cell's lines
# on one layer are sorted and hashed, so that two files compare exactly
# without flattening. Rectangles read as polygons are written as boxes.
def shape_key(shape, properties=True):
    if shape.is_box():
        text = f"box {shape.box}"
    elif shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        text = f"box {polygon.bbox()}" if polygon.is_box() else f"polygon {polygon}"
    elif shape.is_path():
        text = f"path {shape.path}"
    elif shape.is_text():
        label = shape.text
        text = f"text {label.string!r} {label.trans} size={label.size} font={label.font} " \
               f"align={label.halign},{label.valign}"
    else:
        text = f"other {shape}"
    if properties and shape.has_prop_id():
        text += f" props={sorted(shape.properties().items())}"
    return text


def placement_key(layout, instance, properties=True):
    text = f"{layout.cell_name(instance.cell_index)} {instance.cplx_trans}"
    if instance.is_regular_array():
        text += f" array a={instance.a} b={instance.b} na={instance.na} nb={instance.nb}"
    if properties and instance.has_prop_id():
        text += f" props={sorted(instance.properties().items())}"
    return text


def digest(lines):
    return hashlib.sha1("\n".join(lines).encode()).hexdigest()


# ONE FILE
# For every cell with content on a compared layer, its own shapes per layer
# and its placements of such cells. Cells without that content, and their
# placements, are left out, so an excluded layer's vias and fill cells do not
# count as hierarchy.
class Summary:
    def __init__(self, layout, compared, properties=True):
        self.layout = layout
        self.properties = properties
        self.indexes = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            if compared(key):
                self.indexes[key] = index
        self.layers = {}
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            own = {key for key, index in self.indexes.items() if not cell.shapes(index).is_empty()}
            for child in cell.each_child_cell():
                own |= self.layers[child]
            self.layers[cell_index] = own
        self.cells = {layout.cell_name(index): index for index, layers in self.layers.items() if layers}

    def tops(self):
        return {cell.name for cell in self.layout.top_cells() if self.layers[cell.cell_index()]}

    def shape_lines(self, name, key):
        cell = self.layout.cell(self.cells[name])
        index = self.indexes.get(key)
        if index is None:
            return []
        return sorted(shape_key(shape, self.properties) for shape in cell.shapes(index).each())

    def placement_lines(self, name):
        cell = self.layout.cell(self.cells[name])
        return sorted(placement_key(self.layout, instance, self.properties) for instance in cell.each_inst()
                      if self.layers[instance.cell_index])

    def shape_count(self):
        return sum(self.layout.cell(index).shapes(layer).size()
                   for index in self.cells.values() for layer in self.indexes.values())

    def placement_count(self):
        return sum(1 for index in self.cells.values() for instance in self.layout.cell(index).each_inst()
                   if self.layers[instance.cell_index])


def first_difference(first, second, sides=("first file", "second file")):
    only_first = collections.Counter(first) - collections.Counter(second)
    only_second = collections.Counter(second) - collections.Counter(first)
    count = sum(only_first.values()) + sum(only_second.values())
    candidates = [(line, sides[0]) for line in only_first] + [(line, sides[1]) for line in only_second]
    line, side = min(candidates)
    return count, f"only in the {side}: {line}"


# TWO FILES
def compare_cell(first, second, name, table):
    differences = []
    first_cell = first.layout.cell(first.cells[name])
    second_cell = second.layout.cell(second.cells[name])
    for key in sorted(set(first.indexes) | set(second.indexes)):
        first_index, second_index = first.indexes.get(key), second.indexes.get(key)
        first_size = first_cell.shapes(first_index).size() if first_index is not None else 0
        second_size = second_cell.shapes(second_index).size() if second_index is not None else 0
        if first_size == 0 and second_size == 0:
            continue
        first_lines = first.shape_lines(name, key)
        second_lines = second.shape_lines(name, key)
        if first_size == second_size and digest(first_lines) == digest(second_lines):
            continue
        count, text = first_difference(first_lines, second_lines)
        differences.append((layer_label(key, table), name, f"{count} shapes differ, first {text}"))
    first_lines = first.placement_lines(name)
    second_lines = second.placement_lines(name)
    if digest(first_lines) != digest(second_lines):
        count, text = first_difference(first_lines, second_lines)
        child = text.split(": ", 1)[1].split()[0]
        summary = first if child in first.cells else second
        differences.append((first_layer(summary, child, table), name, f"{count} placements differ, first {text}"))
    return differences


def first_layer(summary, name, table):
    keys = summary.layers[summary.cells[name]]
    return layer_label(min(keys), table) if keys else "no layer"


def compare(first, second, table):
    differences = []
    if first.layout.dbu != second.layout.dbu:
        differences.append(("database unit", "", f"{first.layout.dbu} against {second.layout.dbu}"))
    for name in sorted(first.tops() ^ second.tops()):
        side, summary = ("first", first) if name in first.tops() else ("second", second)
        differences.append((first_layer(summary, name, table), name, f"top cell only in the {side} file"))
    for name in sorted(set(first.cells) | set(second.cells)):
        if name in first.cells and name in second.cells:
            differences += compare_cell(first, second, name, table)
        else:
            side, summary = ("first", first) if name in first.cells else ("second", second)
            differences.append((first_layer(summary, name, table), name,
                                f"cell drawn on compared layers only in the {side} file"))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files on every layer but the excluded ones.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--exclude", nargs="*", default=[], help="kit layer names, every datatype of each")
    parser.add_argument("--layer-properties", help="kit layer properties file (default from PDK_ROOT)")
    parser.add_argument("--no-properties", action="store_true", help="leave out GDS properties of shapes")
    parser.add_argument("--lines", type=int, default=20, help="most differences printed")
    arguments = parser.parse_args()

    start = time.time()
    try:
        table = kit_layer_table(arguments.layer_properties)
        excluded = layer_numbers(" ".join(arguments.exclude).split(), table)
        layouts = [read_layout(path) for path in (arguments.first, arguments.second)]
    except CompareError as error:
        print(f"GDS COMPARE FAIL {error}")
        return 1

    properties = not arguments.no_properties
    first, second = (Summary(layout, lambda key: key[0] not in excluded, properties) for layout in layouts)
    layers = {key for summary in (first, second) for key, index in summary.indexes.items()
              if any(not summary.layout.cell(cell).shapes(index).is_empty() for cell in summary.cells.values())}
    shapes = first.shape_count()
    if not layers or shapes + second.shape_count() == 0:
        print("GDS COMPARE FAIL nothing compared: no shapes outside the excluded layers")
        return 1

    differences = compare(first, second, table)
    excluded_text = " ".join(arguments.exclude) or "none"
    if differences:
        for layer, cell, text in differences[:arguments.lines]:
            print(f"GDS COMPARE FAIL {layer} in cell {cell}: {text}")
        failed_layers = sorted({layer for layer, _, _ in differences})
        print(f"GDS COMPARE FAIL {len(differences)} cell and layer pairs differ, on {', '.join(failed_layers)}, "
              f"layers excluded: {excluded_text}")
        return 1
    print(f"GDS COMPARE PASS {len(layers)} layers, {shapes} shapes and {first.placement_count()} placements "
          f"in {len(first.cells)} cells compared, layers excluded: {excluded_text} ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
