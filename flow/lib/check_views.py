#!/usr/bin/env python3
"""Hand-off views against the routed layout: chip netlist, port timing and capacitance, pins, symmetry and supplies."""

import argparse
import re
import sys
from pathlib import Path

SCRIPT = "flow/lib/check_views.py"
# Name of the views, the block's own or a derivative's (--block)
BLOCK = "ddc"
INSTANCES = ("u_ddc0", "u_ddc1")
CORNERS = ("ss", "ff")
VIEW_FILES = ("ddc.gds", "ddc.lef", "ddc.v", "ddc.spef", "ddc_ss.lib", "ddc_ff.lib", "ddc_fast_ss.lib", "ddc_fast_ff.lib",
              "ddc_func.sdc", "ddc_fast_func.sdc", "ddc_shift.sdc")
# The speed grade's name part in the Liberty views: empty for 1.0625 GHz, _fast for 1.2288 GHz
GRADES = {"": "1.0625 GHz", "_fast": "1.2288 GHz"}
grade = ""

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

# Port groups of the capacitance table, every port bit in one of them
CAPACITANCE_GROUPS = (
    ("clocks", ("clk_dsp", "pclk")),
    ("resets", ("dsp_rst_n", "presetn")),
    ("link inputs", ("link_data", "link_valid")),
    ("m_axis_tready", ("m_axis_tready",)),
    ("frame_strobe", ("frame_strobe",)),
    ("APB inputs", ("apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata")),
    ("scan inputs", ("scan_en", "test_mode", "scan_in")),
    ("link_resync", ("link_resync",)),
    ("AXI outputs", ("m_axis_tdata", "m_axis_tvalid", "m_axis_tdest", "m_axis_tuser", "m_axis_tlast")),
    ("APB outputs", ("apb_prdata", "apb_pready", "apb_pslverr")),
    ("scan outputs", ("scan_out",)),
)

# The model and the layout take a pin's capacitance from the same SPEF and cell libraries, so
# they differ only by the Liberty's rounding (0.00005 fF). 0.005 fF is below the smallest port
# wire of the layout (0.0084 fF, on test_mode and apb_penable, which reach no cell), and moves a
# BUFx4 at SS by under 0.01 ps.
CAPACITANCE_TOLERANCE = 0.005

# What the check leaves out, with the reason
NOT_COMPARED = (
    "scan_en, test_mode, scan_in and scan_out timing: the port table gives them no clock, so only "
    "their pins, direction and capacitance are compared",
    "minimum period and pulse width arcs: the flat timing has no figure to hold them to",
    "delay and check tables away from a sharp input and 4 fF: both sides are timed at that one point",
)

# DEF orientations, and OpenROAD's names for them
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
DEF_ORIENTATION = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MYR90": "FE", "MXR90": "FW"}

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
    blocks = re.split(r"^(query .*|capacitance .*|latency)$", text, flags=re.M)
    for line in blocks[0].splitlines():
        fields = line.split()
        if fields and fields[0] == "period":
            periods[fields[1]] = float(fields[2])
        elif fields and fields[0] == "liberty_pin":
            liberty[fields[1]] = fields[2]
    resets, capacitance = {}, {}
    for head, body in zip(blocks[1::2], blocks[2::2]):
        if head == "latency":
            latency = read_latency(body, path, faults)
            continue
        if head.startswith("capacitance "):
            _, instance, port, direction = head.split()
            capacitance[(instance, port)] = read_net(body, path, faults)
            continue
        _, instance, port, direction, clock, delay = head.split()
        if direction == "reset":
            resets[(instance, port, clock, delay)] = read_reset(body, periods[clock], delay, path, faults)
            continue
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
    return {"figures": figures, "liberty": liberty, "latency": latency, "resets": resets, "capacitance": capacitance}


