Albiorix-SQM floorplan and clocking plan
========================================

Design
------

Albiorix-SQM is one IHP SG13G2 die with a pad ring. Its top level ``sqm_chip``
contains a hardened partition ``sqm_engine`` that is placed twice. What is seen
at the pins and registers is given in the interface specification,
and this plan derives the sizes and margins that meet it.

============== ================================== ===============================================
Level          Instances                          Contents
============== ================================== ===============================================
``sqm_chip``   top                                pad ring, two front ends, two sample buffers,
                                                  buffer read multiplexer, scheduler, SPI slave,
                                                  register file, peak-shape monitor, clock, reset
                                                  and test control
``sqm_engine`` ``u_engine0`` (R0),                sample select, L1 and L2 carrier NCOs and
               ``u_engine1`` (MX)                 wipe-off, lane array, drain, three SRAMs, host
                                                  port
============== ================================== ===============================================

Both engines take ``LAGS`` (24) from ``sqm_pkg`` with no parameter override.
The top is synthesized with the engine as a black box, so its cell count is
its own logic.

Data flows as follows:

* Each front end captures one 4-bit sample per band clock, packs eight into a
  word and writes it into its band's ring (``u_l1_buffer``, ``u_l2_buffer``)
  through port A.
* The scheduler watches both word pointers and starts a block on both engines.
  Each engine runs six satellite slots per block.
* In a slot the engine reads both rings through port B, wipes off the
  carriers, and streams 512 L1 samples and ``511 + LAGS`` L2 samples through
  its lanes.
* At the end of a slot the lane sums drain into the accumulator SRAM while the
  next slot streams. In a swap block the old words go to the snapshot SRAM.
* The monitor and the host read the snapshots through each engine's host port.

======================================= =============================== ============ ===========================
Instance                                Macro                           Clocks       Use
======================================= =============================== ============ ===========================
``u_l1_buffer``, ``u_l2_buffer`` (top)  RM_IHPSG13_2P_256x32_c2_bm_bist A on band,   sample ring, 2,048 samples
                                                                        B on core
``u_accum`` (engine)                    RM_IHPSG13_1P_256x64_c2_bm_bist core         lag sums
``u_snapshot`` (engine)                 RM_IHPSG13_1P_256x64_c2_bm_bist core         last epoch's lag sums
``u_state`` (engine)                    RM_IHPSG13_1P_64x64_c2_bm_bist  core         NCO and delay state
======================================= =============================== ============ ===========================

Clocks and modes
----------------

============ ============ =========== ===================================================
Clock        Frequency    Period      Domain
============ ============ =========== ===================================================
``clk_core`` 143.22 MHz   6.982 ns    engines, scheduler, read multiplexer, register
                                      file, monitor (25 MHz, 40 ns, in ``shift``)
``l1_clk``   20.46 MHz    48.876 ns   L1 capture, packing, port A, word pointer, stamp
``l2_clk``   20.46 MHz    48.876 ns   as L1
``spi_sclk`` 10 MHz max   100 ns      SPI shift register and frame logic
============ ============ =========== ===================================================

The core clock is exactly seven times the sample rate, so a block of 512
samples lasts 3,584 core cycles (25.02 us). The four clocks are asynchronous to
each other, and ``epoch`` is an asynchronous input, not a clock.

There are two modes:

* ``func``. All four clocks run. ``test_mode`` and ``scan_en`` are held low.
* ``shift``. ``test_mode`` is high. Clock multiplexers put ``clk_core`` on
  every register of the chip, and ``clk_core`` runs at 25 MHz. The tester
  drives ``scan_en`` high for shift cycles and low for capture cycles, and
  the mode times both and the switch between them.

Crossings
---------

=========================== ================== ================================================================
Signal                      From, to           Handling
=========================== ================== ================================================================
word pointer                band to core       A 29-bit Gray-coded word count taken through a two-flop
                                               synchronizer.
band ready                  band to core       Two-flop synchronizer. The band raises it three band cycles
                                               after its reset ends, and the core ignores the pointer while it
                                               is low.
ring words                  band to core       Through the two-port SRAM. A word is read only after the
                                               synchronized pointer shows it complete.
``epoch``                   pin to L1, L2,     Two-flop synchronizer and rising-edge detect in each domain.
                            core
epoch stamps                band to core       Held after latching. The band then flips a stamp toggle, and
                                               the core takes both stamps only when both synchronized toggles
                                               have changed for the same strobe.
``CONTROL`` reset bits      core to band       Reset synchronizer in the band domain.
host command                SPI to core        Command registers hold address and data, and a toggle is
                                               synchronized into the core.
