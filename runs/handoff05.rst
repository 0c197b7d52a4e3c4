.. ---------------------------------------------------------------------------
.. handoff05.rst  Hand-off run 5, the views of release 1.3
.. ---------------------------------------------------------------------------

=============================================
Hand-off run 5: the views of release 1.3
=============================================

1. Result
=========

``make eco-handoff-checks`` wrote the hand-off set of release 1.3 from the
final layout of run E4 (commit 84e22e3, the layout of sign-off run 18) and
checked each view once against the block. All 30 checks passed, where
release 1.2 passed 29 (hand-off runs 3 and 4).

.. code-block:: text

   PASS model_ss: 76 arcs judged, limits 3.0 ps optimistic and 25.0 ps pessimistic, largest difference -9.7 ps at cfg_rsp_ready hold
   PASS model_ff: 76 arcs judged, limits 3.0 ps optimistic and 25.0 ps pessimistic, largest difference -4.8 ps at host_hdr_ready setup
   handoff-checks: 30 passed, 0 failed

2. The reset-gated outputs
==========================

The slow-corner model of release 1.2 was 4.6 to 5.6 ps optimistic on eight
valid and ready outputs whose worst path starts at the core reset
synchronizer. The cause was the NAND2 ``_049164_``, whose input A is the
inverted ``test_mode``, held constant by case analysis: sign-off's timer gave
that input the transition of the long wire from its inverter (108.8 ps) and
carried it to the output, and the router's timer, which writes the model,
did not (19.9 ps). The change of release 1.3 gives each gate that reads the
inverted ``test_mode`` a free spare buffer that takes the long wire
(``spare_g21_buf_1`` for ``_049164_``, ``spare_g01_buf_2`` for
``_054293_``), so the gate's input is driven over a short wire.

``make handoff-paths`` on the 1.3 set times the worst paths to three of the
outputs in both timers. Input A of ``_049164_`` now has 52.3 ps of
transition in sign-off's timer (5.4 ps in the router's), and its output 39.4
ps (31.6 ps). The nearest free buffer stands 24.6 um from the gate, so the
input wire is shorter but not short, and the timers still differ by 1.3 to
2.1 ps on these paths.

.. table:: Slow-corner model against flat timing on the reset-gated outputs (ps)

   ===================  ==========  ==========  ==========  ==========  ==========  ==========
   Output               Flat, 1.2   Model, 1.2  Optimism    Flat, 1.3   Model, 1.3  Optimism
   ===================  ==========  ==========  ==========  ==========  ==========  ==========
   dl_ready             +126.3      +131.6      5.4         +127.2      +129.2      2.0
   host_hdr_valid[0]    +113.9      +119.5      5.6         +116.5      +118.1      1.6
   host_hdr_valid[3]    +109.9      +114.5      4.6         +113.0      +113.9      1.0
   host_rd_ready        +85.4       +90.4       5.0         +89.5       +90.4       0.9
   host_rd_valid        +98.4       +104.0      5.6         +102.5      +104.0      1.5
   host_free_ready      +130.5      +135.3      4.7         +133.6      +134.8      1.1
   cfg_cmd_ready        +118.0      +123.1      5.1         +119.1      +120.8      1.7
   cfg_rsp_valid        +127.9      +133.4      5.4         +129.0      +130.9      2.0
   ===================  ==========  ==========  ==========  ==========  ==========  ==========

Every arc is now within the 3 ps allowance, so the integration notes ask for
no extra margin on these outputs in release 1.3. The paths to the five
outputs that ``make handoff-paths`` does not time (``host_hdr_valid[0]``
and ``[3]``, ``host_rd_ready``, ``host_free_ready``, ``cfg_cmd_ready``) were
not traced one by one. Their flat slack rose by 1.1 to 4.1 ps and their
model slack fell by 0.0 to 2.3 ps, as on the three that were, which points
to the same gate, but that is not shown path by path.

3. Not checked
==============

The hand-off checks list what they leave out in their summary: the model at
the typical corner and in shift mode, port arcs outside the sampled bits,
the reset ports' bound through the model, the SPEF beyond being read, the
GDS beyond its reference cells and outline, antenna data and the monitor's
views. The comparison of the 1.3 set with the 1.2 set is in Section 4.

4. Release 1.3 against release 1.2
==================================

``make handoff-compare`` compared the 1.3 set with a 1.2 set written from the
final layout of run 21 in the same session (``build/handoff``, GDS checksum
10357d89...). The abstract (outline, macro statements, 1,959 pins with their
shapes, and the obstructions on M1 to M7), the netlist ports and the model
pins are equal, and the monitor's views are equal byte for byte. Every arc
of the models moved, and the stand-alone SDCs' port delays moved by up to
1.4 ps.

.. code-block:: text

   handoff_compare_releases: 9 passed, 0 failed, 12 changed, 1 same
   clk minimum_period from clk                           fall_constraint  0, 0           959.53        1277.76     +318.24
   cfg_rsp_data[1] rising_edge from clk                  cell_rise        319.01, 23.04  495.75        549.74      +53.99
   cfg_rsp_ready setup_rising from clk                   fall_constraint  0, 319.865     150.16        182.12      +31.96
   cfg_rsp_data[2]: capacitance 0.1890 against 6.2245 fF, largest difference 6.0355 fF

The largest change is the slow model's minimum period of ``clk``, 1,277.8
ps where 1.2 had 959.5 ps: it carries the setup miss of the change inside
the block. The read data bits 1 and 2 of the reply register feed their own
hold path back through spares, so their output nets now run to those spares.
``cfg_rsp_data[1]`` leaves 54 ps later at a large load, ``cfg_rsp_data[2]``
shows 6.0 fF more at the pin, and ``cfg_rsp_ready`` needs 32 ps more setup.
