.. ---------------------------------------------------------------------------
.. run07.rst  Run 7, five lanes to detailed route, port buffers
.. ---------------------------------------------------------------------------

==================================================
Run 7: five lanes to detailed route, port buffers
==================================================

1. Result
=========

The placed database of 11:57 (LANES = 5, 47,886 cells, not recorded as a run
of its own) was taken through the clock tree and routing. The clock tree
stage buffered the ports that met logic directly, timing was met after the
tree and on global routes, and global routing ended without overflow. Detailed
routing did not close: 104 markers were left, and a second call brought them
to 80. Extraction then refused the layout for its shorts.

The router inserted 600 input and 1,350 output buffers, left 26 shorts on
M6, 28 end-of-line faults on M5 and M6 and 10 M4 spacings among the markers
(13 of them at 111.41, 97.92 um, where it found more nets than tracks), and
its extraction kept no parasitics for 48 faults of the layout. The log lines
are in the log excerpts of the tool notes.

2. Cause and fix
================

Apart from the 10 M4 macro spacings of the placed database, every marker lay
at the pin edge of a column that faces east: x 111 to 114 at the header pair
and x 86 to 88 at the data pair, between y 90 and 125, and a few in the east
strip. Run 8 showed that the pin edge, not the traffic across the pair, is at
fault. The route stage now falls back to global-route estimates for its
reports when extraction refuses a layout, and the ECO stage stops there.

.. table:: Stages of run 7

   ==========================  ==============  ==============
   Stage                       Setup WNS       Hold WNS
   ==========================  ==============  ==============
   Clock tree, repaired        +5.7 ps         +6.4 ps
   Global route, before        -3.6 ps         -4.4 ps
   Global route, repaired      +22.5 ps        +7.0 ps
   ==========================  ==============  ==============

3. Not checked
==============

The routed layout was not extracted, so there is no timing after detailed
routing and no sign-off run.
