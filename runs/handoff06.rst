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

3. Not checked
==============

The hand-off checks list what they leave out in their summary: the model at
the typical corner and in shift mode, port arcs outside the sampled bits,
the reset ports' bound through the model, the SPEF beyond being read, the
GDS beyond its reference cells and outline, antenna data and the monitor's
views.
