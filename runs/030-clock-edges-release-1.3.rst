=================================================
Run 030: where the clock is wasted in release 1.3
=================================================

Before any RTL change for release 1.4 we measured, on the routed release 1.3 layout, how
many ``clk_dsp`` edges reach each register group and how often the group's value changes.
``make clock-activity`` (``flow/lib/clock_activity.tcl``) reads the layout, its parasitics
and the bench's ``workload`` activity at TT, as the power reports do, and was run on run 029's
ECO layout and its netlist simulation::

    make clock-activity FINAL_DEF=.../eco/flow/8_eco.def FINAL_SPEF=.../eco/flow/8_eco.spef \
        DFT_DIR=.../eco/dft

A group is a unit and bus, with the four carriers' copies summed (``carrier.u_cic.out_i``).
For each register the script finds the gate or root that its clock comes from, through the
buffers of the tree.

============== ===============================================================================
 Column         Meaning
============== ===============================================================================
 edges          ``clk_dsp`` edges that reach the clock pins, as a share of all edges
 changes        cycles in which the register's output toggles, as a share of all cycles
 clock pin      internal power of the clock pins with data and output held still, as the
                power breakdown prices it
 tree           each clock buffer's power shared equally among the sinks behind it, summed
                from the register up to its gate or the root
 unchanged      (clock pin + tree) x (edges - changes) / edges, the power of the edges that
                change nothing
============== ===============================================================================

Of 11,444 ``clk_dsp`` registers, 1,100 have no gate between them and the root. The 88 pclk
registers are left out. The registers' clock pins draw 6.04 mW and their share of the tree
3.14 mW, and 5.81 mW of that goes to edges that change nothing: 3.53 mW in gated groups and
2.28 mW in the never-gated ones.

Groups ranked by unchanged power
================================

The whole table of 162 groups is ``runs/030-clock-activity-1.3.tsv``, and release 1.4's
(run 033) is ``runs/033-clock-activity-1.4.tsv``. Below are the first 24 groups. In the
gated groups the unchanged edges are bits of arithmetic words whose value is data-dependent
in every cycle that the gate passes (an integrator's upper bits, a delay line's equal
samples), which no enable can foresee.

========================================= ====== ====== ====== ======== ======= ======= =========
 Group                                     regs   never  edges  changes  clock   tree    unchanged
                                                  gated  %      %        pin mW  mW      mW
========================================= ====== ====== ====== ======== ======= ======= =========
 ``u_regs.nco_freq``                       128    128    100.0  0.0      0.165   0.103   0.268
 ``carrier.u_slot_buffer.period``          60     60     100.0  0.0      0.077   0.053   0.131
 ``u_regs.slot_period``                    60     60     100.0  0.0      0.078   0.051   0.128
 ``u_regs.release_offset``                 60     60     100.0  0.0      0.077   0.051   0.128
 ``u_regs.held_offset``                    60     60     100.0  0.0      0.077   0.050   0.127
 ``carrier.u_cic.integrator1_q``           112    0      87.7   25.0     0.117   0.054   0.123
 ``carrier.u_cic.integrator1_i``           112    0      87.7   25.0     0.116   0.055   0.122
 ``u_axis_out.skid_data``                  64     64     100.0  11.0     0.075   0.053   0.114
 ``u_axis_out.m_axis_tdata``               64     64     100.0  11.0     0.075   0.053   0.114
 ``carrier.u_slot_buffer.countdown``       60     60     100.0  13.1     0.072   0.055   0.111
 ``carrier.u_cic.integrator2_i``           112    0      87.7   36.1     0.115   0.055   0.100
 ``carrier.u_cic.integrator2_q``           112    0      87.7   36.0     0.115   0.054   0.099
 ``carrier.u_hb2.acc_i``                   144    0      65.8   27.5     0.111   0.058   0.099
 ``carrier.u_hb2.acc_q``                   144    0      65.8   27.5     0.111   0.058   0.099
 ``carrier.u_nco.accumulator``             128    0      87.7   46.1     0.132   0.059   0.091
 ``carrier.u_hb1.acc_q``                   140    0      65.8   30.3     0.109   0.054   0.088
 ``carrier.u_hb1.acc_i``                   140    0      65.8   30.3     0.108   0.054   0.088
 ``carrier.u_cic.integrator4_i``           112    0      87.7   43.8     0.115   0.056   0.086
 ``carrier.u_cic.integrator3_i``           112    0      87.7   43.8     0.115   0.055   0.085
 ``carrier.u_cic.integrator3_q``           112    0      87.7   43.8     0.115   0.054   0.084
 ``carrier.u_cic.integrator4_q``           112    0      87.7   43.9     0.115   0.053   0.084
 ``u_bridge.held_read_data``               32     32     100.0  0.0      0.041   0.042   0.083
 ``carrier.u_slot_buffer.write_count``     36     36     100.0  1.2      0.043   0.040   0.082
 ``carrier.u_slot_buffer.read_remaining``  36     36     100.0  1.2      0.046   0.035   0.080
