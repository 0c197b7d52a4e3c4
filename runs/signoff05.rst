.. ---------------------------------------------------------------------------
.. signoff05.rst  Sign-off runs 6 and 7, the final layout
.. ---------------------------------------------------------------------------

=======================================
Sign-off runs 6 and 7: the final layout
=======================================

1. Result
=========

Sign-off run 6 judged the layout of run 17 in the scratch copy in which it
was made, and renewed ``runs/signoff.csv`` with ``--record``. Sign-off run 7
is ``make signoff`` from a clean checkout of commit 8117489, which carries
that layout's flow and the renewed figures, with an empty build folder. It
synthesized the RTL, built the layout through the ECO stage and the GDS,
wrote the supply feed points again and found them equal to the committed
ones, ran the whole sign-off and then the project's own checks. Both runs
ended in SIGNOFF PASS in both modes at the slow, typical and fast corners,
and run 7 also passed the record check, so the clean build reproduced the
recorded figures. Run 7 took 46 minutes, with other runs on the machine.

.. code-block:: text

   S6  SIGNOFF PASS acanthus_tlp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   S7  PASS  record       18 of 18 items passed, 0 s
   S7  SIGNOFF PASS acanthus_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   S7  figures: bench_accepted_bytes_per_ns=63.93 bench_empty_store_latency_cycles=9 bench_link_backlog_max_dws=16 synth_cells=47742 die_area_um2=23563 core_area_um2=22947 cell_area_um2=9310.1 wire_length_um=6.8672e+05 power_mw=78.627 period_ns=1 setup_slack_ns=0.026414 hold_slack_ns=0.006709 timed_endpoints=53605 exceptions=12 excepted_endpoints=70 max_delays_ns=6

2. Own checks
=============

The project's own checks ran on the final database of run 7, and each also
failed on its broken input.

.. code-block:: text

   scan-sim: 16 of 16 chains pass
   xcheck: 9 control outputs known for 400 cycles after reset
   PASS keepout: no cell and no M1 to M4 signal wire inside
   PASS monitor_ir: 0.413% at the monitor's supply pins, limit 1.0%
   PASS vt_share: SLVT 5.7% of 61510 cells, limit 25%
   PASS outline: 125.334 x 188.001 um, height over width 1.500000, frozen 125.334 x 188.001 um
   check_floorplan: 0 failed

3. Figures
==========

The figures of run 7 are given below. Run 6 gave the same values.

.. table:: Sign-off run 7

   ===================================  ====================
   Figure                               Value
   ===================================  ====================
   Setup slack, slow corner             +26.4 ps
   Setup slack, shift mode              +609.4 ps
   Hold slack, fast corner              +6.7 ps
   Clock latency, skew, slew            245 ps, 33 ps, 37 ps
   Port register skew                   20.9 ps
   Total power                          78.63 mW
   Register files and monitor           51.53 mW
   Drop on VDD, VSS                     0.86%, 0.85%
   Drop at the monitor's pins           0.41%
   Cells after synthesis                47,742
   Placed cells, without taps and fill  61,510
   Cell area, without taps and fill     9,310.1 um2
   Die area                             23,562.9 um2
   Router violations                    0
   Wire length                          687 mm
   Line and branch coverage             99.9%, 99.2%
   Mutants caught                       30 of 30, 20 of 20
   ===================================  ====================

The sign-off command counts 47,742 cells after its own synthesis, where the
flow's synthesis gives 47,763.

4. Not checked
==============

Timing through the register files rests on their typical-only view and is an
estimate, as are their power and drop. The chip's own drop above the feed
points was not measured.
