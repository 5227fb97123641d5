#!/usr/bin/env python3
"""Clock gates as load enables, register pairing and enable decodes for the RTL equivalence proof."""

import argparse
import json
import re
import sys
from collections import defaultdict

TOP = "ddc"
GATE = "ddc_clock_gate"
GATE_CELL = "ICGx2_ASAP7_75t_L"
RAM = "fakeram_256x64"
RAM_INPUTS = ("ce_in", "we_in", "addr_in", "wd_in")
BUFFERS = ("$buf", "$pos")

COMBINATIONAL = {
    "$not", "$pos", "$neg", "$buf", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul",
    "$div", "$mod", "$divfloor", "$modfloor", "$logic_not", "$logic_and", "$logic_or", "$mux",
    "$pmux", "$bmux", "$demux", "$bwmux", "$bweqx",
}


class SetupError(Exception):
    pass


def binary(value):
    return format(value, "032b")


def gate_cell_parameters():
    return {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1), "B_WIDTH": binary(1),
            "Y_WIDTH": binary(1)}


class Design:
    """The flat top module of one tree, as Yosys wrote it."""

    def __init__(self, path, label):
        self.label = label
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if TOP not in modules:
            raise SetupError(f"{label}: no module {TOP}")
        self.module = modules[TOP]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.netnames = self.module["netnames"]
        if not any(cell["type"] == "$dff" for cell in self.cells.values()):
            raise SetupError(f"{label}: the design holds no register")
        used = [bit for cell in self.cells.values() for bits in cell["connections"].values() for bit in bits]
        used += [bit for port in self.ports.values() for bit in port["bits"]]
        self.next_bit = 1 + max(bit for bit in used if isinstance(bit, int))
        self.registers = {}
        self.register_clock = {}
        self.register_gates = {}
        self.rams = {}
        self.gate_count = 0

    # Netlist access
    def new_bits(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def add_cell(self, name, kind, parameters, directions, connections):
        if name in self.cells:
            raise SetupError(f"{self.label}: cell name {name} is taken")
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": connections}

    def add_port(self, name, direction, bits):
        if name in self.ports or name in self.netnames:
            raise SetupError(f"{self.label}: name {name} is taken")
        self.ports[name] = {"direction": direction, "bits": bits}

    def index(self):
        self.driver = {}
        self.readers = defaultdict(list)
        for name, port in self.ports.items():
            for position, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, position)
                else:
                    self.readers[bit].append(("port", name, position))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                output = cell["port_directions"].get(pin) == "output"
                for position, bit in enumerate(bits):
                    if not output:
                        self.readers[bit].append(("cell", name, pin, position))
                    elif bit in self.driver:
                        raise SetupError(f"{self.label}: bit {bit} has two drivers ({name})")
                    else:
                        self.driver[bit] = ("cell", name, pin, position)

    def check_driven(self):
        for bit, readers in self.readers.items():
            if isinstance(bit, int) and bit not in self.driver:
                reader = readers[0]
                raise SetupError(f"{self.label}: {reader[1]} reads an undriven bit")

    # Cell types, unknown values and held inputs
    def check_cells(self):
        for name in list(self.cells):
            kind = self.cells[name]["type"]
            if kind == "$scopeinfo":
                del self.cells[name]
            elif kind not in COMBINATIONAL and kind not in ("$dff", GATE, RAM):
                raise SetupError(f"{self.label}: cell {name} of type {kind} is not supported")
        for name, cell in self.cells.items():
            if cell["type"] == "$dff" and cell["parameters"]["CLK_POLARITY"].lstrip("0") != "1":
                raise SetupError(f"{self.label}: register {name} is on a falling edge")
            for pin, bits in cell["connections"].items():
                if any(bit in ("x", "z") for bit in bits):
                    raise SetupError(f"{self.label}: pin {pin} of {name} is unknown (x or z)")

    def hold_inputs(self, constants):
        for name, value in constants.items():
            if name not in self.ports or self.ports[name]["direction"] != "input":
                raise SetupError(f"{self.label}: no input {name} to hold")
            held = set(self.ports[name]["bits"])
            for cell in self.cells.values():
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "input":
                        cell["connections"][pin] = [value if bit in held else bit for bit in bits]

    # Clock paths
    def trace_clock(self, bit, what):
        """Root clock port and the gates from it, innermost first."""
        gates = []
        while True:
            source = self.driver.get(bit)
            if source is None:
                raise SetupError(f"{self.label}: the clock of {what} is undriven")
            if source[0] == "port":
                return source[1], gates
            _, name, pin, position = source
            cell = self.cells[name]
            if cell["type"] == GATE and pin == "gated_clk":
                gates.append(name)
                bit = cell["connections"]["clk"][0]
            elif cell["type"] in BUFFERS and len(cell["connections"]["A"]) == len(cell["connections"]["Y"]):
                bit = cell["connections"]["A"][position]
            else:
                raise SetupError(f"{self.label}: the clock of {what} comes from {name} ({cell['type']}), "
                                 "not from a clock port or a clock gate")

    def clock_buffers(self, clock_ports):
        """Buffers on clock nets. A clock that reaches anything but a clock pin is an error."""
        pending = [bit for name in clock_ports for bit in self.ports[name]["bits"]]
        pending += [cell["connections"]["gated_clk"][0] for cell in self.cells.values() if cell["type"] == GATE]
        buffers = set()
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for reader in self.readers.get(bit, []):
                if reader[0] == "port":
                    raise SetupError(f"{self.label}: a clock reaches the output {reader[1]}")
                _, name, pin, position = reader
                kind = self.cells[name]["type"]
                if (kind, pin) in (("$dff", "CLK"), (GATE, "clk"), (RAM, "clk")):
                    continue
                if kind not in BUFFERS:
                    raise SetupError(f"{self.label}: a clock reaches pin {pin} of {name} ({kind})")
                buffers.add(name)
                pending.append(self.cells[name]["connections"]["Y"][position])
        return buffers

    def enable_of(self, gates, cache):
        """Load enable of a gate path: enable | scan_en of each gate, ANDed."""
        path = tuple(gates)
        if path in cache:
            return cache[path]
        gate = gates[-1]
        pins = self.cells[gate]["connections"]
        term = self.new_bits(1)
        self.add_cell(f"$rtl_equiv$enable${'$'.join(path)}", "$or", gate_cell_parameters(),
                      {"A": "input", "B": "input", "Y": "output"},
                      {"A": pins["enable"], "B": pins["scan_en"], "Y": term})
        if len(gates) > 1:
            enable = self.new_bits(1)
            self.add_cell(f"$rtl_equiv$path${'$'.join(path)}", "$and", gate_cell_parameters(),
                          {"A": "input", "B": "input", "Y": "output"},
                          {"A": self.enable_of(gates[:-1], cache), "B": term, "Y": enable})
            term = enable
        cache[path] = term
        return term

    # Gates to load enables
    def convert(self, clock_ports):
        self.index()
        buffers = self.clock_buffers(clock_ports)
        cache = {}
        for name in [name for name, cell in self.cells.items() if cell["type"] == "$dff"]:
            pins = self.cells[name]["connections"]
            root, gates = self.trace_clock(pins["CLK"][0], f"register {name}")
            if root not in clock_ports:
                raise SetupError(f"{self.label}: register {name} is clocked by {root}, which is no clock")
            base = self.register_name(name, pins["Q"])
            for bit in pins["Q"]:
                key = (base, self.netnames[base]["bits"].index(bit))
                self.registers[key] = bit
                self.register_clock[key] = root
                self.register_gates[key] = gates
            pins["CLK"] = list(self.ports[root]["bits"])
            if gates:
                loaded = self.new_bits(len(pins["Q"]))
                self.add_cell(f"$rtl_equiv$load${name}", "$mux", {"WIDTH": binary(len(pins["Q"]))},
                              {"A": "input", "B": "input", "S": "input", "Y": "output"},
                              {"A": pins["Q"], "B": pins["D"], "S": self.enable_of(gates, cache), "Y": loaded})
                pins["D"] = loaded
        for name in [name for name, cell in self.cells.items() if cell["type"] == RAM]:
            self.convert_ram(name, cache, clock_ports)
        gates = [name for name, cell in self.cells.items() if cell["type"] == GATE]
        self.gate_count = len(gates)
        for name in gates + sorted(buffers):
            del self.cells[name]
        self.index()
        self.check_driven()

    def convert_ram(self, name, cache, clock_ports):
        """An SRAM becomes compared outputs for its clock enable and inputs, and a shared input for its data."""
        pins = self.cells[name]["connections"]
        root, gates = self.trace_clock(pins["clk"][0], f"SRAM {name}")
        if root not in clock_ports:
            raise SetupError(f"{self.label}: SRAM {name} is clocked by {root}, which is no clock")
        self.add_port(f"{name}.clock_enable", "output", self.enable_of(gates, cache) if gates else ["1"])
        for pin in RAM_INPUTS:
            self.add_port(f"{name}.{pin}", "output", pins[pin])
        self.add_port(f"{name}.rd_out", "input", pins["rd_out"])
        self.rams[name] = root
        del self.cells[name]

    # Names
    def register_name(self, cell_name, q_bits):
        prefix = "$driver$"
        if not cell_name.startswith(prefix):
            raise SetupError(f"{self.label}: register {cell_name} has no name of the RTL")
        base = cell_name[len(prefix):]
        while base not in self.netnames and base.endswith("]"):
            base = base[:base.rindex("[")]
        if base not in self.netnames or not set(q_bits) <= set(self.netnames[base]["bits"]):
            raise SetupError(f"{self.label}: register {cell_name} is not a variable of the RTL")
        return base

    def check_names(self):
        # Every bit of a kept name becomes a point, so a name must hold registers alone.
        for base in {key[0] for key in self.registers}:
            if any((base, position) not in self.registers for position in range(len(self.netnames[base]["bits"]))):
                raise SetupError(f"{self.label}: {base} holds bits that are no register")

    def output_sources(self):
        """Each output bit with the register that drives it straight, or None."""
        source = {bit: key for key, bit in self.registers.items()}
        return {(name, position): source.get(bit) for name, port in self.ports.items()
                if port["direction"] == "output" for position, bit in enumerate(port["bits"])}

    def write(self, path, module_name, extra_names):
        names = {base: self.netnames[base]["bits"] for base in {key[0] for key in self.registers}}
        names.update({name: port["bits"] for name, port in self.ports.items()})
        names.update(extra_names)
        self.module["netnames"] = {name: {"hide_name": 0, "bits": bits, "attributes": {}}
                                   for name, bits in sorted(names.items())}
        with open(path, "w") as handle:
            json.dump({"creator": "formal/rtl_equiv.py", "modules": {module_name: self.module}}, handle)


