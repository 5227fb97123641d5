"""Writes the GDS of a routed DEF, with the standard cells' own layouts in place of their LEF views."""

import argparse
import re

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--layers", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS libraries of the standard cells")
    parser.add_argument("--empty", nargs="*", default=[], help="macros without a layout, kept as empty cells")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts
    # Every cell that the DEF places either comes from a GDS library or is named as empty.
    replaced = set()
    for library_file in args.gds:
        library = db.Layout()
        library.read(library_file)
        for source in library.each_cell():
            if source.name in replaced or not layout.has_cell(source.name):
                continue
            target = layout.cell(source.name)
            target.clear()
            target.copy_tree(source)
            replaced.add(source.name)
    for name in args.empty:
        if layout.has_cell(name):
            layout.cell(name).clear()
            replaced.add(name)

    masters = set()
    for lef in args.lef[1:]:
        with open(lef) as text:
            masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(used & masters - replaced)
    if missing:
        raise SystemExit(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")

    layout.write(args.out)
    print(f"wrote {args.out}: {len(used)} cells under {top.name}, {len(replaced)} from libraries or empty")


if __name__ == "__main__":
    main()
