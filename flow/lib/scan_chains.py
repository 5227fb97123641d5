#!/usr/bin/env python3
"""Scan chains of the final netlist, as a DEF SCANCHAINS section and a table for pattern generation."""

import argparse
import bisect
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff"))
import gatesim
from gatesim import fail

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("clk_dsp", "pclk")
SCAN_IN_PIN = "SI"
SCAN_OUT_PIN = "QN"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.X | re.S)

KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1")


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def polarity(parity):
    return "inverted" if parity else "same"


# Netlist

class Instance:
    def __init__(self, cell, name, pins, spans, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.spans = spans
        self.start = start
        self.end = end


class Netlist:
    """One flat module of cell instances, read strictly: a statement that does not parse stops the run."""

    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        self.path = path
        self.text = open(path).read()
        self.newlines = [m.start() for m in re.finditer("\n", self.text)]
        self.top = None
        self.ports = {}
        self.instances = []
        self.aliases = {}
        for statement in self._statements():
            self._parse(statement)
        if self.top is None:
            fail(f"{path} holds no module")
        self.by_name = {}
        for inst in self.instances:
            if inst.name in self.by_name:
                fail(f"{self.where(inst.start)}: instance {inst.name} is declared twice")
            self.by_name[inst.name] = inst

    def where(self, offset):
        return f"{self.path}:{bisect.bisect_left(self.newlines, offset) + 1}"

    def _statements(self):
        statement = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                fail(f"{self.where(match.start())}: cannot parse the character '{match.group()}'")
            statement.append((kind, match.group(), match.start()))
            if match.group() == ";" or (match.group() == "endmodule" and len(statement) == 1):
                yield statement
                statement = []
        if statement:
            fail(f"{self.where(statement[0][2])}: statement without its ';'")

    def _error(self, statement, what):
        text = " ".join(token[1] for token in statement[:8])
        fail(f"{self.where(statement[0][2])}: cannot parse {what} in '{text} ...'")

    def _parse(self, statement):
        head = statement[0][1]
        if head == "module":
            if self.top is not None or len(statement) < 3:
                self._error(statement, "a second module")
            self.top = statement[1][1].lstrip("\\")
        elif head == "endmodule":
            pass
        elif head in ("input", "output", "inout", "wire", "supply0", "supply1"):
            self._declaration(statement)
        elif head == "assign":
            self._assign(statement)
        elif statement[0][0] in ("name", "escaped") and head not in KEYWORDS:
            self._instance(statement)
        else:
            self._error(statement, "the statement")

    def _declaration(self, statement):
        head = statement[0][1]
        words = [token[1] for token in statement[1:-1]]
        bits = [None]
        if words and words[0] == "[":
            if len(words) < 5 or words[2] != ":" or words[4] != "]" \
                    or not words[1].isdigit() or not words[3].isdigit():
                self._error(statement, "the range")
            msb, lsb = int(words[1]), int(words[3])
            step = 1 if lsb >= msb else -1
            bits = list(range(msb, lsb + step, step))
            words = words[5:]
        names = words[0::2]
        if not names or any(separator != "," for separator in words[1::2]) \
                or any(not re.match(r"^\\?[A-Za-z_]", name) for name in names):
            self._error(statement, "the names")
        if head in ("input", "output", "inout"):
            for name in names:
                name = name.lstrip("\\")
                for bit in bits:
                    self.ports[name if bit is None else f"{name}[{bit}]"] = head

    def _reference(self, statement, tokens, position):
        """One net or constant from position; returns (net or None, next position)."""
        kind, text, _ = tokens[position]
        if kind == "constant":
            return None, position + 1
        if kind not in ("name", "escaped"):
            self._error(statement, f"a connection at '{text}'")
        net = text.lstrip("\\")
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            if position + 2 >= len(tokens) or tokens[position + 1][0] != "number" or tokens[position + 2][1] != "]":
                self._error(statement, f"the bit select of {net}")
            net = f"{net}[{tokens[position + 1][1]}]"
            position += 3
        return net, position

    def _expression(self, statement, tokens):
        """Nets of a pin connection, most significant first; None for a constant bit."""
        if not tokens:
            return []
        if tokens[0][1] == "{":
            if tokens[-1][1] != "}":
                self._error(statement, "a concatenation")
            inner = tokens[1:-1]
            nets = []
            position = 0
            while position < len(inner):
                net, position = self._reference(statement, inner, position)
                nets.append(net)
                if position < len(inner):
                    if inner[position][1] != ",":
                        self._error(statement, "a concatenation")
                    position += 1
            return nets
        net, position = self._reference(statement, tokens, 0)
        if position != len(tokens):
            self._error(statement, "a connection")
        return [net]

    def _assign(self, statement):
        tokens = statement[1:-1]
        words = [token[1] for token in tokens]
        if "=" not in words:
            self._error(statement, "the assign")
        equals = words.index("=")
        left = self._expression(statement, tokens[:equals])
        right = self._expression(statement, tokens[equals + 1:])
        if len(left) != 1 or len(right) != 1 or left[0] is None:
            self._error(statement, "the assign")
        if right[0] is not None:
            self.aliases[left[0]] = right[0]

    def _instance(self, statement):
        cell = statement[0][1]
        if len(statement) < 5 or statement[1][0] not in ("name", "escaped") or statement[2][1] != "(" \
                or statement[-2][1] != ")":
            self._error(statement, "the instance")
        name = statement[1][1].lstrip("\\")
        body = statement[3:-2]
        pins = {}
        spans = {}
        position = 0
        while position < len(body):
            if body[position][1] != "." or position + 2 >= len(body) or body[position + 1][0] != "name" \
                    or body[position + 2][1] != "(":
                self._error(statement, f"the pins of {name}")
            pin = body[position + 1][1]
            depth = 0
            close = position + 2
            while close < len(body):
                if body[close][1] == "(":
                    depth += 1
                elif body[close][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            if close >= len(body) or pin in pins:
                self._error(statement, f"pin {pin} of {name}")
            pins[pin] = self._expression(statement, body[position + 3:close])
            spans[pin] = (body[position + 2][2] + 1, body[close][2])
            position = close + 1
            if position < len(body):
                if body[position][1] != ",":
                    self._error(statement, f"the pins of {name}")
                position += 1
        end = statement[-1][2] + 1
        self.instances.append(Instance(cell, name, pins, spans, statement[0][2], end))


# Pin directions from the LEF views

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro and len(words) >= 2:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin and len(words) >= 2:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                macro = None
                pin = None
    if not directions:
        fail(f"no MACRO in {' '.join(paths)}")
    return directions


# Connectivity

class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self._drive(port, ("port", port), None)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for inst in netlist.instances:
            if inst.cell not in directions:
                fail(f"{netlist.where(inst.start)}: cell {inst.cell} of {inst.name} is in none of the LEFs")
            cell_pins = directions[inst.cell]
            for pin, nets in inst.pins.items():
                if pin not in cell_pins:
                    fail(f"{netlist.where(inst.start)}: {inst.cell} has no pin {pin} in its LEF")
                for net in nets:
                    if net is None:
                        continue
                    net = self.resolve(net)
                    if cell_pins[pin] == "OUTPUT":
                        self._drive(net, (inst, pin), inst)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))

    def _drive(self, net, driver, inst):
        if net in self.driver:
            where = self.netlist.where(inst.start) if inst else self.netlist.path
            fail(f"{where}: net {net} has a second driver")
        self.driver[net] = driver

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def single_net(self, inst, pin):
        nets = inst.pins.get(pin)
        if not nets or len(nets) != 1 or nets[0] is None:
            fail(f"{self.netlist.where(inst.start)}: pin {pin} of {inst.name} is not connected to one net")
        return self.resolve(nets[0])

    def forward(self, net):
        """Scan-in pins and output ports reached from a net through buffers and inverters.

        Returns (kind, target, parity, buffers, inverters) for each, kind being 'flop' or 'port'.
        """
        reached = []
        pending = [(self.resolve(net), 0, 0, 0)]
        seen = set()
        while pending:
            current, parity, buffers, inverters = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "port":
                    reached.append(("port", pin, parity, buffers, inverters))
                    continue
                base = base_cell(inst.cell)
                if SCAN_FLOP.match(base) and pin == SCAN_IN_PIN:
                    reached.append(("flop", inst, parity, buffers, inverters))
                elif pin == "A" and (BUFFER.match(base) or INVERTER.match(base)):
                    inverting = INVERTER.match(base) is not None
                    pending.append((self.single_net(inst, "Y"), parity ^ inverting,
                                    buffers + (not inverting), inverters + inverting))
        return reached

    def clock_root(self, net, cache):
        """Clock port and edge that reach a net through clock buffers, inverters and gates."""
        path = []
        inversions = 0
        root = None
        for _ in range(100000):
            net = self.resolve(net)
            if net in cache:
                port, parity = cache[net]
                root = (port, parity ^ (inversions % 2))
                break
            path.append((net, inversions))
            driver = self.driver.get(net)
            if driver is None:
                fail(f"clock net {net} has no driver")
            inst, pin = driver
            if inst == "port":
                root = (pin, inversions % 2)
                break
            base = base_cell(inst.cell)
            if CLOCK_GATE.match(base):
                net = self.single_net(inst, "CLK")
            elif BUFFER.match(base) or INVERTER.match(base):
                inversions += INVERTER.match(base) is not None
                net = self.single_net(inst, "A")
            else:
                fail(f"clock net {net} is driven by {inst.name} ({inst.cell}), not a clock buffer or gate")
        if root is None:
            fail(f"clock trace from {path[0][0]} does not end")
        for step, count in path:
            cache[step] = (root[0], root[1] ^ (count % 2))
        return root


