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

Both engines take ``LAGS`` from ``sqm_pkg`` with no parameter override. The top
is synthesized with the engine as a black box, so its cell count is its own
logic.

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

============================== =============================== ============ ===========================
Instance                       Macro                           Clocks       Use
============================== =============================== ============ ===========================
``u_l1_buffer``,               RM_IHPSG13_2P_256x32_c2_bm_bist A on band,   sample ring, 2,048 samples
``u_l2_buffer`` (top)                                          B on core
``u_accum`` (engine)           RM_IHPSG13_1P_256x64_c2_bm_bist core         lag sums
``u_snapshot`` (engine)        RM_IHPSG13_1P_256x64_c2_bm_bist core         last epoch's lag sums
``u_state`` (engine)           RM_IHPSG13_1P_64x64_c2_bm_bist  core         NCO and delay state
============================== =============================== ============ ===========================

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

We have two modes:

* ``func``. All four clocks run. ``test_mode`` and ``scan_en`` are held low.
* ``shift``. ``test_mode`` and ``scan_en`` are high. Clock multiplexers put
  ``clk_core`` on every register of the chip, and ``clk_core`` runs at 25 MHz.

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
transfer to the shadow registers with the state write-back:

=================================== ============ ============ ============
Item                                LAGS = 24    LAGS = 32    LAGS = 40
=================================== ============ ============ ============
L2 prefill of the delay line        23           31           39
streaming, one sample per cycle     512          512          512
pipeline to the last accumulate     6            6            6
lane transfer and state write-back  4            4            4
planned busy cycles                 545          553          561
specification's limit               597          597          597
=================================== ============ ============ ============

The engine as built is busy a few cycles longer than this plan, because it
reads the next slot's state words after the write-back. The testbench's
workload run measures 558 cycles at LAGS = 24 (``SLOT_CYCLES``, the most
over several blocks and epochs), 39 under the limit.

The busy count is ``LAGS + 521``. Six slots at the limit take 6 x 597 = 3,582
cycles against 3,584 per block, so the engines keep up while the core clock is
no more than 2 / 3,584 = 558 ppm slow against the band clocks. At the planned
busy counts the spare is far larger (266 cycles per block, 7.4%, at
LAGS = 32).

Note that the 558 ppm figure counts 597 cycles from one ``slot_start`` to the
next, so the scheduler issues ``slot_start`` in the cycle in which it sees both
``sched_ready`` high. A registered start would cost one cycle per slot, and the
busy limit would then have to be 596.

The drain of a slot takes ``2 x LAGS`` cycles on the single-port accumulator
(64 at LAGS = 32) and runs during the next slot.

Ring margin
-----------

The scheduler starts block ``k`` once L2 has completed sample
``512k + 511 + A + 256 + LAGS/2``, which is the newest sample that any steered
delay up to +256 needs. The oldest L2 sample of the block belongs to a
satellite at ``d = -256``, and it is ``512k + A - 256 - LAGS/2 + 1``. At the
start the writer is therefore ``1,022 + LAGS`` samples ahead of it, and by the
end of the block it has moved 512 samples more:

========================================= ============ ============
L2 distance, writer to oldest needed      LAGS = 32    LAGS = 40
========================================= ============ ============
at block start                            1,054        1,062
at block end                              1,566        1,574
intact ring behind the newest sample      2,047        2,047
margin                                    481          473
========================================= ============ ============

The margin at LAGS = 40 is 473 samples (59 words, 23 us). Counted in whole
words, with one word of delay in detecting the threshold, it is still 458
samples, which covers the pointer synchronizer.

On L1 the oldest sample of the block is ``512k``, and the writer is
``767 + LAGS/2`` samples ahead at the start (787 at LAGS = 40) and 1,299 at the
end, well inside the ring.

A block that starts late uses up this margin. A late block is safe on L2 only
while L1 has completed no word beyond ``64k + 156`` when it starts (LAGS up to
40, one sample of offset error allowed), and the specification's drop
threshold is that word, so a block that could reach overwritten L2 words is
dropped. This can arise only when the core clock runs more than 558 ppm slow,
or after a band clock stops.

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
plus or minus 256 samples (12.5 us).

