#!/usr/bin/env python3
"""Share of each threshold voltage among the standard cells of the final layout."""

import argparse
import os
import re

import gatesim
from gatesim import fail

SLVT_LIMIT_PCT = 28.0

VT_OF_SUFFIX = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(path):
    masters = []
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            inside = False
        elif inside and words[0] == "-":
            if len(words) < 3:
                fail(f"cannot read component line '{line.strip()}' in {path}")
            masters.append(words[2])
    if not masters:
        fail(f"{path} has no COMPONENTS")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF, or the final netlist (.v)")
    parser.add_argument("--results", required=True, help="file for the figures")
    parser.add_argument("--sram", required=True, help="the design's SRAM macro, whose model tb/cells holds")
    args = parser.parse_args()
    if not os.path.isfile(args.layout):
        fail(f"no layout {args.layout}")

    if args.layout.endswith(".v"):
        masters = [inst.cell for inst in gatesim.Netlist(args.layout).instances]
    else:
        masters = masters_from_def(args.layout)

    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    other = {}
    for master in masters:
        match = gatesim.CELL_SUFFIX.match(master)
        if match is None:
            other[master] = other.get(master, 0) + 1
        elif not PHYSICAL_ONLY.match(match.group(1)):
            counts[VT_OF_SUFFIX[match.group(2)]] += 1
    unknown = sorted(name for name in other if name != args.sram)
    if unknown:
        fail(f"cells of no known threshold voltage: {', '.join(unknown[:10])}")
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells in {args.layout}")

    share = {vt: 100.0 * count / total for vt, count in counts.items()}
    lines = [f"source {args.layout}", f"standard_cells {total}"]
    for vt in ("SLVT", "LVT", "RVT"):
        lines.append(f"{vt.lower()}_cells {counts[vt]}")
        lines.append(f"{vt.lower()}_pct {share[vt]:.2f}")
    lines.append(f"macros {other.get(args.sram, 0)}")
    lines.append(f"slvt_limit_pct {SLVT_LIMIT_PCT}")
    os.makedirs(os.path.dirname(os.path.abspath(args.results)), exist_ok=True)
    open(args.results, "w").write("\n".join(lines) + "\n")
    print("\n".join(f"vt_mix: {line}" for line in lines))

    if share["SLVT"] > SLVT_LIMIT_PCT:
        fail(f"SLVT is {share['SLVT']:.2f}% of the standard cells, over {SLVT_LIMIT_PCT}%")
    print(f"vt_mix: SLVT {share['SLVT']:.2f}% is within {SLVT_LIMIT_PCT}%")


if __name__ == "__main__":
    gatesim.run_check(main)
