import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_compare import (CompareError, Summary, compare_cell, first_difference, kit_layer_table,  # noqa: E402
                         layer_label, layer_numbers, placement_key, read_layout, shape_key)

# LAYERS
# GDS layer numbers of the kit's map. The kit's metal filler fills Metal1 to
# Metal5 in one run and its top metal filler TopMetal1 and TopMetal2, reading
# each layer's drawing, fill, no-fill and slit datatypes with TRANS,
# NoMetFiller and EdgeSeal.
FILL_GROUPS = [[8, 10, 30, 50, 67], [126, 134]]
FRONT_END = {1: "Activ", 5: "GatPoly"}
FILL = 22
NO_FILL = 23
EDGE_SEAL = 39
FILL_READS = {26, 160, EDGE_SEAL}
SIDES = ("base", "stream")


class EcoError(Exception):
    pass


def single_top(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise EcoError(f"{path} has {len(tops)} top cells")
    return tops[0]


def eco_only(layers, eco):
    return bool(layers) and all(layer in eco for layer, _ in layers)


def copy_placement(source, instance, target, target_top):
    name = source.cell_name(instance.cell_index)
    cell = target.cell(name)
    if cell is None:
        original = source.cell(instance.cell_index)
        if original.child_cells():
            raise EcoError(f"new cell {name} has cells of its own, which this script does not copy")
        cell = target.create_cell(name)
        cell.copy_shapes(original)
    array = instance.cell_inst.dup()
    array.cell_index = cell.cell_index()
    if instance.has_prop_id():
        target_top.insert(array, instance.prop_id)
    else:
        target_top.insert(array)


def top_lines(summary, top, key):
    index = summary.indexes.get(key)
    if index is None:
        return []
    return sorted(shape_key(shape, False) for shape in top.shapes(index).each())


# COMPOSE
# The output starts as the base GDS. Its top cell loses every shape on the
# ECO layers, and every placement of a cell drawn only on them (vias and
# fill), and takes those of the ECO's stream instead. Everything else must
# already be the same in the stream as in the base, fill and seal ring
# aside, or the ECO changed a layer that is not in its list.
def compose(arguments):
    table = kit_layer_table()
    eco = layer_numbers(arguments.layers.split(), table)
    front = sorted(FRONT_END[layer] for layer in eco & set(FRONT_END))
    if front:
        raise EcoError(f"{' '.join(front)} in the ECO layers: a metal-only ECO redoes no front-end fill")

    base = read_layout(arguments.base)
    stream = read_layout(arguments.stream)
    base_top = single_top(base, arguments.base)
    stream_top = single_top(stream, arguments.stream)
    if base_top.name != stream_top.name or base.dbu != stream.dbu:
        raise EcoError(f"stream top {stream_top.name} ({stream.dbu} um) against base {base_top.name} ({base.dbu} um)")
    base_summary = Summary(base, lambda key: True, properties=False)
    stream_summary = Summary(stream, lambda key: True, properties=False)

    def outside(summary, name):
        keys = summary.layers[summary.cells[name]] if name in summary.cells else set()
        return ", ".join(layer_label(key, table) for key in sorted(keys) if key[0] not in eco) or "no layer"

    # CELL DEFINITIONS
    for name in sorted(stream_summary.cells):
        if name == stream_top.name:
            continue
        if name in base_summary.cells:
            differences = compare_cell(base_summary, stream_summary, name, table)
            if differences:
                layer, _, text = differences[0]
                raise EcoError(f"cell {name} differs from the base on {layer}: {text}")
        elif not eco_only(stream_summary.layers[stream_summary.cells[name]], eco):
            raise EcoError(f"new cell {name} draws on {outside(stream_summary, name)}, outside the ECO layers")

    # TOP CELL OUTSIDE THE ECO LAYERS
    keys = {key for key in set(base_summary.indexes) | set(stream_summary.indexes) if key[0] not in eco}
    for key in sorted(keys):
        base_lines = [] if key[1] == FILL else top_lines(base_summary, base_top, key)
        stream_lines = top_lines(stream_summary, stream_top, key)
        if base_lines != stream_lines:
            count, text = first_difference(base_lines, stream_lines, SIDES)
            raise EcoError(f"the stream changes {layer_label(key, table)}, outside the ECO layers: "
                           f"{count} top cell shapes differ, first {text}")

    def finishing(layers):
        return all(datatype == FILL for _, datatype in layers) or any(layer == EDGE_SEAL for layer, _ in layers)

    def placements(summary, top, keep):
        return sorted(placement_key(summary.layout, instance, False) for instance in top.each_inst()
                      if keep(summary.layers[instance.cell_index]))

    base_lines = placements(base_summary, base_top, lambda layers: not eco_only(layers, eco) and not finishing(layers))
    stream_lines = placements(stream_summary, stream_top, lambda layers: not eco_only(layers, eco))
    if base_lines != stream_lines:
        count, text = first_difference(base_lines, stream_lines, SIDES)
        child = text.split(": ", 1)[1].split()[0]
        summary = base_summary if text.startswith(f"only in the {SIDES[0]}") else stream_summary
        raise EcoError(f"the stream places cells drawn outside the ECO layers differently: {count} placements differ, "
                       f"first {text} ({child} draws on {outside(summary, child)}, outside the ECO layers)")

    # CHANGES ON THE ECO LAYERS
    for key in sorted(key for key in set(base_summary.indexes) | set(stream_summary.indexes)
                      if key[0] in eco and key[1] != FILL):
        base_lines = top_lines(base_summary, base_top, key)
        stream_lines = top_lines(stream_summary, stream_top, key)
        if base_lines or stream_lines:
            removed = collections.Counter(base_lines) - collections.Counter(stream_lines)
            added = collections.Counter(stream_lines) - collections.Counter(base_lines)
            print(f"eco_gds: {layer_label(key, table)} top cell shapes: {len(base_lines)} in the base, "
                  f"{len(stream_lines)} in the stream, {sum(removed.values())} removed, {sum(added.values())} added")
    routing = lambda layers: eco_only(layers, eco) and not finishing(layers)  # noqa: E731
    base_lines = placements(base_summary, base_top, routing)
    stream_lines = placements(stream_summary, stream_top, routing)
    removed = collections.Counter(base_lines) - collections.Counter(stream_lines)
    added = collections.Counter(stream_lines) - collections.Counter(base_lines)
    print(f"eco_gds: via placements on the ECO layers: {len(base_lines)} in the base, {len(stream_lines)} "
          f"in the stream, {sum(removed.values())} removed, {sum(added.values())} added")

    # OUTPUT
    base_only = {index for index, layers in base_summary.layers.items() if eco_only(layers, eco)}
    stream_only = {index for index, layers in stream_summary.layers.items() if eco_only(layers, eco)}
    for index in base.layer_indexes():
        if base.get_info(index).layer in eco:
            base_top.shapes(index).clear()
    for instance in [instance for instance in base_top.each_inst() if instance.cell_index in base_only]:
        instance.delete()
    for index in stream.layer_indexes():
        info = stream.get_info(index)
        if info.layer in eco and not stream_top.shapes(index).is_empty():
            base_top.shapes(base.layer(info)).insert(stream_top.shapes(index))
    for instance in stream_top.each_inst():
        if instance.cell_index in stream_only:
            copy_placement(stream, instance, base, base_top)

    # Cells of the ECO layers that are no longer placed, such as a via the
    # ECO no longer uses, are dropped so the output keeps one top cell.
    for cell in base.top_cells():
        if cell.cell_index() == base_top.cell_index():
            continue
        if cell.cell_index() not in base_only:
            raise EcoError(f"cell {cell.name} is no longer placed")
        base.prune_cell(cell.cell_index(), -1)
    base.write(arguments.output)

    # KIT FILL INPUT
    # The kit's filler reads the composed layout less the layers it does not
    # need. A no-fill box over the die on every other layer of its groups
    # keeps its fill to the ECO layers.
    die = base_top.bbox()
    for index in list(base.layer_indexes()):
        if base.get_info(index).layer not in eco | FILL_READS:
            base.delete_layer(index)
    for layer in [layer for group in FILL_GROUPS for layer in group if layer not in eco]:
        base_top.shapes(base.layer(layer, NO_FILL)).insert(die)
    base.write(arguments.fill_input)


# KIT FILL
# The fill cells that the kit's filler placed on the ECO layers go into the
# composed layout's top cell.
def add_fill(arguments):
    table = kit_layer_table()
    eco = layer_numbers(arguments.layers.split(), table)
    composed = read_layout(arguments.composed)
    filled = read_layout(arguments.fill)
    composed_top = single_top(composed, arguments.composed)
    filled_top = single_top(filled, arguments.fill)
    summary = Summary(filled, lambda key: True, properties=False)
    present = {cell.name for cell in composed.each_cell()}
    counts = collections.Counter()
    for instance in filled_top.each_inst():
        layers = summary.layers[instance.cell_index]
        if layers and all(layer in eco and datatype == FILL for layer, datatype in layers):
            name = filled.cell_name(instance.cell_index)
            if name in present:
                raise EcoError(f"fill cell {name} is already in the composed layout")
            copy_placement(filled, instance, composed, composed_top)
            counts[name] += instance.size()
    for name, count in sorted(counts.items()):
        print(f"eco_gds: {count} {name} placed by the kit's filler")
    composed.write(arguments.output)


def main():
    parser = argparse.ArgumentParser(description="Compose an ECO's GDS from the base GDS and the ECO's stream.")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("compose")
    step.add_argument("--base", required=True)
    step.add_argument("--stream", required=True)
    step.add_argument("--layers", required=True)
    step.add_argument("--output", required=True)
    step.add_argument("--fill-input", required=True)
    step = commands.add_parser("add-fill")
    step.add_argument("--composed", required=True)
    step.add_argument("--fill", required=True)
    step.add_argument("--layers", required=True)
    step.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        {"compose": compose, "add-fill": add_fill}[arguments.command](arguments)
    except (EcoError, CompareError) as error:
        print(f"eco_gds: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
