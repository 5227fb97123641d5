=============
Design review
=============

The plan was given, with the requirements alone, to reviewers who had no part
in it. Each hunted one kind of failure across the whole design: ordinary
operation, limits and mode changes, and budgets. They worked concrete cases
through the plan and recomputed its budgets. The faults below were checked
against the plan and the ASAP7 files, and the plan was corrected before any
RTL was written. Each serious finding is covered by a testbench run or a flow
run, named in the last column. Where a testbench run covers a finding, a
planted fault shows that the run catches it. Sign-off's faults check patches
the fault into a copy of the RTL and requires the named run to fail on it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - One release per strobe cannot carry the rate. A bank fills in 4,096
       link samples at decimation 8, so any strobe period above about 4,096
       cycles overflowed, and a 0.5 ms strobe gave about 4 MS/s.
     - serious
     - Releases repeat at RELEASE_OFFSET + k x SLOT_PERIOD after each strobe,
       with SLOT_PERIOD at most 512 times the total decimation.
     - Bench runs ``workload`` (SLOT_PERIOD 2,048, no OVERFLOW),
       ``slot_limits`` (largest SLOT_PERIOD of each decimation, and one past
       it that must overflow) and ``release`` (a strobe that cuts a period
       short or stretches it). The planted fault ``fault_single_release``,
       one release per strobe, fails ``workload``.
   * - The throughput figure could not fail. Output samples over accepted
       samples times 983.04 gives 491.52 for any design that loses nothing.
     - serious
     - ``output_msps`` counts samples handed over between two release points
       at least 32,768 cycles apart, over the simulated time, and the run
       fails on OVERFLOW, LATE or MISSED.
     - ``workload`` and its FIGURE line. ``throttle`` shows a lower figure
       with TREADY held below the rate. ``fault_slow_port``, a port that
       takes a word one cycle in eight, fails ``workload`` with a figure of
       265.67.
   * - The release latency did not fit 5 cycles. The strobe's port and copy
       registers started the count 3 cycles late, and separate capture, FIFO,
       skid and port registers put TVALID at r + 5.
     - serious
     - The release point is exactly strobe + offset + k x SLOT_PERIOD. SRAM
       data goes straight into the FIFO entry, and the port register is the
       skid buffer's main stage, so TVALID is high in r + 3.
     - ``release`` checks the first beat of every slot released with TREADY
       high and the port idle against r + 3 and the 5-cycle bound.
       ``fault_late_first_beat``, with the first beat in r + 6, fails
       ``release``.
   * - A reset of one side broke the bridge's toggle pair, so a held write
       could run again after a clk_dsp reset, and a waiting write could end
       without PSLVERR though it never happened.
     - serious
     - Request, acknowledge and held words are reset only when both resets
       are asserted. The clk_dsp side in reset answers with an error bit, and
       the pclk side starts only when request and acknowledge are equal.
     - ``resets``: each reset alone in mid-access in each cycle of a bridge
       transfer, both together at minimum length, and an access in the first
       cycle after each reset ends. Sign-off's gate simulation repeats every
       run from three random start states and from all ones.
       ``fault_reset_answer_okay``, an answer without PSLVERR while clk_dsp
       is in reset, fails ``resets``.
   * - Disabling a carrier in mid-slot stopped its SRAM clock, so TVALID fell
       before TLAST and the arbiter hung. A quick re-enable cleared the read
       pointer of a slot still being sent.
     - serious
     - A released slot keeps its read side, SRAM clock and grant until TLAST.
       The enable clear leaves the read side alone until then.
     - ``enable``: disable, and disable then enable, at the first, a middle
       and the last beat of the second and of the third slot after a strobe,
       with and without backpressure. ``fault_disable_cuts_slot``, a disable
       that clears the read side, fails ``enable``.
   * - The APB slave could complete a transfer while its own reset was still
       being released, and a bridge that waited for SETUP hung.
     - serious
     - PREADY comes from a flop held low during the pclk reset copy, and the
       bridge starts from SETUP or ACCESS.
     - ``registers`` and ``resets``: accesses in each of the first pclk
       cycles after presetn rises, with reads checked.
       ``fault_apb_setup_only``, a slave that takes an access only in SETUP,
       fails ``resets``.
   * - Five carriers do not fit. Ten SRAMs in two columns need 210 um of an
       outline about 196 um tall.
     - serious if 5 is chosen
     - The column check is N x 42 um plus halos, and 5 carriers would need a
       new, reviewed SRAM arrangement.
     - Four carriers are kept. The floorplan check in CI holds macro fit,
       orientation and pin sides, and ``floorplan-check-test`` shows it
       failing on a placed layout with one SRAM turned the wrong way.
   * - The carrier count was judged on synthesis cells, though every SRAM
       input needs 50 ps of hold, which could cost about five buffers each.
     - serious when the counts straddle 50,000
     - The count is an estimated placed count, and the SRAM clocks are tapped
       about 30 ps early.
     - The first synthesis gave 51,745 cells at four carriers and 64,729 at
       five, and run 008 placed 57,328 cells. Hold at FF is +9.7 ps in
       sign-off, with 2,524 hold buffers in all: 1,168 at the clock tree
       stage, 1,089 at global route and 267 after routing (run 008). The
       record of run 009 breaks them down by the class of path they serve.
   * - The SRAMs draw about twice the power that the grid assumes, because a
       free-running SRAM clock costs about 2.9 mW per macro.
     - minor
     - Each SRAM's clock is gated on its own accesses.
     - The sign-off power and IR checks, and the power report with macro
       power listed.

