==============================
Runs 032 to 034: release 1.4
==============================

Release 1.4 is a new layout of the release 1.3 function with finer clock gating, for
full-load power. Run 030 measured where the clock is wasted on the release 1.3 layout, and
the RTL gained 17 clock gates on the never-gated groups that it ranked first. Run 032 was the
first layout of that RTL in the working build. Its SRAM clock taps fell short of their lead,
the tap rule was changed, and run 033 built the layout again from the clock tree on and
recorded sign-off's figures with ``make signoff RECORD=1``. Run 034 is the release run.

The gates
=========

Every gate is the clock gate wrapper, with its test enable on ``scan_en``, and every enable
includes the unit's reset. The enables are flops or short decodes of flops, so none is
registered ahead. The edges passed are the share of ``clk_dsp`` edges at full load
(``make clock-activity``, run 033), and the enable slack is setup at the gate's own pin at SS
on the flow's extraction after power recovery (``make gate-timing``, run 033).

============================================== ===== ======================================== ======= =======
 Gate                                           Regs  Enable                                   Edges   Enable
                                                                                               passed  slack
============================================== ===== ======================================== ======= =======
 ``u_regs.u_config_gate``                       320   write to a carrier register, reset       0.1%    131 ps
 ``u_regs.u_status_gate``                       16    any event or STATUS clear, reset         0.1%    48 ps
 ``u_slot_buffer.u_period_gate`` (4)            15    taken strobe, reset                      0.1%    222 ps
 ``u_slot_buffer.u_write_gate`` (4)             18    taken sample, release, clear, disable,   12.5%   76 ps
                                                      reset
 ``u_slot_buffer.u_read_gate`` (4)              26    release, read request, read in flight,   5.6%    50 ps
                                                      reset
 ``u_axis_out.u_push_gate``                     73    push, reset                              22.0%   81 ps
 ``u_axis_out.u_port_gate``                     70    push, skid word held, TVALID, reset      22.2%   26 ps
 ``u_bridge.u_answer_gate``                     33    access, clk_dsp reset                    0.1%    476 ps
============================================== ===== ======================================== ======= =======

For the slot buffer gates the registers are those of one carrier and the slack is the worst
of the four. 748 registers are behind the new gates, and 352 ``clk_dsp`` registers are left
with no gate (1,100 in release 1.3), for the reasons in run 030's table.

``make rtl-equiv`` proved the 1.4 RTL equal to the release 1.3 RTL of the fold commit with
each gate read as a load enable: 588 register names (11,548 bits) paired, 65 of them behind
a different gate, 100 gates in the reference and 117 in the revision, 8 SRAMs compared and
12,004 points proved, in about 10 s. No register is only in 1.4. Its twins fail as they
must: the configuration gate without the reset leaves 320 points unproven, and a CIC phase
wrap registered a cycle ahead from the wrong phase leaves its four decodes unproven. The
locked testbench passed its 16 runs on the new RTL, coverage and mutants passed, and the
18 planted faults were caught on the folded sources before the RTL change.

Run 032 and the SRAM clock taps
===============================

Run 032 met every goal but one reading. Its tree has one more level above the gated
branches than release 1.3's, and the taps on it lie 40 to 50 ps apart. The walk that moves
each SRAM's gate up the tree kept the tap nearest to a 70 ps lead, and that tap fell short
on all eight SRAMs::

    SRAM clock g_carrier[1]...u_bank1.u_ram: 258.1 ps against 296.3 ps for its earliest register, tap clknet_2_1__f_clk_dsp

The leads were 38 to 66 ps, and the SRAM inputs took 176 hold buffers (82 in release 1.3).
The SRAM inputs had 336 ps of setup slack at SS and the read data 144 ps of hold at FF, so
the walk now stops at the first tap that reaches the lead. On this tree that is the root
net, with leads of 98 to 131 ps, and in run 033 no SRAM input needs a hold buffer.

Run 033's sign-off
==================

``make signoff RECORD=1`` on run 033 passed 28 checks and wrote ``runs/signoff.csv``, and
the own checks and their twins passed, but the faults check stopped on one planted fault:

::

    ERROR faults       17 of 18 items passed, 1829 s
            error fault_disable_cuts_slot: patch exited with 1: 1 out of 1 hunk FAILED

That fault clears the slot buffer's read count on a disable, and its context was the
always block that the read gate now clocks. The patch was rebased onto the gated block,
with the same change, and a configuration holding only that fault saw it caught by the
``enable`` run (``PASS faults 1 of 1 items passed``; the release, saturation and enable runs
failed on it). The other 17 were caught in run 033 itself.

