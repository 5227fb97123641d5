"""Writes a copy of a block's GDS with one standard cell moved by one placement site, a base-layer
change that the layer comparison of a metal-only ECO must report."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]
    site = int(round(0.054 / layout.dbu))
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("NAND2x1_ASAP7_75t_"):
            instance.transform(db.Trans(site, 0))
            print(f"gds_moved_cell: one {name} moved by {site * layout.dbu:.3f} um")
            break
    else:
        sys.exit("gds_moved_cell: no NAND2x1 instance to move")
    layout.write(args.out)


if __name__ == "__main__":
    main()