==================================== =========== =========== ===========
Figure                               LAGS = 24   LAGS = 32   LAGS = 40
==================================== =========== =========== ===========
lag span                             1.173 us    1.564 us    1.955 us
lanes cover, samples from ``d``      -11 to +12  -15 to +16  -19 to +20
slot busy cycles                     545         553         561
accumulator words, ``6 x LAGS``      144         192         240
drain cycles per slot                48          64          80
lane flops, 70 per lane              1,680       2,240       2,800
==================================== =========== =========== ===========

A lane holds two 16-bit sums, two 16-bit shadow registers and a 6-bit stage of
the L2 delay line. The first estimate is 13,000 cells, 3,300 flops and
0.35 mm2 of cell area for one engine at LAGS = 32.

``LAGS`` is set from the first synthesis of the engine, to the value from 24
to 40 that brings the chip (top plus two engines) nearest to the planned
32,000 cells. A lane costs about 430 synthesized cells, three times the first
estimate, because every lane multiplies and accumulates both I and Q in one
cycle and carries its own clock gating and shadow copy. So the chip lands above
32,000 at any allowed lane count, and the smallest, 24, is nearest. Figures
are from run r01 of the run records, slow corner, cells
including buffers and ties.

===== ============ ======= ================== ============== ==================
LAGS  Engine cells Flops   Engine area (mm2,  Chip cells     Synthesis run
                           SRAMs included)    (top + 2 x)
===== ============ ======= ================== ============== ==================
24    15,368       2,763   0.495              37,594         r01
32    18,806       3,329   0.551              44,470         r01
40    22,948       3,895   0.609              52,754         r01
===== ============ ======= ================== ============== ==================

Read-to-accumulate pipeline
---------------------------

The specification bounds the path from a buffer read address to the lane
accumulators at seven core cycles. The engine takes six, and a word waits at
most one more cycle in its band's two-word window, so the bound holds with no
cycle to spare. ``READ_TO_ACCUMULATE_MAX`` in ``sqm_pkg`` holds the bound, and
an assertion in the engine must tie each accumulate to the read that supplied
it.

===== ========================================== ======================== ===============
Cycle Stage                                      Place                    Distance
===== ========================================== ======================== ===============
1     engine address register, multiplexer,      engine port edge to      about 500 um
      buffer ``B_ADDR``                          buffer address pins
2     SRAM read, read register at ``B_DOUT``     top, beside the macro    at the pin edge
3     read register to engine input register     top to engine            under 900 um
4     8:1 sample select and carrier wipe-off     engine input corner      local
5     L1 to the lane-group registers, L2 into    across the lane row      about 1,050 um
      the delay-line head
6     multiply and accumulate                    each lane                within a group
+1    wait in the two-word window                engine input             none
===== ========================================== ======================== ===============

Stage 2 sets the pattern. The two-port read takes 5.25 to 5.57 ns at the slow
corner. At a typical 5.34 ns, after the setup uncertainty of 0.21 ns and a
flop setup of about 0.19 ns, only about 1.2 ns is left for the wire before OCV.
The read register therefore sits at the ``B_DOUT`` pin, and the SRAM clock
pins are planned 0.3 to 0.6 ns early, which also helps the address hold of up
to 1.38 ns at the slow corner.

Stage 1 has over 4 ns of slack at 500 um, because the address setup of the
SRAM is negative at the slow corner, so its distance only guides placement.
Lane ``k`` sees the L2 sample ``k`` cycles older than lane 0, and both operands
of a lane are registers of stage 5.

Core and die size
-----------------

The core is square, and standard cells fill 52% of the area left by the SRAMs
with their halos and the keep-out:

.. code-block:: text

   core area = SRAM and halo area + 300 um x 300 um + standard-cell area / 0.52

The standard-cell area is taken after repair and scan insertion. The halos are
those of the floorplan settings (``flow/sqm_chip/setup.tcl`` and
``flow/sqm_engine/setup.tcl``): 10 um round each buffer, and 10 um on the pin
edge and 5 um on the other edges of each engine SRAM. With the first estimate
of 0.84 mm2 of cell area:

