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

2. Not checked
==============

The hand-off checks list what they leave out in their summary: the model at
the typical corner and in shift mode, port arcs outside the sampled bits,
the reset ports' bound through the model, the SPEF beyond being read, the
GDS beyond its reference cells and outline, antenna data and the monitor's
views.
