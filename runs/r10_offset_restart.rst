r10: a testbench trial for the scheduler's restart
==================================================

The chip's mutant runs on commit 9e56a7f left one control mutant that a
test can reach::

   survivor 109 (control): rtl/sqm_offset.sv:202: 'start | epoch_rise | offset_write | take_measurement'
   stuck at 0 in 'start | epoch_rise | offset_write | take_measurement | offset_apply',
   in the logic of u_offset.offset_changed

With it, an epoch edge in the first two steps of a block's evaluation no
longer restarts it, so a block judged ready for the old offset can start
with an armed, larger one and read L2 words that have not arrived. The
``epoch_phase`` case now ends with three trials that aim the epoch edge at
the cycle in which the waiting block's last L2 word at the old offset is
counted (twice) and one cycle before it. A scratch copy of the RTL with the
mutation applied failed 24 of the run's 71 checks, all snapshot words, in
every trial. The RTL of the repository passes all 71.

The bench already holds the twelve runs that the sign-off command allows,
so the trials extend a run. ``epoch_phase`` now simulates 2.74 ms instead of
1.27 ms, and the twelve runs take 23 s together.

Function checks of the sign-off command on commit 8b47825 (design, bench,
coverage, gatesim and mutants, each level in a run of its own):

========================== ===================== =====================
Figure                     before (9e56a7f)      after (8b47825)
========================== ===================== =====================
chip mutants, all          28 of 30              28 of 30
chip mutants, control      16 of 20              17 of 20
engine mutants, all        27 of 30              27 of 30
engine mutants, control    17 of 20              17 of 20
chip lines / branches      98.8% / 96.7%         98.9% / 96.9%
engine lines / branches    98.1% / 95.3%         98.3% / 95.9%
gatesim, both levels       24 of 24              24 of 24
========================== ===================== =====================

The other eleven survivors change no value at the pins on a reading of
the RTL, and section Mutants of Albiorix-SQM verification gives the reason
for each. The layout checks were not run again, since no RTL or flow file
changed.