.. list-table::
   :header-rows: 1

   * - Part
     - Count
     - Macro (um)
     - Bare (um2)
     - With halo (um2)
   * - 2P 256x32 buffer
     - 2
     - 702.83 x 136.97
     - 192,533
     - 226,925
   * - 1P 256x64 accumulator and snapshot
     - 4
     - 784.48 x 118.78
     - 372,722
     - 425,142
   * - 1P 64x64 state
     - 2
     - 784.48 x 64.36
     - 100,978
     - 126,100
   * - keep-out
     - 1
     - 300 x 300
     - 90,000
     - 90,000
   * - standard cells, 0.84 mm2 at 52%
     -
     -
     - 1,615,385
     - 1,615,385
   * - total
     -
     -
     - 2,371,618
     - 2,483,552

The core side is the square root, rounded up to 1,576 um. The final figure
comes from the synthesis of the frozen design and is fixed at RTL freeze. The
floorplan scripts derive it the same way and report it with each run.

As built, the flow's core-size report for the frozen RTL (run r04) counts
138,852 um2 of top cells, 257,888 um2 for each engine and 107,383 um2 of scan
flop growth, and allows 15% for repair, so 876,313 um2 of cells need
1,685,218 um2 of free core at 52%. With the buffers and the engine SRAMs in
their halos (the flow keeps 15 um on the SRAM pin edges, not 10) and the
keep-out, the core is 2,577,220 um2, a side of 1,632.96 um in steps of the
30.24 um row and track grid, and the die is 2,373 um on a side. Each engine
slot is 1,115.52 x 796.32 um. The routed levels grew 12%, not 15%, and
left the chip at 48.2%; with 12% the core is one step smaller (1,602.72 um)
and the chip reaches 51.0%, but there the engine's own layout falls to 33.7%
of Metal2 against the kit's 35%, with all the fill that its rules allow
(run r06). Metal2 straps under the engine's TopMetal1 straps would have
raised it, but the grid builder either leaves out the via stacks through
them or joins the parallel straps along their whole length (run r12). The
core stays at 1,632.96 um.

Each side of the die adds 110 um from the core to the pads for the core ring
and the pad escapes, the 180 um pad cells and 70 um to the die edge for the
seal ring, so the die is 1,576 + 2 x 360 = 2,296 um on a side.

Pad ring
--------

The 56-lead QFN gives 14 lead positions a side. We place 52 pads of 80 um and
leave four positions at the north-east end of the north side as I/O filler, for
the process monitor of the next revision.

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
Between the 180 um corners each side has 2,296 - 2 x 70 - 2 x 180 = 1,796 um,
which gives a pad pitch of 128.3 um with 48.3 um of filler between pads. With
the pads abutted the die would need only 14 x 80 + 2 x 180 + 2 x 70 = 1,620
um, so the die is set by the core and not by the pads.

Floorplan
---------

Coordinates are in um from the south-west corner of the core.

.. code-block:: text

    1576 +--------+----+--------------------------------+---+------------+
         |        |    |                                |   |  keep-out  |
         |   L1   | FE |  u_engine1 (MX)                |   |            |
         | buffer | RR |                                |   +------------+ 1276
         |        |    |                                |   |            |
         |        |    |  lanes along the port edge     |   |    top     |
     853 +--------+    |                      host, scan|   |   logic    |
         |junction|    +====== spine: clock trunk ======+   |   column   |
     723 +--------+    |                      host, scan|   |            |
         |        |    |  lanes along the port edge     |   |            |
         |   L2   | FE |                                |   |            |
         | buffer | RR |  u_engine0 (R0)                |   |            |
         |        |    |                                |   |            |
       0 +--------+----+--------------------------------+---+------------+
         0       137  197                             1256 1276        1576

* The west column holds the two buffers against the west edge of the core,
  turned so that their pin edges face east at x = 137. The L1 buffer is in the
  north half and the L2 buffer in the south half. The junction between them
  (y = 723 to 853) holds the read multiplexer and the scheduler.
* A strip of 60 um between the buffers' pin edges and the engines holds the
  front ends (FE), the read registers (RR) and the vertical buses.
