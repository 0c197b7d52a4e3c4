.. ---------------------------------------------------------------------------
.. run10.rst  Run 10, a stronger power grid
.. ---------------------------------------------------------------------------

==============================
Run 10: a stronger power grid
==============================

1. Result
=========

The first full sign-off run, on the layout of run 9, failed the static drop
check on both supplies at the header register files, and standard cells
beside them read up to 17.7 mV. Run 10 takes the RTL of commit c10f88b
through the flow twice, with the first grid and with a stronger one, and the
stronger grid routed clean to the GDS with timing met.

.. code-block:: text

   drop/VDD fail 3.1593 % (at most 2.5), 22.1 mV at u_header_store.g_bank[2].g_slice[2].u_ram.u_macro (100.732, 135.936)
   drop/VSS fail 3.1066 % (at most 2.5), 21.7 mV at u_header_store.g_bank[2].g_slice[0].u_ram.u_macro (100.732, 107.856)

2. Cause and fix
================

The drop did not follow the chip's M8 feed points along the M7 straps, but
stood as a plateau over the register files and the cells around them. A sum
of current times resistance over the current map of that run, with the cut
counts of the layout's via arrays, put the largest drops in one segment on
V5 (9.6 mV, two bar cuts where a 0.12 um M5 strap crosses M6, 2 mA), on M6
(7.0 mV) and on the register files' own M4, V4 and M5 (3 to 4 mV each).

The stronger grid doubles the M7 straps, each one a further feed point for
the chip's M8, widens the core M5 straps from 0.12 to 0.312 um (five V5 cuts
at each crossing) and puts the register files' M5 straps 0.216 um wide every
1.08 um. Variants were judged by OpenROAD's drop analysis on the placed
database, with the chip's feed points and 7.9 mW a register file, as in the
sign-off run. The table lists them.

.. table:: Drop estimates of the grid variants, VDD and VSS (mV)

   ================================================  ============  ============
   Variant                                           VDD           VSS
   ================================================  ============  ============
   First grid                                        34.4          40.0
   M7 every 5.4 um                                   23.8          30.0
   and M6 0.544 um wide                              20.4          27.4
   and core M5 0.312 um wide                         16.6          21.8
   and register file M5 0.216 um every 1.08 um       16.6          17.9
   ================================================  ============  ============

The estimate reads about 1.6 times the sign-off figure, because its cells
take a default activity. With the register files at their specified 2.0 and
3.0 mW, it gives 11.7 and 11.8 mV for the first grid and 6.4 and 6.5 mV for
the stronger one.

.. table:: Runs with the first and the stronger grid

   ==================================  ==============  ==============
   Figure                              First grid      Stronger grid
   ==================================  ==============  ==============
   Setup WNS after placement           +31.3 ps        +25.2 ps
   Markers after detailed routing      0               0
   Setup, hold WNS after the ECO       +35.4, +11.2    +32.0, +11.9
   Port registers from the mean, slow  23.6 ps         19.8 ps
   ==================================  ==============  ==============

3. Not checked
==============

No sign-off run has judged the stronger grid yet, and the drop figures above
are estimates of the flow.
