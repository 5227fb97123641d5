#!/usr/bin/env python3
"""Compare the port traces of two builds of the DDC run by run, and sum up the runs."""

import argparse
import pathlib
import sys

HAZARDS = ("write_waiting", "read_bypass", "read_second")


class RunError(Exception):
    pass


def read_status(stem):
    path = stem.with_suffix(".status")
    if not path.is_file():
        raise RunError(f"{path} is missing, so the run did not take place")
    words = path.read_text().split()
    try:
        fields = dict(zip(words[0::2], (int(word) for word in words[1::2])))
        return fields["exit"], fields["ms"]
    except (KeyError, ValueError):
        raise RunError(f"{path} cannot be read: {' '.join(words)}")


def check_log(stem, pass_line, exit_code):
    path = stem.with_suffix(".log")
    if not path.is_file():
        raise RunError(f"{path} is missing")
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    if exit_code == 124:
        raise RunError(f"{path}: the simulator timed out")
    if exit_code != 0:
        tail = lines[-1] if lines else "no output"
        raise RunError(f"{path}: the simulator exited with {exit_code} ({tail})")
    if not lines or lines[-1] != pass_line:
        raise RunError(f"{path} does not end with {pass_line}")


def read_trace(stem):
    """Records of each clock in order, as (cycle, time_ps, values), and the port names."""
    path = stem.with_suffix(".trace")
    if not path.is_file() or path.stat().st_size == 0:
        raise RunError(f"{path} is missing or empty")
    records = {"clk_dsp": [], "pclk": []}
    names = None
    closing = None
    with path.open() as trace:
        for number, line in enumerate(trace, 1):
            words = line.split()
            if number == 1:
                if words[:3] != ["clock", "cycle", "time_ps"] or len(words) < 4:
                    raise RunError(f"{path}: no header line")
                names = words[3:]
                continue
            if closing is not None:
                raise RunError(f"{path}:{number}: a record after the closing line")
            if words and words[0] == "end" and len(words) == 3:
                closing = (int(words[1]), int(words[2]))
                continue
            if len(words) != 3 + len(names) or words[0] not in records:
                raise RunError(f"{path}:{number}: cannot read the line: {line.strip()}")
            records[words[0]].append((int(words[1]), int(words[2]), words[3:]))
    if closing is None:
        raise RunError(f"{path} has no closing line, so the run was cut short")
    if closing != (len(records["clk_dsp"]), len(records["pclk"])):
        raise RunError(f"{path}: the closing line counts {closing}, the trace holds "
                       f"{len(records['clk_dsp'])} and {len(records['pclk'])} cycles")
    if not records["clk_dsp"] or not records["pclk"]:
        raise RunError(f"{path} holds no cycle of one of the clocks")
    return names, records


def first_difference(names, base, other, labels):
    """The earliest record that differs in either clock, as a message, or None."""
    found = []
    for clock in ("clk_dsp", "pclk"):
        for base_record, other_record in zip(base[clock], other[clock]):
            if base_record != other_record:
                found.append((base_record[1], clock, base_record, other_record))
                break
    if not found:
        return None
    time_ps, clock, base_record, other_record = min(found, key=lambda item: item[0])
    if base_record[:2] != other_record[:2]:
        return (f"first difference at {clock} cycle {base_record[0]}, which falls at {base_record[1]} ps "
                f"in the {labels[0]} run and at {other_record[1]} ps in the {labels[1]} run")
    ports = [f"{name} {labels[0]} {a} {labels[1]} {b}"
             for name, a, b in zip(names, base_record[2], other_record[2]) if a != b]
    return f"first difference at {clock} cycle {base_record[0]} ({time_ps / 1000:.3f} ns): " + "; ".join(ports)


def read_hazards(path):
    if not path.is_file():
        raise RunError(f"{path} is missing, so the hazard probe did not run")
    counts = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2 or words[0] not in HAZARDS or not words[1].isdigit():
            raise RunError(f"{path}: cannot read the line: {line}")
        counts[words[0]] = int(words[1])
    missing = [name for name in HAZARDS if name not in counts]
    if missing:
        raise RunError(f"{path} has no count of {', '.join(missing)}")
    return counts


