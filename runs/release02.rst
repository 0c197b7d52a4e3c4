.. ---------------------------------------------------------------------------
.. release02.rst  Release 1.2, sign-off runs 14 to 16
.. ---------------------------------------------------------------------------

===================================
Release 1.2: sign-off runs 14 to 16
===================================

1. Result
=========

Release 1.2 is the layout of run 21. Three sign-off runs judged it.

.. table:: Sign-off runs of release 1.2

   ====  ==================================  ==============  ===============================================
   Run   Build                               Commit          Verdict
   ====  ==================================  ==============  ===============================================
   S14   ``make signoff`` with ``--record``  8636995         SIGNOFF PASS, 28 passed, figures recorded
         on the working build
   S15   ``make signoff`` from a clean       8964fbc         SIGNOFF PASS, 29 passed with lock and record,
         checkout, empty build folder                        every own check passed
   S16   ``signoff run --release`` on the    8964fbc         SIGNOFF PASS under the release bars, 29
         build of S15                                        passed, nothing open
   ====  ==================================  ==============  ===============================================

Run S15 built the layout from the RTL through the GDS in a clone of commit
8964fbc beside the project folder, with a build folder that was empty,
wrote the supply feed points again and found them equal to the committed
ones, and ran the whole sign-off and the own checks. It took 34 minutes,
while CI ran beside it for the first half.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acanthus_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan-sim: 16 of 16 chains pass
   Verdict: EQUIVALENT (exit 0)
   PASS keepout: no cell and no M1 to M4 signal wire inside
   PASS monitor_ir: 0.409% at the monitor's supply pins, limit 1.0%
   PASS vt_share: SLVT 10.5% of 58234 cells, limit 25%
   check_floorplan: 0 failed
   PASS coverage     58234 placed cells, worst 14.46 um in x or y from a group's centre (_057160_), limit 15.0 um
   PASS share        760 spare cells, 1.31% of 58234 placed cells, limits 0.5% to 1.5%
   PASS hold_total: 814 hold cells, at most 2500
   PASS hold_scan: 102 hold cells lead to scan inputs, at most 800

Run S16 ran the sign-off command with ``--release`` on the build of S15,
where no item may be open. It took 19 minutes alone on the machine.

.. code-block:: text

   signoff run signoff/acanthus_tlp.toml --release -j 8 --out build/signoff/release
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acanthus_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Figures
==========

Setup slack is +15.0 ps at the slow corner against the goal of +13.3 ps, hold
slack +7.7 ps at the fast corner, cell area 9,169.5 um2 against 9,315.6 um2
and total power 78.595 mW against 78.63 mW. The static drop is 1.16% on VDD,
0.85% on VSS and 0.41% at the monitor's pins, and the port register skew
32.3 ps. Every figure of the three runs is the same.

3. Repeated builds
==================

Three builds of the flow of release 1.2 gave the same layout: run 21 in a
scratch checkout of commit 612838c, the working build of S14, and the clean
build of S15. Their final DEFs have one checksum, and their GDS files are
equal byte for byte, since the merge writes no dates into the library and
cell records any more. The flow scripts of 612838c differ from those of
8964fbc only in comments, a hold repair setup margin that run 22 showed to
change nothing, and the report of the input registers' arrivals.

.. code-block:: text

   854d3571df647f651d50164dab06ce0d  11_final.def (runs 21, S14, S15)
   10357d895096c297f25ebeb0a67069b221b3e66b4329c6637bacd64716e7e972  11_final.gds (runs 21, S14, S15)

4. Not run
==========

* ``make handoff-checks`` ran once, on the build of run 21 (hand-off record
  3), where the slow-corner model check failed on eight output arcs. It was
  not repeated on the builds of S14 to S16, whose layout is the same.
* ``make release`` was not run as one target. Its parts were: the supply feed
  points and the own checks in S15, the sign-off under the release bars in
  S16, and the hand-off set in hand-off run 3.
