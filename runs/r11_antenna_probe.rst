r11: antennas across the engine's edge
======================================

The engine's abstract carries no antenna values, so the router cannot see
the gate area or the wire inside the engine on a net that crosses its edge,
and the sign-off command's antenna check does not see it either. The
chip's flow therefore puts a diode beside every engine input and beside
every gate that an engine output drives. The kit's antenna deck on the merged GDS also counts a diode that
only a higher metal joins, which the wafer does not see while the lower
metals are etched.

A stricter copy of the kit's antenna deck was run on the merged, filled
GDS of run r09 (``sqm_chip``, engines included). The copy is made at run time
outside the repository, and differs from the kit's deck in one point: a
diode counts for a net at a layer only when that layer or one below it
already joins the diode to the net. It ran on one core for 31 minutes.

======================== ============ ===============
Layout                   Rule items   Result
======================== ============ ===============
chip, run r09            0            no antenna fault
small bad layout         7            Ant.b on every metal from Metal1 up
======================== ============ ===============

The bad layout is one gate whose poly joins a Metal1 line 1.5 mm long, with
no diode, and shows that the copy flags a plain fault. This run is a probe
outside ``make signoff``. A change of the engine's pins or of the chip's
routing needs it again.

Correction
----------

The first paragraph is wrong for the engine's abstract from run r13 on. Its
LEF carries antenna values: ``ANTENNAGATEAREA`` on 165 pins and
``ANTENNADIFFAREA`` on 95, with the partial metal areas of the wire inside
the engine. The router's antenna repair therefore sees both sides of a net
that crosses the engine's edge. Run r15 shows that the diodes at every
engine pin are no longer needed, and release 1.1 leaves them out.