read answer                 core to SPI        Data held in the core, with a ready toggle synchronized on the
                                               ``spi_sclk`` edges of the dummy clocks.
=========================== ================== ================================================================

Multi-bit values cross only while they are held stable and qualified by a
synchronized toggle or pointer. The ``epoch`` minimum of 200 ns high and low is
longer than four band cycles (195.5 ns), so each band's synchronizer sees every
level. The ready toggle needs two ``spi_sclk`` edges before the last dummy
clock, so the core has about 80 cycles to answer a read, against the 20 that
the specification allows it.

Resets
------

``rst_n`` asserts asynchronously everywhere and is released through a reset
synchronizer in each clocked domain. The ``CONTROL`` bits add a reset of the
core (engines, scheduler, monitor results), of L1 and of L2. Each goes through
the reset synchronizer of its own domain. The engine's ``rst_n`` port is the
core reset, released synchronously by the top.

The SPI frame logic is reset asynchronously by ``rst_n`` and, once armed, by
``spi_cs_n`` high, and its release needs no ``spi_sclk`` edge. A core flag that
``rst_n`` clears arms it when the core first sees ``spi_cs_n`` high. Until then
the frame logic may shift but issues no command and loads no answer, so a frame
cut by ``rst_n`` is dropped whole. The registers that carry a command to the
core are reset by ``rst_n`` alone, so a write survives the rising ``spi_cs_n``
that ends it. Because the core needs a few cycles to see ``spi_cs_n`` high, the
host keeps it high for 100 ns after ``rst_n`` rises.

After a core reset each engine writes zeros to all 64 words of ``u_state``
before it acknowledges the host or raises ``sched_ready``. This takes 64 cycles
and makes 0 the idle reseed count.

In test mode every reset comes from ``rst_n`` alone, and the ``CONTROL`` reset
bits and ``spi_cs_n`` are gated off, so a shifted pattern never resets a
register.

Slot budget
-----------

A slot is busy for the L2 prefill, the streaming, the pipeline drain and the
transfer to the shadow registers with the state write-back. At LAGS = 24:

=================================== ============
Item                                Cycles
=================================== ============
L2 prefill of the delay line        23
streaming, one sample per cycle     512
pipeline to the last accumulate     6
lane transfer and state write-back  4
planned busy cycles                 545
specification's limit               597
=================================== ============

The planned busy count is ``LAGS + 521``. The engine as built is busy a few
cycles longer, because it reads the next slot's state words after the
write-back. The testbench's workload run measures 558 cycles
(``SLOT_CYCLES``, the most over several blocks and epochs, run r13), 39
under the limit.

Six slots at the limit take 6 x 597 = 3,582 cycles against 3,584 per block,
so the engines keep up while the core clock is no more than
2 / 3,584 = 558 ppm slow against the band clocks. At the measured 558 cycles
six slots take 3,348 cycles, which leaves 236 cycles per block (6.6%).

Note that the 558 ppm figure counts 597 cycles from one ``slot_start`` to the
next, so the scheduler issues ``slot_start`` in the cycle in which it sees both
``sched_ready`` high. A registered start would cost one cycle per slot, and the
busy limit would then have to be 596.

The drain of a slot takes ``2 x LAGS`` = 48 cycles on the single-port
accumulator and runs during the next slot.

Ring margin
-----------

The scheduler starts block ``k`` once L2 has completed sample
``512k + 511 + A + 256 + LAGS/2``, which is the newest sample that any steered
delay up to +256 needs. The oldest L2 sample of the block belongs to a
satellite at ``d = -256``, and it is ``512k + A - 256 - LAGS/2 + 1``. At the
start the writer is therefore ``1,022 + LAGS`` samples ahead of it. A block
spans at most 512 samples at full rate (its six slots take 3,348 core cycles,
478 samples at 143.22 MHz), so by the end of the block the writer has moved at
most 512 samples more:

========================================= ============
L2 distance, writer to oldest needed      LAGS = 24
========================================= ============
at block start                            1,046
at block end                              1,558
intact ring behind the newest sample      2,047
margin                                    489
========================================= ============

The margin is 489 samples (61 words, 23.9 us). Counted in whole words, with
one word of delay in detecting the threshold, it is still 474 samples, which
covers the pointer synchronizer.

On L1 the oldest sample of the block is ``512k``, and the writer is
``767 + LAGS/2`` samples ahead at the start (779) and 1,291 at the end, well
inside the ring.

