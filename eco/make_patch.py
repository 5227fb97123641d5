"""Gate-level patch of a functional ECO on the released layout.

The patched RTL is synthesized in full, and for every register that is new or whose next state
changed, its fan-in cone is copied from that netlist into the released one. Register, port and
SRAM names are shared by both netlists, so each cone ends on nets that the layout already has.
Gates of the released netlist that drive nothing once the changed registers take their new
inputs are removed. The result is a Tcl file of edits for the ECO stage and a short report.
"""

import argparse
import gzip
import math
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
FLOP_PATTERN = re.compile(r"^(DFF|SDF)")
BUFFER_PATTERN = re.compile(r"^BUFx")
PREFIX = "eco_"


def fail(message):
    sys.exit(f"make_patch: {message}")


class Netlist:
    """A flat mapped netlist: instances with their master and pin-to-net map."""

    def __init__(self, path):
        text = open(path).read()
        body = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        if not body:
            fail(f"{path} has no module")
        self.inputs = set()
        self.outputs = set()
        self.insts = {}
        self.masters = {}
        statements = body.group(2).split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                declared = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                names = [name.strip() for name in declared.group(5).split(",")]
                target = self.inputs if head == "input" else self.outputs
                for name in names:
                    if declared.group(2):
                        high, low = int(declared.group(3)), int(declared.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            target.add(f"{name}[{bit}]")
                    else:
                        target.add(name)
                continue
            if head in ("wire", "assign"):
                if head == "assign":
                    fail(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: cannot read statement: {statement[:80]}")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                net = net.strip().lstrip("\\")
                if net:
                    pins[pin] = net
            self.insts[name] = pins
            self.masters[name] = master
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.insts.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_flop(self, name):
        return bool(FLOP_PATTERN.match(self.masters.get(name, "")))

    def cell(self, name):
        return re.sub(r"_ASAP7_75t_\w+$", "", self.masters[name])


def read_functions(paths):
    """Output functions of the kit's cells by cell name without the Vt suffix, as Python
    expressions over the input pin names."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+?)\"?\s*\)", text):
            cell = re.sub(r"_ASAP7_75t_\w+$", "", cell_match.group(1))
            end = text.find("\n  cell ", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin, function in re.findall(
                    r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?[\s;]function\s*:\s*\"([^\"]+)\"",
                    body, re.S):
                expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions.setdefault(cell, {})[pin] = expression
    return functions


def signatures(netlist, functions, leaf_values, width):
    """Bit-parallel values of every net from the given values of register, port and SRAM
    outputs. Nets that no known function drives keep no value."""
    mask = (1 << width) - 1
    value = dict(leaf_values)
    order = []
    state = {}
    for net in list(netlist.driver):
        if net in value or state.get(net) == 2:
            continue
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in value or state.get(current) == 2:
                continue
            if current not in netlist.driver:
                state[current] = 2
                continue
            inst, _pin = netlist.driver[current]
            cell = netlist.cell(inst)
            if netlist.is_flop(inst) or cell not in functions:
                state[current] = 2
                continue
            if expanded:
                state[current] = 2
                order.append(current)
                continue
            if state.get(current) == 1:
                fail(f"combinational loop through {current}")
            state[current] = 1
            stack.append((current, True))
            for pin, in_net in netlist.insts[inst].items():
                if pin not in OUTPUT_PINS and state.get(in_net) != 2 and in_net not in value:
                    stack.append((in_net, False))
    for net in order:
        inst, pin = netlist.driver[net]
        cell = netlist.cell(inst)
        expression = functions[cell].get(pin)
        if expression is None:
            continue
        names = {}
        ready = True
        for in_pin, in_net in netlist.insts[inst].items():
            if in_pin in OUTPUT_PINS:
                continue
            if in_net not in value:
                ready = False
                break
            names[in_pin] = value[in_net]
        if ready:
            value[net] = eval(expression, {}, names) & mask
    return value


def read_places(def_path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    in_components = False
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        fail(f"{def_path} has no placed components")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the released layout")
    parser.add_argument("--changed", required=True, help="released registers whose next state changes")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files, for cell functions")
    parser.add_argument("--whole", help="targets whose cones are copied whole, with no reused net")
    parser.add_argument("--patterns", type=int, default=6144, help="random patterns of the net match")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default=PREFIX, help="start of the names of new cells and nets")
    args = parser.parse_args()
    global PREFIX
    PREFIX = args.prefix

    new = Netlist(args.new)
    old = Netlist(args.released)
    places = read_places(args.def_path)

    changed = []
    for line in open(args.changed):
        line = line.split("#", 1)[0].strip()
        if line:
            changed.append(line)
    for name in changed:
        if not old.is_flop(name) or not new.is_flop(name):
            fail(f"changed register {name} is not a register of both netlists")

    added_flops = sorted(name for name in new.insts if new.is_flop(name) and name not in old.insts)
    missing = sorted(name for name in old.insts if old.is_flop(name) and name not in new.insts)
    if missing:
        fail(f"{len(missing)} released registers are not in the new netlist, first {missing[0]}")
    targets = added_flops + changed

    # Nets of the new netlist that the released one already has, found by equal values over
    # random patterns on the shared registers, ports and SRAM outputs (scan ports held at 0).
    # A reused net is proved with the rest by the equivalence check of the ECO's netlist.
    functions = read_functions(args.liberty)
    shared_leaves = {}
    leaf_label = {}
    for name, pins in new.insts.items():
        if new.is_flop(name) or new.cell(name).startswith("fakeram"):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and (name in added_flops or (name in old.insts and pin in old.insts[name])):
                    shared_leaves[net] = old.insts[name][pin] if name in old.insts else None
                    leaf_label[net] = name
    for port in new.inputs:
        if port in old.inputs:
            shared_leaves[port] = port
            leaf_label[port] = port

    def bus_of(net):
        return re.sub(r"\[\d+\]", "[]", leaf_label[net])

    # Patterns in blocks of 256. In each block every bus (the leaves that differ only in their
    # bit indices) has its bits at 1 with a chance of 1/16, 1/2 or 15/16, drawn for the bus, so
    # that decodes of all-zero and all-one words under other conditions (an address of 0 while
    # a transfer is selected, say) are reached as well.
    def simulate(seed, width):
        generator = random.Random(seed)
        block = 256
        blocks = width // block

        def draw(bias):
            bits = generator.getrandbits(block)
            for _ in range(3):
                word = generator.getrandbits(block)
                bits = bits & word if bias == 0 else bits | word if bias == 2 else bits
            return bits

        bias_of = {}
        for index in range(blocks):
            for bus in sorted(set(bus_of(net) for net in shared_leaves)):
                bias_of[(index, bus)] = generator.randrange(3)
        new_values = {}
        old_values = {}
        for new_net, old_net in sorted(shared_leaves.items()):
            bits = 0
            if not new_net.startswith(("scan_en", "test_mode")):
                for index in range(blocks):
                    bits |= draw(bias_of[(index, bus_of(new_net))]) << (index * block)
            new_values[new_net] = bits
            if old_net is not None:
                old_values[old_net] = bits
        for netlist, values in ((new, new_values), (old, old_values)):
            for name, pins in netlist.insts.items():
                if netlist.cell(name).startswith("TIE"):
                    for pin, net in pins.items():
                        values[net] = (1 << width) - 1 if pin == "H" else 0
        return signatures(new, functions, new_values, width), signatures(old, functions, old_values, width)

    width = args.patterns
    mask = (1 << width) - 1
    new_values, old_values = simulate(11, width)
    by_value = defaultdict(list)
    for net, bits in old_values.items():
        if net in old.driver:
            by_value[bits].append(net)

    # Structural support: the shared registers, ports and SRAM outputs that a net depends on.
    # A reused net must have the same support as the net it stands for.
    label_of_old = {old_net: leaf_label[new_net] for new_net, old_net in shared_leaves.items() if old_net}
    label_of_new = dict(leaf_label)
    label_index = {label: index for index, label in enumerate(sorted(set(leaf_label.values())))}

    def support(netlist, labels, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in labels:
                memo[current] = 1 << label_index[labels[current]]
                stack.pop()
                continue
            if current not in netlist.driver or netlist.is_flop(netlist.driver[current][0]):
                memo[current] = 0
                stack.pop()
                continue
            inst, _pin = netlist.driver[current]
            inputs = [n for p, n in netlist.insts[inst].items() if p not in OUTPUT_PINS]
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            bits = 0
            for n in inputs:
                bits |= memo[n]
            memo[current] = bits
            stack.pop()
        return memo[net]

    new_support = {}
    old_support = {}

    def same_support(new_net, candidates):
        wanted = support(new, label_of_new, new_net, new_support)
        return [net for net in candidates if support(old, label_of_old, net, old_support) == wanted]

    def through_buffers(net):
        while net in new.driver:
            inst, _pin = new.driver[net]
            if BUFFER_PATTERN.match(new.cell(inst)):
                net = new.insts[inst]["A"]
            else:
                break
        return net

    # Cones, from each target's D pin back to registers, ports, SRAM outputs and nets that the
    # released netlist has. Targets in no_match are copied whole.
    def walk(no_match):
        copied = {}
        new_nets = set()
        leaves = {}
        seen = set()
        cone_of = defaultdict(set)
        ordered = [flop for flop in targets if flop in no_match] + [flop for flop in targets if flop not in no_match]
        for flop in ordered:
            stack = [new.insts[flop]["D"]]
            while stack:
                net = through_buffers(stack.pop())
                cone_of[net].add(flop)
                if net in seen:
                    continue
                seen.add(net)
                if net in new.inputs:
                    leaves[net] = ("port", net)
                    continue
                bits = new_values.get(net)
                ones = bin(bits).count("1") if bits is not None else 0
                # Sparse values could match a different function by chance, so only nets that
                # take each value in at least 1/128 of the patterns are matched
                if flop not in no_match and bits is not None and min(ones, width - ones) >= width // 128 \
                        and not (net in new.driver and new.is_flop(new.driver[net][0])):
                    plain = same_support(net, by_value.get(bits, []))
                    if plain:
                        leaves[net] = ("match", plain, False)
                        continue
                    inverted = same_support(net, by_value.get(~bits & mask, []))
                    if inverted:
                        leaves[net] = ("match", inverted, True)
                        continue
                if net not in new.driver:
                    fail(f"net {net} of a cone has no driver")
                inst, pin = new.driver[net]
                cell = new.cell(inst)
                if new.is_flop(inst):
                    leaves[net] = ("flop", inst, pin)
                    continue
                if cell.startswith("fakeram") or cell.startswith("ICG") or cell.startswith("TIE"):
                    leaves[net] = ("cell", inst, pin)
                    continue
                copied[inst] = True
                new_nets.add(net)
                for in_pin, in_net in new.insts[inst].items():
                    if in_pin not in OUTPUT_PINS:
                        stack.append(in_net)
        return copied, new_nets, leaves, cone_of

    # Leaf nets in the released netlist
    def released_input(port):
        loads = old.loads.get(port, [])
        buffers = [inst for inst, pin in loads if BUFFER_PATTERN.match(old.cell(inst))]
        if len(buffers) != 1:
            fail(f"port {port} has {len(buffers)} input buffers in the released netlist")
        return old.insts[buffers[0]]["Y"]

    def leaf_place(leaf):
        if leaf[0] == "port":
            return None
        if leaf[0] == "match":
            if len(leaf[1]) == 1 and leaf[1][0] in old.driver:
                return places.get(old.driver[leaf[1][0]][0])
            return None
        return places.get(leaf[1])

    def map_nets(new_nets, leaves, cone_of):
        # Where each target's cone lies, from the leaves that have one place
        target_points = defaultdict(list)
        for net, leaf in leaves.items():
            point = leaf_place(leaf)
            if point:
                for target in cone_of[net]:
                    target_points[target].append(point)
        target_anchor = {}
        for target in targets:
            points = target_points[target] or [p for ps in target_points.values() for p in ps]
            target_anchor[target] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        inverters = []
        net_map = {}
        for net, leaf in sorted(leaves.items()):
            if leaf[0] == "match":
                anchors = [target_anchor[t] for t in cone_of[net]]
                anchor = (sum(a[0] for a in anchors) / len(anchors), sum(a[1] for a in anchors) / len(anchors))

                def distance(candidate):
                    driver = old.driver[candidate][0]
                    return math.dist(places.get(driver, (1e9, 1e9)), anchor)

                chosen = min(leaf[1], key=distance)
                if leaf[2]:
                    inverted = PREFIX + "inv_" + str(len(inverters))
                    inverters.append((inverted, chosen, places.get(old.driver[chosen][0], anchor)))
                    net_map[net] = inverted
                else:
                    net_map[net] = chosen
            elif leaf[0] == "port":
                net_map[net] = released_input(leaf[1])
            elif leaf[0] == "flop" and leaf[1] in added_flops:
                net_map[net] = PREFIX + "q_" + str(added_flops.index(leaf[1]))
            else:
                inst, pin = leaf[1], leaf[2]
                if inst not in old.insts:
                    fail(f"leaf {inst} of a cone is not in the released netlist")
                if pin not in old.insts[inst]:
                    fail(f"leaf pin {inst}/{pin} is not connected in the released netlist")
                net_map[net] = old.insts[inst][pin]
        for net in sorted(new_nets):
            net_map[net] = PREFIX + net.strip("_").replace(".", "_")
        return net_map, inverters

    # Each target's new input, built from the patch on the released netlist, must equal the new
    # netlist's over fresh patterns. A target that differs is copied whole, without reused nets.
    check_width = 4 * width
    check_mask = (1 << check_width) - 1
    check_new, check_old = simulate(12, check_width)
    added_outputs = {PREFIX + "q_" + str(i): check_new[new.insts[flop]["QN"]] for i, flop in enumerate(added_flops)}

    def patched_value(net, copied, leaves, net_map, inverted_sources, memo):
        net = through_buffers(net)
        if net in memo:
            return memo[net]
        if net in leaves:
            mapped = net_map[net]
            if mapped in added_outputs:
                value = added_outputs[mapped]
            elif mapped in inverted_sources:
                value = ~check_old[inverted_sources[mapped]] & check_mask
            else:
                value = check_old[mapped]
        else:
            inst, pin = new.driver[net]
            names = {p: patched_value(n, copied, leaves, net_map, inverted_sources, memo)
                     for p, n in new.insts[inst].items() if p not in OUTPUT_PINS}
            value = eval(functions[new.cell(inst)][pin], {}, names) & check_mask
        memo[net] = value
        return value

    no_match = set()
    if args.whole:
        for line in open(args.whole):
            line = line.split("#", 1)[0].strip()
            if line:
                if line not in targets:
                    fail(f"{args.whole}: {line} is not a target of the patch")
                no_match.add(line)
    for _round in range(len(targets) + 1):
        copied, new_nets, leaves, cone_of = walk(no_match)
        net_map, inverters = map_nets(new_nets, leaves, cone_of)
        inverted_sources = {net: source for net, source, _place in inverters}
        memo = {}
        differing = [flop for flop in targets
                     if patched_value(new.insts[flop]["D"], copied, leaves, net_map, inverted_sources, memo)
                     != check_new[through_buffers(new.insts[flop]["D"])]]
        if not differing:
            break
        if set(differing) <= no_match:
            fail(f"the copied cones of {', '.join(differing)} differ from the new netlist")
        print(f"make_patch: {len(differing)} targets differ with reused nets, copied whole: {', '.join(differing)}")
        no_match |= set(differing)

    # Registers that are added: scan flops on the clock leaf of their nearest like register
    def released_places(names):
        return [places[name] for name in names if name in places]

    def centroid(points):
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Initial places from the released cells that each new cell touches, then a few rounds of
    # averaging over the new cells as well
    new_cells = sorted(copied) + added_flops
    touching = defaultdict(list)
    for inst in new_cells:
        for pin, net in new.insts[inst].items():
            if pin == "CLK":
                continue
            touching[net].append(inst)
    position = {}
    for inst in new_cells:
        points = []
        for pin, net in new.insts[inst].items():
            if pin == "CLK":
                continue
            mapped = net_map.get(through_buffers(net)) if pin not in OUTPUT_PINS else net_map.get(net)
            if mapped and not mapped.startswith(PREFIX):
                points += released_places([name for name, _ in old.loads.get(mapped, [])][:8])
                if mapped in old.driver:
                    points += released_places([old.driver[mapped][0]])
        position[inst] = centroid(points)
    for flop in changed:
        position[flop] = places[flop]
    fallback = centroid([p for p in position.values() if p]) or (0.0, 0.0)
    for inst in new_cells:
        if position[inst] is None:
            position[inst] = fallback
    neighbours = defaultdict(set)
    for inst in new_cells:
        for pin, net in new.insts[inst].items():
            if pin == "CLK":
                continue
            key = through_buffers(net)
            for other in touching.get(key, []) + touching.get(net, []):
                if other != inst:
                    neighbours[inst].add(other)
            for target in targets:
                if new.insts[target].get("D") and through_buffers(new.insts[target]["D"]) == key and target != inst:
                    neighbours[inst].add(target)
    anchor = dict(position)
    for _round in range(30):
        moved = {}
        for inst in new_cells:
            points = [anchor[inst]] + [position[other] for other in neighbours[inst]]
            moved[inst] = centroid(points)
        position.update(moved)

    # Clock and scan enable from the nearest released register on the same clock
    flop_clock = {}
    for flop in added_flops:
        clock_net = new.insts[flop]["CLK"]
        siblings = [inst for inst, pin in new.loads.get(clock_net, [])
                    if pin == "CLK" and inst in old.insts and old.is_flop(inst)]
        if not siblings:
            fail(f"no released register shares the clock of {flop}")
        x, y = position[flop]
        nearest = min(siblings, key=lambda name: math.dist(places[name], (x, y)))
        flop_clock[flop] = nearest

    # Dead gates: released cells whose outputs drive nothing once the changed registers have
    # their new inputs
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for net in net_map.values():
        if net in load_count or net in old.driver:
            load_count[net] = load_count.get(net, 0) + 1
    for _inverted, source, _place in inverters:
        load_count[source] = load_count.get(source, 0) + 1
    removed = []
    work = []
    for flop in changed:
        net = old.insts[flop]["D"]
        load_count[net] -= 1
        work.append(net)
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net in old.outputs or net not in old.driver:
            continue
        inst, _pin = old.driver[net]
        if old.is_flop(inst) or old.cell(inst).startswith(("fakeram", "ICG")):
            continue
        outputs = [n for p, n in old.insts[inst].items() if p in OUTPUT_PINS]
        if any(load_count.get(n, 0) > 0 or n in old.outputs for n in outputs):
            continue
        if inst in removed:
            continue
        removed.append(inst)
        for pin, in_net in old.insts[inst].items():
            if pin not in OUTPUT_PINS:
                load_count[in_net] -= 1
                work.append(in_net)

    # Tcl edits
    lines = ["# Generated by eco/make_patch.py from the patched RTL's netlist; do not edit", ""]
    lines.append("# Nets")
    for net in sorted(set(n for n in list(net_map.values()) + [i[0] for i in inverters] if n.startswith(PREFIX))):
        lines.append(f"eco_net {net}")
    lines.append("")
    lines.append("# Gates copied from the new netlist")
    for inst in sorted(copied):
        x, y = position[inst]
        pins = " ".join(f"{pin} {net_map[through_buffers(net)] if pin not in OUTPUT_PINS else net_map[net]}"
                        for pin, net in sorted(new.insts[inst].items())
                        if pin not in OUTPUT_PINS or net in net_map)
        lines.append(f"eco_gate {PREFIX}{inst.strip('_').replace('.', '_')} {new.masters[inst]} "
                     f"{x:.3f} {y:.3f} {{{pins}}}")
    lines.append("")
    lines.append("# Inverters on released nets whose complement a cone needs")
    for net, source, (x, y) in inverters:
        lines.append(f"eco_gate {net}_cell INVx1_ASAP7_75t_R {x:.3f} {y:.3f} {{A {source} Y {net}}}")
    lines.append("")
    lines.append("# Registers added: name, D net, QN net, released register whose clock leaf they share")
    for flop in added_flops:
        x, y = position[flop]
        data = net_map[through_buffers(new.insts[flop]["D"])]
        lines.append(f"eco_flop {{{flop}}} {x:.3f} {y:.3f} {data} {PREFIX}q_{added_flops.index(flop)} {{{flop_clock[flop]}}}")
    lines.append("")
    lines.append("# Registers whose next state changes")
    for flop in changed:
        lines.append(f"eco_data {{{flop}}} {net_map[through_buffers(new.insts[flop]['D'])]}")
    lines.append("")
    lines.append("# Gates left without a load")
    for inst in removed:
        lines.append(f"eco_remove {{{inst}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    cells_by_master = defaultdict(int)
    for inst in copied:
        cells_by_master[new.cell(inst)] += 1
    with open(args.report, "w") as handle:
        handle.write(f"registers added   {len(added_flops)}\n")
        handle.write(f"registers changed {len(changed)}\n")
        handle.write(f"gates copied      {len(copied)}\n")
        handle.write(f"gates removed     {len(removed)}\n")
        handle.write(f"cone leaves       {len(leaves)}\n")
        handle.write(f"nets reused       {sum(1 for leaf in leaves.values() if leaf[0] == 'match')}\n")
        handle.write(f"inverters added   {len(inverters)}\n")
        for flop in added_flops:
            handle.write(f"added   {flop} clock of {flop_clock[flop]}\n")
        for flop in changed:
            handle.write(f"changed {flop}\n")
        for master, count in sorted(cells_by_master.items()):
            handle.write(f"copied  {master} {count}\n")
        for inst in removed:
            handle.write(f"removed {inst} {old.masters[inst]}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
