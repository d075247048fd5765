r24: TopMetal1 fill at the engines' outline
===========================================

Run r24 mends a fault of the chip's GDS of release 1.6 (commit 3219e82)
and of 341ccf1, which the sign-off runs had not reported: the kit's rule
TM1Fil.c (TopMetal1 filler space to TopMetal1, at least 3.0 um) was broken
at (581.18, 392.52) um, at engine 0's south outline.

The fault
---------

A chip TopMetal1 supply wire, x = 581.38 to 583.02 um, ends at
y = 391.42 um, 1.70 um below engine 0's outline (y = 393.12 um). The
engine's own TopMetal1 fill began 0.5 um inside the outline, at
y = 393.62 um, 2.20 um from the wire. The fill step kept every layer's fill
0.5 um inside the level's outline: enough for the lower metals' filler
space to metal (MFil.c, 0.42 um), not for TopMetal's 3 um, and a block's
fill cannot see the wires that its parent draws up to its outline. The
chip's sign-off DRC takes the signed-off engine as a black box, and did
not report the marker.

The kit's ``ihp-sg13g2.drc`` and ``rule_decks/sg13g2_maximal.drc`` were
run with KLayout 0.30.8 on cuts of the chip's GDS of 341ccf1, built again
from a clean build folder:

* an 80 x 80 um cut around the place, deep mode: the main deck reports the
  one TM1Fil.c marker, (581.38, 391.42)-(583.02, 391.42) against
  (582.22, 393.62)-(579.34, 393.62) um, beside 124 other markers; the
  maximal deck reports 273. Deep mode gives many of them in the
  coordinates of cells that the cut splits, so the band below, in flat
  mode, is what judges them;
* a band of +-20 um around both engines' outlines, flat mode: the main deck
  finds that TM1Fil.c marker and 120 off-grid Metal1 pin boxes inside the
  kit's SRAM cells more than 5 um inside the band, and the maximal deck
  none; 13,917 and 21,685 markers lie within 5 um of the band's cut edge.

The mend
--------

Commit ba5ed2b keeps TopMetal fill 3.05 um inside the level's outline: the
kit's 3 um and 0.05 um for the 5 nm grid. Only the fill changes. The
engine's TopMetal1 fill falls from 30.6% to 30.0% of its area; the chip's
own fill is the same shape for shape (12,765 TopMetal1 and 29,349
TopMetal2 fill boxes), and its TopMetal1 total, the engines' fill counted,
falls from 50.7% to 50.6% of the die. The DEFs, netlists and views are
those of 341ccf1: only the two GDS streams ran again.

On the new chip GDS the same cuts read: the 80 x 80 um cut without the
TM1Fil.c marker and with the same number of markers of every other rule
in both decks; the
band with no marker more than 5 um inside it but the 120 SRAM pin boxes,
in both decks.

Commit 3b6f879 makes the band a project check, ``checks/edge_drc.py``,
which ``make checks`` runs on the chip. It fails on the GDS of 341ccf1
and passes on the new one. Its small cases fail a block whose TopMetal1
fill lies 0.5 um inside its outline, 2.2 um from the parent's wire, and
pass one at 3.05 um.

Sign-off
--------

Both levels' sign-off runs, not release runs, on the build of ba5ed2b,
engine first (21 minutes), then the chip (19 minutes), read SIGNOFF PASS.
Their figures equal the record of ``runs/signoff.csv``, which the record
checks compare and which this run leaves unchanged. From their logs::

   PASS  drc          3 of 3 items passed, 754 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sqm_engine: 30 passed; not applicable: frozen, rebuilt, levels, goals
   PASS  drc          3 of 3 items passed, 1035 s
           note: black boxes, not checked inside: sqm_engine (passed in [...]/signoff/sqm_engine/report.json)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sqm_chip: 32 passed; not applicable: frozen, rebuilt

The chip reads +0.348 ns setup, +0.090 ns hold, 32.57 mW and 0.387% static
IR drop, as in release 1.6. Neither run is a release, so both DRC runs
keep the kit's extra rules and note that nothing fails under the
``tool:`` rows of ``signoff/pending``, which are about release runs.

Every project check of ``make checks`` then passed on the same build, the
new one among them::

   main deck: 0 markers inside the band, 120 allowed, 13917 at its cut edge
     allowed: 120 of metal1_pin_Offgrid, off-grid Metal1 pin boxes of the kit's SRAM cells as delivered
   maximal deck: 0 markers inside the band, 0 allowed, 22045 at its cut edge
   EDGE DRC PASS

and its bad-input cases read 68 of 68 as expected.

Not run or not checked
----------------------

* No release run (``make signoff SIGNOFF_FLAGS=--release``) was made of
  this commit, and no CI run on a clean clone; the version stays 1.6.
* The metal-only ECO trial and the sampled stuck-at coverage were not run
  again. Neither reads the fill.
* The band check judges the 15 um on either side of each engine outline.
  The markers within 5 um of the band's cut edge are counted, not judged;
  the rest of the die is judged by the sign-off run's DRC alone.
