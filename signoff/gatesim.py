"""Gate netlist handling shared by the netlist simulations."""

import glob
import os
import re
import sys

CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")

# Flop outputs are delayed by this much in simulation. The clock tree has no delay
# there, so a flop behind a deeper tree would otherwise see its neighbour's new value.
OUTPUT_DELAY_NS = 0.02

DECLARATIONS = ("module", "endmodule", "wire", "supply0", "supply1", "tri", "reg")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run_check(main):
    """Run a check's main function, turning its errors into a message and exit 1."""
    try:
        code = main()
    except CheckError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    sys.exit(code or 0)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Instance:
    def __init__(self, cell, name, pins, tokens):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.tokens = tokens


class Netlist:
    """A flat structural netlist: one module of cell instances and assigns."""

    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        self.path = path
        tokens = TOKEN.findall(strip_comments(open(path).read()))
        self.statements = []
        statement = []
        for token in tokens:
            statement.append(token)
            if token == ";" or (token == "endmodule" and len(statement) == 1):
                self.statements.append(statement)
                statement = []
        modules = [s for s in self.statements if s[0] == "module"]
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, not one flat module")
        self.top = plain(modules[0][1])
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.assigns = []
        self.entries = []
        for statement in self.statements:
            head = statement[0]
            inst = None
            if head in ("input", "output", "inout"):
                self._declare(statement)
            elif head == "assign":
                self.assigns.append(statement)
            elif head not in DECLARATIONS:
                inst = self._instance(statement)
                self.instances.append(inst)
            self.entries.append((statement, inst))
        if not self.ports:
            fail(f"{path} declares no ports")
        self.by_name = {inst.name: inst for inst in self.instances}

    def _declare(self, statement):
        direction = statement[0]
        width = 1
        names = statement[1:-1]
        if names and names[0] == "[":
            close = names.index("]")
            msb, lsb = int(names[1]), int(names[3])
            width = abs(msb - lsb) + 1
            names = names[close + 1:]
        for name in names:
            if name == ",":
                continue
            name = plain(name)
            self.ports[name] = (direction, width)
            self.port_order.append(name)

    def _instance(self, statement):
        cell = statement[0]
        index = 1
        if statement[index] == "#":
            fail(f"{cell} instance with parameters in {self.path}")
        name = plain(statement[index])
        if statement[index + 1] != "(":
            fail(f"cannot read the statement of {name} in {self.path}")
        pins = {}
        position = index + 2
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                expression = []
                position += 2
                while True:
                    token = statement[position]
                    if token == "(":
                        depth += 1
                        if depth > 1:
                            expression.append(token)
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                        expression.append(token)
                    else:
                        expression.append(token)
                    position += 1
                pins[pin] = expression
            position += 1
        return Instance(cell, name, pins, statement)

    def net_of(self, inst, pin):
        """The single net on a pin, or None for an open pin, a constant or a bus."""
        expression = inst.pins.get(pin)
        if not expression:
            return None
        return net_key(expression)

    def write(self, path, rename=None, replace_pins=None):
        """Write the netlist back, with cells renamed and pin expressions replaced."""
        replace_pins = replace_pins or {}
        with open(path, "w") as out:
            for statement, inst in self.entries:
                if inst is not None:
                    statement = self._rewrite(inst, rename, replace_pins.get(inst.name, {}))
                out.write(" ".join(statement) + "\n")

    def _rewrite(self, inst, rename, pins):
        cell = rename(inst.cell) if rename else inst.cell
        name_at = inst.tokens.index("(") - 1
        body = [cell] + inst.tokens[1:name_at + 1] + ["("]
        first = True
        for pin, expression in inst.pins.items():
            if not first:
                body.append(",")
            first = False
            body += [".", pin, "("] + pins.get(pin, expression) + [")"]
        for pin, expression in pins.items():
            if pin not in inst.pins:
                body += [",", ".", pin, "("] + expression + [")"]
        body += [")", ";"]
        return body


