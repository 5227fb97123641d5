#!/usr/bin/env python3
"""Writes a spare table without the clusters between the SRAMs' west and east halo edges, as a grid
that covers only the west part and the east band would leave it."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow", "lib"))
import spare_check  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--sram-width", type=float, required=True, help="um")
    parser.add_argument("--halo", type=float, required=True, help="um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, _, components = spare_check.read_def(args.def_path)
    sram_x = [x / units for master, x, _, _ in components.values() if master == args.sram]
    if not sram_x:
        sys.exit(f"spares_west_only: no {args.sram} in {args.def_path}")
    west = min(sram_x) - args.halo
    east = max(sram_x) + args.sram_width + args.halo

    with open(args.table) as stream:
        lines = stream.read().splitlines()
    dropped = set()
    kept = []
    for line in lines:
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and words[0] != "instance":
            if west < float(words[2]) < east:
                dropped.add(re.match(r"^(.*_\d+)_", words[0]).group(1))
                continue
        kept.append(line)
    if not dropped:
        sys.exit("spares_west_only: no cluster between the SRAMs' halo edges")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(kept) + "\n")
    print(f"spares_west_only: left out {len(dropped)} clusters between x {west:.2f} and {east:.2f} um")


if __name__ == "__main__":
    main()
