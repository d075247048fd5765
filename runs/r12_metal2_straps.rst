r12: Metal2 straps for the smaller engine slot
==============================================

The chip's utilization misses its target because the core one step
smaller leaves the engine's layout at 33.7% of Metal2 against the kit's
global minimum of 35% (run r06), with all the fill that the rules allow.
This run tried to raise the engine's drawn Metal2 where it costs no
routing: under the TopMetal1 straps, whose via stacks already close those
columns to upright Metal2 wires.

On the engine of run r09 the 45 TopMetal1 straps cover 58,023 um2 of
columns outside the SRAMs, 6.5% of the engine. Only 29% of that is Metal2
now (3,805 um2 drawn, 13,118 um2 fill), so solid Metal2 straps there would
add about 41,000 um2, 4.6 points of density, enough for the smaller slot.

Each trial set the repair growth to 12% and built the engine's floorplan
and power grid in a build of its own:

================================================ ===================================================
Grid of the standard cells                       Result at the floorplan
================================================ ===================================================
Metal2 stripes under the TopMetal1 straps,       the via stacks from Metal1 to TopMetal1 are not
Metal1 joined to TopMetal1                       built through the stripes, and the grid check
                                                 fails (PSM-0069, rails cut off)
the same, Metal1 joined to Metal2 as well        the same failure
Metal1 joined to Metal2 and Metal2 to            connected, but the grid puts a via array along
TopMetal1                                        the whole overlap of the parallel straps (one of
                                                 1,607 x 4 cuts on a 771.56 um strap), which closes
                                                 Metal3 to Metal5 across every strap column
================================================ ===================================================

A third way, Metal2 strips drawn by script over the grid's own stacks, was
not run. The strips would cover the pins of the standard cells below them,
which then have no access from Metal2, unless the rows under them are
blocked. That takes about 12% of the rows in a slot whose rows are already
64% full (run r06).

So the engine keeps its grid, the core stays at 1,632.96 um as fixed at RTL
freeze, and the chip's utilization stays listed in ``signoff/pending`` after
three attempts: the derived core (runs r04 to r09), the smaller core with
its engine floorplan and fill trials (run r06), and these straps.