def net_key(expression):
    if len(expression) == 1:
        token = expression[0]
        if "'" in token or token.isdigit():
            return None
        return plain(token)
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return f"{plain(expression[0])}[{expression[2]}]"
    return None


def cell_models():
    """The kit's cell model files (all RVT) and the output pins of each cell."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    empty = os.path.join(folder, "empty.v")
    if len(files) < 5 or not os.path.isfile(empty):
        fail(f"cell models missing in {folder}")
    outputs = {}
    ports = {}
    for path in files + [empty]:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, port_list, body = match.group(1), match.group(3) or "", match.group(4)
            ports[name] = [p.strip() for p in port_list.split(",") if p.strip()]
            found = set()
            for declaration in re.finditer(r"\boutput\s+([^;]*);", body):
                found.update(n.strip() for n in declaration.group(1).split(","))
            outputs[name] = found
    return files + [empty], outputs, ports


def base_cell(cell):
    match = CELL_SUFFIX.match(cell)
    return match.group(1) if match else None


def model_name(cell):
    """Name of the simulation module for a netlist cell."""
    base = base_cell(cell)
    if base is None:
        return cell
    return f"{base}_ASAP7_75t_R_sim"


def kit_model(cell):
    return f"{base_cell(cell)}_ASAP7_75t_R"


def write_cell_wrappers(path, netlist, outputs, ports):
    """A plain module around each kit cell, with flop outputs delayed.

    The kit's models are cell definitions, which the simulator leaves out of an
    activity file. The wrappers put every cell's pins into it.
    """
    done = set()
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for inst in netlist.instances:
            base = base_cell(inst.cell)
            if base is None or base in done:
                continue
            done.add(base)
            model = kit_model(inst.cell)
            if model not in ports:
                fail(f"no model for {inst.cell}")
            pin_list = ports[model]
            delayed = SEQUENTIAL.match(base) is not None
            connections = []
            out.write(f"module {model}_sim ({', '.join(pin_list)});\n")
            for pin in pin_list:
                if pin in outputs[model]:
                    out.write(f"  output {pin};\n")
                    if delayed:
                        out.write(f"  wire {pin}_cell;\n  assign #{OUTPUT_DELAY_NS} {pin} = {pin}_cell;\n")
                        connections.append(f".{pin}({pin}_cell)")
                    else:
                        connections.append(f".{pin}({pin})")
                else:
                    out.write(f"  input {pin};\n")
                    connections.append(f".{pin}({pin})")
            out.write(f"  {model} model ({', '.join(connections)});\nendmodule\n")


def check_cells(netlist, outputs, macros):
    unknown = sorted({inst.cell for inst in netlist.instances
                      if (base_cell(inst.cell) is None or kit_model(inst.cell) not in outputs)
                      and inst.cell not in macros})
    if unknown:
        fail(f"no simulation model for cells {', '.join(unknown[:10])}")


class Graph:
    """Drivers and loads of each net, through assigns."""

    def __init__(self, netlist, outputs, macro_outputs):
        self.netlist = netlist
        self.alias = {}
        for statement in netlist.assigns:
            equals = statement.index("=")
            left = net_key(statement[1:equals])
            right = net_key(statement[equals + 1:-1])
            if left and right:
                self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for inst in netlist.instances:
            if base_cell(inst.cell) is None:
                cell_outputs = macro_outputs.get(inst.cell, set())
            else:
                cell_outputs = outputs.get(kit_model(inst.cell), set())
            for pin in inst.pins:
                net = netlist.net_of(inst, pin)
                if net is None:
                    continue
                net = self.resolve(net)
                if pin in cell_outputs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def clock_root(self, net):
        """Port that clocks a net, through buffers, inverters and clock gates."""
        inversions = 0
        for _ in range(10000):
            net = self.resolve(net)
            if net not in self.driver:
                return net, inversions % 2
            inst, _pin = self.driver[net]
            base = base_cell(inst.cell) or inst.cell
            if CLOCK_GATE.match(base):
                net = self.netlist.net_of(inst, "CLK")
            elif PASS_THROUGH.match(base):
                if INVERTER.match(base):
                    inversions += 1
                net = self.netlist.net_of(inst, "A")
            else:
                fail(f"clock of a flop comes from {inst.name} ({inst.cell})")
            if net is None:
                fail(f"clock input of {inst.name} is open")
        fail("clock trace does not end")

    def scan_flops_by_clock(self):
        clocks = {}
        for inst in self.netlist.instances:
            if not SCAN_FLOP.match(inst.cell):
                continue
            net = self.netlist.net_of(inst, "CLK")
            if net is None:
                fail(f"{inst.name} has no clock")
            root, inverted = self.clock_root(net)
            if inverted:
                fail(f"{inst.name} is clocked by an inverted {root}")
            clocks.setdefault(root, []).append(inst)
        return clocks

    def next_in_chain(self, net):
        """Scan flops whose SI is reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = self.resolve(pending.pop())
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                base = base_cell(inst.cell) or inst.cell
                if SCAN_FLOP.match(inst.cell) and pin == "SI":
                    found.append(inst)
                elif PASS_THROUGH.match(base) and pin == "A":
                    output = self.netlist.net_of(inst, "Y")
                    if output:
                        pending.append(output)
        return found

    def trace_chain(self, scan_in):
        """Flops of a chain in shift order, found from its scan_in port."""
        chain = []
        net = scan_in
        while True:
            following = self.next_in_chain(net)
            if not following:
                return chain
            if len(following) > 1:
                fail(f"the chain from {scan_in} branches after {len(chain)} flops")
            inst = following[0]
            if inst in chain:
                fail(f"the chain from {scan_in} loops at {inst.name}")
            chain.append(inst)
            net = self.netlist.net_of(inst, "QN")
            if net is None:
                return chain


