.. ---------------------------------------------------------------------------
.. eco01.rst  Runs E1 to E4, the metal-only change of release 1.3
.. ---------------------------------------------------------------------------

=====================================================
Runs E1 to E4: the metal-only change of release 1.3
=====================================================

1. Result
=========

Release 1.3 adds the byte-enable order rule (malformed reason 7 under
``CONTROL`` bit 2) to the routed layout of release 1.2 in the metal layers
alone. This record covers the first four attempts, which copied the new
cones onto spares. Run E5 (record ``eco02.rst``) replaced them by mending
the release logic at one pin a register, and met timing. Run E4 (commit
84e22e3, made again by a clean sign-off) was the best of the four. Sign-off
run 18 judged it: the
frozen check found no cell added, removed, moved or resized (582 nets
rerouted), and the function, equivalence, RTL comparison, gate-level bench,
mutant, DRC, LVS, drop and power checks passed. Setup misses by 271.4 ps at
the slow corner on 36 endpoints, and 15 inputs of spares exceed the slew
limit. Their cause, below, led to the method of run E5. No base-layer
fallback was made.

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.2714 ns (at least 0), g_lane[1].u_extract.ext_dw0[29]$_DFF_P_/QN to
           g_lane[1].u_rule.hdr_data[189]$_DFF_P_/D; 36 of 25461 endpoints miss, by 5.412 ns in all
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 15 pins over; worst spare_g20_nor2_2/A 0.5018 ns (at most 0.32)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 582

The mask list of the change (``make eco-masks``) holds M1 to M7 and V1 to
V6, and nothing else. The script failed, as it must, on a copy of the GDS
with one NAND2 moved by a site.

2. Slack before the edit
========================

The endpoints that the change rewires were read on the release 1.2 layout
first (``eco/slacks.tcl``, ``slacks.tsv``). At the slow corner they kept
84.4 to 192.6 ps of setup, the least on lane 3's ``tag_unsupported``, and
at the fast corner 33.3 to 91.8 ps of hold. The release values that the new
logic reads (the old status, reason and tag values of each lane, its class
decode and its length decode) arrive at 1,035 to 1,070 ps at the slow
corner, against required times of 1,126 to 1,190 ps. The gates after these
values must therefore sit within a few um of the status registers, in the
five lane groups or in ``g27`` and ``g32``.

3. Attempts
===========

Each attempt ran the whole change stage (derivation, edits, incremental
routing) on the same 1.2 database. The figures are the router's timing of
the routed change at the slow corner.

.. table:: Attempts of the change

   =====  =======================================  ======  ======  ======  ==========  ==========
   Run    Derivation                               Spares  Groups  Wire    WNS (ps)    TNS (ps)
                                                                   (um)
   =====  =======================================  ======  ======  ======  ==========  ==========
   E1     cones of a flat synthesis, each gate on  197     32      n/a     -1,397.5    -20,708.1
          the nearest free spare of its type
   E2     new logic in kept modules, moves that    162     31      12,449  -781.4      -14,510.6
          shorten wire weighted by sink slack
   E2b    as E2, mapping timed by the layout's     175     35      15,303  -1,246.1    -30,189.7
          arrival times (not taken)
   E3     any spare type that computes a gate's    165     21      7,506   -432.9      -4,631.6
          function with tie levels
   E3b    as E3, mapping to INV, BUF, NAND2 and    206     31      12,185  -600.2      -14,859.1
          NOR2 only (not taken)
   E4     moves by an estimated slack with wire    176     22      9,746   -277.8      -6,134.7
          delays fitted to E3's routed paths
   =====  =======================================  ======  ======  ======  ==========  ==========

E1 copied the cone of every changed register from a synthesis of the whole
patched RTL down to nets of 1.2 with the same value. Synthesis had rebuilt
the rule check, so 163 cells were copied and 197 spares used, from 32 groups
up to 160 um away. Its worst path runs from ``dmwr_enable`` through nine
spares in ``g16``, ``g21``, ``g25``, ``g30``, ``g34``, ``g08`` and ``g24``.
An INVx1 there drives 39.9 fF at a slew of 486 ps.

E2 put the rule in a module per lane that synthesis keeps whole
(``byte_enable_order``), with the read fields in another
(``register_read_extension``), so that its border nets carry values that 1.2
has. The copy fell to 87 cells. The gates still spread over 31 groups,
because a group holds only two NAND2, two NOR2 and two inverters, and the
mapping used 57 NAND2. The worst path reaches ``spare_g21_nor2_2``, which
drives 47.5 fF at 751 ps of slew.

E3 lets a gate take any spare type that computes its function with tie
levels on its other pins (a NAND2 on an AOI22 or OAI22, an inverter on an
XOR2, NAND2, NOR2, AOI22 or OAI22). The same logic then fit in 21 groups and
the wire halved. The worst path ends on lane 4's ``hdr_data[191]`` through
``spare_g27_nand2_1``, ``spare_g28_aoi22_1`` (29 um east) and
``spare_g25_aoi22_1`` (47 um west of the register): the AND-OR gates exist
once a group, so the last two gates went where one was left.

