=========================
Riverview DDC: the plan
=========================

The DDC is the carrier-aggregation sample demultiplexer of the modem. It takes
the wideband I/Q stream of one RFIC link, moves each component carrier to zero
frequency, decimates it to its output rate, and holds its samples until that
carrier's release point in the frame, when they leave as one slot on an
AXI4-Stream port. It is one flat ASAP7 hard macro, top module and sign-off
level both named ``ddc``. The modem places two instances of the same GDS, one
for each link, so nothing in the layout depends on the instance.

This document is the specification. The ports and registers, and everything
that can be seen at them, are given in Riverview DDC: ports and registers.
The bit-exact reference model in Python follows this document, and where the
two disagree this document wins.

Sizes
=====

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Notes
   * - ``NUM_CARRIERS``
     - 4
     - Full load is four carriers decimating by 8, so 3 cannot carry it.
       The first synthesis gave 51,745 cells at four carriers and 64,729 at
       five, about 56,900 and 71,200 once placed, so four is the nearer to
       50,000. Five would also need ten SRAMs, which do not fit two columns
       of the outline.
   * - clk_dsp
     - 941 ps (1.0625 GHz) or 813.8 ps (1.2288 GHz), by speed grade
     - SS, 0.63 V, 100 C, 5% OCV
   * - pclk
     - 10 ns
     - asynchronous to clk_dsp
   * - Link sample rate
     - 983.04 MS/s average
     - 92.5% of clk_dsp cycles; valid cycles may come back to back
   * - SRAMs
     - 8 x ``fakeram_256x64``
     - two per carrier, 16.72 x 42.0 um each

Data path
=========

Each carrier is a chain of units, all in the clk_dsp domain. Samples move
through the chain with a valid flag, and every register of a stage is loaded
exactly once for each sample of that stage, so the arithmetic below is stated
on sample sequences and is independent of cycle timing. Sample index n counts
the carrier's input samples from 0, starting with the first valid link sample
accepted after the carrier's enable clear. All state starts at zero.

Link sample
-----------

``link_data[23:12]`` is I and ``link_data[11:0]`` is Q, both 12-bit two's
complement. A carrier takes the sample when ``link_valid`` is high and the
carrier is enabled and not clearing. A disabled carrier's copy of the sample
register is not loaded, so its multipliers see no toggling.

NCO and quarter-wave table
--------------------------

The phase accumulator is 32 bits wide. Sample n is mixed with phase
``phi[n]``, where ``phi[0] = 0`` and ``phi[n+1] = (phi[n] + F) mod 2**32``, F
being NCO_FREQ. The table index is ``p = phi[31:22]`` (10 bits), quadrant
``q = p[9:8]`` and ``k = p[7:0]``. The table holds 256 entries of 12 bits:

``T[k] = round(2047 * sin(2 * pi * (k + 0.5) / 1024))``, rounded to the nearest
integer (no entry is exactly half way).

Sine S and cosine C are then:

====== ============ ============
 q      S            C
====== ============ ============
 0      T[k]         T[255-k]
 1      T[255-k]     -T[k]
 2      -T[k]        -T[255-k]
 3      -T[255-k]    T[k]
====== ============ ============

The half-entry offset makes the four quadrants exact mirror images, so no
entry for 90 degrees is needed and both outputs lie in -2047 to 2047.

A write of NCO_FREQ takes effect on the phase step after the write is
performed in the clk_dsp domain, so the phase of the sample after the first
one taken with the new value is the first to change. The phase is continuous across the change.
The testbench changes NCO_FREQ only while ``link_valid`` is low, so that the
first sample to use the new step is known.

Mixer
-----

The mixer multiplies by exp(-j phi), which moves a carrier at +F/2**32 of the
sample rate to zero:

| ``Im = floor((I*C + Q*S + 128) / 256)``
| ``Qm = floor((Q*C - I*S + 128) / 256)``

This is rounding half up from 24 to 16 bits. The sums lie within
+-8,384,512, so Im and Qm always fit 16 bits and no saturation is needed.

CIC decimator
-------------

Order 4, differential delay 1, rate change R = 2, 4 or 8 from DECIM. The four
integrators are 28 bits wide and wrap modulo 2**28. All four are loaded
together on each sample, each from the old value of the one before:

| ``I1[n] = I1[n-1] + u[n]``
| ``I2[n] = I2[n-1] + I1[n-1]``
| ``I3[n] = I3[n-1] + I2[n-1]``
| ``I4[n] = I4[n-1] + I3[n-1]``

with u the mixer output and every value at n = -1 equal to zero. The
decimated sequence is ``w[m] = I4[m*R + R - 1]``. The four combs then form
``c1[m] = w[m] - w[m-1]`` and ``ck[m] = c(k-1)[m] - c(k-1)[m-1]`` for k = 2 to
4, again modulo 2**28 and with w[-1] and the combs' earlier values zero. The
hardware may pipeline the combs over several cycles, but it must give this
sequence. The gain R**4 is taken out by an arithmetic shift that keeps two
fraction bits:

``v[m] = floor(c4[m] / 2**(4*log2(R) - 2))``, an 18-bit value.

c4 is read as a signed 28-bit number. v always lies in -2**17 to 2**17 - 1.

Halfband filters
----------------

