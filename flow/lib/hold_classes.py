#!/usr/bin/env python3
"""Hold buffers of a routed layout by the class of path that they serve, and the stage that added them."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
CLASSES = ["scan SI hop", "SRAM input", "slot buffer FIFO word", "other functional"]


def read_def(path):
    components, nets = {}, {}
    section = net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif text.startswith("NETS"):
                section = "nets"
            elif section == "components" and text.startswith("- "):
                fields = text.split()
                components[fields[1]] = fields[2]
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = []
                    text = text[len("- " + net):]
                if net is None:
                    continue
                # Connections come before the first '+' of the net; routing points follow it.
                done = "+" in text or text.endswith(";")
                text = text.split("+")[0]
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    nets[net].append((match.group(1), match.group(2)))
                if done:
                    net = None
    if not components or not nets:
        sys.exit(f"hold_classes: no COMPONENTS or NETS read from {path}")
    return components, nets


def hold_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*- (hold\d+) ", line)
            if match:
                names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final_def")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="earlier stages in order; a buffer counts to the first that has it")
    args = parser.parse_args()

    components, nets = read_def(args.final_def)
    sinks = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            sinks[net].append((instance, pin))
            if pin in OUTPUT_PINS:
                outputs[instance].append(net)

    def plain(name):
        return name.replace("\\", "")

    def endpoint_class(instance, pin, depth=0):
        cell = components.get(instance, "")
        if instance == "PIN":
            return {"other functional"}
        if cell.startswith("fakeram"):
            return {"SRAM input"}
        if pin == "SI":
            return {"scan SI hop"}
        if cell.startswith("SDFH") or cell.startswith("DFF") or cell.startswith("ICG"):
            if "u_slot_buffer.g_entry" in plain(instance):
                return {"slot buffer FIFO word"}
            return {"other functional"}
        if depth > 6:
            return {"other functional"}
        found = set()
        for net in outputs.get(instance, []):
            for sink, sink_pin in sinks[net]:
                if sink != instance:
                    found |= endpoint_class(sink, sink_pin, depth + 1)
        return found or {"other functional"}

    # Stage that added each buffer
    final = hold_names(args.final_def)
    if not final:
        sys.exit("hold_classes: the final layout has no hold buffers")
    stage_of = {}
    for entry in args.stage:
        name, path = entry.split("=", 1)
        for buffer in hold_names(path):
            stage_of.setdefault(buffer, name)
    stages = [entry.split("=", 1)[0] for entry in args.stage] + ["ECO"]

    # Class of each buffer: the endpoints that its output reaches. A buffer whose endpoints
    # fall in several classes counts to the first in CLASSES order.
    table = collections.defaultdict(collections.Counter)
    for buffer in final:
        found = set()
        for net in outputs.get(buffer, []):
            for sink, pin in sinks[net]:
                if sink != buffer:
                    found |= endpoint_class(sink, pin)
        if not found:
            sys.exit(f"hold_classes: {buffer} drives nothing")
        label = next(name for name in CLASSES if name in found)
        table[label][stage_of.get(buffer, "ECO")] += 1

    # Table in reStructuredText
    rows = [["Class"] + stages + ["Total"]]
    for label in CLASSES + ["all"]:
        names = CLASSES if label == "all" else [label]
        counts = [sum(table[name][stage] for name in names) for stage in stages]
        rows.append([label] + [f"{count:,}" for count in counts] + [f"{sum(counts):,}"])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)

if __name__ == "__main__":
    main()