Before and after
================

Release 1.3 is run 029's layout (sign-off and power of that run; power breakdown and clock
activity on its ECO layout and workload activity). Release 1.4 is run 033. All power is at
TT on the flow's routed parasitics with the testbench's activity on the final netlist, and
standard cells only.

======================================== ==================== ====================
 Figure                                   Release 1.3          Release 1.4
======================================== ==================== ====================
 Full-load power                          27.753 mW            26.565 mW
 Idle power, share of full load           2.83 mW, 10.18%      1.83 mW, 6.88%
 Partial-load power, share of full load   6.16 mW, 22.19%      5.08 mW, 19.12%
 Registers' clock pins                    6.052 mW             5.178 mW
 Registers' data and outputs              5.021 mW             5.031 mW
 Clock buffers and inverters              430 cells, 3.407 mW  476 cells, 3.185 mW
 Clock gates                              100, 0.170 mW        117, 0.171 mW
 Combinational logic                      11.484 mW            11.477 mW
 Repair and port buffers                  2,896, 1.548 mW      2,740, 1.456 mW
 Hold buffers                             448, 0.071 mW        274, 0.067 mW
 SRAM-input hold buffers                  82                   0
 Scan-hop hold buffers                    72                   58
 Registers (clk_dsp and pclk)             11,532               11,532
 Never-gated clk_dsp registers            1,100 of 11,444      352 of 11,444
 Setup at SS, functional and shift        +27.2 ps, +3.90 ns   +29.4 ps, +4.08 ns
 Hold at SS, both modes                   +22.0 ps             +21.5 ps
 Setup at FF, functional and shift        +191.9 ps, +4.33 ns  +184.9 ps, +4.40 ns
 Hold at FF, both modes                   +7.0 ps              +6.9 ps
 Cell area, spares included               9,195.5 um2          9,169.0 um2
 Placed cells                             56,828               56,593
 Spare cells, all free                    990 (9 used in 1.3)  990, 1.75% of placed
======================================== ==================== ====================

By unit, the gates took their power out of the units that they serve, and the clock tree
shares the rest:

============================ ============= =============
 Unit                         Release 1.3   Release 1.4
============================ ============= =============
 ``u_regs``                   0.435 mW      0.003 mW
 ``u_slot_buffer``            0.725 mW      0.460 mW
 ``u_axis_out``               0.265 mW      0.137 mW
 ``u_bridge``                 0.053 mW      0.011 mW
 clock tree                   3.407 mW      3.185 mW
 halfbands, CIC and mixers    21.024 mW     20.917 mW
============================ ============= =============

The new gates cut the registers' clock pins by 0.87 mW and the tree by 0.22 mW, although
the tree has 46 more buffers for the branches behind them. The tree builder reports 21.4 ps
of skew for ``clk_dsp`` at its 15 ps bound, against 17.7 ps in release 1.3, and accepts the
tree in both. That figure is not judged. Sign-off's ``clocks`` check on run 033 reads a port
register skew of 10.9 ps at SS (11.5 ps in release 1.3, limit 47 ps) and a clock pin slew of
37.9 ps at TT (39.4 ps, limit 60 ps), the worst at a slot buffer period register behind a
new gate.

Hold at FF through the RVT XOR2 and XNOR2 cells
===============================================

The router still drops one FF timing group of these cells (run 031), so the flow's hold
repair cannot see their fastest edges. ``make xor-hold`` on run 033's sign-off reads the
worst hold at FF through them at +18.58 ps in both modes, over 1,520 endpoints that 1,774
such cells reach, against +6.9 ps over all endpoints (+14.8 ps in release 1.3).

Run 034, the release
====================

``make signoff RELEASE=1`` from a fresh clone of commit 1f96ebd with an empty build folder
(a copy of the lock beside it) rebuilt the layout with a final DEF byte-identical to run
033's and ended::

    PASS  faults       18 of 18 items passed, 1584 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ddc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    exit 0 after 5355 s

The own checks and their twins passed in the same make, among them ``rtl-equiv`` and both
its twins, the scan shift run and its three twins, and the power ratios, whose figures are
run 033's to the microwatt. CI (``.ci/run`` in a fresh clone with an empty HOME) passed at
commit 58077fa, the last code commit before the release commit, in 15.7 minutes.

Not checked
===========

- The idle and partial runs were not broken down by group.
- The tables were measured on run 033 in the working build. Run 034's layout is the same
  DEF, and its sign-off figures and power ratios were compared, not its breakdown.
- The figures of the SRAMs rest on their typical-only view and are estimates.
