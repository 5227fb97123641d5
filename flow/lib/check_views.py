#!/usr/bin/env python3
"""Hand-off views against the routed layout: chip netlist, port timing, pins and supplies."""

import argparse
import re
import sys
from pathlib import Path

SCRIPT = "flow/lib/check_views.py"
BLOCK = "ddc"
INSTANCES = ("u_ddc0", "u_ddc1")
CORNERS = ("ss", "ff")
VIEW_FILES = ("ddc.gds", "ddc.lef", "ddc.v", "ddc.spef", "ddc_ss.lib", "ddc_ff.lib", "ddc_func.sdc", "ddc_shift.sdc")

# Port groups and their figures, in the order of the table
GROUPS = (
    ("link inputs", ("link_data", "link_valid"), ("setup", "hold")),
    ("m_axis_tready", ("m_axis_tready",), ("setup", "hold")),
    ("frame_strobe", ("frame_strobe",), ("setup", "hold")),
    ("link_resync", ("link_resync",), ("clock-to-output late", "clock-to-output early")),
    ("AXI outputs", ("m_axis_tdata", "m_axis_tvalid", "m_axis_tdest", "m_axis_tuser", "m_axis_tlast"),
     ("clock-to-output late", "clock-to-output early")),
    ("APB inputs", ("apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata"), ("setup", "hold")),
    ("APB outputs", ("apb_prdata", "apb_pready", "apb_pslverr"), ("clock-to-output late", "clock-to-output early")),
)

# Pin edges and layers of the plan (Riverview DDC: the plan, Floorplan)
WEST = ("clk_dsp", "link_data", "link_valid", "link_resync")
EAST = ("m_axis_",)
EDGE_LAYER = {"west": "M4", "east": "M4", "north": "M5"}

# Rectangles of the abstract and the layout agree to 5 nm.
SHAPE_TOLERANCE = 0.005


def tolerance(flat):
    return max(5.0, 0.05 * abs(flat))


def base_name(bit):
    return bit.split("[")[0]


def plan_edge(port):
    if base_name(port) in WEST:
        return "west"
    if port.startswith(EAST):
        return "east"
    return "north"


# Port table of Riverview DDC: ports and registers, one entry a bit
def read_interface(path):
    lines = Path(path).read_text().splitlines()
    start = lines.index("Ports")
    rules = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i])]
    if len(rules) < 3:
        raise SystemExit(f"check_views: no port table in {path}")
    starts = [m.start() for m in re.finditer(r"=+", lines[rules[0]])] + [None]
    ports = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = [line[starts[k]:starts[k + 1]].strip() for k in range(len(starts) - 1)]
        if len(cells) < 4:
            raise SystemExit(f"check_views: unparsed port line in {path}: {line.strip()}")
        name, direction, width, clock = cells[:4]
        if direction not in ("in", "out") or not width.isdigit():
            raise SystemExit(f"check_views: unparsed port line in {path}: {line.strip()}")
        direction = "input" if direction == "in" else "output"
        bits = [name] if int(width) == 1 else [f"{name}[{i}]" for i in range(int(width))]
        ports.append((name, direction, int(width), clock, bits))
    if not ports:
        raise SystemExit(f"check_views: no ports in {path}")
    return ports


def write_netlist(args):
    ports = read_interface(args.interface)
    clocks = {clock for *_, clock, _ in ports if clock not in ("", "async")}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    with open(out / "ports.txt", "w") as listing:
        for name, direction, _, clock, bits in ports:
            kind = "clock" if name in clocks else clock or "-"
            for bit in bits:
                listing.write(f"{bit} {direction} {kind}\n")

    chip_ports = sorted(clocks)
    declarations = [f"  input {clock};" for clock in sorted(clocks)]
    instances = []
    for number, instance in enumerate(INSTANCES):
        connections = []
        for name, direction, width, _, _ in ports:
            if name in clocks:
                connections.append(f"    .{name}({name})")
                continue
            net = f"ddc{number}_{name}"
            chip_ports.append(net)
            vector = f"[{width - 1}:0] " if width > 1 else ""
            declarations.append(f"  {direction} {vector}{net};")
            connections.append(f"    .{name}({net})")
        instances.append(f"  {BLOCK} {instance} (\n" + ",\n".join(connections) + "\n  );")
    with open(out / "chip.v", "w") as netlist:
        netlist.write(f"// Two DDC blocks at the chip level, written by {SCRIPT} from the port table of the interface\n")
        netlist.write(f"module ddc_pair ({', '.join(chip_ports)});\n")
        netlist.write("\n".join(declarations) + "\n\n" + "\n\n".join(instances) + "\nendmodule\n")


