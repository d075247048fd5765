r09: make signoff on a new machine
==================================

A clean clone of commit 9e56a7f, with an empty ``build/`` and an empty HOME,
ran ``make THREADS=4 ROUTE_THREADS=8 signoff`` on a machine that had built
nothing of the project before. It took 43 minutes and exited 2, on the
chip's utilization alone, which ``signoff/pending`` lists. Every figure of
the sign-off command equals that of run r08, so ``runs/signoff.csv`` is
unchanged.

Sign-off command::

   SIGNOFF PASS sqm_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS sqm_chip: 31 passed; not applicable: frozen, rebuilt, faults

   sqm_chip  PASS  drc          3 of 3 items passed, 928 s
   sqm_chip  PASS  lvs          26 of 26 items passed, 483 s
   sqm_chip  PASS  mutants      2 of 2 items passed, 448 s

Project checks:

============================== ==================================================
Check                          Result
============================== ==================================================
bad-input cases                31 of 31 as expected
four-state start-up            pass
floorplan, engine              pass
floorplan, chip                **fails**: utilization 48.3% against 52% +- 3
TopMetal2 spacing              pass, both levels
current density, engine        pass
current density, chip          pass, worst 0.162 of the limit (Metal1, VDD)
scan shift                     pass: engine 2 chains, chip 4 chains
flat timing                    setup +0.096 ns (func slow), hold +0.049 ns
                               (shift fast); pass in both modes at both corners
============================== ==================================================

The floorplan check's figures::

   chip: 856297 um2 of cells in 1774557 um2 free, utilization 48.3% (target 52% +- 3)
   top: 196813 um2 in 573011 um2, density 34.3%
   engine: 329742 um2 in 600773 um2, density 54.9%
   FLOORPLAN FAIL sqm_chip: 1 faults

The current-density check, which failed in r08 before it was improved, now
passes within ``make signoff``. The six mutants that survive at each level
were read against the RTL, and section Mutants of Albiorix-SQM
verification gives the reason that no pin shows each of them.
