r23: the chip's record on the 1.6 layout and the release run of 1.6
===================================================================

Run r23 finishes release 1.6 (run r22). No design, flow or constraint file
changed: the chip's record run on the final layout, the release run from a
clean clone, and the metal-only ECO trial on the 1.6 layout.

The chip's record run
---------------------

In run r22 the chip's record run on the build of commit 634b295 was left
with DRC still running after two hours, and run r22 gave its LVS as
unfinished too. Its log shows that LVS had in fact failed, on ``error
inside/sqm_engine: nothing shows that this macro is clean``. The cause was
in the working build, not the layout: an engine record run started just
before it, and stopped after two checks, had emptied the engine's sign-off
folder, so the chip's run found no signed-off engine. LVS then failed on
the engine, and DRC checked the engine's layout flat inside the chip's,
with the first deck of extra rules running in flat mode over the whole
die. The first chip run of run r23, on the same folder, failed LVS on the
same error, and its first extra deck was still running after 24 minutes
(5.7 GB) when the run was stopped.

The engine's record run was made again on the same build (SIGNOFF PASS, 29
checks, the same rows of ``runs/signoff.csv`` as before, 40 minutes), and
then the chip's (SIGNOFF PASS, 31 checks, 41 minutes). With the engine a
signed-off black box, the chip's DRC took 25 minutes, its first extra deck
13 minutes, and LVS passed. Commit 3219e82 records the chip's rows:

=================================== ================= =================
Figure (stale f568647 record)       Engine            Chip
=================================== ================= =================
setup slack, func, slow             +0.235            +0.348 (+0.700)
hold slack, fast                    +0.077            +0.090 (+0.126)
power, workload                     12.82 mW          32.57 (32.74) mW
static IR drop, VDD                 0.044%            0.387% (0.37%)
clock-pin slew, typical             110.3 ps          82.0 ps
cell area                           --                259,784 (269,330) um2
wire length                         --                1.070 (1.087) m
=================================== ================= =================

The engine's figures are those of run r22, as its record rows did not
change. From the chip's log::

   PASS  lvs          26 of 26 items passed, 1118 s
   PASS  mutants      2 of 2 items passed, 1138 s
   PASS  drc          3 of 3 items passed, 2334 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sqm_chip: 31 passed; not applicable: frozen, rebuilt, record

The record run's DRC, which is no release run, keeps the kit's extra rules
and notes that nothing fails under the pending row
``sqm_chip:drc:extra_rules``; that row is about the release run (below).
The integration notes' power breakdown now has the columns of 1.6 from
these two runs' instance tables (``flow/power_breakdown.py``).

The release run
---------------

A clean clone of commit 3219e82, with the lock in reach, an empty build
folder and an empty home, ran ``make signoff SIGNOFF_FLAGS=--release``,
beside the ECO trial below, in 134 minutes. Both levels were built again from the RTL; their
final DEFs and netlists equal the working build's byte for byte, and the
GDS files, which differ in some bytes, hold the same layout by
KLayout's layout comparison. From its log::

   PASS  faults       5 of 5 items passed, 99 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sqm_engine: 30 passed; not applicable: frozen, rebuilt, levels, goals
   PASS  drc          3 of 3 items passed, 1783 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 128 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sqm_chip: 32 passed; not applicable: frozen, rebuilt

Both release runs note again that the kit's extra rules were not run, for
a release of over 10,000 cells, so the two ``tool:`` rows of
``signoff/pending`` stay. The DRC runs alone that follow keep the extra
rules and pass (engine 912 s, chip 1,383 s, the chip's 722 markers where a
bond pad meets its I/O cell not counted inside the black boxes, as
before), and every project check of ``make checks`` passes on the release
build: flat timing reads +0.194 ns setup and +0.091 ns hold in ``func``,
and +1.930 and +0.064 ns in shift, as on the working build.

The metal-only ECO trial
------------------------

``make eco-trial-signoff`` ran on the working build of 634b295, the 1.6
layout. The trial took ``spare_18_inv_1`` in front of the SPI slave's
``answer_q[0]`` load, routed three nets again (``spare_18_tie``,
``u_host_bridge.answer_q[0]``, ``eco_spare_18_inv_1``) and passed its 17
checks in 58 minutes, the frozen base layers against the release among
them (``SIGNOFF PARTIAL``, as every ``--only`` run reads). Its sign-off
slack is that of the release, +0.348 ns setup and +0.090 ns hold; the
flow's own report of the trial reads +0.195 ns setup and +0.050 ns hold,
on the flow's extraction with the flow's hold margin already counted.

Not run or not checked
----------------------

* CI (``make ci``) on a clean clone of commit 7e588f0, with nothing else
  running, passed in 41 minutes, twice the requirements' aim of 20
  minutes. The two mutant checks at four cores take 35 of them (chip 838
  s, engine 1,237 s, one after the other). This was noted and not
  changed in this run.
* The sampled stuck-at coverage was not run again; its figure stays that
  of run r22 on the same netlists (90.70%, 89.86% to 91.47%).
* No crosstalk analysis.
