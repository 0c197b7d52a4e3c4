.. ---------------------------------------------------------------------------
.. handoff07.rst  Hand-off run 8, release 1.4 against release 1.3
.. ---------------------------------------------------------------------------

==================================================
Hand-off run 8: release 1.4 against release 1.3
==================================================

1. Result
=========

Hand-off run 8 wrote the views of release 1.4 from the layout of run 31
(``make handoff`` in the working tree of commit 5c50e5c), passed all 30 view
checks (``make handoff-checks``) and compared the set with that of release
1.3, which ``make eco-handoff`` wrote in a clean checkout of commit 941d32d
(``make handoff-compare``). The abstract, the pins, the obstructions and the
netlist ports are equal, and the monitor's views are the same files. Every
timing arc moved, as a new layout must. Release 1.4 is not signed off (setup
at the slow corner, sign-off run S29), so the set is that of the best routed
layout.

.. code-block:: text

   handoff-checks: 30 passed, 0 failed
   handoff_compare_releases: 9 passed, 0 failed, 12 changed, 1 same
   PASS abstract_pins: 1959 pins with 2001 shapes, equal in name, direction, use, layer and shape
   PASS abstract_obstructions: 2201 rectangles on M1, M2, M3, M4, M5, M6, M7 equal
   CHANGED model_ss: 3880 arcs moved by 1 ps or more, largest +665.57 ps at host_hdr_data[176]
   CHANGED capacitance_ss: 1956 of 1957 pins differ, largest 92.1600 fF at host_hdr_data[169]
   SAME monitor_views: 5 copied views equal byte for byte

2. Largest change
=================

The largest arc change is an output transition of ``host_hdr_data`` at the
table's largest load (92.16 fF), +665.6 ps at the slow corner and +768.5 ps
at the fast corner. The port's own wire changed with the layout: on
``host_hdr_data[176]`` it is 0.38 fF in release 1.4 against 34.37 fF in
release 1.3, and on other output pins by a similar amount either way. The
transition that the model gives at a large outside load changes with the
output buffer's wire, as it did between releases 1.1 and 1.2 (record
``handoff03.rst``). The port delays of the stand-alone SDCs change with the
new clock arrivals (22 of 22 functional port delays at each corner).

3. Reset-gated outputs
======================

The single far load of ``test_mode`` got a buffer beside it in the
clock-tree stage. The check of the models against flat timing passed at the
slow and fast corners on the 76 arcs that it judges, within the 3.0 ps
optimistic allowance (largest difference -3.2 ps at the slow corner and
-3.9 ps at the fast corner, both pessimistic, at ``cfg_rsp_ready`` setup).

4. Not checked
==============

The comparison reads the models at the slow, typical and fast corners. A
chip-level timing run with the new views was not made.
