.. ---------------------------------------------------------------------------
.. eco02.rst  Run E5, the rectified change of release 1.3
.. ---------------------------------------------------------------------------

==============================================
Run E5: the rectified change of release 1.3
==============================================

1. Result
=========

Run E5 (commit 153194c) is the metal-only change of release 1.3. It makes
the byte-enable order rule of the five lanes and the two read-back bits
from 103 spares of the release 1.2 layout, and no late value of release 1.2
passes more than one new gate before a tag or status register, where run E4
(record ``eco01.rst``) passed two to four. Sign-off run S21 judged it in the working tree with ``--record``. Every
check passed on its figures, and the run failed only because the pending
rows of the setup, slew and record misses of run E4 still stood, which the
sign-off command asks to remove. The rows were removed and the figures kept
(commit 6711278).

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        8 of 8 items passed
   FAIL  slack        42 of 43 items passed
           fail pending/setup/func/SS: nothing fails under the pending row
           acanthus_tlp_eco_be_order:slack:setup/func/SS: remove the row
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 325
   setup_slack_ns=0.014907 hold_slack_ns=0.007771 power_mw=78.603

2. Method
=========

Runs E1 to E4 copied the new cone of each changed register from the
resynthesized RTL and put it on spares. The new status, reason and tag
values then passed several spares after the release values, which arrive at
1,035 to 1,070 ps at the slow corner, and the registers kept only 84 to 193
ps. Run E5 leaves the release logic in place and mends it at one pin a
register, the usual rectification of a functional ECO.

* The RTL patch computes the rule's fault in a kept module per lane
  (``byte_enable_order``) and applies it in a second kept module
  (``byte_enable_merge``). The read-back bits of ``ID`` and ``CONTROL`` come
  from a kept module (``register_read_extension``), qualified by the read
  reply state and joined to the reply word as it is loaded. The outputs of
  ``byte_enable_order`` and ``register_read_extension`` are the change's
  signals.
* ``eco/derive_spares.py pins`` lists the input pins within eight gates of
  each changed register, and ``eco/pin_times.tcl`` gives each its latest
  arrival and the slack of the worst path through it on the 1.2 layout
  (4,609 pins).
* ``eco/derive_spares.py rectify`` looks for pins where a function of the
  pin's old net n and a signal s (n or s, n and not s, and their duals, or
  with a third net m of the last four gates) makes every register and
  output after the pin equal to the new synthesis on 131,072 random
  patterns. Pins are ranked by the number of registers they mend, once the
  estimated slack reaches 40 ps, and by that slack. The estimate takes the
  pin's slack and required time against a signal arrival of 950 ps and
  60 ps for the spare and its wires, 20 ps more where the layout has no
  complement of n. A patched inverter or buffer input lets the spare drive
  that gate's loads.
* The signal's cone is copied down to release nets of equal value, as in
  E4, and mapped onto the spare types. For the mapping alone each old net n
  arrives one gate before its pin's required time, so that the signal's cone
  sets the critical path and is mapped for depth.
* Placement, ties, the clocked flop, the scan stitch and the incremental
  route are those of E4.

.. table:: Rectifications of run E5

   ==========  ===============  ==============  ========  =====================================
   Lane        Pin              Function        Estimate  Registers mended
   ==========  ===============  ==============  ========  =====================================
   0           ``_059909_/A``   n and not s     +54 ps    status, reason bit 1, both tags
   0           ``_060065_/B2``  n or s          +135 ps   reason bit 0
   0           ``_060070_/B1``  n or s          +129 ps   reason bit 2
   1           ``_060341_/A``   n and not s     +41 ps    status, reason bit 1, both tags
   1           ``_060452_/A``   n or s          +128 ps   reason bit 2
   1           ``_060447_/A2``  n or (s and     +145 ps   reason bit 0
                                not m)
   2           ``_060668_/B``   n and not s     +42 ps    status, reason bit 1, both tags
   2           ``_060724_/A``   n and not s     +83 ps    reason bit 2
   2           ``_060719_/B2``  n or (s and m)  +136 ps   reason bit 0
   3           ``_060991_/A``   n and not s     +101 ps   status bit 0, malformed tag
   3           ``_061101_/C1``  n and not s     +41 ps    status bit 1, unsupported tag
   3           ``_060989_/A1``  n and not s     +93 ps    reason bit 1
   3           ``_061111_/D``   n or s          +47 ps    reason bit 2
   3           ``_061083_/B``   n and not s     -3 ps     reason bit 0
   4           ``_061313_/A``   n or s          +97 ps    status, reason bit 1, both tags
   4           ``_057808_/A``   n and not s     +93 ps    reason bit 2
   4           ``_057647_/A``   n and not s     -4 ps     reason bit 0
   registers   ``_077542_/B``   n and not s     +88 ps    ``cfg_rsp_data[2]``
   registers   ``_053223_/B``   n and not s     +87 ps    ``cfg_rsp_data[1]``
   ==========  ===============  ==============  ========  =====================================

