.. ---------------------------------------------------------------------------
.. signoff06.rst  Sign-off runs 9 to 11, release 1.1
.. ---------------------------------------------------------------------------

=====================================
Sign-off runs 9 to 11: release 1.1
=====================================

1. Result
=========

Sign-off run 9 judged the layout of run 18 under
``signoff/acanthus_tlp_eco_dmwr.toml`` in the working tree in which it was
made, and wrote the figures of release 1.1 into ``runs/signoff.csv`` with
``--record``. Sign-off run 10 is ``make signoff`` from a clean checkout of
commit 9f3fa9e with an empty build folder. It synthesized the 1.0 RTL,
built the 1.0 layout to the GDS, wrote the supply feed points and found them
equal to the committed ones, and ran the 1.0 sign-off and own checks. It then
applied the patches, synthesized the patched RTL, made release 1.1 on the
1.0 database and ran its sign-off and own checks. Both configurations ended
in SIGNOFF PASS in both modes at the slow, typical and fast corners, and both
passed the record check. The run took 53 minutes, with other runs on the
machine for part of it.

.. code-block:: text

   S10  PASS  record       18 of 18 items passed
   S10  SIGNOFF PASS acanthus_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   S10  PASS  frozen       7 of 7 items passed
   S10  PASS  goals        7 of 7 items passed
   S10  PASS  record       18 of 18 items passed
   S10  SIGNOFF PASS acanthus_tlp_eco_dmwr: 30 passed; not applicable: antenna, rebuilt, levels, faults
   S10  figures: synth_cells=47876 cell_area_um2=9315.6 wire_length_um=6.8771e+05 power_mw=78.63 setup_slack_ns=0.013331 hold_slack_ns=0.006714

The routed DEF of 1.0 in run 10 has the checksum of run 17 (MD5
d312f7d0efc205704e8f3ef33b19701c), and the final DEF of 1.1 that of run 18
made in the working tree (MD5 27d67c6de8a639cb89cde90daf107b18), so both
layouts were rebuilt exactly from the committed files.

2. Own checks
=============

The project's own checks ran on each final database of run 10. Those of 1.1
used the patched RTL for the proof and the change's chain list for the scan
shift.

.. code-block:: text

   release 1.0
   scan_chains: 16 chains of 729 to 729 flops, 11664 in all
   scan-sim: 16 of 16 chains pass
   xcheck: 9 control outputs known for 400 cycles after reset
   PASS keepout: no cell and no M1 to M4 signal wire inside
   PASS monitor_ir: 0.413% at the monitor's supply pins, limit 1.0%
   PASS vt_share: SLVT 5.7% of 61510 cells, limit 25%
   check_floorplan: 0 failed
   release 1.1
   eco-checks: the derivation stopped on a changed point that its list leaves out
   scan_chains: 16 chains of 729 to 730 flops, 11665 in all
   scan-sim: 16 of 16 chains pass
   xcheck: 9 control outputs known for 400 cycles after reset
   PASS keepout: no cell and no M1 to M4 signal wire inside
   PASS monitor_ir: 0.413% at the monitor's supply pins, limit 1.0%
   PASS vt_share: SLVT 5.7% of 61586 cells, limit 25%
   check_floorplan: 0 failed

The equivalence checker proved each final netlist equal to its RTL (exit 0)
in the same run.

3. Figures
==========

The figures of release 1.1 are given below, with those of release 1.0 from
the same run. Run 9 gave the same values for 1.1.

.. table:: Sign-off run 10

   ===================================  ====================  ====================
   Figure                               Release 1.0           Release 1.1
   ===================================  ====================  ====================
   Setup slack, slow corner             +26.4 ps              +13.3 ps
   Hold slack, fast corner              +6.7 ps               +6.7 ps
   Port register skew                   20.9 ps               20.9 ps
   Total power                          78.63 mW              78.63 mW
   Drop on VDD, VSS                     0.86%, 0.85%          0.86%, 0.85%
   Drop at the monitor's pins           0.41%                 0.41%
   Cells after synthesis                47,742                47,876
   Placed cells, without taps and fill  61,510                61,586
   Router violations                    0                     0
   Testbench runs                       11 of 11              12 of 12
   Line and branch coverage             99.9%, 99.2%          99.9%, 99.2%
   Mutants caught                       30 of 30, 20 of 20    30 of 30, 20 of 20
   RTL comparison points proved         39,228 of 39,245      39,232 of 39,248
   Cells added, removed                 n/a                   96, 20
   Cells moved, resized                 n/a                   0, 0
   Nets rerouted                        n/a                   309
   ===================================  ====================  ====================

The RTL comparison of both releases leaves the payload counts to random
runs, and the equivalence checker proves each final netlist equal to its RTL
in the own checks.

4. Not checked
==============

* ``make release`` was not run as a whole for 1.1. Sign-off run 11 judged
  the same layout under the release bars (``--release``) in the working tree
  at commit a08a754, whose build matches run 10 (the same final DEF), and
  ended in SIGNOFF PASS with nothing open (30 passed, record 18 of 18).
* Another draw of the mutant check left one mutant alive in 1.0 logic, which
  cannot change any output that the block defines (the verification document,
  Testbench of release 1.1).