Review of the later changes
===========================

The specification changed after the RTL and the testbench met it: the bridge's
acknowledge lost its reset, the slot buffer's word, OVERFLOW and LATE rules were made
exact, and HB1 lost its clip. Those parts were reviewed again in the same way, by a
reviewer who read only the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The text said that ``dsp_rst_n`` clears every clk_dsp register. If
       that included the request synchronizer, a held write would run
       again after a clk_dsp reset alone.
     - serious (as written)
     - The synchronizer stages and the acknowledge have no reset, and the
       text now says so. The RTL already had none.
     - ``resets``: the clk_dsp reset alone in each cycle of a CTRL write,
       with the register read back after it. ``fault_request_sync_reset``,
       a request synchronizer cleared by the clk_dsp reset, fails ``resets``.
   * - A joint reset clears the clk_dsp error bit to 0, so a write dropped
       while clk_dsp was in reset can complete as OKAY if ``presetn`` falls
       in the last cycles of the transfer.
     - minor
     - None. ``presetn`` is low at the pin then, so the APB master, which
       is reset by it, does not take the response.
     - Stated in the specification's reset rules.
   * - The specification said that a transfer never acts twice, and the
       interface description that an access presented through ``presetn``
       is taken again.
     - minor
     - The two now agree: an access acts at most once, and one that the
       master keeps presenting through the reset is a new access.
     - ``resets``: the pclk reset in each cycle of an NCO_FREQ write.
   * - With RELEASE_OFFSET above SLOT_PERIOD + 2, a strobe on the slot grid
       cancels an old point and doubles one slot with no status bit.
     - serious (as written)
     - The plan requires O below P. The specification had allowed O above
       P and now states the requirement and what happens otherwise.
     - ``release`` and ``workload`` use offsets below the period, and
       ``registers`` checks that a period not above the held offset is
       refused. ``fault_offset_above_period``, which takes such a period,
       fails ``registers``.
   * - A re-enable while the old slot is still being read seemed to write
       into that slot's bank.
     - serious (as written)
     - The enable clears the write address, not the bank choice, so writes
       go to the other bank. The RTL already worked so. The text is fixed.
     - ``enable``: disable then enable at the first, a middle and the last
       beat, with backpressure, on the second and on the third slot after a
       strobe, so that the slot lies in each bank in turn.
       ``fault_enable_bank_reset``, an enable clear that returns the write
       bank to bank 0, fails ``enable``. The first form of the test used only
       the second slot, whose bank the fault leaves alone, and passed it.
   * - The release latency claim left out a carrier whose own previous slot
       is still being read.
     - minor
     - The condition is added. Such a release is deferred and counted LATE.
     - ``release`` checks the deferred first beat against the old TLAST.
   * - The throughput margin was stated wrongly, and the valid pattern was
       not defined, so a bunched pattern could fail a correct design.
     - minor
     - The spread pattern, the offsets and the worst case (491.524 over
       65,536 cycles) are now given.
     - ``workload``.

The reviewer found no fault in HB1 without its clip (the exact mixer bound is 23,160
and y1 stays within +-114,177 at every decimation), in the bank access rule (no bank is
read and written in one cycle), or in the bridge at power-up with the minimum reset.

Second review of the plan
=========================

