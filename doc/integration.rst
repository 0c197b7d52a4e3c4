.. ---------------------------------------------------------------------------
.. integration.rst  Datasheet of the block for chip integration
.. ---------------------------------------------------------------------------

==========================
acanthus-tlp integration
==========================

1. Block
========

acanthus_tlp is a hard block of 125.334 by 188.001 um (23,562.9 um2), whose
west and east edges are exactly 1.5 times its north and south edges. It uses
M1 to M7, and nothing of the block lies above M7, so the chip may cross it on
M8 and M9 only. Its supply pins are the M7 straps. The figures in this
document come from run 17 and sign-off run 7 of commit 8117489 (release
1.0) unless a table or section says otherwise. Section 11 gives what
release 1.2 changes and its figures.

2. Hand-off views
=================

``make handoff`` writes the views below to ``build/handoff``, with a
checksum list (``acanthus_tlp.sha256``) and a notes file (``README.txt``).
They are generated from the routed database and are not kept in the
repository. The register files have a typical timing view only, which every
corner uses under a 10% derate, so every figure that involves them (timing
through them, their power and drop) is an estimate.

.. table:: Hand-off views

   ==============================  =======  ==========================================  ===============================
   File                            Corner   Content                                     Made by
   ==============================  =======  ==========================================  ===============================
   acanthus_tlp.gds                all      layout, register files and monitor left     finish stage, GDS merge
                                            as empty reference cells
   acanthus_tlp.lef                all      abstract: die size, signal pins, M7         script over the routed database
                                            straps as VDD and VSS pins, M1 to M7
                                            obstructed apart from the pins
   acanthus_tlp_{ss,tt,ff}.lib     each     timing model, one session a corner          timing model writer, from the
                                                                                        corner's SDC without drivers
   acanthus_tlp.v, .pg.v           all      netlist without and with supply pins        routed database
   acanthus_tlp_{ss,tt,ff}.spef    each     parasitics                                  extraction of the routed block
   acanthus_tlp_func_{ss,tt,ff}    each     stand-alone SDCs, port delays as plain      committed SDCs and the
   .sdc, acanthus_tlp_shift_*.sdc           numbers against the clock port              corner's clock arrivals
   thermal_process_monitor.*       each     monitor LEF, Liberty (ss, tt, ff) and       copied from the project's
                                            Verilog model                               views
   ==============================  =======  ==========================================  ===============================

The GDS keeps ``fakeregfile_64x64`` (12 placed), ``fakeregfile_128x64``
(8 placed) and ``thermal_process_monitor`` (1 placed) as empty cells, which
the chip replaces with their layouts when it merges its GDS.

The timing models and SDCs were compared once with flat routed timing, and
the abstract and netlists with the block (the hand-off record in the run
records). The reset ports' bound of one cycle from the clock edge holds only
in flat timing, because the model can express it only as a recovery check
that counts the clock tree. The model leaves out the exceptions between
``clk`` and ``mon_clk``, which end inside the block.

3. Pins
=======

The pins of each edge are spread over the core length in the order below, on
the tracks of the layers given.

.. table:: Pin edges

   ======  ========  ===========================================================
   Edge    Layers    Ports
   ======  ========  ===========================================================
   West    M4        ``dl_*`` ordered by DW from south to north, with ``clk``
                     and ``rst_n`` at mid-height
   East    M4, M6    ``host_*``, grouped by header output lane
   North   M5        ``cfg_*``
   South   M5        ``mon_clk``, ``mon_rst_n``, ``scan_*``, ``test_mode``
   ======  ========  ===========================================================

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output
with a 4 fF load. The budgets below count from the mean clock arrival at the
block's registers, so that a neighbour built to the same convention meets
them. The stand-alone SDCs give them as delays against the clock port at
each corner.

.. table:: Port budgets

   =======================  ==========  ==========  ================================
   Ports                    Input max   Output max  Neighbour
   =======================  ==========  ==========  ================================
   ``dl_*``                 400 ps      400 ps      data link layer, abutting west
   ``host_*``               550 ps      550 ps      host interface, east
   ``cfg_*``                500 ps      500 ps      configuration unit, north
   =======================  ==========  ==========  ================================

Every input has a minimum delay of 0 against the mean arrival. A chip wire
longer than the neighbour's own budget allows needs its own repeater.

