.. ---------------------------------------------------------------------------
.. handoff06.rst  Hand-off run 6, the views of release 1.3 from run E5
.. ---------------------------------------------------------------------------

=========================================================
Hand-off run 6: the views of release 1.3 from run E5
=========================================================

1. Result
=========

``make eco-handoff-checks`` wrote the hand-off set of release 1.3 from the
final layout of run E5 (commit 153194c, the layout of sign-off runs S21, S23
and S24) and checked each view once against the block. All 30 checks
passed, as for run E4 (hand-off run 5).

.. code-block:: text

   PASS model_ss: 76 arcs judged, limits 3.0 ps optimistic and 25.0 ps pessimistic, largest difference -8.8 ps at cfg_rsp_ready hold
   PASS model_ff: 76 arcs judged, limits 3.0 ps optimistic and 25.0 ps pessimistic, largest difference -4.8 ps at host_hdr_ready setup
   PASS sdc_func_ss: 1959 ports, 3880 port slacks, largest difference +0.000 ps (mon_rst_n setup), limit 1.0 ps
   handoff-checks: 30 passed, 0 failed

The abstract, the pins, the supply straps and the netlist ports of every
corner passed as in run 5. The spare buffers on the two constant
``test_mode`` inputs are those of run E4, so the reset-gated valid and
ready outputs keep the model within the 3 ps allowance (*acanthus-tlp
integration*, Section 12.2).

2. Release 1.3 against release 1.2
==================================

``make eco-handoff-compare`` compared the set with a 1.2 set written from
the final layout of run 21 in the same build (its GDS SHA-256
10357d89...). The abstract, its pins and obstructions, and the netlist
ports are equal, and the monitor views are equal byte for byte. The
largest arc change is the slow model's minimum period of ``clk``, 3.21 ps
longer, where run E4 made it 1,277.8 ps. Every arc of the typical and fast
models moves by less than 1 ps (largest +0.45 ps at ``cfg_rsp_valid``).
The SDC port delays follow a new reference register and move by 0.94 ps.
``scan_out[15]`` and ``test_mode`` change capacitance by 0.07 and 0.01 fF.

.. code-block:: text

   CHANGED model_ss: 3880 arcs in both, 2 of them by 1 ps or more, largest +3.21 ps at clk minimum_period
   handoff_compare_releases: 9 passed, 0 failed, 12 changed, 1 same

2a. Hand-off run 7 and the eight reset-gated outputs
====================================================

``make eco-release`` in the clean clone of commit 4a9abf9 (record
``eco02.rst``, Section 8) wrote the hand-off set again from the same final
layout (GDS SHA-256 9b7a6498...), and ``make eco-handoff-checks`` there
passed all 30 checks (hand-off run 7, 24 minutes), with the figures of run
6 above.

``make handoff-paths`` now times the worst path to each of the eight
reset-gated outputs in both timers, and ``scripts/handoff_paths_table.py``
lists where their arrival times part the most. On both sets all eight
paths start at ``u_core_reset_sync.stable``, pass the NAND2 ``_049164_``
and part at the inverter after it (``rebuffer7008``), whose delay follows
the NAND2's output slew. The slack differences between the timers are
below (ps); the five outputs that the earlier record did not trace one by
one behave as the other three.

.. table:: Router's timer against sign-off's timer, worst path to each output (ps)

   ===================  =============  =============  ===========  =============  =============  ===========
   Output               Router, 1.2    Timer, 1.2     Difference   Router, 1.3    Timer, 1.3     Difference
   ===================  =============  =============  ===========  =============  =============  ===========
   dl_ready             +131.78        +126.28        5.50         +130.56        +128.39        2.17
   host_hdr_valid[0]    +119.10        +113.87        5.23         +118.14        +116.78        1.36
   host_hdr_valid[3]    +114.91        +109.90        5.01         +113.96        +112.52        1.44
   host_rd_ready        +90.78         +85.40         5.38         +89.83         +88.47         1.36
   host_rd_valid        +103.70        +98.36         5.34         +102.75        +101.44        1.31
   host_free_ready      +135.48        +130.53        4.95         +134.53        +133.14        1.39
   cfg_cmd_ready        +123.37        +118.02        5.35         +122.04        +120.07        1.97
   cfg_rsp_valid        +133.35        +127.95        5.40         +131.76        +129.74        2.02
   ===================  =============  =============  ===========  =============  =============  ===========

Input A of ``_049164_`` (the inverted ``test_mode``) has 108.8 ps of rising
transition in sign-off's timer on release 1.2 and 53.1 ps on release 1.3
(router 19.9 and 5.6 ps), and its output 53.0 and 39.6 ps (router 31.6 ps
on both). The 1.2 figures are from the working tree's 1.2 set (same GDS as
run 21), the 1.3 figures from the set of hand-off run 7.

3. Not checked
==============

The hand-off checks list what they leave out in their summary: the model at
the typical corner and in shift mode, port arcs outside the sampled bits,
the reset ports' bound through the model, the SPEF beyond being read, the
GDS beyond its reference cells and outline, antenna data and the monitor's
views.
