.. ---------------------------------------------------------------------------
.. run04.rst  Run 4, reference placement of the updated RTL
.. ---------------------------------------------------------------------------

=================================================
Run 4: reference placement of the updated RTL
=================================================

1. Result
=========

The RTL of run 3 met 1 GHz after detailed placement with 44.9 ps to spare and
no failing endpoint, at the slow corner with 5% OCV and 30 ps of uncertainty.
Every own check passed, and the early sign-off run on the placed DEF gave
SIGNOFF PARTIAL with nothing failing (lock, placement, constrained, exceptions
and sdc in both modes). The floorplan document derives its outline from this
run.

.. code-block:: text

   floorplan: 40349 cells, 10370 flops, cell area 6871.3 um2 with scan flops
   floorplan: blocked 6941.4 um2, core 20156.0 um2, free 13214.5 um2, die 117.720 x 176.580 um
   scan: 16 chains of 648 to 649 flops, 41 monitor flops behind a lockup in chain 15

2. Figures
==========

The table gives the placed design's figures.

.. table:: Run 4 after detailed placement

   ===================================  =====================
   Figure                               Value
   ===================================  =====================
   Setup WNS, TNS                       +44.9 ps, 0 ps
   Hold WNS, ideal clocks               -184.9 ps
   Cells, without taps                  44,878
   Cell area, without taps              7,226.2 um2
   Utilization of the free area         54.7%
   SLVT share, synthesis and placement  2.1% and 7.4%
   Global route usage, M2 to M7         15 to 38% a layer
   Global route overflow                0
   ===================================  =====================

Setup repair found 12 failing endpoints after legalization and closed them.
The global route found its tightest area at 88.9 to 91.2 um in x and 92.3 to
94.6 um in y, at 124% of what detailed routing can fill, with 22.7% of the
die above 100%. That area is the pin channel at the west edge of the header
pair, where the buses of the two column pairs meet.

3. Run times
============

The stages ran with four threads each.

.. table:: Run times, run 4

   ===================================  ========
   Stage                                Seconds
   ===================================  ========
   Synthesis                            about 35
   Floorplan, scan swap, power grid     3
   Global placement and stitching       14
   Repair, detailed placement, reports  15
   Own checks and their broken cases    39
   Early sign-off on the placed DEF     115
   ===================================  ========

4. Not checked
==============

Hold is shown with ideal clocks only. Its worst endpoints are the monitor's
trim pins (0.3 ns of hold), which the clock tree stage must pad. IR drop, the
clock tree and routing are later stages and were not run.