# Timing reports of one session: {(instance, port, figure): value}, periods, Liberty pins, latency
def read_session(path, faults):
    figures, periods, liberty = {}, {}, {}
    latency = {}
    if not path.exists():
        faults.append(f"{path.name} is missing: its session did not run")
        return None
    text = path.read_text()
    if not text.rstrip().endswith("end"):
        faults.append(f"{path.name} is cut short")
        return None
    blocks = re.split(r"^(query .*|latency)$", text, flags=re.M)
    for line in blocks[0].splitlines():
        fields = line.split()
        if fields and fields[0] == "period":
            periods[fields[1]] = float(fields[2])
        elif fields and fields[0] == "liberty_pin":
            liberty[fields[1]] = fields[2]
    for head, body in zip(blocks[1::2], blocks[2::2]):
        if head == "latency":
            latency = read_latency(body, path, faults)
            continue
        _, instance, port, direction, clock, delay = head.split()
        if body.strip() == "No paths found.":
            continue
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", body, re.M)
        arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", body, re.M)
        path_type = re.search(r"^Path Type: (\w+)", body, re.M)
        if not (slack and arrival and path_type) or path_type.group(1) != delay:
            faults.append(f"{path.name}: unparsed report for {instance} {port} {delay}")
            continue
        if re.search(r"clock uncertainty", body):
            faults.append(f"{path.name}: {instance} {port} {delay} carries a clock uncertainty")
        slack, arrival = float(slack.group(1)), float(arrival.group(1))
        if direction == "input" and delay == "max":
            figures[(instance, port, "setup")] = periods[clock] - slack
        elif direction == "input":
            figures[(instance, port, "hold")] = -slack
        elif delay == "max":
            figures[(instance, port, "clock-to-output late")] = arrival
        else:
            figures[(instance, port, "clock-to-output early")] = arrival
    return {"figures": figures, "liberty": liberty, "latency": latency}


# Rising-edge latency of each clock from report_clock_latency: {(clock, min|max): ps}
def read_latency(body, path, faults):
    latency = {}
    clock = None
    edge = None
    for line in body.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "Clock":
            clock = fields[1]
        elif "->" in line:
            edge = line.strip()
        elif edge == "rise -> rise" and len(fields) == 3 and fields[2] == "latency":
            latency[(clock, "min")] = float(fields[0])
            latency[(clock, "max")] = float(fields[1])
    for clock in ("clk_dsp", "pclk"):
        if (clock, "min") not in latency:
            faults.append(f"{path.name}: no latency of {clock}")
    return latency


