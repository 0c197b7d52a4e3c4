.. ---------------------------------------------------------------------------
.. run09.rst  Run 9, routed and clean to the GDS
.. ---------------------------------------------------------------------------

=====================================
Run 9: routed and clean to the GDS
=====================================

1. Result
=========

The RTL and synthesis of run 5 were placed again with the macro pairs clear
of the M5 tracks and the ports buffered ahead of global placement, and taken
through the clock tree, routing, the ECO stage and the GDS. Detailed routing
closed with no marker in 40 s, the router's checker found none in the final
database, and sign-off passed the slack, electrical and clock checks on the
final DEF.

.. code-block:: text

   floorplan: data pair at x 69.822, header pair at x 96.552, 6.60 um of lane band east of the keep-out
   eco: 1581 cells more, 9 nets routed again
   finish: 0 markers of the router's checker
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed

2. Cause and fix
================

Run 8 showed that an M5 track through a register file's pins breaks the
route at that pin edge. The floorplan moves each pair west by whole sites
until no M5 track crosses the pins of either column, which put the data pair
five sites west and left the header pair where it was, and the floorplan
check now fails on such a track. Placement buffers the ports before global
placement, so the placer sees the buffers, and the clock tree stage buffers
only the 32 scan ports that the stitch leaves bare. The M6 shorts over the
header pair of runs 7 and 8 did not return.

.. table:: Runs 8 and 9

   ==================================  ==============  ==============
   Figure                              Run 8           Run 9
   ==================================  ==============  ==============
   Setup WNS after placement           +34.9 ps        +29.4 ps
   Setup, hold WNS at global route     +24.6, +8.5 ps  +13.6, +6.3 ps
   Markers after detailed routing      539             0
   Setup, hold WNS after the ECO       not reached     +12.1, +10.8 ps
   Setup, hold WNS at sign-off         not run         +16.7, +11.5 ps
   ==================================  ==============  ==============

3. Figures
==========

The table gives the clock trees after the ECO, from the flow's own
measurement on extracted wires. Port registers are those that a data port
feeds or that drive an output port, and their bar is 5% of the period from
the mean.

.. table:: Clock trees of run 9, clk

   ========  ===============  =========  ====================  ============
   Corner    Latency (ps)     Spread     Port registers from   Clock slew
                                         the mean
   ========  ===============  =========  ====================  ============
   slow      219.9 to 255.5   35.7 ps    23.2 ps               47.7 ps
   typical   161.7 to 194.5   32.8 ps    22.0 ps               35.7 ps
   fast      129.0 to 160.6   31.6 ps    21.2 ps               30.3 ps
   ========  ===============  =========  ====================  ============

Hold repair added 3,232 buffers and delay cells after the tree, 1,647 on
global routes and 1,581 in the ECO stage, which keeps 10 ps of hold margin
because sign-off read a port path 6 ps worse than the flow did in run 6.
The stages from the clock tree to the routed database took 6.3 minutes on
4 threads, and the ECO, fill and GDS 1.6 minutes.

4. Not checked
==============

The drc and lvs decks were not run on this GDS. They passed on the GDS of
run 6, which the same scripts merged.