A second review of the plan against the requirements found five timing and
reset cases. Each was tested on the design as it stood, and the design was
changed where the case held.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Partly overlapping resets: after a write that set ENABLE, presetn
       falls a few ns before dsp_rst_n rises, clk_dsp clears its
       acknowledge and pclk misses the overlap, so the held write runs again.
     - serious
     - Already handled. The acknowledge has no reset and follows the
       synchronized request, so a request that pclk does not clear raises no
       toggle. No change.
     - ``resets``: overlaps of 1 to 15 ns in steps of 2 ns, at both toggle
       parities; CTRL reads 0 and no slot is sent. It passed before and
       after the other changes. ``fault_overlap_replay``, an acknowledge
       cleared when clk_dsp sees both resets, fails ``resets`` at the 1 ns
       overlap.
   * - Whole-slot arbitration: carrier 0 at SLOT_PERIOD 512 beside three
       carriers at 4,096 waits about 711 cycles behind them, so its next
       release is deferred and LATE is set on a quarter-loaded port.
     - serious
     - SLOT_PERIOD is now at least 1,024, so a slot always leaves within
       840 cycles with TREADY high. Slots stay whole packets, as the plan
       requires of the front end's input.
     - ``slot_limits``: carrier 0 at 1,024 beside three at 4,096 with equal
       offsets, no LATE, last beat at most 834 cycles after the release.
       ``registers``: 1,023 refused, 1,024 taken. ``fault_short_period``,
       which takes periods down to 512, fails ``registers``.
   * - Offsets 0 and 1 need a release before the strobe has reached the
       carrier.
     - serious
     - Already handled. Offsets below 4 are refused, and the plan says which
       old points still happen after a strobe.
     - ``registers``: offsets 0 to 3 refused. ``fault_small_offset``, which
       takes them, fails ``registers``.
   * - A strobe between the RELEASE_OFFSET and SLOT_PERIOD writes takes a
       mixture of the old and new pair.
     - serious
     - The offset is held until the SLOT_PERIOD write, which makes the pair
       in one cycle and is refused unless the offset is below the period.
     - ``release``: a strobe between the two writes keeps the old pair, and
       the next one takes the new pair. ``registers``: the refusals.
       ``fault_offset_not_held``, an offset that reaches the carrier at once,
       fails ``release``.
   * - A carrier enabled long before its first strobe fills its bank,
       drops samples, and then sends the oldest ones as its first slot.
     - serious
     - Output samples are discarded after an enable until the first strobe
       reaches the carrier.
     - ``enable``: a carrier enabled 20,000 cycles before its first strobe
       sets no OVERFLOW and its first slot matches the model from the
       strobe on. ``fault_early_samples``, which takes samples from the
       enable on, fails ``enable``.

The new checks of the last three rows were seen to fail on the RTL from before
the change.

Release 1.1
===========

Release 1.1 adds STATUS.SATURATED and the ID revision by a functional ECO on the
release 1.0 layout. The new function was not put to a review of its own. The
cases below are the ones its specification names, and each has a planted fault
in the sign-off configuration that the ``saturation`` run must catch. From
release 1.2 the change is part of the RTL itself, and the faults patch ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - SATURATED follows only one of I and Q.
     - serious
     - The clip flag is the OR of both components' clips.
     - ``saturation`` clips I alone and Q alone of one carrier.
       ``fault_saturated_i_only`` fails it.
   * - Discarded samples set SATURATED, so a carrier left waiting for its
       strobe reports clips that never reached the output.
     - serious
     - The event is the slot buffer's own sample-taken condition ANDed with
       the clip flag.
     - ``saturation`` clips a carrier before its first strobe and after a
       disable. ``fault_saturated_discarded`` fails it.
   * - A W1C write in the cycle of a clip loses the event.
     - serious
     - The event is ORed in after the clear, as for the other bits.
     - ``saturation`` clears one cycle before, in and after the clip's
       cycle. ``fault_saturated_clear_wins`` fails it.

The bench does not yet hit a clip that is lost to OVERFLOW, a half-even tie at
32,767.5, a clip inside the 4-cycle clear after an enable, or the exact cycle
boundary of a disable. They are listed as open in the README.

Release 1.2
===========