# Timing figures: one row a group, figure and corner; every port bit is compared too
def compare_timing(args, ports, faults):
    rows = []
    work = Path(args.work)
    bits = {bit: (direction, clock) for _, direction, _, clock, port_bits in ports for bit in port_bits}
    for corner in CORNERS:
        flat = read_session(work / f"flat_{corner}.txt", faults)
        chip = read_session(work / f"chip_{corner}.txt", faults)
        if not flat or not chip:
            continue

        for bit, (direction, _) in bits.items():
            found = chip["liberty"].get(bit)
            if found is None:
                faults.append(f"{bit} is missing from {BLOCK}_{corner}.lib")
            elif found != direction:
                faults.append(f"{bit} is an {found} in {BLOCK}_{corner}.lib, the interface gives {direction}")
        for pin in chip["liberty"]:
            if pin not in bits:
                faults.append(f"{BLOCK}_{corner}.lib has a pin {pin} that the interface lacks")

        for group, names, kinds in GROUPS:
            members = [bit for bit in bits if base_name(bit) in names]
            for kind in kinds:
                worst = min if kind == "clock-to-output early" else max
                flat_values = {bit: flat["figures"][("flat", bit, kind)] for bit in members
                               if ("flat", bit, kind) in flat["figures"]}
                row_faults = []
                chip_worst = {}
                for instance in INSTANCES:
                    chip_values = {bit: chip["figures"][(instance, bit, kind)] for bit in members
                                   if (instance, bit, kind) in chip["figures"]}
                    for bit in members:
                        if (bit in flat_values) != (bit in chip_values):
                            where = "the layout" if bit in flat_values else "the Liberty view"
                            row_faults.append(f"{instance} {bit} {kind} {corner}: a path only in {where}")
                        elif bit in flat_values:
                            difference = chip_values[bit] - flat_values[bit]
                            if abs(difference) > tolerance(flat_values[bit]):
                                row_faults.append(f"{instance} {bit} {kind} {corner}: Liberty {chip_values[bit]:.1f} ps, "
                                                  f"flat {flat_values[bit]:.1f} ps")
                    if chip_values:
                        chip_worst[instance] = worst(chip_values.values())
                if not flat_values:
                    row_faults.append(f"{group} {kind} {corner}: no path in the layout")
                    rows.append((group, kind, corner, len(members), None, None, None, row_faults))
                    continue
                flat_worst = worst(flat_values.values())
                differences = [value - flat_worst for value in chip_worst.values()]
                difference = max(differences, key=abs) if differences else None
                if difference is not None and abs(difference) > tolerance(flat_worst):
                    row_faults.append(f"{group} {kind} {corner}: Liberty {flat_worst + difference:.1f} ps, "
                                      f"flat {flat_worst:.1f} ps")
                liberty = sorted({round(value, 1) for value in chip_worst.values()})
                rows.append((group, kind, corner, len(flat_values), liberty, flat_worst, difference, row_faults))

        for clock in ("clk_dsp", "pclk"):
            for bound in ("min", "max"):
                value = chip["latency"].get((clock, bound))
                reference = flat["latency"].get((clock, bound))
                row_faults = []
                difference = None
                if value is None or reference is None:
                    row_faults.append(f"{clock} insertion {bound} {corner}: not reported")
                else:
                    difference = value - reference
                    if abs(difference) > tolerance(reference):
                        row_faults.append(f"{clock} insertion {bound} {corner}: Liberty {value:.1f} ps, "
                                          f"flat {reference:.1f} ps")
                rows.append((clock, f"insertion {bound}", corner, None, None if value is None else [round(value, 1)],
                             reference, difference, row_faults))
    return rows