def trace_difference(base_stem, other_stem, labels):
    """The first difference between two whole traces, or None, and the clk_dsp cycle count."""
    names, base = read_trace(base_stem)
    other_names, other = read_trace(other_stem)
    if names != other_names:
        raise RunError(f"the traces name different ports: {names} and {other_names}")
    difference = first_difference(names, base, other, labels)
    if difference is None:
        for clock in ("clk_dsp", "pclk"):
            if len(base[clock]) != len(other[clock]):
                difference = (f"the traces differ in length: {len(base[clock])} {clock} cycles in the "
                              f"{labels[0]} run, {len(other[clock])} in the {labels[1]} run")
                break
    return difference, len(base["clk_dsp"])


def fail(args, message):
    print(f"port_compare: {args.name}: {message}")
    pathlib.Path(args.result).write_text(f"{args.name} FAIL {message}\n")
    return 1


def compare(args):
    base_stem = pathlib.Path(args.base)
    other_stem = pathlib.Path(args.other)
    labels = (args.base_label, args.other_label)
    pathlib.Path(args.result).unlink(missing_ok=True)

    # Runs. A failed run is reported with the first difference, where both traces are whole.
    problems = []
    times = []
    for stem, label in ((base_stem, labels[0]), (other_stem, labels[1])):
        try:
            exit_code, milliseconds = read_status(stem)
            times.append(milliseconds)
            # The damaged copy's own bench may fail too, but its trace must be whole.
            if not (args.expect_difference and label == labels[1]):
                check_log(stem, args.pass_line, exit_code)
        except RunError as error:
            problems.append(str(error))
    try:
        difference, cycles = trace_difference(base_stem, other_stem, labels)
    except RunError as error:
        return fail(args, "; ".join(problems + [str(error)]))
    if problems:
        return fail(args, "; ".join(problems + ([difference] if difference else [])))

    detail = f"{cycles} clk_dsp cycles, " + ", ".join(f"{label} {ms / 1000:.1f} s"
                                                      for label, ms in zip(labels, times))
    if args.expect_difference:
        if difference is None:
            return fail(args, f"the {labels[1]} run matches the {labels[0]} run at every port")
        print(f"port_compare: {args.name}: as expected, {difference}")
        pathlib.Path(args.result).write_text(f"{args.name} PASS {detail}, difference found\n")
        return 0
    if difference is not None:
        return fail(args, difference)

    # Hazard counts of the directed cases
    note = ""
    if args.hazards:
        try:
            hazards = read_hazards(pathlib.Path(args.hazards))
        except RunError as error:
            return fail(args, str(error))
        counts = " ".join(f"{name} {hazards[name]}" for name in HAZARDS)
        print(f"port_compare: {args.name}: hazard cycles in the {labels[1]} run: {counts}")
        never = [name for name in HAZARDS if hazards[name] == 0]
        if never:
            return fail(args, f"{', '.join(never)} never high in the {labels[1]} run")
        note = f", hazard cycles {counts}"
    print(f"port_compare: {args.name}: alike at every port ({detail})")
    pathlib.Path(args.result).write_text(f"{args.name} PASS {detail}{note}\n")
    return 0


def summary(args):
    folder = pathlib.Path(args.dir)
    failed = 0
    print(f"{'run':<14} {'result':<7} detail")
    for name in args.runs:
        path = folder / f"{name}.result"
        if path.is_file() and path.read_text().strip():
            words = path.read_text().split(maxsplit=2)
            verdict = words[1] if len(words) > 1 else "FAIL"
            detail = words[2].strip() if len(words) > 2 else ""
        else:
            verdict, detail = "FAIL", "no result"
        if verdict != "PASS":
            failed += 1
        print(f"{name:<14} {verdict:<7} {detail}")
    print(f"port_compare: {len(args.runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("compare", help="compare the traces of one run on two file lists")
    one.add_argument("--name", required=True)
    one.add_argument("--base", required=True, help="path of the base run without suffix")
    one.add_argument("--other", required=True, help="path of the other run without suffix")
    one.add_argument("--base-label", default="base")
    one.add_argument("--other-label", default="derivative")
    one.add_argument("--pass-line", required=True)
    one.add_argument("--hazards", help="hazard counts of the other run, each of which must be above 0")
    one.add_argument("--expect-difference", action="store_true",
                     help="pass only if the other run, a damaged copy, differs at a port")
    one.add_argument("--result", required=True)

    total = commands.add_parser("summary", help="table of the runs' results")
    total.add_argument("--dir", required=True)
    total.add_argument("runs", nargs="+")

    args = parser.parse_args()
    if args.command == "compare":
        return compare(args)
    return summary(args)


if __name__ == "__main__":
    sys.exit(main())