HB1 has 11 taps and HB2 has 23, both halfband designs with 18-bit
coefficients scaled by 2**17. Taps at an even distance from the centre are
zero, apart from the centre tap itself, which is 0.5 (65536). The others are
symmetric:

====== ============ ============
 Tap    HB1          HB2
====== ============ ============
 c      65536        65536
 c+-1   39113        41650
 c+-3   -7618        -12645
 c+-5   1273         6370
 c+-7                -3446
 c+-9                1784
 c+-11               -945
====== ============ ============

In each filter, the coefficients other than the centre sum to 65536, so the
gain at zero frequency is exactly 1. HB1 passes 0 to 0.1 of its input rate
within 0.01 dB and stops 0.4 to 0.5 by 62 dB. HB2 passes 0 to 0.2 within
0.1 dB and stops 0.3 to 0.5 by 39 dB. Because a halfband's response mirrors
about a quarter of its input rate, only the passband is fitted: the
coefficients are an equal-ripple fit there, quantized with the rounding error
put on the tap next to the centre. ``model/gen_halfband.py`` designs them, and
its ``--check`` holds the model and the RTL to the design. With 23 taps, the
39 dB of HB2 is what a transition band of 0.1 of the rate allows.

With x the filter's input sequence (x[j] = 0 for j < 0) and h[0..L-1] the
taps, a filter forms an output for each odd input index n = 1, 3, 5 and so on:

``A[n] = sum over j of h[j] * x[n - j]``

HB1 takes v and gives ``y1 = floor((A + 2**16) / 2**17)``. HB2 takes y1 and
passes its sum A2 at full precision to the rounding stage. No clip is needed
in HB1. The mixer output is at most 2048 x sqrt(2) x 2047 / 256, about 23,166,
in magnitude, because sine and cosine come from one angle, so v stays within
+-92,668, and the HB1 taps add up to 1.2325 in magnitude, which keeps y1 within
+-114,212, well inside 18 bits. We use one multiplier per component per
filter, with the symmetric pairs added first. HB1 has at least four cycles
for each output and three products. HB2 has at least eight and six products.

Rounding and saturation
-----------------------

A2 carries 19 fraction bits (two from the CIC and 17 from the coefficients).
The output is ``sat16(round_half_even(A2 / 2**19))``, where sat16 clips to
-32768 and 32767. Half-even means that a value exactly half way goes to the
even integer.

A clip sets the carrier's SATURATED bit when the slot buffer takes the sample
(from release 1.1). From release 1.3 the slot buffer's saturation event is
masked by its overflow event of the same cycle, so the clipped second sample
of a pair that OVERFLOW drops sets OVERFLOW alone. The pair's first sample
was taken earlier and still counts. The mask adds no register and keeps the
2-cycle set.

Rates
-----

============== =============== =================== ===================
 DECIM          CIC R           Total decimation    Output rate
============== =============== =================== ===================
 0              2               8                   122.88 MS/s
 1              4               16                  61.44 MS/s
 2              8               32                  30.72 MS/s
============== =============== =================== ===================

The first output sample after an enable is the HB2 output for its input
index 1, which is formed when link sample 4R - 1 is taken and depends on
samples 0 to 4R - 4. The output sequence is
taken from the start, with no samples skipped for filter settling. The front
end has a fixed latency of 24 cycles from a sample at the carrier's input
register to its output sample at the slot buffer, or 25 from the link pin,
whatever the decimation and the gaps between valid cycles.

Buffers and release
===================

Pairing and banks
-----------------

Each output sample is a 32-bit word with I in bits 15:0 and Q in bits 31:16.
The slot buffer pairs two samples into one 64-bit SRAM word, the earlier in
bits 31:0. Each carrier owns two ``fakeram_256x64`` banks. One is written
while the other is read, so a bank holds a slot of up to 256 words (512
samples), and the carrier holds 1,024 samples. An SRAM is clocked only in a
cycle that accesses it, through its own clock gate, because a free-running
SRAM clock costs about 2.9 mW per macro in its Liberty view.

Release points
--------------

``frame_strobe`` is a one-cycle pulse. Let s be the cycle in which it is high
at the pin, and O and P the carrier's RELEASE_OFFSET and SLOT_PERIOD, taken at
that strobe. The carrier's release points are

``r[k] = s + O + k * P`` for k = 0, 1, 2 and so on,

until the next strobe starts a new sequence. O is at least 4, P is at least
1,024 and O is below P. The registers refuse a value that breaks these
rules, so a strobe on the slot grid never cancels a release point of the old
sequence.

O and P are taken as a pair. A write of RELEASE_OFFSET is held, and the next
write of SLOT_PERIOD makes the held offset and the new period the carrier's
pair together, so a strobe that comes between the two writes still takes the
old pair, never a mixture. That SLOT_PERIOD write is refused if the held
offset is not below the new period. Software therefore writes RELEASE_OFFSET
first and SLOT_PERIOD second, and a change of the period alone is one write.
The pair is taken in cycle s + 2, when the strobe reaches the carrier's copy
register, so a pair made in that cycle or later waits for the next strobe.