# Checks from one reset pin to one clock: (kind of the worst, its figure, every kind found), or
# None where nothing is timed. Setup and recovery read as the period less the slack, hold and
# removal as the negative slack, as for the other inputs.
def read_reset(body, period, delay, path, faults):
    if body.strip() == "No paths found.":
        return None
    kinds = set()
    worst = None
    for report in re.split(r"^(?=Startpoint:)", body, flags=re.M)[1:]:
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", report, re.M)
        check = re.search(r"^\s*-?[\d.]+\s+-?[\d.]+\s+library (setup|hold|recovery|removal) time", report, re.M)
        path_type = re.search(r"^Path Type: (\w+)", report, re.M)
        if not (slack and check and path_type) or path_type.group(1) != delay:
            faults.append(f"{path.name}: unparsed reset report: {report.strip().splitlines()[0]}")
            return None
        kinds.add(check.group(1))
        if worst is None:
            value = float(slack.group(1))
            worst = (check.group(1), period - value if delay == "max" else -value)
    if worst is None:
        faults.append(f"{path.name}: unparsed reset report: {body.strip()[:60]}")
        return None
    return worst + (kinds,)


# Capacitance of one net from report_net: pins, wire and total as (low, high), and each pin that
# shows its own
def read_net(body, path, faults):
    figures = {}
    for name in ("Pin", "Wire", "Total"):
        match = re.search(rf"^ {name} capacitance: ([\d.]+)(?:-([\d.]+))?$", body, re.M)
        if not match:
            faults.append(f"{path.name}: unparsed net report: {body.strip().splitlines()[0] if body.strip() else 'empty'}")
            return None
        low = float(match.group(1))
        figures[name.lower()] = (low, float(match.group(2) or low))
    figures["pins"] = {}
    for name, cell, low, high in re.findall(r"^ (\S+) (?:input|output|bidirect) \((\S+)\) ([\d.]+)(?:-([\d.]+))?(?: \(-?\d+, -?\d+\))?$", body, re.M):
        figures["pins"][name] = (cell, float(low), float(high or low))
    return figures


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
    rows, capacitance_rows, unchecked = [], [], []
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
                faults.append(f"{bit} is missing from {BLOCK}{grade}_{corner}.lib")
            elif found != direction:
                faults.append(f"{bit} is an {found} in {BLOCK}{grade}_{corner}.lib, the interface gives {direction}")
        for pin in chip["liberty"]:
            if pin not in bits:
                faults.append(f"{BLOCK}{grade}_{corner}.lib has a pin {pin} that the interface lacks")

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

        rows.extend(compare_resets(ports, corner, flat, chip, unchecked))
        capacitance_rows.extend(compare_capacitance(args, ports, corner, flat, chip))

        for group, names, kinds in GROUPS:
            for kind in kinds:
                silent = [bit for bit in bits if base_name(bit) in names and ("flat", bit, kind) not in flat["figures"]
                          and not any((instance, bit, kind) in chip["figures"] for instance in INSTANCES)]
                if silent:
                    unchecked.append(f"{', '.join(silent)} {kind} {corner}: no path in the layout or in the Liberty view")
    return rows, capacitance_rows, unchecked