# DEF pins, die area and the M9 stripes of the supply nets
def read_def(path):
    die = None
    pins = {}
    stripes = {}
    section = None
    entry = ""
    with open(path) as layout:
        for line in layout:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("SPECIALNETS"):
                section = "special"
                continue
            if line.startswith("END PINS") or line.startswith("END SPECIALNETS"):
                section = None
                if line.startswith("END SPECIALNETS"):
                    break
                continue
            if section == "pins":
                entry += line
                if line.rstrip().endswith(";"):
                    read_def_pin(entry, pins)
                    entry = ""
            elif section == "special":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                match = re.search(r"(?:ROUTED|NEW) (M9) (\d+) .*?\( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    _, width, x0, y0, x1, y1 = match.groups()
                    width, x0, y0 = int(width), int(x0), int(y0)
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    half = width // 2
                    if x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    stripes.setdefault(net, []).append(box)
    return die, pins, stripes


def read_def_pin(entry, pins):
    name = entry.split()[1]
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if not place or place.group(3) != "N":
        raise SystemExit(f"check_views: unparsed DEF pin {name}")
    x, y = int(place.group(1)), int(place.group(2))
    direction = re.search(r"DIRECTION (\w+)", entry).group(1)
    shapes = []
    for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        shapes.append((layer, (x + int(x0), y + int(y0), x + int(x1), y + int(y1))))
    pins[name] = (direction, shapes)


def shapes_text(shapes, dbu):
    return ", ".join(f"{layer} " + " ".join(f"{value / dbu:.3f}" for value in box) for layer, box in shapes)


def same_box(first, second, dbu):
    return all(abs(a - b) <= SHAPE_TOLERANCE * dbu for a, b in zip(first, second))


# Abstract as OpenROAD read it, against the plan and the layout
def compare_abstract(args, ports, faults):
    lines = []
    abstract = Path(args.work) / "abstract.txt"
    if not abstract.exists():
        faults.append("abstract.txt is missing: the chip session did not read the LEF")
        return lines
    dbu = None
    size = None
    lef = {}
    instances = {}
    instance_pins = {}
    for line in abstract.read_text().splitlines():
        fields = line.split()
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "size":
            size = (int(fields[1]), int(fields[2]))
        elif fields[0] == "pin":
            name = fields[1].strip("{}")
            entry = lef.setdefault(name, {"direction": fields[2], "use": fields[3], "shapes": []})
            entry["shapes"].append((fields[4], tuple(int(value) for value in fields[5:9])))
        elif fields[0] == "instance":
            instances[fields[1]] = (fields[2], tuple(int(value) for value in fields[3:7]))
        elif fields[0] == "instance_pin":
            instance_pins[(fields[1], fields[2].strip("{}"))] = tuple(int(value) for value in fields[3:7])

    die, def_pins, stripes = read_def(args.layout)
    width, height = die[2] - die[0], die[3] - die[1]
    lines.append(f"LEF size {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um, DEF die {width / dbu:.3f} x {height / dbu:.3f} um")
    if size != (width, height):
        faults.append(f"LEF size {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um differs from the die "
                      f"{width / dbu:.3f} x {height / dbu:.3f} um")

    # Signal pins
    # OpenROAD marks a pin that the Liberty view makes a clock as a clock pin.
    clocks = {clock for *_, clock, _ in ports}
    bits = {bit: direction for _, direction, _, _, port_bits in ports for bit in port_bits}
    for bit, direction in bits.items():
        if bit not in lef:
            faults.append(f"{bit} is missing from the LEF")
            continue
        pin = lef[bit]
        uses = ("SIGNAL", "CLOCK") if bit in clocks else ("SIGNAL",)
        if pin["direction"].lower() != direction or pin["use"] not in uses:
            faults.append(f"{bit} is {pin['direction']} {pin['use']} in the LEF, the interface gives {direction}")
        edge = plan_edge(bit)
        for layer, box in pin["shapes"]:
            found = {"west": box[0] == 0, "east": box[2] == width, "north": box[3] == height, "south": box[1] == 0}
            at = [side for side, touches in found.items() if touches]
            if layer != EDGE_LAYER[edge] or not found[edge]:
                faults.append(f"{bit} is on the {'/'.join(at) or 'no'} edge on {layer} in the LEF, "
                              f"the plan gives the {edge} edge on {EDGE_LAYER[edge]}")
        if bit not in def_pins:
            faults.append(f"{bit} is missing from the DEF")
            continue
        def_shapes = def_pins[bit][1]
        if len(def_shapes) != len(pin["shapes"]) or not all(
                any(layer == other_layer and same_box(box, other_box, dbu) for other_layer, other_box in def_shapes)
                for layer, box in pin["shapes"]):
            faults.append(f"{bit} differs between the LEF ({shapes_text(pin['shapes'], dbu)}) "
                          f"and the DEF ({shapes_text(def_shapes, dbu)})")
    for name, pin in lef.items():
        if name not in bits and pin["use"] not in ("POWER", "GROUND"):
            faults.append(f"the LEF has a pin {name} that the interface lacks")

    # Link port around the clock pin at mid-height (Integration notes, Outline and pins)
    if "clk_dsp" in lef:
        box = lef["clk_dsp"]["shapes"][0][1]
        clock_y = (box[1] + box[3]) / 2
        if abs(clock_y - height / 2) > dbu:
            faults.append(f"clk_dsp is at {clock_y / dbu:.2f} um, not at mid-height {height / 2 / dbu:.2f} um")
        for bit in bits:
            if base_name(bit) in WEST and bit in lef:
                box = lef[bit]["shapes"][0][1]
                if abs((box[1] + box[3]) / 2 - clock_y) > 20 * dbu:
                    faults.append(f"{bit} is more than 20 um from clk_dsp")

    # Supply pins: the M9 stripes of the layout's supply nets
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef.get(net)
        layout = stripes.get(net, [])
        if pin is None:
            faults.append(f"{net} is missing from the LEF")
            continue
        if pin["use"] != use:
            faults.append(f"{net} is {pin['use']} in the LEF, not {use}")
        shapes = pin["shapes"]
        off_layer = [layer for layer, _ in shapes if layer != "M9"]
        unmatched = [box for layer, box in shapes if not any(same_box(box, stripe, dbu) for stripe in layout)]
        missing = [stripe for stripe in layout if not any(same_box(box, stripe, dbu) for _, box in shapes)]
        lines.append(f"{net}: {len(shapes)} LEF shapes, {len(layout)} M9 stripes in the DEF")
        if not layout or off_layer or unmatched or missing:
            faults.append(f"{net} pin shapes differ from the M9 stripes of the DEF: {len(off_layer)} off M9, "
                          f"{len(unmatched)} without a stripe, {len(missing)} stripes without a shape")

    # Both placements, the second mirrored: every pin stays on its edge of the instance
    facing = {"R0": {"west": 0, "east": 2, "north": 3}, "MY": {"west": 2, "east": 0, "north": 3}}
    for instance, (orient, box) in sorted(instances.items()):
        lines.append(f"{instance}: {orient} at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) um")
        if orient not in facing:
            faults.append(f"{instance} is placed {orient}, expected R0 or MY")
            continue
        for bit in bits:
            pin_box = instance_pins.get((instance, bit))
            if pin_box is None:
                faults.append(f"{instance} has no pin {bit} at the chip level")
                continue
            side = facing[orient][plan_edge(bit)]
            if pin_box[side] != box[side]:
                faults.append(f"{instance} ({orient}) has {bit} away from its {plan_edge(bit)} edge")
    if len(instances) == 2:
        first, second = (box for _, box in instances.values())
        if first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]:
            faults.append("the two instances overlap")
    else:
        faults.append(f"{len(instances)} instances at the chip level, expected 2")
    return lines