# Chain report of the stitch

def read_report(path):
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    chains = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "length", "first", "last"]:
        fail(f"{path}:1: not the chain report header")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words or line.startswith("flop to flop wire estimate"):
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            fail(f"{path}:{number}: cannot parse '{line}'")
        chains[int(words[0])] = {"clock": words[1], "length": int(words[2]), "first": words[3], "last": words[4]}
    if not chains:
        fail(f"{path} lists no chain")
    return chains


# Layout names

def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_layout(path):
    """Components (plain name to DEF name and master), pins and units of a DEF, up to its nets."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    components = {}
    pins = set()
    units = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = words[3]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if words[1] == "PINS":
                    break
            elif words[0] == "-" and section == "COMPONENTS":
                if len(words) < 3:
                    fail(f"{path}: cannot parse component line '{line.strip()}'")
                components[unescape_def(words[1])] = (words[1], words[2])
            elif words[0] == "-" and section == "PINS":
                pins.add(unescape_def(words[1]))
    if not components or not pins or units is None:
        fail(f"{path} has no COMPONENTS, PINS or UNITS section")
    return components, pins, units


# Trace

class Chain:
    def __init__(self, index):
        self.index = index
        self.scan_in = f"scan_in[{index}]"
        self.scan_out = f"scan_out[{index}]"
        self.flops = []
        self.output = None
        self.clocks = {}


def clock_name(root):
    port, inverted = root
    return f"{port} inverted" if inverted else port


def trace(netlist, graph, count, faults, spares=frozenset()):
    owner = {}
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        if netlist.ports.get(chain.scan_in) != "input" or netlist.ports.get(chain.scan_out) != "output":
            faults.append(f"chain {index}: the netlist has no port {chain.scan_in} or {chain.scan_out}")
            continue
        net = chain.scan_in
        parity = 0
        source = chain.scan_in
        while True:
            # Functional output ports on the way are loads like any other.
            reached = [item for item in graph.forward(net) if item[0] == "flop" or item[1].startswith("scan_out[")]
            flops = [item for item in reached if item[0] == "flop"]
            ports = [item for item in reached if item[0] == "port"]
            if len(reached) > 1:
                names = ", ".join(item[1].name if item[0] == "flop" else item[1] for item in reached[:4])
                faults.append(f"chain {index}: {source} branches to {names}")
                break
            if not reached:
                faults.append(f"chain {index}: stops after {len(chain.flops)} flops, {source} reaches no SI"
                              f" and not {chain.scan_out}")
                break
            if ports:
                _, port, path_parity, buffers, inverters = ports[0]
                if port != chain.scan_out:
                    faults.append(f"chain {index}: ends at {port} instead of {chain.scan_out}")
                    break
                chain.output = (parity ^ path_parity, buffers, inverters)
                break
            _, flop, path_parity, buffers, inverters = flops[0]
            if flop.name in owner:
                other, position = owner[flop.name]
                faults.append(f"chain {index}: {flop.name} appears twice, at {len(chain.flops) + 1} here"
                              f" and at {position} of chain {other}")
                break
            owner[flop.name] = (index, len(chain.flops) + 1)
            parity ^= path_parity
            chain.flops.append((flop, parity, buffers, inverters))
            net = graph.single_net(flop, SCAN_OUT_PIN)
            source = f"QN of {flop.name}"
            # The flop holds the data of its SI and drives QN with the complement.
            parity ^= 1

    # Clock of every flop
    cache = {}
    for chain in chains:
        for flop, *_ in chain.flops:
            root = clock_name(graph.clock_root(graph.single_net(flop, "CLK"), cache))
            chain.clocks.setdefault(root, []).append(flop.name)
    for chain in chains:
        if len(chain.clocks) > 1:
            mixed = ", ".join(f"{len(names)} on {root} ({names[0]})" for root, names in sorted(chain.clocks.items()))
            faults.append(f"chain {chain.index}: mixes clocks, {mixed}")
        for root in chain.clocks:
            if root not in CLOCK_PORTS:
                faults.append(f"chain {chain.index}: flops clocked from {root}")

    # Scan flops on no chain, but for the free spares, whose clocks are tied until an ECO wires
    # them in
    left = [inst.name for inst in netlist.instances
            if SCAN_FLOP.match(base_cell(inst.cell)) and inst.name not in owner and inst.name not in spares]
    if left:
        faults.append(f"{len(left)} scan flops are on no chain, {left[0]} first")
    return chains


def chain_clock(chain):
    return next(iter(chain.clocks)) if len(chain.clocks) == 1 else "mixed"


def compare_report(chains, report, path, faults):
    if sorted(report) != [chain.index for chain in chains]:
        faults.append(f"{path} lists chains {sorted(report)}, the netlist has {len(chains)} scan_in ports")
    for chain in chains:
        expected = report.get(chain.index)
        if expected is None or not chain.flops:
            continue
        label = f"chain {chain.index}"
        if len(chain.flops) != expected["length"]:
            faults.append(f"{label}: {len(chain.flops)} flops, the chain report says {expected['length']}")
        if chain_clock(chain) != expected["clock"]:
            faults.append(f"{label}: clock {chain_clock(chain)}, the chain report says {expected['clock']}")
        if chain.flops[0][0].name != expected["first"]:
            faults.append(f"{label}: first flop {chain.flops[0][0].name}, the chain report says {expected['first']}")
        if chain.flops[-1][0].name != expected["last"]:
            faults.append(f"{label}: last flop {chain.flops[-1][0].name}, the chain report says {expected['last']}")


def compare_layout(chains, components, pins, faults):
    for chain in chains:
        for port in (chain.scan_in, chain.scan_out):
            if port not in pins:
                faults.append(f"chain {chain.index}: the layout has no pin {port}")
        for flop, *_ in chain.flops:
            placed = components.get(flop.name)
            if placed is None:
                faults.append(f"chain {chain.index}: {flop.name} is not in the layout")
            elif placed[1] != flop.cell:
                faults.append(f"chain {chain.index}: {flop.name} is {flop.cell} in the netlist"
                              f" and {placed[1]} in the layout")


def cross_check(netlist_path, chains, spares, sram):
    """The scan shift check's own model of the chains: same order, same clocks."""
    model = gatesim.Netlist(netlist_path)
    _files, outputs, _ports = gatesim.cell_models()
    graph = gatesim.Graph(model, outputs, {sram: {"rd_out"}})
    clocks = {}
    for root, flops in graph.scan_flops_by_clock(spares).items():
        for inst in flops:
            clocks[inst.name] = root
    faults = []
    for chain in chains:
        order = [inst.name for inst in graph.trace_chain(chain.scan_in)]
        ours = [flop.name for flop, *_ in chain.flops]
        if order != ours:
            common = min(len(order), len(ours))
            differ = next((k for k in range(common) if order[k] != ours[k]), common)
            faults.append(f"chain {chain.index}: the scan shift model has {len(order)} flops, this trace"
                          f" {len(ours)}, first difference at {differ + 1}")
        for name in ours:
            if clocks.get(name) != chain_clock(chain):
                faults.append(f"chain {chain.index}: the scan shift model clocks {name} from {clocks.get(name)}")
                break
    return faults