* The engines are stacked, ``u_engine0`` south (y = 0 to 768) and
  ``u_engine1`` mirrored north (y = 808 to 1,576), both from x = 197 to 1,256.
  Their port edges face the 40 um spine, and each input corner is at the west
  end of the port edge next to the junction.
* Inside an engine the SRAM stack stands in the corner away from the port
  edge, with the accumulator and snapshot SRAMs facing each other across the
  80 um drain channel and the state SRAM back to back with the snapshot. The
  lane row runs along the port edge with lane 0 at the input corner.
* The engine's read and schedule pins sit at the input corner and its clock
  pin mid-way along the port edge. The host and scan pins sit on the east
  edge within 350 um of the spine, facing the top logic column across a 20 um
  channel.
* The top logic column (x = 1,276 to 1,576, y = 0 to 1,276) holds the SPI
  slave, register file, monitor, reset and test control and the clock root,
  close to the south and east pads.
* The keep-out is the north-east 300 x 300 um of the core. It holds no cells
  and no routing below TopMetal2.

The host pins stay off the spine because of its tracks. Both host ports
together are 280 wires (140 per engine), and a 40 um spine has about 190
horizontal tracks on Metal3 and Metal5, so host pins on the port edges would
overflow the spine where it meets the top column. On the east edges the same
wires cross only the 20 um channel.

The strip under the keep-out takes only top logic, so the levels are not
equally dense. With the first estimates the engine slot of 1,059 x 768 um
(0.813 mm2) leaves 0.537 mm2 after its SRAMs and halos, and 0.35 mm2 of cells
fill it to 65%. The top has 0.541 mm2 for 0.14 mm2 of cells (26%), and the chip
as a whole is at 52%. The engine must show no global-route overflow at its
density before RTL freeze. If it cannot, the top column gives way, and the
core is not enlarged.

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
  symmetric about the core's middle, so that the mirrored engine 1 has them
  where engine 0 does. The engine's own GDS carries TopMetal2 fill that keeps
  3 um off those straps and their vias, for the kit's TopMetal2 density at
  the engine's own sign-off.
* The reset nets that reach 64 or more registers are trees of buffers by
  location, built at placement as a clock tree is: leaf buffers beside groups
  of at most 16 loads, levels of at most 8 above.
* TopMetal2 crosses the keep-out, which is the only layer allowed there.

Static IR drop is limited to 3% of the 1.2 V supply in total. The drops of the
two levels add, so we share them as 2.0% (24 mV) for the chip, from the pads to
the engine's supply pins, and 1.0% (12 mV) inside the engine. Currents are held
to the DC current density of the technology LEF.

On TopMetal2 a line wider than 5 um keeps 5 um from a neighbour that runs
beside it for more than 50 um. This applies to rings and straps too, so the
VDD and VSS rings and any strap pair wider than 5 um are drawn at 5 um spacing.

Scan and clock gating
---------------------

The chip has full scan with four chains of about 1,950 flops. Chain ``k`` runs
from ``scan_in[k]`` through a quarter of the top's flops (about 300) into chain
``k % 2`` of engine ``k / 2`` (about 1,650) and out at ``scan_out[k]``. Each
engine has two chains and its own scan ports. At 25 MHz one load takes about
78 us. ``scan_en`` reaches about 7,800 flops and gets its own buffer tree.

As built (run r07) each chain has 469 top flops and 1,381 or 1,382 in the
engine. The top's segment of chain ``k`` ends in link register ``k``
(``sqm_scan_link``), which drives the engine's chain input in the RTL too.
Inside a segment the chain leaves the core clock's flops only for the flops
of one other clock at a time and comes back, so every scan link crosses
between ``clk_core`` and one other clock, whose crossings the constraints
bound in operation. The tester changes its inputs at the falling edge of
``clk_core`` in shift.

Every clock gate is ``sg13g2_slgcp_1`` behind ``sqm_clock_gate``, with the
scan enable on ``scan_en``, so every gated clock runs during shift.

Bus plan
--------

Lengths below are estimates from the floorplan coordinates, as Manhattan
distances between the planned pin and register positions. They are replaced by
the figures of the first placed run.