4. Clocks
=========

``clk`` (1.1 GHz, 0.909 ns, from release 1.4) enters at the west edge at mid-height and ``mon_clk``
(100 MHz) at the south edge below the monitor. The two are asynchronous in
functional mode. In shift mode both are driven at 100 MHz from one tester
source and are timed as one synchronous pair. The table gives the insertion
delay of each tree at its registers (the mean of early and late arrival) and
the spread between its earliest and latest register.

.. table:: Clock trees, run 17 (ECO stage, router's extraction)

   =========  =======  ================  ==============  =================
   Clock      Corner   Insertion (ps)    Spread (ps)     Registers
   =========  =======  ================  ==============  =================
   clk        slow     245.7             35.0            11,625
   clk        typical  181.8             29.3            11,625
   clk        fast     146.4             29.6            11,625
   mon_clk    slow     128.9             0.8             43
   mon_clk    typical  100.8             1.6             43
   mon_clk    fast     84.8              2.6             43
   =========  =======  ================  ==============  =================

The table gives the trees of release 1.0 (run 17). The data store's read
clocks are balanced with the registers. The register files' write clocks have
a branch of their own from the clock port. In release 1.0 they arrived 38 to
42 ps ahead of the registers' mean at the fast corner (65 to 68 ps at the
slow corner), which covered the register files' hold without delay cells.

In release 1.4 the write clocks arrive 25.0 to 28.9 ps ahead at the fast
corner and 43.3 to 46.3 ps at the slow corner (run 31), short of the 40 ps
that the specification (Section 7.1) asks at the fast corner, so 116 delay
cells pad register-file write pins for hold (run 32, sign-off run S32). The header store's read clocks also have
a branch of their own, 18.3 ps after the mean at the fast corner and 37.0 ps
after it at the slow corner (run 31). The registers that ``host_hdr_ready``
reaches in the cycle with little slack (the header store's output lane
registers, through their lane clock gates, and its read-side counters) are
clocked 20.1 to 33.7 ps after the mean at the slow corner and 8.8 to 21.4 ps
at the fast corner, through delay buffers of their own (run 32). These
output lane registers set the skew of the registers on port paths, which lie
within 43.8 ps of their clock's mean at the slow corner and 27.3 ps at the
fast corner (sign-off run S33), against the 45.5 ps that the port budgets
allow at 0.909 ns. A chip-level timing run
must therefore read the block flat or through its timing model, never with
ideal clocks at the register files.

5. Resets
=========

Each reset is asserted asynchronously and released inside the block by a
two-flop synchronizer, two edges of its clock after the reset rises. The
interface specification (Section 5) gives the full behaviour, and the
neighbours' duties are summarized below.

.. table:: Neighbours after a reset

   ==================  ============================================================
   Reset               What the neighbours must do
   ==================  ============================================================
   ``rst_n``           The host drops every header, pointer and row that it holds.
                       The data link layer drops the interrupted TLP and starts its
                       first beat with a new TLP at DW 0. The configuration unit
                       drops an interrupted command and reply and starts with a
                       command word. Every ready and valid output is 0 from the
                       assertion until two ``clk`` edges after the release.
   ``mon_rst_n``       Nothing. The core keeps traffic running, sends the monitor
                       its control word again and marks the code not valid until
                       a new code arrives.
   ==================  ============================================================

6. Supply
=========

The block's supply pins are its vertical M7 straps, 0.544 um wide, VDD and
VSS alternating every 5.4 um (22 of each). The chip's M8 grid is expected to
run horizontal straps across them, one VDD and one VSS strap every 21.6 um,
with VDD centred 10.8 um above the die's south edge and VSS 21.6 um above
it, and to drop vias at every crossing with a strap of its own net.
Sign-off feeds the block at exactly those crossings. A different chip pitch
changes the block's drop, so it needs a new sign-off run with the feed points
of ``signoff/acanthus_tlp.power.toml`` written again by
``scripts/power_sources.py``.

The static drop of release 1.4 from those feed points is 1.11% on VDD and
1.45% on VSS (sign-off run S33), and 0.41% at the monitor's supply pins
(sign-off run S32), with the register files at 2.2 and 3.3 mW for 1.1 GHz.
The chip's grid above the feed points adds its own drop, which has not been
measured, so the chip's share is what the block leaves of the limits: 1.39%
on VDD, 1.05% on VSS and 0.59% at the monitor.

