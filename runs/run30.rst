.. ---------------------------------------------------------------------------
.. run30.rst  Runs 30 and 31, the header read-clock branch
.. ---------------------------------------------------------------------------

====================================================
Runs 30 and 31: the header store's read-clock branch
====================================================

1. Result
=========

Run 30 hung the header store's twelve read clocks on a branch of their own
from the clock port, set 15 ps after the registers' mean at the fast corner,
on top of run 27 (split lane gates, DC gates barred, ready trunks held while
the repairs run). It ran in a scratch copy. Run 31 is the same flow in the
working tree at commit 45efcff, with one more change: the single far load of
``test_mode`` gets a buffer beside it. Both routed with no violation. Setup
was nearly met after detailed routing in run 30 and misses by 15.8 ps after
the ECO stage in run 31.

.. code-block:: text

   cts: header read-clock branch with 4 delay stages, mean -1.1 ps from the offset
   cts: header read clocks func_slow         37.0 ps after the registers' mean
   cts: header read clocks func_fast         18.3 ps after the registers' mean
   eco: round 1 ends at setup -15.7 ps, hold 3.8 ps, missed
   eco: round 2, 2 cells more, 0 nets routed again
   eco: round 3 ends at setup -15.8 ps, hold 3.8 ps, missed

.. table:: Router's timing of runs 23, 30 and 31 (ps, slow-corner setup, fast-corner hold)

   ========================  ===============  ===============  ===============
   Stage                     Run 23           Run 30           Run 31
   ========================  ===============  ===============  ===============
   Clock tree, repaired      -7.3, +2.1       +3.8, +0.9       +3.8, +0.9
   Global route, repaired    -19.4, +4.9      -13.0, +5.4      -28.2, +5.2
   TNS at global route       -165.3           -107.9           -1,067.7
   Detailed route            not run          -0.0, -3.3       -28.4, -0.3
   ECO stage                 not run          -27.9, +3.9      -15.8, +3.8
   ========================  ===============  ===============  ===============

The branch did what the plan asked: the read clocks now lie 37.0 ps after
the mean at the slow corner and 18.3 ps at the fast corner, where behind
buffers on the register tree they lay 5 and 17 ps after it, and the read
pins' paths from ``host_hdr_ready`` no longer lead the list.

2. Paths
========

The buffer on ``test_mode`` changed nothing on the failing paths, yet run 31
ended global route 15 ps below run 30. The repairs are sensitive to any
change of the netlist at this margin, and the two runs differ by that much
on the same paths.

In run 30 the ECO stage's rerouting moved a neighbour net of the data
store's output register ``host_rd_data[303]`` from 6.5 to 18.4 fF, which
took the output from -0.0 to -27.9 ps. The ECO stage now runs in rounds, each
in a session of its own on the last round's database, up to three. In run 31
the second and third rounds found nothing more to do (2 cells, then none).
The worst paths of run 31 after the ECO stage are:

.. code-block:: text

   host_hdr_ready  ->  u_header_store.written_ahead[7]$_DFF_P_/D      -15.78
      launch reference 251.14, capture clock 209.44 (a leaf 42 ps early)
   u_data_store.host_rd_data[177]$_DFF_P_  ->  host_rd_data[177]      -14.38
      _050121_/Y (INVx1_ASAP7_75t_SL)  20.92 fF  234.58 ps slew  117.15 ps

The first is the counter of headers written ahead of the read side, whose
register sits on a clock leaf 42 ps before the reference register of the
port budgets. The second is an output inverter that drives the wire to the
east pin's buffer, which the repair left at its smallest size.

3. Cause and next fix
=====================

Both are clocking and sizing at the block's east side, not logic depth. The
registers that take ``host_hdr_ready`` in the cycle (``written_ahead``,
``read_entry``, ``tail_low``, ``out_count``) want a leaf at or after the
reference register, as the input registers of the west edge get
(``flow/input_clock.tcl``), and the output inverters of the data store want
a size that drives their wire. Neither was tried in this session.

4. Not checked
==============

Run 30 ran in a scratch copy that was removed. Its figures are the router's.
Sign-off of run 31 is sign-off run S29 (record ``signoff07.rst``).
