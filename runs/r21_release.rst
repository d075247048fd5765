r21: memory faults in the sign-off bench, the self-test's clocks stopped, and release 1.5
==========================================================================================

Run r21 covers release 1.5. Release 1.4 read SIGNOFF FAIL at both levels
on its mutant bars and the chip's die-area goal. The specification's goal
now follows the 1.4 outline (at most 5,925,000 um2), the sign-off bench
now makes memories fail through the SRAM models, and the self-test's
registers no longer take the free clock in ``func``.

Memory faults in the sign-off bench
-----------------------------------

Each SRAM kind has a model of the macro's name (``tb/sram``) that wraps the
kit's behavioural core, read from the kit in place, and adds a stuck cell,
a coupling fault or a held data pin at the core's pins when ``+sram_fault``
names one; both levels' sign-off configurations name these models. The
``reset_core``, ``reseed`` and ``late_l2`` runs end with a self-test of
faulted memories, and the bench holds each reported memory, address, bit,
port and pass to the reference model. ``make build/checks/sram_models.log``
shows the models equal to the kit's macros with no fault over 20,000
random cycles a port, and its planted run differs on every kind.

On the 1.4 RTL the new runs moved the engine from 21 to 26 of 30 and the
chip from 25 to 26. The 1.5 RTL (below) drew nearly the same mutants, and
the function runs on it read:

=================== ============== ============== ============== ==============
Level               All, r20       All, r21       Control, r20   Control, r21
=================== ============== ============== ============== ==============
engine              21 of 30       26 of 30       16 of 20       17 of 20
chip                25 of 30       27 of 30       14 of 20       14 of 20
=================== ============== ============== ============== ==============

The self-test's clocks
----------------------

The power report of run r20 put 0.97 mW of each engine in ``u_mbist`` and
1.15 and 0.32 mW of the top in ``u_buffer_mbist`` and ``u_bist_control``,
nearly all of it the clock pins of registers idle in ``func``, and more in
the tree that drove them. Each of these now takes its clock through a
gate that opens for a run, for one edge after it and during reset (commit
35d9690). The first bench run of that change failed every peak read: a
reset held from power-up, with no clock edge, left the gated registers at
their random start in simulation, hence the gate's opening during reset.
The bench's self-test cycle counts are unchanged (16,155 and 34,932).

=================== ============ ============ ============
Workload power      1.3 (r18)    1.4 (r20)    1.5 (r21)
=================== ============ ============ ============
engine, each        12.56 mW     14.23 mW     12.86 mW
top                 6.33 mW      8.80 mW      6.66 mW
chip                31.44 mW     37.27 mW     32.38 mW
=================== ============ ============ ============

The breakdown by kind of cell and module is in the integration notes,
section Power.

Layout
------

The flow's run times were short enough to try each change on the whole
level. The engine's routed stage first overflowed by one Metal3 track at
the drain channel's east exit, and CI's global route before the tree by
one track above the state SRAM:

======================================================= ============= ============ ======================
Engine change (same netlist)                            Before tree   After tree   Tightest area
======================================================= ============= ============ ======================
1.4 settings (channel 150 um, Metal3 0.35)              not run       1 track      --
the channel's last 40 um at 20% density                 not run       23           --
Metal3 0.30                                             not run       1 (Metal4)   93%
Metal3 0.30, Metal4 and Metal5 0.10                     1             0            96%, 95%
and the state SRAM's east end at 20% density            1             5            101%, 104%
and placement density 0.64 (was 0.68)                   9             14           102%, 104%
and Metal5 0.0                                          0             0            98%, 99%
and drain channel 165 um (kept)                         0             0            97%, 96%
and drain channel 180 um                                1             1            97%, 98%
======================================================= ============= ============ ======================

The kept engine ends its ECO at +0.263 ns setup and +0.075 ns hold. Its
tightest area is now the channel's exit, at 96 to 97%, one or two points
above the 95% north of the state SRAM in release 1.4; each narrower
channel overflowed there. A routability-driven placement changed nothing
at the same settings.

The chip overflowed by three vertical tracks at the junction between the
sample buffers, where the spine's wires turn into the west column. A
Metal2 adjustment of 0.05 left that gcell's capacity unchanged (5 tracks),
and the spine's 20% density limit, which started at the engines' west
edge, now starts at the buffers' pin edges; the chip then routes with no
overflow. The engines' reset inputs now hang on a reset-tree leaf, whose
kept net refused the antenna diode beside the engine pin; the diode now
lifts the keep for its own connection.