7. Monitor
==========

The monitor sits at 40% of the die width from the west edge and at half the
height (centre 50.112, 94.000 um), inside a keep-out of 5 um on every side
(39.112 to 61.112 um in x). The keep-out holds no cell and no wire on M1 to
M4, and the chip must route nothing over it on M1 to M4 either. The chip's
own wiring stays on M8 and M9 above the block and never reaches it. The
monitor draws 0.8 mW through its M6 supply pins, which drop onto one VDD and
VSS pair of M7 straps centred on it.

8. Test
=======

Scan uses 16 chains from ``scan_in[k]`` to ``scan_out[k]``, fifteen of 729
flops and one of 730, shifted at 100 MHz with ``scan_en`` and ``test_mode``
at 1. The 41 monitor domain flops end chain 15 behind a lockup latch. The
four reset synchronizer flops and the spare flops are not on a chain. In
functional mode each ``scan_out`` is gated by ``scan_en`` and held at 0.

From release 1.2 on, the chains are stitched again after the clock tree, so
that a chain runs through whole clock leaves (11,087 of 11,650 hops lie
within one leaf). The order therefore follows the layout, and the hand-off
set gives it for the tester in ``acanthus_tlp_scan_order.txt``: one line a
flop with its chain, its position from ``scan_in`` and the polarity of its
bit at load and at unload, since every scan flop has QN only.

9. Spare cells
==============

Release 1.2 carries 40 groups of spare cells, so that a later functional
change can be made in the metal layers alone. Of these, 35 stand on a grid
of five columns and seven rows over the standard-cell area, and five stand
at the class decode of the five lanes, where the release 1.1 change landed.
Every placed cell lies within 15 um of a group's centre in x and in y.
*acanthus-tlp floorplan*, Section 9, derives the grid.

9.1 Groups
----------

The names of the groups and their cells follow the pattern below.

.. table:: Spare names

   ==================  ====================================  =========================================
   Object              Name                                  Example
   ==================  ====================================  =========================================
   Grid group          ``g00`` to ``g34``                    ``g07``, fourth column of the second row
   Lane group          ``lane0`` to ``lane4``                ``lane3``, class decode of lane 3
   Spare cell          ``spare_<group>_<cell>_<n>``          ``spare_g07_nand2_1``
   Tie cell            ``spare_<group>_tiehi_<n>``,          ``spare_lane3_tielo_2``
                       ``spare_<group>_tielo_<n>``
   Tie net             ``spare_<group>_high_<n>``,           ``spare_g07_high_1``
                       ``spare_<group>_low_<n>``
   ==================  ====================================  =========================================

Grid group ``g``\ *k* is centred on column *k* mod 5 and row *k* / 5, at
6.696 + 28.296 (*k* mod 5) um in x and 12.960 + 27.000 (*k* / 5, rounded
down) um in y, so ``g00`` stands at the south-west corner and ``g34`` at the
north-east corner. Each lane group is centred on the median of its lane's
class decode, and the five lie close together in the lane band north of the
keep-out. Global placement writes every group's grid point or median and its
centre to ``spare_groups.txt`` in the flow folder. The lane groups are
centred as follows at global placement (run 21). Detailed placement moves a
group's cells by less than 5 um.

.. table:: Lane group centres

   ========  ====================
   Group     Centre (um)
   ========  ====================
   lane0     50.30, 156.60
   lane1     48.09, 154.71
   lane2     45.50, 152.01
   lane3     49.49, 151.47
   lane4     43.28, 152.55
   ========  ====================

Every group holds the cells below, all of them RVT to keep their leakage low.
The kit has no multiplexer cell. AO22 is the nearest that the synthesized
netlist uses, and with one of the group's inverters on the select it makes
a two-input multiplexer. The flops are SDFHx1, the scan flop type, drive and
Vt that the design uses most (11,446 of the 11,665 flops of synthesis are
DFFHQNx1 in RVT, whose scan twin it is).