The minimum period follows from the whole-slot arbiter. With TREADY high, a
carrier's slot can wait behind the three other carriers' slots, at most
3 x 256 beats, and then takes its own words, at most 64 at P = 1,024 and
decimation 8. That is at most 840 cycles with the read pipeline, so every
slot has left before its carrier's next release point, and no release is
deferred while TREADY is high.

A strobe in cycle s' cancels the release points of the earlier sequence from
cycle s' + 3 on. Points up to s' + 2 still happen, because by then they have
already been decided. So in normal use, with the strobe period a whole number
of slot periods, the strobe itself does not disturb the slots. A strobe at any
other time stretches or shortens the slot that is being written: that slot
simply runs until the new sequence's first release point at s' + O. If it
fills its bank first, later samples are dropped and counted as OVERFLOW.

Strobes are ignored while a carrier is disabled. After an enable the front
end runs, but its output samples are discarded until the first strobe after
the enable reaches the carrier in s + 2. From the first output sample that
reaches the slot buffer after that cycle, samples are paired and written
into the write bank, and the first release at s + O sends them. So a carrier
that is enabled long before its first strobe neither overflows nor sends old
samples, and after a change of DECIM and period (disable, write, enable) the
first slot already holds samples at the new rate only. A strobe during the 4
clear cycles is accepted. If ENABLE reads 0
at the carrier in r - 1 the point is dropped, and if it first reads 0 in r
the slot is still released.

At a release point the banks swap: the bank just written becomes the slot to
send, and the other bank becomes the write bank, starting at word 0. A sample
that is still waiting for its pair stays in the pairing register and is
written into the new bank. A word belongs to the slot released at r when its
second sample reached the slot buffer in r - 2 or earlier, and a word
completed in r - 1 goes to the new bank. The slot's length is the number of
words written. An empty slot sends nothing, though the banks still swap.

Release latency
---------------

The first read of a slot is issued in its release point r. The SRAM returns
the word in r + 1 straight into the carrier's 4-word output FIFO, the FIFO
head passes the arbiter into the AXI port register at the end of r + 2, and
TVALID is high in r + 3. This holds whenever TREADY is high, no other
carrier's slot is being sent, and the carrier's previous slot has been read
from its bank (otherwise the release is deferred, see Status counts below).
The requirement is at most 5 cycles, so there are two cycles of margin, and
no other register may be put on this path.

The block issues a read in cycle t + 1, while words of the slot are left, if
the FIFO's entries at the start of cycle t and the reads issued in cycles
t - 1 and t are fewer than four together. The arbiter moves the granted
carrier's FIFO head on in every cycle in which the skid register is empty,
into the port register when that is free or being accepted, and into the skid
register otherwise.

Output arbiter
--------------

A slot leaves as one packet: TDEST is the carrier number, TUSER is high on
its first beat and TLAST on its last. The arbiter grants whole slots, round
robin among the carriers that have a released slot with a word at their FIFO
head, starting after the carrier that sent last (carrier 0 first after
reset). The grant passes on once the TLAST word has entered the port
register or the skid register. Beats of different carriers
never interleave. The port register doubles as the main stage of a skid
buffer, so TREADY loads only that buffer's control. TVALID, once high, stays
high with TDATA, TDEST, TUSER and TLAST unchanged until TREADY is high.

Status counts
-------------

Three cases set sticky STATUS bits of the carrier in release 1.0, and four
from release 1.1.

- LATE: a release point comes while a read of the previous slot is still to
  be issued (in r or later). The release is deferred to the cycle after the
  slot's last read is issued, and then happens as above, with r taken as that
  cycle. With TREADY high, the deferred slot's first beat follows the old
  slot's TLAST beat in the next cycle. A second release point that comes
  while one is deferred merges with it and sets LATE again. A release point
  in the cycle in which a deferred release happens joins that release and
  does not set LATE. A new strobe does not cancel a deferred release.
- OVERFLOW: the second sample of a pair arrives while the write bank already
  holds 256 words. Both samples of the pair are dropped. The first sample of
  a pair is always taken into the pairing register, so at SLOT_PERIOD = 512
  times the decimation a full-rate link never overflows, whatever the pairing
  phase at the release.
- MISSED: a strobe cancels the first release point of the previous sequence
  before it happened. A deferred first point counts as having happened.
- SATURATED (from release 1.1): sat16 clips I or Q of a sample that the slot
  buffer takes. Discarded samples do not count, and from release 1.3 neither
  does the second sample of a pair that OVERFLOW drops. The ports and
  registers document gives the exact rule.

If an event sets a bit in the same cycle as a write of 1 clears it, the bit
stays set.

Enable and disable
------------------

Setting ENABLE clears the carrier's front end over 4 cycles with its clock
gates open, takes DECIM, and then accepts samples. If ENABLE first reads 1 at
the carrier in cycle t, DECIM is taken in t, the clear runs in t + 1 to t + 4,
and the first sample taken is the first valid one in t + 5 or later. A
write of 1 while ENABLE is already 1 changes nothing. The clear resets the
state that a sample reads: the NCO accumulator, the integrators, the
decimation phase and comb history, the halfband delay lines (which read as
zero until filled), the pairing register and the write address. The write
bank is not swapped by an enable, so writes after an enable go to the bank
that holds no released slot, while a slot released before the disable is
still being read from the other.
Pipeline registers that nothing reads before a new sample passes are left as
they are.