Release 1.2 is a new layout of the release 1.1 function, with the ECO folded
into the sources, scan stitching that follows the clock tree, power recovery
and spare cells. Its plan was given, with the requirements and the released
project, to one reviewer who had no part in it. The findings were checked
against the project's files and the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The fold cannot land in parts. With the 1.1 bench in ``tb/`` and the
       patched RTL in ``rtl/``, the ECO configuration still in CI applies its
       bench patch again, patch stops on a reversed patch (24 of 24 hunks),
       and CI fails.
     - serious
     - The first landing folds RTL and bench, and takes the ECO
       configuration, its patches and its CI and sign-off targets out in the
       same commit set.
     - CI at that landing.
   * - Spare flops fail the block's own scan checks. A flop with its clock
       tied and no chain stops the scan shift script at its clock trace, the
       chain trace at "scan flops on no chain", and the placed-layout check
       at unconstrained endpoints.
     - serious
     - Spares are listed in one generated table, and each own check and the
       placed-layout check skip exactly the instances in it, with the
       reason. A damaged twin in which one functional flop is left out of
       its chain still fails.
     - ``scan-shift``, ``scan-chains``, ``flow-check`` and
       ``floorplan-check`` with 990 spares in, and the damaged twins of the
       scan shift and chain trace, which leave one functional flop of chain
       4 unstitched and must fail.
   * - The three SATURATED planted faults patch files under the ECO's build
       copy, not ``rtl/``, so in the main configuration they patch nothing
       and the faults check fails.
     - serious
     - The three patches are rewritten against ``rtl/`` in the first landing,
       and each is seen caught before the release run.
     - Sign-off's faults check, 17 of 17, first in a run of its own on the
       folded sources and then in the release run.
   * - Release goals as sign-off bars. A power cut that misses 5% after
       three attempts would leave 1.2 open, and so never signed off with
       ``--release``, although every limit of the specification holds.
     - serious
     - The release's own goals are recorded figures, judged in the run
       record and the README beside their target. The sign-off bars stay
       the specification's limits and the project's own checks.
     - The release run's record and the README's table.
   * - Older releases no longer sign off at their commits. Their bench is
       the 1.0 bench, which differs from the bench now locked, so the lock
       check fails there.
     - minor
     - The README says that an older release is rebuilt at its commit with
       ``make`` (layout, views and own checks), and that its sign-off is its
       recorded run.
     - None needed beyond the README.

The reviewer also noted that a change of the clock tree's buffers after hold repair can move
arrivals by about 10 ps on branches where the worst hold already sits, so the release makes
its clock-tree changes in the tree stage, before any hold repair, and its power recovery
leaves the clock network alone. The release 1.1 testbench also moves its longer build time
onto the main configuration, so CI now runs its layout checks beside sign-off's testbench
checks.

Release 1.3
===========

Release 1.3 changes the SATURATED rule for a pair that OVERFLOW drops and makes
REVISION 3, by a metal-only ECO on the spare cells of the release 1.2 layout. Its
plan was given, with the requirements and the released project, to one reviewer
who had no part in it. The findings were checked against the project's files and
the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The rule "a sample lost to OVERFLOW does not set SATURATED" cannot be
       built for the first sample of a dropped pair. That sample is taken and
       sets SATURATED 2 cycles later, up to many cycles before the pair's
       second sample meets a full bank and drops both. Meeting the rule would
       need a pending register per carrier, a later set and a spare flop on
       the clock tree.
     - serious
     - The rule covers the second sample of a dropped pair, which is taken in
       the cycle of the OVERFLOW event. A clipped first sample still sets
       SATURATED, and the ports and registers document says why. No register
       is added, and the 2-cycle set holds.
     - The saturation run of the ECO configuration: a clipped second sample
       (OVERFLOW only) and a clipped first sample (both bits).
   * - The planted faults cannot reach the ECO's bench. All 17 patches edit
       ``rtl/``, while the ECO configuration's bench reads the patched copy
       under the build folder, so every fault leaves its run passing. A fault
       that keeps the 1.1 rule cannot be written against ``rtl/``, which
       already holds it.
     - serious
     - The ECO configuration's faults patch its copy, as in release 1.1: the
       new rule's fault and the three SATURATED faults. The other 14 stay in
       the main configuration.
     - Sign-off's faults check of the ECO configuration.
   * - The ECO's own checks would place the 1.2 netlist again. Since release
       1.2 the own checks include the placement-stage twins, which need a
       placed database in the flow folder that the ECO's settings point at,
       and share output files with the release's own run of them under a
       parallel make.
     - serious
     - The own checks are split into layout checks and placement checks, and
       the ECO runs only the layout checks and their twins.
     - ``make signoff`` with both configurations, at the released ``-j6``.
   * - The release 1.1 ECO tooling stops or breaks the base-layer freeze. The
       patch tool fails on the 90 spare flops, which the new netlist lacks,
       and emits new and removed cells. The stage removes and re-places fill
       and runs repairs that insert buffers. Spares and their tie nets are
       dont_touch in the database, so connect and disconnect are refused.
     - serious
     - A metal-only mode: spares left out of the register comparison, the
       logic mapped onto spare masters, edits that only use spares (dont_touch
       cleared on the spare and its tie net), no fill or repair step, and a
       stage that fails on any added, removed, moved or resized cell. The
       integration notes name the tie nets.
     - The ECO configuration's frozen check with the base layers kept, and
       its goals of 0 cells added, removed, moved and resized.
   * - Rewiring a changed register's D pin marks the register as changed, and
       the stage then destroys and reroutes every net on it, its clock leaf,
       scan enable and scan-in included. The rerouted leaf moves every sink's
       arrival, among them slot buffer registers that launch into the SRAMs,
       with hold at FF at +7.0 ps and no hold buffer allowed. The clock tree
       freeze compares cells and sinks, so nothing flags it.
     - medium
     - Only nets whose connections change are routed again, and no clock,
       scan enable or scan-in net unless its connections change. A spare
       drives the register's existing data net. The bound on rerouted nets
       comes from the stage's own count.
     - The ECO configuration's ``nets_rerouted`` goal, the stage's own
       comparison of every net's wires, and hold at FF on the ECO layout.

