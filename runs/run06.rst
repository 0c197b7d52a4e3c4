.. ---------------------------------------------------------------------------
.. run06.rst  Run 6, first clock tree, route and ECO
.. ---------------------------------------------------------------------------

=========================================
Run 6: first clock tree, route and ECO
=========================================

1. Result
=========

The placed database of 11:26 (LANES = 4, 39,334 cells, not recorded as a run
of its own) was taken through the clock tree, routing, the ECO stage and the
GDS. Global routing ended without overflow and detailed routing in one
minute, with 30 markers left that were all in the placed database before
any signal was routed. The first sign-off run on the routed DEF passed the
clock checks and failed one hold path and the port buffers.

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   fail hold/func/SS: -0.018625 ns (at least 0), dl_data[92] to u_beat_input.input_data[92]$_DFF_P_/D; 1 of 22439 endpoints miss
   fail port_buffers: 34 ports meet logic with no buffer or pad between: cfg_cmd_ready, cfg_cmd_valid, dl_data[182], ...
   port_skew/func/SS/clk: 0.022082 ns (at most 0.05), u_header_store.head_low[0]$_DFF_P_/CLK at 0.2687, mean 0.2466

2. Cause and fix
================

Left on the clock net, the 40 register file clock pins and the monitor got
a macro tree of their own that ended about 240 ps ahead of the registers,
and the tree builder spent 160 ps of skew on timing. Each macro's clock pins
now hang behind a buffer of their own at the pins, which the builder
balances like a clock gate, and the skew is bounded at 30 ps. LVT tree cells
took 90 ps off the insertion delay. The table compares the trees at the slow
corner on placement estimates.

.. table:: Clock tree, slow corner, placement estimates

   ===========================  ==============  ==================
   Figure                       Stock tree      Designed tree
   ===========================  ==============  ==================
   Register latency             198 to 358 ps   238 to 260 ps
   Register file clock pins     103 ps          235 to 255 ps
   Tree cells                   RVT             LVT
   ===========================  ==============  ==================

Hold failed on one input port path by 18.6 ps at sign-off, where the flow's
own extraction gave 12.7 ps, so the ECO stage keeps 10 ps of hold margin.
After an ECO with 8 ps of margin (1,025 hold buffers) the slack check passed
all 42 items. The port buffers were missing from the placed design, which
the clock tree stage now adds.

3. Not checked
==============

The drc and lvs decks were run on this GDS only to try the merge, and lvs
passed. The 30 markers were 10 M4 spacings between stacked header macros and
20 V6 cut spacings over the monitor, which run 5 removed from the placed
database.