Clearing ENABLE stops the front end and drops the unreleased bank and the
pairing register. If ENABLE falls in cycle d, a sample valid in d is still
taken into the pipeline but never reaches a bank.
A slot that has already been released keeps its read side, its SRAM clock
and its arbiter grant until its TLAST beat has been accepted. An enable clear
that comes during that time leaves the read side alone. The release sequence
is forgotten at a disable, and the next strobe after the enable starts a new
one.

Registers and the bridge
========================

The per-carrier registers and LINK_CTRL live in the clk_dsp domain. ID and
BRIDGE_STATUS live on the pclk side and answer with no wait state. An APB
access to a clk_dsp register crosses by a toggle handshake. The pclk side
holds address, write data and direction stable and toggles a request. The
clk_dsp side sees the request through a 2-stage synchronizer, performs the
access, holds its read data and an error bit, and toggles an acknowledge,
which comes back through a 2-stage synchronizer on pclk. PREADY follows the
synchronized acknowledge, and PSLVERR is the returned error bit. A bridged
access takes about 5 pclk cycles.

A reset of one side alone must never look like a toggle to the other. The
request flop and the held words on each side are reset only when both resets
are asserted together. The acknowledge flop has no reset at all. It copies
the synchronized request in every cycle, so it follows the request after any
mix of resets without replaying an access. Cleared held words are a read of
address 0x000, which the clk_dsp side refuses, so a request that a joint
reset clears after clk_dsp has left reset arrives as a harmless refused read. While the clk_dsp side is in reset it answers
each request at once with the error bit set and no effect. The pclk side
starts a transfer only when request and acknowledge are equal, so an answer
still in flight after its own reset is absorbed first. PREADY comes from a
flop held low while the pclk side's reset copy is asserted, so an access that
arrives while that reset is still being released waits instead of completing
into logic in reset. The bridge accepts an access whether it first sees the
SETUP or the ACCESS phase.

Clocks, resets and modes
========================

================= ================== ============ =================================
 Clock             func               shift        Uncertainty (hold, setup)
================= ================== ============ =================================
 clk_dsp           941 ps, 813.8 ps   10 ns        8 ps, 28 ps
 pclk              10 ns              10 ns        8 ps, 300 ps
================= ================== ============ =================================

The block comes in two speed grades from one layout and one GDS. The 1.0625 GHz
grade (941 ps) is the first modem's. The 1.2288 GHz grade (813.8 ps, 40 times
30.72 MHz) is for a modem whose baseband PLL has no 1.0625 GHz output. Its link
is the same 983.04 MS/s, so ``link_valid`` is high on 80% of ``clk_dsp``
cycles in place of 92.5%. Nothing else changes between the grades: the
function and every port's cycle behavior, the pins, the register map and ID,
the outline and floorplan, and scan shift at 100 MHz. The sign-off
configuration of each grade names its own clock, functional constraints and
design file (``signoff/ddc.toml`` and ``signoff/ddc_fast.toml``), and the
layout is built against the shorter period.

The clocks are asynchronous in both modes. In ``func`` mode ``scan_en`` and
``test_mode`` are 0. In ``shift`` mode both are 1, and the tester drives both
clocks at 100 MHz. Every flip-flop is a scan flip-flop. ASAP7's scan
flip-flop has no asynchronous reset, so every register is reset
synchronously, and the design has no flop with an asynchronous set or reset.

``dsp_rst_n`` and ``presetn`` are asynchronous at the pins. Each enters its
own domain through a reset synchronizer (3 stages on clk_dsp, 2 on pclk) and
is carried to the units by registered copies, so the reset fan-out is timed
as ordinary data. Each reset also reaches the other domain through a 2-stage
synchronizer, so that the bridge can abandon a transfer whose far side has
gone into reset. Because the synchronizers also delay the assertion, each
reset must be held low for a minimum time:

Both resets must be held low for at least 4 pclk cycles (40 ns), with both
clocks running. The depth of a synchronizer delays a reset but does not
lengthen the low time that it needs. What sets the length is the power-up
case with both resets low. The pclk side must sample ``presetn`` low at three
consecutive edges: two carry it through the synchronizer and the copy, so the
request and held words clear at the next edge, and the copy must then stay
asserted while the acknowledge returns through its own two stages, so that
the bridge is idle when the first access is taken. Three clean edges at any
phase need more than three periods plus setup and hold, which gives four. A
reset of one domain alone needs only one sampled pclk edge (20 ns), and we
keep the one rule of 40 ns for both. On clk_dsp, 40 ns is 42 cycles, far
more than the 3-stage synchronizer, two copy stages and the 4-cycle clear
need.