# Reset pins: one row a pin, clock, check and corner
def compare_resets(ports, corner, flat, chip, unchecked):
    rows = []
    resets = [name for name, _, _, clock, _ in ports if clock == "async"]
    for name in resets:
        for clock in ("clk_dsp", "pclk"):
            for delay in ("max", "min"):
                reference = flat["resets"].get(("flat", name, clock, delay), "missing")
                found = {instance: chip["resets"].get((instance, name, clock, delay), "missing") for instance in INSTANCES}
                row_faults = []
                if reference == "missing" or "missing" in found.values():
                    row_faults.append(f"{name} to {clock} {delay} {corner}: not reported")
                    rows.append((name, f"{delay} check to {clock}", corner, 1, None, None, None, row_faults))
                    continue
                if reference is None and all(value is None for value in found.values()):
                    if delay == "max":
                        unchecked.append(f"{name} setup or recovery to {clock} {corner}: no check in the layout or "
                                         "in the Liberty view")
                    else:
                        unchecked.append(f"{name} hold or removal to {clock} {corner}: no check in the layout or in "
                                         "the Liberty view, as the views' constraints set hold from the reset pins false")
                    continue
                kind = reference[0] if reference else next(value[0] for value in found.values() if value)
                for instance, value in found.items():
                    if (value is None) != (reference is None):
                        where = "the layout" if value is None else "the Liberty view"
                        row_faults.append(f"{instance} {name} {kind} to {clock} {corner}: a check only in {where}")
                    elif value is not None and value[2] != reference[2]:
                        row_faults.append(f"{instance} {name} to {clock} {corner}: {'/'.join(sorted(value[2]))} checks "
                                          f"in the Liberty view, {'/'.join(sorted(reference[2]))} in the layout")
                    elif value is not None and abs(value[1] - reference[1]) > tolerance(reference[1]):
                        row_faults.append(f"{instance} {name} {kind} to {clock} {corner}: Liberty {value[1]:.1f} ps, "
                                          f"flat {reference[1]:.1f} ps")
                chip_values = [value[1] for value in found.values() if value]
                liberty = sorted({round(value, 1) for value in chip_values})
                flat_value = reference[1] if reference else None
                difference = None
                if chip_values and flat_value is not None:
                    difference = max((value - flat_value for value in chip_values), key=abs)
                rows.append((name, f"{kind} to {clock}", corner, 1, liberty, flat_value, difference, row_faults))
    return rows


# The capacitance attribute of every pin of a Liberty view. A timer that reads rise_capacitance
# and fall_capacitance never sees it, so it is read from the text. Where one flop drives two
# outputs (scan_out[0] and an AXI data bit, for example), the model marks them as the same
# signal ahead of the capacitance.
def read_liberty_capacitance(path):
    return {pin: float(value) for pin, value in
            re.findall(r'pin\("([^"]+)"\) \{\s*direction : \w+;\s*(?:clock : true;\s*)?(?:same_signal : "[^"]*";\s*)?'
                       r'capacitance : ([\d.]+);',
                       Path(path).read_text())}


# Pin capacitance: the model's pin at the chip level against the whole port net of the layout
def compare_capacitance(args, ports, corner, flat, chip):
    rows = []
    attributes = read_liberty_capacitance(Path(args.views) / f"{BLOCK}{grade}_{corner}.lib")
    grouped = {name for _, names in CAPACITANCE_GROUPS for name in names}
    ungrouped = [name for name, *_ in ports if name not in grouped]
    if ungrouped:
        rows.append(("other ports", corner, len(ungrouped), None, None, None, None, None,
                     [f"{', '.join(ungrouped)}: in no group of the capacitance table"]))
    for group, names in CAPACITANCE_GROUPS:
        members = [(bit, direction) for name, direction, _, _, port_bits in ports if name in names for bit in port_bits]
        row_faults = []
        largest = None
        worst = 0.0
        for bit, direction in members:
            layout = flat["capacitance"].get(("flat", bit))
            if layout is None:
                row_faults.append(f"{bit} capacitance {corner}: no net report from the layout")
                continue
            attribute = attributes.get(bit)
            if attribute is None:
                row_faults.append(f"{bit} has no capacitance in {BLOCK}{grade}_{corner}.lib")
            elif abs(attribute - layout["total"][1]) > CAPACITANCE_TOLERANCE:
                row_faults.append(f"{bit} capacitance {corner}: {attribute:.4f} fF in {BLOCK}{grade}_{corner}.lib, "
                                  f"flat {layout['total'][1]:.4f} fF")
            for instance in INSTANCES:
                report = chip["capacitance"].get((instance, bit))
                if report is None:
                    row_faults.append(f"{instance} {bit} capacitance {corner}: no net report at the chip level")
                    continue
                # An input shows its own pin on a chip net, which the clock nets share. An output
                # is the only pin with a capacitance on its chip net.
                if direction == "input":
                    pin = report["pins"].get(f"{instance}/{bit}")
                    model = pin[1:] if pin else None
                else:
                    model = report["pin"]
                if model is None:
                    row_faults.append(f"{instance} {bit} capacitance {corner}: the model's pin is not in the report")
                    continue
                difference = max((chip_end - layout_end for chip_end, layout_end in zip(model, layout["total"])), key=abs)
                if abs(difference) > CAPACITANCE_TOLERANCE:
                    row_faults.append(f"{instance} {bit} capacitance {corner}: Liberty {model[0]:.4f}-{model[1]:.4f} fF, "
                                      f"flat {layout['total'][0]:.4f}-{layout['total'][1]:.4f} fF")
                if abs(difference) >= abs(worst):
                    worst = difference
                if largest is None or layout["total"][1] > largest[2][1]:
                    largest = (bit, model, layout["total"], layout["wire"][1])
        if largest is None:
            rows.append((group, corner, len(members), None, None, None, None, None, row_faults))
            continue
        bit, model, total, wire = largest
        rows.append((group, corner, len(members), bit, model[1], total[1], wire, worst, row_faults))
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