A block that starts late uses up this margin. A late block is safe on L2 only
while L1 has completed no word beyond ``64k + 156`` when it starts (LAGS up to
40, one sample of offset error allowed), and the specification's drop
threshold is that word, so a block that could reach overwritten L2 words is
dropped. This can arise only when the core clock runs more than 558 ppm slow,
or after a band clock stops.

The threshold bounds only the start. A block that starts at the threshold
finds the writer up to 1,046 + 474 = 1,520 samples ahead of its oldest L2
sample, which leaves 527 samples of the ring for its six slots. They take
3,348 core cycles, and 527 samples at 20.46 Msps last as long as 3,348 cycles
at 130.0 MHz. So ``clk_core`` must run at 130 MHz or more. Below that a late
block can read overwritten L2 samples in its last slots, and no block is
dropped for it. At 143.22 MHz the six slots take 478 samples, and 49 samples
are left at the threshold.

Word widths
-----------

The wipe-off of the specification gives wiped values from -3 to 3:

================================== ====================== =====================
Quantity                           Worst case             Held in
================================== ====================== =====================
lane product, I or Q               3 x 3 + 3 x 3 = 18
lane sum over 512 samples          512 x 18 = 9,216       16 bits signed
coherent sum over 32 blocks        32 x 9,216 = 294,912   20 bits signed
fold of one full-scale block       2 x 9,216^2 >> 12 =    24 bits unsigned
                                   41,472
================================== ====================== =====================

The coherent sums therefore never saturate within the specification's longest
interval of 32 blocks (0.80 ms). A 20-bit sum holds 524,287, which is 56
full-scale blocks. The 16-bit lane sums would also hold 3-bit values from -4
to 3, whose products reach 32 and whose sums reach 16,384.

The noncoherent sum saturates by design on a strong correlated signal. A
full-scale single-block fold adds 41,472, so 404 such folds fill 24 bits, and
from a coherent interval of 21 blocks a single full-scale fold saturates. The
testbench's synthetic signals must stay below these levels, or use short
epochs, where a shape test is to be checked.

The power shift of 12 follows from the noise floor. With Gaussian inputs
quantized at one sigma and uniform carrier phase, a wiped value has a mean
square of 2.65, so a product of independent samples has 2 x 2.65^2 = 14.1 and
a one-block lane sum has an rms of 85. A single-block fold then adds 3.5 on
average after the shift, and a 32-block fold adds 113. Over an epoch of 3,996
blocks the floor reaches about 14,100 whatever the coherent interval, which
leaves a factor of 1,190 (31 dB) below the 24-bit limit for the peak. At a
coherent interval of one block the truncation removes about half a count per
fold, which lowers the floor by about 14% in every lane alike.

Lag span and lane count
-----------------------

Lanes are one sample apart, 48.876 ns (half a P(Y) chip). Lane ``j`` tests an
L2-minus-L1 delay of ``d + LAGS/2 - j`` samples, so the lanes cover
``d - LAGS/2 + 1`` to ``d + LAGS/2``, and the steered delay ``d`` reaches
plus or minus 256 samples (12.5 us). As built, with LAGS = 24:

==================================== ===========
Figure                               LAGS = 24
==================================== ===========
lag span                             1.173 us
lanes cover, samples from ``d``      -11 to +12
planned slot busy cycles             545
accumulator words, ``6 x LAGS``      144
drain cycles per slot                48
lane flops, 70 per lane              1,680
==================================== ===========

A lane holds two 16-bit sums, two 16-bit shadow registers and a 6-bit stage of
the L2 delay line. The first estimate was 13,000 cells, 3,300 flops and
0.35 mm2 of cell area for one engine at LAGS = 32, and about 32,000 cells for
the chip with 6,000 in the top.

``LAGS`` was set from the first synthesis of the engine, to the value from 24
to 40 that brings the chip (top plus two engines) nearest to the planned
32,000 cells. A lane costs about 430 synthesized cells, three times the first
estimate, because every lane multiplies and accumulates both I and Q in one
cycle and carries its own clock gating and shadow copy. So the chip lands above
32,000 at any allowed lane count, and the smallest, 24, is nearest. Figures
are from run r01 of the run records, slow corner, cells including buffers and
ties.

===== ============ ======= ================== ============== ==================
LAGS  Engine cells Flops   Engine area (mm2,  Chip cells     Synthesis run
                           SRAMs included)    (top + 2 x)
===== ============ ======= ================== ============== ==================
24    15,368       2,763   0.495              37,594         r01
32    18,806       3,329   0.551              44,470         r01
40    22,948       3,895   0.609              52,754         r01
===== ============ ======= ================== ============== ==================

