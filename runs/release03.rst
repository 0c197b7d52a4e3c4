.. ---------------------------------------------------------------------------
.. release03.rst  Release 1.4 against run 21 and release 1.3
.. ---------------------------------------------------------------------------

===============================================
Release 1.4 against run 21 and release 1.3
===============================================

1. Result
=========

The tables give the cost of the 1.1 GHz grade: release 1.4 (run 32,
sign-off runs S32 and S33) against release 1.3 (run E5, sign-off run S27),
with run 31 (sign-off run S29), the best layout before run 32, beside it,
and by path class against run 21, the layout of release 1.2 on which
release 1.3 was made.

.. table:: Block figures (sign-off, typical-corner power on the workload run)

   ===================================  ==============  ==============  ==============
   Figure                               Release 1.3     Run 31 (S29)    Release 1.4
                                                                        (run 32, S33)
   ===================================  ==============  ==============  ==============
   Core clock                           1.000 ns        0.909 ns        0.909 ns
   Setup slack, slow corner             +14.9 ps        -13.4 ps        +14.0 ps
   Hold slack, fast corner              +7.8 ps         +4.3 ps         +2.8 ps
   Port register skew, slow corner      not recorded    18.3 ps         43.8 ps
   Cells at synthesis (sign-off)        48,040          48,742          48,742
   Cell area, spares in                 9,169.5 um2     9,311.8 um2     9,316.9 um2
   SLVT share (``vt_share.py``)         10.5%           11.2%           13.1%
   Leakage, typical corner              not recorded    2.689 mW        2.698 mW
   Total power                          78.603 mW       86.476 mW       86.655 mW
   Static drop, VDD                     1.16%           1.06%           1.11%
   Static drop, VSS                     not recorded    1.46%           1.45%
   Drop at the monitor's pins           0.41%           0.41%           0.41%
   Hold cells, all                      814             1,732           1,644
   Hold cells at scan inputs            102             277             286
   Wire length                          699,420 um      693,350 um      694,080 um
   ===================================  ==============  ==============  ==============

Run 32 costs 5.1 um2 of cells and 0.18 mW against run 31, and its SLVT share
rose by 1.9 points, mostly from the setup repair of the ready's tree. The
port register skew is that of the output lane registers that run 32 clocks
later (``u_header_store.g_lane[2].lane_data[94]``, 274.7 ps against a mean
of 231.0 ps). Against release 1.3, power rose by 8.05 mW, of which 4.8 mW is
the register files' larger estimate at the faster clock. The hold cells
doubled: in run 32, 1,081 lead to flop data inputs (623 in release 1.2), 286
to scan inputs, 116 to register-file write pins (none in release 1.2) and
162 to other pins, the 26 delay cells at header store read pins among them
(``make hold-cells``). The write pins need padding because the write clocks
arrive 25.0 to 28.9 ps ahead of the registers' mean at the fast corner,
where the offset asks 40 ps (finding S10 of the review).

.. table:: Slack by path class, setup (slow corner) and hold (fast corner), router's extraction (ps)

   =====================  ================  ================  ================
   Class                  Run 21, 1.0 ns    Run 31, 0.909 ns  Run 32, 0.909 ns
   =====================  ================  ================  ================
   West inputs            +213.6, +10.0     +264.8, +10.6     +262.5, +10.0
   West output            +109.7, +78.5     +180.5, +96.9     +80.0, +120.0
   East inputs            +11.0, +14.6      -15.0, +4.0       +13.8, +2.1
   East outputs           +45.9, +44.2      -13.7, +26.9      +12.7, +35.5
   North streams          +101.3, +20.1     +47.3, +14.2      +52.9, +14.4
   Register to register   +40.5, +10.2      +15.0, +10.1      +44.6, +9.9
   Boundary carry         not a class       +15.0, +31.3      +44.6, +27.3
   Register-file write    +51.8, +17.3      +23.7, +10.2      +67.7, +10.2
   Register-file read     +11.0, +10.2      +1.6, +4.0        +13.8, +2.1
   Crossings              +599.8, +28.6     +431.5, +26.9     +419.4, +26.3
   Scan shift             +4,694.7, +10.2   +4,697.1, +10.1   +4,700.9, +9.9
   =====================  ================  ================  ================

In run 32 the east inputs and the register-file read end at a header store
read address from ``host_hdr_ready`` for setup and for hold, and the east
outputs at ``host_hdr_data[589]``, whose lane register run 32 clocks later.
Sign-off reads the worst setup at +14.0 ps and hold at +2.8 ps.

In run 31 the east inputs and the register-file read ended in the same
paths from ``host_hdr_ready`` as before, the read-side counters rather than
the read pins. The east outputs failed on one data store output inverter
(``host_rd_data[177]``, record ``run30.rst``). Sign-off reads the worst setup
at -13.4 ps where the router's extraction gives -15.0 ps.

2. Not checked
==============

Release 1.3's leakage was not recorded by its sign-off runs and was not
measured again.
