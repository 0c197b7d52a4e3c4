.. ---------------------------------------------------------------------------
.. run19.rst  Run 19, spare groups, restitched chains and hold repair
.. ---------------------------------------------------------------------------

=====================================================
Run 19: spare groups, restitched chains, hold repair
=====================================================

1. Result
=========

Run 19 is the first layout of release 1.2 (commit 9a1c551): the 1.1 RTL synthesized anew, 40
spare groups placed after the scan stitch, the 16 chains stitched again by
clock leaf after the trees, setup repaired up to 20 ps at global route and in
the ECO stage, and hold repair confined to the ends that miss its margin. It
routed with no violation and ended with 814 hold cells, against 5,097 in
release 1.1. Sign-off run 12 passed it in every check but one: the port
buffer of ``rst_n`` had been taken out by repair (run 20 mends it).

.. code-block:: text

   spares: 40 groups (35 on the grid, 5 at decode lanes), 760 cells, 84.56 um2
   scan: 4 repeaters of the placed chains removed
   eco: 54 cells more, 0 nets routed again
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

2. Reference build
==================

Run 19a is the 1.1 RTL of the mainline built with the 1.1 flow unchanged
(commit f624b6a). It shows what the new synthesis alone gives, and it is the
base that the review of the spares and the restitch worked from. Its hold
cells rose from 5,097 to 5,607, mostly at register-file write pins (308
against 176), because its write-clock branch ended 12.5 ps late of its
offset. Sign-off (slack, power and placement only) read setup +6.0 ps
against the goal of 13.3 ps, and power 78.725 mW against 78.63 mW.

3. Three causes of hold cells
=============================

The restitch was judged at the clock tree and at global route on the
reference placement. Each chain takes whole leaves in a stripe of its own,
so 11,091 hops run within one leaf and 559 cross leaves, against 5,617 and
6,033 in the placed order. Scan-input hold cells at the tree stage fell from
1,344 to 68. At global route, however, the flop data inputs took 1,866 cells
against 1,114. The router's hold repair also pads ends that meet its margin
narrowly, and with the scan hops gone it spent the cells on D pins that had
up to 19.5 ps of hold slack.

Run 19b is run 19 without the hook that confines hold repair to missed ends
(commit 9a1c551 with the hook's option list emptied), and run 19 is with
it. The table gives the hold cells of each final layout by
the pin they lead to (``scripts/hold_cells.py``). A cell that leads to pins
of two classes counts in both.

.. table:: Hold cells by the pin they lead to, final layouts

   ========================  ==========  ==========  ==========  ==========
   Pin                       Run 18      Run 19a     Run 19b     Run 19
   ========================  ==========  ==========  ==========  ==========
   Scan input (SI)           3,368       3,475       374         104
   Flop data input (D)       1,431       1,669       2,490       616
   Register-file write       176         308         121         0
   Other                     151         339         169         94
   All hold cells            5,097       5,607       3,152       814
   Hold cell area (um2)      322.4       351.8       207.5       71.3
   ========================  ==========  ==========  ==========  ==========

The third cause is the one that the run 17 record named: the west input
registers. Of the 616 cells on D pins in run 19, 480 lead to
``u_beat_input.input_data``. The clock-tree stage now reports these registers'
arrivals (``reports/7_input_clock.rpt``). They lie within 8 ps of the mean at
every corner, not 22 ps after it. The 22 ps of the record is the spread of all
2,003 port registers. Their hold misses by up to 36 ps at the fast corner and
49 ps at the slow one before repair (run 21) because an input check counts
from the reference register's early clock arrival to the capture register's
late one, and the 5% derates on the two clock paths put those about 21 ps
apart at the fast corner, with no reconvergence credit. A branch of their own
25 ps ahead of the mean cleared their hold cells at the tree stage of the
reference placement, but the skid entry and the
head register, which load the same word one stage later with about 15 ps of
hold, then took 391 and 243 cells, more than the branch saved. No branch was
kept. The rest would need a hold budget on the data-link interface, which the
specification does not give.

4. Spare groups
===============

The groups stand on a grid of 28.296 by 27.0 um (doc/floorplan.rst, section
9), with one more at the class decode of each lane. Their check passed on
the placed and the final layout of every run from 19 on. Placement wire
length rose by 0.7% against the same placement without them, and its
congestion figure stayed at 17%. The final layout of run 21 gives:

.. code-block:: text

   PASS coverage     58234 placed cells, worst 14.46 um in x or y from a group's centre (_057160_), limit 15.0 um
   PASS share        760 spare cells, 1.31% of 58234 placed cells, limits 0.5% to 1.5%

5. Sign-off run 12
==================

Apart from the port buffer, sign-off run 12 passed every check on run 19.
Cell area was 9,190.6 um2, power 78.544 mW, setup +44.4 ps and hold +1.9 ps.
The hold figure, on ``dl_data[268]`` into ``input_data[268]``, was 8 ps below
the router's, which run 21 traces to the port budgets' reference register.

6. Not checked
==============

* Runs 19a and 19b were judged on hold cells and the router's timing. Only
  19a had a sign-off run, and that of slack, power and placement alone.
* The write-clock branch of run 19a was not mended. With the repair confined
  to missed ends the register-file write pins need no hold cells.
