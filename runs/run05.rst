.. ---------------------------------------------------------------------------
.. run05.rst  Run 5, five lanes with a clean placed database
.. ---------------------------------------------------------------------------

================================================
Run 5: five lanes with a clean placed database
================================================

1. Result
=========

At LANES = 5 the design met 1 GHz after detailed placement with 34.9 ps to
spare and no failing endpoint, at the slow corner with 5% OCV and 30 ps of
uncertainty. The router's checker found no marker in the placed database,
every own check passed and failed on its broken input, and the early
sign-off run on the placed DEF gave SIGNOFF PARTIAL with nothing failing
(lock, placement, exceptions, constrained and sdc). The floorplan document
derives its outline from this run.

.. code-block:: text

   floorplan: 47959 cells, 11664 flops, cell area 8258.3 um2 with scan flops
   floorplan: blocked 6947.5 um2, core 22850.7 um2, free 15903.2 um2, die 125.172 x 187.920 um
   scan: 16 chains of 729 to 729 flops, 41 monitor flops behind a lockup in chain 15
   PASS scan_chains: 16 chains, each to scan_out through a scan_en gate, one lockup in chain 15
   PASS placed_drc: no marker of the router's checker

2. Cause and fix
================

The LANES = 5 placement that stood in the build folder before this run was
never recorded as a run. It met timing with 25.3 ps to spare, but the
router's checker found 10 markers in it before any signal was routed, all
between vertically stacked header macros.

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_header_store.g_bank\[0\].g_slice\[0\].u_ram.u_macro inst:u_header_store.g_bank\[0\].g_slice\[2\].u_ram.u_macro
       bbox = (96.9220, 38.1280) - (105.0820, 38.1600) on Layer M4

The header pitch of 28.032 um left 32 nm between the macros' M4
obstructions, which count as wide metal and need 72 nm. The pitch is now
28.08 um (585 M4 tracks, 80 nm apart). The data macros abut exactly and gave
no marker. The floorplan check now runs the router's checker on the placed
database and fails on any marker.

The 20 V6 cut spacing markers over the monitor were found in an earlier
database, in which the core's M6 straps still ran across the monitor, so the
core grid's M6 to M7 vias and the monitor grid's stood 8 nm apart. The power
grid script already blocked M5 and M6 over the monitor while the grid is
built. A trial without the monitor grid placed no via on the monitor's pins,
so the monitor grid alone places them, and neither the database before this
run nor this run's has a V6 marker.

In a four-state simulation of an earlier placed database, scan_out[14:2]
stayed unknown after reset, because each chain ended on a flop without reset while
the RTL ties scan_out to 0. The stitch now ends each chain in an AND2 with
scan_en, so scan_out is 0 in functional mode. The chain check follows the
chains through that gate and fails a chain that reaches its output without
it.

.. table:: Before and after

   ==================================  ==============  ===========
   Figure                              Before run 5    Run 5
   ==================================  ==============  ===========
   Markers in the placed database      10 (M4)         0
   scan_out after reset, four states   [14:2] unknown  all known
   Setup WNS after detailed placement  +25.3 ps        +34.9 ps
   Hold WNS, ideal clocks              -116.0 ps       -115.4 ps
   Cells after synthesis               47,886          47,959
   Die                                 125.442 x       125.172 x
                                       188.460 um      187.920 um
   ==================================  ==============  ===========

The RTL front end changed between the two databases, so the timing and size
figures do not measure the fixes alone.

3. Figures
==========

The table gives the placed design's figures.

.. table:: Run 5 after detailed placement

   ===================================  =====================
   Figure                               Value
   ===================================  =====================
   Setup WNS, TNS                       +34.9 ps, 0 ps
   Hold WNS, ideal clocks               -115.4 ps
   Cells, without taps                  53,989
   Cell area, without taps              8,707.9 um2
   Utilization of the free area         54.8%
   SLVT share, synthesis and placement  1.9% and 7.4%
   Global route usage, M2 to M7         15 to 34% a layer
   Global route overflow                0
   ===================================  =====================

The worst setup path runs from the host_hdr_ready port to the header store's
written_ahead count. The global route found its tightest area at 110.6 to
112.9 um in x and 75.2 to 77.5 um in y, at 127% of what detailed routing can
fill, with 15.5% of the die above 100%. That area lies over the east column of
the header pair.

4. Run times
============

The stages ran with four threads each.

.. table:: Run times, run 5

   ===================================  ========
   Stage                                Seconds
   ===================================  ========
   Synthesis                            46
   Floorplan, scan swap, power grid     5
   Global placement and stitching       29
   Repair, detailed placement, reports  25
   Own checks                           4
   Broken cases of the own checks       4
   Early sign-off on the placed DEF     199
   ===================================  ========

5. Not checked
==============

Hold is shown with ideal clocks only. The four-state reset simulation and
the scan shift simulation of the verification flow were run on this
database once, outside their own folder (9 control outputs known for 400
cycles, 16 of 16 chains shifting), and are not part of this run's checks.
Equivalence of the placed netlist was not run. The router's checker warns
that 16 pairs of macros abut (the columns of each pair, and the stacked data
macros), which it does not mark. The clock tree and routing are later stages
and were not run.