A reset of one domain alone does the following. ``dsp_rst_n`` disables every
carrier, clears the clk_dsp registers (including LINK_CTRL and STATUS, but not
the synchronizer stages or the bridge's acknowledge, which have no reset), drops
TVALID, drives ``link_resync`` high and makes the bridge answer every access
to a clk_dsp register with PSLVERR. ``link_resync`` rises 6 clk_dsp cycles after
``dsp_rst_n`` falls (3 synchronizer stages, 2 copy stages and its own output
register). ``presetn`` clears the APB slave, holds
PREADY low and leaves the clk_dsp domain running. A transfer in flight at
either reset completes with PSLVERR or is abandoned, and acts at most once.
The APB master is expected to be reset by ``presetn`` too. A master that keeps
presenting an access through ``presetn`` makes a new access of it once the
reset copy ends, and that one acts again.

Timing budgets
--------------

Every ``clk_dsp`` port budget is a share of the period, so both grades keep the
same split between the block and its neighbour. The constraints state the
share and round the delay up to the next picosecond, which is never below the
specification's figure. Budgets count from the mean clock arrival at the
registers.

=========================== ======= ========== ========== ===================
 Interface                   Share   941 ps     813.8 ps   Left in the block
=========================== ======= ========== ========== ===================
 Link in and out (west)      65%     612 ps     529 ps     329 ps, 285 ps
 AXI4-Stream (east)          40%     377 ps     326 ps     564 ps, 488 ps
 ``frame_strobe`` (north)    45%     424 ps     367 ps     517 ps, 447 ps
 Scan ports, ``test_mode``   40%     376.4 ps   325.5 ps   565 ps, 488 ps
 APB (north, pclk)           50%     5.0 ns     5.0 ns     5.0 ns
=========================== ======= ========== ========== ===================

At 941 ps the AXI4-Stream budget rounds up to 377 ps, 1 ps above the 376 ps
that release 1.4 used. In shift mode every port has the same share of the
100 MHz tester period (6.5 ns on the link, 4 ns on the scan ports). The
crossings between the clocks, and the path from each reset pin to its first
synchronizer stage, are bounded by one ``clk_dsp`` period without clock
latency, so that bound shrinks with the grade (941 ps, 813.8 ps). The
uncertainty and the 5% derates are the same in both grades. The SRAM power
for the IR drop check scales with the clock, 1.5 mW at 1.0625 GHz and 1.74 mW
at 1.2288 GHz.

The link repeater's 612 ps at 1.0625 GHz become 529 ps at 1.2288 GHz, so the
modem's route from the PHY must be about 14% faster in the second modem. The
block's side of every port path shrinks by the same 13.5% as the period.

Clock gates
-----------

Every clock gate is the wrapper ``ddc_clock_gate``, one ASAP7 ICG cell whose
test enable is ``scan_en``, so every gate is open in shift. We do not use
synthesis's own gate inference. Under the register policy that we synthesize
with, which keeps every register by name, the synthesis manual says that a
kept register keeps its enable multiplexer and gets no gate, and its options
name the gate cell but not the pin of its test enable. No trial was run, since
the wrapper gives a gate whose test enable and name we know. Each gate's enable is a register or a short
decode of registers and is timed at the gate's own pin. An enable decoded from
a carrier's decimation phase is registered a cycle ahead, as the halfbands'
loads are.

The data path's gates stop every register bank that has no new sample: the
fan-out copy, NCO, mixer and integrators on the carrier's taken sample, the
combs, halfband lines and MAC stages on the decimation phase, the pairing
register, the FIFO entries, and each SRAM's clock on its own accesses. From
release 1.4 the control registers that hold their value for long stretches
have gates too:

============================================ =========================================== ======
 Registers                                    Gate open for                               Flops
============================================ =========================================== ======
 Carrier configuration (CTRL, DECIM,          a write to a carrier register, or reset     320
 NCO_FREQ, offsets, SLOT_PERIOD)
 STATUS of every carrier                      an event, a STATUS write, or reset          16
 Slot buffer period copy (one a carrier)      a taken strobe, or reset                    60
 Slot buffer write counters (one a carrier)   a taken sample, a release, the clear, a     72
                                              disable, or reset
 Slot buffer read counters and FIFO fill      a release, a read request or a read in      104
 (one a carrier)                              flight, or reset
 Output arbiter and skid stage                a push, or reset                            73
 AXI4-Stream port registers and skid flag     a push, a held skid word, TVALID high, or   70
                                              reset
 Bridge read data and error                   an access, or the clk_dsp reset             33
============================================ =========================================== ======

A gate only stops the clock in cycles in which the register would have kept
its value anyway, so no register ever holds a different value because of a
gate. Every register has a synchronous reset or none, so each enable includes
the unit's reset, or the clear and disable where the register is cleared by
them. A gate never sits above an SRAM's own gate, because the SRAM clock is
tapped ahead of its launching registers by walking up the tree through
buffers alone. The registers left without a gate are the ones whose value is
decoded again in every cycle (valid and load flags, SRAM enables, the FIFO
head), counters that run in every cycle of a slot, synchronizers and resets,
and the link port register, which takes the link bus in every cycle.

RTL freeze
==========

The RTL was frozen with the outline, after the first full sign-off, and the
outline has not moved since. Two later RTL changes came from the second
review of the plan (Design review, Second review of the plan): the offset
and period pair with the period floor of 1,024, and the discard of samples
until the first strobe after an enable. They added 60 registers and moved the
standard-cell area by 0.5%, inside the frozen outline. Release 1.4 adds the
control registers' clock gates, with no change to the function, the ports or
the outline.

Floorplan
=========

The outline is a 1.6:1 rectangle, long side north-south, sized for 54%
starting utilization: the core area is the standard-cell area of the scan
netlist plus 8 x 702 um2 of SRAM, divided by 0.54. It was fixed at RTL freeze
from the measured area. The scan netlist had 8,678 um2 of standard cells,
which with 5,618 um2 of SRAM gives 26,474 um2 at 54%. On whole sites
(0.054 um) and rows (0.27 um) that is a core of 128.736 x 206.010 um, and a
die of 133.056 x 210.33 um with a 2.16 um margin.

Each carrier owns a quarter of the core height, a stripe of 51.5 um, and its
two SRAMs sit at the middle of it. A column of four SRAMs takes 168 um of the
206 um, which leaves 9.5 um between SRAMs and 4.75 um to the core edge. The
two columns, the 14 um channel between them and the 6 um east band take the
east 53.4 um of the core width.

================================ ==============================================
 Region                           Contents
================================ ==============================================
 West edge, mid-height            link pins and ``clk_dsp``; link port registers
 Four stripes, carrier 0 north    each flows west to east: fan-out copy, NCO and
                                  table, mixer, CIC, HB1, HB2, rounding
 Two SRAM columns, east third     four SRAMs each, face to face: the west column
                                  mirrored so its pins face east, the east
                                  column with pins facing west, a channel
                                  between them; carrier k's banks are the k-th
                                  SRAM of each column, level with its stripe
 Channel between the columns      pairing, read pipelines, output FIFOs and the
                                  slot arbiter
 East band                        skid buffer and AXI port registers; AXI pins
 North band                       APB pins and slave, bridge, register file,
                                  ``frame_strobe`` and test pins
================================ ==============================================

Signals route on M1 to M7, and M8 and M9 carry only power. Edge pins are on
M4 on the east and west edges and on M5 on the north edge. The grid has M1
and M2 rails, M5 and M6 straps, sparse M7 straps, and M8 and M9 straps, the
M9 straps being the block's supply pins. Static IR drop is at most 2% of the
supply on each rail, with 1.5 mW for each SRAM.

Wide-memory derivative
======================

``ddc_wide`` is the same block for a chip whose memory list has the kit's
``fakeram_256x128`` (16.72 x 84.0 um, pins on M4 along one long edge) and not
the 256x64. It departs from the base design in its memories alone: one
256x128 SRAM per carrier in place of two 256x64. The outline, pins, supply
straps, constraints, ports, registers and ID (0x0DDC0304) are the base
design's, and every port behaves as in the base design in every cycle, so a
chip and its software cannot tell the two apart. It is built and signed off
at 1.0625 GHz only. Its RTL top is still ``ddc``, with the SRAM wrapper and
the slot buffer in ``rtl/wide/`` in place of the base design's, and its
hand-off views are named ``ddc_wide``.

Bank organization
-----------------

Words 0 to 127 of the macro are bank 0 and words 128 to 255 bank 1. A word
holds two pairs, the earlier pair in bits 63:0, so pair n of a bank is in
word n / 2 and a bank still holds 256 pairs (512 samples). The carrier holds
1,024 samples, as before.

Pairing, the write counter and its write cycle, the read counter counted in
pairs, one read request per pair with the FIFO's room rule, the four 64-bit
FIFO entries, ``read_drained``, the release decision and LATE are exactly the
base design's. Only the mapping of the two banks onto the one port is new:

- A read of a word's first pair (even pair number) reads the SRAM, and the
  word's second pair goes into a 64-bit register. The read of the second
  pair, one or more cycles later, takes it from there with no SRAM access.
  The FIFO entry is loaded in the same cycle as in the base design.
- A pair is written in its word in the base design's write cycle, the cycle
  after its second sample. The macro has no write mask, so a word's first
  pair is written in both halves and kept in a register, and the second
  pair's write carries it in bits 63:0. The slot's content in the SRAM at a
  release point is therefore the base design's.

Reading two pairs per access and counting the FIFO's room in beats, or the
drain in words, would be simpler but changes the ports. One carrier, TREADY
high, a nine-pair slot released at r: the base design reads a pair every
cycle and TVALID is high from r + 3 to r + 11, while two beats per read read
in r and r + 1, find no room for two more beats until r + 4, and let TVALID
fall in r + 7. A
four-pair slot released at r with the next release point at r + 2: the base
design is still reading at r + 2, so LATE is set and the release falls at
r + 4, while a drain counted in words would release at r + 2. Both would
change TVALID, TLAST, LATE and the slots' contents.

The shared port
---------------

A read and a write can want the port in the same cycle. The read goes first,
since the slot's first beat must stay at r + 3, and the write waits. Reads of
one slot use the port at most every other cycle, so the worst case is at a
release: a slot with an odd number of pairs whose last read falls in the
decision cycle r - 1 (a first pair, so an SRAM read), then the next slot's
first read in r. A pair completed in r - 2 is due in r - 1 and is written in
r + 1, two cycles late. A carrier's pairs come at most once in 16 cycles (at
decimation by 8), so a write never waits for another.

