#!/usr/bin/env python3
"""Writes the design file of a speed grade from design.json, with only clk_dsp's period changed.

    grade_design.py --period-ns 0.8138 --out design_fast.json           writes the file
    grade_design.py --period-ns 0.8138 --out design_fast.json --check   fails if it differs

Sign-off gives the bench, the power workload and the mutant runs the period of the design file's
first clock, so each grade needs a design file of its own; this keeps the two equal otherwise.
"""

import argparse
import json
import sys


def grade(base, period_ns):
    design = json.loads(json.dumps(base))
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("port") != "clk_dsp":
        sys.exit("grade_design: the first clock of the design file is not clk_dsp")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open(args.base) as handle:
        base = json.load(handle)
    text = json.dumps(grade(base, args.period_ns), indent=2) + "\n"
    if args.check:
        try:
            with open(args.out) as handle:
                held = handle.read()
        except OSError as error:
            sys.exit(f"grade_design: cannot read {args.out}: {error}")
        if held != text:
            sys.exit(f"grade_design: {args.out} differs from {args.base} with clk_dsp at "
                     f"{args.period_ns} ns; run it without --check")
        print(f"grade_design: {args.out} equals {args.base} with clk_dsp at {args.period_ns} ns")
        return
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
