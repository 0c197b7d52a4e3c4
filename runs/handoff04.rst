.. ---------------------------------------------------------------------------
.. handoff04.rst  Sign-off run 17 and hand-off run 4: release 1.2 again
.. ---------------------------------------------------------------------------

=====================================================
Sign-off run 17 and hand-off run 4: release 1.2 again
=====================================================

1. Sign-off run 17
==================

``make signoff`` ran on commit 6420f28 (release 1.2 with its records) with an
empty build folder, on a new machine, with version 1.6d of the sign-off
command. The flow rebuilt the layout of run 21: the final GDS has the SHA-256
10357d895096c297..., that of runs 21, S14 and S15, so the build repeats
exactly across machines at four flow threads. Sign-off ended in SIGNOFF PASS
(29 passed; not applicable: frozen, antenna, rebuilt, levels, faults), and
every own check of ``make signoff-own`` passed, each broken case failing as
it should. The figures equal those of sign-off run 15.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS acanthus_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup +15.0 ps (func, SS), hold +7.7 ps (FF), cell area 9,169.5 um2, power 78.595 mW, drop 1.16%

2. Hand-off run 4
=================

``make handoff-checks`` on the same build wrote the hand-off set again and
gave the result of hand-off run 3: 29 of 30 checks passed, and the
slow-corner timing model failed on the same eight output arcs with the same
figures (largest 5.6 ps optimistic, limit 3 ps).

3. Cause of the model's optimism
================================

``make handoff-paths`` reports the worst paths to three of the eight
outputs (``dl_ready``, ``host_rd_valid``, ``cfg_rsp_valid``) in the
router's timer, which writes the timing model, and in sign-off's timer, which
the model check takes as reference, on the same netlist, parasitics and
stand-alone SDC. All three paths start at the core reset synchronizer's
second flop and pass through the NAND2 ``_049164_``. Its input A is
``test_mode`` through an inverter, which the functional mode holds at 0 by
case analysis; input B is the path.

.. table:: Transitions at the gate where the two timers part (slow corner)

   ==============================  ================  ================
   Pin of ``_049164_``             Router's timer    Sign-off's timer
   ==============================  ================  ================
   A (constant), rise / fall       19.9 / 19.9 ps    108.8 / 87.7 ps
   B (the path), rise / fall       24.6 / 26.5 ps    24.6 / 26.5 ps
   Y, rise / fall                  31.6 / 23.3 ps    53.0 / 38.8 ps
   ==============================  ================  ================

Sign-off's timer gives the constant input a transition of 108.8 ps and takes
the worst transition of both inputs at the output, although the arc from A
carries no event in this mode. The router's timer gives A 19.9 ps, so its
output transition is 31.6 ps. The next cell, the inverter ``rebuffer7008``
with a fanout of nine, is then 5.0 ps slower in sign-off's timer (26.5
against 21.5 ps), and the paths arrive 5.5 ps later: slack 126.3, 98.4 and
127.9 ps against 131.8, 103.7 and 133.4 ps. These are the model's figures to
0.2 ps, so the model reproduces the router's timer; the difference lies
between the two timers at a gate with a constant input. The other five arcs
were not read path by path.

In release 1.1 the same check passed; the inverter on ``test_mode`` ahead of
this gate came with the setup repair of release 1.2.

4. Attempt: the model from sign-off's timer
===========================================

Sign-off's timer cannot read the router's database (its schema is newer), so
a model was written there from the hand-off netlist, the parasitics and the
model SDC, in a scratch session a corner. The model check then failed on all
76 arcs at both corners (up to 196 ps, on ``dl_ready`` hold). Why that
model differs so far was not looked into. That way was not taken, and the
hand-off set keeps the router's models.

5. What stays open
==================

The model check stays failed at the slow corner. The eight arcs are 4.6 to
5.6 ps optimistic in the model, by the cause of section 3, and a chip that
times these outputs against release 1.2's slow model leaves 6 ps of margin on
them (*acanthus-tlp integration*, Section 11). Not done: reading the other
five arcs path by path, and a model with the constant input's transition
taken out in sign-off's timer.