A read of the word that a waiting write holds takes the write's data in
place of the SRAM's. This happens when the waiting pair belongs to the slot
just released and is its first word: a slot of one or two pairs whose last
pair was completed in r - 2. Each SRAM keeps its own clock gate, opened only
in the cycles that read or write it.

Floorplan of the derivative
---------------------------

The die, core, rows, pins and supply grid are the base design's. The pins are
not placed by the pin placer, which follows the netlist's connectivity and
would move them, but copied from a table of the base design's pins
(``flow/ddc_wide/pins.tsv``), written from its final layout by
``flow/lib/pin_table.py``. The derivative's scan netlist has 9,082 um2 of
standard cells against 8,884 um2 for the base design's, so its starting
utilization is 55.4% against 54.7% (54% at RTL freeze).

The four macros stand in the base design's two column places, 14 um apart
with the 6 um east band beyond, face to face: the west column mirrored so its
pins face east, the east column in R0 with its pins facing west. Each column
holds two 84 um macros, one against the core's north edge and one against its
south edge with a 1 um halo, which leaves a 35.9 um gap between them.

======== ======== ============= ============ ================================
 Carrier  Column   Orientation   Lower left   Centre against stripe centre
======== ======== ============= ============ ================================
 0        west     MY            77.456,      -17.3 um, level with 50.4 of
                                 123.120      its 51.5 um stripe
 1        east     R0            108.176,     +34.2 um, level with 33.6 um
                                 123.120
 2        east     R0            108.176,     -34.2 um, level with 33.6 um
                                 3.264
 3        west     MY            77.456,      +17.4 um, level with 50.4 um
                                 3.264