def check_wrapper(path, label):
    """The proof reads the wrapper as an enable, so it must hold the kit's clock gate alone."""
    with open(path) as handle:
        module = json.load(handle)["modules"].get(GATE)
    if module is None:
        raise SetupError(f"{label}: no module {GATE}")
    ports = {name: port["bits"] for name, port in module["ports"].items()}
    if sorted(ports) != ["clk", "enable", "gated_clk", "scan_en"] or any(len(bits) != 1 for bits in ports.values()):
        raise SetupError(f"{label}: {GATE} has other ports than clk, enable, scan_en and gated_clk")
    alias = {}
    cells = []
    for cell in module["cells"].values():
        if cell["type"] in BUFFERS and len(cell["connections"]["A"]) == 1:
            alias[cell["connections"]["Y"][0]] = cell["connections"]["A"][0]
        elif cell["type"] != "$scopeinfo":
            cells.append(cell)

    def resolve(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    if len(cells) != 1 or cells[0]["type"] != GATE_CELL:
        raise SetupError(f"{label}: {GATE} holds other logic than one {GATE_CELL}")
    pins = cells[0]["connections"]
    for pin, port in (("CLK", "clk"), ("ENA", "enable"), ("SE", "scan_en")):
        if resolve(pins[pin][0]) != ports[port][0]:
            raise SetupError(f"{label}: {GATE} does not tie {GATE_CELL} pin {pin} to {port}")
    if resolve(ports["gated_clk"][0]) != pins["GCLK"][0]:
        raise SetupError(f"{label}: {GATE} output is not {GATE_CELL} pin GCLK")


# Enable decodes
TOKEN = re.compile(r"""
    (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d[\d_]*)
  | (?P<system>\$[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<name>(?:[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])*\.)*[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def read_enable_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) != 3 or fields[1] != "==":
                raise SetupError(f"{path}:{number}: expected REGISTER == DECODE")
            entries.append((f"{path}:{number}", fields[0], fields[2]))
    return entries


def resolve_name(name, scope, reference):
    parts = scope.split(".") if scope else []
    for depth in range(len(parts), -1, -1):
        candidate = ".".join(parts[:depth] + [name])
        if candidate in reference.netnames:
            return candidate
    return None


def decode_source(index, expression, scope, width, reference, where):
    """Verilog of one decode, with each name it reads from the reference as an input."""
    inputs = []
    text = []
    for match in TOKEN.finditer(expression):
        token = match.group()
        if match.lastgroup != "name":
            text.append(token)
            continue
        full = resolve_name(token, scope, reference)
        if full is None:
            raise SetupError(f"{where}: {token} is no signal of the reference under {scope or 'the top'}")
        if full not in inputs:
            inputs.append(full)
        text.append(f"in_{inputs.index(full)} ")
    lines = [f"// {where}", f"module rtl_equiv_decode_{index} ("]
    lines += [f"  input wire [{len(reference.netnames[name]['bits']) - 1}:0] in_{position},"
              for position, name in enumerate(inputs)]
    lines += [f"  output wire [{width - 1}:0] value", ");", f"  assign value = {''.join(text).strip()};",
              "endmodule"]
    return inputs, "\n".join(lines)


def state_cone(design, bits, where):
    """Clock bits of the registers that the bits are decoded from. An input in the cone is an error."""
    clocks = set()
    pending = [bit for bit in bits if isinstance(bit, int)]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = design.driver[bit]
        if source[0] == "port":
            raise SetupError(f"{where}: the decode reads the input {source[1]}, not only registers")
        cell = design.cells[source[1]]
        if cell["type"] == "$dff":
            clocks.add(cell["connections"]["CLK"][0])
            continue
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                pending.extend(bit for bit in pin_bits if isinstance(bit, int))
    return clocks


def add_decodes(entries, reference, revision, verilog_path):
    """Each listed register of the revision gets a wire of its name in the reference, driven by its decode."""
    names = {}
    listed = {}
    sources = []
    revision_bases = {key[0] for key in revision.registers}
    reference_bases = {key[0] for key in reference.registers}
    for where, pattern, expression in entries:
        regex = re.compile(re.escape(pattern).replace(re.escape("[*]"), r"\[\d+\]") + "$")
        matches = sorted(name for name in revision_bases if regex.match(name))
        if not matches:
            raise SetupError(f"{where}: {pattern} is no register of the revision")
        for name in matches:
            if name in reference_bases:
                raise SetupError(f"{where}: {name} is a register of the reference, so it is matched, not decoded")
            if name in listed:
                raise SetupError(f"{where}: {name} is listed twice")
            width = len(revision.netnames[name]["bits"])
            keys = [(name, position) for position in range(width)]
            clocks = {revision.register_clock.get(key) for key in keys}
            if len(clocks) != 1 or None in clocks:
                raise SetupError(f"{where}: every bit of {name} must be a register on one clock")
            clock_bit = reference.ports[clocks.pop()]["bits"][0]

            index = len(sources)
            inputs, source = decode_source(index, expression, name.rpartition(".")[0], width, reference, where)
            for input_name in inputs:
                if state_cone(reference, reference.netnames[input_name]["bits"], where) - {clock_bit}:
                    raise SetupError(f"{where}: the decode of {name} reads registers on another clock")
            sources.append(source)

            value = reference.new_bits(width)
            connections = {f"in_{position}": reference.netnames[input_name]["bits"]
                           for position, input_name in enumerate(inputs)}
            directions = {pin: "input" for pin in connections}
            connections["value"] = value
            directions["value"] = "output"
            reference.add_cell(f"rtl_equiv_decode_{index}", f"rtl_equiv_decode_{index}", {}, directions, connections)
            names[name] = value
            listed[name] = f"{where}: {expression}"
    with open(verilog_path, "w") as handle:
        handle.write("\n\n".join(sources) + "\n" if sources else "")
    return names, listed


# Pairing
def pair(reference, revision, listed):
    problems = []
    reference_ports = {name: (port["direction"], len(port["bits"])) for name, port in reference.ports.items()}
    revision_ports = {name: (port["direction"], len(port["bits"])) for name, port in revision.ports.items()}
    if reference_ports != revision_ports:
        problems.append("the ports differ: " + ", ".join(sorted(
            name for name in set(reference_ports) | set(revision_ports)
            if reference_ports.get(name) != revision_ports.get(name))))
    for name in sorted(set(reference.rams) | set(revision.rams)):
        if reference.rams.get(name) != revision.rams.get(name):
            problems.append(f"SRAM {name} is on {reference.rams.get(name)} in the reference "
                            f"and on {revision.rams.get(name)} in the revision")
    missing = sorted({key[0] for key in set(reference.registers) - set(revision.registers)})
    if missing:
        problems.append(f"{len(missing)} registers of the reference are not in the revision: " +
                        ", ".join(missing[:8]))
    extra = sorted({key[0] for key in set(revision.registers) - set(reference.registers)} - set(listed))
    if extra:
        problems.append(f"{len(extra)} registers of the revision are neither in the reference nor listed: " +
                        ", ".join(extra[:8]))
    moved = sorted({key[0] for key in set(reference.registers) & set(revision.registers)
                    if reference.register_clock[key] != revision.register_clock[key]})
    if moved:
        problems.append(f"{len(moved)} registers are on another clock in the revision: " + ", ".join(moved[:8]))
    if problems:
        raise SetupError("; ".join(problems))


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.writelines(f"{line}\n" for line in lines)


def prepare(arguments):
    constants = dict(item.split("=", 1) for item in arguments.hold)
    designs = {}
    for label, path, wrapper in (("reference", arguments.reference, arguments.reference_wrapper),
                                 ("revision", arguments.revision, arguments.revision_wrapper)):
        check_wrapper(wrapper, label)
        design = Design(path, label)
        design.check_cells()
        design.hold_inputs(constants)
        design.convert(arguments.clock)
        design.check_names()
        designs[label] = design
    reference = designs["reference"]
    revision = designs["revision"]

    decoded, listed = add_decodes(read_enable_list(arguments.enables), reference, revision,
                                  f"{arguments.out}/decodes.v")
    pair(reference, revision, listed)
    reference.write(f"{arguments.out}/reference.json", "reference", decoded)
    revision.write(f"{arguments.out}/revision.json", "revision", {})

    # Points that the proof must hold: every matched register bit and every listed enable bit
    matched = sorted(set(reference.registers) & set(revision.registers))
    enable_bits = [(name, position) for name in sorted(listed) for position in range(len(decoded[name]))]
    write_lines(f"{arguments.out}/points.txt", [f"{name} {position}" for name, position in matched + enable_bits])

    # Outputs that are not the same register on both sides, proved in the start state itself
    reference_outputs = reference.output_sources()
    revision_outputs = revision.output_sources()
    write_lines(f"{arguments.out}/outputs.txt",
                [f"{name} {position}" for (name, position), source in sorted(reference_outputs.items())
                 if source is None or source != revision_outputs[(name, position)]])

    regated = sorted({key[0]: key for key in matched
                      if reference.register_gates[key] != revision.register_gates[key]}.items())
    write_lines(f"{arguments.out}/regated.txt",
                [f"{name}: {' '.join(reference.register_gates[key]) or 'no gate'} -> "
                 f"{' '.join(revision.register_gates[key]) or 'no gate'}" for name, key in regated])
    counts = {
        "registers": len({key[0] for key in matched}),
        "register_bits": len(matched),
        "enables": len(listed),
        "regated": len(regated),
        "gates_reference": reference.gate_count,
        "gates_revision": revision.gate_count,
        "rams": len(reference.rams),
        "listed": listed,
        "gates": {key[0]: gates for key, gates in revision.register_gates.items()},
    }
    with open(f"{arguments.out}/counts.json", "w") as handle:
        json.dump(counts, handle, indent=1)


# Verdict
STATUS_PASS = "Executing EQUIV_STATUS pass"
FOUND = re.compile(r"Found (\d+) \$equiv cells in \S+:")
PROVEN = re.compile(r"Of those cells (\d+) are proven and (\d+) are unproven\.")
POINT = re.compile(r"Unproven \$equiv \S+: \\(\S+)_gold(?: \[(\d+)\])? \\\S+")


def status_blocks(text):
    """Cell count, unproven count and unproven points of each equiv_status run."""
    blocks = []
    for part in text.split(STATUS_PASS)[1:]:
        found = FOUND.search(part)
        proven = PROVEN.search(part)
        if found and proven:
            points = {(match.group(1), int(match.group(2) or 0)) for match in POINT.finditer(part)}
            blocks.append((int(found.group(1)), int(proven.group(2)), points))
    return blocks


def read_points(path):
    with open(path) as handle:
        return {(line.split()[0], int(line.split()[1])) for line in handle if line.strip()}


def describe(name, counts):
    if name in counts["listed"]:
        return f"{name} against its decode ({counts['listed'][name]})"
    if name in counts["gates"]:
        return f"{name} (gates in the revision: {' '.join(counts['gates'][name]) or 'none'})"
    return name


def listing(names, shown=6):
    names = sorted(names)
    return "; ".join(names[:shown]) + (f"; and {len(names) - shown} more" if len(names) > shown else "")


def summary(arguments):
    with open(f"{arguments.out}/counts.json") as handle:
        counts = json.load(handle)
    expected = read_points(f"{arguments.out}/points.txt")
    outputs = read_points(f"{arguments.out}/outputs.txt")
    try:
        with open(arguments.log) as handle:
            blocks = status_blocks(handle.read())
    except OSError:
        blocks = []

    # Status runs: as made, after sharing, in the start state, and at the end
    if len(blocks) == 4 and blocks[3][1] > 0:
        names = {describe(name, counts) for name, _ in blocks[3][2]}
        print(f"rtl-equiv: FAIL, unproven points ({blocks[3][1]}): {listing(names)}")
        return 1
    if arguments.exit_code != 0 or len(blocks) != 4:
        print(f"rtl-equiv: ERROR, the proof did not finish (exit {arguments.exit_code}), see {arguments.log}")
        return 1
    missing = expected - blocks[0][2]
    if missing:
        print(f"rtl-equiv: ERROR, {len(missing)} register bits have no point, such as {min(missing)[0]}")
        return 1
    if not blocks[1][0] == blocks[2][0] == blocks[3][0]:
        print(f"rtl-equiv: ERROR, {blocks[1][0]} points were set up but {blocks[3][0]} were checked")
        return 1
    late = {name for name, position in blocks[2][2] if (name, position) in outputs}
    if late:
        print(f"rtl-equiv: FAIL, outputs that can differ in the start state ({len(late)}): {listing(late)}")
        return 1
    print(f"rtl-equiv: PASS, {counts['registers']} registers ({counts['register_bits']} bits) matched, "
          f"{counts['regated']} of them gated otherwise, {counts['enables']} enable registers proved against "
          f"their decodes, clock gates converted: {counts['gates_reference']} in the reference and "
          f"{counts['gates_revision']} in the revision, {counts['rams']} SRAMs compared, "
          f"{blocks[3][0]} points proved")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare", help="convert both designs and write the proof's inputs")
    command.add_argument("--reference", required=True)
    command.add_argument("--revision", required=True)
    command.add_argument("--reference-wrapper", required=True)
    command.add_argument("--revision-wrapper", required=True)
    command.add_argument("--enables", required=True)
    command.add_argument("--clock", action="append", required=True)
    command.add_argument("--hold", action="append", default=[])
    command.add_argument("--out", required=True)
    command = commands.add_parser("summary", help="one line from the proof's log")
    command.add_argument("--out", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--exit-code", type=int, required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return summary(arguments)
    except (SetupError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"rtl-equiv: ERROR, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
