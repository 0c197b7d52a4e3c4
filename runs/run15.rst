.. ---------------------------------------------------------------------------
.. run15.rst  Run 15, thinner register-file straps
.. ---------------------------------------------------------------------------

======================================
Run 15: thinner register-file straps
======================================

1. Result
=========

Run 15 repeats run 12 (the write-clock branch after the root buffer) with the
register files' M5 straps every 2.16 um in place of 1.08 um, which halves the
V5 and V6 via stacks that the M6 wires over the header pair must pass. It
routed with no violation, and the ECO closed timing, but the branch came out
later than in run 12, 20.6 to 23.8 ps ahead of the registers' mean at the
fast corner against the 40 ps aimed at.

.. code-block:: text

   cts: write-clock branch with 0 delay stages, mean 17.4 ps from the offset
   cts: write clocks func_fast          142.9          20.6          23.8

2. Cause and fix
================

The thinner straps let the wires over the header pair through, as the
router's note on run 12 asked (fewer wires over blocks, or thinner straps
that cross them). The branch is late because it starts after the root buffer
of the register tree, whose output already arrives 22 ps into the tree at the
fast corner, and the tree builder needs two to three levels for the twenty
write clocks. Run 16 starts the branch on the clock port's net beside the
root buffer.

.. table:: Runs 13 and 15

   =====================================  ============  ===============
   Figure                                 Run 13        Run 15
   =====================================  ============  ===============
   Register-file M5 strap pitch           1.08 um       2.16 um
   Write clocks ahead at the fast corner  0 ps          20.6 to 23.8 ps
   Hold cells                             6,423         5,273
   Placed cells                           62,914        61,474
   Setup, hold WNS after the ECO (flow)   +28.2, +12.3  +17.8, +10.1
   =====================================  ============  ===============

3. Not checked
==============

Run 15 was not given to sign-off, so its drop with the thinner straps was
not measured.
