.. ---------------------------------------------------------------------------
.. signoff04.rst  Sign-off runs 4 and 5, before the final ECO
.. ---------------------------------------------------------------------------

===========================================
Sign-off runs 4 and 5: before the final ECO
===========================================

1. Result
=========

Sign-off runs 4 and 5 judged the layouts of runs 13 and 16 on the exact
outline, in scratch copies of the working tree, with the whole sign-off
command. Both ended in SIGNOFF PASS, with 28 checks passed in both modes at
the slow, typical and fast corners (the record check was not applicable,
because each run renewed the figures). Run 4 showed that the balanced
register-file clocks sign off on the new outline. Run 5 showed that the
write-clock branch with the thinner register-file straps signs off too, but
with 5.4 ps of setup slack, which the ECO of run 17 restored.

.. code-block:: text

   S4  SIGNOFF PASS acanthus_tlp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
       drop/VDD 0.94214 % (at most 2.5), 6.59 mV at clkbuf_leaf_1_macro_clock_3 (89.64, 92.88)
   S5  SIGNOFF PASS acanthus_tlp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
       drop/VDD 0.85743 % (at most 2.5), 6 mV at macro_read_clock_buffer_5 (89.019, 125.82)

2. Figures
==========

The table gives the main figures of both runs.

.. table:: Sign-off runs 4 and 5

   ===================================  ==============  ==============
   Figure                               S4, run 13      S5, run 16
   ===================================  ==============  ==============
   Setup slack, slow corner             +32.2 ps        +5.4 ps
   Setup slack, shift mode              +637.6 ps       +609.4 ps
   Hold slack, fast corner              +11.3 ps        +11.5 ps
   Clock skew, port register skew       35.5, 23.5 ps   33.0, 21.0 ps
   Total power                          79.16 mW        78.63 mW
   Drop on VDD, VSS                     0.94%, 1.02%    0.86%, 0.85%
   Placed cells                         62,914          61,517
   Cell area, without taps and fill     9,435.9 um2     9,310.5 um2
   Wire length                          693 mm          687 mm
   Die area                             23,562.9 um2    23,562.9 um2
   ===================================  ==============  ==============

The drop did not rise with the register-file straps at twice the pitch. Its
worst points stayed at clock buffers beside the register files, and the
layout of run 16 has 1,397 fewer placed cells. Why the drop fell was not
analysed further.

3. Not run
==========

The project's own checks were not run on these two layouts, which were
superseded by run 17.