At sign-off the synthesized chip has 37,609 cells, 15,365 in each engine and
6,879 in the top (run r13), 18% above the first estimate of about 32,000. The
lanes make most of the difference. At about 430 cells each against the
estimate's 140 or so, the 24 lanes of an engine cost more than the 32 of the
estimate, although the rest of the engine came out smaller than estimated.
The top is 15% over its 6,000 cells, mostly in the monitor's result registers
and the 64-bit registers on both sides of the SPI crossing (run r01).

Read-to-accumulate pipeline
---------------------------

The specification bounds the path from a buffer read address to the lane
accumulators at seven core cycles. The engine takes six, and a word waits at
most one more cycle in its band's two-word window, so the bound holds with no
cycle to spare and no stage can take a pipeline station of its own.
``READ_TO_ACCUMULATE_MAX`` in ``sqm_pkg`` holds the bound, and an assertion in
the engine ties each accumulate to the read that supplied it.

===== ========================================== ===========================
Cycle Stage                                      Place
===== ========================================== ===========================
1     engine address register, multiplexer,      engine port edge to buffer
      buffer ``B_ADDR``                          address pins
2     SRAM read, read register at ``B_DOUT``     top, beside the macro
3     read register to engine input register     top to engine
4     8:1 sample select and carrier wipe-off     engine input corner
5     L1 to the lane-group registers, L2 into    across the lane row
      the delay-line head
6     multiply and accumulate                    each lane
+1    wait in the two-word window                engine input
===== ========================================== ===========================

Stage 2 sets the pattern. The kit's timing views give the two-port read 5.25
to 5.57 ns at the slow corner, which leaves little of the period for wire.
The read register therefore sits at the ``B_DOUT`` pin, and the buffers'
clock pins are planned 0.3 to 0.6 ns ahead of the register leaves, which also
helps the SRAM address hold. Lane ``k`` sees the L2 sample ``k`` cycles older
than lane 0, and both operands of a lane are registers of stage 5.

A stage that misses its cycle is mended by placement or repeaters, because a
station would need stages 4 and 5 merged. The measured delay and slack of
each stage as built are given in section Bus plan.

Core and die size
-----------------

The core is square, and standard cells fill 52% of the area left by the
buffers and the engine SRAMs with their halos and by the keep-out:

.. code-block:: text

   cells after repair = (top cells + 2 x engine cells + scan flop growth) x repair growth
   core area = cells after repair / 0.52 + buffers and SRAMs with halos + 300 um x 300 um

The cell areas are those of the frozen design's synthesis, and the scan flop
growth is the area that the swap to scan flops adds at both levels. The
repair growth covers the clock trees, timing repair, the spare cells and
the antenna diodes. Run r06 measured it at 12% over the synthesized cells
with scan flops, and that figure sized the core up to release 1.3. The
routed chip of release 1.3 held 868,317 um2 of cells against 761,941 um2
synthesized with scan flops (run r18), 14%, and that measured growth sizes
the core of release 1.4. The halos are those of the floorplan
settings (``flow/sqm_chip/setup.tcl`` and ``flow/sqm_engine/setup.tcl``):
10 um round each buffer, and 15 um on the pin edge and 5 um on the other
edges of each engine SRAM. The side is rounded up to whole steps of
30.24 um, which is 63 sites of 0.48 um and 8 rows of 3.78 um, so that rows
and tracks fill the core exactly.

The floorplan derives the figures at every run and writes them to the
flow's core-size report. For release 1.4 the design frozen with its memory
self-test gives (run r19), against release 1.3 (run r13):

=================================== ===================== =====================
Item                                Run r13               Run r19
=================================== ===================== =====================
top cells                           138,724 um2           180,126 um2
engine cells, each                  257,888 um2           282,725 um2
scan flop growth, both levels       107,442 um2           121,637 um2
repair growth                       1.12                  1.14
cells after repair                  853,374 um2           988,624 um2
at 52% of the free core             1,641,104 um2         1,901,200 um2
buffers with halos                  226,925 um2           226,925 um2
engine SRAMs with halos, both       575,076 um2           575,076 um2
keep-out                            90,000 um2            90,000 um2
core area                           2,533,105 um2         2,793,202 um2
core side, in steps of 30.24 um     1,602.72 um           1,693.44 um
die side                            2,343 um (2,342.72)   2,433 um (2,433.44)
engine slot                         1,085.28 x 781.20 um  1,166.40 x 815.22 um
=================================== ===================== =====================