The bound of seven cycles has no spare cycle, so no bus on the read path can
take a pipeline station. Each must close in its one cycle with repeaters. With
the kit's wire figures a route of 1 mm has under 0.2 ns of RC delay, so drive
strength and slew decide the repeaters, not the length.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - From, to
     - Length
     - Layers
     - Repeaters
     - Stations
   * - buffer read address
     - 8 and enable, two per engine
     - engine input corner, multiplexer in the junction, ``B_ADDR`` at the middle of the buffer edge
     - about 500 um
     - Metal4 in the west strip, Metal3 jogs
     - 1 to 2
     - none
   * - buffer read data
     - 32, one bus per buffer
     - read registers along the buffer edge to both engines' input registers
     - about 840 um
     - Metal4 and Metal2 in the west strip
     - 1 to 2 per bit
     - none
   * - L1 broadcast
     - 6 per engine
     - wiped-sample register to the lane-group registers
     - about 1,050 um
     - Metal3 and Metal5 along the lane row
     - 2 to 3
     - none
   * - L2 delay line
     - 6 per lane
     - lane to lane
     - 32 um a hop (25 at LAGS = 40)
     - Metal2 and Metal3
     - none
     - a register in every lane
   * - lane sums to the drain
     - 32 per lane
     - shadow chain, then chain end to the drain channel
     - 32 um a hop, about 500 um to the drain
     - Metal3 and Metal4
     - 2 on the run to the drain
     - 1 allowed
   * - host port
     - 64 write, 64 read, 12 address and control, per engine
     - register file to the engine's east-edge pins
     - about 300 um
     - Metal3 and Metal5
     - from placement
     - 1 allowed

The drain and the host port lie outside the seven-cycle bound. The drain has
``2 x LAGS`` cycles per slot, and the host has up to 20 core cycles for a read
answer, so either can take a station if a placed run asks for one. If a stage
of the read path misses its cycle, we mend it by placement or repeaters. A
station there would need stages 4 and 5 merged.

The west strip carries about 50 vertical wires beside each buffer at its
junction end (32 data and two engines' address and enable). The strip is 60 um
wide, which gives 125 Metal4 tracks.

Engine port budgets
-------------------

Every engine port is timed on ``clk_core`` from the mean clock arrival at the
engine's registers. Each boundary path runs from a register on one side to a
register on the other, so each side gets half the period: 3.491 ns in
``func`` and 20 ns in ``shift``, as input and as output delay, with minimum
delays of 0. Inputs are driven by sg13g2_buf_4, and each output carries
50 fF, which is the top's first buffer and about 250 um of wire at
0.17 fF/um. The estimates below are for the slow corner, with 6.77 ns usable
after the 0.21 ns setup uncertainty.

============================================ =============================== ================================ ===============
Path                                         Top side (ns)                   Engine side (ns)                 Margin top /
                                                                                                              engine (ns)
============================================ =============================== ================================ ===============
cycle 1: address register to ``B_ADDR``,     wire 0.3, mux 0.3, SRAM setup   clock to output 0.45, port       2.3 / 2.6
500 um and the TDM mux                       0 or less, SRAM clock up to     buffer 0.2: 0.65
                                             0.6 early: 1.2
cycle 3: read register to engine input       clock to output 0.45, repeated  port buffer 0.2, window select   2.2 / 2.6
register, 900 um                             wire 0.5, clock offset 0.3:     0.3, setup 0.15: 0.65
                                             1.25
schedule and host ports, up to 1.2 mm,       1.45 at most                    0.8 at most                      2.0 or more
registered both sides
``rst_n`` from the top's synchronizer        1.35                            reset tree over about 2,800      2.1 / 1.9
                                                                             flops 1.2, recovery 0.2
============================================ =============================== ================================ ===============

With minimum delays of 0 the engine repairs hold on its own inputs, and the
top owns the SRAM address hold on its side, up to 1.38 ns at the slow corner
and 0.64 ns at the fast one, less the 0.3 to 0.6 ns by which the buffers'
clock pins are early. These are estimates. The figures that count are the
sign-off runs' slack at each level, and the flat timing across both.
