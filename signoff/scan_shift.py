#!/usr/bin/env python3
"""Scan shift simulation through every chain of the netlist."""

import argparse
import os
import random
import re

import gatesim
from gatesim import fail

CHAINS = 8
DSP_CHAINS = 7
EXTRA_CYCLES = 200
PERIOD_NS = 10.0
PCLK_OFFSET_NS = 3.0


def expected_lengths(graph, spares):
    clocks = graph.scan_flops_by_clock(spares)
    others = sorted(set(clocks) - {"clk_dsp", "pclk"})
    if others:
        fail(f"scan flops clocked from {', '.join(others)}")
    dsp = len(clocks.get("clk_dsp", []))
    apb = len(clocks.get("pclk", []))
    if dsp == 0 or apb == 0:
        fail(f"{dsp} scan flops on clk_dsp and {apb} on pclk")
    return dsp, apb


def report_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"^(\d+)\s+(\w+)\s+(\d+)\s", line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} does not list chains 0 to {CHAINS - 1}")
    return lengths


def write_bench(folder, netlist, cycles):
    inputs = []
    for port in netlist.port_order:
        direction, width = netlist.ports[port]
        if direction == "input" and port not in ("clk_dsp", "pclk", "scan_in"):
            value = "'1" if port in ("scan_en", "test_mode") else "'0"
            inputs.append(f"    .{port}({value})")
    for port in ("clk_dsp", "pclk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in netlist.ports:
            fail(f"the netlist has no port {port}")
    half = PERIOD_NS / 2
    connections = ",\n".join(inputs)
    text = f"""`timescale 1ns/1ps
module scan_shift_bench;
  localparam int CYCLES = {cycles};
  logic clk_dsp = 1'b0;
  logic pclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [CYCLES-1:0] pattern [{CHAINS}];
  string line;

  {netlist.top} dut (
    .clk_dsp(clk_dsp),
    .pclk(pclk),
    .scan_in(scan_in),
    .scan_out(scan_out),
{connections}
  );

  always #{half} clk_dsp = ~clk_dsp;
  initial begin
    #{PCLK_OFFSET_NS};
    forever #{half} pclk = ~pclk;
  end

  initial $readmemb("{os.path.abspath(os.path.join(folder, "pattern.mem"))}", pattern);

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < {DSP_CHAINS}; chain++) scan_in[chain] = pattern[chain][CYCLES - 1 - cycle];
      @(negedge clk_dsp);
      line = "";
      for (int chain = 0; chain < {DSP_CHAINS}; chain++) line = {{line, $sformatf("%b", scan_out[chain])}};
      $display("SHIFT clk_dsp %0d %s", cycle, line);
    end
  end

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in[{CHAINS - 1}] = pattern[{CHAINS - 1}][CYCLES - 1 - cycle];
      @(negedge pclk);
      $display("SHIFT pclk %0d %b", cycle, scan_out[{CHAINS - 1}]);
    end
    #{PERIOD_NS * 2};
    $display("SHIFT done");
    $finish;
  end
endmodule
"""
    path = os.path.join(folder, "scan_shift_bench.sv")
    open(path, "w").write(text)
    return path


def measure(pattern, seen):
    """Length and inversion at which the output follows the input, or None."""
    cycles = len(pattern)
    for length in range(1, cycles - EXTRA_CYCLES // 2):
        for inverted in (0, 1):
            if all(seen[k] == str(pattern[k - length + 1] ^ inverted)
                   for k in range(length - 1, cycles)):
                return length, inverted
    return None


def prepare(args):
    netlist = gatesim.Netlist(args.netlist)
    files, outputs = gatesim.prepare(netlist, args.out, args.sram)
    graph = gatesim.Graph(netlist, outputs, {args.sram: {"rd_out"}})
    if args.case:
        replace = gatesim.apply_case(netlist, graph, args.case)
        netlist.write(os.path.join(args.out, "netlist.v"), rename=gatesim.model_name,
                      replace_pins=replace)
        print(f"scan_shift: {len(replace)} instances changed by {args.case}")
    spares = gatesim.spare_names(netlist, args.spares, "scan_shift") if args.spares else set()
    dsp, apb = expected_lengths(graph, spares)
    cycles = (dsp + DSP_CHAINS - 1) // DSP_CHAINS
    cycles = max(cycles, apb) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    with open(os.path.join(args.out, "pattern.mem"), "w") as out:
        for _ in range(CHAINS):
            out.write("".join(str(generator.randint(0, 1)) for _ in range(cycles)) + "\n")
    bench = write_bench(args.out, netlist, cycles)
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(files + [bench]) + "\n")
    with open(os.path.join(args.out, "expected.txt"), "w") as out:
        out.write(f"clk_dsp {dsp}\npclk {apb}\ncycles {cycles}\n")
    print(f"scan_shift: {dsp} scan flops on clk_dsp, {apb} on pclk, {cycles} shift cycles")


def check(args):
    expected = {}
    expected_file = os.path.join(args.out, "expected.txt")
    if not os.path.isfile(expected_file):
        fail(f"no {expected_file}: run the prepare step first")
    for line in open(expected_file):
        key, value = line.split()
        expected[key] = int(value)
    cycles = expected["cycles"]

    # Read the simulation log
    if not os.path.isfile(args.log):
        fail(f"no simulation log {args.log}")
    seen = {chain: [None] * cycles for chain in range(CHAINS)}
    finished = False
    for line in open(args.log):
        words = line.split()
        if not words or words[0] != "SHIFT":
            continue
        if words[1:] == ["done"]:
            finished = True
            continue
        if len(words) != 4 or not words[2].isdigit() or int(words[2]) >= cycles:
            fail(f"cannot read log line '{line.strip()}'")
        cycle = int(words[2])
        if words[1] == "clk_dsp" and len(words[3]) == DSP_CHAINS:
            for chain in range(DSP_CHAINS):
                seen[chain][cycle] = words[3][chain]
        elif words[1] == "pclk" and len(words[3]) == 1:
            seen[CHAINS - 1][cycle] = words[3]
        else:
            fail(f"cannot read log line '{line.strip()}'")
    if not finished:
        fail(f"the simulation did not finish, see {args.log}")

    patterns = []
    for line in open(os.path.join(args.out, "pattern.mem")):
        patterns.append([int(bit) for bit in line.strip()])

    report = None
    if args.chains:
        report = report_lengths(args.chains)

    # Each chain must pass the pattern unchanged but for its inversion parity
    failures = []
    lengths = {}
    rows = []
    for chain in range(CHAINS):
        clock = "pclk" if chain == CHAINS - 1 else "clk_dsp"
        if None in seen[chain]:
            failures.append(f"chain {chain}: {seen[chain].count(None)} cycles missing from the log")
            continue
        found = measure(patterns[chain], seen[chain])
        if found is None:
            unknown = sum(bit not in "01" for bit in seen[chain])
            failures.append(f"chain {chain}: scan_out[{chain}] never follows scan_in[{chain}]"
                            f" ({unknown} unknown bits)")
            rows.append((chain, clock, "-", "-", "fail"))
            continue
        length, inverted = found
        lengths[chain] = length
        status = "pass"
        if inverted != length % 2:
            failures.append(f"chain {chain}: {length} flops but the data is "
                            f"{'inverted' if inverted else 'not inverted'}")
            status = "fail"
        if clock == "pclk":
            allowed = {expected["pclk"]}
        elif args.spread > 1 and report:
            allowed = {report[chain][1]}
        else:
            allowed = {expected["clk_dsp"] // DSP_CHAINS, -(-expected["clk_dsp"] // DSP_CHAINS)}
        if length not in allowed:
            failures.append(f"chain {chain}: {length} flops, where {' or '.join(map(str, sorted(allowed)))}"
                            f" are expected")
            status = "fail"
        if report and report[chain] != (clock, length):
            failures.append(f"chain {chain}: {length} flops, the chain report says {report[chain][1]}"
                            f" on {report[chain][0]}")
            status = "fail"
        rows.append((chain, clock, length, "yes" if inverted else "no", status))

    # Lengths must cover every scan flop, clk_dsp chains within the spread of each other
    dsp_lengths = [lengths[c] for c in range(DSP_CHAINS) if c in lengths]
    if len(dsp_lengths) == DSP_CHAINS:
        if sum(dsp_lengths) != expected["clk_dsp"]:
            failures.append(f"clk_dsp chains hold {sum(dsp_lengths)} flops of {expected['clk_dsp']}")
        if max(dsp_lengths) - min(dsp_lengths) > args.spread:
            failures.append(f"clk_dsp chains range from {min(dsp_lengths)} to {max(dsp_lengths)} flops")
    if CHAINS - 1 in lengths and lengths[CHAINS - 1] != expected["pclk"]:
        failures.append(f"pclk chain holds {lengths[CHAINS - 1]} flops of {expected['pclk']}")

    print(f"{'chain':>5} {'clock':<8} {'length':>6} {'inverted':>8}  result")
    for row in rows:
        print(f"{row[0]:>5} {row[1]:<8} {row[2]:>6} {row[3]:>8}  {row[4]}")
    for failure in failures:
        print(f"scan_shift: {failure}")
    if failures:
        fail(f"{len(failures)} scan chain faults in {args.log}")
    print(f"scan_shift: all {CHAINS} chains shift {cycles} bits cleanly")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--netlist", help="netlist to simulate")
    parser.add_argument("--sram", help="the design's SRAM macro, whose model tb/cells holds (prepare)")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--chains", help="chain report of the stitch, checked when given")
    parser.add_argument("--spread", type=int, default=1,
                        help="largest difference in length between clk_dsp chains; above 1 the chain report"
                             " gives each chain's length")
    parser.add_argument("--case", help="test case that damages a copy of the netlist")
    parser.add_argument("--spares", help="spare table of the layout; its free spare flops are on no chain")
    parser.add_argument("--log", help="simulation log")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.step == "prepare":
        if not args.netlist or not args.sram:
            fail("prepare needs --netlist and --sram")
        prepare(args)
    else:
        if not args.log:
            fail("check needs --log")
        check(args)


if __name__ == "__main__":
    gatesim.run_check(main)