# Orientations of the block that the integration notes allow (Integration notes, Outline, pins
# and orientation): the rows of the orientation table whose use is not "not allowed"
def read_orientations(path):
    lines = Path(path).read_text().splitlines()
    heads = [i for i, line in enumerate(lines) if line.split()[:1] == ["Orientation"]]
    if len(heads) != 1:
        raise SystemExit(f"check_views: no single orientation table in {path}")
    rule = lines[heads[0] - 1]
    if not re.fullmatch(r"=+( +=+)+", rule):
        raise SystemExit(f"check_views: unparsed orientation table in {path}")
    last_column = [m.start() for m in re.finditer(r"=+", rule)][-1]
    allowed = set()
    for line in lines[heads[0] + 2:]:
        if re.fullmatch(r"=+( +=+)+", line):
            break
        fields = line.split()
        if not fields or fields[0] not in ORIENTATIONS:
            raise SystemExit(f"check_views: unparsed orientation line in {path}: {line.strip()}")
        if line[last_column:].strip() != "not allowed":
            allowed.add(fields[0])
    if "N" not in allowed:
        raise SystemExit(f"check_views: the orientation table in {path} does not allow N")
    return allowed


# Orientations that a macro's SYMMETRY allows (LEF/DEF Language Reference, MACRO, SYMMETRY): X
# adds the mirror about the x axis (FS), Y the mirror about the y axis (FN), both together the
# half turn (S), and R90 the quarter turns.
def symmetry_orientations(symmetry):
    if "R90" in symmetry:
        return set(ORIENTATIONS) if {"X", "Y"} & symmetry else {"N", "W", "S", "E"}
    allowed = {"N"}
    if "X" in symmetry:
        allowed.add("FS")
    if "Y" in symmetry:
        allowed.add("FN")
    if {"X", "Y"} <= symmetry:
        allowed.add("S")
    return allowed


def symmetry_text(symmetry):
    return " ".join(sorted(symmetry)) or "none"


