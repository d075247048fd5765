Albiorix-SQM integration notes
==============================

Albiorix-SQM is one IHP SG13G2 die, 2,433.44 um on a side (run r19), in a
56-lead QFN with 52 pads. The chip correlates the L1 and L2 samples of two
front ends on the core clock and answers a tracking receiver over SPI. Its
pins, registers and their behaviour are specified in the interface
specification, and the rules here are those that a board, a tester or a chip
that places the hardened engine ``sqm_engine`` must keep in addition.

Chip
----

Supplies
~~~~~~~~

The core runs on VDD at 1.2 V and the pad ring on IOVDD at 3.3 V, with VSS
and IOVSS as their grounds. Sign-off covers VDD from 1.08 to 1.32 V and
IOVDD from 3.0 to 3.6 V, from -40 to 125 C, at the kit's slow, typical and
fast corners. Every input and output is 3.3 V CMOS, and the pad cells shift
the levels to and from the core supply.

Leads are numbered as in the Pad list, section Leads, from lead 1 at the
north end of the west side counter-clockwise as seen from the top.
Every side has pads of all four supplies:

========= ======= ===================================== =====
Supply    Nominal Leads                                 Pads
========= ======= ===================================== =====
VDD       1.2 V   7, 16, 22, 34, 48, 51, 53, 56         8
VSS       0 V     8, 17, 23, 35, 47, 50, 52, 55         8
IOVDD     3.3 V   1, 15, 42, 54                         4
IOVSS     0 V     14, 18, 29, 49                        4
========= ======= ===================================== =====

The core supply pads feed a core ring on TopMetal1 and TopMetal2 around the
core, and the I/O supply pads feed the rails of the abutted pad cells. The
static IR drop of the core supply at sign-off in run r19 was 0.44%
(5.2 mV) on VDD and 0.27% (3.3 mV) on VSS, against the 2.0% allowed for the
chip.

Power
~~~~~

