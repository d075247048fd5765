r19: memory self-test, reset release inside the engines and release 1.4
========================================================================

Run r19 covers release 1.4: the specification of the memory self-test, the
RTL that the design review's findings T1 to T5 asked for, the outline sized
again for it, the layout changes that the new logic needed, the function
and sign-off runs, and the record and release runs.

Specification and RTL
---------------------

The interface specification gained the self-test's registers and outcomes
first (commit 58a1f53), and the RTL followed in two commits, engine and top.
A reference-model check then showed that the first table of write-mask
passes wrote, in passes 13 and 15, what the masked-in even bits already
held, so an even mask bit held on passed. The passes now write ones, zeros,
ones and zeros against alternating masks, and read back ones in the even
bits twice, all ones and ones in the odd bits (commit 8140649).

============================ ========= ========= =========
Synthesis, cells             1.3       1.4       added
============================ ========= ========= =========
top (``sqm_chip``)           6,907     9,172     2,265
each engine                  15,368    17,364    1,996
whole chip                   37,643    43,900    6,257
============================ ========= ========= =========

The plan estimated about 2,000 cells. Most of the added area is flops at
49 um2 each: 498 in the top (results, BIST_CYCLES, the buffers' sequencer
and fill passes, observe registers) and 240 in each engine (the March
sequencer and compare, results, write-mask and observe registers, the reset
synchronizer).

Outline
-------

The routed chip of release 1.3 held 868,317 um2 of cells against 761,941
um2 synthesized with scan flops, a measured repair growth of 1.14 (run r18),
which now sizes the core. The plan's formula gives a core area of 2,793,202
um2, a side of 1,671.3 um rounded up to 56 steps of 30.24 um, 1,693.44 um,
and a die of 2,433.44 um. Its 5,921,630 um2 is 3.9% over the
specification's die-area goal of 5,700,000 um2, which was set for about
2,000 test cells. With 1.12 the core would have been 55 steps and the die
5,775,370 um2, also over. The goal is listed in ``signoff/pending`` with this
reason.

Global routing
--------------

=============================================== ========= ===========================================
Change                                          Overflow  Tightest area
=============================================== ========= ===========================================
engine, first 1.4 placement (slot 1,145.76 um)  8 tracks  93%, the stack's east end and drain mouth
the stack's east strip at 30% (was 50%)         8         93%
placement density 0.62 (was 0.68), not kept     16        93%
Metal3 adjustment 0.30 (was 0.40), not kept     84        96%
drain channel 150 um (was 130)                  6         94%
self-test reads snapshot and state through the  2         87%
host port's select
the stack's east strip at 20%                   0         91%
=============================================== ========= ===========================================

The congestion report named the read registers' nets: ``u_drain.stored``
(37 of the hot gcells), ``u_host.snapshot_read_data`` (24) and
``u_words.read_data`` (10), three 64-bit buses that ran from the SRAM
stack's pin edges round its east end to ``u_mbist``. The snapshot and state
read registers already meet in the host port's select, so the self-test
now reads that word (commit f666115), 64 long wires fewer. The two settings
that were not kept made it worse: the placer reads the layer adjustments
too, and a lower density spreads cells into the channel.

At the chip, global routing ran one Metal4 track short in the west strip
at the junction with the spine, where the buffers' self-test, the port-B
selects and the observe registers joined the front ends and read
registers. A density limit of 40% within 100 um of the spine moved the
shortage 150 um north, and within 200 um it pushed the spare groups of
the read registers into the engines' read-data pins (20 tracks). The strip
is 70 um wide instead of 60, which routes with no overflow.

Resets
------

The reset trees that placement builds are now kept from design and timing
repair, and close in one buffer. In a trial on the 1.3 RTL the top's
engine-domain tree had been rebuilt into a chain of 22 buffers (recovery
+0.222 ns), and the engine's into 13 levels with 505 buffers. Kept trees
first had 16 loads a leaf, which gave 173 fanout violations at the engine
(the kit's limit is 8) that repair used to split; leaves now take 8.
Each engine releases its reset through its own synchronizer, so the
chip's wire into ``rst_n`` reaches two flops in each engine.

``make reset-trees`` on the release build, slow corner for recovery and
fast for removal, against release 1.3 (run r18):

==================================== ========== ============ ============ ============
Tree root                            Loads      Depth        Recovery ns  Removal ns
==================================== ========== ============ ============ ============
each engine's synchronizer (1.4)     3,001      5            +4.231       +0.401
each engine's ``rst_n`` (1.3)        2,763      13           +0.303       --
top's engine domain                  976        11 (18)      +2.995       +0.801
top's core synchronizer              897        7 (9)        +4.03        +0.484
==================================== ========== ============ ============ ============

The observe registers (24 in each engine) run on a clock that only test
mode opens, so the operating constraints give them no check; the report
waives them by name.

Clock
-----

The clock pad's buffer now stands in front of the pad, on six rows left
free under engine 0 (550 um east of it in 1.3). The tree builder then ran
its trunk from the pad to the spine's west end, across to the top logic
column and back, because the spine's density limit left no legal place in
its middle: the top's registers were clocked 2.97 ns after the pad at
placement in a trial, 2.36 ns with a 60 um gap in the limit above the pad,
which is kept. ``u_scheduler.swap_pending_q`` had hung alone on a leaf
buffer 1.1 mm away in 1.3; a leaf farther than its reach from the middle of
its registers now moves to them, and the flop sits on a leaf of nine
registers beside it. The engines' clock branch may take up to 12 delay
buffers (10 are placed).

Gate-level simulation and checks
--------------------------------

The chip's gate-level run of ``late_l2`` on the routed netlist failed
``a_word_present`` in ``u_engine1.u_l1``: the run's new test-mode patterns
shift random bits through the top's chains into the engine's ports, while
the engine runs from its RTL with its assertions. The engine's assertions
now hold only with ``test_mode`` low (commit 21d288a).

The first ``make signoff`` also found: ten crossings of the fill handshake
without a ``[[crossing]]`` entry; the SRAM rule on snapshot reads, which
counted the March's reads; the engine's scan shift bench, which left
``test_mode`` unknown; bad-input netlists without the new ports; and the
boundary check in shift, where the views hold ``rst_n`` only to the
engine's synchronizer while test mode drives its whole reset tree (2.96 ns
kinder than flat timing at slow). Each was fixed in its check or entry, or
given a waiver with its figure (commit 537e65d).

