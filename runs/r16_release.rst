r16: make signoff and release 1.1
=================================

A clean clone of commit e2c47f6, with an empty ``build/`` and an empty
HOME, ran ``make THREADS=4 ROUTE_THREADS=8 signoff``. It took 46
minutes and exited 0. Both levels read SIGNOFF PASS, the chip's die-area
goal is met and every project check passes. The final DEFs of both levels
equal those of the working build, byte for byte, whose whole sign-off runs
with ``--record`` gave the figures of ``runs/signoff.csv``. ``signoff run
--release`` then ran on both levels in the same clone, each with its own
output folder, and nothing was open. Both release runs note that the kit's
extra DRC rules, which the sign-off command leaves out of a release of over
10,000 cells, were not run.

Sign-off command::

   SIGNOFF PASS sqm_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS sqm_chip: 32 passed; not applicable: frozen, rebuilt

   sqm_chip  PASS  drc          3 of 3 items passed, 953 s
   sqm_chip  PASS  lvs          25 of 25 items passed, 437 s
   sqm_chip  PASS  faults       3 of 3 items passed, 67 s
   sqm_chip  PASS  record       17 of 17 items passed, 0 s

Release runs::

   SIGNOFF PASS sqm_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS sqm_chip: 32 passed; not applicable: frozen, rebuilt

Figures at sign-off:

================================ ==================== ====================
Figure                           Engine               Chip
================================ ==================== ====================
setup, func, slow                +0.235 ns            +0.304 ns
hold, func and shift, fast       +0.107 ns            +0.102 ns
clock-pin slew, typical          133.5 ps             120.0 ps
static IR drop, VDD              0.049%               0.464%
power, workload                  12.67 mW             31.94 mW
lines and branches covered       98.3%, 95.9%         98.9%, 96.9%
mutants killed, all and control  27 of 30, 17 of 20   28 of 30, 17 of 20
faults caught                    --                   3 of 3
spare cells                      33 groups, 495 cells 14 groups, 210 cells
utilization (floorplan check)    60.8% density        52.7% of free core
Metal2 / GatPoly density, die    --                   36.0% / 15.1%
================================ ==================== ====================

Project checks: floorplan, TM2 spacing, current density (0.08 of the limit
at the engine, 0.15 at the chip), scan shift (20,395 shifts through four
chains of 1,850 and 1,851 flops), spares, SRAM pin rules (12 cases), flat
timing in both modes at slow and fast (+0.140 ns setup, +0.095 ns hold),
the boundary comparison in both modes at three corners, four-state start-up
and 49 bad-input cases all pass.

Engine views against flat timing
--------------------------------

``checks/boundary_timing.py`` timed the chip with the engine's views and
flat, on the hand-off netlists, SPEF and Liberty. The table gives, for each
mode, corner, direction and check, the worst pin by flat slack and the
largest view-minus-flat difference among the ten worst pins. A positive
difference is optimistic.

===== ==== ==== ===== ====================== ========= ========= ==========
Mode  Cor. Dir. Check Worst pin              View (ns) Flat (ns) Max of 10
===== ==== ==== ===== ====================== ========= ========= ==========
func  slow in   setup ``host_address[5]``    +0.304    +0.305    +0.002
func  slow in   hold  ``l1_read_data[3]``    +0.754    +0.755    +0.005
func  slow out  setup ``sched_ready``        +0.485    +0.485    +0.001
func  slow out  hold  ``l1_read_address[4]`` +0.723    +0.723    -0.000
func  typ  in   setup ``host_address[5]``    +2.848    +2.850    +0.001
func  typ  in   hold  ``l1_read_data[3]``    +0.430    +0.431    +0.003
func  typ  out  setup ``sched_ready``        +3.046    +3.046    +0.001
func  typ  out  hold  ``l1_read_address[4]`` +0.393    +0.394    -0.001
func  fast in   setup ``host_address[5]``    +4.272    +4.274    -0.000
func  fast in   hold  ``l1_read_data[3]``    +0.243    +0.243    +0.002
func  fast out  setup ``sched_ready``        +4.407    +4.406    +0.001
func  fast out  hold  ``l2_read_address[6]`` +0.211    +0.211    -0.001
shift slow in   setup ``rst_n``              +12.549   +11.251   +1.298
shift slow in   hold  ``l1_read_data[3]``    +0.754    +0.755    +0.005
shift slow out  setup ``scan_out[1]``        +11.382   +11.377   +0.005
shift slow out  hold  ``l1_read_address[4]`` +0.723    +0.723    -0.000
shift typ  in   setup ``rst_n``              +15.494   +14.680   +0.815
shift typ  in   hold  ``l1_read_data[3]``    +0.430    +0.431    +0.003
shift typ  out  setup ``scan_out[1]``        +18.538   +18.534   +0.004
shift typ  out  hold  ``l1_read_address[4]`` +0.393    +0.394    -0.001
shift fast in   setup ``rst_n``              +17.157   +16.608   +0.549
shift fast in   hold  ``l1_read_data[3]``    +0.243    +0.243    +0.002
shift fast out  setup ``scan_out[1]``        +22.438   +22.435   +0.003
shift fast out  hold  ``l2_read_address[6]`` +0.211    +0.211    -0.001
===== ==== ==== ===== ====================== ========= ========= ==========