# Ports of the netlist view
def compare_netlist(views, ports, faults):
    text = (views / f"{BLOCK}.v").read_text(errors="replace")
    header = re.search(rf"module {BLOCK}\s*\((.*?)\);(.*?)\n\s*(?:wire|endmodule)", text, re.S)
    if not header:
        faults.append(f"no module {BLOCK} in {BLOCK}.v")
        return
    declared = {}
    for direction, vector, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", header.group(2), re.M):
        declared[name] = (direction, int(vector[1:].split(":")[0]) + 1 if vector else 1)
    for name, direction, width, _, _ in ports:
        if declared.get(name) != (direction, width):
            faults.append(f"{name} is {declared.get(name, 'missing')} in {BLOCK}.v, the interface gives {direction} x {width}")


def format_value(value):
    return "" if value is None else f"{value:.1f}"


def compare(args):
    faults = []
    views = Path(args.views)
    for name in VIEW_FILES:
        if not (views / name).is_file() or (views / name).stat().st_size == 0:
            faults.append(f"{name} is missing or empty")
    ports = read_interface(args.interface)
    compare_netlist(views, ports, faults)
    abstract = compare_abstract(args, ports, faults)
    rows = compare_timing(args, ports, faults)

    header = ("Group", "Figure", "Corner", "Ports", "Liberty (ps)", "Flat (ps)", "Difference (ps)", "Result")
    table = []
    for group, kind, corner, count, liberty, flat, difference, row_faults in rows:
        table.append((group, kind, corner, "" if count is None else str(count), " / ".join(f"{value:.1f}" for value in liberty or []),
                      format_value(flat), "" if difference is None else f"{difference:+.1f}".replace("-0.0", "+0.0"),
                      "FAIL" if row_faults else "PASS"))
        faults.extend(row_faults)
    widths = [max(len(row[k]) for row in table + [header]) for k in range(len(header))]

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    print(line(header))
    for row in table:
        print(line(row))
    for text in abstract:
        print(text)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"views check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")

    rule = " ".join("=" * width for width in widths)
    with open(args.rst, "w") as report:
        report.write(f".. Written by {SCRIPT} (make views-check)\n\n")
        report.write("Hand-off views against the routed layout\n")
        report.write("=" * 40 + "\n\n")
        report.write(f"Views in ``{args.views}``, layout ``{args.layout}``.\n\n")
        report.write("Each figure is the worst over the port bits of its group that have a path. Setup and hold are "
                     "the constraints at the block's pin against the clock edge at its clock pin, with ideal slews, "
                     "and clock-to-output runs from the clock pin to the output with 4 fF on it. The Liberty figures "
                     "are timed at the chip level on two instances of the block, with the specification's 5% OCV "
                     "set at the chip. The flat figures are timed on the routed block with the views' own "
                     "constraints and no clock uncertainty. Insertion delay is the nominal clock arrival at the "
                     "block's registers and SRAMs, with no derate. A figure fails when it differs by more than "
                     "5 ps or 5%, whichever is larger, and so does a group in which one port bit does.\n\n")
        report.write(rule + "\n" + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
        report.write(rule + "\n")
        for row in table:
            report.write(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        report.write(rule + "\n\n")
        for text in abstract:
            report.write(f"- {text}\n")
        report.write("\n")
        if faults:
            report.write("Faults:\n\n" + "".join(f"- {fault}\n" for fault in faults))
        else:
            report.write("No faults.\n")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist", help="chip netlist and port list")
    netlist.add_argument("--interface", required=True)
    netlist.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare the views with the layout")
    check.add_argument("--interface", required=True)
    check.add_argument("--views", required=True)
    check.add_argument("--work", required=True)
    check.add_argument("--layout", required=True)
    check.add_argument("--rst", required=True)
    args = parser.parse_args()
    if args.command == "netlist":
        write_netlist(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
