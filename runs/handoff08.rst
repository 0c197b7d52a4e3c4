.. ---------------------------------------------------------------------------
.. handoff08.rst  Hand-off run 9, release 1.4 (run 32) against release 1.3
.. ---------------------------------------------------------------------------

============================================================
Hand-off run 9: release 1.4 (run 32) against release 1.3
============================================================

1. Result
=========

``make release`` in the clean checkout of sign-off runs S32 and S33 wrote the
hand-off set of release 1.4 from the layout of run 32. In the same clone
``make handoff-checks`` then passed all 30 view checks (1,147 s), and ``make
handoff-compare`` compared the set with that of release 1.3, which ``make
finish`` and ``make eco-handoff`` wrote in another clean checkout, of commit
941d32d, with an empty build folder and home folder (3,071 s, exit 0). The
abstract, the pins, the obstructions and the netlist ports are equal, and
the monitor's views are the same files, so a chip can take the 1.4 views in
place of the 1.3 views. Every timing arc moved, as a new layout must.

.. code-block:: text

   handoff-checks: 30 passed, 0 failed
   PASS model_ss: 76 arcs judged, limits 3.0 ps optimistic and 25.0 ps pessimistic,
        largest difference +2.1 ps at dl_dw_valid[0] hold
   PASS model_ff: 76 arcs judged, ..., largest difference +2.1 ps at dl_dw_valid[0] hold
   handoff_compare_releases: 9 passed, 0 failed, 12 changed, 1 same
   PASS abstract_size: 125.334 x 188.001 um in both
   PASS abstract_pins: 1959 pins with 2001 shapes, equal in name, direction, use, layer and shape
   PASS abstract_obstructions: 2201 rectangles on M1, M2, M3, M4, M5, M6, M7 equal
   PASS ports_v: 30 ports equal in order, direction and width
   CHANGED model_ss: 3880 arcs moved by 1 ps or more, largest -1129.61 ps at host_hdr_data[634]
   CHANGED capacitance_ss: 1955 of 1957 pins differ, largest 92.1600 fF at host_hdr_data[634]
   CHANGED sdc_func_ss: 22 of 22 port delays differ, 8 other lines differ
   SAME monitor_views: 5 copied views equal byte for byte

2. Largest change
=================

The largest arc change is the falling output transition of
``host_hdr_data[634]`` at a load of 184.32 fF, the largest index of the
earlier table: 2,116.2 ps in release 1.3 and 986.6 ps in release 1.4
(-1,129.6 ps at the slow corner). The port's own wire changed with the
layout (38.8 fF in release 1.3 against 15.7 fF now), and the model's
transition at a large outside load follows the output buffer's wire, as in
hand-off runs 3 and 8. Against the layout of run 31 (hand-off run 8) the
largest change was +665.6 ps at 92 fF on ``host_hdr_data[176]``; the two
runs read the models at different index points, because the tables of the
two sets do not share their load indices. The port delays of the
stand-alone SDCs change with the new clock arrivals (22 of 22 functional
port delays at each corner).

3. Not checked
==============

The checks' own list: the timing model at the typical corner and in shift
mode, port arcs outside the sample of first, middle and last bits, the reset
ports' ``set_max_delay`` bound through the model, and the SPEF against the
layout beyond being read. A chip-level timing run with the new views was not
made.
