=====================================
Riverview DDC: ports and registers
=====================================

This is what integration and verification see of the block. The arithmetic
and the release rules behind it are in the plan (Riverview DDC: the plan).
Every port is synchronous to the clock named in its row, sampled or launched
on the rising edge. The wide-memory derivative ``ddc_wide`` has the same ports,
registers and ID, and every port behaves as in the base design in every cycle.
Its one SRAM per carrier adds the two collisions at the end of the Collisions
table, which no port can see.

Ports
=====

================== ====== ======== ========= =============================================
 Port               Dir    Width    Clock     Meaning
================== ====== ======== ========= =============================================
 clk_dsp            in     1                  data path clock, 941 or 813.8 ps by grade
 dsp_rst_n          in     1        async     clk_dsp domain reset, active low
 link_data          in     24       clk_dsp   I in 23:12, Q in 11:0, two's complement
 link_valid         in     1        clk_dsp   link_data holds a sample
 link_resync        out    1        clk_dsp   high while clk_dsp is in reset or RESYNC is set
 frame_strobe       in     1        clk_dsp   one-cycle frame pulse
 m_axis_tdata       out    64       clk_dsp   two samples, earlier in 31:0
 m_axis_tvalid      out    1        clk_dsp
 m_axis_tready      in     1        clk_dsp
 m_axis_tdest       out    2        clk_dsp   carrier number
 m_axis_tuser       out    1        clk_dsp   first beat of a slot
 m_axis_tlast       out    1        clk_dsp   last beat of a slot
 pclk               in     1                  APB clock, 10 ns
 presetn            in     1        async     pclk domain reset, active low
 apb_paddr          in     12       pclk
 apb_psel           in     1        pclk
 apb_penable        in     1        pclk
 apb_pwrite         in     1        pclk
 apb_pwdata         in     32       pclk
 apb_prdata         out    32       pclk      valid in the cycle PREADY is high
 apb_pready         out    1        pclk
 apb_pslverr        out    1        pclk      valid in the cycle PREADY is high
 scan_en            in     1                  0 in func mode
 test_mode          in     1                  0 in func mode
 scan_in            in     8                  chains 0 to 6 on clk_dsp, 7 on pclk
 scan_out           out    8                  tied low in the RTL, driven by the chains
================== ====== ======== ========= =============================================

Each sample word is {Q[15:0], I[15:0]}. A beat carries two consecutive
samples of one carrier, the earlier in ``m_axis_tdata[31:0]``. TVALID, TDEST,
TUSER and TLAST are reset to 0, and TDATA is not reset. ``link_resync`` is
high from 6 clk_dsp cycles after ``dsp_rst_n`` falls until 6 cycles after it
rises, and while RESYNC is set.

Register map
============

Addresses are byte addresses on ``apb_paddr``. Every register is 32 bits,
reserved bits read 0 and ignore writes, and ``apb_paddr[1:0]`` must be 0.
Carrier c (0 to 3) has its registers at 0x100 + 0x20 * c.

========== ================= ======= =========== ========================================
 Address    Register          Side    Reset       Fields
========== ================= ======= =========== ========================================
 0x000      ID                pclk    see below   RO: 31:16 block code 0x0DDC, 15:8
                                                  REVISION, 7:0 carriers
 0x004      BRIDGE_STATUS     pclk    0x1         RO: 0 DSP_IN_RESET
 0x010      LINK_CTRL         dsp     0x0         RW: 0 RESYNC
 +0x00      CTRL              dsp     0x0         RW: 0 ENABLE
 +0x04      DECIM             dsp     0x0         RW: 1:0 (0: 8, 1: 16, 2: 32)
 +0x08      NCO_FREQ          dsp     0x0         RW: 31:0 phase step per sample
 +0x0C      RELEASE_OFFSET    dsp     0x10        RW: 14:0 cycles, at least 4, held
 +0x10      SLOT_PERIOD       dsp     0x1000      RW: 14:0 cycles, at least 1,024
 +0x14      STATUS            dsp     0x0         W1C: 0 OVERFLOW, 1 LATE, 2 MISSED,
                                                  3 SATURATED (from release 1.1,
                                                  rule of 1.3 below)
========== ================= ======= =========== ========================================