In release 1.4 the test logic added 2,265 cells to the top's synthesis
(6,907 to 9,172) and 1,996 to each engine's (15,368 to 17,364), 6,257 in
all against the plan's estimate of about 2,000, and 105,271 um2 of cells
and scan flops against about 40,600. Most of it is flops at 49 um2 each
(498 in the top, 240 in each engine): result, sequencer and compare
registers, observe registers and the write-mask registers. The square root
of the core area is 1,671.3 um, and the next whole step is 56 x 30.24 =
1,693.44 um. Each side of the die adds 50 um from the core to the pads for
the core ring, the 180 um pad cells, 70 um for the bond pads outside them
and 70 um to the die edge for the seal ring, so the die is 1,693.44 + 2 x
370 = 2,433.44 um on a side. Its area of 5,921,630 um2 is 3.9% over the
specification's die-area goal of 5,700,000 um2, which was set for about
2,000 test cells. That miss is listed in the sign-off configuration's
pending items with this reason. The die within the goal (54 steps, a core
of 1,632.96 um) would hold 52% only with at most 47,500 um2 of new cells
and scan flops, under half of what the self-test, observe and reset logic
takes as specified.

Each engine slot is what the core leaves beside the buffers, the spine and
the top logic column. Its width is the core side less the buffers' depth
(136.97 um), the west strip (70 um since release 1.4, 60 um before), the
east channel (20 um) and the keep-out (300 um), 1,166.47 um in release 1.4,
rounded down to the 0.48 um Metal4 pitch. Its height is half of what the
40 um spine and the 22.68 um clock strip along the south edge leave,
rounded down to the 0.42 um Metal3 pitch.

The first estimate, 0.84 mm2 of cells for a 1,576 um core in a 2,296 um
die, is superseded by this derivation. Runs r04 to r12 were built on a core
derived with 15% allowed for repair, 1,632.96 um in a die of 2,373 um, where
the routed chip filled 48.3% of its free core against 52% (run r09). The
core one step smaller had been set aside in run r06, because there the
engine's own GDS held 33.7% of Metal2 against the kit's global minimum of
35%, with all the fill that its rules allow. The kit's global and windowed
density rules hold for the whole die, so they are now judged on the chip's
merged, filled GDS with both engines in it, and the engine's own sign-off
no longer applies them. In run r13 the routed chip on this core filled
50.9% of its free core. The spare cells of release 1.1 (integration notes,
section Spare cells and metal-only changes) are placed on the same core and
count in the utilization, 52.7% in run r16.

Pad ring
--------

The 56-lead QFN gives 14 lead positions a side. 52 pads of 80 um are placed,
and the four positions at the east end of the north side are left as I/O
filler, for the process monitor of the next revision.

===== ==================================================== ================================
Side  Signal pads                                          Supply pads
===== ==================================================== ================================
west  ``l1_clk``, ``l1_data[3:0]`` (north half),           VDD, VSS, IOVDD, IOVSS
      ``l2_clk``, ``l2_data[3:0]`` (south half)
south ``clk_core``, ``rst_n``, ``epoch``, four SPI pins,   2 VDD, 2 VSS, IOVDD, IOVSS
      ``alarm``, toward the east half
east  ``test_mode``, ``scan_en``, ``scan_in[3:0]``,        VDD, VSS, IOVDD, IOVSS
      ``scan_out[3:0]``
north none                                                 4 VDD, 4 VSS, IOVDD, IOVSS
===== ==================================================== ================================

That is 14, 14, 14 and 10 pads, 28 signal and 24 supply (16 core, 8 I/O).
The 180 um corner cells stand 140 um inside the die edge, 70 um for the seal
ring and 70 um for the bond pads. Between them each side has
2,342.72 - 2 x 140 - 2 x 180 = 1,702.72 um, which gives a lead pitch of
121.62 um with 41.62 um of filler between pads. Each pad is placed on a whole
micron, so neighbouring pads in the floorplan of run r13 are 121 or 122 um
apart. With the pads abutted the die would need only
14 x 80 + 2 x 180 + 2 x 140 = 1,760 um, so the die is set by the core and not
by the pads.

Floorplan
---------

Coordinates are in um from the south-west corner of the core, which stands
at (370.08, 370.44) in the die. They follow from the settings in
``flow/sqm_chip/setup.tcl`` for the 1,693.44 um core of release 1.4, and
the floorplan of run r19 places the macros at them.