# SYMMETRY of the LEF, as written and as OpenROAD read it, against the notes and the chip placement
def compare_symmetry(args, read_flags, instances, faults):
    allowed = read_orientations(args.notes)
    statements = re.findall(r"^\s*SYMMETRY\s+([^;]*);", (Path(args.views) / f"{BLOCK}.lef").read_text(), re.M)
    written = set(statements[0].split()) if statements else set()
    read = {name for name, flag in zip(("X", "Y", "R90"), read_flags or ()) if flag == "1"}
    lines = [f"LEF SYMMETRY {symmetry_text(written)}, read as {symmetry_text(read)}: "
             f"{', '.join(sorted(symmetry_orientations(read)))} allowed, the notes allow {', '.join(sorted(allowed))}"]
    if len(statements) > 1:
        faults.append(f"the LEF has {len(statements)} SYMMETRY statements")
    if read_flags is None:
        faults.append("abstract.txt has no symmetry: the chip session did not read it")
    elif written != read:
        faults.append(f"the LEF says SYMMETRY {symmetry_text(written)}, OpenROAD read {symmetry_text(read)}")
    if symmetry_orientations(read) != allowed:
        faults.append(f"SYMMETRY {symmetry_text(read)} in the LEF allows {', '.join(sorted(symmetry_orientations(read)))}, "
                      f"the integration notes allow {', '.join(sorted(allowed))}")
    for instance, (orient, _) in sorted(instances.items()):
        if DEF_ORIENTATION.get(orient) not in symmetry_orientations(read):
            faults.append(f"{instance} is placed {DEF_ORIENTATION.get(orient, orient)}, which SYMMETRY "
                          f"{symmetry_text(read)} in the LEF does not allow")
    return lines


# Abstract as OpenROAD read it, against the plan and the layout
def compare_abstract(args, ports, faults):
    lines = []
    abstract = Path(args.work) / "abstract.txt"
    if not abstract.exists():
        faults.append("abstract.txt is missing: the chip session did not read the LEF")
        return lines
    dbu = None
    size = None
    symmetry = None
    lef = {}
    instances = {}
    instance_pins = {}
    for line in abstract.read_text().splitlines():
        fields = line.split()
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "size":
            size = (int(fields[1]), int(fields[2]))
        elif fields[0] == "symmetry":
            symmetry = fields[1:4]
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
    lines.extend(compare_symmetry(args, symmetry, instances, faults))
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