ID reads 0x0DDC0104 in release 1.0, 0x0DDC0204 in releases 1.1 and 1.2, and
0x0DDC0304 from release 1.3. Bits 31:16 are the block code 0x0DDC, bits 15:8
the REVISION (1 for release 1.0, 2 for 1.1 and 1.2, 3 from release 1.3) and
bits 7:0 the number of carriers, 4. Software tells the releases apart by
REVISION, and the older reading of bits 31:8 as the block code 0x0DDC01 holds
for release 1.0 only. From 1.2 to 1.3 only bit 8 of the ID changes.

REVISION counts revisions of the register map, not layouts. Release 1.2 is a
new layout of the release 1.1 function with the same register map, so it
reads 0x0DDC0204 as well, and software cannot tell a 1.2 block from a 1.1
one. A tester can, by the lengths of the scan chains, which the chain table of
each release's hand-off gives: the ECO of release 1.1 left its clk_dsp chains
between 1,633 and 1,640 flops long, and release 1.2 balances them within one
flop again.

SATURATED (STATUS bit 3, from release 1.1) is set when the output rounding of
the carrier (see the plan, Rounding and saturation) clips I or Q of a sample
that the carrier's slot buffer takes: the rounded value lies outside -32,768
to 32,767, and the sample is written out as -32,768 or 32,767. A rounded
value of exactly -32,768 or 32,767 is not clipped and does not set the bit.
The slot buffer takes every output sample from the first strobe after an
enable while the carrier stays enabled, including a sample lost to OVERFLOW.
Samples that are discarded, before that first strobe, while the carrier is
disabled or during the clear after an enable, never set it. The bit is set 2
clk_dsp cycles after the sample reaches the slot buffer, is sticky, is cleared
by writing 1 to bit 3, and is 0 after a clk_dsp reset. In release 1.0 bit 3
reads 0 and ignores writes.

From release 1.3, a clipped sample that OVERFLOW drops as the second sample of
a pair sets OVERFLOW alone, not SATURATED. That sample reaches the slot buffer
in the cycle that decides the drop, so both bits are known together and the
2-cycle timing stays. The first sample of a dropped pair was taken into the
pairing register some cycles earlier, before its loss could be known, so a
clipped first sample still sets SATURATED 2 cycles after it arrived, and the
pair's drop then sets OVERFLOW. In releases 1.1 and 1.2 a clipped second
sample of a dropped pair sets both bits. The 1.3 rule counts a sample as
delivered at the moment it is taken, which is exact for the second sample and
can overstate the first by one sample per dropped pair.

For example, with the write bank full, carrier 0 takes a clipped sample as the
first of a pair in cycle t and an unclipped one as the second in cycle t + 2.
SATURATED is set at t + 2 and OVERFLOW at t + 4. If instead the second sample
is the clipped one and the first is not, only OVERFLOW is set, at t + 4.

DSP_IN_RESET is the clk_dsp reset pin as seen live through its 2-stage
synchronizer on pclk. It reads 0 within 2 pclk cycles after ``dsp_rst_n``
rises, and when it reads 0 the clk_dsp domain is already out of reset.

Only the field is checked on a write. Bits outside the field are ignored, so
a RELEASE_OFFSET write of 0x0001_0004 sets 4, and one of 0x8000_0003 is
refused because its field is 3. STATUS writes are never refused. PRDATA is 0
in the response to a write.

A read of a RW register returns the value last written, whether or not it has
taken effect yet. DECIM takes effect at the next enable. A RELEASE_OFFSET
write is held until the next SLOT_PERIOD write, which makes the two the
carrier's pair, and the pair takes effect at the next strobe. Write
RELEASE_OFFSET first and SLOT_PERIOD second. NCO_FREQ takes effect at the
next phase step, and ENABLE and RESYNC at once. A read of RELEASE_OFFSET
returns the held value.

Error responses
===============

PSLVERR is high, and nothing changes, for:

- an address that is not in the map, including the registers of carrier 4 and
  above, or with ``apb_paddr[1:0]`` not 0;
- a write to ID or BRIDGE_STATUS (answered with no wait state, like reads of
  them);
- a write of DECIM 3, of RELEASE_OFFSET below 4, or of SLOT_PERIOD below
  1,024 or not above the held RELEASE_OFFSET (the held offset then stays
  held, and the pair is unchanged);
- any access to a clk_dsp register while the clk_dsp domain is in reset.

Read data is 0 with an error. Only ID and BRIDGE_STATUS are decoded on the
pclk side. Every other address, including unmapped and misaligned ones and
the registers of absent carriers, crosses the bridge and gets its PSLVERR
from the clk_dsp side after the usual 3 wait states.