Flat timing then read +0.085 ns at slow in ``func``, from the buffers'
self-test result into ``BIST_RESULT`` and from the host bridge's wider
register select (+0.11 ns), under the +0.10 ns kept since 1.3. The chip's
ECO setup margin is 0.20 ns, as the engine's.

Scan and fault coverage
-----------------------

The capture check and the sampled fault simulation now run the protocol
that the self-test gives (read registers at the last word of a passing
March, memories held in test mode) and reset patterns (one in eight). On
the 1.4 netlists the capture check reads 2.005% unknown bits with the
memories not initialized and 0.000% after the self-test. The fault
simulation (seed 1, 5,000 faults, 34 minutes on eight one-thread
simulations) reads 90.52% (89.68% to 91.30%), against 77.08% with the 1.3
method on the same netlists; it deposited zeros into every memory's read
register, before the check took the specification's word for the
engines' memories, and was not repeated. The classes still undetected are
in Albiorix-SQM verification, section Scan capture and fault coverage.

Record and release
------------------

The engine's and the chip's record runs (``signoff run --record``) ran on
the working build of commit 23346ae (the layout of 1d6df4e), and their figures were committed
as the release commit 5cfc2bf. A first chip record ran while the chip's GDS
was being rewritten after the ECO change, read DRC and LVS failures on the
half-written file and was discarded with its figures, and the engine's
record was repeated in a folder of its own.

A clean clone of 5cfc2bf beside the lock, with an empty build folder and
home, built both levels to GDS; its final DEFs and netlists equal those of
the working build byte for byte. ``make signoff SIGNOFF_FLAGS=--release``
then gave:

=============================== ================ ===============================================
Run                             Verdict          Items
=============================== ================ ===============================================
engine, release                 SIGNOFF FAIL     28 passed, record 17 of 17; mutants (listed)
chip, release                   SIGNOFF FAIL     29 passed, record 19 of 19; mutants and the
                                                 die-area goal (listed), levels (the engine's
                                                 verdict)
engine, DRC alone               PASS             drc 3 of 3 items, the kit's extra rules in
chip, DRC alone                 PASS             drc 3 of 3 items, the kit's extra rules in
project checks                  PASS             every check of ``make -k checks``, run again
                                                 alone (see below)
=============================== ================ ===============================================

The release runs treat every listed item as a failure, since nothing may
be open in a release. The chip has passed 10,000 cells of its own, so its
release run also left the kit's extra DRC rules out; its DRC alone ran
on the release build, and ``make signoff`` now runs it after a
release, with a ``tool:`` row for the chip as for the engine. The release
run's own project checks ran while a second ``make checks`` in the same
build, run beside it to save time, built the same targets; the two wrote
over each other's outputs, and four checks failed on them (the SRAM rules,
the bad-input cases, the chip's scan shift and one boundary check). The
check folder was then removed and ``make -k checks`` ran again alone on the
release build, and every check passed. Figures of the release runs, equal to the record:

=================================== =============== ===============
Figure                              Engine          Chip
=================================== =============== ===============
setup slack, func, slow             +0.346 ns       +0.403 ns
hold slack, fast                    +0.069 ns       +0.074 ns
power, workload                     14.17 mW        36.95 mW
static IR drop                      0.049%          0.44%
clock-pin slew, typical             144.2 ps        86.2 ps
DRC markers                         0               0
die area                            950,873 um2     5,921,630 um2
synthesized cells                   17,361          9,144
=================================== =============== ===============

Not run on 1.4: the stricter antenna deck (run r11's copy of the kit's
deck; the sign-off antenna check passed both levels) and the metal-only ECO
trial, whose patch and spare names follow the 1.3 RTL and layout.
