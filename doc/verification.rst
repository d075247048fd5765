Albiorix-SQM verification
=========================

Testbench
---------

The self-checking testbench ``tb/sqm_tb.sv`` drives the chip's pins: both
sample bands with their clocks, the SPI bus, the epoch strobe and
``rst_n``. Each run replays one case file from ``tests/cases/``, which
``tests/cases/generate.py`` writes from the reference model
(``model/sqm_model.py``). A case holds the SPI frames, resets and clock stops
of the run and the expected value of every word that it reads, for each
framing of the band starts that the chip may see. The testbench compares
each read word and the alarm pin with the model, and a run passes only with
no miss and at least one check.

The sign-off command runs the testbench on the RTL of both levels (the
engine as ``dut.u_engine0`` of the chip) and on the synthesized and routed
netlists. The engine also has a unit testbench of its own
(``tests/unit/engine``), which drives its ports directly.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, once for each level, and runs the testbench against each.
The figures below are from run r10.

========== ============== ==============
Level      All modules    Control logic
========== ============== ==============
engine     27 of 30       17 of 20
chip       28 of 30       17 of 20
========== ============== ==============

Every survivor was read against the RTL. On that reading none of them
changes a value at the chip's pins, so no test was added for them. None is
proved equivalent, and the reasons below rest on that reading alone.

======== ======================================================= ==============================================================
Mutant   Change                                                  Why no pin shows it
======== ======================================================= ==============================================================
eng. 14  the drain's read address steps on odd counts            it equals the original at every even count, where the reads
         instead of even ones                                    are issued, and the accumulator SRAM is idle at the others
eng. 21  ``align_waited`` is set in ``STREAM`` instead of        ``read_turn`` alternates every cycle at the chip, so the
         ``ALIGN``                                               second ``ALIGN`` cycle always has a read turn
eng. 30  the I-square stage opens at count 4 instead of 5        it also needs an odd count, so count 4 never opens it
eng. 91  the state read register loads every cycle               the SRAM holds its output until the next read, so the
                                                                 register holds the last word read either way
eng. 102 the L2 band selects one sample more per block           the extra sample shifts the delay line after the last
                                                                 accumulation, and the next block refills all 24 taps
                                                                 before its first accumulation
eng. 110 ``accumulate`` has no reset                             its input is held low in reset, so it is cleared at the
chip 99                                                          first core edge of any reset
chip 20  the ready synchronizer of the L2 status has no reset    after a core reset with L2 running, the band's frozen
                                                                 flag clears two cycles early, while the pointer and stamp
                                                                 synchronizers, which are reset, still hold zero
chip 24  the state SRAM's read enable stays high on writes       the read register loads only in the cycle after a read
chip 95  the monitor requests engine 0 while it reads engine 1   the extra reads' words are not used, and an SPI read of
                                                                 engine 0 meets the same wait as while the monitor reads
                                                                 engine 0, inside the 20-cycle bound on read answers
chip 104 engine 1's snapshot SRAM is enabled every cycle         the extra reads follow the host's read, whose word is
                                                                 registered before the next read changes the output
======== ======================================================= ==============================================================

One more control mutant of the chip survived the first draw: only
``offset_apply`` restarted the scheduler's block evaluation, so an epoch
edge or an offset write in its first two steps no longer did. The
``epoch_phase`` run now ends with three trials aimed at it. Each arms an
``OFFSET`` 200 samples larger and sends an epoch whose edge reaches the core
in the cycle in which the waiting block's last L2 word at the old offset is
counted, or one cycle before. That block is then the swap block and must
wait for the new offset's words, and its lag sums are checked in the next
epoch's snapshot. The aim rests on synchronizer latencies measured on the
RTL, which ``tests/cases/generate.py`` keeps beside its other read aims, so
a change of synchronizer depth needs the case generated again.

Other checks
------------

The project's own checks (see Project checks) cover the scan chains on
the routed netlists, the four-state run after reset, flat timing across the
hierarchy and the floorplan, power and TopMetal2 targets that the sign-off
command does not measure.
