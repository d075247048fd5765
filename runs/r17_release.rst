r17: capture timing, clock leaves and release 1.2
=================================================

Run r17 covers the development builds of release 1.2 in the working tree,
from commit 623c8b9 to commit 573cf3c, and the clean ``make signoff`` and
release runs of commit 573cf3c. It times and simulates scan capture,
measures a sampled stuck-at coverage, and takes up the engine's clock-pin
slew and the chip's register clock skew that the review of 1.1 found.

Capture in the shift mode
-------------------------

The shift constraints of both levels no longer hold ``scan_en`` high. At the
chip it is one of the tester's inputs (18 to 22 ns after the rising edge of
the 40 ns clock), at the engine it has half the period from the registers'
mean clock arrival, so the mode times shift cycles, capture cycles and the
switch of ``scan_en``. The flow frees and budgets ``scan_en`` only where the
constraints hold it, so the chip's shift hold pass now sees the tester's
timing on it, and 40 hold buffers went in there where run r16 put 348. On
the 1.1 layouts, timing-only sign-off runs under the new constraints passed
at once: shift hold +0.107 ns at the engine and +0.102 ns at the chip, both
at the fast corner. No capture hold miss was found, so no branch of the tree
needed moving and no delay cell was added for capture.

``make capture-paths`` sorts the registers into the branches that the
operating constraints clock apart and reports, flat and with ``scan_en``
low, the worst path between each pair (ns, release layout):

========== ========== ======= ====== ======= ======
From       To         Setup,  Hold,  Setup,  Hold,
                      slow    slow   fast    fast
========== ========== ======= ====== ======= ======
clk_core   engines    33.415  0.834  37.447  0.212
clk_core   l1_clk     37.810  0.691  39.116  0.227
clk_core   l2_clk     37.678  0.998  39.036  0.336
clk_core   spi_sclk   37.656  0.430  38.921  0.150
engines    clk_core   33.613  1.195  37.264  0.470
l1_clk     clk_core   38.477  0.187  39.171  0.130
l2_clk     clk_core   37.189  0.409  38.892  0.127
spi_sclk   clk_core   38.602  0.288  39.344  0.115
========== ========== ======= ====== ======= ======

The worst hold between branches, +0.115 ns at the fast corner, runs from the
SPI slave's write data (``u_spi_slave.write_data_q[22]``) to the host
bridge's copy, which operation bounds as a qualified crossing. Within a
branch the worst capture hold is the core's own +0.111 ns. Across the
engines' edge, the worst setup path of a capture runs from the peak monitor
(``u_peak_monitor.state_q[3]``) into ``u_engine1/u_drain.snapshot_address[3]``
(+33.415 ns, slow), and the worst hold from a scan link into the first flop
of an engine chain (+0.212 ns, fast). The chip's sign-off run of the shift
mode times capture paths through the views at the engines' edge, for
example (``sta.tsv`` of the shift mode, slow corner)::

   slack max setup 33.571144  u_engine1/host_address[3]           u_peak_monitor.state_q[1]$_DFFE_PN0P_/Q
   slack max setup 33.758745  u_scheduler.next_block_q[19]$_DFFE_PN0P_/D  u_engine0/sched_ready
   slack min hold   0.214269  u_l2_buffer.u_macro/B_ADDR[1]       u_engine0/l2_read_address[1]   (fast)

The first runs from a top register into an engine's host port, the second
from an engine's ready output into the scheduler, both through the views
with ``scan_en`` low, which the mode no longer excludes.

Capture test and fault coverage
-------------------------------

The capture check passed on the release netlists: 64 patterns, two of them
shifted, 10,880 of 473,728 captured bits unknown (2.30%), all from the
eight memories, whose cones hold 448 of the 7,402 chain flops (6.05%,
limit 6.1%). Its bad-input cases (five for the capture check, six for the
fault simulation) join the check cases.

``make fault-coverage`` (seed 1, 5,000 faults, 256 patterns, eight
one-thread simulations) ran on the working build's netlists, which equal
the release run's (sha256 of ``final.v`` 9c8e461c06d4 for the chip and
e0beb306e9a9 for the engine). It took 43 minutes beside the release run,
over the 40 minutes aimed at::

   coverage: 3946 of 5000 detected = 78.92%, 95% Wilson interval 77.77% to 80.03%
   possible detections (a known bit of the good unload is X in the faulty one, no known bit differs): 273
   second pass: 454 faults left unclassified ran 1024 further random patterns (seed 2); 172 of them were detected, which the coverage above does not count
   u_l2_status.u_sync_pointer.stage_q[1][23]$_DFF_PN0_/Q stuck-at-0: detected, expected detected
   spare_00_a21oi_1/Y stuck-at-1: undetected, expected undetected
   FAULT COVERAGE PASS: 78.92% of 5000 faults

