.. ---------------------------------------------------------------------------
.. run08.rst  Run 8, M5 tracks through the register file pins
.. ---------------------------------------------------------------------------

==================================================
Run 8: M5 tracks through the register file pins
==================================================

1. Result
=========

The placed database of run 5 was taken through the clock tree and routing,
with the kit's delay cells free for hold repair. Global routing ended
without overflow and with 24.6 ps of setup slack after repair, but detailed
routing stopped at 539 markers, 484 of them at the east edge of the data
pair.

.. code-block:: text

   Violations left: 238 Metal Spacing on M4, 119 Lef58SpacingEndOfLine on M4, 66 Lef58EolKeepOut on M4, 42 Corner Spacing on M4, ...
     20 at ( 86.71 49.01 ) - ( 86.77 50.22 ): pins or wires hemmed in by obstructions or supply wires
   violation type: Corner Spacing | srcs: net:_012525_ net:VSS | bbox = (86.7640, 28.3680) - (86.7730, 28.3680) on Layer M4

2. Cause and fix
================

The markers lie on the M4 pins of the data pair's east column, between the
signal pins and the macro's own M4 supply pins beside them. An M5 track
(offset 0.012 um, pitch 0.048 um) ran through those 24 nm deep pins, so the
router dropped its vias onto them at the macro's very edge. In run 7 the
same column stood at 87.082 um, where no track crosses its pins, and had no
M4 marker. The table counts the markers at the east-facing pin edges of both
runs.

.. table:: Markers at the east-facing pin edges

   ===  ======  ================  ==========  ============================
   Run  Pair    East edge (um)    M5 track    Markers
                                  in pins
   ===  ======  ================  ==========  ============================
   7    data    87.082            no          38, none on M4
   7    header  113.542           yes         55, 25 of them M6 shorts
   8    data    86.812            yes         484, 465 of them on M4
   8    header  113.272           no          48, 27 of them M6 shorts
   ===  ======  ================  ==========  ============================

The M6 shorts over the header pair come with the traffic across it and stay
where the pins are clear, so they have a cause of their own. The floorplan
now moves each pair west by whole sites until no M5 track crosses the pins
of either of its columns (run 9). The delay cells cut the hold buffers of the
clock tree stage from 3,978 in run 7 to 2,948, on a database that differed
from run 7's.

3. Not checked
==============

The routed layout had shorts and was not extracted.
