.. ---------------------------------------------------------------------------
.. handoff03.rst  Hand-off views of release 1.2, compared with 1.1
.. ---------------------------------------------------------------------------

====================================
Hand-off run 3: views of release 1.2
====================================

1. Result
=========

``make handoff`` wrote the release 1.2 hand-off set from the routed block of
run 21, and ``make handoff-checks`` compared each view once with that block.
29 of its 30 checks passed. The timing model of the slow corner failed on
eight output arcs (section 3).
The release 1.1 set was built from commit 69f0477 (``make finish`` and
``make eco-handoff`` there, in a checkout of its own), whose rebuilt final
DEFs have the checksums of run 17 (d312f7d0...) and run 18 (27d67c6d...).
``make handoff-compare COMPARE_OLD=<that checkout>/build/handoff-1.1`` then
compared the two sets once at the block boundary.

.. code-block:: text

   PASS abstract_size: 125.334 x 188.001 um in both
   PASS abstract_pins: 1959 pins with 2001 shapes, equal in name, direction, use, layer and shape
   PASS abstract_obstructions: 2201 rectangles on M1, M2, M3, M4, M5, M6, M7 equal
   PASS ports_v: 30 ports equal in order, direction and width
   PASS ports_pg: 32 ports equal in order, direction and width
   CHANGED model_ss: 3880 arcs in both (13094 tables, 13090 on a changed index, read at the earlier points), ...
           largest -785.02 ps at host_hdr_data[177] rising_edge from clk fall_transition
   SAME monitor_views: 5 copied views equal byte for byte
   handoff_compare_releases: 9 passed, 0 failed, 12 changed, 1 same

2. Differences
==============

The abstracts, the pins and their shapes, the obstructions and the port lists
of both netlists are equal, so a chip's floorplan and routing to the block
stay as they are. Every arc of the timing models moved, as in any new
layout. Almost every table of release 1.2 has other index points than 1.1's,
so the comparison reads the new tables at the old points.

The largest difference is the output transition of ``host_hdr_data[177]``
at the largest load of the old table (92.16 fF): 1,033 ps in release 1.1 and
248 ps in release 1.2 at the slow corner, and likewise at the typical and
fast corners. In release 1.1 the net from the output buffer to the pin
carried 30.3 fF of wire (the buffer stood 10 um from the pin, and its route
detoured), which the model adds to every load. In release 1.2 the buffer
stands at the pin and the net carries 0.32 fF. The model's pin capacitance
of that output changes from 30.3 to 0.32 fF with it, and 1,956 of the 1,957
pins' capacitances differ for the same reason. The stand-alone SDCs keep
their budgets and move every port delay by 1.5 to 8.7 ps, because a
different register now stands at the mean arrival of each clock.

.. table:: Hand-off sets of release 1.1 and 1.2

   ===============================  ======================  ======================
   View                             Release 1.1             Release 1.2
   ===============================  ======================  ======================
   Abstract, pins, obstructions     as 1.0                  equal to 1.1
   Netlist ports                    30 and 32               equal to 1.1
   Timing models                    run 18                  every arc changed
   Port delays of the SDCs          reference of run 18     1.5 to 8.7 ps moved
   Scan order for the tester        not in the set          ``acanthus_tlp_scan_order.txt``
   Monitor views                    project's views         equal byte for byte
   ===============================  ======================  ======================

3. Timing model at the slow corner
==================================

The model check times 76 sampled port arcs through the model in a one-cell
wrapper and in the flat routed netlist, and allows 3 ps of optimism and 25 ps
of pessimism. At the slow corner eight output arcs are 4.6 to 5.6 ps
optimistic in the model. Every one of them starts at the core reset
synchronizer's second flop, which gates the valid and ready outputs during
reset. The fast corner passed (largest difference -4.8 ps, ``host_hdr_ready``
setup). In release 1.1 the check passed on all 76 arcs (hand-off run 2). Which
register started the worst path of these ports there was not looked up, and
the cause inside the model was not found, so the check stays failed, and a chip that times these outputs
against release 1.2's model must leave 6 ps of margin on them.

.. code-block:: text

   FAIL model_ss: 8 mismatches, first ['dl_ready max: +131.6 ps in the model, +126.3 ps flat',
        'host_hdr_valid[0] max: +119.5 ps in the model, +113.9 ps flat', ...]; 76 arcs judged,
        limits 3.0 ps optimistic and 25.0 ps pessimistic, largest difference -8.8 ps at cfg_rsp_ready hold
   handoff-checks: 29 passed, 1 failed

.. table:: Output arcs of the slow-corner model over the limit

   ====================  ============  =============  ============
   Port                  Flat (ps)     Model (ps)     Optimism
   ====================  ============  =============  ============
   dl_ready              +126.3        +131.6         5.4 ps
   host_hdr_valid[0]     +113.9        +119.5         5.6 ps
   host_hdr_valid[3]     +109.9        +114.5         4.6 ps
   host_rd_ready         +85.4         +90.4          5.0 ps
   host_rd_valid         +98.4         +104.0         5.6 ps
   host_free_ready       +130.5        +135.3         4.7 ps
   cfg_cmd_ready         +118.0        +123.1         5.1 ps
   cfg_rsp_valid         +127.9        +133.4         5.4 ps
   ====================  ============  =============  ============

4. Not checked
==============

* The comparison lists the largest difference of each kind and counts the
  rest. It reads changed tables at the earlier index points, so a value
  outside the new table's range is extrapolated.
* The release 1.1 set was rebuilt in a checkout outside the project folder
  and not checked again there. Its checks are those of hand-off run 2.
