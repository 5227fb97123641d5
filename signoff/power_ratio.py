#!/usr/bin/env python3
"""Idle and partial-load standard-cell power against full load, at TT on routed parasitics."""

import argparse
import os
import re

import gatesim
from gatesim import fail

RUNS = ("workload", "idle", "partial")
LIMIT_PCT = {"idle": 15.0, "partial": 35.0}
MIN_ANNOTATED_PCT = 95.0

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\b")


def bench_folder():
    return os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tb")


def prepare(args):
    netlist = gatesim.Netlist(args.netlist)
    files, _outputs = gatesim.prepare(netlist, args.out, args.sram)
    bench = args.bench or os.path.join(bench_folder(), "ddc_tb.sv")
    if not os.path.isfile(bench):
        fail(f"no testbench {bench}")
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(files + [bench]) + "\n")


def read_power(path):
    if not os.path.isfile(path):
        fail(f"no power report {path}")
    groups = {}
    for line in open(path):
        match = ROW.match(line.strip())
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = [float(match.group(k)) for k in range(2, 6)]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path} lacks the rows {', '.join(missing)}")
    total = groups["Total"][3]
    macro = groups["Macro"][3]
    pad = groups["Pad"][3]
    cells = total - macro - pad
    parts = sum(groups[g][3] for g in ("Sequential", "Combinational", "Clock"))
    if abs(parts - cells) > 1e-3 * max(total, 1e-12):
        fail(f"{path}: the groups do not add up to the total")
    return {"cells": cells, "macro": macro, "total": total,
            "clock": groups["Clock"][3], "sequential": groups["Sequential"][3],
            "combinational": groups["Combinational"][3]}


def read_annotation(path):
    if not os.path.isfile(path):
        fail(f"no router log {path}")
    counts = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[1].isdigit() and words[0] in ("saif", "unannotated"):
            counts[words[0]] = int(words[1])
    if "saif" not in counts or "unannotated" not in counts:
        fail(f"{path} has no activity annotation counts")
    annotated = counts["saif"]
    total = annotated + counts["unannotated"]
    if total == 0:
        fail(f"{path}: no pins counted")
    return 100.0 * annotated / total


def bench_passed(path):
    if not os.path.isfile(path):
        fail(f"no simulation log {path}")
    lines = open(path).read().splitlines()
    return any(line.strip() == "BENCH PASS" for line in lines)


def check(args):
    figures = {}
    failures = []
    for run in RUNS:
        log = os.path.join(args.out, f"{run}.sim.log")
        if not bench_passed(log):
            failures.append(f"the {run} run did not pass on the netlist, see {log}")
        coverage = read_annotation(os.path.join(args.out, f"{run}.power.log"))
        if coverage < MIN_ANNOTATED_PCT:
            failures.append(f"the {run} activity file covers {coverage:.1f}% of pins")
        figures[run] = read_power(os.path.join(args.out, f"{run}.power"))
        figures[run]["annotated"] = coverage

    full = figures["workload"]["cells"]
    if full <= 0:
        fail("full-load standard-cell power is not positive")
    lines = [f"netlist {args.netlist}", f"parasitics {args.spef}", "corner TT",
             f"{'run':<9} {'cells_mw':>9} {'clock_mw':>9} {'macro_mw':>9} {'annotated_pct':>14}"]
    for run in RUNS:
        figure = figures[run]
        lines.append(f"{run:<9} {1e3 * figure['cells']:>9.3f} {1e3 * figure['clock']:>9.3f} "
                     f"{1e3 * figure['macro']:>9.3f} {figure['annotated']:>14.1f}")
    for run in ("idle", "partial"):
        ratio = 100.0 * figures[run]["cells"] / full
        figures[run]["ratio"] = ratio
        lines.append(f"{run}_ratio_pct {ratio:.2f} limit {LIMIT_PCT[run]:.0f}")
        if ratio > LIMIT_PCT[run]:
            failures.append(f"{run} standard-cell power is {ratio:.2f}% of full load, "
                            f"over {LIMIT_PCT[run]:.0f}%")
    lines.append("macro_mw is an estimate: the SRAM has a typical view only, and its "
                 "output slews feed the standard-cell figures too")
    os.makedirs(os.path.dirname(os.path.abspath(args.results)), exist_ok=True)
    open(args.results, "w").write("\n".join(lines) + "\n")
    print("\n".join(f"power_ratio: {line}" for line in lines))
    for failure in failures:
        print(f"power_ratio: {failure}")
    if failures:
        fail(f"{len(failures)} power faults, figures in {args.results}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--netlist", help="final netlist, simulated or, for check, recorded")
    parser.add_argument("--sram", help="the design's SRAM macro, whose model tb/cells holds (prepare)")
    parser.add_argument("--out", required=True, help="folder of the runs")
    parser.add_argument("--results", help="file for the figures")
    parser.add_argument("--spef", help="parasitics that the reports used, for the record")
    parser.add_argument("--bench", help="testbench, tb/ddc_tb.sv unless given")
    args = parser.parse_args()
    if args.step == "prepare":
        if not args.netlist or not args.sram:
            fail("prepare needs --netlist and --sram")
        prepare(args)
    else:
        if not args.results or not args.netlist or not args.spef:
            fail("check needs --results, --netlist and --spef")
        check(args)


if __name__ == "__main__":
    gatesim.run_check(main)