The reviewer also noted that in a clean ``make signoff`` the ECO stage runs before
sign-off has extracted the 1.2 layout, so the stage judges timing with the flow's own
extraction, and any correction of it belongs in the ECO stage's script. The gate can sit in
the register file, where spares lie within about 15 um, rather than at the slot buffer.

Release 1.4
===========

Release 1.4 is a new layout of the release 1.3 function with finer clock gating, for
full-load power. Its plan was given, with the requirements and the released project, to one
reviewer who had no part in it. The findings were checked against the project's files and the
plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A new gate can hold a register out of its synchronous reset. A STATUS
       gate enabled by an event or a clear, registered a cycle ahead, starts a
       reset closed from a random state and stays closed once its enable
       register has reset, so STATUS keeps random bits. An invariant proved in
       reachable states from reset would not see it.
     - serious
     - Every new enable includes its unit's reset or clear. An enable
       registered ahead takes its reset term one stage earlier, and the reset's
       minimum length is checked against that stage. The RTL proof starts from
       any state and runs through reset cycles.
     - The locked testbench's reset runs from a random start state;
       ``make rtl-equiv`` and its twin whose enable leaves out the reset.
   * - Every register cannot be matched by name once a late enable is
       registered a cycle ahead, as the halfbands' ``presum_load``,
       ``product_load`` and ``acc_load`` are. The new enable flop has no 1.3
       counterpart, so the proof fails a correct design, or leaves the flop
       free and is refuted or undecided.
     - serious
     - Every 1.3 register is matched by name. The enable registers that only
       1.4 has are listed, and each is proved equal to its decode of the
       matched state within the same inductive invariant.
     - ``make rtl-equiv`` and its twin with one wrong early decode.
   * - Inferred gates may never appear, or never shift. The synthesis script
       keeps every register with its enable, under which inference may gate
       nothing, and no option names the gate's test pin. A group gated with its
       test enable low never shifts, and the scan shift run fails on its chain.
     - medium
     - New gates go through the clock gate wrapper, with the test enable on
       ``scan_en``. Inference only if a synthesis trial before any RTL change
       shows that it gates kept registers with the test enable on ``scan_en``.
     - The scan shift run, and its twin with one new gate's test enable tied
       low.
   * - A new gate above an SRAM's own gate breaks the SRAM clock lead. The tap
       walk of the clock script moves the SRAM gate up through buffers only and
       stops at any other cell, so the SRAM clock no longer leads its launching
       registers and its inputs need hold buffers again (466 in release 1.1,
       82 in 1.2).
     - medium
     - No new gate above an SRAM's own gate, unless the tap walk is first
       extended through it. The SRAM-input hold buffer count goes into the run
       record's before-and-after table.
     - The release run's hold buffer counts and hold at FF.

Release 1.5
===========