======== ======== ============= ============ ================================

An 84 um macro can be level with a whole stripe only at the north and south
edges, so carriers 0 and 3 take those places in the west column, nearest
their stripes' logic. Carriers 1 and 2 take the east column's places on the
same rows, as near to their stripes as the macro allows. Their write data
crosses the channel, and their read data, like every carrier's, goes into
the channel, where the read pipelines, the output FIFOs and the slot arbiter
sit with the gap between the macros. Each macro's M4 supply pins are reached
by the M5 straps that cross it, as in the base design, and the IR drop is
judged at 3.0 mW per macro, the power of two 256x64 macros.

Verification of the derivative
------------------------------

The locked testbench runs unchanged on both file lists. The port comparison simulates its 12
runs and a directed set of the derivative's hazards on both and compares every output in
every cycle of both clocks. The directed set drives a write and a slot's first read in one
cycle, slots of one and two pairs, a release at each phase of the pairing register, a
deferred release, TREADY low through a release, a disable and a clear in mid-slot, OVERFLOW
with a full bank, each reset alone in mid-slot, a nine-pair slot with TREADY high, a release
point two cycles after a four-pair slot's release, and odd slots followed by a pair completed
two cycles before the next release. It must reach the waiting write, the read of its word and
the second-pair read in the derivative.

The planted faults are divided by design. ``signoff/ddc.toml`` runs the design's 18 faults on
the base design. ``signoff/ddc_wide.toml`` runs the six that plant a fault in the slot buffer,
planted again in the derivative's, and one for each hazard of the shared port: a write ahead
of a read, a second pair taken from the wrong half of the word, and a read of a waiting write's
word that takes the SRAM's old word. The locked testbench never reaches the last, so its test
is the port comparison's directed set. The other twelve faults change files that both designs
share and run once, on the base design.

Landscape derivative
====================

``ddc_landscape`` is the base design for a second chip, whose floorplan gives
the block a landscape slot: a die of 200.988 x 127.17 um (25,559.6 um2), long
side east-west, 8.7% smaller than the base design's. Its RTL, file list
(``design.json``), eight ``fakeram_256x64``, constraints, register map and ID
are the base design's, and it is built and signed off at 1.0625 GHz only. The
edges keep their roles. Its netlist is synthesized from the base design's file
list against 941 ps, in a folder of its own, since the base design's netlist is
built against 813.8 ps. The hand-off views are named ``ddc_landscape``.

Outline
-------

With the base design's 2.16 um margins the core is 196.668 x 122.85 um, which
is 3,642 sites by 455 rows, a 1.601:1 rectangle. The floorplan counts the scan
netlist as the base design's floorplan does: 8,740 um2 of standard cells (every
flop at its scan twin's area) and 5,618 um2 of SRAM, 59.4% of the core, against
54.7% for the base design's netlist by the same count.

Floorplan of the landscape derivative
-------------------------------------

A column of four SRAMs with their halos needs about 176 um, far more than the
122.85 um core height, so the base design's two columns cannot stand. The
SRAMs stand in two rows in the east part of the core instead, each carrier's
two banks as a face-to-face pair: bank 0 in the west place with its pins facing
east, bank 1 in the east place with its pins facing west, 14 um of channel
between them. Carriers 0 and 1 stand against the core's north edge and
carriers 3 and 2 against its south edge. The macro's read data pins lie in the
lower 18.2 um of its pin edge, so the south row is flipped north-south (R180
and MX), which the macro's X Y symmetry allows. Both rows' read data pins then
face the middle band.

======== ====== ====== ============ ==================== ======================
 Carrier  Bank   Row    Orientation  Lower left (um)      Level with its stripe
======== ====== ====== ============ ==================== ======================
 0        0      north  MY           95.948, 81.840       29.5 of 30.7 um
 0        1      north  R0           126.668, 81.840
 1        0      north  MY           145.388, 81.840      12.5 um
 1        1      north  R0           176.108, 81.840
 2        0      south  R180         145.388, 3.240       12.4 um
 2        1      south  MX           176.108, 3.240
 3        0      south  R180         95.948, 3.240        29.6 um
 3        1      south  MX           126.668, 3.240
