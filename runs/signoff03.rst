.. ---------------------------------------------------------------------------
.. signoff03.rst  Sign-off from a clean checkout
.. ---------------------------------------------------------------------------

=======================================
Sign-off run 3: from a clean checkout
=======================================

1. Result
=========

``make signoff`` ran from a clean checkout of commit 0f83929 with an empty
build folder. It synthesized the frozen RTL, built the layout through the
ECO stage and the GDS, wrote the supply feed points again and found them
equal to the committed ones, and ran the whole sign-off. The verdict was
SIGNOFF PASS, with 29 checks passed in both modes at the slow, typical and
fast corners, and frozen, antenna, rebuilt, levels and faults not applicable.
The run took 29 minutes, of which the sign-off command took 21.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS acanthus_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan enable slew of sign-off run 2 is gone: the ECO stage inserted one
buffer on the ``scan_en`` tree, and no pin is over its limit.

2. Own checks
=============

The project's own checks then ran on the final database. The scan shift
simulation passed on all 16 chains, the four-state simulation found every
control output known after reset, the keep-out held no cell and no M1 to M4
signal wire, the drop at the monitor's pins was 0.41%, and SLVT cells were
7.6% of the 63,163 placed cells. Each check also failed on its broken input.

The floorplan check failed one item on the final database: it counted the
fill and decap cells as logic and read 98.9% of the free area. It was written
for the placed design, which has no fill. The check now leaves out cells of
the spacer class, and on the same final database it gives 59.0% and passes
every item. That second run of the check was made on the build of this run
with the corrected script, not by a new ``make signoff``.

3. Figures
==========

The figures of the run are given below.

.. table:: Sign-off run 3

   ===================================  ====================
   Figure                               Value
   ===================================  ====================
   Setup slack, slow corner             +33.1 ps
   Setup slack, shift mode              +685.7 ps
   Hold slack, fast corner              +8.9 ps
   Clock latency, skew, slew            235 ps, 32 ps, 34 ps
   Port register skew                   19.2 ps
   Total power                          79.4 mW
   Drop on VDD, VSS                     0.88%, 0.80%
   Drop at the monitor's pins           0.41%
   Cells after synthesis                48,178
   Placed cells, without taps and fill  63,163
   Cell area, without taps and fill     9,443.9 um2
   Die area                             23,620.4 um2
   Router violations                    0
   Wire length                          712 mm
   Line and branch coverage             99.9%, 99.2%
   Mutants caught                       30 of 30, 20 of 20
   ===================================  ====================