.. code-block:: text

    1693.44 +--------+----+--------------------------------+---+------------+
            |        |    |                                |   |  keep-out  |
    1581.05 +--------+    |  u_engine1 (MX)                |   |            |
            |        |    |                                |   +------------+ 1393.44
            |   L1   | RR |  lanes along the port edge     |   |            |
            | buffer |    |                      host, scan|   |    top     |
     878.22 +--------+    +================================+   |   logic    |
            |        |    |  spine: trunk in a 60 um gap   |   |   column   |
     837.90 +--------+    +================================+   |            |
            |        |    |                host, scan, BIST|   |            |
            |   L2   | RR |  lanes along the port edge     |   |            |
            | buffer |    |                                |   |            |
            |        |    |  u_engine0 (R0)                |   |            |
     135.24 +--------+    |                                |   |            |
            |        |    +--------------------------------+   |            |
          0 +--------+----+ clock strip, pad buffer -------+---+------------+
            0   136.97  206.88                       1373.28  1393.44   1693.44

* The west column holds the two buffers against the west edge of the core,
  turned so that their pin edges face east at x = 136.97. The L1 buffer is in
  the north half (y = 878.22 to 1,581.05) and the L2 buffer in the south half
  (y = 135.24 to 838.07), and the gap between them is level with the spine.
* A strip of 70 um (60 um up to release 1.3) between the buffers' pin edges
  and the engines (x = 136.97 to 206.88) holds the read multiplexer, the read
  registers (RR), the buffers' self-test and the vertical buses. Rows keep
  10 um from every macro, so the strip has about 50 um of rows.
* The engines are stacked, ``u_engine0`` south (y = 22.68 to 837.90) and
  ``u_engine1`` mirrored north (y = 878.22 to 1,693.44), both from
  x = 206.88 to 1,373.28. Their port edges face the spine, 40.32 um wide,
  where cells may fill 20% of the area except in 60 um at its middle,
  above the clock pad, where the clock trunk and the engines' clock buffers
  stand. The clock strip of 22.68 um under ``u_engine0`` leaves three rows
  past the engine's halo for the clock pad's buffer. Each input corner is at
  the west end of the port edge, next to the buffers.
* Inside an engine the SRAM stack stands in the corner away from the port
  edge, with the accumulator and snapshot SRAMs facing each other across the
  165 um drain channel and the state SRAM back to back with the snapshot. A
  strip of 80 um along the east side of the stack is held to 20% density.
  Global routing overflowed at the east end of the drain channel and above
  the stack until the channel was widened from 120 um and the strip from
  40 um (run r06), and again with the self-test's read path until the
  channel was 150 um and the strip held to 20% (run r19). Before the clock
  tree it still overflowed by one track on Metal3 at the state SRAM's
  north-east corner, and a wider strip only moved the overflow past the
  tree; global routing now keeps 35% of Metal3 back in the engine, not 40%
  (run r20). With the self-test's clock gates of release 1.5 the channel's
  east exit overflowed again, before and after the tree, and the channel
  is now 165 um, with 30% of Metal3 and 10% of Metal4 and Metal5 kept
  back; the exit is then the tightest area at 96 to 97% (run r21). The
  chip's spine limit starts at the buffers' pin edges, since the junction
  between the buffers overflowed when left open (run r21). The lane row runs
  along the port edge with lane 0 at the input corner.
* The engine's read and schedule pins sit at the input corner and its clock
  pin mid-way along the port edge. The read data pins sit on the west edge,
  and the host, scan, test-mode and self-test pins on the east edge, all
  within 460 um of the spine. They face the top logic column across the
  20.16 um east channel.
* The top logic column (x = 1,393.44 to 1,693.44, y = 0 to 1,393.44) holds
  the SPI slave, register file, self-test control, monitor, reset and test
  control and the clock root, close to the south and east pads.
* The keep-out is the north-east 300 x 300 um of the core (x and y = 1,393.44
  to 1,693.44). It holds no cells and no routing below TopMetal2.

The host pins stay off the spine because of its tracks. Both host ports
together are 280 wires (140 per engine), and a 40 um spine has about 190
horizontal tracks on Metal3 and Metal5, so host pins on the port edges would
overflow the spine where it meets the top column. On the east edges the same
wires cross only the 20 um channel.

The strip under the keep-out takes only top logic, so the levels are not
equally dense. The engine slot of 1,166.40 x 815.22 um (0.951 mm2) leaves
0.663 mm2 after its SRAMs and their halos. In run r20 the engine's cells,
spares included, filled 56.6% of that area and the engine routed with no
global-route overflow before or after the clock tree, while the chip as a
whole filled 51.4% of its free core (run r19: 56.5% and 50.9%; runs r13
and r16 on the 1.0 to 1.3 outline: 58.8% and 60.8% at the engine, 50.9%
and 52.7% at the chip).

