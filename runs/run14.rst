.. ---------------------------------------------------------------------------
.. run14.rst  Run 14, the core one row higher
.. ---------------------------------------------------------------------------

================================
Run 14: the core one row higher
================================

1. Result
=========

Run 14 repeats run 12 with the core starting 1.080 um above the south edge,
as on the first outline, which leaves 0.621 um between the core and the north
edge. Global routing ended in overflow and the run stopped there.

Global routing left 27 gcell edges one track short, with 17% of the die
above what detailed routing can fill and up to 143% near (110.6, 130.0) um,
and stopped (log excerpts of the tool notes).

2. Cause and decision
=====================

The run was made to see whether the routing faults of run 12 came from the
new row offset. They did not, since the layout with the first offset routes
worse, and the core stays 0.810 um above the south edge (three rows of the
kit's M2 track pattern), which keeps the margins on both edges near 0.85 um.
The floorplan script needed its check of the north margin relaxed for this
run, which was done in a scratch copy only.