Release 1.5 signs off the release 1.4 function at a second speed grade, 1.2288 GHz
(813.8 ps), from the same layout and GDS as the 1.0625 GHz grade. Its plan was given, with
the requirements, the new grade's limits and the released project, to one reviewer who had
no part in it. The findings were checked against the project's files and the plan was
corrected.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The new configuration would time and simulate at 941 ps. The modes and
       the power workload stood in the shared sign-off file with a functional
       SDC at 941 ps, and sign-off gives the testbench the period of the design
       file's first clock. A second ``func`` mode is refused, so the timing of
       release 1.4 against the new grade would read +29.4 ps with no failing
       path, and the bench, mutants and power workload would run at 941 ps.
       ``signoff validate`` runs nothing and would not show it.
     - serious
     - Each grade has its own design file (``design_fast.json``, written from
       ``design.json`` with only the clock changed), its own functional SDC
       and its own modes. The project's scripts that held 941 ps (the views
       check, the four-state reset run, the power runs) take the grade's
       period.
     - ``signoff run signoff/ddc_fast.toml --early`` in CI and on the release
       1.4 layout; the read-first timing (run 035, 1,996 failing endpoints at
       813.8 ps); the release run of both configurations; the grade design
       check and its failing case in CI.
   * - The shared scan budget binds at 46% of the new period. The shared file
       gave the scan ports and ``test_mode`` 0.376 ns in functional mode, which
       is the first entry that matches in the new configuration, while the
       constraints give 40% of the period (325.5 ps), so the SDC check fails,
       and an entry in the grade's own file comes later and cannot bind.
     - medium
     - Budgets in the shared file are shares of the period (40% each way for
       the scan ports and ``test_mode``, in both modes), and the constraints
       state every ``clk_dsp`` budget as a share too.
     - The SDC check of both configurations, early and in the release run.
   * - A proof of moved registers cannot close. Agreement at a unit's outputs
       is not inductive: a CIC integrator split into halves with a carry flop
       can start from halves that encode a wrong value, keep equal outputs
       through any number of idle cycles, and differ after R valid samples
       and a comb load.
     - medium
     - Each moved or added register is listed with its value as a function of
       the release 1.4 registers and its cycle offset, and the relation is
       proved inside the same induction, as for added enable registers. Where
       none can be written, the proof names its engine and time limit.
     - No RTL change was needed (run 035: the flow's Vt swap and sizing close
       every class), so no register moved and no relation was written. The
       RTL is release 1.4's.
   * - The new grade's power ratios are optimistic. The locked workload and
       partial runs drive valid on 49,152 of 53,125 cycles, so at 813.8 ps
       they load the block above the 983.04 MS/s link (80% duty), and since
       full load is the divisor the ratios are lower bounds.
     - medium
     - The run record gives the ratios as measured and an estimate at 80%
       duty that scales the power above idle of the full and partial runs by
       0.80/0.925, judged against 15% and 35%, both marked as estimates.
     - ``make power-ratio-fast`` and the release 1.5 run record.
   * - If the new grade could not be closed, ``make signoff RELEASE=1`` with
       ``--release`` on both configurations would fail the 1.0625 GHz grade
       too.
     - minor
     - In that case ``--release`` stays on ``signoff/ddc.toml``, the new
       grade's configuration runs without it, and its misses stand in
       ``signoff/pending`` with their figures.
     - Not needed: both grades closed, and the release run gives both
       configurations ``--release``.
   * - The plan asked for the clock pin slew at TT as an own check. Sign-off's
       clocks check already holds it at 60 ps on this kit, and the constraints
       set no clock-path slew limit, so an own copy would duplicate a sign-off
       check.
     - minor
     - Sign-off's ``clock_slew_ps`` is reported, and no own check is written.
     - Sign-off's clocks check in both configurations.

Release 1.6
===========