========================================= ====== ====== ====== ======== ======= ======= =========

The never-gated registers
=========================

Every group with a never-gated register, and what release 1.4 does with it. A gate may only
go where the release 1.3 register already holds its value whenever the new enable is low,
from any state, since the RTL proof compares the two releases register by register.

============================================= ===== ========== ==================================
 Groups                                        regs  unchanged  Release 1.4
                                                     mW
============================================= ===== ========== ==================================
 ``u_regs`` ``nco_freq``, ``held_offset``,     320   0.677      one gate, open for a write to a
 ``release_offset``, ``slot_period``,                           carrier register or the reset
 ``decim``, ``enable``
 ``u_regs.status``                             16    0.034      one gate, open for an event, a
                                                                STATUS write or the reset
 ``carrier.u_slot_buffer.period``              60    0.131      a gate a carrier, open for a taken
                                                                strobe or the reset
 ``u_slot_buffer`` ``write_count``,            72    0.161      a gate a carrier, open for a taken
 ``write_addr``, ``pair_full``                                  sample, a release, the clear, a
                                                                disable or the reset
 ``u_slot_buffer`` ``read_remaining``,         104   0.230      a gate a carrier, open for a
 ``read_addr``, ``inflight_*``,                                 release, a read request, a read in
 ``entry_load``, ``fill_ptr``                                   flight or the reset
 ``u_axis_out`` ``skid_*``, ``owner``,         73    0.133      a gate, open for a push or the
 ``granted``                                                    reset
 ``u_axis_out`` ``m_axis_*``, ``skid_valid``   70    0.125      a gate, open while a word is
                                                                pushed, held in the skid stage or
                                                                shown, or in reset
 ``u_bridge.held_read_data``, ``held_error``   33    0.085      a gate, open for an access or the
                                                                clk_dsp reset
 ``carrier.u_slot_buffer.countdown``,          64    0.120      left: the counter runs in every
 ``count_zero``                                                 cycle of a release sequence, which
                                                                is always at full load
 ``carrier.u_hb1.step``, ``u_hb2.step``        60    0.115      left: the MAC sequence is under
                                                                way in most cycles at full load
                                                                (changes 44% and 22%)
 ``u_link_in.sample_data``                     24    0.031      left: it takes the link bus in
                                                                every cycle, valid or not, so a
                                                                gate would change its value
 ``u_slot_buffer`` ``fifo_count``,             24    0.053      left: they change on the
 ``head_ptr``, ``head_valid``                                   arbiter's pop, late in the cycle,
                                                                and ``head_valid`` is decoded
                                                                again in every cycle
 ``u_slot_buffer`` ``bank_access``,            20    0.045      left: SRAM gate enables, decoded
 ``bank_write``, ``read_request``                               again in every cycle
 halfband and rounding flags (``parity``,      76    0.137      left: decoded again in every cycle,
 ``shift_*``, ``*_load``), valid flags of the                   and one register each
 fan-out, mixer and CIC
 carrier start control (``enable_q``,          28    0.070      left: four small registers a
 ``clear``, ``flush``, ``decim_run``,                           carrier, below a gate's own cost
 ``clear_count``)
 slot buffer flags (``evt_*``,                 32    0.074      left: decoded again in every cycle,
 ``sequence_active``, ``first_pending``,                        one register each
 ``release_deferred``, ``write_bank``)
 resets, synchronizers, frame strobe copies,   24    0.056      left: they must see every edge, or
 ``resync``, ``acknowledge``, link port                         take the link port in every cycle
 registers
============================================= ===== ========== ==================================

The gated groups hold 748 of the 1,100 registers and 1.58 mW of the 2.28 mW of unchanged
power in never-gated groups, behind 17 new gates. A gate's own clock pin costs about as much
as one register's, which is why the single-register flags are left alone. The tree above a
new gate keeps toggling, so the saving is less than the unchanged figure, and the gates'
enables add logic. The release 1.4 power goal asks for 0.83 mW.

Not checked
===========

- The tree share assumes that a buffer's power divides equally among its sinks.
- Only the full-load workload was measured. The idle and partial runs were not broken down.