Status bit 0 and the tags share a pin of the malformed OR of each lane, so
one spare mends five registers there. The edited netlist matched the new
synthesis at all 15,993 compare points on two further passes of 16,384
patterns, and sign-off's equivalence checks prove it (Section 4).

3. Attempts within run E5
=========================

Each step below was a whole derivation and incremental route from the 1.2
database, timed by the router after extraction.

.. table:: Steps of run E5

   ====  ===========================================  ==========  ==========  ======
   Step  Derivation                                   WNS (ps)    TNS (ps)    Spares
   ====  ===========================================  ==========  ==========  ======
   E5a   lanes rectified, read-back cones copied      -34.6       -88.4       105
   E5b   read-back bits as signals                    -76.5       -87.7       121
   E5c   read-back bits qualified by the reply state  -36.2       -50.7       104
   E5    as E5c, signal cones mapped for depth        -5.2        -11.6       103
   ====  ===========================================  ==========  ==========  ======

E5a mended the 35 lane registers with 17 spares. The copied read-back cones
of ``cfg_rsp_data[1]`` and ``[2]`` missed by 34.6 ps through three AO22
spares in ``g33``, ``g28`` and ``g26``, and a tap loaded ``_053171_`` beyond
the slew limit. In E5b the bit of ``ID`` still found no pin, because a
status reply loads the same register, and its copied cone missed by 76.5 ps.
E5c qualified both bits by the reply state, so that every register was
mended, but the mapping ran lane 3's fault through nine spares. The
mapping's critical path was then the one from a late n, which no mapping
can shorten. E5 clips that arrival for the mapping only. Its remaining
router figures are those of the port budget of ``host_hdr_ready``, whose
reference register the change stage takes 17 ps late (*design review of
plan*, finding Q15). Timed one corner a session, every class passes
(Section 5).

4. Sign-off
===========

Sign-off run S21 timed the change with the locked limits of release 1.2.
The table gives its figures against those of release 1.2 (sign-off run 17)
and of run E4 (sign-off run 18).

.. table:: Sign-off figures of the change

   ==============================  ============  ============  ============
   Figure                          Release 1.2   Run E4        Run E5
   ==============================  ============  ============  ============
   Setup slack, func, slow         +15.0 ps      -271.4 ps     +14.9 ps
   Setup slack, func, typical      n/a           +100.0 ps     +113.5 ps
   Hold slack, fast                +7.7 ps       +8.0 ps       +7.8 ps
   Pins over the slew limit        0             15            0
   Cells added, removed, moved,    n/a           0             0
   resized
   Nets rerouted                   n/a           582           325
   Spares used                     0             178           105
   Total power, typical            78.595 mW     78.610 mW     78.603 mW
   Static drop, VDD                1.16%         1.16%         1.16%
   Wire length                     696,329 um    706,077 um    699,420 um
   Line and branch coverage        n/a           99.9%, 99.2%  99.9%, 99.2%
   Mutants caught                  n/a           100%, 100%    100%, 100%
   ==============================  ============  ============  ============

The worst setup path of the whole layout at the slow corner is that of
release 1.2. The spares used are the 103 of the edit list and the two
``test_mode`` buffers of the same stage (*acanthus-tlp integration*,
Section 12.2). The bound on rerouted nets is the 325 of this run and a
quarter more.

5. Before and after
===================

The changed registers were timed on both layouts (``make eco-endpoints``,
one session of the router, parasitics extracted). The table gives the
least slack of each lane and of the registers.