Power plan
----------

The chip's signals use Metal1 to TopMetal1 and the engine's use Metal1 to
Metal5. TopMetal2 carries power only.

* The chip has a core ring on TopMetal1 and TopMetal2 between the core and the
  pads, TopMetal2 straps over the whole core, and TopMetal1 straps outside the
  engines and the keep-out.
* The turned buffers have their Metal4 supply pins running east to west,
  parallel to Metal5. Vertical TopMetal1 straps cross them and reach the pins
  through via stacks in a macro grid.
* The engine has Metal1 rails, Metal5 stripes across its SRAM supply pins and
  TopMetal1 straps as its supply pins. The chip joins them from TopMetal2.
* The chip's TopMetal2 straps run east to west every 50 um, 4 um wide,
  symmetric about the core's middle, so that the mirrored engine 1 meets them
  where engine 0 does.
* The chip owns TopMetal2 over the engines and fills it there when it merges
  its GDS. The engine's GDS carries fill on Metal1 to TopMetal1 only. Fill
  drawn in the engine had to keep off the chip's straps, which tied the
  engine's GDS to one chip outline and strap pattern, and a derivative with
  another outline or strap pitch would have needed a new engine GDS. The
  chip draws the fill where its own straps are known.
* The reset nets that reach 64 or more registers are trees of buffers by
  location, built at placement as a clock tree is: leaf buffers beside groups
  of at most 16 loads, levels of at most 8 above.
* TopMetal2 crosses the keep-out, which is the only layer allowed there.

Static IR drop is limited to 3% of the 1.2 V supply in total. The drops of the
two levels add, so they are shared as 2.0% (24 mV) for the chip, from the pads
to the engine's supply pins, and 1.0% (12 mV) inside the engine. Currents are
held to the DC current density of the technology LEF.

On TopMetal2 a line wider than 5 um keeps 5 um from a neighbour that runs
beside it for more than 50 um. This applies to rings and straps too, so the
VDD and VSS rings and any strap pair wider than 5 um are drawn at 5 um spacing.

Scan and clock gating
---------------------

The chip has full scan with four chains. Chain ``k`` runs from ``scan_in[k]``
through a quarter of the top's flops into chain ``k % 2`` of engine ``k / 2``
and out at ``scan_out[k]``. Each engine has two chains and its own scan ports.
As built (run r13) each chain has 469 top flops and 1,381 or 1,382 in the
engine, 1,850 or 1,851 in all, so one load takes 1,851 shifts, 74.0 us at
25 MHz. ``scan_en`` reaches 7,402 flops (1,876 in the top and 2,763 in each
engine) and gets its own buffer tree.

The top's segment of chain ``k`` ends in link register ``k``
(``sqm_scan_link``), which drives the engine's chain input in the RTL too.
Inside a segment the chain leaves the core clock's flops only for the flops
of one other clock at a time and comes back, so every scan link crosses
between ``clk_core`` and one other clock, whose crossings the constraints
bound in operation. The tester changes its inputs at the falling edge of
``clk_core`` in shift.

Every clock gate is ``sg13g2_slgcp_1`` behind ``sqm_clock_gate``, with the
scan enable on ``scan_en``, so every gated clock runs during shift.

Memory self-test
----------------

Release 1.4 tests the eight SRAMs on chip. Each engine has one controller,
``u_mbist``, for its accumulator, snapshot and state memories, and the top
has ``u_buffer_mbist`` for the two sample buffers. ``u_bist_control`` in the
top takes the start over SPI, checks the preconditions, keeps the results in
registers that only ``rst_n`` clears, and restarts the core after a run. The
registers and outcomes are in the interface specification, section Memory
self-test.

Both controllers share one March sequencer, ``sqm_march``, which tests one
memory at a time with March C- over a checkerboard and a solid background
and then four write-mask passes, one operation per core cycle at
143.22 MHz in ``func``. A controller reaches its memory through a select
ahead of the registers that already drive the macro's address, data and
enable pins, and reads through the registers that already take its
``DOUT``; the read strobe opens their clock gates. No gate and no new load
sit on a ``DOUT`` net. The macros' own BIST pins stay tied off, for three
reasons: their multiplexer would leave the functional pins untested, each
of about 1,130 such pins would need the hold repair of its functional twin
(up to 1.38 ns at slow), and ``*_BIST_EN`` switches the macro's clock with
no timing arc. The write mask (``*_BM``), tied high before, now comes from
two registers per memory port, one for the even and one for the odd bits.