The sign-off command's power check gives the power of each level on the
testbench's workload run at 143.22 MHz, typical corner, with extracted
parasitics (the engine's figure counts once for each copy at the chip).
``flow/power_breakdown.py`` splits its instance table by kind of cell and
by module. Release 1.4 drew 37.27 mW against 31.44 mW in 1.3, and nearly
all of the rise was the clock pins of the self-test's registers, which ran
on the free clock though they are idle in ``func``, and the tree that drove
them. Release 1.5 stops those clocks between runs at their cause: each
engine's ``u_mbist``, the top's ``u_buffer_mbist`` and the run registers of
``u_bist_control`` take ``clk_core`` through a clock gate that opens only
for a run, for one edge after it and during reset. The chip then draws
32.38 mW (engines 12.86 mW each, top 6.66 mW). Release 1.6 draws 32.57 mW
(engines 12.82 mW each, top 6.93 mW):

=================== ============ ============ ============ ============ ============ ============ ============ ============
Kind (mW)           Engine 1.3   Engine 1.4   Engine 1.5   Engine 1.6   Top 1.3      Top 1.4      Top 1.5      Top 1.6
=================== ============ ============ ============ ============ ============ ============ ============ ============
clock network       2.807        3.330        3.032        3.017        2.123        3.060        2.346        2.627
registers           6.588        7.595        6.623        6.613        3.644        5.147        3.734        3.741
logic               2.512        2.660        2.557        2.543        0.181        0.218        0.206        0.187
memories            0.649        0.649        0.649        0.649        0.308        0.309        0.310        0.309
pads                --           --           --           --           0.071        0.063        0.064        0.063
total               12.557       14.235       12.862       12.823       6.327        8.798        6.659        6.928
=================== ============ ============ ============ ============ ============ ============ ============ ============

=============================== ========== ========== ========== ==========
Module (mW)                     1.3        1.4        1.5        1.6
=============================== ========== ========== ========== ==========
engine ``u_mbist``              --         0.967      0.010      0.016
engine top-level cells (tree)   5.234      5.892      5.491      5.463
top ``u_buffer_mbist``          --         1.148      0.032      0.032
top ``u_bist_control``          --         0.318      0.020      0.020
top top-level cells (tree)      2.250      3.201      2.471      2.730
=============================== ========== ========== ========== ==========

The figures come from the release builds of run r18 (1.3), run r20 (1.4)
and run r21 (1.5), and from the record runs of run r23 (1.6) on the build
of commit 634b295. The clock network holds the tree's buffers, the clock
gates and the clock multiplexers, and the top-level cells are mostly the
tree's buffers. What 1.5 still draws over 1.3, 0.3 mW in each engine and
0.3 mW in the top, is the larger tree that reaches the test registers'
gates and the observe registers, and the repair buffers of the larger
outline. The top's 0.27 mW more in 1.6 is in its clock network (0.28 mW), while
its registers and logic are within 0.02 mW of 1.5; which of the clock
tree's changes since 1.5 causes it was not analysed.

Power-up
~~~~~~~~

The chip has no power-on reset and no supply sequencing of its own. The
kit's I/O library states no order between VDD and IOVDD, and the project has
not simulated the pads while a supply ramps, so the levels at the output
pads are undefined until both supplies are up. ``rst_n`` must be held low
from power-up until VDD and IOVDD are within their range, and then for at
least 200 ns. While ``rst_n`` is low, ``alarm`` and ``spi_miso`` are driven
low.

The input pads contain only their ESD diodes and the level shifter to the
core, with no pull-up or pull-down, so every input must be driven. In
operation ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` are tied low, and
``scan_out[3:0]`` follow the last flop of each chain and toggle with the
design's activity. ``spi_miso`` and ``alarm`` have 16 mA drivers and
``scan_out[3:0]`` 4 mA drivers. The constraints load every output with
10 pF.

The SRAMs power up with unknown contents. The engines clear their state
memories after every reset, and no lag sum is read before it has been
written. The four-state check of the RTL finds no unknown on ``alarm``,
``spi_miso`` or ``scan_out`` from reset through three epoch strobes
(run r19).

Output pads and the board load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The board's 10 pF, with the pad and bond pad, puts 11.8 pF on each output
pad, far past the load that the kit's I/O Liberty characterises the pads
for: its ``max_capacitance`` on the pad pin is 2.10 pF for the 16 mA pad
and 0.66 pF for the 4 mA pad at the slow corner (4.21 and 1.11 pF at
typical, 6.50 and 1.69 pF at fast). The delay tables run to 15 pF for the
16 mA pad and to 10 pF for the 4 mA pad, and the sign-off command holds a
board-facing pad's load to its table's range. The output timing at these
pins is therefore extrapolated past the pads' characterised load, not
characterised, and should be confirmed on the board. With that caveat the
sign-off run of run r21 gives, at the pins:

============ =============================== ============ ============
Output       Check                           Slow (ns)    Fast (ns)
============ =============================== ============ ============
``alarm``    setup, two core periods, func   +4.550       +9.976
``alarm``    hold, func                      +7.422       +2.854
``spi_miso`` setup against ``spi_sclk``       +6.148       +11.206
``spi_miso`` hold, func                       +57.120      +52.735
``scan_out`` setup, shift                    +15.077      +23.598
``scan_out`` hold, shift                     +12.125      +5.014
============ =============================== ============ ============

The chip's own final layout report (``reports/final_limits.rpt``) lists 73
limit violations, and every one of them is on a pad pin or a chip port
facing the board: the maximum slew and capacitance of the six output pads'
pad pins under the 11.8 pF, the maximum slew of the 22 input pads' pad
pins and of the input ports, and the maximum capacitance of the input
ports, where the constraints' board driver and the kit's pad limits meet.
None is on a net inside the core, and the sign-off command's electrical
check, which judges the core's nets and leaves the board-facing pad pins
to their tables, passes.

Reset
~~~~~

``rst_n`` resets every register at once. Each clock domain is released by
a two-flop synchronizer on its own clock, and each engine releases its
registers through a synchronizer of its own behind its ``rst_n`` pin. Only
the SPI command registers take ``rst_n`` directly. The operating constraints
hold the pad-to-register delay of ``rst_n`` within 20 ns, a tenth of its
minimum pulse. The rules at the pins are:

========================================= ============== ==========================================
Rule                                      Figure         Reason
========================================= ============== ==========================================
``rst_n`` low                             200 ns or more every register is cleared
``spi_sclk`` when ``rst_n`` rises         low, no frame  the SPI command registers take ``rst_n``
                                                         without a synchronizer
``spi_cs_n`` high after ``rst_n`` rises   100 ns or more the core must see ``spi_cs_n`` high before
                                                         the SPI frame logic accepts a frame
reads after ``rst_n`` rises               64 core cycles the engines clear their state memories,
                                                         and a read answer may come late
========================================= ============== ==========================================

A frame that starts within 100 ns of the release may be lost, and one cut by
``rst_n`` is dropped whole (the interface specification, section Resets). A
read that comes late returns all ones and sets ``EVENTS.read_late``. After a
reset the band offset is measured at the first epoch, and lag sums, peaks
and ``alarm`` become valid at the second swap block.

Clocks
~~~~~~

============ ================= ============================= ====================================
Clock        Frequency         Source                        At the pins
============ ================= ============================= ====================================
``clk_core`` 143.22 MHz,       board                         timed at 6.982 ns, 40 ns in shift
             25 MHz in shift
``l1_clk``   20.46 MHz         L1 front end, forwarded with  ``l1_data`` changes 2 to 20 ns after
                               ``l1_data``                   the rising edge at the pad
``l2_clk``   20.46 MHz         L2 front end, forwarded with  ``l2_data`` as ``l1_data``
                               ``l2_data``
``spi_sclk`` up to 10 MHz      host                          mode 0, low between frames
============ ================= ============================= ====================================

The core clock is seven times the sample rate, 7 x 20.46 MHz, but the four
clocks need no phase relation. Every crossing passes a two-flop synchronizer,
or a held value that a synchronized toggle or Gray-coded pointer qualifies
(the floorplan and clocking plan, section Crossings). The rate matters. The
engines keep up with the blocks while ``clk_core`` runs no more than 558 ppm
slow against the band clocks. ``clk_core`` must run at 130 MHz or more.
Between 558 ppm slow and that limit the engines can fall behind, and blocks
that they reach too late are dropped, which ``DROPPED`` counts. Below it a
block that starts late can read L2 samples that the ring has already
overwritten (the floorplan and clocking plan, section Ring margin).
``clk_core`` must not run above 143.22 MHz, the frequency at which it is
timed. A core clock derived from the receiver's sample clock reference meets
both limits.

Epoch strobe and alarm
~~~~~~~~~~~~~~~~~~~~~~

``epoch`` is asynchronous and active high, normally 10 Hz from the receiver.
It must stay high and low for at least 200 ns each, and its rising edges must
be at least eight blocks (200.2 us) apart. The two bands and the core
synchronize it separately, and the constraints hold the delay from the pad to
each synchronizer within one core period (6.982 ns), so that the three
captures stay together.

``alarm`` is a core-clock output that changes at most once per monitor pass,
after the swap block of each epoch, and is held low until the first valid
pass. The constraints give its pad two core periods into 10 pF, and the
receiver samples it on its own clock.

SPI
~~~

SPI runs in mode 0 at up to 10 MHz, most significant bit first. Frames,
commands and registers are specified in the interface specification,
sections SPI and Registers. The timing at the pins, as constrained and met
in the sign-off timing of run r19:

========================== ======================================================
Pin                        Timing
========================== ======================================================
``spi_cs_n``, ``spi_mosi`` change 0 to 40 ns after the falling edge of
                           ``spi_sclk``
``spi_miso``               changes on the falling edge, and leaves 35 ns before
                           the rising edge for the board and the host's setup
``spi_cs_n`` high          at least 100 ns between frames
read answer                ready by the last dummy clock, at most 20 core cycles
========================== ======================================================

Memory self-test
~~~~~~~~~~~~~~~~

The eight SRAMs test themselves over SPI in operation, with ``test_mode``
low and every clock running (interface specification, section Memory
self-test). The tester runs the self-test first, then enters test mode for
the scan patterns:

1. ``rst_n`` is released with the band clocks and ``clk_core`` running, and
   ``spi_cs_n`` high for 100 ns after it. The engines clear their state
   memories in their first 64 core cycles.
2. ``CONTROL`` is written with ``hold`` (0x20), and ``STATUS.running`` is
   polled until it reads 0.
3. ``BIST`` is written with 1, and ``STATUS.bist_busy`` is polled until it
   reads 0. The engines' run takes 16,155 core cycles, 112.8 us at
   143.22 MHz. ``BIST_RESULT[0]`` to ``[5]`` then read 0x3 (done and pass).
4. ``BIST`` is written with 2 for the buffers' run, which takes 22,731 to
   22,744 core cycles with both band clocks at 20.46 MHz (158.7 to 158.8 us),
   and up to 16,384 cycles more for a band clock that does not run. The fill
   passes run on the band clocks, so the count follows their phase against
   ``clk_core``, by up to six cycles for each band. ``BIST_RESULT[6]`` and
   ``[7]`` then read 0x3. A result of 0x11 (done and not run) means that the
   band's clock did not run, which is a test setup fault, not a memory fault.
5. ``BIST`` is read: a start that was refused reads bit 8 with its reasons.
6. Without any ``STATE`` or ``SNAPSHOT`` read, which would change a
   memory's read data, ``rst_n`` is taken low and test mode is entered as
   below.

Each memory's read data then holds the last word that the self-test read:
ones in the odd bits (0xAAAA_AAAA_AAAA_AAAA) for the engines' memories and
zero for the buffers. In test mode every memory's enables are held off, so
these words and the memories' contents stay through shift and capture, and
the flops that take read data capture known values.

Test mode and scan
~~~~~~~~~~~~~~~~~~

With ``test_mode`` high every register runs on ``clk_core``, and its reset
comes from ``rst_n`` alone, past the engines' own reset synchronizers. The
``CONTROL`` reset bits and ``spi_cs_n`` are gated off, so a shifted pattern
resets nothing. Four chains run from ``scan_in[k]`` to ``scan_out[k]``, each
through about a quarter of the top's flops, whose last is the chain's link
register, and then through one chain of an engine (chains 0 and 2 through
engine chain 0, chains 1 and 3 through engine chain 1). The chains do not
invert. Lengths are from the hand-off chain lists of run r19:

===== ================== =================== ========= ==================== =====
Chain Input, lead        Output, lead        Top flops Engine flops         Flops
===== ================== =================== ========= ==================== =====
0     ``scan_in[0]``, 30 ``scan_out[0]``, 31 594       ``u_engine0``, 1,502 2,096
1     ``scan_in[1]``, 32 ``scan_out[1]``, 33 594       ``u_engine0``, 1,501 2,095
2     ``scan_in[2]``, 38 ``scan_out[2]``, 39 594       ``u_engine1``, 1,502 2,096
3     ``scan_in[3]``, 40 ``scan_out[3]``, 41 592       ``u_engine1``, 1,501 2,093
===== ================== =================== ========= ==================== =====

``test_mode`` is on lead 36 and ``scan_en`` on lead 37. The tester holds
these pins through every load, capture and unload:

============================= ===== =============================================
Pin                           Value Reason
============================= ===== =============================================
``test_mode``                 1     selects ``clk_core`` and ``rst_n`` for every
                                    register and holds every memory's
                                    enables off
``l1_clk``, ``l2_clk``,       0     the functional clocks are deselected, and a
``spi_sclk``                        low input keeps the clock multiplexers quiet
============================= ===== =============================================

The data inputs ``l1_data[3:0]``, ``l2_data[3:0]``, ``spi_cs_n``,
``spi_mosi`` and ``epoch`` take a value for each pattern. The top's flops
capture them, so they are part of the pattern like the loaded bits. A test
runs as follows:

1. With ``rst_n`` low, ``test_mode`` is set high and ``l1_clk``, ``l2_clk``
   and ``spi_sclk`` are held low. ``test_mode`` must change only while
   ``rst_n`` is low, because each domain's clock select is a plain
   multiplexer cell and may glitch as it switches.
2. ``rst_n`` is released. It stays high through every shift, since in test
   mode it clears every register directly, and only a reset pattern's
   capture cycle takes it low (step 4).
3. Load: ``scan_en`` is high and ``clk_core`` runs at up to 25 MHz (40 ns).
   A load of the longest chain takes 2,096 shifts, 83.8 us. The tester
   changes ``scan_in`` within 2 ns of each falling edge of ``clk_core``. It
   sets the data inputs to the pattern's values with the first shift of the
   load and holds them until the capture edge.
4. Capture: ``scan_en`` falls within 2 ns of the falling edge that ends the
   last shift, and one rising edge of ``clk_core`` follows. ``scan_in``
   keeps the last shifted bit through the capture cycle, because the link
   registers capture it. A reset pattern takes ``rst_n`` low within 2 ns of
   the same falling edge. Held low across the capture edge, it rises with
   ``scan_en``, and ``scan_out`` must not be strobed before that capture
   edge, because the cleared flops reach it up to 24 ns after ``rst_n``
   falls at the slow corner. A pulse that ends before the capture edge needs
   a longer cycle: the tester leaves out the next rising edge, raises
   ``rst_n`` within 2 ns of the falling-edge time after it, at least 18 ns
   before the capture edge, and the capture edge then starts from the reset
   state.
5. Unload: ``scan_en`` rises within 2 ns of the next falling edge, and the
   next pattern's load shifts the capture out. The tester strobes
   ``scan_out`` 10 ns before each rising edge. The first strobe of an unload,
   before its first shift, gives the last flop of each chain.

The shift constraints time this sequence: every tester input, ``scan_en``
and ``rst_n`` included, changes 18 to 22 ns after the rising edge and every
output is strobed 10 ns before the next one, so shift cycles, capture cycles
and the switch of ``scan_en`` are all timed at 40 ns. The release of
``rst_n`` is checked for recovery at the slow corner and for removal at the
fast one. ``alarm`` and ``spi_miso`` are not strobed.

In run r19, 448 of the 8,380 chain flops (5.3%) take memory read data in
their capture. After the self-test above they capture the word that it
read last, which the held-off enables keep. Without the self-test the
memories' read data is unknown, and these flops must be masked in the
tester's expected data in every pattern that selects that data.

The scan shift check passes alternating, walking and all-ones patterns
through every chain at 25 MHz with no bit lost (23,090 shifts in run r19).
The capture check runs 64 random patterns in this sequence, two of them
shifted in and out, from unknown memory contents. In run r19 2.2% of its
captured bits were unknown, all of them from the 448 flops above
(Albiorix-SQM verification, section Scan capture and fault coverage).

Keep-out and spare leads
~~~~~~~~~~~~~~~~~~~~~~~~

The north-east 300 x 300 um of the core is held for the process monitor of
the next revision. In the floorplan of run r19 it spans x = 1,763.52 to
2,063.52 um and y = 1,763.88 to 2,063.88 um of the die. It holds no cells
and no wiring below TopMetal2, and only the chip's TopMetal2 straps cross
it. It does hold floating fill: widely spaced squares on Metal1 to Metal5,
fill on both TopMetal layers, and Activ and GatPoly fill. The kit's density
windows and its global figures cover the keep-out like any other area, and
an empty corner beside routed core would be a local density step for
planarization. Since release 1.3 its metal fill is sparse, 33.7 to 45.0% of
each layer in run r18, like the core around it (the full fill tiers had
reached 79% there in release 1.2). That share has not been measured again
on the outline of release 1.4. The next revision removes the fill where the
monitor goes.

The four lead positions at the east end of the north side (leads 43 to
46) hold I/O filler and no pads or bond pads, so their leads are not
bonded in this revision. They are held for the process monitor's pads.

Engine as a hard macro
----------------------

``sqm_engine`` is hardened once and placed twice, ``u_engine0`` in R0 and
``u_engine1`` mirrored (MX). Its outline is the slot that the chip's core
size leaves, 1,166.40 x 815.22 um in run r19. Release 1.4 adds the
self-test and test-mode ports on the east edge and a reset synchronizer
inside the engine. The pin, supply and clock figures below are from the
views of run r19 where no other run is named.

Views
~~~~~

``make handoff`` writes the views of each level to
``build/handoff/sqm_engine/`` and ``build/handoff/sqm_chip/``. The engine's
are:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``sqm_engine.lef``
     - abstract: outline, pins, supply straps, and obstructions on Metal1 to
       TopMetal1 over the whole outline
   * - ``sqm_engine_slow.lib``, ``sqm_engine_typ.lib``,
       ``sqm_engine_fast.lib``
     - timing views, each written in a session of its own with that corner's
       libraries alone, from the final database, the corner's SPEF and the
       operating constraints without driving cells
   * - ``sqm_engine.v``
     - netlist after the ECO stage
   * - ``sqm_engine_slow.spef``, ``sqm_engine_typ.spef``,
       ``sqm_engine_fast.spef``
     - parasitics per corner
   * - ``sqm_engine_func.sdc``, ``sqm_engine_shift.sdc``
     - the constraints of each mode after the clock tree, with the clock
       propagated and the port delays referred to a register's clock pin
   * - ``sqm_engine_scan_chains.txt``
     - the scan chains of the routed layout, each flop in order from scan
       input to scan output with its polarity
   * - ``sqm_engine.gds``
     - layout, with fill on Metal1 to TopMetal1 and none on TopMetal2

The chip's set holds the same views of ``sqm_chip``, and its pad list
besides, as ``pad_list.csv`` and ``pad_list.rst`` (the Pad list).

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The timing views carry no driving cell on any input,
because a driver on ``clk_core`` would be counted into every arc. They are
written under the operating constraints with ``scan_en`` free, so they hold
the arcs of ``scan_en`` and, for every other pin, the worse of operation and
shift. The chip's operating constraints hold ``scan_en`` low, which leaves
out the shift arcs. Its shift constraints leave ``scan_en`` free with the
tester's timing, so that mode times shift cycles, capture cycles and the
switch of ``scan_en`` between them, and it reaches the engine's scan chains
through the ``scan_in`` and ``scan_out`` arcs.

The boundary check (``checks/boundary_timing.py``) times the chip once with
these views and once flat, on the same netlists, SPEF and Liberty, in both
modes at all three corners. For the ten worst pins in each direction and
check, the views agree with flat timing within 20 ps or err to the
pessimistic side (run r19). The exception is ``rst_n`` in shift mode. The
views are written under the operating constraints, where ``rst_n`` reaches
only the engine's synchronizer, while in test mode it bypasses the
synchronizer and drives every register's reset and the self-test's run
clock gate. The views therefore read it up to 3.79 ns more kindly than flat
timing at the slow corner, 2.22 ns at the typical one and 1.47 ns at the
fast one. The check waives the engines' ``rst_n`` pins in shift up to
4.0 ns, and flat timing, which times the release against ``clk_core``,
holds the real paths (+9.49 ns at the run gate, slow). In operation the
release is timed at the engine's own synchronizer, and the views agree with
flat timing there.

Pins
~~~~

Edges are given for ``u_engine0`` (R0), whose port edge is the north edge.
In ``u_engine1`` the port edge faces south, onto the spine.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Position, run r19
   * - ``rst_n``, ``slot_start``, ``slot_index[2:0]``, ``block_*``,
       ``sched_ready``, ``snapshot_done``, ``read_turn``,
       ``l1_read_enable``, ``l1_read_address[7:0]``, ``l2_read_*``
     - 42
     - north, west end
     - Metal4
     - x = 30.7 to 129.1 um
   * - ``clk_core``
     - 1
     - north, middle
     - Metal4
     - x = 583.2 um
   * - ``l1_read_data[31:0]``, ``l2_read_data[31:0]``
     - 64
     - west
     - Metal3
     - 23.9 to 156.2 um below the port edge
   * - ``host_*``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``,
       ``test_mode``
     - 146
     - east
     - Metal3
     - 15.5 to 422.9 um below the port edge
   * - ``bist_run``, ``bist_done[2:0]``, ``bist_fail[2:0]``,
       ``bist_address[23:0]``, ``bist_bit[17:0]``, ``bist_pass[11:0]``
     - 61
     - east
     - Metal3
     - 317.9 to 456.5 um below the port edge, among the ``host_read_data``
       pins
   * - ``VDD``, ``VSS``
     - 2
     - over the outline
     - TopMetal1
     - straps, see Supply pins

Pins on the port edge lie on the vertical Metal4 tracks and pins on the side
edges on the horizontal Metal3 tracks, at least 2 um apart. The read data
pins stay within 160 um of the port edge. With the test and self-test ports
the east edge holds 207 pins, so its pins are allowed 460 um from the port
edge, against 350 um before release 1.4. Every port, ``clk_core`` and ``test_mode`` included, has a buffer
of its own beside its pin inside the engine, so the chip sees one cell at
each pin.

``test_mode`` is held at 0 in operation and at 1 in shift and capture. The
self-test ports are level signals between the top's ``u_bist_control`` and
the engine's controller ``u_mbist``. ``bist_run`` starts the engine's run and
holds its host port, which answers every request with zero while it is
high. ``bist_done[m]`` rises when memory ``m`` (0 the accumulator, 1 the
snapshot, 2 the state memory) has ended its test, so ``bist_done[2]`` marks
the end of the run, and an abort keeps the results of the memories whose bit
had risen. With it ``bist_fail[m]``,
``bist_address[8m+7:8m]``, ``bist_bit[6m+5:6m]`` and ``bist_pass[4m+3:4m]``
give its result with the first failing read's address, bit and March pass,
which the top keeps in ``BIST_RESULT`` (interface specification, section
Memory self-test).

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are TopMetal1 straps 2.2 um wide, running north to south
over the engine's height but for 3 to 6 um at each end. They
alternate every 25 um, with ``VSS`` centred at x = 10 um and ``VDD`` at
x = 35 um, so each net has a strap every 50 um (23 ``VDD`` and 24 ``VSS``
straps in run r19). The chip joins them through TopVia2 where its own
TopMetal2 straps cross, which run east to west, 4 um wide, every 50 um with
the nets alternating. The abstract also lists the ends of the Metal1 rails
and of the SRAM grid's Metal5 stripes at the outline as supply pin shapes.
The chip makes no connection to them. The engine's share of the static IR
drop is 1.0% (12 mV). At sign-off in run r19 the engine's own drop was
0.049% (0.59 mV) on ``VDD`` and 0.043% (0.52 mV) on ``VSS``.

Layers over the engine
~~~~~~~~~~~~~~~~~~~~~~

The engine routes its signals on Metal2 to Metal5 and its supply straps on
TopMetal1, and its abstract blocks Metal1 to TopMetal1 over the whole
outline. The chip routes no signal across it. TopMetal2 over the engine
belongs to the chip, which draws its power straps there and fills the rest
when it merges its GDS, 3 um off its own shapes.

The engine's fill is drawn without the chip's wires, which may run up to
its outline. Its fill on Metal1 to Metal5 keeps 0.5 um inside the outline,
over the kit's 0.42 um filler space to metal (MFil.c), and its TopMetal1
fill 3.05 um, over the kit's 3 um (TM1Fil.c), so the fill keeps those
spaces from any wire of the chip outside the outline. The project's edge
DRC check runs the kit's main and maximal decks on a band of +-20 um around
both engines in the chip's GDS.

In runs r07 to r09 the engine's GDS carried TopMetal2 fill of its own, kept
3 um off the chip's straps and vias, which the fill step read from the
chip's floorplan. That tied the engine's GDS to one chip outline and strap
pattern, and a derivative with another outline or strap pitch would have
needed a new engine GDS. The engine's GDS now fills Metal1 to TopMetal1
only, and the chip fills TopMetal2 where its own straps are known.

The kit's global and windowed density rules hold for the whole die. They
are judged on the chip's merged, filled GDS with both engines in it, and the
engine's own sign-off does not apply them. A chip that places the engine
must therefore fill TopMetal2 over it and run the density rules on its own
merged GDS.

Clock
~~~~~

The timing views give the engine's clock insertion delay as the clock-tree
path arcs of ``clk_core``. At an input transition of 0.097 ns (run r19):

====================== ======================= ======================= ==============
Corner                 Shortest path, rise /   Longest path, rise /    ``clk_core``
                       fall (ns)               fall (ns)               pin (pF)
====================== ======================= ======================= ==============
slow, 1.08 V, 125 C    0.787 / 0.790           1.363 / 1.289           0.0187
typical, 1.20 V, 25 C  0.530 / 0.539           0.878 / 0.847           0.0198
fast, 1.32 V, -40 C    0.378 / 0.385           0.610 / 0.592           0.0212
====================== ======================= ======================= ==============

The shortest paths end at the SRAM clock pins, which the engine's tree
reaches early on purpose, and the longest at its last register.

The ``clk_core`` pin drives one ``sg13g2_buf_16`` that stands 8 um inside
the port, and that buffer takes the wire to the engine's tree. The pin's
capacitance is therefore 0.0187 pF at the slow corner in run r19, against
0.064 pF in run r09. In the first build of run r13, before the buffer, the
pin drove two buffers of the tree directly over the wire and carried
0.128 pF, and the engine clock pins saw a slew of up to 0.28 ns at the slow
corner in the chip's sign-off timing. The buffer brought that to 0.111 ns at
the slow corner, 0.083 ns at typical and 0.068 ns at fast.

Left as sinks, the engines' clock pins carried their views' longest clock
path (1.42 ns at the slow corner) as insertion delay, and the tree builder
padded every register branch of the top to match. Since release 1.3 the
chip's clock stage (``flow/sqm_chip/clock.tcl``) takes both engine clock
pins off the net while the tree is built. A ``sg13g2_buf_16`` at the clock
pad then takes the 1.5 mm wire to the tree's root, and both engine pins
share one ``sg13g2_buf_16`` in the spine, fed from that pad buffer's net.
Delay buffers (``sg13g2_buf_2``) in front of it place the engines'
registers at the mean of the top's, seven of them in run r20 (ten in run
r19). The engine's register latency is read from the routed engine's own
report (``reports/final_clock.rpt``, 1.267 ns at the slow corner in run
r20), so a
rebuilt engine moves the chip's tree with it, and 0.40 ns is allowed for
what the routed top gains on the engines over the tree stage's estimate.

``make clock-stages`` gives the late arrival of ``clk_core`` by stage, flat
(run r20):

================================================ ========== ==========
Stage                                            Slow (ns)  Fast (ns)
================================================ ========== ==========
clock port to the pad's input (board driver)     2.337      0.758
pad output                                       2.473      0.813
pad buffer's output, the engines' tap            2.663      0.881
engines' clock pins, after seven delay buffers   3.829      1.429
engine's own tree, pin to registers, mean        1.233      0.520
top's tree, tap to registers, mean               2.433      1.019
top's registers, mean                            5.096      1.900
engines' registers, mean                         5.062      1.948
================================================ ========== ==========

The first stage is the constraints' board driver (``sg13g2_buf_4``) on the
bond pad's capacitance and is outside the chip. In run r20 the engines'
registers are clocked 0.034 ns before the top's on average at the slow
corner and 0.048 ns after them at the fast one (0.090 ns before and
0.057 ns after in run r19). Flat timing (``make
clock-edge``) gives the mean late arrival at the registers that ``clk_core``
alone clocks, by group (run r18, not measured again for release 1.4):

============== ========= ============ ============ ============ ============
Group          Registers Slow, mean   Slow, spread Fast, mean   Fast, spread
============== ========= ============ ============ ============ ============
logic column   1,350     4.946 ns     0.296 ns     1.885 ns     0.126 ns
read side      65        4.855 ns     0.100 ns     1.805 ns     0.039 ns
scan links     4         4.936 ns     0.092 ns     1.875 ns     0.025 ns
other top      22        4.838 ns     0.078 ns     1.798 ns     0.023 ns
top, all       1,441     4.940 ns     0.366 ns     1.880 ns     0.192 ns
engines        5,526     4.921 ns     0.588 ns     1.873 ns     0.254 ns
============== ========= ============ ============ ============ ============

The arrivals count from the clock port and include the pad. In run r18 the
engines' registers were clocked 0.019 ns before the top's on average at the
slow corner and 0.007 ns before them at the fast one.

Port budgets
~~~~~~~~~~~~

Every port is timed on ``clk_core`` from the mean clock arrival at the
engine's registers. Each boundary path runs from a register on one side to a
register on the other, so each side has half the clock period, with minimum
delays of 0 (``constraints/sqm_engine_func.sdc`` and
``constraints/sqm_engine_shift.sdc``):

============== ================================================ ======== ========
Group          Ports                                            Budget,  Budget,
                                                                func     shift
============== ================================================ ======== ========
reset          ``rst_n`` in, released by the engine's own       3.491 ns 26 ns
               synchronizer
schedule       ``slot_start``, ``slot_index``, ``block_*`` in,  3.491 ns 20 ns
               ``sched_ready``, ``snapshot_done`` out
buffer reads   ``read_turn``, ``l1_read_data``,                 3.491 ns 20 ns
               ``l2_read_data`` in, ``l1_read_enable``,
               ``l1_read_address``, ``l2_read_*`` out
host           ``host_request``, ``host_write``,                3.491 ns 20 ns
               ``host_address``, ``host_write_data`` in,
               ``host_ack``, ``host_read_data`` out
self-test      ``bist_run`` in, ``bist_done``, ``bist_fail``,   3.491 ns 20 ns
               ``bist_address``, ``bist_bit``, ``bist_pass``
               out
scan           ``scan_in`` in, ``scan_out`` out                 3.491 ns 20 ns
scan enable    ``scan_en`` in, low in operation                 --       20 ns
test mode      ``test_mode`` in, constant in each mode          --       --
============== ================================================ ======== ========

In shift ``rst_n`` is the exception. Test mode bypasses the top's core
reset synchronizer and the engine's own, so ``rst_n`` comes from the
tester's pin, which changes up to 22 ns after the rising edge. At the slow
corner it reaches the engines' port 8.45 ns later at most, flat, and the
engines' registers are clocked 4.90 ns after the clock pin on average, so it
arrives 25.55 ns after the mean clock arrival, and the budget is 26 ns. Its
minimum stays at 0, below the 18.4 ns that the tester's timing gives at the
fast corner.

In its own runs the engine sees ``sg13g2_buf_4`` on every input and 50 fF on
every output. The top must meet the other half from its own registers. Hold
on the engine's inputs is repaired inside the engine, and the top owns the
SRAM address hold on its side. The estimate of each path's share is given in
the floorplan and clocking plan, section Engine port budgets.

The engine's reset synchronizer asserts at once and releases on
``clk_core``. The chip's wire into ``rst_n`` therefore carries the assertion
alone in operation, and the release's recovery is timed inside the engine,
where its views and flat timing read the same path. The two engines may
leave reset one cycle apart, which the scheduler allows, because a slot
starts only when both ``sched_ready`` are high. Across both levels, flat
timing passed in both modes at both corners in run r20, with +0.146 ns of
setup (func, slow) and +0.096 ns of hold (func, fast) on the release
layout (+0.212 and +0.065 ns in run r19). The first layout of run r19 read
+0.085 ns of setup, in the buffers' self-test, before the chip's ECO took a
setup margin of 0.20 ns.

The specification's clock uncertainty of 210 ps for setup and 50 ps for
hold is applied as given. No tool on this machine computes crosstalk delay
or noise, so no timing figure here includes coupling, and none of these
notes claims that the uncertainty covers it. An integrator who needs that
margin must analyse it with a tool that does.

Halo and blockages
~~~~~~~~~~~~~~~~~~

The chip's floorplan (``flow/sqm_chip/floorplan.tcl``) gives each engine:

* a halo of 10 um without rows round its outline;
* the spine between the two port edges, 40.32 um in run r19, held to 20%
  cell density for the wires to the top logic column but for 60 um in its
  middle, under the engines' clock pins, where the clock trunk and the
  engines' clock buffers stand;
* the east channel of 20.16 um (run r19) between its east edge and the top
  logic column, for the host, scan, test and self-test wires;
* below ``u_engine0``, a strip of 22.68 um (six rows) along the core's south
  edge, so that the rows in front of the clock pad take its buffer past the
  engine's halo;
* no wiring over it below TopMetal2, which the abstract's obstructions give.

The engine's abstract carries the antenna gate and diffusion areas of its
pins and the metal inside the engine. The router's own antenna check reads
the nets across the engine's edge more kindly than the sign-off's, which
found one engine input at 206.7 against 200 in a working build of release
1.3 where the router read 141.8 (run r18). Since release 1.3 each engine
input therefore has an ``sg13g2_antennanp`` beside its pin, outside the
halo, placed before global routing (``flow/sqm_chip/route.tcl``, 332
diodes in run r19). A stricter copy of the kit's antenna deck, in which a
diode counts only once a layer joins it (run r11), found no fault on the
merged GDS of releases 1.1, 1.2 and 1.3 (runs r16, r17 and r18). A change of
the engine's pins or of the chip's routing needs that check again. Release
1.4 changed both, and that check has not yet been run on its merged GDS.
The sign-off's own antenna check found no fault in run r19.

Spare cells and metal-only changes
----------------------------------

Both levels carry groups of spare cells, so that a logic fix after tape-out
needs new metal masks only. Each group holds 15 cells in two abutting rows:

=========================================== =========================================
Cells                                       Use
=========================================== =========================================
``inv_1``, ``inv_4``, ``buf_1``, ``buf_4``  inverting or buffering a signal, at two
                                            drive strengths for short and long wires
``nand2_1``, ``nor2_1``, ``and2_1``,        gating a signal or adding a term to a
``or2_1``, ``xor2_1``                       condition, and inverting under a control
``mux2_1``                                  selecting between two sources
``a21oi_1``, ``o21ai_1``                    a two-level term in one cell
``dfrbp_1``                                 a register with asynchronous reset, as
                                            every functional register has
``sdfrbp_1``                                a scan register, for a fix that a later
                                            chain repair must reach
``tielo``                                   holds every input of the group low
=========================================== =========================================

The groups stand on a regular grid wherever it meets free rows, and beside
the logic that fixes are most likely to touch:

========== ========= ============================================ ====== ===== =======
Level      Grid      Beside                                       Groups Cells Share
========== ========= ============================================ ====== ===== =======
engine     150 um    control (2), drain (2), both bands' wipe-off 37     555   2.6%
                     (1 each), state words (2), host port (2)
chip       250 um    scheduler (2), SPI slave, register file,     24     360   2.9%
                     peak monitor (2), host bridge, both read
                     register banks
========== ========= ============================================ ====== ===== =======

The share counts the level's logic cells (run r19, 21,162 in the engine
and 12,321 in the chip), fill, decap and antenna cells left out. The
engine's grid of 150 um keeps every cell within about 110 um of a group. In
the chip 15 groups stand on the grid, 12 of them in the top logic column and
3 in the rows of the west column south of, between and north of the
buffers, and 9 stand beside the logic in the table. A grid point over a
macro, a halo or a blockage gets no group, and none stands in the keep-out.

Every spare input, the flip-flops' clocks and resets included, is tied to
its group's ``tielo``, and every output is open, so the spare flip-flops
stay in reset and join no clock tree. The cells and their tie nets are
don't-touch, the groups are fixed in place, and the scan stitching passes
them by. They are named ``spare_NN_CELL`` (``spare_07_inv_1``).
``LEVEL_spares.csv`` in the hand-off set lists each one with its group,
cell, place and orientation. The project's spare check holds every spare
input to its group's tie cell, every output open, each group's mix, no
spare in a placement blockage and a share of 2 to 3%.

A metal-only change runs as follows:

1. The RTL is changed, and the matching gate change is written as a change
   file for ``flow/eco_metal.tcl``, which maps each new gate onto the nearest
   free spare of its cell (``eco/trial/changes.tcl`` is an example).
2. The stage reads the released final database, takes the spare's inputs
   off its tie net, reconnects the pins, and routes again only the nets
   whose pins changed. Cells, places and fill cells stay as they are.
3. The changed RTL is synthesized as the reference for the equivalence
   proof, and the GDS is streamed as for the release.
4. A sign-off configuration that includes the chip's settings and a
   ``[frozen]`` section, started from the released final DEF and keeping the
   ports, placement, base layers, pins, pin order and outline, runs the
   frozen, equivalence, RTL, timing, DRC and LVS checks. It runs after the
   engine's whole sign-off run of the same GDS, because the chip's DRC and
   LVS take a signed-off engine as a black box and otherwise look inside
   its SRAMs.

The trial change inverts bit 0 of the read answer where the SPI slave loads
it (``eco/trial``). It is never released. ``make eco-trial-signoff`` builds
it in ``build/eco_trial`` from the chip's final database and signs it off
with ``signoff/sqm_chip_eco_trial.toml``. In runs r16 and r18 it took
``spare_02_inv_1``, in the group beside the host bridge, and routed three
nets again: the answer bit, the inverter's output and the group's tie net.
No other net, cell or supply wire of the final DEF changed. On the
database of release 1.3 (run r18) the trial passed the frozen, equivalence,
RTL, timing, antenna, DRC (the kit's whole deck) and LVS checks. On the
release build of 1.4 (run r20) it took ``spare_05_inv_1``, routed the same
three nets again, and passed all 17 of the same checks in 33 minutes.
On the release build of 1.5 (run r21) it took ``spare_10_inv_1`` and
routed the same three nets again, and its sign-off passed all 17 checks in
26 minutes. The trial's database was built in a byte-for-byte copy of the
release build and its sign-off run in the release build itself, since the
copy's engine sign-off report names the release build's files, which the
trial's LVS check reads.

