r14: make signoff and release 1.0
=================================

A clean clone of commit e20e520, with an empty ``build/`` and an empty HOME,
ran ``make THREADS=4 ROUTE_THREADS=8 signoff``. It took 55 minutes and
exited 0. Both levels read SIGNOFF PASS, the chip's die-area goal is met and
every project check passes. The engine's and the chip's final DEFs equal
those of the working build of run r13, byte for byte, and the chip's GDS
differs only in its structures' dates. ``signoff run --release`` then ran on
both levels in the same clone, each with its own output folder, in 25 and
22 minutes. Nothing was open. Both release runs note that the kit's extra
DRC rules, which the sign-off command leaves out of a release of over 10,000
cells, were not run.

Sign-off command::

   SIGNOFF PASS sqm_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS sqm_chip: 31 passed; not applicable: frozen, rebuilt, faults

   sqm_chip  PASS  drc          3 of 3 items passed, 1045 s
   sqm_chip  PASS  lvs          25 of 25 items passed, 538 s
   sqm_chip  PASS  goals        2 of 2 items passed, 0 s

Release runs::

   SIGNOFF PASS sqm_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS sqm_chip: 31 passed; not applicable: frozen, rebuilt, faults

Figures at sign-off:

================================ ==================== ====================
Figure                           Engine               Chip
================================ ==================== ====================
setup, func, slow                +0.200 ns            +0.131 ns
hold, func and shift, fast       +0.082 ns            +0.100 ns
clock-pin slew, typical          89.7 ps              114.4 ps
static IR drop, VDD              0.038%               0.454%
power, workload                  12.52 mW             31.20 mW
lines and branches covered       98.3%, 95.9%         98.9%, 96.9%
mutants killed, all and control  27 of 30, 17 of 20   28 of 30, 17 of 20
die area                         847,821 um2          5,488,337 um2
DRC, LVS                         clean                clean
================================ ==================== ====================

Project checks:

============================== ==================================================
Check                          Result
============================== ==================================================
bad-input cases                38 of 38 as expected
four-state start-up            pass
floorplan, engine              pass, density 58.8% (bound 70%)
floorplan, chip                pass, utilization 50.9% against 52% +- 3
pad list                       pass, 56 leads match the layout
TopMetal2 spacing              pass, both levels
current density, engine        pass, worst 0.098 of the limit (Metal1)
current density, chip          pass, worst 0.163 of the limit (Metal1)
scan shift                     pass: engine 2 chains, chip 4 chains, 20,395 shifts
flat timing                    setup +0.029 ns (func slow), hold +0.068 ns
                               (func and shift fast)
============================== ==================================================

The stricter antenna deck of run r11 found no fault on the chip's GDS of the
working build of run r13 (34 minutes, one core), whose cells and wires are
those of this run. It is outside ``make signoff``.

CI (``.ci/run``, ``make ci``) passed on commit e20e520 in a clean clone with
an empty HOME, in 19 minutes.

After the release, the floorplan check's lead sites were found to leave out
the bond pads' 70 um, which put the spare sites 30 um too far east. With the
check corrected, the chip's final DEF of this run passes it (lead pitch
121.6 um, spare sites from x = 1,536 um).