E4 times the placement itself. Each move or swap is kept when an estimate
of the worst and total slack improves. The estimate adds 3 ps per um of a
gate's output wire and 2 ps per um from a tap's driver, figures fitted to
E3's routed paths. The mapping is timed with 150 ps less at each output,
for the wires. The estimate gave -351 ps, the router -277.8 ps and sign-off
-271.4 ps. The worst path now ends on lane 1's ``hdr_data[189]``. The 1.2
net ``_060442_`` (lane 1's malformed value) takes a load in ``g21``, 35 um
south, and its AND3x1 then drives 24.6 fF at 312 ps of slew.

.. code-block:: text

     5   24.5756    0.3119    0.1504    1.1989 ^ _060442_/Y (AND3x1_ASAP7_75t_L)
     1    6.7979    0.1469    0.1596    1.3585 v spare_g21_nor2_1/Y (NOR2x1_ASAP7_75t_R)
     1    3.4149    0.0978    0.0771    1.4356 ^ spare_lane4_aoi22_1/Y (AOI22x1_ASAP7_75t_R)
                    0.0978    0.0010    1.4366 ^ g_lane[1].u_rule.hdr_data[189]$_DFF_P_/D
                                       -0.2714   slack (VIOLATED)

4. Cause
========

The change needs 176 spares: about 30 for each lane (the order rule on
eight enables, the length and address exemption, and the merge into five
status and reason bits and two tags) and 11 for the read fields. The five
lane groups hold 50 logic cells besides their buffers, and the groups
within 35 um of the lanes' status registers 90. Gates that read the late 1.2 values therefore sit 30 to
50 um from the registers or from those values, and an x1 spare over such a
wire costs 100 to 300 ps at the slow corner, where the endpoints kept 84 to
193 ps. The same wires cause the 15 slew misses. The conclusion drawn
here, that a fifth attempt would need more spares near the lanes than
release 1.2 placed, holds only for copied cones. Run E5 mended the release
logic at one pin a register instead, so that only 19 spares sit after the
late values, and met timing with the same spares (record ``eco02.rst``).

5. Review fixes
===============

The review of the change (*design review of plan*, findings Q1 to Q12) was
made on E3's layout. Two of its findings changed E4: the flop of
``CONTROL`` bit 2 had taken a leaf behind lane 4's extraction clock gate,
which would have dropped writes and resets, and now takes only a
free-running leaf (``clknet_leaf_76_clk``, 3.9 um from its buffer). The
arrival times of the mapping were clipped at 900 ps for every tap, and now
only for another clock's paths.

6. Other figures
================

.. table:: Release 1.3 against release 1.2 (sign-off runs 17 and 18)

   ==============================  ==============  ==============
   Figure                          Release 1.2     Release 1.3
   ==============================  ==============  ==============
   Setup slack, func, slow         +15.0 ps        -271.4 ps
   Setup slack, func, typical      n/a             +100.0 ps
   Hold slack, fast                +7.7 ps         +8.0 ps
   Cell area                       9,169.5 um2     9,169.5 um2
   Total power, typical            78.595 mW       78.610 mW
   Static drop, VDD                1.16%           1.16%
   Wire length                     696,329 um      706,077 um
   Nets rerouted                   n/a             582
   Spares used                     0               178
   ==============================  ==============  ==============

By path class, in the router's timing of the final layouts (``make
path-classes``, setup at the slow corner and hold at the fast corner), the
register-to-register class carries the miss. The north streams lose 16.7 ps,
on the read data bit 2 of ``CONTROL``, which now passes spares, and the west
output 9.1 ps on ``dl_ready``, whose wire the router moved. Hold moves by
less than 1 ps in every class.

.. table:: Worst slack by path class, run 21 and run E4 (ps)

   ========================  ===========  ===========  ===========  ===========
   Class                     Setup, 1.2   Setup, 1.3   Hold, 1.2    Hold, 1.3
   ========================  ===========  ===========  ===========  ===========
   West inputs               +213.6       +214.7       +10.0        +10.5
   West output               +109.7       +100.6       +78.5        +79.5
   East inputs               +11.0        +12.2        +14.6        +14.9
   East outputs              +45.9        +47.2        +44.2        +44.4
   North streams             +101.3       +84.6        +20.1        +20.3
   Register to register      +40.5        -277.8       +10.2        +9.9
   Register-file write       +51.8        +49.8        +17.3        +17.3
   Register-file read        +11.0        +12.2        +10.2        +10.2
   Scan shift                +4,694.7     +4,695.6     +10.2        +9.9
   ========================  ===========  ===========  ===========  ===========

Scan: the flop joined chain 10, which now holds 730 flops like chain 0, so
the chains hold 729 or 730. The scan shift simulation passed on all 16
chains of the final netlist, and the four-state reset check passed.

Not run or not decided: the equivalence checker's own proof of the final
netlist against the patched RTL ended without an answer after 600 s (also
with the reset named), and stays open in ``signoff/pending``. Sign-off's
equiv and rtl checks proved the same netlist against the resynthesized
patched RTL and against the patched RTL.

7. Clean sign-off
=================

``make signoff`` ran from a clean checkout of commit 84e22e3 with an empty
build folder and an empty home folder. It rebuilt the release 1.2 layout
with the GDS of run 21 byte for byte (10357d89...), and sign-off run 19
ended in SIGNOFF PASS for release 1.2 with every own check passing. Its
release 1.3 part then stopped on ``make eco-frozen``: that build had put the
flop of ``CONTROL`` bit 2 on ``spare_lane2_sdfh_2``, not on the committed
``spare_g27_sdfh_2``. The moves of the derivation took a gate's spare types
from a set of names, whose order follows Python's per-process string hash.
Commit ebaa5c9 sorts them and runs the derivation with a fixed hash seed.
``make eco-signoff`` in the same clone at that commit then derived the same
edit list as run E4, rebuilt its final DEF byte for byte (d34ee891...), and
sign-off run 20 gave the figures of run 18.

.. code-block:: text

   PASS  goals        8 of 8 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF OPEN acanthus_tlp_eco_be_order (not signed off): 27 passed; open: slack, electrical, record;
   not applicable: antenna, rebuilt, levels, faults

The equivalence checker's proof of the final netlist against the patched
RTL was run three times on E4: 600 s, 600 s with the resets named, and
2,400 s with the resets named. Each ended without an answer, with 405
registers of the reference left without a partner. It stays open.
