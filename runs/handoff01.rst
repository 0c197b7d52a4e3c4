.. ---------------------------------------------------------------------------
.. handoff01.rst  Hand-off views and their checks, final layout
.. ---------------------------------------------------------------------------

=========================================
Hand-off run 1: views of the final layout
=========================================

1. Result
=========

``make handoff`` wrote the hand-off set from the routed block of run 17 (die
125.334 x 188.001 um), and ``make handoff-checks`` compared each view once
with the block it stands for. The set was built in the scratch copy of run
17, whose layout is the one that the clean-checkout runs rebuild. All 30
checks passed, and each check failed on its broken view (``make
handoff-check-cases``). The checks were written and first run on the layout
of run 10, where they also passed.

.. code-block:: text

   PASS sdc_func_ss: 1959 ports, 3880 port slacks, largest difference -0.001 ps (cfg_rsp_data[8] setup), limit 1.0 ps
   PASS sdc_shift_ff: 1959 ports, 1300 port slacks, largest difference +0.001 ps (host_data_wr_ptr[6] setup), limit 1.0 ps
   PASS model_ss: 76 arcs judged, limits 3.0 ps optimistic and 25.0 ps pessimistic, largest difference -7.5 ps at cfg_rsp_ready hold
   PASS model_ff: 76 arcs judged, limits 3.0 ps optimistic and 25.0 ps pessimistic, largest difference -3.9 ps at host_hdr_ready hold
   PASS size: abstract 125.334 x 188.001 um, die 125.334 x 188.001 um, GDS bounding box 125.334 x 188.001 um
   PASS supply_VDD: 22 M7 shapes of VDD for 22 routed straps, layers ['M7'], use POWER
   PASS netlist_pg_ss: 32 ports (1959 bits) against 32 of the model, 40 register-file supply pins without Liberty
   handoff-checks: 30 passed, 0 failed

A model slack above the flat one may hide a miss at the chip, so the model is
allowed 3 ps of optimism, just above the 1.9 ps by which the two timers differed
on ``dl_dw_valid[0]`` in the layout of run 10, and 25 ps of pessimism. Both
limits were set after that first comparison.

2. Stand-alone SDCs
===================

The committed constraints count every port budget from the mean clock arrival
at the registers. Each stand-alone SDC gives the budget as a plain delay
against the clock edge at the port, with the arrival of the reference register
that sign-off's timer picks added for inputs and taken off for outputs, early
for ``-min`` and late for ``-max``. The arrivals of run 17 are listed below.

.. table:: Reference arrivals of run 17, early and late (ps)

   ======  ========  =================  =================
   Mode    Corner    clk                mon_clk
   ======  ========  =================  =================
   func    slow      224.1, 267.2       118.3, 139.5
   func    typical   166.7, 196.8       92.6, 108.9
   func    fast      134.8, 158.0       78.1, 91.5
   shift   slow      222.4, 266.1       timed against clk
   shift   typical   165.3, 194.6       timed against clk
   shift   fast      133.0, 155.6       timed against clk
   ======  ========  =================  =================

In each mode and corner the stand-alone SDC read into openroad without a
message, and every port slack on the routed block with the block's own SPEF
equalled the committed SDC's to 0.001 ps. The router's timer reads a
reference pin in the committed SDC differently (early arrival with clock
reconvergence credit for output setup, where sign-off's timer takes the late
arrival without it), so the arrivals are taken from sign-off's timer.

3. Timing model against flat timing
===================================

The model of each corner sat in a one-cell wrapper, and the hand-off netlist
with its SPEF was timed flat, both under the stand-alone functional SDC of the
corner. The table gives the largest difference of model slack less flat slack
on each edge, over the first, middle and last bit of every port.

.. table:: Largest difference of sampled arcs, model less flat (ps)

   ======  ==========  ===========================  ===========================
   Edge    Check       Slow corner                  Fast corner
   ======  ==========  ===========================  ===========================
   West    setup       -1.6 ``dl_dw_valid[15]``     -1.3 ``dl_dw_valid[15]``
   West    hold        +1.3 ``dl_dw_valid[15]``     +1.1 ``dl_data[255]``
   West    output      -0.4 ``dl_ready``            +0.2 ``dl_ready``
   East    setup       -0.4 ``host_free_valid``     -0.3 ``host_free_valid``
   East    hold        +0.3 ``host_free_valid``     -3.9 ``host_hdr_ready``
   East    output      +1.5 ``host_hdr_valid[3]``   -0.6 ``host_hdr_data[767]``
   North   setup       -6.7 ``cfg_rsp_ready``       -3.1 ``cfg_rsp_ready``
   North   hold        -7.5 ``cfg_rsp_ready``       -0.3 ``cfg_cmd_valid``
   North   output      +1.0 ``cfg_cmd_ready``       -0.5 ``cfg_rsp_data[0]``
   South   scan_in     -0.1 ``scan_in[0]``          -0.3 ``scan_in[0]``
   ======  ==========  ===========================  ===========================

The largest difference is the hold of ``cfg_rsp_ready`` at the slow corner,
where the model reads 63.8 ps and flat timing 71.3 ps, and at the fast corner
the hold of ``host_hdr_ready`` to a header-store read address, 2.0 ps in the
model against 5.9 ps flat. Both are on the safe side. The model is written by
the router's timer and the flat figures come from sign-off's timer, which
read some state-dependent arcs differently: on the layout of run 10 the
largest difference (-20.2 ps, ``host_hdr_ready`` hold at the slow corner)
came from the falling A2 to Y arc of an AO32x1, 16.2 ps in the router's timer
and 30.4 ps in sign-off's. The differences of run 17 were not traced to an
arc.

The reset ports are compared but not judged. Their bound is
``set_max_delay -ignore_clock_latency``, and the model's recovery arc is taken
from the clock pin and so counts the tree latency. The model reads
``rst_n`` 207.9 ps and ``mon_rst_n`` 111.6 ps later at the slow corner (124.2
and 73.2 ps at the fast corner) than flat timing, and the notes of the set say
that this bound holds only in flat timing. ``scan_en``, ``test_mode`` and the
scan outputs have no path in the functional mode, in either view.

4. Abstract and netlists
========================

The abstract read into an empty floorplan without a message and was placed as
a macro. Its size, the die of the DEF and the bounding box of the GDS are all
125.334 x 188.001 um. All 1,957 signal pins lie on the edge and layers of the
integration notes, and VDD and VSS carry exactly the 22 M7 straps of each net
in the routed DEF. M1 to M7 are obstructed except for the pins and one
spacing around them. Both netlists linked, and their 30 ports match each
corner's model in direction and width. The netlist with supply connections
adds VDD and VSS and warns once for each supply pin of the 20 register files,
whose Liberty has none. The GDS keeps the twelve 64x64 and eight 128x64
register files and the monitor as references to empty cells.

5. Broken views
===============

Each check failed on its broken copy: a west input budget moved by 20 ps
(``sdc_case``, at ``dl_data``), a clock-to-output of ``host_rd_data[0]`` 30 ps
faster (``model_case``), ``dl_data[0]`` drawn on the east edge
(``pin_sides``), ``scan_en`` dropped from the netlist's ports
(``netlist_case``), and a shape in the monitor's cell of the GDS (``gds``).

6. Not checked
==============

The timing model is not compared at the typical corner, nor in the scan shift
mode, and only the sampled bits of each port are compared. The reset bound
through the model, the SPEF beyond being read, the GDS beyond its reference
cells and outline, antenna data (the abstract carries none), the supply pins of
the netlist against the model and the monitor's copied views are not checked.
