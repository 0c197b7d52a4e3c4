.. ---------------------------------------------------------------------------
.. signoff07.rst  Sign-off run S29, release 1.4 on run 31
.. ---------------------------------------------------------------------------

==========================================================
Sign-off runs S29 to S31: release 1.4 on run 31
==========================================================

1. Result
=========

Sign-off run S29 judged the layout of run 31 (commit 45efcff, working tree)
with ``--record`` at ``clk`` 0.909 ns. Every check passed but one item of
slack: setup in functional mode at the slow corner misses by 13.4 ps. The
run wrote its 16 figures to ``runs/signoff.csv``. It took 43 minutes, with a
flow build in another folder beside it.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 837 s
   setup/func/SS: -0.01341 ns (at least 0), host_hdr_ready to u_header_store.written_ahead[7]$_DFF_P_/D; 82 of 2547
   drop/VDD: 1.0619 % (at most 2.5), 7.43 mV at clkbuf_leaf_1_macro_write_clock (116.1, 63.72)
   drop/VSS: 1.4554 % (at most 2.5), 10.2 mV at clkbuf_leaf_14_clk (89.316, 100.17)
   cell_area_um2: 9311.8 (at most 9650)
   power_mw: 86.476 (at most 87.6)
   SIGNOFF FAIL acanthus_tlp (not signed off): 27 passed; failed: slack

2. Setup
========

The 82 failing endpoints all start at ``host_hdr_ready``: 68 output lane
registers of the header store behind the rotation select, six bits of
``written_ahead``, four of ``read_entry`` and four of ``occupancy``. The
total is -325.8 ps. No register-file read pin is among them, where they led
every earlier run. The typical corner has +71.8 ps and the fast corner
+106.1 ps. Record ``run30.rst`` gives the cause.

3. Other figures
================

Hold is +4.3 ps at the fast corner, and the port registers lie within 18.3 ps
of the mean against 45.5 ps. The static drop on VSS rose from 0.85% in
release 1.2 to 1.46%, at a leaf of the clock tree. Power is 86.476 mW, 1.1 mW
under the budget of the grade.

4. Clean checkout
=================

A clean checkout of commit 45efcff with an empty build folder and an empty
home folder built the flow to the GDS (``make finish``, 18:28) and gave the
final DEF of run 31 byte for byte. The clone was then moved to commit
5c50e5c, whose changes (the pending row, ``runs/signoff.csv``, documents and
the picture target) are no stage's input, and ``make signoff`` ran there as
one command: every stage was up to date, sign-off run S30 ended in SIGNOFF
OPEN and the own checks passed. The lock check was not applicable, since the
clone has no locked files beside it.

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 702 s
   SIGNOFF OPEN acanthus_tlp (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   scan-sim: 16 of 16 chains pass
   Verdict: EQUIVALENT (exit 0)
   PASS monitor_ir: 0.411% at the monitor's supply pins, limit 1.0%
   PASS vt_share: SLVT 11.2% of 60162 cells, limit 25%
   PASS hold_total: 1732 hold cells, at most 2500
   PASS hold_scan: 277 hold cells lead to scan inputs, at most 800

5. Release run
==============

``make release`` then ran once as one target in the same clone (19:27 to
20:11). Its sign-off under ``--release`` (sign-off run S31) ended in SIGNOFF
FAIL, because the release bars allow nothing open and the setup item is
open, and make stopped there with exit 2, before the own checks and the
hand-off set that the target runs after it. Those ran on the same layout in
S30 and in hand-off run 8 (record ``handoff07.rst``).

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 486 s
   SIGNOFF FAIL acanthus_tlp (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults
