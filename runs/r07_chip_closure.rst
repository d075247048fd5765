r07: reset trees, fill and the first chip DRC
=============================================

Run r07 took both levels on the r04 core through the changes of r05 and
r06 and the ones below, to the whole sign-off runs of this record's
figures (``build/signoff/``).

Reset trees
-----------

With the chains stitched by clock, the chip's ECO went from -0.151 ns after
its first round to -0.910 ns after its third, all of it recovery at the
core registers behind the core reset synchronizer. Design repair had laid
the reset net (976 reset pins) as one wire through its loads with some 50
slew buffers in a row::

   0.57    7.76 ^ load_slew4803/X (sg13g2_buf_8)
   ...     (46 more buffers of 0.10 to 0.15 ns)
   0.13   12.47 ^ rebuffer3209/X (sg13g2_buf_8)
  -0.91   slack (VIOLATED)

The placement now builds each net with 64 or more reset pins as a tree by
location before timing-driven placement: leaf buffers beside groups of at
most 16 nearby loads and levels of at most 8 above them (six nets, 273
buffers in two or three levels). Recovery then had 1.31 ns to spare in the
flow's timing.

First chip DRC
--------------

The kit's deck on the chip of r06 (15 minutes with 6 threads) found:

* fill spacing in the pad ring's corners (M1Fil.c, M3Fil.c, M4Fil.c,
  M5Fil.c, TM2Fil.c), where the ring wires between the pads turn with
  slanted edges;
* chip fill too close to the engines' own devices and TopMetal1 (AFil.c,
  AFil.d, GFil.d, GFil.e, TM1Fil.c), since all fill kept only 0.5 um from a
  block;
* GatPoly at 13.2% of the die against 15% (GFil.g), and one 800 um window
  with Metal3 at 24.4% against 25% (M3Fil.h) over the top logic column,
  where the sparse fill left the wiring's gaps empty;
* 6,144 off-grid Metal1 pin shapes inside the kit's SRAMs in the engine,
  which the deck checks because the engine, without a clean run of its
  own, is no black box.

The fill now keeps each layer's rule from blocks (1.5 um for Activ and
GatPoly, 3 um for TopMetal), leaves the corner cells alone, takes the full
tiers inside the rows, and gives GatPoly 55% of each band at the bars' rule
spacing of 0.8 um. Leaving the whole pad ring unfilled took the chip's
Metal2 from 34.5% to 28.3% in the stream's report, so only the corners are
left out.

Engine TopMetal2
----------------

The engine's own run had always failed ``TM2.c`` (0% against 25%), and with
it the chip cannot take the engine as a clean block. The engine's GDS now
carries TopMetal2 fill that keeps 3 um off the chip's straps and vias over
it, read from the chip's floorplan; the chip's straps lie symmetric about
the core's middle, so that both engines see the same 16 straps (32 before,
which left 24.9%). The engine then holds 32.5% of TopMetal2 and its whole
sign-off run fails on nothing but the pending row that no longer applies.
