r20: CI's early routing and equivalence, the self-test's fault reporting, and release 1.4 again
===============================================================================================

Run r20 covers the second cut of release 1.4. The CI run of the first cut
(commit 2c82368, release commit 5cfc2bf of run r19) failed: the engine's
global route before the clock tree, which CI runs on the placed database,
overflowed by one track. The release build had never run that stage, since
the release flow goes from placement to the clock tree. A clean clone of
the same commit repeated the overflow, on a placement equal byte for byte
to the release build's.

Global routing before and after the tree
----------------------------------------

The one track short was on Metal3 at the state SRAM's north-east corner
(gcell 777.6 to 784.8 um, 460.8 to 468.0 um), and the tightest area was
25 to 50 um north of that SRAM's pin edge, near its east end. The nets
through the short gcells were mostly ``u_host.snapshot_read_data``, the
snapshot read bus that runs from the drain channel round the stack's east
end. Each setting below was tried on the engine alone, from the same
netlist:

=============================================== ============= ============ ==========================================
Change                                          Before tree   After tree   Tightest area, before and after
=============================================== ============= ============ ==========================================
release 1.4 settings (run r19)                  1 track       0            91%, 90%
the stack's east strip 100 um past the corner   0             5 tracks     90%, 89%
(was 80)
the strip at 10% (was 20%)                      1             not run      89%
back halo 10 um (was 5)                         1             not run      88%
Metal3 adjustment 0.35 (was 0.40), strip 100    0             0            91%, 92%; setup -0.330 ns before the ECO
Metal3 adjustment 0.35, strip 80, kept          0             0            93%, 95%; setup -0.199 ns before the ECO
=============================================== ============= ============ ==========================================

The wider strip moved the overflow to the corners of the stack's east end
after the tree: Metal3 at the drain channel's north-east mouth (2 tracks),
Metal3 above the state SRAM's corner and Metal4 in the strip beside it. The
detailed router had cleared the 1.4 layout in 5 of its 64 iterations (197
violations after the first), so the engine's global routing now keeps 35%
of Metal3 back instead of 40% (commit 797ba94). The placement does not read
the adjustments: the kept run's placement DEF equals the release 1.4 one
byte for byte. Run r19's trial of 0.30, which overflowed by 84 tracks,
changed the placement of its time as well. The detailed router then ended
with 190, 10, 7, 7, 1 and 0 violations, and the route stage's setup before
the ECO was -0.199 ns (-0.623 ns in run r19).

Equivalence
-----------

With the grt stage passing, CI reached the engine's equivalence check for
the first time on the 1.4 RTL, and the equivalence checker ended undecided,
on its control rule, at ``u_accum.observe[0]``, an SRAM observe register
that only test mode clocks and only the scan chains read (the checker's own
words are in ``tools/``). The check holds for functional mode, so
``test_mode`` is now held at 0 beside ``scan_en`` (commit 2059456), and the
checker proved the placed engine equal. The observe registers and the
test-mode hold-off are left out of the proof; the scan shift and capture
checks and the bench's ``late_l2`` test-mode patterns exercise them.

The self-test's fault reporting
-------------------------------

Five of the engine's nine mutant survivors over all modules (run r19)
change only what a failing memory reports, and the chip's buffers' March
that does not stop on a mismatch shows only with a failing memory. The
sign-off bench may not reach inside the design: a trial that bound a fault
hook into the kit's SRAM models from the sign-off bench failed the design
check (``bench/inside``, one place for each ``bind``) and was dropped. The
six mutants were planted instead as RTL patches (``tests/faults``) and
listed as faults in the sign-off configurations, each with the fault bench
as the command that must fail. As it stood, the fault bench caught all but
bit 5 of the accumulator's failing bit number, which only a failing bit of
32 or more in an accumulator shows. A run with stuck bits at bit 42 and
bit 37 in the two accumulators was added (commit 8823ee4):

========================= ======================================================= ====================
Fault                     Change                                                  Fault bench
========================= ======================================================= ====================
``mbist_bit5_low``        bit 5 of the accumulator's failing bit number reads 0   2 of 42 results wrong
``mbist_bit_cleared``     the failing bit number is cleared, not taken            16 wrong
``march_low_bit0_high``   bit 0 of the lowest failing bit in a byte reads 1       20 wrong
``march_low_bit1_low``    bit 1 of the lowest failing bit in a byte reads 0       11 wrong
``march_pass4_up``        the fifth March element runs up, not down               2 wrong
``march_no_stop_on_fail`` a March never ends on a mismatch                        30 wrong
========================= ======================================================= ====================