.. table:: Cells of a group

   ======  =======================  =====  ================  ==========================================
   Cell    Master                   Count  Inputs tied high  Use
   ======  =======================  =====  ================  ==========================================
   inv     INVx1_ASAP7_75t_R        2      A                 inversion, select of the multiplexer
   buf     BUFx2_ASAP7_75t_R        2      none              repeater on a long new wire
   nand2   NAND2x1_ASAP7_75t_R      2      none
   nor2    NOR2x1_ASAP7_75t_R       2      A, B
   aoi22   AOI22x1_ASAP7_75t_R      1      all
   oai22   OAI22x1_ASAP7_75t_R      1      all
   xor2    XOR2x2_ASAP7_75t_R       1      A, B
   ao22    AO22x1_ASAP7_75t_R       1      all               multiplexer, A1 the select and B1 its
                                                             inverse, A2 and B2 the data
   sdfh    SDFHx1_ASAP7_75t_R       2      CLK, D            new register (SE and SI low)
   tiehi   TIEHIx1_ASAP7_75t_R      3                        8 inputs each
   tielo   TIELOx1_ASAP7_75t_R      2                        5 inputs each
   ======  =======================  =====  ================  ==========================================

Each input is held at the level of least leakage at the typical corner,
except SE and SI, which are low so that a spare flop takes D. The group
then leaks about 1.45 nW, a fifth less than with every input low. The
outputs are open. With its clock pin tied, a spare flop is no clock sink and
belongs to no scan chain.

The spare gates, the tie cells and their nets are dont_touch from the moment
they are created, and the spare flops from the clock tree stage on, once the
trees are built, because the tree builder stops on a flop under dont_touch.
Repair therefore never resizes or removes a spare. It reports the tie cells
as holding too many pins and leaves them as they are.

The table gives the groups as measured on the layout after detailed
placement and on the final layout of run 21. The placed cells leave out
taps, fill and decaps (56,476 and 58,234 cells).

.. table:: Spare groups

   ===========================================  ==============  ==============
   Item                                         Placed layout   Final layout
   ===========================================  ==============  ==============
   Groups                                       40              40
   Cells in a group, 14 spares and 5 ties       19              19
   Area a group                                 2.114 um2       2.114 um2
   Spare cells                                  760             760
   Share of the placed cells                    1.35%           1.31%
   Area of the spare cells                      84.56 um2       84.56 um2
   ===========================================  ==============  ==============

9.2 Metal-only changes
----------------------

A change keeps every cell and its place, fill and ties included, and alters
only the wiring on M1 to M7 and the vias between them. Release 1.3 was made
this way (Section 12), and its stages are the steps below. Their scripts
(``eco/``, with its make include, sign-off configuration and proof hints)
stand at commit 941d32d, which rebuilds releases 1.2 and 1.3. The mainline
holds the function of release 1.3 in its sources and keeps only the scripts
that make its own runs, so a metal-only change of release 1.4 starts from
that commit's ``eco/`` folder, pointed at the routed database of release
1.4. Release 1.4 carries the same 40 spare groups (Section 9.1).

* The RTL change is a patch that make applies to a copy of the release
  sources. The new function sits in modules that synthesis keeps whole
  (``keep_hierarchy``): one computes the new condition (the change's
  signal), and another applies it, so that the resynthesized netlist has the
  signal as a net of its own.
* The changed registers are found by simulating the release netlist and the
  new synthesis from the same random register values, and the list must
  equal the one committed with the change.
* The input pins within eight gates of each changed register are timed on
  the release layout (latest arrival and slack of the worst path through
  each). The derivation then mends each register at one such pin, where a
  function of the pin's old net and the signal, which one spare computes,
  makes every register after the pin equal to the new synthesis. Pins with
  more slack come first, and a pin that mends several registers (the
  malformed OR of a lane) is preferred once its estimated slack reaches
  40 ps. A register that no pin mends takes a copy of its new cone.
* The signal's cone is copied down to release nets with the same value or
  its complement and mapped by synthesis onto the spare types, timed at the
  arrival and required times that the release layout gives, so that it is
  mapped for depth.
* Each gate takes a free spare of any type that computes its function with
  tie levels on the pins it does not need (a NAND2 on an AOI22 with B1 and
  B2 low, an inverter on an XOR2 with B high). The most critical gates choose
  first, and gates then move and swap while an estimate of the slack
  improves. A simulation of the edited netlist against the new synthesis
  checks the edits, and sign-off's equivalence checks prove them.
