r18: the whole DRC deck, margins at their causes and release 1.3
================================================================

Run r18 covers the kit's whole DRC deck on the layouts of release 1.2, the
working builds from commit 7f5b392 to commit f0079a4, the record and release
runs of the clean build, and the metal-only ECO trial on the release
database. The RTL is unchanged.

The whole DRC deck on the 1.2 layouts
-------------------------------------

Both sign-off configurations now set ``extra_rules = true``. Run alone on
the 1.2 layouts (``signoff run --only drc``, each with its own output
folder), the deck gave:

========== ======= ======== ====================================================
Level      Time    Markers  Rule, count and place
========== ======= ======== ====================================================
engine     397 s   0        862 rules, the extra ones included
chip       4,292 s 6,866    ``3.1 metal1_pin_Offgrid``, 6,144, first at
                            (1,321.20, 1,884.20); ``Pad.fR_M2`` to
                            ``Pad.fR_TM2``, 722, first at (346.0, 143.0)
========== ======= ======== ====================================================

The working build's engine report belonged to an earlier GDS of the engine,
so this chip run checked the engines inside rather than as black boxes, and
took 71 minutes on one core. Every ``metal1_pin_Offgrid`` marker ("metal1_pin
layer is Offgrid (All features are on a drawing grid of 5 nm)") lies on a
Metal1 pin box of the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV`` inside the
engines' 256x64 and 64x64 SRAMs, placed as delivered: the cell's ``VDD!``
box starts at x = 0.001 um. The engine's own runs and a chip run that holds
the engine as a passed black box leave the kit's SRAMs out, so these markers
do not appear there. The ``Pad.fR`` markers ("Min. recommended Mx exit length
is 7.0 um") lie where the kit's 70 um bond pad meets its I/O cell. The
sign-off command notes them and does not count them. No front-end, extra
(AFil, GFil and the other filler rules), density or well rule fired.

In the clean ``make signoff`` of release 1.2, the chip (9,696 cells, so its
extra rules ran there too) also showed two ``M3.d`` markers inside the
engine's black box at (568.18, 1,831.10) and (568.66, 836.96), which the
command did not count. Each is the Metal3 pad of one of the engine's via
cells, 0.29 x 0.20 um, which the command keeps while it drops the engine's
own wires for the black box. In the engine's GDS that via sits on a Metal3
wire from x = 1.34 to 5.38 um (engine coordinates), so the layout has no
such island. The 1.3
chip shows the same kind of marker as ``M5.d`` at the engines' east edge
(one, at (1,649.62, 870.98), not counted), on the Metal5 pad of the via
cell of a wire that runs 428 um into the engine.

No counted marker fired, so no layout was changed for DRC. The fill changes
below were judged by the whole deck in every later run.

Flat setup
----------

Run r17 reported the flat worst setup of +0.021 ns (func, slow) as the
recovery of a core reset branch. That was a misreading of the report, whose
first section is the asynchronous group at +1.77 ns. The path is the
engine's own squaring in the drain, from ``u_drain.count[0]`` to
``u_drain.square_i[38]`` of ``u_engine1``. The engine's sign-off reads it at
+0.329 ns on its own extraction, while flat timing reads the flow's
extraction, on which the engine's ECO had left it at +0.020 ns with a
setup margin of 0.05 ns. The launch register also sits 0.30 ns later on its
branch than the capture register behind its clock gate, a skew that the tree
builder leaves between gated and free branches.

The engine's ECO now keeps a setup margin of 0.20 ns. It resizes 68 cells
(64 up, 4 down, +176 um2) and routes 604 nets again:

=============================================== ========== ==========
Figure                                          r17        r18
=============================================== ========== ==========
engine, flow's final report, setup              +0.020 ns  +0.141 ns
engine, sign-off, setup                         +0.296 ns  +0.295 ns
flat, func, slow, setup                         +0.021 ns  +0.143 ns
flat, func and shift, fast, hold                +0.083 ns  +0.058 ns
=============================================== ========== ==========

The flat worst setup is still the same squaring path of ``u_engine0``. The
flat worst hold is a path inside the scheduler
(``interval_position_q[4]`` to ``[5]``).

``make reset-trees`` reports each reset tree, flat at the chip, with its
depth in buffer levels and its worst recovery (slow) and removal (fast):

==================================== ====== ============ ============ ============ ============
Tree (root)                          Loads  Depth, max / Recovery,    Recovery,    Removal,
                                            mean (r18)   r17 (ns)     r18 (ns)     r18 (ns)
==================================== ====== ============ ============ ============ ============
engine alone, ``rst_n``              2,763  13 / 7.14    +0.523       +0.519       +0.130
chip, into each engine's ``rst_n``   2,763  13 / 7.14    +2.409       +0.303       +1.338
chip, ``_05302_`` (core, top loads)  976    18 / 9.65    +1.784       +0.929       +0.388
chip, core synchronizer              461    9 / 5.73     +1.765       +2.900       +0.276
chip, L2 soft reset                  134    19 / 6.94    +44.714      +43.229      +0.313
chip, L1 soft reset                  132    19 / 10.22   +44.133      +43.002      +0.700
chip, ``rst_n`` pad                  91     5 / 3.90     +15.963      +15.940      waived
chip, SPI                            76     7 / 2.53     +2.153       +3.302       +0.404
==================================== ====== ============ ============ ============ ============

The pad's own tree (the synchronizers' first stages) has no removal check,
because the constraints cut the hold side of every path from ``rst_n``, and
the report names that waiver. No reset tree is among the worst setup-type
paths, so none was rebuilt. The recovery into the engines fell from +2.409
to +0.303 ns. The route stage's repair now feeds both engines' ``rst_n``
pins from the core synchronizer through 13 cells, among them
``sg13g2_buf_1`` driving about 1 mm, where release 1.2 had six larger ones,
and the reset reaches the engine's first buffer 1.46 ns later. A trial in
the working tree that sized up the reset buffers on recovery paths under
1.0 ns reached only +0.405 ns and moved the engines' clock balance, so it
was not kept.

Density
-------

The chip's GatPoly density was 15.17% against the kit's 15%. ``make
density-map`` (``flow/density_map.py``) measures each layer that the kit's
density rules judge, over the die, in its 800 um windows at a 400 um step,
and by region. On the 1.2 layout:

=========== ======== ======== ============ ============ ============
Layer       Pad ring Keep-out Engines      Sample       Rest of core
                                           buffers
=========== ======== ======== ============ ============ ============
Activ       37.80    24.27    37.54        41.12        29.15
GatPoly     9.92     28.65    18.86        19.40        27.12
Metal2      44.09    78.70    33.44        40.20        45.30
Metal3      59.58    78.72    34.99        44.72        45.28
=========== ======== ======== ============ ============ ============

The pad ring holds 53% of the die, and fill stands there only between the
I/O cells, so its GatPoly is 9.9%. The poly bands of the chip's sparse fill
took bars of 5 x 1.4 um. The full metal tiers put 79% of every metal layer
into the empty keep-out, because the rule for sparse fill looked at the
rows' bounding box, which takes in the keep-out. The stream's own density
report also left the engines' fill out, which is why it read Metal2 at 36.1%
where the kit reads 41.4%.

The poly bands now take 4.9 um squares before bars, the sparse metal fill
follows the rows' outlines, and the stream's report counts every fill shape.
On the release layout:

=========== ============= ============= =================== ==============
Layer       Global, r17   Global, r18   800 um windows, r18 Bound
=========== ============= ============= =================== ==============
Activ       36.68         36.69         33.47 to 38.86      35-55, 25-65
GatPoly     15.17         16.98         --                  at least 15
Metal1      44.64         44.04         39.88 to 46.36      35-60, 25-75
Metal2      41.36         40.31         31.56 to 44.00      35-60, 25-75
Metal3      50.23         48.91         28.51 to 55.27      35-60, 25-75
Metal4      54.41         53.18         41.18 to 57.28      35-60, 25-75
Metal5      52.68         51.75         34.75 to 63.16      35-60, 25-75
TopMetal1   51.27         51.32         --                  25-70
TopMetal2   49.40         49.40         --                  25-70
=========== ============= ============= =================== ==============

Every figure is at least one point clear of its bound (Activ by 1.69 points,
GatPoly by 1.98). The keep-out now holds 33.7 to 45.0% on Metal1 to Metal5,
45.9% and 45.2% on the TopMetal layers, 24.3% Activ and 38.3% GatPoly, all
floating fill, and no cell or wire below TopMetal2 (floorplan check).

Capture bound
-------------

The capture check's bound of 6.1% on the chain flops in memory read cones
sat just above the 6.05% that release 1.2 measured. The check already holds
the unknown share of the captured bits under the share of flops that the
netlist traces to a memory read port, on every run. The 6.1% bound is now
called a regression bound in the check's messages, its bad-input case and
the verification notes.

The clock's insertion delay
---------------------------

``make clock-stages`` gives the late arrival of ``clk_core`` by stage, flat:

=============================================== ======= ======= ======= =======
Stage (ns)                                      Slow,   Slow,   Fast,   Fast,
                                                r17     r18     r17     r18
=============================================== ======= ======= ======= =======
clock port to the pad's input (board driver)    2.337   2.337   0.758   0.758
pad output                                      2.604   2.534   0.844   0.831
engines' tap                                    3.418   2.772   1.169   0.925
tap to the engines' pins                        0.717   0.721   0.320   0.348
engine's own tree, pin to registers             1.424   1.429   0.598   0.600
top's tree, tap to registers                    2.195   2.168   0.859   0.955
top's tree, pad output to registers             3.010   2.406   1.184   1.050
top's registers, mean                           5.613   4.940   2.028   1.880
engines' registers, mean                        5.559   4.921   2.087   1.873
engines minus top                               -0.054  -0.019  +0.059  -0.007
=============================================== ======= ======= ======= =======

========================================= ==================== ====================
Figure                                    r17                  r18
========================================= ==================== ====================
tree builder's levels, chip               12                   11
levels from the pad, top / engines        11 / 16              11 / 14
clock cells, top / one engine             290 / 497            298 / 497
clock power, chip / engine (sign-off)     2.024 / 2.867 mW     2.191 / 2.868 mW
clock latency, chip (sign-off)            3.328 ns             2.680 ns
setup, chip / engine (sign-off)           +0.192 / +0.296 ns   +0.231 / +0.295 ns
hold, chip / engine (sign-off)            +0.087 / +0.102 ns   +0.075 / +0.102 ns
========================================= ==================== ====================

In release 1.2 the tree builder took the engines' pins as sinks carrying
their views' 1.42 ns, so it padded every register branch of the top to
match. Three single buffers ran from the pad to the engines' tap (0.81 ns at
slow) with nothing else on them, and three delay buffers then held the
engines back by 0.54 ns. The engines' pins now leave the net while the tree
is built, a ``sg13g2_buf_16`` beside the pad takes the 1.5 mm wire to the
tree's root, which the pad cell drove alone, and the engines' buffer hangs
on that buffer's net. The top's registers are clocked 0.67 ns earlier at the
slow corner and 0.15 ns earlier at the fast one.

