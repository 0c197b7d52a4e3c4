.. ---------------------------------------------------------------------------
.. release03.rst  Release 1.4 against run 21 and release 1.3
.. ---------------------------------------------------------------------------

===============================================
Release 1.4 against run 21 and release 1.3
===============================================

1. Result
=========

The table gives the cost of the 1.1 GHz grade: release 1.4 (run 31, sign-off
run S29) against release 1.3 (run E5, sign-off run S27) and, by path class,
against run 21, the layout of release 1.2 on which release 1.3 was made.
Release 1.4 does not meet setup at the slow corner, so its figures are those
of the best routed layout and not of a signed-off one.

.. table:: Block figures (sign-off, typical-corner power on the workload run)

   ===================================  ==============  ==============
   Figure                               Release 1.3     Release 1.4
   ===================================  ==============  ==============
   Core clock                           1.000 ns        0.909 ns
   Setup slack, slow corner             +14.9 ps        -13.4 ps
   Hold slack, fast corner              +7.8 ps         +4.3 ps
   Cells at synthesis (sign-off)        48,040          48,742
   Cell area, spares in                 9,169.5 um2     9,311.8 um2
   SLVT share (``vt_share.py``)         10.5%           11.2%
   Leakage, typical corner              not recorded    2.689 mW (2.578
                                                        in the macros)
   Total power                          78.603 mW       86.476 mW
   Static drop, VDD                     1.16%           1.06%
   Drop at the monitor's pins           0.41%           0.41%
   Hold cells, all                      814             1,732
   Hold cells at scan inputs            102             277
   Wire length                          699,420 um      693,350 um
   ===================================  ==============  ==============

Power rose by 7.87 mW, of which 4.8 mW is the register files' larger
estimate at the faster clock. The hold cells doubled: 1,232 lead to flop
data inputs (623 in release 1.2), 277 to scan inputs, 98 to register-file
write pins (none in release 1.2) and 127 to other pins (``make hold-cells``).
The write pins now need padding because the write clocks arrive 25.0 to 28.9
ps ahead of the registers' mean at the fast corner, where the offset asks 40
ps (finding S10 of the review).

.. table:: Slack by path class, setup (slow corner) and hold (fast corner), router's extraction (ps)

   =====================  ================  ================
   Class                  Run 21, 1.0 ns    Run 31, 0.909 ns
   =====================  ================  ================
   West inputs            +213.6, +10.0     +264.8, +10.6
   West output            +109.7, +78.5     +180.5, +96.9
   East inputs            +11.0, +14.6      -15.0, +4.0
   East outputs           +45.9, +44.2      -13.7, +26.9
   North streams          +101.3, +20.1     +47.3, +14.2
   Register to register   +40.5, +10.2      +15.0, +10.1
   Boundary carry         not a class       +15.0, +31.3
   Register-file write    +51.8, +17.3      +23.7, +10.2
   Register-file read     +11.0, +10.2      +1.6, +4.0
   Crossings              +599.8, +28.6     +431.5, +26.9
   Scan shift             +4,694.7, +10.2   +4,697.1, +10.1
   =====================  ================  ================

The east inputs and the register-file read end in the same paths from
``host_hdr_ready`` as before, now the read-side counters rather than the
read pins. The east outputs fail on one data store output inverter
(``host_rd_data[177]``, record ``run30.rst``). Sign-off reads the worst setup
at -13.4 ps where the router's extraction gives -15.0 ps.

2. Not checked
==============

Release 1.3's leakage was not recorded by its sign-off runs and was not
measured again.