.. table:: Least slack of the changed registers (ps)

   ====================  ============  ============  ============  ============
   Registers             Setup, 1.2    Setup, E5     Hold, 1.2     Hold, E5
   ====================  ============  ============  ============  ============
   Lane 0                +109.4        +90.4         +55.4         +55.2
   Lane 1                +95.4         +82.8         +53.7         +53.8
   Lane 2                +120.4        +64.5         +56.8         +56.6
   Lane 3                +84.4         +37.3         +57.6         +58.1
   Lane 4                +91.8         +69.7         +55.9         +56.3
   Read-back             +150.4        +150.7        +33.3         +33.1
   ====================  ============  ============  ============  ============

The least setup slack of the change is that of lane 3's
``tag_unsupported``, where the new gate follows the 4 KB crossing adder.

.. code-block:: text

   1004.72 ^ _060988_/Y (AO221x1_ASAP7_75t_SL)
   1027.63 v _061106_/Y (INVx1_ASAP7_75t_L)
   1054.16 ^ spare_lane3_nor2_2/Y (NOR2x1_ASAP7_75t_R)
   1117.22 ^ _061101_/Y (OA331x1_ASAP7_75t_L)
   1146.58 ^ g_lane[3].u_rule.tag_unsupported$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     37.27   slack (MET)

By path class (``make path-classes``, setup at the slow corner and hold at
the fast corner, one session a corner), no class loses more than 6.2 ps of
setup, and none loses hold.

.. table:: Worst slack by path class, run 21 and run E5 (ps)

   ========================  ===========  ===========  ===========  ===========
   Class                     Setup, 1.2   Setup, 1.3   Hold, 1.2    Hold, 1.3
   ========================  ===========  ===========  ===========  ===========
   West inputs               +213.6       +214.7       +10.0        +10.1
   West output               +109.7       +103.6       +78.5        +88.9
   East inputs               +11.0        +12.1        +14.6        +14.6
   East outputs              +45.9        +47.1        +44.2        +44.1
   North streams             +101.3       +95.1        +20.1        +20.1
   Register to register      +40.5        +37.3        +10.2        +10.2
   Register-file write       +51.8        +51.2        +17.3        +17.3
   Register-file read        +11.0        +12.1        +10.2        +10.2
   Scan shift                +4,694.7     +4,694.7     +10.2        +10.2
   ========================  ===========  ===========  ===========  ===========

6. Clean sign-off and release
=============================

``make signoff`` ran from a clean checkout of commit 153194c with an empty
build folder and an empty home folder. It rebuilt release 1.2 with the GDS
of run 21 byte for byte (SHA-256 10357d89...), and sign-off run S22 ended
in SIGNOFF PASS with every own check of release 1.2 passing. Before its
release 1.3 part began, the clone took commits 6711278 and 20c6cd9, which
record S21's figures, remove the pending rows that run E5 closed and set
the bound on rerouted nets. The release 1.3 part then derived the same edit
list, with a final DEF equal to the working tree's (MD5 3d39e395...) and
the GDS with SHA-256 9b7a6498..., and sign-off run S23 ended in SIGNOFF
PASS. Every own check of release 1.3 passed except the equivalence
checker's proof, so ``make signoff`` exited with an error.

.. code-block:: text

   SIGNOFF PASS acanthus_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acanthus_tlp_eco_be_order: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

``make eco-release`` ran once in the working tree. Sign-off run S24 under
``--release`` ended in SIGNOFF PASS with nothing open and the figures of
S21. Its own checks then stopped at the same proof, so the target ended
with an error before the hand-off set, which ``make eco-handoff-checks``
built after it (hand-off run 6, record ``handoff06.rst``).

The own checks of release 1.3 gave the same results in both builds. The
scan shift simulation passed on all 16 chains of the final netlist and the
four-state reset check passed. The flop of ``CONTROL`` bit 2
(``spare_g26_sdfh_2``) takes ``clknet_leaf_93_clk``, a free-running leaf
27.4 um from its buffer, and joins chain 10 23.1 um after its neighbour, so
chains 0 and 10 hold 730 flops and the others 729. Hops within one clock
leaf are 11,088 of 11,651. The keep-out holds no cell and no M1 to M4
wire, the drop at the monitor's pins is 0.41%, SLVT cells are 10.5%, the
hold cells number 814 (102 at scan inputs), and the floorplan checks pass.
``make eco-masks`` lists M1 to M7 and V1 to V6 and nothing else, and failed
as it must on a copy of the GDS with one cell moved.

