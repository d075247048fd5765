r06: a core one step smaller
============================

In r04 the routed chip filled 48.2% of the free core against the 52% that
sets the core (Plan, Floorplan). The core-size report had allowed 15% of
repair growth over the synthesized cells with scan flops; the routed levels
had grown 12%. With 12% the core side falls one step of the 30.24 um row and
track grid, from 1632.96 to 1602.72 um, and each engine slot from
1115.52 x 796.32 to 1085.28 x 781.20 um. Each trial below is the engine
taken to global routing (or to the ECO where it routed), in a build of its
own.

=============================================== ========================= ========================
Engine trial (1085.28 x 781.20 um)              global-route overflow     after the ECO
=============================================== ========================= ========================
as in r04 (relief 40 um east of the stack)      14 tracks                 --
relief 80 um                                    6                         --
relief 80 um, Metal3 adjustment 0.35            50                        --
relief 80 um, placement density 0.64            7                         --
relief 80 um, Metal2 adjustment 0.55            15                        --
relief 80 um, drain channel 130 um              0                         setup +0.057 ns,
                                                                          hold +0.099 ns
=============================================== ========================= ========================

The overflow sat at the east end of the drain channel, where the wires from
the channel turn north, and just above the stack::

   capacity:21 usage:22 congestion:1   bbox = (756.0000, 216.0000) - (763.2000, 223.2000)
   capacity:22 usage:23 congestion:1   bbox = (777.6000, 453.6000) - (784.8000, 460.8000)

A wider channel and a wider half-density strip along the stack's east side
took it, where more capacity on Metal2 or Metal3 only moved the placement.

The chip on that engine routed, but the engines' clock pins stayed at
0.246 ns of slew at the slow corner behind three ECO repeaters in a row. Each
engine's clock port carried 0.125 pF: the tree's root buffer stood 530 um
inside the engine from its port. The ECO had also placed each repeater half
way to the pins' cell origins, not to the pins. With a buffer beside the
engine's clock port, and the repeaters beside their pins, the pins' load
fell to 0.04 pF and their slew to 0.205 ns, and the ECO needed no repeater.

=============================== ========================= =========================
Flow figures                    r05 (core 1632.96 um)     r06 (core 1602.72 um)
=============================== ========================= =========================
engine setup / hold (ns)        +0.096 / +0.057           +0.074 / +0.077
engine utilization (rows)       57.3%                     63.8%
chip setup / hold (ns)          +0.043 / +0.087           +0.044 / +0.089
chip utilization (project)      48.2% (in r04)            51.0%
die side                        2373 um                   2342.72 um
=============================== ========================= =========================

The r06 column is the build with the stitching by clock (r05); the
project's floorplan check counts 855,261 um2 of cells in 1,676,710 um2 of
free core there (51.3% in the trial build before the stitching by clock).

The engine's own sign-off run in that slot (``build/signoff/sqm_engine``)
then failed the kit's global Metal2 density, ``M2.j``, besides the pending
``TM2.c``, and one clock pin at 163 ps at typical (0.208 ns at slow, under
the ECO's 0.22 ns aim)::

   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (542.64, 390.60) in sqm_engine
   slew/func/typ_1p20V_25C | 163.06 ps (at most 150), u_host.snapshot_read_data[2]$_DFF_PN0_/CLK

The stream's report gave 33.7% of Metal2 (16.4% drawn, 17.4% fill). The
fill already takes all room that its rules leave: a trial with 5 um squares
first, the largest the rules allow, and bars across the routing direction
filled less (143,753 against 147,340 um2) and left under 1,000 um2 unused.
So the core stays at 1632.96 um with 15% allowed for repair, the engine keeps
its r04 floorplan and clock port, and the chip's utilization stays a pending
miss. The ECO's clock-pin aim is now 0.19 ns at the slow corner, since a
wire-bound slew falls less from slow to typical than a cell-bound one.