A first version of the fault simulation gave 83.6% on the 1.1 netlists,
because a fault that stopped flops from loading left them holding the
previous fault's known values. Each chain flop now takes X before each
fault, and the same draw on the 1.1 netlists gave 77.7%. The classes of the
undetected faults stand in Albiorix-SQM verification, section Scan capture
and fault coverage.

Engine clock-pin slew
---------------------

The tree builder clusters registers without regard to the SRAMs. In run r16
it gave ``u_drain.snapshot_enable`` a leaf of its own whose buffer stood
266 um away across the SRAM stack (a ``buf_16`` after the ECO's sizing), and
put one register of a host leaf (``u_host.snapshot_read_data[36]``) across
the stack from the other four. Both wires ran round the stack. A register
across an SRAM from its leaf buffer now moves to a leaf of the same clock
root on its side (within 50 um and 30 ps), and a leaf buffer across an SRAM
from the middle of its registers moves there, before the SRAMs' branches are
hung. In this build two registers moved and one leaf buffer was left with
nothing to drive.

``make clock-slew``, worst register clock pin of the engine (ps), with the
sign-off command's figure at typical:

============ ============= ============= ============= ==============
Run          slow          typical       sign-off, typ leaf
============ ============= ============= ============= ==============
r14          147.9         92.2          89.7          ``clkbuf_leaf_37_clk_core``
r16          168.8         130.3         133.5         ``clkbuf_leaf_34_clk_core``
r17          128.6         80.8          78.2          ``clkbuf_leaf_24__00213_``
============ ============= ============= ============= ==============

The worst pin is now an ordinary leaf of eight lane registers. The chip's
worst, 149.9 ps at slow and 92.0 ps at typical (sign-off 89.5 ps at typical,
120.0 ps in run r16), is a leaf of five registers in the logic column.

Chip register clock skew
------------------------

``make clock-edge`` now groups the top's registers and counts only those
that ``clk_core`` alone clocks. Late arrival at the slow corner (ns):

============== ===== ============== ============== ==============
Group          Regs. r14, mean /    r16, mean /    r17, mean /
                     spread         spread         spread
============== ===== ============== ============== ==============
logic column   1,350 5.060 / 0.208  5.747 / 0.483  5.598 / 0.304
read side      65    5.167 / 0.065  5.566 / 0.158  5.843 / 0.112
scan links     4     5.039 / 0.078  5.738 / 0.388  5.581 / 0.211
other top      18-22 5.134 / 0.044  5.630 / 0.158  5.878 / 0.013
top, all       1,441 5.066 / 0.211  5.737 / 0.483  5.613 / 0.403
engines        5,526 4.461 / 0.323  5.513 / 0.568  5.559 / 0.588
============== ===== ============== ============== ==============

At the fast corner the top's spread is 0.101, 0.164 and 0.127 ns, and the
engines less the top's mean -0.186, -0.018 and +0.059 ns in runs r14, r16
and r17. At the slow corner that difference is -0.606, -0.224 and
-0.054 ns.

The logic column moved. In run r16 the L1 sample buffer's clock branch hung
on a net four levels above the leaves (``clknet_6_0_0__00303_``), and its
wire to the buffer's pin loaded that net with 0.308 pF, so the registers
below it were clocked up to 0.3 ns after the rest. The branch choice now
also counts how much later the tapped net's own loads become, as the
engines' branch already did, and both sample buffers hang on a leaf net
whose loads move by 24 and 34 ps. The column's spread went from 0.483 to
0.304 ns. The whole top remains 0.403 ns wide at the slow corner, because
the read side, beside the sample buffers at the far end of the tree, trails
the column by 0.25 ns. The tree builder also produced a deeper tree in
run r16 than in run r14 (13 levels against 11, 3.0 against 2.5 ns of
latency at the tree stage) from a placement that the spare cells changed.
That was left as the builder gives it.

The engines' edge needed three changes to stay balanced. The engine's own
register latency at its tree stage (1.292 ns) was 0.14 ns short of its
routed latency (1.434 ns from the new report of its extraction stage), the
nearest tree net left the engines 0.2 ns early, and the top's registers
gained 0.17 ns (run r16) to 0.32 ns (first trial of this run) on the
engines' pins between the tree and the routed layout. The chip now takes
the routed latency, adds an allowance of 0.25 ns, and puts delay buffers in
front of the engines' clock buffer (three ``buf_2``, 1.722 ns against
1.697 ns wanted at the tree stage).

Development builds
------------------

