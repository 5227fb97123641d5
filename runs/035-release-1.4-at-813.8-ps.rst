=======================================
Run 035: release 1.4 timed at 813.8 ps
=======================================

Before any change for the 1.2288 GHz grade, we timed the release 1.4 layout (run 033's
build, the same DEF as the release run 034) against the new grade's limits. Sign-off's
timing group ran with ``signoff/ddc_fast.toml`` at commit 7edde5c, both modes at SS, TT and
FF, in an output folder of its own::

    FAIL  slack        35 of 36 items passed, 308 s
            fail setup/func/SS: -0.097752 ns (at least 0), g_carrier[2].u_carrier.u_cic.integrator3_i[0]$_DFF_P_/QN
            to g_carrier[2].u_carrier.u_cic.integrator4_i[27]$_DFF_P_/D; 1996 of 23765 endpoints miss, by 118.1 ns in all

Only functional setup at SS fails. Hold is the same as in release 1.4 (+6.9 ps at FF, +21.5 ps
at SS), since no budget that hold reads depends on the period, and shift mode keeps its
100 MHz clock. Shift setup reads +3.24 ns (+4.08 ns in release 1.4) because every port now
has its share of the 10 ns tester period in shift mode, 6.5 ns on the link inputs, where the
released constraints kept the functional 612 ps there. The early runs of both configurations passed on the release 1.4 placed layout
(``sdc`` 21 of 21, ``constrained`` 19 of 19, ``exceptions`` 3 of 3 each), so the grade's
constraints are read as written.

Failing endpoints by path class
===============================

``make path-classes`` (``flow/lib/path_classes.tcl``) read that run's SS libraries, netlist
and parasitics with ``constraints/ddc_fast_func.sdc`` in the router, with its timer set to
read like sign-off's (``tools/timing.tcl``), and found 1,997 failing endpoints. They are
sign-off's 1,996, each within 0.2 ps of sign-off's slack, and one more: ``scan_out[3]`` in
functional mode, which the router reads at -7.1 ps and sign-off at +25.3 ps. Each endpoint
is counted once, in the class of its worst path, so an endpoint that a port also reaches is
counted with its internal path. Depth is the number of cells on the worst path, the cell
share counts the launching register's clock-to-output, skew is the capture clock arrival
less the launch with the reconvergence credit, SLVT is the cells of the worst path that are
SLVT already, and SL/R is the cell delay of that path with every cell at SLVT against every
cell at RVT, timed again at SS. The SRAM and input port rows give the worst slack of their
paths, whose endpoints are counted elsewhere or do not fail.

============================ ====== ======== ======== ======= ====== ========= ======= ======
 Class                        Ends   WNS ps   TNS ns   Depth   Cell   Skew ps   SLVT    SL/R
============================ ====== ======== ======== ======= ====== ========= ======= ======
 pclk to clk_dsp held words   334    -89.3    -21.49   19      98%    -         7/19    0.68
 clock gate enables           8      -80.9    -0.34    12      98%    -94.7     3/12    0.62
 link sample to mixers        93     -97.2    -6.32    21      99%    -22.4     10/21   0.68
 NCO accumulators             16     -94.8    -0.78    22      99%    -34.0     7/22    0.60
 CIC integrators              193    -97.7    -11.19   21      100%   -7.5      5/21    0.60
 CIC combs and output         119    -96.8    -8.07    20      100%   -6.7      9/20    0.60
 mixer products               113    -96.0    -6.45    24      99%    -2.8      6/24    0.66
 halfband adders              749    -97.4    -46.63   24      100%   -17.0     18/24   0.68
 rounding and saturation      91     -90.6    -4.36    18      100%   -13.2     5/18    0.59
 slot buffer and arbiter      196    -90.4    -8.68    14      97%    -17.4     7/14    0.69
 register file and status     15     -21.6    -0.13    18      100%   -40.5     8/18    0.61
 sine table and others        69     -88.2    -3.71    17      99%    -30.8     4/17    0.73
 SRAM inputs                  0      +162.5   0.00     -       -      -         -       -
 SRAM outputs                 0      +369.3   0.00     -       -      -         -       -
 input ports                  0      -17.7    0.00     -       -      -         -       -
 output ports                 1      -7.1     -0.01    3       95%    -36.6     0/3     0.60
============================ ====== ======== ======== ======= ====== ========= ======= ======

The held words are the configuration writes from the bridge, bounded by one ``clk_dsp``
period without clock latency, so they lose the whole 127 ps of the shorter period. The
clock gate enable class is the output arbiter's port gate, whose clock leaves the tree 95 ps
before the register that launches its enable. The input port row is ``m_axis_tready`` into
the arbiter's skid stage, counted with the arbiter because its endpoints' worst paths are
internal. The output port row is the router's reading of ``scan_out[3]`` alone. The table is in ``runs/035-path-classes-1.4.tsv``.

What wins it back
=================

Every internal class loses 97% or more of its path to cells, and wire is 2 to 24 ps. The worst
paths are 12 to 24 cells deep and hold 3 to 18 SLVT cells, and at SS an SLVT cell takes 0.59
to 0.73 of its RVT twin's delay on the same path. The worst miss is 98 ps against 820 to 850
ps of cell delay, or 12%, so moving the RVT and LVT cells of the failing paths to SLVT wins
every class back with room, without new stages.

============================ ======================================================================
 Class                        First lever, and the next one
============================ ======================================================================
 held words                   SLVT and sizing on the write decode; the bridge placed by the registers
 clock gate enables           SLVT on the decode; the gate's early clock (95 ps) is the cost of
                              sitting above its registers, and a registered enable is the RTL fix
 link sample to mixers        SLVT on the products; the fan-out registers stay by the west pins
 NCO and CIC loops            SLVT on the adders; a carry split (a new stage) only if SLVT is short
 mixer, halfband, rounding    SLVT and sizing on the multiplier and adder trees
 slot buffer and arbiter      SLVT and sizing; placement of the arbiter by the east pins
 SRAM and port paths          none needed
============================ ======================================================================

So the layout is built against 813.8 ps from its first run with the flow as it stands, whose
repair swaps to SLVT by slack and sizes, and RTL changes wait for a class that this does not
close.