Record
------

The engine's and the chip's record runs (``signoff run --record``) ran on
the working build of commit 0c5a93f. The engine read SIGNOFF PASS; the
chip failed only its goals check, on the pending row of the die-area goal,
which that commit removes as the goal now passes. Against the record of
run r20:

=================================== ================= =================
Figure                              Engine            Chip
=================================== ================= =================
setup slack, func, slow             +0.311 (+0.312)   +0.578 (+0.305)
hold slack, fast                    +0.105 (+0.073)   +0.096 (+0.103)
power, workload, mW                 12.86 (14.23)     32.38 (37.27)
static IR drop, VDD                 0.037% (0.050%)   0.35% (0.45%)
clock-pin slew, typical, ps         92.6 (112.6)      86.2 (105.1)
utilization                         56.4% density     51.2% (51.4%)
die area, um2                       --                5,921,630, goal 5,925,000
=================================== ================= =================

The project's checks on the same build all pass. The boundary check
first failed in shift at the slow corner: ``rst_n`` now also reaches the
self-test's run gate through the engine's reset tree, which the views do
not hold, and the views read that path 4.32 ns more kindly than flat
timing (+7.68 ns flat). The waiver on the engines' ``rst_n`` in shift,
3.1 ns since run r19 for the same cause, now allows 4.5 ns. Flat timing
reads +0.309 ns setup at slow and +0.092 ns hold at fast in ``func``, and
+1.945 and +0.101 ns in shift. The worst reset recovery is +2.723 ns flat
at the top and +3.964 ns in each engine, the worst removal +0.320 ns. The
engines' clock branch has 8 delay buffers, and the top's registers are
clocked 5.14 ns after the port at slow. The scan capture check reads 2.11%
unknown without the self-test and none after it.

The output pads' timing at the pins, extrapolated past their
characterised load (integration notes, section Output pads and the board
load), leaves +4.550 ns on ``alarm`` and +6.148 ns on ``spi_miso`` at the
slow corner, and the chip's own final report lists the same 73 limit
violations as in 1.4, all on board-facing pad pins and ports.

CI (``make ci``) on a clean clone of commit c6c4622 failed the engine's
global route before the tree by one track; on commit b8c5b76 (the 165 um
channel) it failed the chip's mutant check only on the pending rows that
commit 0c5a93f removes, and on 0c5a93f it passed in 31 minutes.

Release run
-----------

A clean clone of the release commit 4f51ffc, with the lock in reach, an
empty build folder and an empty home, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 114 minutes, beside CI and the fault
simulation. Both levels were built again from the RTL; their final DEFs
and netlists equal the working build's byte for byte. From its log::

   PASS  mutants      2 of 2 items passed, 923 s
   PASS  faults       5 of 5 items passed, 44 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sqm_engine: 30 passed; not applicable: frozen, rebuilt, levels, goals
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 107 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sqm_chip: 32 passed; not applicable: frozen, rebuilt

Both release runs note that the kit's extra rules were not run, for a
release of over 10,000 cells, as in 1.4; the DRC runs alone that follow
keep them and pass (engine 718 s, chip 1,436 s, the chip's 722 markers
where a bond pad meets its I/O cell not counted inside the black boxes,
as before). Every project check of ``make checks`` passes on the release
build. CI (``make ci``) on a clean clone of 4f51ffc passed in 38 minutes,
beside the release run.

Also run on 1.5
---------------

The metal-only ECO trial (``make eco-trial-signoff``) took
``spare_10_inv_1``, routed three nets again and passed its 17 checks. Its
database was built in a byte-for-byte copy of the release build, whose
sign-off then stopped on the LVS check of the engine inside the chip
(``error inside/sqm_engine: nothing shows that this macro is clean``),
because the copy's engine report names the release build's files; the
trial's database was then copied into the release build and signed off
there in 26 minutes.

The sampled stuck-at coverage (``make fault-coverage``, 5,000 faults,
1,024 patterns, seed 1) was started on the working build, whose final
netlists equal the release's, beside the release run and CI. Shared with
them, its batches took three to seven times their time in run r20, and
it had not finished when the release was recorded. It finished later in
159 minutes (r20: 28) with 4,572 of 5,000 faults detected, 91.44%, 95%
Wilson interval 90.63% to 92.18% (91.66%, 90.86% to 92.39% in run r20);
a second pass of 1,024 more patterns detected 74 of the 270 left, which
the figure does not count. 24 chain flops took no capture edge in any
pattern (112 in run r20).