* A used spare leaves its tie nets, and a pin that the function needs at a
  constant goes to a tie net of the nearest group. Tie cells left with fewer
  loads, or none, stay in place.
* A spare flop takes a free-running leaf of the ``clk`` tree (a gated leaf
  would drop writes and resets), ``scan_en`` from a neighbour, and a place in
  a chain of the shortest length, so that the chains stay within one flop of
  each other. The tester's order is written again.
* The nets whose pins changed lose their wires and are routed again
  incrementally. The frozen check of sign-off then shows that no cell was
  added, removed, moved or resized, and ``make eco-masks`` lists the GDS
  layers that differ from the release.
* The equivalence proof of the final netlist against the patched RTL takes
  the patched RTL's synthesis stages as hints. Every register keeps its
  release name except a flop that the change adds, which is a spare of
  another name, so the line of each added register in the stages' register
  map is pointed at its spare (``make eco-own``). Without that, 405
  registers of the reference found no partner and the proof of release 1.3
  ended without an answer. The proof must also fail on a copy of the final
  netlist with one of the change's spares swapped (``make eco-equiv-case``).

The spare check of Section 9.1 counts every used spare as a fault, so it is
run on the release layout only. A group holds ten logic cells, and only one
of each AND-OR type. Copying whole cones, as the first attempts at release
1.3 did, needed 176 spares and put the gates after the late release values
30 to 50 um from their registers, which cost up to 271 ps at the slow corner
(record ``eco01.rst``). Mending the release logic at one pin a register
took 103 spares and met timing (record ``eco02.rst``).

9.3 Spares used by release 1.3
------------------------------

The change took 103 spares for its logic and register, and two buffers for
the constant ``test_mode`` inputs of Section 12.2. The table lists the
groups that it used, with the spares of each type taken, as
``scripts/spare_table.py`` counts them on the final layout (a spare is used
when its output drives a net).

.. table:: Spares used by release 1.3

   ========  ===  ===  =====  ====  =====  =====  ====  ====  ====  =====  ====
   Group     INV  BUF  NAND2  NOR2  AOI22  OAI22  XOR2  AO22  SDFH  Used   Left
   ========  ===  ===  =====  ====  =====  =====  ====  ====  ====  =====  ====
   g01       0    1    0      0     0      0      0     0     0     1      13
   g21       0    1    2      0     0      1      0     0     0     4      10
   g22       0    0    0      0     1      1      0     0     0     2      12
   g25       0    0    2      1     1      1      0     0     0     5      9
   g26       2    0    2      2     1      1      0     1     1     10     4
   g27       2    0    2      2     1      1      1     1     0     10     4
   g30       0    0    2      1     0      0      0     0     0     3      11
   g31       2    0    2      2     1      1      0     1     0     9      5
   g32       1    0    2      2     1      1      1     1     0     9      5
   g33       0    0    0      0     1      0      0     0     0     1      13
   lane0     2    0    2      2     1      1      1     1     0     10     4
   lane1     2    0    2      2     1      1      1     1     0     10     4
   lane2     2    0    2      2     1      1      1     1     0     10     4
   lane3     2    1    2      2     1      1      1     1     0     11     3
   lane4     2    0    2      2     1      1      1     1     0     10     4
   Total     17   3    24     20    12     12     7     9     1     105    455
   ========  ===  ===  =====  ====  =====  =====  ====  ====  ====  =====  ====

Of the 560 spares, 455 are left: 63 INV, 77 BUF, 56 NAND2, 60 NOR2, 28
AOI22, 28 OAI22, 33 XOR2, 31 AO22 and 79 SDFH. The 25 groups not listed
(``g00``, ``g02`` to ``g20``, ``g23``, ``g24``, ``g28``, ``g29`` and
``g34``) are untouched. The five lane groups have only their
two buffers and two flops left, less one buffer in ``lane3``.

10. Release 1.1
===============

Release 1.1 adds ``CONTROL`` bit 1 (DMWr enable, reset 0) and reads
``ID`` 0x41430101, as the interface specification gives. With the bit at 0
the block tags every TLP as release 1.0 does. Note that 1.0 ignored writes to
bit 1, so software that writes ``CONTROL`` with ones it did not mean now
enables DMWr.