Release 1.6 adds ``ddc_wide``, the derivative with one ``fakeram_256x128`` per carrier in
place of two ``fakeram_256x64``, with the base design's outline, pins and port behavior,
signed off with its own locked limits beside the base design. Its plan was given, with the
requirements, the new limits and the released project, to one reviewer who had no part in it.
The reviewer worked the cases by reading and with a small cycle model of the base design's read
side. The findings were checked against the project's files and the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Two beats per read do not fit the four-entry FIFO. One carrier,
       TREADY high, a nine-pair slot released at r: the base design reads a
       pair every cycle and TVALID is high from r + 3 to r + 11. Reading
       128-bit words with room counted in beats reads at r and r + 1, finds
       no room for two beats until r + 4, and TVALID falls in r + 7.
     - serious
     - The base design's read schedule, room rule and FIFO stay. A read of a
       word's first pair reads the SRAM, its second pair goes into a 64-bit
       register, and the read of that pair takes it from there.
     - The port comparison (``make port-compare``), whose directed set has
       nine-pair slots with TREADY high; the locked bench on the derivative.
   * - A drain counted in words moves releases and LATE. A four-pair slot
       released at r, TREADY high, the next release point at r + 2: the base
       design reads at r to r + 3, so ``read_drained`` is false at r + 2, LATE
       is set and the release falls at r + 4. A read side that counts words
       has read both words by r + 2 and releases there.
     - serious
     - The base design's read counter in pairs and ``read_drained`` time the
       releases and LATE.
     - The port comparison's case of a release point two cycles after a
       four-pair slot's release; the derivative's planted faults.
   * - The port's worst case was understated. A slot with an odd number of
       pairs whose last read falls in the decision cycle r - 1 is followed by
       the next slot's first read at r, two SRAM reads in a row, so a write
       wanted at r - 1 waits until r + 1.
     - minor
     - The worst case is two reads in a row and a two-cycle wait, inside the
       16 cycles between pairs; a read of a word whose write still waits
       takes the write's data.
     - The port comparison's odd-slot cases, which reach the waiting write and
       the read of its word; the planted fault that drops that read's bypass.
   * - CI left the derivative's new RTL out of mutants and coverage, and "near
       20 minutes" was not derived with a second synthesis, placement and
       mutant run.
     - medium
     - CI runs the derivative's coverage and mutants too, the two designs'
       runs side by side, and the CI time is measured.
     - CI and the README's CI time: 18.7 minutes at commit c529df8, beside a
       sign-off run.
   * - The fix of the router's output port reading conflicts with the base
       design's byte-identical DEF: the flow's timing setup feeds every stage
       of the base design, and the repair works from the router's slack.
     - medium
     - The cause is found and recorded first; a fix in the flow's timing setup
       applies in the derivative's build only, and the base design keeps its
       released settings and DEF until its next layout.
     - The base DEF of the release run (run 045), byte-identical to run 040's; the
       run record.
   * - The power goal had lost its basis: 27.56 mW is the standard-cell
       figure of ``make power-ratio``, while sign-off's ``power_mw`` for the
       same layout is 41.57 mW.
     - minor
     - The goal reads as full-load standard-cell power measured as in
       release 1.5.
     - ``make power-ratio`` on the derivative.
   * - The pins would move. The base design places its pins with the pin
       placer by the netlist's connectivity, so the derivative's netlist gives
       other places and the LEF comparison fails.
     - medium
     - The derivative's pins are placed from a table of the base design's pins,
       written from its released layout by a committed script that the table
       names.
     - The LEF comparison and its twin with a moved pin.
   * - The last-pair read may be unreachable by the locked bench, and an extra
       bench does not count at a release, so a planted fault for it could not
       be caught by the bench check.
     - medium
     - That fault names the port comparison's directed set as its own test
       (``command``).
     - The derivative's planted faults. The locked bench's 12 runs never read
       a waiting write's word; the directed set does it four times.

Checked and found sound by the reviewer: both SRAM views have the same clock energy (1.345 pJ
an edge), leakage (128.9 uW) and access time (218 ps), and a 256x128 clocked every cycle draws
about 2.99 mW, so 3.0 mW per macro bounds it; the macro area is unchanged (4 x 1,375.94 = 8 x
687.97 um2); two 84 um macros with halos take about 170 um of the 206.0 um core, with carriers 0
and 3 fully level with their macros and carriers 1 and 2 within about 33 um; the SRAM outputs
have +387.9 ps of setup for a beat multiplexer and the bypass; writes come at most once in 16
cycles; the new limits equal the base design's apart from the SRAM power; the lock rule and the
order of the first landing.

Noted and left to the designers: the shared sign-off settings file named the base design's
files and macro, and included files cannot override each other, so it was split
(``signoff/ddc_base.toml``); the flow's make include shared the synthesis folder and put every
RTL and SDC file into the base design's stamps, so each design now has its own; own checks and
tool scripts named ``fakeram_256x64``, and the kit's memory model ORs writes, so they take the
design's macro and the project's models in ``tb/cells``; the documents say where the
derivative departs from the base design's memories; each release run gains a second layout
and a third configuration.

Release 1.7
===========

