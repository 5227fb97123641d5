=============
Design review
=============

The plan was given, with the requirements alone, to reviewers who had no part
in it. Each hunted one kind of failure across the whole design: ordinary
operation, limits and mode changes, and budgets. They worked concrete cases
through the plan and recomputed its budgets. The faults below were checked
against the plan and the ASAP7 files, and the plan was corrected before any
RTL was written. Each serious finding is covered by a testbench run or a flow
run, named in the last column.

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
       short or stretches it).
   * - The throughput figure could not fail. Output samples over accepted
       samples times 983.04 gives 491.52 for any design that loses nothing.
     - serious
     - ``output_msps`` counts samples handed over between two release points
       at least 32,768 cycles apart, over the simulated time, and the run
       fails on OVERFLOW, LATE or MISSED.
     - ``workload`` and its FIGURE line. ``throttle`` shows a lower figure
       with TREADY held below the rate.
   * - The release latency did not fit 5 cycles. The strobe's port and copy
       registers started the count 3 cycles late, and separate capture, FIFO,
       skid and port registers put TVALID at r + 5.
     - serious
     - The release point is exactly strobe + offset + k x SLOT_PERIOD. SRAM
       data goes straight into the FIFO entry, and the port register is the
       skid buffer's main stage, so TVALID is high in r + 3.
     - ``release`` checks the first beat of every slot released with TREADY
       high and the port idle against r + 3 and the 5-cycle bound.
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
   * - Disabling a carrier in mid-slot stopped its SRAM clock, so TVALID fell
       before TLAST and the arbiter hung. A quick re-enable cleared the read
       pointer of a slot still being sent.
     - serious
     - A released slot keeps its read side, SRAM clock and grant until TLAST.
       The enable clear leaves the read side alone until then.
     - ``enable``: disable, and disable then enable, at the first, a middle
       and the last beat, with and without backpressure.
   * - The APB slave could complete a transfer while its own reset was still
       being released, and a bridge that waited for SETUP hung.
     - serious
     - PREADY comes from a flop held low during the pclk reset copy, and the
       bridge starts from SETUP or ACCESS.
     - ``registers`` and ``resets``: accesses in each of the first pclk
       cycles after presetn rises, with reads checked.
   * - Five carriers do not fit. Ten SRAMs in two columns need 210 um of an
       outline about 196 um tall.
     - serious if 5 is chosen
     - The column check is N x 42 um plus halos, and 5 carriers would need a
       new, reviewed SRAM arrangement.
     - Four carriers are kept. The floorplan check in CI holds macro fit,
       orientation and pin sides.
   * - The carrier count was judged on synthesis cells, though every SRAM
       input needs 50 ps of hold, which could cost about five buffers each.
     - serious when the counts straddle 50,000
     - The count is an estimated placed count, and the SRAM clocks are tapped
       about 30 ps early.
     - The first synthesis gave 51,745 cells at four carriers and 64,729 at
       five, and run 006 placed 56,724 cells. Hold at FF is +11.2 ps in
       sign-off, with about 1,960 hold buffers in all: 568 at the clock tree
       stage, 1,146 at global route and 249 after routing (run 006).
   * - The SRAMs draw about twice the power that the grid assumes, because a
       free-running SRAM clock costs about 2.9 mW per macro.
     - minor
     - Each SRAM's clock is gated on its own accesses.
     - The sign-off power and IR checks, and the power report with macro
       power listed.
