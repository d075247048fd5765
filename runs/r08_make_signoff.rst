r08: one make signoff from a clean checkout
===========================================

A clean clone of commit 47be475 with an empty ``build/`` and an empty HOME
ran ``make THREADS=4 ROUTE_THREADS=8 signoff``: both levels from RTL to
sealed, filled GDS and hand-off views, the sign-off command on the engine
and then on the chip, and the project's checks. It took 42 minutes and
exited 2, on two of the project's checks. The sign-off figures equal those
of run r07, which ``runs/signoff.csv`` records.

Sign-off command::

   SIGNOFF PASS sqm_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS sqm_chip: 31 passed; not applicable: frozen, rebuilt, faults

   sqm_chip  PASS  drc          (kit deck on the merged, filled GDS; engine a clean block)
   sqm_chip  PASS  lvs          26 of 26 items passed
   sqm_chip  PASS  gatesim      24 of 24 items passed
   sqm_chip  figures: setup_slack_ns=0.24692 hold_slack_ns=0.064356 power_mw=31.238
                      cell_area_um2=1.9681e+05 wire_length_um=7.534e+05

========================== ===================== =====================
Figure                     Engine                Chip
========================== ===================== =====================
setup, func, slow          +0.287 ns             +0.247 ns
hold, func, fast           +0.083 ns             +0.085 ns
hold, shift, fast          +0.083 ns             +0.064 ns
clock-pin slew, typical    142.6 ps              109.9 ps
clock skew, latency        0.415, 1.363 ns       0.456, 2.675 ns
static IR drop             0.035%                0.28%
power (workload)           12.46 mW              31.24 mW (engines in)
coverage, lines/branches   98.1% / 95.3%         98.8% / 96.6%
mutants, all/control       90% / 85%             93% / 80%
========================== ===================== =====================

Clock tree of the chip, from the flow's own report (``reports/clock.rpt``,
late arrivals at the slow corner, in ns)::

   clock      group              pins  late min  late max late mean      skew
   clk_core   register           1441     2.493     2.660     2.560     0.167
   clk_core   sram                  2     2.080     2.139     2.109     0.059
   clk_core   block                 2     1.090     1.090     1.090     0.000
   l1_clk     register            136     1.685     1.861     1.759     0.176
   l2_clk     register            138     1.820     1.983     1.893     0.163
   spi_sclk   register            160     1.903     1.968     1.929     0.066

The engines' clock pins come 1.47 ns ahead of the top's registers, for the
engine's own insertion delay (1.29 ns mean at its registers).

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
current density, chip          **failed**: 230 segments a layer not placed (12
                               faults). The check as improved after this run
                               places every segment of the same build and
                               passes: worst 0.157 of the limit (Metal1)
scan shift                     pass: engine 2 chains, chip 4 chains
flat timing                    setup +0.096 ns (func slow), hold +0.049 ns
                               (shift fast); pass in both modes at both corners
============================== ==================================================

The check could not place the segments of the bond pads' pins, which are
signal pins on supply pads, and of the pad ring rails that pass from one pad
ring cell's pin shapes into the next. It now takes the pins that the net's
connection list names whatever their use, and a segment that shapes cover
end to end; its own bad-input cases still fail as before. The utilization
miss stays listed in ``signoff/pending``.