Every row agrees within 20 ps but the recovery of ``rst_n`` in shift mode,
which the check allows up to 1.5 ns with its reason (run r15). The chip's
sign-off timing in shift mode times the scan paths into the engines through
the views, for example (slow corner, ``sta.tsv`` of the shift mode)::

   slack max setup 37.502662  u_engine1/scan_in[1]  u_scan_link.link_q[3]$_DFF_PN0_/Q
   slack min hold   0.341444  u_engine1/scan_in[0]  u_scan_link.link_q[2]$_DFF_PN0_/Q   (fast)

Clock at the engines' edge
--------------------------

``make clock-edge``, flat, mean late arrival of ``clk_core`` at the
registers:

============== ============== ============== ==============
Corner         Run r14        Run r16        Change
============== ============== ============== ==============
slow           -0.368 ns      +0.139 ns      +0.507 ns
fast           -0.095 ns      +0.117 ns      +0.212 ns
============== ============== ============== ==============

The figure is the engines' mean less the top's, so the engines' registers,
0.37 ns ahead of the top's at the slow corner in run r14, now trail them by
0.14 ns. The flat worst setup across both levels rose from +0.029 ns (run
r14, ``slot_start``) to +0.140 ns, and the worst boundary path through the
views is now +0.305 ns flat (``host_address[5]``), with ``slot_start`` at
+0.485 ns. Boundary hold at the fast corner fell from +0.47 to +0.24 ns, as
the balance takes back the engines' early clock.

Correction (run r17): the report of this run took the band and SPI
registers' own clock arrivals into the top's mean. Counting only the
registers that ``clk_core`` alone clocks, the report of release 1.2 reads
this run's hand-off set as engines minus top -0.224 ns at the slow corner
and -0.018 ns at the fast one, and run r14's as -0.606 and -0.186 ns. The
engines' registers were therefore still ahead of the top's in this run,
by less than in run r14.

ECO trial
---------

After the release sign-off, ``make eco-trial-signoff`` in the same clone
mapped the trial change onto ``spare_02_inv_1`` and routed three nets again
(the answer bit, the inverter's output and the group's tie net). No other
net, cell or supply wire of the final DEF changed::

   make THREADS=4 ROUTE_THREADS=4 eco-trial-signoff

   ECO: spare_02_inv_1 inverts u_host_bridge.answer_q\[0\] at _07812_/A
   ECO: 3 nets routed again: spare_02_tie, u_host_bridge.answer_q\[0\], eco_spare_02_inv_1

   PASS  frozen       6 of 6 items passed, 60 s     (0 cells added, removed, resized or moved; 3 nets rerouted)
   PASS  equiv        6 of 6 items passed, 43 s     (against the trial RTL's synthesis)
   PASS  rtl          6 of 6 items passed, 452 s    (against the trial RTL)
   PASS  slack        45 of 45 items passed, 44 s
   PASS  lvs          25 of 25 items passed, 453 s
   PASS  drc          3 of 3 items passed, 943 s
   SIGNOFF PARTIAL sqm_chip_eco_trial (not signed off): 17 passed; not run: lock, design, bench,
     coverage, mutants, gatesim, size, crossings, macros, grid, power, ir, rebuilt, levels, goals,
     faults, record

The trial's build folder and sign-off run stay out of the hand-off set and
of ``make signoff``.

Antenna probe
-------------

The stricter antenna deck of run r11 ran on the chip's GDS of the working
build, whose final DEF equals this run's, in 28 minutes and reported no
item.

Not run: the kit's extra DRC rules, ATPG and capture patterns.