The equivalence checker's proof of the final netlist against the patched
RTL ended without an answer, with 405 registers of
the reference left without a partner, both with the change's synthesis
stages as hints and with those of release 1.2. It stood open in
``signoff/pending`` until the cause was found (Section 7). Sign-off's equiv and rtl checks prove the same netlist
against the resynthesized patched RTL and against the patched RTL (16 of
39,250 points of the latter on random runs, as in release 1.2).

7. The equivalence proof
========================

The proof's report held a line that the runs above had not read: with the
change's synthesis stages as hints, the hints' ladder decided every compare
point but 36, the tag, reason and status registers of the lanes, and the
search without them then found no relation for 405 registers. The register
map of those stages (``ladder.txt``) names every register of the patched
RTL by its instance in the change's synthesis. The final netlist keeps
release 1.2's name for every register but one: the flop of ``CONTROL`` bit
2 is the spare ``spare_g26_sdfh_2``, a name that the map cannot know, so
the register on which the 36 points rest had no partner. The two register
maps (release 1.2's stages and the change's) give every register bit of
release 1.2 the same fate (11,669 kept, 335 removed), and the change's map
has one line more, that of bit 2.

``tools/eco_hints.py`` now copies the change's stages and points the map
line of each register that the derivation added (``patch.json``) at its
spare; ``make eco-own`` gives that folder to the proof. The equivalence
checker believes nothing in a hint, so a wrong line could only leave the
proof undecided. In the working tree the proof then passed in about three
minutes (exit 0), in mode ``replace`` with registers free, ``scan_en`` and
``test_mode`` held at 0, the 21 boxes compared at their pins.

``make eco-equiv-case`` swaps the first spare that the change uses as a
NAND2 (``spare_g27_nand2_1``, lane 0) for a NOR2 in a copy of the final
netlist. The proof then ends with no answer (exit 2) rather than with a
difference, and names as undecided exactly the seven changed points of lane
0 (``hdr_data[187:191]``, ``tag_malformed`` and ``tag_unsupported``). The
case takes exit 1, or exit 2 with undecided points named, as the proof
failing, and anything else, exit 0 above all, as the case not met.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
   equiv-case: no proof on the broken copy (exit 2); undecided points: _23679_[187]@1, _23679_[188]@1,
     _23679_[189]@1, _23679_[190]@1, _23679_[191]@1, _23680_[0]@1, _23681_[0]@1
   eco-equiv-case: the proof of the change failed on the swapped spare

8. Clean sign-off of commit 4a9abf9 and release
===============================================

``make signoff`` ran once in a clean clone of commit 4a9abf9, with an empty
build folder and an empty home folder, and nothing was pulled into it. It
took 134 minutes at four flow threads and ended with exit 0. It rebuilt
release 1.2 with the GDS of run 21 byte for byte (SHA-256 10357d89...),
sign-off run S25 ended in SIGNOFF PASS, and every own check of release 1.2
passed, its proof included. It then made release 1.3 with the final DEF and
GDS of run E5 byte for byte (MD5 3d39e395..., SHA-256 9b7a6498...), sign-off
run S26 ended in SIGNOFF PASS with the figures of S21, and every own check
of release 1.3 passed, the proof and its broken case included.

.. code-block:: text

   SIGNOFF PASS acanthus_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acanthus_tlp_eco_be_order: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       12 of 12 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       18 of 18 items passed
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
   eco-equiv-case: the proof of the change failed on the swapped spare

In the same clone ``make eco-release`` then ran once as one target. Sign-off
run S27 under ``--release`` ended in SIGNOFF PASS with nothing open and the
figures of S26 (setup +14.9 ps at SS, hold +7.8 ps at FF, 78.603 mW, drop
1.16%, nets rerouted 325, cells added, removed, moved and resized 0 each).

Sign-off run S28 ran beside it in the same clone with ``--record`` (six
cores, its own output folder) and ended in SIGNOFF PASS (29 passed, record
not applicable while it is written). The figures it wrote equal those in
``runs/signoff.csv``, which did not change.