APB timing
==========

The slave follows APB3. ID and BRIDGE_STATUS complete in the first ACCESS
cycle. A clk_dsp register takes 5 pclk cycles through the bridge (3 wait
states), and PREADY is low until then. The slave takes an access from PSEL,
in the SETUP cycle, or in the first ACCESS cycle if it missed SETUP, so
``apb_penable`` is not read. PREADY comes from a flop that is held low while
the pclk reset copy is asserted, which lasts until 2 or 3 pclk cycles after
``presetn`` rises, depending on where in the cycle it rises. An access that
starts in the first cycle after ``presetn`` rises therefore waits 2 or 3
cycles at ID and BRIDGE_STATUS, and at most 8 at a clk_dsp register. The APB master is expected to be reset by ``presetn`` too. An access
that it keeps presenting through the reset is taken again as a new access
once the reset copy ends.

Collisions
==========

Only one APB access is in flight at a time, so APB writes never meet each
other. They can meet the hardware in these places, with these outcomes:

===================================== =============================================
 Case                                  Outcome
===================================== =============================================
 STATUS write of 1 in the cycle a      The bit stays set.
 status event sets the same bit
 STATUS write of 1 to bit 3 in the     The bit stays set (from release 1.1).
 cycle a clipped sample sets it
 STATUS write of 1 to bit 3 in the     The bit is cleared; the discarded sample
 cycle a discarded clipped sample      sets nothing (from release 1.1).
 would have set it
 Clipped second sample of a pair that  OVERFLOW is set and SATURATED is unchanged
 OVERFLOW drops                        (from release 1.3; 1.1 and 1.2 set both).
 Clipped first sample of a pair that   SATURATED is set 2 cycles after the sample
 OVERFLOW drops                        arrives, and OVERFLOW when the second
                                       arrives (every release from 1.1).
 STATUS write of 1 to bit 3 in the     Bit 3 is cleared and OVERFLOW is set
 cycle a clipped second sample of a    (from release 1.3).
 dropped pair would have set it
 STATUS write of 1 to bit 0 in the     OVERFLOW stays set and SATURATED is
 cycle a clipped second sample of a    unchanged (from release 1.3).
 dropped pair sets OVERFLOW
 STATUS write of 1 to bit 3 in the     The bit stays set, as for any clipped
 cycle a clipped first sample of a     sample that is taken.
 dropped pair sets it
 CTRL write of 0 while a released      The slot is sent to its TLAST beat. The
 slot is being sent                    front end stops at once.
 CTRL write of 1 after a disable,      The front end clears and restarts. The read
 while the previous slot is still      side finishes the old slot first.
 being sent
 NCO_FREQ write during a sample        The new step applies from the next phase
                                       step after the write, which the bench only
                                       does while link_valid is low.
 SLOT_PERIOD write in the cycle the    The strobe takes the pair from before the
 strobe reaches the carrier (s + 2)    write.
 Strobe between a RELEASE_OFFSET and   The strobe takes the old pair. The new pair
 a SLOT_PERIOD write                   waits for the next strobe.
 Strobe and release point together     See the plan, Release points: a point up to
                                       s + 2 still happens.
 clk_dsp reset during a bridged        The access ends with PSLVERR and no effect,
 access                                or, if it was performed before the reset,
                                       with its normal response. If it reaches
                                       clk_dsp after the reset has ended, it is
                                       performed normally. It never acts twice.
 presetn during a bridged access       The pclk side abandons it. The clk_dsp side
                                       may still perform it once.
 ddc_wide: a pair's write and a read   The read uses the carrier's one SRAM port
 of the released slot in one cycle     and the write waits, at most two cycles
                                       (see the plan, The shared port). Nothing
                                       differs at the ports.
 ddc_wide: a read of the word that a   The read takes the waiting write's data.
 waiting write holds
===================================== =============================================

Resets
======

Each reset is asserted low for at least 4 pclk cycles (40 ns), with both
clocks running. The first APB access may start in the first pclk cycle after
``presetn`` rises, and waits until the reset copy has ended. Link samples and
the strobe are ignored while clk_dsp is in reset, and TVALID is low.
TVALID falls in the cycle in which ``link_resync`` rises, 6 clk_dsp cycles
after ``dsp_rst_n`` falls. Beats before that are normal transfers, and a slot
cut by the reset has no TLAST beat.