``trial``, below, is the working build of commit d21b25b, whose chip kept
the placement stage's buffers, and ``release`` the layout of the release
commit.

============================ ========== ========== ==========
Figure                       1.1 (r16)  trial      release
============================ ========== ========== ==========
chip logic cells             10,244     10,891     9,608
chip spares share            2.05%      1.93%      2.19%
chip setup, sign-off         +0.304 ns  +0.199 ns  +0.192 ns
chip hold, sign-off          +0.102 ns  +0.084 ns  +0.087 ns
============================ ========== ========== ==========

The trial failed the spare check: the repair after the tree had kept the
placement stage's rebuffer cells, 800 more than run r16, where the same
repair removed all of them (1,288). The chip now removes them itself before
that repair (2,268 in the release build). The next build's sign-off found
two sample-buffer write addresses over their slew limit at the slow corner
(``A_ADDR[5]`` of the L2 buffer 0.680 ns, ``A_ADDR[3]`` of the L1 buffer
0.606 ns, against 0.595), each driven by a small gate over a long wire that
design repair on the routing estimate had left. The ECO rounds now put a
buffer beside such a driver. A first chip build also named a delay buffer
and its net alike, which stopped the sign-off command's netlist reads.

One engine trial overflowed global routing by four tracks at the host pins
when every register further than 100 um from its leaf moved. Moving only
registers across an SRAM routed with no overflow.

Release run
-----------

A clean clone of commit 573cf3c, with an empty ``build/`` and an empty
HOME, ran ``make THREADS=4 ROUTE_THREADS=8 signoff``. It took 65 minutes,
beside the fault simulation, and exited 0. Both levels read SIGNOFF PASS,
the record check passed on both, and every project check passed, the
capture check and 60 bad-input cases among them. The final DEFs and
netlists of both levels equal those of the working build byte for byte.
The clone stood outside the project's folder, so the lock check of these
two runs had nothing to compare and was not applicable. The chip's figures
in ``runs/signoff.csv`` come from the working build's sign-off before the
ECO buffered two address nets (setup +0.1917 ns against +0.1924 ns here),
within the record check's 2%. ``signoff run
--release`` then ran on both levels in the same clone with the lock in
reach, each with its own output folder, and nothing was open::

   make signoff:  SIGNOFF PASS sqm_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   make signoff:  SIGNOFF PASS sqm_chip: 31 passed; not applicable: lock, frozen, rebuilt
   --release:     SIGNOFF PASS sqm_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   --release:     SIGNOFF PASS sqm_chip: 32 passed; not applicable: frozen, rebuilt

Figures at sign-off:

================================ ==================== ====================
Figure                           Engine               Chip
================================ ==================== ====================
setup, func, slow                +0.296 ns            +0.192 ns
hold, func and shift, fast       +0.102 ns            +0.087 ns
clock-pin slew, typical          78.2 ps              90.6 ps
static IR drop, VDD              0.044%               0.455%
power, workload                  12.55 mW             31.28 mW
lines and branches covered       98.3%, 95.9%         98.9%, 96.9%
mutants killed, all and control  27 of 30, 17 of 20   28 of 30, 17 of 20
faults caught                    --                   3 of 3
spare cells                      33 groups, 2.60%     14 groups, 2.19%
utilization (floorplan check)    60.2% density        51.9% of free core
Metal2 / GatPoly density, die    --                   36.1% / 15.2%
================================ ==================== ====================

Project checks: floorplan, TM2 spacing, current density (0.08 of the limit
at the engine, 0.14 at the chip), scan shift (20,395 shifts), scan capture
(64 patterns, 2.30% unknown), spares, SRAM pin rules, flat timing in both
modes at slow and fast (+0.021 ns setup, func slow, on the recovery of a
core reset branch that runs through twelve ``buf_1`` and ``buf_2``;
+0.083 ns hold), the boundary comparison in both modes at three corners,
four-state start-up and 60 bad-input cases all pass. The flat setup margin
fell from +0.140 ns in run r16, whose worst path was a reset recovery too
(the engines' reset synchronizer into a read register). It is positive but
thin, and the reset tree's small buffers were left as the flow built them.

Correction (run r18): the flat worst setup of +0.021 ns is not a reset
recovery. The report's first section is the asynchronous group, whose worst
path has +1.77 ns. The +0.021 ns path is the engine's squaring path in the
drain, from ``u_drain.count[0]`` to ``u_drain.square_i[38]`` of
``u_engine1``, on the flow's extraction.

The stricter antenna deck of run r11 ran on the release clone's chip GDS
in 36 minutes and reported no item.

Not run: the kit's extra DRC rules, ATPG, and the metal-only ECO trial on
the 1.2 database.