def sram_model():
    """The project's model of the SRAM macro, which the testbench uses too."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    path = os.path.join(root, "tb", "cells", "fakeram_256x64.v")
    if not os.path.isfile(path):
        fail(f"no SRAM model {path}")
    return path


def prepare(netlist, folder):
    """Write the simulation copy of a netlist, its cell wrappers and the list of model files."""
    os.makedirs(folder, exist_ok=True)
    files, outputs, ports = cell_models()
    check_cells(netlist, outputs, {"fakeram_256x64"})
    wrappers = os.path.join(folder, "cells.v")
    write_cell_wrappers(wrappers, netlist, outputs, ports)
    copy = os.path.join(folder, "netlist.v")
    netlist.write(copy, rename=model_name)
    return files + [wrappers, sram_model(), copy], outputs


def apply_case(netlist, graph, case_path):
    """Pin replacements that a test case asks for, to build a faulty copy."""
    if not os.path.isfile(case_path):
        fail(f"no test case {case_path}")
    replace = {}
    for number, line in enumerate(open(case_path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "tie" and len(words) == 3 and words[2] in ("0", "1"):
            net, value = words[1], words[2]
            loads = graph.loads.get(graph.resolve(net), [])
            if not loads:
                fail(f"{case_path}:{number}: net {net} has no loads")
            for inst, pin in loads:
                replace.setdefault(inst.name, {})[pin] = [f"1'b{value}"]
        elif words[0] == "skip" and len(words) == 3:
            chain_index, position = int(words[1]), int(words[2])
            chain = graph.trace_chain(f"scan_in[{chain_index}]")
            if position < 1 or position + 1 >= len(chain):
                fail(f"{case_path}:{number}: chain {chain_index} has {len(chain)} flops")
            skipped, following = chain[position], chain[position + 1]
            replace.setdefault(following.name, {})["SI"] = skipped.pins["SI"]
        else:
            fail(f"{case_path}:{number}: cannot read '{line.strip()}'")
    return replace
