.. ---------------------------------------------------------------------------
.. run01.rst  Run 1, first placement of the full design
.. ---------------------------------------------------------------------------

=====================================
Run 1: first placement of full design
=====================================

1. Result
=========

Synthesis reported the clock met with 1 ps to spare (38,311 cells, 10,156
registers). After global and detailed placement the design missed 1 GHz by
142 ps, and every failing path started at ``host_hdr_ready``, which the
interface leaves unregistered. The worst path ends on the header occupancy
counter, through a ripple of full adders:

.. code-block:: text

   550.00  550.00 ^ input external delay
    14.68  564.68 ^ host_hdr_ready (in)
   128.49  780.69 v _59618_/SN (FAx1_ASAP7_75t_SL)
    ...
    23.11 1089.09 v _60106_/Y (AND2x2_ASAP7_75t_SL)
                 -142.13   slack (VIOLATED)

The store's read address, the other path from the same port, missed by 70 ps
at the register files' address pins.

2. Cause
========

Synthesis counts an input delay from the clock source and credits the input
with the depth of the clock tree still to be built. The port budgets of this
block count from the mean clock arrival at the registers, so an input gains
nothing from the tree. Synthesis therefore saw some 150 ps more on the ready
paths than the layout can give, and built the occupancy sum as a ripple.

3. Fix
======

The synthesis script now gives every clock a latency of zero, which keeps
synthesis from crediting a tree, and builds against a late derate of 10%,
5% above the derate that layout is timed with. The constraints read by sign-off
are unchanged.

.. table:: Before and after

   ==================================  ===========  ===========
   Figure                              Run 1        Run 2
   ==================================  ===========  ===========
   Cells after synthesis               38,311       39,334
   Setup WNS after detailed placement  -142.1 ps    +8.7 ps
   Setup TNS after detailed placement  -2,814.5 ps  0.0 ps
   ==================================  ===========  ===========

Hold was not kept in this run, and no congestion route was made.
