.. ---------------------------------------------------------------------------
.. release01.rst  Release 1.0, sign-off run 8
.. ---------------------------------------------------------------------------

===========================
Release 1.0: sign-off run 8
===========================

1. Result
=========

``make release`` ran from a clean checkout of commit 8117489, which is
release 1.0, with an empty build folder. It built the layout from the RTL
through the ECO stage and the GDS, wrote the supply feed points again and
found them equal to the committed ones, and ran the sign-off command with
``--release``, which ended in SIGNOFF PASS with every check run and nothing
open. The own checks and the hand-off set followed (23 files with the
checksum list). The run took 53 minutes, with another run on the machine.
The figures equal those of sign-off run 7 of the same commit, and the record
check held them to ``runs/signoff.csv``.

.. code-block:: text

   signoff run signoff/acanthus_tlp.toml --release -j 8 --out build/signoff/acanthus_tlp
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS acanthus_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS monitor_ir: 0.413% at the monitor's supply pins, limit 1.0%
   PASS vt_share: SLVT 5.7% of 61510 cells, limit 25%
   check_floorplan: 0 failed
   mv build/handoff/acanthus_tlp.sha256.tmp build/handoff/acanthus_tlp.sha256

2. Figures
==========

Setup slack is +26.4 ps at the slow corner and hold slack +6.7 ps at the fast
corner, total power 78.63 mW, and the static drop 0.86% on VDD, 0.85% on VSS
and 0.41% at the monitor's pins. The hand-off set of this run is the one
that the hand-off record compares with the block, rebuilt from the same
commit.

3. Not run
==========

``make handoff-checks`` was not repeated in this run. It compared the views
of the same layout once, in the scratch copy of run 17. The routed DEF of this
run has the same checksum as that of run 17 and of sign-off run 7. The GDS
files of the builds have the same size and differ in 1,100 bytes, of which
those inspected are the dates of the library and cell records.
