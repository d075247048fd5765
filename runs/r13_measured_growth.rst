r13: the core sized with the measured repair growth
====================================================

The specification's limits changed after run r12. The kit's global and
windowed density rules are now judged on the chip's merged, filled GDS
only, not on the engine's own GDS, and the chip has a die-area goal of at
most 5,500,000 um2. The core-size derivation therefore takes the repair
growth that the routed levels showed (12%, run r06) in place of the
assumed 15%:

================================ ==================== ====================
Core-size report                 r04 to r12 (1.15)    r13 (1.12)
================================ ==================== ====================
cells after repair               876,313 um2          853,374 um2
free core at 52%                 1,685,218 um2        1,641,104 um2
core area                        2,577,220 um2        2,533,105 um2
core side                        1,632.96 um          1,602.72 um
die side                         2,372.96 um          2,342.72 um
die area                         5,630,939 um2        5,488,337 um2
engine slot                      1,115.52 x 796.32 um 1,085.28 x 781.20 um
================================ ==================== ====================

The engine takes the 130 um drain channel and the 80 um relief strip east
of the SRAM stack with which this slot routed in run r06. The engine's GDS
no longer carries TopMetal2 fill, which had kept off the chip's straps by
reading the chip's floorplan. The chip fills TopMetal2 over the engines in
its GDS merge.

First build
-----------

The whole flow ran in the working build with ``THREADS=4`` and
``ROUTE_THREADS=8``, followed by a whole sign-off run of each level:

* The engine routed without overflow and passed 28 checks. Only
  ``record`` failed, on the old slot's core and die area, and the engine's
  figures in ``runs/signoff.csv`` were renewed.
* The chip passed 29 checks, the kit's DRC on the merged, filled GDS with
  the density rules included, and LVS. ``levels`` failed only because the
  engine's report read FAIL.
* Metal2 covers 36.1% of the die with both engines in it, against the
  rule's 35%. The engine alone holds 33.9% of its outline.
* The routed chip fills 51.1% of its free core.

That build lacked the buffer beside the engine's clock port that run r06
had added. It had been taken out with the r06 floorplan settings when the
core was kept at 1,632.96 um. The engine's ``clk_core`` pin again carried
0.128 pF, and the chip's tree reached the engine pins with up to 0.28 ns of
slew at the slow corner::

   register  u_engine0/clk_core  1  0  1  0  0.279939  0.270534

Rebuilt with the port buffer
----------------------------

With the buffer restored, the engine's stages from the clock tree on and
the whole chip ran again. The pin load fell to 0.019 pF and the slew at the
engine pins to 0.111 ns (slow) and 0.083 ns (typical). Partial sign-off
runs (``--only`` design, size, placement, routing, slack, constrained,
exceptions, electrical, clocks and IR, and power for the engine) renewed the
recorded figures of both levels. The project's floorplan, TopMetal2
spacing, scan shift and flat timing checks passed on it.

============================== ================== ================== ==================
Figure                         r09 (1,632.96 um)  r13, first build   r13, rebuilt
============================== ================== ================== ==================
engine setup / hold (ns)       +0.287 / +0.083    +0.319 / +0.106    +0.200 / +0.082
chip setup / hold (ns)         +0.247 / +0.064    +0.246 / +0.102    +0.131 / +0.100
engine ``clk_core`` pin        0.064 pF           0.128 pF           0.019 pF
slew at the engine pins, slow  --                 0.280 ns           0.111 ns
flat setup, func slow (ns)     +0.096             +0.054             +0.029
flat hold, worst (ns)          +0.049             +0.096             +0.068
chip IR drop, VDD              0.28%              0.45%              --
chip utilization               48.3%              51.1%              50.9%
die area                       5,630,939 um2      5,488,337 um2      5,488,337 um2
============================== ================== ================== ==================

The flat setup margin is thin. Its worst path runs from
``u_scheduler.holdoff_q[0]`` in the top column to ``slot_start`` of
``u_engine0``, through four repeaters that the repair strung along the
route (1.9 ns of the path), and the top's registers are clocked about
0.9 ns after the engine's. It meets timing, and it was left as built.

Not run on the rebuilt layout here: the bench, coverage, mutants, gate
simulation, equivalence, DRC and LVS of both levels, and the chip's power
and drop with the engines' power in them. The chip's partial IR run read
0.14% because it gave the engines no power, which understates the drop, so
that figure is not used. All of these run in the clean ``make signoff`` of
run r14.
