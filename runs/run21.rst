.. ---------------------------------------------------------------------------
.. run21.rst  Runs 20 to 22, the layout of release 1.2
.. ---------------------------------------------------------------------------

========================================
Runs 20 to 22: the layout of release 1.2
========================================

1. Result
=========

Run 21 (commit 612838c) is the layout of release 1.2. It is run 19 with two
fixes: the port
buffers that the clock-tree stage inserts may not be removed by repair, and
the routing and ECO stages read the SDCs again once wires are estimated or
extracted. Sign-off run 13 passed it with every check, and every own check
passed. Run 22 (commit 10cf1ef) added a setup margin to the hold repair of the clock-tree and
global-route stages and gave a final DEF equal to run 21's (MD5
854d3571df64...), so the margin changed nothing in this layout and stays in
the scripts.

.. code-block:: text

   eco: 55 cells more, 0 nets routed again
   SIGNOFF PASS acanthus_tlp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS hold_total: 814 hold cells, at most 2500
   PASS hold_scan: 102 hold cells lead to scan inputs, at most 800

Sign-off run 13 ran in a scratch checkout outside the project folder, where
the lock check has no locked files to compare with, hence its N/A. The
release runs (record ``release02.rst``) ran in the project folder.

2. Port buffer of rst_n
=======================

Sign-off run 12 failed ``rst_n``, which met the reset synchronizer's flops
with no buffer. Placement had not buffered it, the clock-tree stage inserted
a buffer, and the setup repair after the tree took it out again (397
buffers removed in that repair). The stage now marks the buffers that it
inserts at ports as not to be touched. Run 20 (commit dacae45), with that fix alone, stopped
at global route with setup 22.8 ps short on a read address of the header
store from ``host_hdr_ready``, the floor of the stage being 20 ps.

3. Reference register of the port budgets
=========================================

The SDC gives every port budget against ``at_mean_arrival``, which picks the
register nearest to the mean clock arrival when the SDC is read. The routing
and ECO stages read the SDC at load time, before any wire was estimated, and
the register picked then lay 14 ps from the mean on the routed wires. On run
19's ECO database the hold of ``dl_data[268]`` read +15.7 ps so, and +1.87
ps with the SDC read again after extraction, where sign-off run 12 read +1.9
ps. In run 20 the register picked at load time lay 49 ps after the mean on the
global routes at the slow corner, which made its input paths that much late.
The stages now read both SDCs again after ``estimate_parasitics
-global_routing`` and after each extraction. The router's figures of run 21
then lie within 4 ps of sign-off's on the worst paths (setup +11.9 ps against
+15.0 ps, hold +10.0 ps against +7.7 ps).

4. Before and after
===================

The table compares release 1.1 (run 18, sign-off run 9) with release 1.2
(run 21, sign-off run 13). Hold cells are counted by ``scripts/hold_cells.py``
on each final DEF, and scan hops by ``scripts/scan_hops.py`` against each
layout's own chain file. Power is sign-off's, at the typical corner on the
workload run, and for run 18 it comes from a power-only sign-off run on the
1.1 layout rebuilt from commit 69f0477.

.. table:: Release 1.1 against release 1.2

   ===================================  ==============  ==============
   Figure                               Run 18          Run 21
   ===================================  ==============  ==============
   Hold cells, scan input (SI)          3,368           102
   Hold cells, flop data input (D)      1,431           623
   Hold cells, register-file write      176             0
   Hold cells, other pins               151             89
   Hold cells, all                      5,097           814
   Hold cell area                       322.4 um2       71.1 um2
   Spare cells                          0               760 (84.6 um2)
   Placed cells                         61,586          58,234
   Cell area                            9,315.6 um2     9,169.5 um2
   Power, total                         78.63 mW        78.595 mW
   Power, clock                         5.002 mW        5.024 mW
   Power, sequential                    11.664 mW       11.842 mW
   Power, combinational                 10.431 mW       10.166 mW
   Power, register files and monitor    51.533 mW       51.564 mW
   Power, leakage (in the above)        2.640 mW        2.668 mW
   Setup slack, slow                    +13.3 ps        +15.0 ps
   Hold slack, fast                     +6.7 ps         +7.7 ps
   Wire length                          687,714 um      696,329 um
   Scan hops within one clock leaf      5,318           11,087
   Scan hops across leaves              6,332           563
   Scan hop length                      21,103 um       21,805 um
   ===================================  ==============  ==============

Slack by path class is that of ``make path-classes`` on each final database,
setup at the slow and hold at the fast corner, with the router's extraction.

.. table:: Slack by path class, setup and hold (ps)

   =====================  ================  ================  ==================================
   Class                  Run 18            Run 21            Note
   =====================  ================  ================  ==================================
   West inputs            +223.0, +19.5     +213.6, +10.0     hold repaired to the margin only
   West output            +180.1, +104.2    +109.7, +78.5
   East inputs            +26.4, +2.3       +11.0, +14.6      read address from host_hdr_ready
   East outputs           +37.5, +36.7      +45.9, +44.2
   North streams          +57.5, +20.4      +101.3, +20.1
   Register to register   +7.6, +11.6       +40.5, +10.2      the class type remap of 1.1 is
                                                              synthesized with its lane
   Register-file write    +41.0, +21.9      +51.8, +17.3
   Register-file read     +26.4, +2.3       +11.0, +10.2
   Monitor trim, enable   +7,874.7, +33.0   +7,914.6, +38.1
   Monitor code capture   +8,124.2, +1,354  +8,033.0, +1,352
   Crossings              +509.7, +30.6     +599.8, +28.6
   Scan shift             +4,722.8, +11.6   +4,694.7, +10.2
   =====================  ================  ================  ==================================

The worst setup path of release 1.1 ran from a lane's Type register through
the class type remap into the rule check. In release 1.2 that class has
+40.5 ps, and the worst path of the design is again the read address of the
header store from ``host_hdr_ready``, as in release 1.0. Its last gates carry
a delay cell that the clock-tree stage's hold repair placed.

5. Not checked
==============

* Power of run 18 comes from a sign-off run of the power check alone, on the
  rebuilt 1.1 layout, whose figure equals sign-off run 9's.
* The router's and sign-off's hold slack were compared on the worst paths
  only, so the ECO stage keeps its 10 ps hold margin.
* Setup keeps 1.7 ps and power 0.035 mW against their goals. Both repeat
  exactly at a fixed thread count, but any change of the layout can move them.