# Outputs

def write_def(path, design, units, chains, components, source):
    with open(path, "w") as out:
        out.write(f"# Scan chains of {design}, traced by flow/lib/scan_chains.py from {source}\n")
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        out.write(f"DESIGN {design} ;\nUNITS DISTANCE MICRONS {units} ;\n\n")
        out.write(f"SCANCHAINS {len(chains)} ;\n")
        for chain in chains:
            out.write(f"  - chain_{chain.index}\n")
            out.write(f"    + PARTITION {chain_clock(chain)}\n")
            out.write(f"    + START PIN {chain.scan_in}\n")
            out.write("    + ORDERED\n")
            for flop, *_ in chain.flops:
                out.write(f"      {components[flop.name][0]} ( IN {SCAN_IN_PIN} ) ( OUT {SCAN_OUT_PIN} )\n")
            out.write(f"    + STOP PIN {chain.scan_out} ;\n")
        out.write("END SCANCHAINS\n\nEND DESIGN\n")


def write_table(path, design, chains, source):
    with open(path, "w") as out:
        out.write(f"Scan chains of {design}, traced by flow/lib/scan_chains.py from {source}\n\n")
        out.write("Polarity is that of the shifted data at a flop's SI, or at scan_out, against the bit\n"
                  "applied at scan_in. Buffers and inverters count the cells on the path into that pin.\n\n")
        out.write(f"{'chain':<6} {'clock':<8} {'scan_in':<12} {'scan_out':<12} {'length':>6}"
                  f"  {'scan_out polarity':<17} {'inverters':>9}\n")
        for chain in chains:
            inverters = sum(row[3] for row in chain.flops) + chain.output[2]
            out.write(f"{chain.index:<6} {chain_clock(chain):<8} {chain.scan_in:<12} {chain.scan_out:<12}"
                      f" {len(chain.flops):>6}  {polarity(chain.output[0]):<17} {inverters:>9}\n")
        for chain in chains:
            out.write(f"\nchain {chain.index}\n")
            out.write(f"{'position':>8}  {'polarity':<8} {'buffers':>7} {'inverters':>9}  {'cell':<20} instance\n")
            for position, (flop, parity, buffers, inverters) in enumerate(chain.flops, 1):
                out.write(f"{position:>8}  {polarity(parity):<8} {buffers:>7} {inverters:>9}"
                          f"  {flop.cell:<20} {flop.name}\n")
            parity, buffers, inverters = chain.output
            out.write(f"{'out':>8}  {polarity(parity):<8} {buffers:>7} {inverters:>9}  {'port':<20} {chain.scan_out}\n")


