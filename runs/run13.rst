.. ---------------------------------------------------------------------------
.. run13.rst  Run 13, balanced register-file clocks on the exact outline
.. ---------------------------------------------------------------------------

==========================================================
Run 13: balanced register-file clocks on the exact outline
==========================================================

1. Result
=========

Run 13 (commit 37d167a) is the layout of run 11 carried to the GDS, with
every register-file clock balanced onto the register tree as on the first
outline. It routed with no violation, and sign-off run 4 passed it (setup
+32.2 ps, hold +11.3 ps). It is the layout before the write-clock branch,
against which run 17 is judged.

Detailed routing ended with no violation, and after the ECO the flow read
+28.2 ps of setup and +12.3 ps of hold slack on 14,770 um2 of placed area
(log excerpts of the tool notes).

2. Against the first layout
===========================

The table compares run 13 with the layout of run 10, which sign-off run 3
passed on the first outline. Hold cells are the cells that hold repair added
(names starting with hold), and placed cells leave out taps, end caps and
fill. The middle strip is the band between the pin channels of the two
column pairs (88.702 to 94.446 um, 1,070.1 um2). Total power is that of the
sign-off runs.

.. table:: First layout and run 13

   =====================================  =================  =================
   Figure                                 Run 10 (S3)        Run 13 (S4)
   =====================================  =================  =================
   Die                                    125.334 x 188.460  125.334 x 188.001
   Cells after synthesis                  48,178             47,763
   Placed cells                           63,162             62,914
   Hold cells                             5,948              6,423
   Hold cell area                         377.8 um2          408.2 um2
   Middle strip used by cells             50.6%              58.9%
   Middle strip used by hold cells        3.8%               3.6%
   Clock spread at the registers, fast    27.4 ps            35.2 ps
   Total power                            79.37 mW           79.16 mW
   =====================================  =================  =================

The hold cells were attributed to the class of the pin that each one leads to.
Scan inputs take most of them, then flop data inputs (the west input
registers, the boundary search and the output lanes), and the register files'
write data only about a twelfth.

.. table:: Hold cells by the pin they lead to

   ===================================  ============  ============
   Pin                                  Run 10        Run 13
   ===================================  ============  ============
   Scan input (SI), shift mode          3,298         3,755
   Flop data input (D)                  1,748         1,990
   Register-file write data             706           546
   Other cell inputs                    196           132
   ===================================  ============  ============

The cause of most hold cells is therefore not the register files' clock, as
the first layout's floorplan note assumed, but the margins against a short
register-to-register hop: a scan flop launches in about 37 ps at the fast
corner, and the chain hop, the 10 ps hold uncertainty and the 10 ps ECO margin
leave most SI pins within 15 ps of their bound. The wider clock spread of
run 13 (35 against 27 ps) adds to both the scan and the data counts. The
hold cells lie across the whole core and fill only 3.6% of the middle strip.

3. Slack by path class
======================

``make path-classes`` reads the final database at one corner a session, with
parasitics from the router's extraction, and reports the worst setup slack at
the slow corner and the worst hold slack at the fast corner of each class.
The register-file write class holds the pins captured by the write clock,
and the read class those captured by the read clock and the paths from the
read data. The monitor's trim and enable budgets (0.8 ns setup, 0.3 ns hold
against mon_clk) come from the project's monitor views. The table gives both
layouts, with the same definitions.

.. table:: Worst slack by path class (ps)

   ========================  ==========  ==========  ==========  ==========
   Class                     Setup, 10   Hold, 10    Setup, 13   Hold, 13
   ========================  ==========  ==========  ==========  ==========
   West inputs               +208.6      +13.4       +231.6      +15.2
   West output               +188.0      +89.2       +132.5      +115.6
   East inputs               +30.9       +17.6       +25.6       +16.3
   East outputs              +61.3       +40.1       +34.8       +42.1
   North streams             +113.7      +14.5       +52.2       +26.5
   Register to register      +32.0       +11.9       +35.1       +12.3
   Register-file write       +47.5       +22.8       +69.2       +18.9
   Register-file read        +30.9       +20.0       +25.6       +16.3
   Monitor trim and enable   +7,848.1    +55.7       +7,905.8    +38.6
   Monitor code capture      +8,109.9    +1,358.8    +8,137.9    +1,350.3
   Crossings                 +541.2      +32.4       +543.8      +29.7
   Scan shift                +4,684.9    +11.9       +4,723.1    +12.3
   ========================  ==========  ==========  ==========  ==========

The worst setup path of the design runs from host_hdr_ready through the
header store's pop logic to a read address, and the worst hold path is a
scan hop. Crossings are bounded by max delay only, so their hold figure is
that of the second synchronizer stage. The figures come from the router's
extraction and differ from sign-off's by a few picoseconds (sign-off run 4
reads setup +32.2 ps and hold +11.3 ps).

4. Not checked
==============

Setup at the fast corner and hold at the slow corner are not in the class
report, and the reset inputs and clock-gate enables belong to no class,
though they count in the worst of all paths. The register-file paths rest on
the register files' typical-only view under a 10% derate, so their figures
are estimates.
