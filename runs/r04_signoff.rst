r04: first sign-off runs of both levels
=======================================

Both levels were built from the committed sources to sealed, filled GDS and
taken through the sign-off command. The engine had a whole run. The chip had
every check but the DRC deck and the mutant and coverage checks (which CI runs)
on its final layout, because the deck needs over 35 minutes on this die and an
earlier chip run was stopped when its layout was rebuilt under it.

Engine (whole run, SIGNOFF OPEN with one pending row):

========================== =============================================
Figure                     Value
========================== =============================================
checks passed              27 of 28 judged; drc fails on TM2.c only
setup slack, slow, func    +0.287 ns
hold slack, fast, func     +0.083 ns
clock skew, latency        0.415 ns, 1.363 ns at slow
clock-pin slew, typical    142.6 ps
power (workload)           12.46 mW
static IR drop             0.035% (0.42 mV), limit 1.0%
die, utilization           1115.52 x 796.32 um, 64.6% (cells and macros)
placed cells               18,406
mutants                    27 of 30, control 17 of 20
coverage                   98.1% lines, 95.3% branches
========================== =============================================

The only miss, TM2.c, asks for 25% TopMetal2 density in a block that has no
TopMetal2 of its own. The chip's straps run over the engine on that layer, so
fill in the engine's GDS would short them.

Chip (final layout, all checks but drc, coverage and mutants):

========================== =============================================
Figure                     Value
========================== =============================================
setup slack, slow, func    +0.043 ns
hold slack, fast, func     +0.091 ns
hold slack, slow, shift    -1.740 ns (15 endpoints)
power (workload)           31.14 mW, engines included
static IR drop             0.36%, limit 2.0%
core, die                  1632.96 um square, 2373 um square
placed cells (top)         10,124
========================== =============================================

Misses, each in the pending list:

* Hold in shift. Inputs such as ``spi_mosi`` reach functional D pins of scan
  flops with less hold than the tree's insertion delay at the slow corner.
  The flow repairs hold with the operating constraints only. A hold pass under
  the shift constraints is the fix.
* LVS ``gds/cells``: the mirrored ``u_engine1`` sits at y = 808.92 um in the
  GDS against 1605.24 um in the database. The GDS merge places an MX reference
  at the unmirrored origin.
* ``routing:top_layer``: 28 pad nets have TopMetal2 shapes joining each bond
  pad to its pad cell.
* ``equiv`` and ``rtl``: the engines' ``scan_in`` pins are rewired to the end
  of the top's chain segments after synthesis.
* One clock pin at 177.5 ps of slew at the typical corner, and one repair
  buffer at 346.6 fF against 300 fF.

The first chip run, on the layout before the supply block pins and the
constraint changes, also failed the operating hold on a band-to-band scan link
(-0.017 ns) and a one-period bound on ``rst_n`` (-0.317 ns in the flow's
timing). The constraints now bound the band-to-band scan links at a band
period with hold cut, and ``rst_n`` at 20 ns, a tenth of its minimum pulse, and
the rebuilt chip passes both.

The project's own checks on these layouts: scan shift passes on both levels
(four chains of 1,849 and 1,850 flops, 20,384 shifts, no bit lost), TopMetal2
spacing passes on both (closest neighbour of a wide line 5.00 um), the
four-state run passes, the floorplan check passes on the engine and fails the
chip's utilization (48.2% against 52%), flat timing reports -0.123 ns of setup
at func slow and -1.995 ns of hold at shift slow and fails on 64 unused buffer
outputs without parasitics, and the current-density check fails on the SRAM
pin segments it cannot match.