The layout is release 1.0's with a change on all layers, because 1.0 has no
spare cells: 96 cells are added to the base layers (one scan flop and 95
gates) and 20 gates are removed, and 309 nets are routed again on M2 to M7.
No cell of 1.0 is moved or resized, and the die, the pins, their order, the
supply straps and the clock tree are those of 1.0, apart from the new flop
on a leaf of the tree (run 18, sign-off runs 9 to 11). The views of the two
releases differ as the table below gives (hand-off record 2).

.. table:: Views of release 1.1 against release 1.0

   ==============================  ================================================================
   View                            Release 1.1
   ==============================  ================================================================
   acanthus_tlp.lef                equal: size, 1,959 pins with their shapes, obstructions
   acanthus_tlp.v, .pg.v           new netlist, equal ports
   acanthus_tlp.gds                new: base layers and M1 to M7 change where the change lies
   acanthus_tlp_{ss,tt,ff}.lib     new: the minimum period of ``clk`` at the slow corner is 26.4 ps
                                   longer (the change lies on the worst register path), the
                                   clock-to-output of ``cfg_rsp_data[1]`` and ``[0]`` 9.1 and
                                   7.1 ps later, every other arc within 3.3 ps
   acanthus_tlp_{ss,tt,ff}.spef    new
   stand-alone SDCs                every port delay within 2.1 ps of 1.0, from a new reference
                                   register
   monitor views                   equal
   ==============================  ================================================================

Scan then holds 730 flops in chain 7 and 729 in the other chains.
At commit 69f0477, ``make eco-handoff`` writes the 1.1 set to
``build/handoff-1.1`` beside the 1.0 set.

11. Release 1.2
===============

Release 1.2 keeps the function, the registers and the ``ID`` of release 1.1
(0x41430101) on a new layout of the same outline, pins and macro places. It
adds the spare groups of section 9 and scan chains ordered by clock leaf, and
needs 814 hold cells where 1.1 needed 5,097 (run 21, sign-off run 13). The
abstract, the pins and their shapes and the netlist ports equal those of
release 1.1, so a chip's floorplan and its routing to the block stay. Every
other view is new (hand-off record 3).

.. table:: What a chip that took release 1.1 must redo

   ==============================  ================================================================
   View or step                    Release 1.2
   ==============================  ================================================================
   Floorplan, pin access, power    nothing: abstract, pins and M7 straps equal those of 1.1
   Netlist                         take the new netlists, whose ports are equal
   GDS                             take the new GDS: every layer changes
   Timing                          take the new models, SPEF and stand-alone SDCs, and time the
                                   chip again at every corner. Every arc moved. Output
                                   transitions fall at large loads, by up to 785 ps at 92 fF on
                                   ``host_hdr_data[177]``, whose port wire is now 0.3 fF where it
                                   was 30.3 fF, and the SDC port delays move by 1.5 to 8.7 ps
   Output arcs from reset          the slow-corner model is 4.6 to 5.6 ps optimistic on the
                                   valid and ready outputs, whose worst path starts at the core
                                   reset synchronizer (hand-off records 3 and 4), because the
                                   model's timer gives a constant test_mode input of a NAND2 on
                                   those paths a faster transition than sign-off's timer: leave
                                   6 ps on them
   Test                            load the new scan order; the chain ports and lengths are kept,
                                   the order of the flops is not
   Metal-only changes              possible from this release on, with the spares of section 9
   ==============================  ================================================================

The figures of release 1.2 against 1.1 are those below (sign-off runs 9
and 13).

.. table:: Release 1.2 against release 1.1

   ==============================  ==============  ==============
   Figure                          Release 1.1     Release 1.2
   ==============================  ==============  ==============
   Cell area                       9,315.6 um2     9,169.5 um2
   Total power, typical            78.63 mW        78.595 mW
   Setup slack, slow               +13.3 ps        +15.0 ps
   Hold slack, fast                +6.7 ps         +7.7 ps
   Hold cells                      5,097           814
   Spare cells                     0               760
   ==============================  ==============  ==============

12. Release 1.3
===============

