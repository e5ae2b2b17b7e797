#!/usr/bin/env python3
"""Compare two GDS files cell by cell and layer by layer.

  gds_diff.py layers RELEASED.gds ECO.gds [--map layers.map] [--report FILE]
      the layers on which any cell's own shapes or vias differ, and the cells; every
      other instance must match, as a metal-only change moves no cell
"""

import argparse
import collections
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_names(layout):
    return {index: layout.get_info(index).to_s() for index in layout.layer_indexes()}


VIA_PREFIX = "VIA_"


def instances(layout, cell):
    placed = collections.Counter()
    for instance in cell.each_inst():
        placed[(layout.cell(instance.cell_index).name, str(instance.cplx_trans),
                instance.na, instance.nb, str(instance.a), str(instance.b))] += 1
    return placed


def via_layers(layout, name):
    cell = layout.cell(name)
    return {layout.get_info(index).to_s() for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}


def texts(cell, index):
    return sorted(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))


def compare_cells(first, second, names, report):
    """Differences between cells of the same name: (cell, layer) pairs and instance faults."""
    first_layers = {info: index for index, info in layer_names(first).items()}
    second_layers = {info: index for index, info in layer_names(second).items()}
    changed = []
    faults = []
    for name in names:
        cell_a = first.cell(name)
        cell_b = second.cell(name)
        if cell_a is None or cell_b is None:
            faults.append(f"{name} is in one layout only")
            continue
        placed_a = instances(first, cell_a)
        placed_b = instances(second, cell_b)
        moved = (placed_a - placed_b) + (placed_b - placed_a)
        vias = collections.Counter()
        for key, count in moved.items():
            if key[0].startswith(VIA_PREFIX):
                for info in via_layers(first if first.cell(key[0]) else second, key[0]):
                    vias[info] += count
            else:
                faults.append(f"{name} places {key[0]} other than the other layout")
        for info, count in sorted(vias.items()):
            changed.append((name, info, 0.0, False))
            report(f"  {name:<28} layer {info:<10} {count:12d} vias differ")
        for info in sorted(set(first_layers) | set(second_layers)):
            region_a = db.Region(cell_a.shapes(first_layers[info])) if info in first_layers else db.Region()
            region_b = db.Region(cell_b.shapes(second_layers[info])) if info in second_layers else db.Region()
            texts_a = texts(cell_a, first_layers[info]) if info in first_layers else []
            texts_b = texts(cell_b, second_layers[info]) if info in second_layers else []
            difference = region_a ^ region_b
            if not difference.is_empty() or texts_a != texts_b:
                area = difference.area() * first.dbu * first.dbu
                changed.append((name, info, area, len(texts_a) != len(texts_b)))
                report(f"  {name:<28} layer {info:<10} {area:12.4f} um2 differ")
    return changed, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["layers"])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--report", help="text file of the results")
    parser.add_argument("--map", help="layer names, NAME and number/datatype on each line")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    first = read(args.first)
    second = read(args.second)
    say(f"gds_diff: {args.second} against {args.first}")
    names_a = {cell.name for cell in first.each_cell()}
    names_b = {cell.name for cell in second.each_cell()}
    # a via that the router drew anew is a cell of one layout only, and its instances
    # count among the vias that differ
    faults = [f"{name} is in one layout only" for name in sorted(names_a ^ names_b) if not name.startswith(VIA_PREFIX)]
    changed, more = compare_cells(first, second, sorted(names_a & names_b), say)
    faults += more
    named = {}
    if args.map:
        with open(args.map) as handle:
            named = {fields[1]: fields[0] for fields in (line.split() for line in handle) if len(fields) == 2}
    layers = sorted({named.get(info, info) for _, info, _, _ in changed})
    say(f"  {len({name for name, _, _, _ in changed})} cells differ")
    say(f"  layers that differ ({len(layers)}): {' '.join(layers) if layers else 'none'}")
    for fault in faults:
        say(f"  {fault}")
    if faults:
        say("gds_diff: FAIL, the layouts differ in more than their shapes")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
