#!/usr/bin/env python3
"""Four-state netlist simulation: no control output is unknown after reset."""

import argparse
import os

import gatesim
from gatesim import fail

PCLK_PERIOD_NS = 10.0
RESET_NS = 40.0
PCLK_CYCLES = 400

DSP_OUTPUTS = ["link_resync", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast"]
APB_OUTPUTS = ["apb_pready", "apb_pslverr"]

IDLE_HIGH = ("m_axis_tready", "dsp_rst_n", "presetn")


def write_bench(folder, netlist, period_ns):
    for port in DSP_OUTPUTS + APB_OUTPUTS + ["clk_dsp", "pclk", "dsp_rst_n", "presetn"]:
        if port not in netlist.ports:
            fail(f"the netlist has no port {port}")
    connections = []
    for port in netlist.port_order:
        direction, width = netlist.ports[port]
        if port in ("clk_dsp", "pclk", "dsp_rst_n", "presetn"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}({'1' if port in IDLE_HIGH else '0'})")
        elif port in DSP_OUTPUTS + APB_OUTPUTS:
            connections.append(f"    .{port}({port})")
    dsp_cycles = int(PCLK_CYCLES * PCLK_PERIOD_NS / period_ns)
    dsp_list = ", ".join(DSP_OUTPUTS)
    apb_list = ", ".join(APB_OUTPUTS)
    wires = "\n".join(f"  wire {port};" for port in DSP_OUTPUTS + APB_OUTPUTS)
    joined = ",\n".join(connections)
    text = f"""`timescale 1ns/1ps
module reset_x_bench;
  logic clk_dsp = 1'b0;
  logic pclk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic dsp_done = 1'b0;
{wires}

  {netlist.top} dut (
{joined}
  );

  always #{period_ns / 2} clk_dsp = ~clk_dsp;
  always #{PCLK_PERIOD_NS / 2} pclk = ~pclk;

  // Both resets low together for their minimum length, from an unknown start
  initial begin
    #{RESET_NS};
    dsp_rst_n = 1'b1;
    presetn = 1'b1;
    $display("RESET released at %0t", $time);
  end

  initial begin
    #{RESET_NS};
    for (int cycle = 0; cycle < {dsp_cycles}; cycle++) begin
      @(negedge clk_dsp);
      if ($isunknown({{{dsp_list}}})) $display("UNKNOWN clk_dsp %0d %b", cycle, {{{dsp_list}}});
    end
    dsp_done = 1'b1;
  end

  initial begin
    #{RESET_NS};
    for (int cycle = 0; cycle < {PCLK_CYCLES}; cycle++) begin
      @(negedge pclk);
      if ($isunknown({{{apb_list}}})) $display("UNKNOWN pclk %0d %b", cycle, {{{apb_list}}});
    end
    wait (dsp_done);
    $display("RESET done {dsp_cycles} {PCLK_CYCLES}");
    $finish;
  end
endmodule
"""
    path = os.path.join(folder, "reset_x_bench.sv")
    open(path, "w").write(text)
    return path


def prepare(args):
    netlist = gatesim.Netlist(args.netlist)
    files, outputs = gatesim.prepare(netlist, args.out, args.sram)
    if args.case:
        graph = gatesim.Graph(netlist, outputs, {args.sram: {"rd_out"}})
        replace = gatesim.apply_case(netlist, graph, args.case)
        netlist.write(os.path.join(args.out, "netlist.v"), rename=gatesim.model_name,
                      replace_pins=replace)
        print(f"reset_x: {len(replace)} instances changed by {args.case}")
    if not args.period_ns or args.period_ns <= 0:
        fail("prepare needs --period-ns, clk_dsp's period in the grade that the run stands for")
    bench = write_bench(args.out, netlist, args.period_ns)
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(files + [bench]) + "\n")


def check(args):
    if not os.path.isfile(args.log):
        fail(f"no simulation log {args.log}")
    unknown = {"clk_dsp": [], "pclk": []}
    finished = None
    for line in open(args.log):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNKNOWN":
            if len(words) != 4 or words[1] not in unknown or not words[2].isdigit():
                fail(f"cannot read log line '{line.strip()}'")
            unknown[words[1]].append((int(words[2]), words[3]))
        elif words[0] == "RESET" and words[1] == "done":
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                fail(f"cannot read log line '{line.strip()}'")
            finished = (int(words[2]), int(words[3]))
    if finished is None:
        fail(f"the simulation did not finish, see {args.log}")

    failures = 0
    for clock, names, cycles in (("clk_dsp", DSP_OUTPUTS, finished[0]),
                                 ("pclk", APB_OUTPUTS, finished[1])):
        for index, name in enumerate(names):
            cycles_unknown = [cycle for cycle, bits in unknown[clock] if bits[index] not in "01"]
            if cycles_unknown:
                failures += 1
                print(f"reset_x: {name} unknown in {len(cycles_unknown)} of {cycles} {clock} cycles"
                      f" after reset, first in cycle {cycles_unknown[0]}")
            else:
                print(f"reset_x: {name} known in all {cycles} {clock} cycles after reset")
    if failures:
        fail(f"{failures} control outputs unknown after reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--netlist", help="netlist to simulate")
    parser.add_argument("--sram", help="the design's SRAM macro, whose model tb/cells holds (prepare)")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--case", help="test case that damages a copy of the netlist")
    parser.add_argument("--log", help="simulation log")
    parser.add_argument("--period-ns", type=float, help="clk_dsp period in ns")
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
