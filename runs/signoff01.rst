.. ---------------------------------------------------------------------------
.. signoff01.rst  First full sign-off run on a routed layout
.. ---------------------------------------------------------------------------

=========================================
Sign-off run 1: first routed layout
=========================================

1. Result
=========

The first whole sign-off run read the routed DEF and GDS of run 9, with the
configuration of commit 51da3b9. It ended in
SIGNOFF FAIL with 25 checks passed and four failed: rtl, crossings, ir and
record. Timing passed in both modes at the slow, typical and fast corners.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   FAIL  crossings    2 of 3 items passed
         fail unlisted/func: 26 crossings with no [[crossing]] entry
   FAIL  rtl          3 of 6 items passed
         fail macros: 1 of 2906 macro inputs differ from the RTL: u_monitor/enable
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.1593 % (at most 2.5), 22.1 mV at u_header_store.g_bank[2].g_slice[2].u_ram.u_macro
   ERROR record       runs/signoff.csv has no row for acanthus_tlp

2. Causes and fixes
===================

The rtl check compared the layout with RTL that had moved on. The monitor
enable had been changed to follow the monitor reset at once while the run
read the database, so the layout is rebuilt from the committed RTL before the
next run.

The crossings check found the monitor handshakes with no entry. The four
request and acknowledge levels and the monitor reset level now stand as
synchronizers, and the held trim, enable and code words as qualified data.

The drop was dominated by the register files. The kit's register-file views
carry a flat placeholder energy of 1.345 pJ on every read and write clock
edge, and sign-off adds the specification's power of 2 mW (64x64) and 3 mW
(128x64) to it, so the twenty macros drew 159 of 186 mW. The specification's
figures are meant as the macros' whole power, so sign-off now reads run-time
copies of those views without their power groups. A run of the power and
drop checks alone on the same layout then gave the figures below.

.. table:: Drop before and after the register-file views were corrected

   ===========================  ==============  ==============
   Figure                       Run 1           Power and drop
   ===========================  ==============  ==============
   Total power                  186.5 mW        78.7 mW
   Register files and monitor   159.2 mW        51.5 mW
   Drop on VDD                  3.16%           1.33%
   Drop on VSS                  3.11%           1.28%
   Drop at the monitor pins     not read        0.65%
   ===========================  ==============  ==============

The record check needs a run with ``--record``, which the next whole run
makes.

3. Figures
==========

The run gave the figures below.

.. table:: Sign-off run 1

   ===================================  ==================
   Figure                               Value
   ===================================  ==================
   Setup slack, slow corner             +16.7 ps
   Hold slack, fast corner              +11.5 ps
   Clock latency, skew, slew            233 ps, 35 ps, 35 ps
   Port register skew                   22.8 ps
   Cells after synthesis                47,938
   Placed cells, without taps and fill  63,060
   Die area                             23,522 um2
   Router violations                    0
   Wire length                          665 mm
   ===================================  ==================
