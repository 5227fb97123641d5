#!/usr/bin/env python3
"""Copies a layout's GDS or SPEF into the views with the design renamed from the top module to the view name."""

import argparse
import sys


def fail(message):
    sys.exit(f"rename_view: {message}")


def rename_gds(source, target, top, name):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{source} has the top cells {tops}, not {top} alone")
    if layout.has_cell(name):
        fail(f"{source} already has a cell {name}")
    layout.rename_cell(layout.top_cell().cell_index(), name)
    layout.write(target)


def rename_spef(source, target, top, name):
    # Only the header names the design; nets and instances are local to it.
    header = f'*DESIGN "{top}"\n'
    renamed = 0
    with open(source) as stream, open(target, "w") as out:
        for number, line in enumerate(stream):
            if number < 20 and line == header:
                line = f'*DESIGN "{name}"\n'
                renamed += 1
            out.write(line)
    if renamed != 1:
        fail(f"{source} has no {header.strip()} line in its header")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top module of the layout")
    parser.add_argument("--name", required=True, help="name of the views")
    parser.add_argument("source", help="GDS or SPEF of the layout")
    parser.add_argument("target", help="file to write")
    args = parser.parse_args()

    if args.source.endswith(".gds"):
        rename_gds(args.source, args.target, args.top, args.name)
    elif args.source.endswith(".spef"):
        rename_spef(args.source, args.target, args.top, args.name)
    else:
        fail(f"cannot rename {args.source}: neither GDS nor SPEF")


if __name__ == "__main__":
    main()