The stages that remain, with their reasons:

* The board driver (2.34 ns at slow) is the constraints' ``sg13g2_buf_4``
  on the 1.8 pF of the port's net, most of it the bond pad's metal, and
  lies outside the chip.
* The three delay buffers and the engines' buffer (0.72 ns) place the
  engines' registers at the top's mean. The top needs 2.41 ns from the pad
  to its registers, and the engine's own tree 1.43 ns.
* The top's tree keeps a narrow trunk of three levels: the tree builder
  puts its root west of the engines' edge, between the read-side registers
  by the sample buffers and the logic column 1.1 mm east of them, and
  balances both.
* The engine's own tree (1.43 ns, 9 levels for 2,763 registers) belongs to
  the engine's layout and sets its timing views.

The chip's clock power rose by 8%, from 2.02 to 2.19 mW. The new pad buffer
drives the 1.5 mm trunk that the pad cell drove, and the top's tree has
eight more cells, while the pad's own power fell from 0.085 to 0.071 mW.
The power was not split further. The allowance for the engines is 0.40 ns. The routed top gained 0.22 ns on the
engines over the tree stage's estimate at slow in a first build with 0.10
ns.

The chip's worst clock-pin slew is 118.8 ps at typical in the sign-off
(bar 150 ps; 90.6 ps in release 1.2), and ``make clock-slew`` reads 123.1 ps
there, at ``u_scheduler.swap_pending_q``, whose leaf reaches it over a long
wire behind a clock repeater of the ECO (181.8 ps at slow). The pad buffer
stands at (1,662.24, 370.44), the first free row east of engine 0, because
the engine covers the rows above the clock pad.