The engine's record run passes its faults check (5 of 5) and the chip's
(4 of 4, with the three SRAM-rule faults). The mutant bars are unchanged,
21 of 30 at the engine and 25 of 30 at the chip, since the sign-off mutant
check runs only the sign-off bench; the pending rows name the catches.
The engine's other four survivors are: the state memory's enable held on,
the drain's read address decremented on odd counts (by a reading of the
RTL it reads the same addresses at the even counts where reads fall; the
check's proof did not decide it), an extra
capture of the snapshot read register, and a constant of the ALIGN state.

Record
------

The engine's and the chip's record runs (``signoff run --record``) ran on
the working build of commit 8823ee4 and were committed as the release
commit 4808ba2. Against the record of run r19:

=================================== ================= =================
Figure                              Engine            Chip
=================================== ================= =================
setup slack, func, slow             +0.312 (+0.346)   +0.305 (+0.403)
hold slack, fast                    +0.073 (+0.069)   +0.103 (+0.074)
power, workload, mW                 14.23 (14.17)     37.27 (36.95)
static IR drop                      0.0495% (0.049%)  0.45% (0.44%)
clock-pin slew, typical, ps         112.6 (144.2)     105.1 (86.2)
cells, placed and routed            21,155 (21,168)   13,180 (12,660)
utilization                         56.6% density     51.4% (50.9%)
=================================== ================= =================

The project's checks on the same build all pass. Flat timing reads +0.146
ns setup at slow and +0.096 ns hold at fast in ``func`` (+0.212 and +0.065
in run r19), and +1.921 and +0.101 ns in shift. The worst reset recovery
is +3.456 ns flat at the top (+2.995) and +4.192 ns in each engine
(+4.231), the worst removal +0.399 ns. The engines' clock branch has 7
delay buffers (10), and the top's registers are clocked 5.10 ns after the
port at slow (5.45 ns). The capture check reads 2.005% unknown bits before
the self-test and 0.000% after it, as in run r19. The sampled fault
simulation on these netlists, with the specification's word in the
engines' memories, detects 4,583 of 5,000 faults, 91.66% (90.86% to
92.39%), in 28 minutes on eight one-thread simulations; its memory-access
count was mended first (commit 27c5710, Albiorix-SQM verification, section
Sampled fault simulation).

Release
-------

A clean clone of 4808ba2 beside the lock, with an empty build folder and
home, built both levels to GDS; its final DEFs and netlists equal those of
the working build byte for byte. ``make signoff SIGNOFF_FLAGS=--release``
took 84 minutes and gave:

=============================== ================ ===============================================
Run                             Verdict          Items
=============================== ================ ===============================================
engine, release                 SIGNOFF FAIL     29 passed, faults 5 of 5, record 17 of 17;
                                                 mutants (listed)
chip, release                   SIGNOFF FAIL     29 passed, faults 4 of 4, record 19 of 19;
                                                 mutants and the die-area goal (listed), levels
                                                 (the engine's verdict)
engine, DRC alone               PASS             drc 3 of 3 items, the kit's extra rules in
chip, DRC alone                 PASS             drc 3 of 3 items, the kit's extra rules in
project checks                  PASS             every check of ``make -k checks``
=============================== ================ ===============================================

The release runs treat every listed item as a failure, since nothing may
be open in a release. Both release runs again noted that the kit's extra
DRC rules were not run, for a release of over 10,000 cells, so the two
``tool:`` rows stay; each level's DRC alone, with the extra rules, passed.

The stricter antenna deck (run r11's construction, a copy made at run time
outside the repository) ran on the working build's merged, filled chip GDS
on one core for 36 minutes and reported no item in any of its 31 rules.
Run r11's small bad layout, which showed that the copy flags a plain fault,
was not repeated. Clean clones of 8823ee4 and 037218c ran ``make ci`` in
38 minutes and passed.

The metal-only ECO trial (``make eco-trial-signoff``) ran on the release
build of the clean clone: the trial's inverter is ``spare_05_inv_1``, three
nets were routed again, and the trial passed all 17 of its checks, frozen,
equivalence, RTL, timing, antenna, DRC and LVS among them, in 33 minutes.