Release 1.3 adds the byte-enable order rule (malformed reason 7, enabled by
``CONTROL`` bit 2, reset 0) and reads ``ID`` 0x41430103. It is a change of
the routed release 1.2 layout in the metal layers alone: every cell keeps its
master and place, and the new logic, the register of bit 2 and its clock and
scan connections use 105 of the 560 spares (Section 9.3). Its GDS differs from
that of release 1.2 on M1 to M7 and V1 to V6 only, which is the mask list of
the change (``make eco-masks``).

12.1 What a chip that took release 1.2 must redo
------------------------------------------------

.. table:: What a chip that took release 1.2 must redo

   ==============================  ================================================================
   View or step                    Release 1.3
   ==============================  ================================================================
   Floorplan, pin access, power    nothing: outline, pins, their shapes and the M8 and M9 grid
                                   are those of 1.2
   Masks                           M1 to M7 and V1 to V6; every base layer is kept
   Netlist                         take the new netlists, whose ports are equal
   Timing                          take the new models, SPEF and stand-alone SDCs. The block
                                   meets setup at every corner (+14.9 ps at the slow corner,
                                   record ``eco02.rst``). Against 1.2 the slow model's minimum
                                   period grows by 3.2 ps and other arcs by under 1 ps, and the
                                   port delays move by 0.9 ps (hand-off run 6)
   Output arcs from reset          no extra margin: the slow-corner model is within 2.0 ps of
                                   flat timing on the reset-gated valid and ready outputs
   Test                            load the new scan order: the flop of ``CONTROL`` bit 2 joined
                                   chain 10, which now holds 730 flops like chain 0
   Software                        bit 2 of ``CONTROL`` now reads back as written, and ``ID``
                                   reads 0x41430103
   ==============================  ================================================================

12.2 Constant ``test_mode`` inputs
----------------------------------

Two gates on the paths from the core reset synchronizer to the reset-gated
valid and ready outputs read ``test_mode`` through an inverter that sits far
from them. Sign-off's timer carried that wire's transition into the gate,
while the router's timer, which writes the timing model, did not, so the
slow-corner model of release 1.2 was 4.6 to 5.6 ps optimistic on eight
outputs (hand-off record 4). In release 1.3 a free spare buffer takes that
wire beside each gate (``spare_g21_buf_1`` for ``_049164_``, 24.6 um away,
the nearest free buffer, and ``spare_g01_buf_2`` for ``_054293_``), so the
gate's constant input is driven over a shorter wire. The slow-corner model
of release 1.3 is then 0.9 to 2.0 ps optimistic on those outputs, within
the 3 ps that the hand-off checks allow, and all 30 checks pass (hand-off
run 5). The nearest free buffer to ``_049164_`` stands 24.6 um away, and the
remaining difference between the timers comes from that wire.

13. Release 1.4
===============

Release 1.4 is the function of release 1.3 (``ID`` 0x41430103, ``CONTROL``
bits 0 to 2) laid out anew for ``clk`` at 0.909 ns (1.1 GHz) in the same
outline, pins, monitor place and macro places. The port budgets in ps, the
monitor clock, scan shift and every register's behaviour stay those of
release 1.3, so software and the chip's floorplan see no change. Every layer
of the GDS is new. The header store's output lanes have four clock gates each
and its read clocks a branch of their own (specification, Section 13.3),
and the registers behind ``host_hdr_ready`` are clocked about 25 ps after
the mean at the slow corner (Section 4).

.. table:: What a chip that took release 1.3 must redo

   ==============================  ================================================================
   View or step                    Release 1.4
   ==============================  ================================================================
   Floorplan, pin access           nothing: outline, pins, their shapes and the M7 straps are those
                                   of 1.3
   Power                           the chip's share of the static drop falls to 1.39% on VDD, 1.05%
                                   on VSS and 0.59% at the monitor's pins (Section 6), so check the
                                   chip's grid against those figures
   Clock                           ``clk`` may run at 1.1 GHz once the block is signed off at that
                                   period; the port budgets stay 400, 550 and 500 ps
   GDS                             take the new GDS: every layer changes
   Netlist                         take the new netlists, whose ports are equal
   Timing                          take the new models, SPEF and stand-alone SDCs, and time the
                                   chip again at every corner
   Test                            load the new scan order: the chains are stitched anew
   Software                        nothing
   Metal-only changes              start from the scripts of commit 941d32d (Section 9.2) on the
                                   routed database of release 1.4, which carries the same spare
                                   groups
   ==============================  ================================================================