# Table as plain columns for the log, or as a reStructuredText table
def table_lines(header, table, rst=False):
    widths = [max(len(row[k]) for row in table + [header]) for k in range(len(header))]
    if not rst:
        return ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in [header] + table]
    rule = " ".join("=" * width for width in widths)
    body = [" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in table]
    return [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule] + body + [rule]


def signed(value, digits):
    return "" if value is None else f"{value:+.{digits}f}".replace(f"-0.{'0' * digits}", f"+0.{'0' * digits}")


def compare(args):
    faults = []
    views = Path(args.views)
    for name in args.files:
        if not (views / name).is_file() or (views / name).stat().st_size == 0:
            faults.append(f"{name} is missing or empty")
    ports = read_interface(args.interface)
    compare_netlist(views, ports, faults)
    abstract = compare_abstract(args, ports, faults)
    rows, capacitance_rows, unchecked = compare_timing(args, ports, faults)
    unchecked.extend(NOT_COMPARED)
    existing = [name for name in args.files if not name.endswith((".lef", ".v", ".lib"))]
    unchecked.append(f"{', '.join(existing[:-1])} and {existing[-1]}: only checked to exist")

    header = ("Group", "Figure", "Corner", "Ports", "Liberty (ps)", "Flat (ps)", "Difference (ps)", "Result")
    table = []
    for group, kind, corner, count, liberty, flat, difference, row_faults in rows:
        table.append((group, kind, corner, "" if count is None else str(count), " / ".join(f"{value:.1f}" for value in liberty or []),
                      format_value(flat), signed(difference, 1), "FAIL" if row_faults else "PASS"))
        faults.extend(row_faults)

    capacitance_header = ("Group", "Corner", "Pins", "Largest pin", "Liberty (fF)", "Flat (fF)", "Of which wire (fF)",
                          "Worst difference (fF)", "Result")
    capacitance_table = []
    for group, corner, count, bit, liberty, flat, wire, difference, row_faults in capacitance_rows:
        capacitance_table.append((group, corner, str(count), bit or "", "" if liberty is None else f"{liberty:.4f}",
                                  "" if flat is None else f"{flat:.4f}", "" if wire is None else f"{wire:.4f}",
                                  signed(difference, 4), "FAIL" if row_faults else "PASS"))
        faults.extend(row_faults)

    for text in table_lines(header, table) + [""] + table_lines(capacitance_header, capacitance_table) + [""] + abstract:
        print(text)
    for text in unchecked:
        print(f"UNCHECKED {text}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"views check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults, {len(unchecked)} items unchecked")

    with open(args.rst, "w") as report:
        report.write(f".. Written by {SCRIPT} (make views-check)\n\n")
        title = f"Hand-off views of the {GRADES[grade]} grade against the routed layout"
        report.write(title + "\n" + "=" * len(title) + "\n\n")
        report.write(f"Views in ``{args.views}`` ({BLOCK}{grade}_ss.lib and {BLOCK}{grade}_ff.lib), "
                     f"layout ``{args.layout}``, constraints of the {GRADES[grade]} grade.\n\n")
        report.write("Each figure is the worst over the port bits of its group that have a path. Setup and hold are "
                     "the constraints at the block's pin against the clock edge at its clock pin, with ideal slews, "
                     "and clock-to-output runs from the clock pin to the output with 4 fF on it. The Liberty figures "
                     "are timed at the chip level on two instances of the block, with the specification's 5% OCV "
                     "set at the chip. The flat figures are timed on the routed block with the views' own "
                     "constraints and no clock uncertainty. The reset pins are timed against each clock in turn, "
                     "and on the flat side without the views' max-delay bound on them, since the model's arcs "
                     "describe the plain setup relation. Insertion delay is the nominal clock arrival at the "
                     "block's registers and SRAMs, with no derate. A figure fails when it differs by more than "
                     "5 ps or 5%, whichever is larger, and so does a group in which one port bit does.\n\n")
        report.write("\n".join(table_lines(header, table, rst=True)) + "\n\n")
        report.write("The Liberty capacitance of each pin is read at the chip level, where the nets have no wire. "
                     "The flat figure is the whole port net of the routed block: the pins of the cells on it and "
                     "its wire from the SPEF. Both ends of the range (rise and fall, low and high) are compared, and "
                     f"a pin fails beyond {CAPACITANCE_TOLERANCE} fF. Each row shows the group's largest pin and "
                     "the worst difference over all its pins.\n\n")
        report.write("\n".join(table_lines(capacitance_header, capacitance_table, rst=True)) + "\n\n")
        for text in abstract:
            report.write(f"- {text}\n")
        report.write("\nNot compared:\n\n" + "".join(f"- {text}\n" for text in unchecked) + "\n")
        if faults:
            report.write("Faults:\n\n" + "".join(f"- {fault}\n" for fault in faults))
        else:
            report.write("No faults.\n")
    return 1 if faults else 0


def main():
    global grade, BLOCK
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist", help="chip netlist and port list")
    netlist.add_argument("--interface", required=True)
    netlist.add_argument("--out", required=True)
    netlist.add_argument("--block", default=BLOCK, help="name of the views")
    check = commands.add_parser("compare", help="compare the views with the layout")
    check.add_argument("--interface", required=True)
    check.add_argument("--notes", required=True)
    check.add_argument("--views", required=True)
    check.add_argument("--work", required=True)
    check.add_argument("--layout", required=True)
    check.add_argument("--rst", required=True)
    check.add_argument("--grade", choices=sorted(GRADES), required=True,
                       help="the speed grade's name part in the Liberty views: '' or _fast")
    check.add_argument("--block", default=BLOCK, help="name of the views")
    check.add_argument("--files", nargs="+", default=VIEW_FILES, help="view files that must exist")
    args = parser.parse_args()
    grade = getattr(args, "grade", "")
    BLOCK = args.block
    if args.command == "netlist":
        write_netlist(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
