.. ---------------------------------------------------------------------------
.. run02.rst  Run 2, outline and arrangement
.. ---------------------------------------------------------------------------

==============================
Run 2: outline and arrangement
==============================

1. Result
=========

With the synthesis margin of run 1 the design met 1 GHz after detailed
placement, with 8.7 ps to spare and no failing endpoint, and the global route
made for the congestion figure ended without overflow. The outline came out
at 116.586 x 174.960 um.

.. code-block:: text

   floorplan: 39334 cells, 10152 flops, cell area 6666.8 um2 with scan flops
   floorplan: blocked 6941.4 um2, core 19772.8 um2, free 12831.4 um2, die 116.586 x 174.960 um
   scan: 16 chains of 634 to 635 flops, 41 monitor flops behind a lockup in chain 15

2. Figures
==========

The table gives the placed design's figures.

.. table:: Run 2 after detailed placement

   ===================================  =====================
   Figure                               Value
   ===================================  =====================
   Setup WNS, TNS                       +8.7 ps, 0 ps
   Hold WNS, ideal clocks               -183.9 ps
   Cells, without taps                  7,011.7 um2
   Utilization of the free area         54.6%
   SLVT share of cells                  3.7%
   Global route usage, M2 to M7         16 to 36% a layer
   Global route overflow                0 after 9 rounds
   ===================================  =====================

The global route found its tightest area at 101.5 to 103.7 um in x and 71.8
to 74.1 um in y, at 130% of what detailed routing can fill, with 15.8% of the
die above 100%. That area lies over the east header column near mid-height,
where the header and data read buses cross the pair on M6.

3. Not checked
==============

Hold is shown with ideal clocks only. Its worst endpoints are the monitor's
trim and enable pins, whose 0.3 ns hold the clock tree stage must pad. IR drop,
the clock tree and routing are later stages and were not run.