def scan_port_count(netlist):
    inputs = sorted(int(m.group(1)) for port in netlist.ports if (m := re.match(r"^scan_in\[(\d+)\]$", port)))
    outputs = sorted(int(m.group(1)) for port in netlist.ports if (m := re.match(r"^scan_out\[(\d+)\]$", port)))
    if not inputs or inputs != list(range(len(inputs))) or outputs != inputs:
        fail(f"{netlist.path}: scan_in bits {inputs} and scan_out bits {outputs} do not pair up from 0")
    return len(inputs)


def command_trace(args):
    started = time.time()
    for path in (args.def_out, args.table):
        if os.path.exists(path):
            os.remove(path)
    netlist = Netlist(args.netlist)
    graph = Graph(netlist, read_lef_directions(args.lef))
    components, pins, units = read_layout(args.layout)
    report = read_report(args.chains)
    print(f"scan_chains: read {len(netlist.instances)} instances in {time.time() - started:.1f} s")
    spares = gatesim.spare_names(netlist, args.spares, "scan_chains") if args.spares else set()

    faults = []
    chains = trace(netlist, graph, scan_port_count(netlist), faults, spares)
    compare_report(chains, report, args.chains, faults)
    compare_layout(chains, components, pins, faults)
    if not faults:
        faults += cross_check(args.netlist, chains, spares, args.sram)
        if not faults:
            print("scan_chains: the scan shift check's chain model has the same flops, order and clocks")

    for chain in chains:
        inverters = sum(row[3] for row in chain.flops) + (chain.output[2] if chain.output else 0)
        out = polarity(chain.output[0]) if chain.output else "not reached"
        print(f"scan_chains: chain {chain.index} {chain_clock(chain)} {len(chain.flops)} flops,"
              f" {inverters} inverters, scan_out {out}")
    for fault in faults:
        print(f"scan_chains: {fault}")
    if faults:
        fail(f"{len(faults)} scan chain faults in {args.netlist}")

    os.makedirs(os.path.dirname(os.path.abspath(args.def_out)), exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    write_def(args.def_out, netlist.top, units, chains, components, args.netlist)
    write_table(args.table, netlist.top, chains, args.netlist)
    print(f"scan_chains: {sum(len(c.flops) for c in chains)} flops in {len(chains)} chains,"
          f" {args.def_out} and {args.table} written in {time.time() - started:.1f} s")


# Read-back of the outputs

DEF_TOKEN = re.compile(r"#[^\n]*|\"[^\"]*\"|\S+")


def read_scan_def(path):
    """Design name and SCANCHAINS section of a DEF; the other sections are passed over."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    design = None
    section = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not inside and words[:1] == ["DESIGN"] and len(words) == 3:
                design = words[1]
            elif not inside and words[:1] == ["SCANCHAINS"]:
                inside = True
            if inside:
                section.append(line)
                if words == ["END", "SCANCHAINS"]:
                    break
    if not section or not inside or section[-1].split() != ["END", "SCANCHAINS"]:
        fail(f"{path} has no complete SCANCHAINS section")
    tokens = [t for t in DEF_TOKEN.findall("".join(section)) if not t.startswith("#")]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: the SCANCHAINS section ends early, {expected or 'a word'} expected")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: '{expected}' expected in SCANCHAINS, '{token}' found")
        position += 1
        return token

    take("SCANCHAINS")
    declared = take()
    take(";")
    chains = {}
    while tokens[position] == "-":
        take("-")
        name = take()
        chain = {"partition": None, "start": None, "stop": None, "flops": []}
        while True:
            take("+")
            keyword = take()
            if keyword == "PARTITION":
                chain["partition"] = take()
            elif keyword == "START":
                take("PIN")
                chain["start"] = take()
            elif keyword == "ORDERED":
                while tokens[position] not in ("+", ";"):
                    instance = unescape_def(take())
                    pins = []
                    while tokens[position] == "(":
                        take("(")
                        pins.append((take(), take()))
                        take(")")
                    chain["flops"].append((instance, pins))
            elif keyword == "STOP":
                take("PIN")
                chain["stop"] = take()
                take(";")
                break
            else:
                fail(f"{path}: chain {name} has a part {keyword} that this check does not read")
        if name in chains:
            fail(f"{path}: chain {name} is defined twice")
        chains[name] = chain
    take("END")
    take("SCANCHAINS")
    if not declared.isdigit() or int(declared) != len(chains):
        fail(f"{path}: SCANCHAINS {declared} but {len(chains)} chains")
    return design, chains


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no chain table {path}")
    lines = open(path).read().splitlines()
    title = re.match(r"^Scan chains of (\S+), traced by ", lines[0]) if lines else None
    if not title:
        fail(f"{path}:1: no title line")
    summary = {}
    flops = {}
    current = None
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if re.match(r"^\d+\s+\S+\s+scan_in\[\d+\]\s", line):
            if len(words) != 7:
                fail(f"{path}:{number}: cannot parse '{line}'")
            summary[int(words[0])] = {"clock": words[1], "scan_in": words[2], "scan_out": words[3],
                                      "length": int(words[4]), "polarity": words[5], "inverters": int(words[6])}
        elif re.match(r"^chain \d+$", line):
            current = int(words[1])
            flops[current] = []
        elif current is not None and words and words[0].isdigit():
            if len(words) != 6:
                fail(f"{path}:{number}: cannot parse '{line}'")
            flops[current].append((words[5], words[1], int(words[3])))
        elif current is not None and words and words[0] == "out":
            flops[current].append(("port", words[1], int(words[3]), words[5]))
    return title.group(1), summary, flops


def compare_scan_def(path, design, chains, table_design, summary, flops):
    faults = []
    if design != table_design:
        faults.append(f"design {design}, the table is of {table_design}")
    if {f"chain_{index}" for index in summary} != set(chains):
        faults.append(f"chains {sorted(chains)}, the table lists {sorted(summary)}")
    for index, row in sorted(summary.items()):
        chain = chains.get(f"chain_{index}")
        if chain is None:
            continue
        label = f"chain {index}"
        if chain["start"] != row["scan_in"] or chain["stop"] != row["scan_out"]:
            faults.append(f"{label} runs from {chain['start']} to {chain['stop']}, in the table from"
                          f" {row['scan_in']} to {row['scan_out']}")
        if chain["partition"] != row["clock"]:
            faults.append(f"{label} is in partition {chain['partition']}, its clock is {row['clock']}")
        names = [name for name, _ in chain["flops"]]
        if names != [item[0] for item in flops.get(index, []) if item[0] != "port"]:
            faults.append(f"{label} lists its {len(names)} flops otherwise than the table")
        if any(pins != [("IN", SCAN_IN_PIN), ("OUT", SCAN_OUT_PIN)] for _, pins in chain["flops"]):
            faults.append(f"{label} has a flop without ( IN SI ) ( OUT QN )")
    return [f"{path}: {fault}" for fault in faults]


def check_table(path, summary, flops):
    """The table's own sums: lengths, and polarity from the flop and inverter counts."""
    faults = []
    if not summary or sorted(summary) != sorted(flops):
        faults.append(f"{path}: the summary lists chains {sorted(summary)}, the flop lists {sorted(flops)}")
    for index, row in sorted(summary.items()):
        rows = flops.get(index, [])
        table_flops = [item for item in rows if item[0] != "port"]
        outputs = [item for item in rows if item[0] == "port"]
        label = f"{path}: chain {index}"
        if len(table_flops) != row["length"]:
            faults.append(f"{label} lists {len(table_flops)} flops, its length is {row['length']}")
        if len(outputs) != 1 or outputs[0][3] != row["scan_out"] or outputs[0][1] != row["polarity"]:
            faults.append(f"{label} has no scan_out row that matches its summary")
        parity = 0
        for item in table_flops + outputs:
            parity ^= item[2] % 2
            if polarity(parity) != item[1]:
                faults.append(f"{label}: the polarity at {item[0] if item[0] != 'port' else item[3]} does not"
                              f" follow from the flops and inverters before it")
                break
            parity ^= item[0] != "port"
        if sum(item[2] for item in table_flops + outputs) != row["inverters"]:
            faults.append(f"{label}: the inverters do not add up to {row['inverters']}")
    return faults


def command_readback(args):
    table_design, summary, flops = read_table(args.table)
    faults = check_table(args.table, summary, flops)
    for path in args.scan_def:
        design, chains = read_scan_def(path)
        faults += compare_scan_def(path, design, chains, table_design, summary, flops)
    for fault in faults:
        print(f"scan_chains: {fault}")
    if faults:
        fail(f"{len(faults)} differences between the scan DEF and {args.table}")
    total = sum(row["length"] for row in summary.values())
    print(f"scan_chains: {', '.join(args.scan_def)} read back as {len(flops)} chains of {total} flops,"
          f" as in {args.table}")


# Damaged copy for the failing test

def command_damage(args):
    netlist = Netlist(args.netlist)
    graph = Graph(netlist, read_lef_directions(args.lef))
    faults = []
    spares = gatesim.spare_names(netlist, args.spares, "scan_chains") if args.spares else set()
    chains = trace(netlist, graph, scan_port_count(netlist), faults, spares)
    if faults:
        fail(f"the netlist to damage has faults already: {faults[0]}")
    if not os.path.isfile(args.case):
        fail(f"no test case {args.case}")

    edits = {}
    drops = set()
    wires = []

    def flop_at(number, chain_word, position_word):
        if not chain_word.isdigit() or not position_word.isdigit():
            fail(f"{args.case}:{number}: chain and position must be numbers")
        chain, position = int(chain_word), int(position_word)
        if chain >= len(chains) or not 1 <= position <= len(chains[chain].flops):
            fail(f"{args.case}:{number}: chain {chain} has no flop {position}")
        return chains[chain].flops[position - 1][0], chains[chain], position

    def expression(inst, pin):
        first, last = inst.spans[pin]
        return netlist.text[first:last]

    for number, line in enumerate(open(args.case), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "cut" and len(words) == 3:
            flop, _, _ = flop_at(number, words[1], words[2])
            net = f"scan_cut_{number}"
            wires.append(net)
            edits.setdefault(flop.name, {})[SCAN_IN_PIN] = net
        elif words[0] == "drop" and len(words) == 3:
            flop, chain, position = flop_at(number, words[1], words[2])
            if position == len(chain.flops):
                fail(f"{args.case}:{number}: the last flop of a chain cannot be dropped")
            following = chain.flops[position][0]
            drops.add(flop.name)
            edits.setdefault(following.name, {})[SCAN_IN_PIN] = expression(flop, SCAN_IN_PIN)
        elif words[0] == "unstitch" and len(words) == 3:
            flop, chain, position = flop_at(number, words[1], words[2])
            if position == len(chain.flops):
                fail(f"{args.case}:{number}: the last flop of a chain cannot be left out")
            following = chain.flops[position][0]
            edits.setdefault(following.name, {})[SCAN_IN_PIN] = expression(flop, SCAN_IN_PIN)
            edits.setdefault(flop.name, {})[SCAN_IN_PIN] = "1'b0"
        elif words[0] == "reclock" and len(words) == 4 and words[3].isdigit() and int(words[3]) < len(chains):
            flop, _, _ = flop_at(number, words[1], words[2])
            donor = chains[int(words[3])].flops[0][0]
            edits.setdefault(flop.name, {})["CLK"] = expression(donor, "CLK")
        else:
            fail(f"{args.case}:{number}: cannot read '{line.strip()}'")

    # Splice the changed statements into a copy
    pieces = []
    position = 0
    for inst in netlist.instances:
        if inst.name not in edits and inst.name not in drops:
            continue
        pieces.append(netlist.text[position:inst.start])
        if inst.name not in drops:
            changes = edits[inst.name]
            pieces += [f"wire {net};\n " for net in wires if net in changes.values()]
            cursor = inst.start
            for pin in sorted(changes, key=lambda name: inst.spans[name][0]):
                first, last = inst.spans[pin]
                pieces += [netlist.text[cursor:first], changes[pin]]
                cursor = last
            pieces.append(netlist.text[cursor:inst.end])
        position = inst.end
    pieces.append(netlist.text[position:])
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("".join(pieces))
    print(f"scan_chains: {len(edits) + len(drops)} instances changed by {args.case}, copy in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("trace", help="trace every chain and write the DEF and the table")
    step.add_argument("--netlist", required=True)
    step.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    step.add_argument("--layout", required=True, help="DEF of the same layout, for component names")
    step.add_argument("--chains", required=True, help="chain report of the stitch")
    step.add_argument("--spares", help="spare table of the layout; its free spare flops are on no chain")
    step.add_argument("--sram", required=True, help="the design's SRAM macro")
    step.add_argument("--def", dest="def_out", required=True)
    step.add_argument("--table", required=True)

    step = steps.add_parser("readback", help="compare the SCANCHAINS of DEF files with the table")
    step.add_argument("--def", dest="scan_def", nargs="+", required=True)
    step.add_argument("--table", required=True)

    step = steps.add_parser("damage", help="write a damaged copy of the netlist from a test case")
    step.add_argument("--netlist", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--case", required=True)
    step.add_argument("--spares", help="spare table of the layout")
    step.add_argument("--out", required=True)

    args = parser.parse_args()
    {"trace": command_trace, "readback": command_readback, "damage": command_damage}[args.step](args)


if __name__ == "__main__":
    gatesim.run_check(main)