======== ====== ====== ============ ==================== ======================

The widths follow from the macro (16.72 x 42.0 um) and the base design's
channel, halo and east band. A pair is 16.72 + 14 + 16.72 = 47.44 um, and the
two pairs of a row stand halo to halo, 2 um apart, with the 6 um east band
beyond. The rows take 102.88 um of the width, which leaves a 92.79 um west part
outside the halos. The north row's lower edge is on row 295 (core y 79.65 um),
the highest that keeps its 1 um halo, and the south row's on row 4 (1.08 um),
so the middle band between the rows is 36.57 um high, 34.57 um between the
halos.

================================ ==============================================
 Region                           Contents
================================ ==============================================
 West edge, mid-height            link pins and ``clk_dsp``; link port registers
 West part, 92.8 um               four stripes of 30.7 um, carrier 0 at the
                                  north, each flowing west to east as in the
                                  base design
 North row                        carriers 0 (west) and 1 (east), two pairs
 South row                        carriers 3 (west) and 2 (east), two pairs,
                                  flipped north-south
 Channel of each pair             that carrier's pairing, read pipeline and FIFO
 Middle band, 36.6 um             slot arbiter and FIFO heads, running east to
                                  the AXI port
 East band, 6 um                  skid buffer and AXI port registers; AXI pins
                                  level with the middle band
 North-west                       APB, frame strobe, reset and test pins above
                                  the west part; bridge and register file
================================ ==============================================

Carriers 0 and 3 take the west pairs because their stripes lie level with
their rows, so their write data runs straight east into the pair's channel.
Carriers 1 and 2's stripes, only partly level with the rows, border the middle
band, along which their write data runs east to the east pairs without
crossing a macro. The macros obstruct M1 to M4 only, so M5 to M7 cross them.

The pins are the derivative's own, placed by the pin placer inside each edge's
region: ``clk_dsp`` at mid-height on the west edge and the link port within
20 um of it, the AXI port on the east edge level with the middle band
(46.24 to 80.81 um), and APB, frame strobe, resets, scan and ``test_mode`` on
the north edge above the west part (0 to 94.95 um). The layers are the base
design's. The integration notes give the pin table. The power grid keeps the
base design's layers, widths and pitches, laid out again for the outline, and
the M5 straps cross the standing SRAMs to their M4 supply pins in either
orientation.

Spare clusters cover every free area of the core on a grid of its own about
24 um apart: the west part (4 x 6 clusters), the middle band (5 x 2), the east
band (6) and the channel of each pair (2 each), 48 clusters of 22 cells. No
core point outside the SRAM halos is farther than 15.5 um from a cluster at
placement, against 32.6 um in the base design. A grid over the west part and
the east band alone, as the base design's, would leave a point of the middle
band 57 um from the nearest cluster.

The clock tree follows the base design's plan: LVT buffers, the skew bound of
the port register window, and SRAM clocks tapped ahead of the flops that drive
them, so that the SRAM inputs need no hold buffers.

Verification of the landscape derivative
----------------------------------------

The derivative's function, testbench and planted faults are the base design's,
so ``signoff/ddc_landscape.toml`` plants no faults of its own, and the
design's 18 faults run in ``signoff/ddc.toml``. On its own layout sign-off
checks the netlist against the RTL, timing in both modes at both corners,
the grid, IR drop, DRC and LVS, and the project's own checks run the scan
shift through every chain, the four-state reset run, the SLVT share, the idle
and partial power ratios with the three power reports, the views check at SS
and FF, the spare table and the floorplan check, each with its damaged twin.

Verification
============

The self-checking testbench ``ddc_tb`` is written from this document and the
interface description, not from the RTL. It carries its own model of the
data path and of the release rules, which agrees with the Python reference
model on the committed test vectors. The ``workload`` run drives ``link_valid`` on
49,152 of every 53,125 cycles (983.04 MS/s at 1.0625 GHz) with steady strobes,
four carriers at DECIM 0 and SLOT_PERIOD 2,048. It prints ``FIGURE
output_msps X``, the output samples handed over between two release points of
carrier 0 at least 32,768 cycles apart, divided by the simulated time between
them, and fails if any OVERFLOW, LATE or MISSED bit is set. The target is
491.52. The valid cycles are spread evenly: an accumulator adds 49,152 each
cycle and a cycle is valid when it passes 53,125. The carriers' offsets are
64 + 512 x c cycles. Note that the nominal rate at 941 ps is 491.61 MS/s, only
0.018% above the target, while one word per carrier of rounding over 32,768
cycles is 0.053%. The bench therefore measures over 65,536 cycles (32 slot
periods), where the worst case is 491.524, still above the target. A window
of 131,072 cycles would raise the worst case to 491.589, at twice the run
time.

The bench takes its clock period from sign-off, which gives it the period of
the grade's design file, and rounds it to whole picoseconds, so the 1.2288 GHz
grade runs at 814 ps. The workload keeps its 49,152 valid cycles in 53,125,
which at that clock is 1,136.6 MS/s, above the 983.04 MS/s that the link
carries, so the grade's throughput (568.29 MS/s) and full-load power are upper
bounds for its modem.
