"""Layer-by-layer comparison of two GDS files of one block, for a metal-only ECO.

The top cell's own shapes are compared on each layer, and its cell instances by name and
placement. A moved, added or removed instance changes every layer of its cell. Library cells
that both files hold are compared shape by shape as well. The layers that differ are listed,
and the comparison fails if any of them is a base layer, that is any layer but the routing
metals M1 to M9 and the vias V1 to V9 with their labels and pins.
"""

import argparse
import re
import sys

import klayout.db as db

ROUTING = re.compile(r"^(M[1-9]|V[1-9])(\.|$)")


def fail(message):
    print(f"gds_layers: FAIL {message}")
    sys.exit(1)


def layer_names(technology_file):
    text = open(technology_file).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        fail(f"{technology_file} has no layer map")
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def own_region(layout, cell, info):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def own_texts(layout, cell, info):
    index = layout.find_layer(info)
    if index is None:
        return set()
    return {(shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
            for shape in cell.shapes(index).each() if shape.is_text()}


def instances(layout, cell):
    placed = {}
    for instance in cell.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.trans), instance.size())
        placed[key] = placed.get(key, 0) + 1
    return placed


def cell_layers(layout, cell):
    return {(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if not cell.bbox_per_layer(index).empty()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the start layout")
    parser.add_argument("--after", required=True, help="GDS of the ECO layout")
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--out", required=True, help="table of the layers that differ")
    args = parser.parse_args()

    names = layer_names(args.layers)
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    if before_top.name != after_top.name:
        fail(f"top cells {before_top.name} and {after_top.name} differ")

    infos = {(info.layer, info.datatype) for info in list(before.layer_infos()) + list(after.layer_infos())}
    changed = {}

    # Shapes of the top cell itself: routing, pins and labels
    for layer, datatype in sorted(infos):
        info = db.LayerInfo(layer, datatype)
        difference = own_region(before, before_top, info) ^ own_region(after, after_top, info)
        if not difference.is_empty():
            changed.setdefault((layer, datatype), []).append(f"top-level shapes, {difference.area() / 1e6:.3f} um2")
        texts = own_texts(before, before_top, info) ^ own_texts(after, after_top, info)
        if texts:
            changed.setdefault((layer, datatype), []).append(f"{len(texts)} top-level labels")

    # Cell instances: one that moved, appeared or went touches every layer of its cell
    placed_before = instances(before, before_top)
    placed_after = instances(after, after_top)
    moved = {key for key in set(placed_before) | set(placed_after)
             if placed_before.get(key, 0) != placed_after.get(key, 0)}
    for cell_name in sorted({key[0] for key in moved}):
        source = after if after.has_cell(cell_name) else before
        for key in cell_layers(source, source.cell(cell_name)):
            changed.setdefault(key, []).append(f"instances of {cell_name}")

    # Cell layouts that both files hold
    for cell in before.each_cell():
        if cell.cell_index() == before_top.cell_index() or not after.has_cell(cell.name):
            continue
        other = after.cell(cell.name)
        for layer, datatype in sorted(infos):
            info = db.LayerInfo(layer, datatype)
            difference = own_region(before, cell, info) ^ own_region(after, other, info)
            if not difference.is_empty():
                changed.setdefault((layer, datatype), []).append(f"layout of cell {cell.name}")

    rows = []
    base = []
    for key in sorted(changed):
        name = names.get(key, "unnamed")
        kind = "routing" if ROUTING.match(name) else "base"
        if kind == "base":
            base.append(f"{name} ({key[0]}/{key[1]})")
        causes = sorted(set(changed[key]))
        rows.append(f"{name:<10} {key[0]:>3}/{key[1]:<4} {kind:<8} {'; '.join(causes[:3])}"
                    + (f"; {len(causes) - 3} more" if len(causes) > 3 else ""))
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by flow/lib/gds_layers.py: layers of {args.after} that differ from {args.before}\n")
        handle.write(f"{'layer':<10} {'gds':>8} {'kind':<8} what differs\n")
        handle.write("\n".join(rows) + ("\n" if rows else ""))
    print(open(args.out).read(), end="")
    print(f"gds_layers: {len(moved)} instance placements differ, {len(rows)} layers differ")
    if base:
        fail(f"base layers differ: {', '.join(base)}")
    print("gds_layers: PASS, only routing layers differ")


if __name__ == "__main__":
    main()