Release 1.7 adds ``ddc_landscape``, release 1.5's design laid out in a landscape slot of die
200.988 x 127.17 um with its SRAMs in a north and a south row, signed off with its own locked
limits beside the base design and ``ddc_wide``. Its plan was given, with the requirements, the
new limits and the released project, to one reviewer who had no part in it. The findings were
checked against the project's files and the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Two makes would share one synthesis folder. Reusing the base design's
       netlist points the derivative's make at ``build/synth/ddc.v``, whose
       stamp each make recomputes from its own file lists, so in a clean build
       both layouts would run synthesis into one folder, and a 941 ps
       constraint would overwrite the 813.8 ps netlist. The base design's
       constraint filter would also let the derivative's constraint file into
       every base stamp.
     - serious
     - The derivative is synthesized from the base design's file list at
       941 ps into ``build/synth_landscape``, with its own constraint file,
       which the base design's filter leaves out.
     - The release run's base and ``ddc_wide`` DEFs against runs 040 and 045;
       ``make layouts`` from an empty build folder.
   * - The derivative's power and Vt would go unmeasured: the plan listed only
       the equivalence proof, scan shift and the reset run on its layout, and
       ``ddc_wide`` at 941 ps read 9.0% SLVT and 26.84 mW against the base
       design's 13.9% and 27.56 mW, so the base design's figures cannot stand
       for it.
     - serious
     - The derivative's own checks include the Vt mix, the power ratios and
       the three power reports, with their twins.
     - ``make FLOW_BLOCK=ddc_landscape vt-mix power-ratio`` and the release
       run.
   * - No spare cells would reach the middle band. The spare script places
       its grid west of the westmost SRAM and down the east band, and the
       floorplan check forbids spares between the halos, which leaves 30
       clusters and a middle band point 57.2 um from a cluster against
       32.6 um in the base design.
     - medium
     - A block may give its own spare grid; the derivative's covers the
       middle band and the pairs' channels too, and its floorplan check
       allows spares there. The base design's and ``ddc_wide``'s spare sets
       stay as released.
     - ``make FLOW_BLOCK=ddc_landscape spare-check`` and its twin, which drops
       the clusters between the SRAMs and fails at 57.1 um; the base DEF
       against run 040.
   * - The two-corner form of the output delay correction was asked for in the
       derivative's layout stages, but at 941 ps sign-off reads the outputs
       with far more slack than the router's extra 36 ps, and one value per
       side cannot serve both corners.
     - medium
     - The derivative keeps the router's reading, as ``ddc_wide`` does, and the
       run record gives the gap on its outputs.
     - The derivative's path class report against sign-off.
   * - CI was at its limit (18.7 minutes against the 20 minute aim), and a
       third chain through floorplan, grid, placement, equivalence, early
       sign-off and the floorplan check would compete under ``-j6``.
     - medium
     - The first landing measures CI with the derivative; if it runs over, CI
       shares the rest.
     - CI and the README's CI time.
   * - Carriers 1 and 2's stripes are only partly level with their rows
       (carrier 1's overlaps the north row by 12.5 um).
     - minor
     - The plan says partly level.
     - The floorplan stage's report: 12.46 and 12.37 um.
   * - In R0 and MY the south row's read data pins would sit 1 to 19 um above
       the core's south edge, 25 to 43 um from the FIFO heads in the middle
       band.
     - minor
     - The south row's pairs are flipped north-south (R180 and MX), so their
       read data pins face the middle band.
     - The derivative's floorplan check, which holds each SRAM's read data end
       to the middle band; the SRAM read paths in sign-off.

Checked and found sound by the reviewer: the die (25,559.64 um2, inside the goal and 8.67%
under the base design's 27,985.67 um2), the margins (exactly 40 sites and 8 rows), the core
(3,642 sites by 455 rows, 1.6009:1), the starting utilization (about 60%, cells on about 53%
of the free area under the placement density of 0.62), the fit of the rows (north row at core
y 79.65 to 121.65 um, south row 1.08 to 43.08 um, 36.6 um between them, each row 102.88 um
wide, leaving a 92.8 um west part), the link fan-out (46.1 um against 77.3 um), the clock
(195 to 236 um to the farthest SRAM clock pins against about 190 um), the limits file
(identical to the base design's apart from the die area), the grid over the macros (M5 straps
every 2.7 um crossing the 16.6 um M4 supply bars in either orientation), the pins (103 north
pins need 19.8 um, 70 AXI pins 13.4 um of the 36.6 um east window, link pins within 20 um of
mid-height), and the known-risk paths and scan stitching, which do not depend on the outline.