Found by the working sign-off
-----------------------------

The first whole chip run of the new layout (working tree, not released)
failed two items, both fixed at their causes:

* ``antenna``: ``u_host_bridge.write_data_q[15]`` into
  ``u_engine1/host_write_data[15]`` at a ratio of 206.74 on Metal4 against
  200. The router's own check read that net at 141.8, since it weighs the
  engine's abstract differently, and it reads 21 engine inputs over 150.
  Each of the engines' 328 inputs now gets a diode beside its pin, outside
  the halo, before global routing. The sign-off's antenna command on the
  new DEF finds no fault.
* ``electrical``: ``u_l2_buffer.u_macro/A_ADDR[5]`` at 0.6001 ns against the
  SRAM's 0.5952 ns at slow, where the flow's extraction read 0.591 ns. The
  chip's ECO now buffers any net into an SRAM input over 0.50 ns beside its
  driver, as it does a violation. A trial with a threshold of 0.15 ns put in
  two buffers. On the release layout no pin reaches 0.50 ns, so none went
  in.

Both levels' final DEFs of the clean build equal those of the working tree
byte for byte.

ECO trial on the release database
---------------------------------

``make eco-trial-signoff`` ran on the first clean build of the release
layouts (f0079a4, whose final DEFs equal the release's byte for byte), with
the engine's passed run as the black box. The trial inverts
``u_host_bridge.answer_q[0]`` at one gate with the spare ``spare_02_inv_1``
and routes three nets again (the spare's tie net, the signal and the new
net). Its sign-off (``--only`` the trial's 17 checks, run alone with its own
output folder):

=========================== ==================================================
Check                       Result
=========================== ==================================================
frozen                      pass, 0 changes to ports, placement, base layers,
                            pins, pin order and outline
equiv, rtl                  pass, against the patched RTL and its synthesis
timing                      pass, setup +0.231 ns, hold +0.075 ns
drc                         pass, 863 rules with the extra and density rules
                            (796 s), the 722 ``Pad.fR`` markers noted
lvs                         pass, 25 items
routing, antenna            pass
electrical                  pass
=========================== ==================================================

The trial stays unreleased.

Release
-------

A release run compares its figures with ``runs/signoff.csv``, and the
command refuses ``--release`` and ``--record`` in one run: the first clean
build, of f0079a4, passed both and stopped with "CI and releases compare
figures with the record; write it in a run of your own". That build then
recorded the figures in runs of their own (a
whole engine run, SIGNOFF PASS with 28 checks, and a chip run of the checks
that carry the figures), and commit ecd2c03 holds them. A second clean clone
of ecd2c03, placed beside the project so that the lock is in reach, ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty ``build/`` and HOME:

=============================== =========================================================
Step                            Result
=============================== =========================================================
flow, both levels               final DEFs and netlists equal those of the first clean
                                build byte for byte
engine, ``--release``           SIGNOFF PASS, 29 checks, record 15 of 15; DRC of 590
                                rules, the extra ones left out by the command
chip, ``--release``             SIGNOFF PASS, 32 checks, record 17 of 17; DRC of 863
                                rules with the extra and density rules (800 s), 722
                                ``Pad.fR`` and one ``M5.d`` marker noted, not counted
engine, DRC alone               pass, 862 rules (376 s), no marker
project's checks                all pass, 60 bad-input cases as expected
=============================== =========================================================

From the run's log::

   PASS  drc          3 of 3 items passed, 314 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sqm_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  antenna      1 of 1 items passed, 10 s
   PASS  electrical   19 of 19 items passed, 30 s
   PASS  drc          3 of 3 items passed, 800 s
           note: not counted: 722 markers inside black boxes, where a bond pad meets its I/O cell (...)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sqm_chip: 32 passed; not applicable: frozen, rebuilt

The run took 39 minutes from an empty ``build/``. Sign-off figures (release
runs): engine setup +0.295 ns, hold +0.102 ns, 12.56 mW, IR drop 0.044%,
clock-pin slew 78.2 ps; chip setup +0.231 ns, hold +0.075 ns, 31.44 mW, IR
drop 0.46%, clock-pin slew 118.8 ps, utilization 51.8%, spares 2.23% of
9,398 logic cells. Flat: +0.143 ns setup (func, slow), +0.058 ns hold
(fast). Capture: 2.30% of the captured bits unknown. Current density: worst
0.21 of the limit (chip, Metal1 at the clock tree's root buffers).

The sign-off command leaves the kit's extra rules out of a release run of
over 10,000 cells whatever ``decks.extra_rules`` says ("the kit's extra
rules were not run: this is a release of over 10,000 cells"). The engine's
DRC was therefore run alone (``--only drc``, its own output folder) on the
release build's GDS, ``signoff/pending`` carries a row whose reason starts
with ``tool:``, and ``make signoff SIGNOFF_FLAGS=--release`` runs that step
since the commit after the release.

Also run, not run, and left open
--------------------------------

* The stricter antenna deck (run r11), in which a diode counts only once a
  layer joins it, ran on the release chip's sealed, filled GDS (25 minutes,
  one core): 0 items, as on release 1.2.
* ``make fault-coverage`` ran on the release netlists (16 minutes, eight
  one-thread simulations, seed 1): 3,903 of 5,000 sampled faults detected,
  78.06% (95% Wilson interval 76.89% to 79.19%), 296 possible detections
  not counted. Release 1.2 read 78.92%. The universe changed with the
  netlists (346 antenna diodes against 20, left out of the draw as before),
  so the draw differs, and the undetected faults fall into the same causes
  as in run r17.
* No tool on this machine computes crosstalk delay or noise.
