.. ---------------------------------------------------------------------------
.. signoff02.rst  Second full sign-off run, stronger grid and frozen RTL
.. ---------------------------------------------------------------------------

==================================================
Sign-off run 2: stronger grid and frozen RTL
==================================================

1. Result
=========

The second whole sign-off run read the layout of run 10, built from the
frozen RTL with the stronger supply grid, and recorded its figures in
``runs/signoff.csv``. It passed 27 checks and failed one, electrical. Timing,
drop, DRC, LVS, equivalence, the comparison with the RTL, crossings, gate-level
simulation, coverage and mutants all passed.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 11 pins over; worst u_header_store.read_entry[3][1]$_DFF_P_/SE 0.3491 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   SIGNOFF FAIL acanthus_tlp (not signed off): 27 passed; failed: electrical

2. Cause and fix
================

The eleven pins are scan enable inputs of flops in the header and data stores,
at the end of a chain of repair buffers on the ``scan_en`` net. Both modes
hold ``scan_en`` and ``test_mode`` by case analysis, so the timer propagates a
constant on that net, reports no slew there and the repair leaves it alone.
Sign-off holds the pins to their limit all the same. The ECO stage now lifts
the case analysis of the two ports in the functional mode while it repairs
slew and sets it again before timing repair. On a copy of the layout the
repair then found the net and inserted one buffer, and the timer showed no
slew violation with the case analysis lifted.

3. Figures
==========

The run gave the figures below, against those of the first run.

.. table:: Sign-off runs 1 and 2

   ===================================  ==============  ==============
   Figure                               Run 1           Run 2
   ===================================  ==============  ==============
   Setup slack, slow corner             +16.7 ps        +33.1 ps
   Hold slack, fast corner              +11.5 ps        +8.9 ps
   Clock skew, latency                  35 ps, 233 ps   32 ps, 235 ps
   Port register skew                   22.8 ps         19.2 ps
   Total power                          186.5 mW        79.4 mW
   Drop on VDD, VSS                     3.16%, 3.11%    0.88%, 0.80%
   Drop at the monitor's pins           not read        0.41%
   Placed cells, without taps and fill  63,060          63,162
   Die area                             23,522 um2      23,620 um2
   Router violations                    0               0
   ===================================  ==============  ==============

The drop at the monitor's pins is read from the sign-off voltage report by
``scripts/monitor_ir.py``.
