r15: spare cells, the ECO trial, the engine's edge and its views
================================================================

Run r15 is the development build of release 1.1 in the working tree, from
commit 905c9b4 up to commit 336b920. It brought in the spare cells, tried
the reversed shadow chain and the metal-only ECO stage, built the chip
without the diodes at the engine's edge, and compared the engine's timing
views with flat timing.

Spare cells
-----------

The first engine placement took a 180 um grid and moved each grid point up
to 60 um to free rows. The points over the SRAM stack then landed in the
drain channel, nine groups in the channel that routing needs most. With a
150 um grid and 30 um of reach, a point over an SRAM or a blockage gets no
group (12 of 35 points), and the engine has 23 groups on the grid and 10
beside its control, drain, band, state-word and host logic.

The chip's first placements stopped twice. The row pairing took the next
row in height order, which in the chip is another row segment at the same
height, so no grid point found two abutting rows. The peak monitor's mean
lay over an engine, because its registers stand on both sides of it. Rows
are now paired by height and overlap, and a module is represented by its
cell nearest the mean. The 250 um grid meets rows only in the top logic
column (5 groups), and 9 groups stand beside the scheduler, the SPI slave,
the register file, the peak monitor, the host bridge and the two read
register banks.

========== ====== ===== ============ ========== =====================
Level      Groups Cells Logic cells  Share      Spare check
========== ====== ===== ============ ========== =====================
engine     33     495   18,916       2.62%      passes
chip       14     210   9,729        2.16%      passes
========== ====== ===== ============ ========== =====================

The chip's utilization with the spares is 52.0% of the free core (floorplan
check, target 52% +- 3), against 50.9% in run r14.

Shadow chain order
------------------

The shadow chain was reversed to end at lane 0 (commit b2667eb). The
testbench and the engine's unit testbench passed. The placement then put
lane 0 at the north-west end of the lane arc, beside the L2 band, and the
bus plan measured the chain end to the drain's adders:

================================== ========== ==================
Chain end                          Run        Longest bit (um)
================================== ========== ==================
lane 23, released order            r14        2,147
lane 0, reversed order             r15        2,323
================================== ========== ==================

The placer takes the shortest wire to the adders inside the drain channel,
which runs over the SRAM stack, so it puts the chain end north of the
stack in either order. The RTL went back to the released order (commit
1200cc2).

ECO trial
---------

``make eco-trial`` took the chip's final database of this build and mapped
the trial change onto spare ``spare_02_inv_1`` of the group at the host
bridge. Three nets lost their wires and were routed again
(``u_host_bridge.answer_q[0]``, the new net and the group's tie net), and
the detailed router moved one more net. The cells were unchanged.

::

   PASS  frozen       6 of 6 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 35 s
   PASS  rtl          6 of 6 items passed, 918 s
   FAIL  drc          3 of 4 items passed, 1175 s
   ERROR lvs          25 of 26 items passed, 306 s

DRC found 6,144 off-grid ``metal1_pin`` shapes, all inside the engines'
SRAMs, and LVS asked for proof that the engine is clean. Both come from the
order of the runs: the engine had no whole sign-off run on this GDS, so the
chip's DRC and LVS looked inside it, where the kit's SRAMs are no longer
black boxes. The trial is therefore signed off after the engine's whole run
of the release it starts from.

Diodes at the engine's edge
---------------------------

The chip was routed in a scratch build without the diode at every engine
pin. The router's antenna repair found 84 nets over the ratio on the
detailed routes, most of them at the engines' pins, and fixed them with 100
layer jumpers, then 51 more with 52, and the check ended at 0. The stricter
antenna deck of run r11 ran on the merged, filled GDS of that build
(``sqm_chip``, 24 minutes) and reported no item. The diodes were taken out
of the flow (commit 360b182).

Engine views against flat timing
--------------------------------

On the layout of release 1.0, the chip was timed with the engine's views
and flat, on the same netlists, SPEF and Liberty. Through
``u_scheduler.holdoff_q[0]`` to ``u_engine0/slot_start`` the two agree
within 3 ps. The gap of 0.10 ns to the sign-off command's figure comes from
its own extraction and its Liberty:

=================== ================== ============ ============
Parasitics          Cell Liberty       Flat (ns)    Views (ns)
=================== ================== ============ ============
flow SPEF           kit, libs.ref      +0.029       +0.026
sign-off's own      kit, libs.ref      +0.083       +0.080
sign-off's own      flow platform      +0.209       +0.130
=================== ================== ============ ============

The views fold the engine's clock insertion delay into their check arcs,
with the derates of the session that writes them, which is exact for paths
between registers. The one gap is ``rst_n`` in shift mode, where the
constraints bound the reset by a maximum delay that ignores clock latency
and the view's recovery arc already takes the engine's latency off. The
views read it up to 1.07 ns more kindly than flat timing, on some 10 ns of
slack, and the boundary check allows it with that reason.

The tree builder took the longest clock path of the engine's view (1.42 ns,
slow) as the pin's insertion delay, so the engines' registers were clocked
0.46 ns before the top's. With the engines' clock pins moved onto one
buffer that leads the top's registers by the engine's mean register latency:

=============================================== ============ ============
Figure, layout of release 1.0                   Before       After
=============================================== ============ ============
engine registers against top registers, slow    -0.605 ns    -0.044 ns
flat boundary setup, func slow, in / out        +0.029 /     +0.465 /
                                                +0.161 ns    +0.991 ns
flat boundary hold, func fast, in / out         +0.471 /     +0.296 /
                                                +0.255 ns    +0.217 ns
sign-off setup / hold, chip                     +0.131 /     +0.570 /
                                                +0.100 ns    +0.082 ns
=============================================== ============ ============

The views are now written with ``scan_en`` free. Every other arc moved by at
most 0.4 ps. The chip's flow gives ``scan_en`` the whole core period,
because with half of it behind the pad the engines' own scan-enable trees
read -0.223 ns in the flow's timing, while no sign-off mode times
``scan_en``.

Sign-off of the first build
---------------------------

The first build with spare cells and the reversed chain, before the view
and clock changes, ran the sign-off command's logic, layout and timing
groups on both levels and the decks on the engine (``--only``, figures not
recorded): every check passed, with setup +0.386 ns and hold +0.099 ns at
the engine and +0.257 ns and +0.092 ns at the chip. All project checks
passed on that build, the current density checks aside, which read a whole
sign-off run's drop analysis and had none.

Not done in this run: a whole sign-off run of the final state, which run
r16 makes.