Engines. The run needs the engine out of reset and idle, which
``CONTROL.hold`` gives: the scheduler starts no block, so the engine's
sequencer stays still, and the engine answers host requests with zero
while ``bist_run`` is high. A soft reset cannot serve, because the engine's
one reset input carries the pin reset and the soft reset together and
would hold the controller and the read registers too. After the run the
top restarts the engines as ``CONTROL.core_reset`` does, so the state
memories are cleared, the next block is fresh and no March data is read
as a sum.

Buffers. Port B (core clock) is tested by the March at speed while the
band is held in reset, so port A is idle; the macro's port-B write pins
get drivers of their own. Port A (band clock) is tested by two fill passes
from the front end: the band is released, and the front end writes word
``a`` with ``{4{a}}`` and then with its complement, one word a band cycle,
each read back through port B. The request and its completion cross the
clocks as a four-phase handshake through two-flop synchronizers. A band
clock that does not run ends the pass as not run after 16,384 core cycles.
Both bands restart when the run ends, so ``A`` is measured again.

Cost. Three selects of about 80 bits each in every engine and one in
front of each buffer's port B, one sequencer in each controller, eight
observe groups for each memory port and the result registers. The outline
is sized again with these cells (section Core and die size).

Test mode and reset release
---------------------------

In test mode every memory's enables are held off in the wrappers, through
shift and capture, so the contents that the self-test left stay and each
``DOUT`` holds its last read. Every memory input (address, data, mask and
enables) feeds eight compacting observe registers per port, each the
exclusive OR of an eighth of the inputs, clocked only in test mode. The
chains take them like any other register.

Each engine releases its reset through its own two-flop synchronizer on
``clk_core``, which asserts at once. The chip's wire into ``rst_n`` then
carries the assertion alone, and the release's recovery is timed inside
the engine, where its views and flat timing read the same path. In test
mode the synchronizer is bypassed. The two engines may leave reset one
cycle apart, which the scheduler allows, since a slot starts only when both
engines' ``sched_ready`` are high. Each reset net with 64 or more loads gets
a tree of buffers by location at placement (``flow/reset_tree.tcl``), and
its buffers and nets are then kept from design and timing repair, which had
turned the chip's trees into chains of small buffers in release 1.3.

Bus plan
--------

The buses between the buffers, the top and the engines are measured on the
routed chip. The figures below give each bus of the read path as built, with
its length, layers and repeaters, and the read path's budget cycle by cycle
against the seven-cycle bound of section Read-to-accumulate pipeline, with
the slack of each stage.

.. include:: bus_plan.rst

Engine port budgets
-------------------

Every engine port is timed on ``clk_core`` from the mean clock arrival at the
engine's registers. Each boundary path runs from a register on one side to a
register on the other, so each side gets half the period: 3.491 ns in
``func`` and 20 ns in ``shift``, as input and as output delay, with minimum
delays of 0. In ``shift`` ``rst_n`` comes straight from the tester's pin and
gets 26 ns (integration notes, section Port budgets). Inputs are driven by sg13g2_buf_4, and each output carries
50 fF, which is the top's first buffer and about 250 um of wire at
0.17 fF/um. The estimates below are for the slow corner, with 6.77 ns usable
after the 0.21 ns setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Top side (ns)
     - Engine side (ns)
     - Margin top / engine (ns)
   * - cycle 1: address register to ``B_ADDR``, 500 um and the TDM mux
     - wire 0.3, mux 0.3, SRAM setup 0 or less, SRAM clock up to 0.6 early:
       1.2
     - clock to output 0.45, port buffer 0.2: 0.65
     - 2.3 / 2.6
   * - cycle 3: read register to engine input register, 900 um
     - clock to output 0.45, repeated wire 0.5, clock offset 0.3: 1.25
     - port buffer 0.2, window select 0.3, setup 0.15: 0.65
     - 2.2 / 2.6
   * - schedule and host ports, up to 1.2 mm, registered both sides
     - 1.45 at most
     - 0.8 at most
     - 2.0 or more
   * - ``rst_n`` from the top's synchronizer
     - 1.35
     - reset tree over about 2,800 flops 1.2, recovery 0.2
     - 2.1 / 1.9

With minimum delays of 0 the engine repairs hold on its own inputs, and the
top owns the SRAM address hold on its side, up to 1.38 ns at the slow corner
and 0.64 ns at the fast one, less the 0.3 to 0.6 ns by which the buffers'
clock pins are early. These are estimates. The figures that count are the
sign-off runs' slack at each level, and the flat timing across both.
