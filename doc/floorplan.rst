.. ---------------------------------------------------------------------------
.. floorplan.rst  Outline, macro columns, pins, power grid and scan
.. ---------------------------------------------------------------------------

=========
Floorplan
=========

1. Arrangement
==============

Data flows from the west pins to the east pins. The twenty register files stand
east of the monitor as two back-to-back column pairs, the data buffer pair
(two columns of four 128x64 macros) and, nearer the east edge, the header
store pair (two columns of six 64x64 macros). Every pin of a register file is
on its west edge on M4, so the west column of each pair is placed as drawn
(R0) and faces west, and the east column is mirrored (MY) and faces east. The
data pair thus faces the lane bands on one side and the channel between the
pairs on the other, and the header pair faces that channel and the output
strip along the east edge.

Bank *b* of the header store takes rows 1.5 *b* to 1.5 *b* + 1.5 of its pair,
counted from the south, so lane *b* writes the bank at its own height. Data
column *c* (DWs 2 *c* and 2 *c* + 1) stands in row *c* / 2 of its pair. Both
column pairs are centred on the core height. The monitor is centred at 40% of
the die width from the west edge and at half the height, inside a keep-out of
5 um on every side.

The scripts find every object by query, so the arrangement follows the RTL's
instance names. The figures below come from run 5 of the run records, the
first placement at LANES = 5, and from run 9, which moved the data pair off
the M5 tracks and buffered the ports.

2. Sizes
========

The macro sizes and the strips between them are listed below. A pin channel is
a band without rows in front of the pins of a column, and the strips hold
logic.

.. table:: Columns, channels and strips

   ===========================  ============  =====================================
   Item                         Size (um)     Source
   ===========================  ============  =====================================
   64x64 macro                  8.36 x 28     kit LEF
   128x64 macro                 8.36 x 33.6   kit LEF
   Header column pitch          28.080        585 M4 tracks, see below
   Data column pitch            33.6          700 M4 tracks, macros abut
   Header column height         168.48        six pitches
   Data column height           134.4         four pitches
   Pair width                   16.72         two columns back to back
   Pin channel                  2.16          40 sites, see below
   End halo                     1.08          four rows above and below a column
   Middle strip                 5.40          hold buffers of two facing columns
   East strip                   8.64          output registers
   Keep-out                     22 x 22       monitor of 12 um and 5 um around it
   ===========================  ============  =====================================

The macros of a column are stacked on whole M4 tracks of 0.048 um, so that
every pin lies on a track. Each macro's M4 obstruction covers its full height
and is wider than 25 nm, so the rules count it as wide metal, which needs
72 nm of space to other M4. A 64x64 macro is 28 um tall, and a pitch of 584
tracks (28.032 um) would leave only 32 nm, so the header pitch is 585 tracks
(28.08 um), which leaves 80 nm. A 128x64 macro is exactly 700 tracks
tall, so the data macros abut, and their obstructions touch without a gap
that the router's checker would mark.

The pin channel comes from pin access. A 64x64 macro has 208 signal pins and a
128x64 macro 210, every 0.096 um on M4, so every other M4 track ends in a pin.
Each pin leaves on its own M4 track and drops to M3 or M5 before the first
cell row. The 2.16 um channel holds 60 M3 and 45 M5 tracks, so the drops of one
macro can be staggered with about two pins to a vertical track, and the M4
stubs stay clear of the cells' own M1 and M2 pin access.

The pins of a register file reach 24 nm into the macro from its pin edge,
and no M5 track may run through them. Where one does, the router drops its
vias onto the pins at the macro's very edge, and the M4 ends of those vias
break spacing to the macro's M4 supply pins beside them (run 8 of the run
records left 484 markers there). Each pair therefore moves west by whole
sites from its nominal place until no M5 track (offset 0.012 um, pitch
0.048 um) crosses the pins of either column, which are at the west edge of
its first column and the east edge of its second.

The middle strip serves the data column that faces east and the header column
that faces west. It was sized for about five hold buffers at each of the
1,448 register-file inputs of those two columns (810 um2 at 0.058 um2 for
each BUFx2 and 52% utilization, or 4.8 um over the column height), so it is
5.4 um (100 sites). The write clocks now arrive ahead of the registers
(Section 7), so few of those buffers are needed: in run 17 the strip is 55.1%
used, and hold cells take 1.3% of it.

The east strip holds the 1,314 output flops (host_hdr_data, host_hdr_valid,
host_rd_data and the pointers) and their lane rotation. At 0.36 um2 for each
scan flop and 0.1 um2 of logic for each bit, 610 um2 at 52% is 6.7 um over the
height of the header column, so the strip is 8.64 um (160 sites) with room for
the output buffers.

3. Outline
==========

The outline is sized so that the synthesized cells, with every flop counted at
the area of its scan twin, fill 52% of the core area that the macro pairs with
their channels and end halos and the monitor keep-out leave free. The blocked
area of a pair is its width plus two pin channels times its column height plus
two end halos.

.. table:: Outline arithmetic, run 11

   ===========================================  ===============
   Item                                         Value
   ===========================================  ===============
   Cells after synthesis                        47,763
   Flops swapped to scan flops                  11,664
   Cell area with scan flops                    8,250.4 um2
   Free area at 52%                             15,866.2 um2
   Header pair, (16.72 + 4.32) x 170.64         3,590.3 um2
   Data pair, (16.72 + 4.32) x 136.56           2,873.2 um2
   Monitor keep-out, 22 x 22                    484.0 um2
   Core area needed                             22,813.7 um2
   ===========================================  ===============

With a core margin *m* of 1.08 um on every side and a die of *W* by 1.5 *W*,
the core area is (*W* - 2 *m*)(1.5 *W* - 2 *m*). Solving for the area above
and rounding the core width up to whole sites gives the die width. The die
height is then exactly 1.5 times the width, on the 1 nm grid, and the core
takes the even number of whole rows that fits inside it. The rounding goes
into the core and its margins, never into the die, so that the block fills a
slot of the chip that is exactly 1.5 times as high as it is wide.

The outline below was frozen with the RTL (Section 3.1). The core keeps its
690 rows (186.300 um). It starts three rows of the kit's M2 track pattern
(0.810 um) above the south edge, so that the rows stay on the M2 tracks, and
the remaining 0.891 um lies above it.

.. table:: Outline, run 11

   ===============================  ======================
   Item                             Value
   ===============================  ======================
   Die                              125.334 x 188.001 um
   Die area                         23,562.9 um2
   Height over width                1.5 exactly
   Core                             123.174 x 186.300 um
   Core margins                     1.080 west and east, 0.810 south, 0.891 north
   Core area                        22,947.3 um2
   Free area                        15,999.8 um2
   Utilization of the free area     51.6%
   Monitor centre                   50.112, 94.000 um
   Keep-out                         39.112 to 61.112 um in x
   Data pair, west edge             69.822 um (5 sites west of nominal)
   Header pair, west edge           96.606 um (nominal)
   Lane band east of the keep-out   6.55 um
   ===============================  ======================

Placement adds port and repair buffers, so the placed cells of run 9 (taps
and end caps left out) fill 55.4% of the free area.

The macros are placed from the east edge inwards, so the space between the
keep-out and the data pair's pin channel is what remains. It must not be
negative, and the floorplan script stops if it is.

3.1 Frozen outline
------------------

The outline is frozen with the RTL at 125.334 by 188.001 um, and the settings
hold it. The first frozen die (125.334 by 188.460 um, from run 10) had the
rounding to an even row count applied to the die height, which gave a ratio
of 1.5037 and overran a 1.5 slot by 0.459 um. The width and the 690 rows were
kept, and the height was set to exactly 1.5 times the width. The floorplan
script stops if the frozen die is not exactly 1.5 high by wide, to the
database unit, and the floorplan check fails on such a die. It still derives
the outline from each synthesis and prints both, so a later change of the
cell area shows as a difference from the frozen die, which is then judged by
its utilization.

4. Pins
=======

The pins of each edge are spread evenly over the core length in the order
given below, each on a track of its layer.

.. table:: Pins by edge

   ======  ========  =============================================================
   Edge    Layers    Order
   ======  ========  =============================================================
   West    M4        dl_dw_valid[i] and dl_data of DW i, DW 0 to 7 from the south,
                     then dl_valid, clk, rst_n, dl_ready, then DW 8 to 15
   East    M4, M6    header lane 0, lane 1, the data buffer ports (host_hdr_ready,
                     host_rd_*, host_free_*, host_data_wr_ptr), lane 2, lane 3;
                     each lane is host_hdr_valid[j] and its 192 data bits
   North   M5        cfg_cmd_*, then cfg_rsp_*, from 10% to 55% of the width
   South   M5        scan_in[k] and scan_out[k] at the foot of chain k's stripe;
                     mon_clk, mon_rst_n, scan_en and test_mode with chain 15
                     below the monitor
   ======  ========  =============================================================

Signals route on M2 to M7. Nothing is routed above M7, which the chip's M8 and
M9 supply grid needs.

Every switching port meets a BUFx2 rather than logic. Placement puts them in
ahead of global placement, so the placer sees them. The scan stitch later
joins scan_in to the first flop of each chain and drives scan_out from its
gate, and the clock tree stage gives those 32 ports their buffers.

5. Power grid
=============

The standard cells take their supply from M1 and M2 rails along the rows. Rails
end where the rows end, at the pin channels, at the end halos and at the
keep-out, so no grid shape below M5 lies in the keep-out. Rows stop half a row
and four sites short of the keep-out, because the grid drops a rail that runs
within spacing of the keep-out's routing blockage and would leave the cells on
it unconnected.

.. table:: Supply straps

   =====  ===========  ===========  ==========  ==============================
   Layer  Width (um)   Pitch (um)   Direction   Joined to
   =====  ===========  ===========  ==========  ==============================
   M1     0.018        rows         horizontal  M2 rails
   M2     0.018        rows         horizontal  M5 straps
   M5     0.312        5.40         vertical    M6 straps
   M6     0.288        5.40         horizontal  M7 straps
   M7     0.544        5.40         vertical    block supply pins
   =====  ===========  ===========  ==========  ==============================

The M7 straps are the block's supply pins, which the chip's M8 straps feed.
One VDD and VSS pair of M7 straps is centred on the monitor, so that its M6
supply pins drop straight onto straps that the chip feeds. The M5 and M6
straps stop at the monitor's outline, so none runs past its M5 signal pins,
and the monitor's M6 supply pins take their M7 vias from the monitor's own
macro grid alone. If the core's M6 straps crossed the monitor, the core
grid's vias and the monitor grid's would stand 8 nm apart and break V6
spacing. Over each register file a macro grid adds M5 straps 0.216 um wide
every 2.16 um across its M4 supply pins and joins them to the M6 straps.

The register files draw most of the current, and the first grid (M7 every
10.8 um, M5 0.12 um wide, register file straps 0.12 um every 2.16 um) gave
a static drop of 3.2% in the first full sign-off run, against the bar of
2.5%. Its weak links were the M7 straps between the chip's M8 feed points,
the two V5 bar cuts where a 0.12 um M5 strap crosses M6, and the register
files' own M5 straps. Twice the M7 straps, each one fed where the chip's M8
crosses it, M5 straps of 0.312 um with five cuts at each crossing and twice
the register file straps brought an estimate of the drop to 46% of that of
the first grid, with the register file power of that run. The register
file straps went back to every 2.16 um (0.216 um wide) with the write-clock
branch of Section 7. At 1.08 um their vias to M6 left too few M6 tracks for
the wires that cross the header pair to its east-facing pins, and detailed
routing stopped with 873 violations there (run 12). The drop of the final
grid is given in the README. The M6 to M7 vias
use a cut pitch of 0.34 by 0.08 um, because the default array puts V6 cuts
34 nm apart where the rules ask for 45.

6. Scan
=======

The flops are swapped for the kit's scan flops once the floorplan stands. The
scan flops have QN only, like the flops that synthesis uses, so their pins map
one to one. After global placement the flops are stitched into 16 chains by
place, and after the clock tree again by clock leaf (section 6.1). The core is cut into 16 stripes west to east, each with as many flops as
its chain, and a chain runs north through the western half of its stripe and
back south through the eastern half, so it starts and ends near its pins on
the south edge. The chain lengths differ by one flop at most (729 flops each
in run 5).

Each chain leaves through an AND2 gate whose other input is scan_en, so
scan_out is 0 in functional mode, as the RTL ties it, and never unknown
there. A flop with a synchronous reset at the end of the chain was not used,
because its output would still change in functional mode and differ from
the RTL.

6.1 Restitch by clock leaf
--------------------------

Once the clock trees are built, the chains are stitched again so that each
hop runs between flops of one clock leaf. A hop between two leaves sees the
skew of the tree branches below their common node, and at the fast corner,
with 10 ps of hold uncertainty and the derates, most such hops needed a hold
cell (3,368 of them in release 1.1). The restitch walks both trees down to
their leaf nets, keeps each leaf's flops together (a leaf is split only where
its flops lie more than 10 um apart), and fills 16 stripes west to east with
whole leaves in the order of the scan_in pins. Where a stripe's edge falls
inside a leaf, that leaf is split, so at most 15 cuts land inside a leaf.
Each chain is then walked as a shortest path from its scan_in pin to its
scan_out pin over its leaves, where a step costs its distance plus 2 um for
every tree net between the two leaves, so that sibling leaves follow each
other. The flops of a leaf are visited by the same rule. Spare flops are
left out. In run 21, 11,087 of the 11,650 hops lie within one leaf and 563
cross leaves, and the hops are 21,805 um long in all, against 21,103 um by
place in release 1.1. The chain lengths and the scan pins stay, and the new
order goes to the tester with the hand-off set.

The 41 monitor domain flops follow at the end of chain 15 behind a lockup
latch (DLLx1, open while clk is low), nearest first. The restitch clocks the
latch from the leaf of the last core flop before it. No chain ends on the first
stage of a synchronizer. The four flops of the two reset synchronizers need an
asynchronous reset, which no scan flop of the kit has, so they stay out of
the chains.

.. table:: Flops outside the scan chains

   ====================================  ===================
   Instance                              Cell
   ====================================  ===================
   u_core_reset_sync.meta                DFFASRHQNx1
   u_core_reset_sync.stable              DFFASRHQNx1
   u_mon_reset_sync.meta                 DFFASRHQNx1
   u_mon_reset_sync.stable               DFFASRHQNx1
   ====================================  ===================

7. Register-file clocks
=======================

The register files have a typical view only, which asks 50 ps of hold at
every input, 55 ps under the 10% derate of single-view cells. A register
launches at the fast corner with about 40 ps of clock-to-output, so a write
input fed from a nearby flop misses hold when the register file is clocked
with the registers. The write clocks are therefore built to arrive a fixed
offset ahead of the registers' mean arrival, and the read clocks stay on the
mean.

The offset was derived from the clock tree of run 11 before any timing repair,
with every register-file clock balanced onto the register tree, as the
first layout had it. The table
below gives the worst slack at each kind of register-file pin, setup at the
slow corner and hold at the fast corner.

.. table:: Register-file pins with balanced clocks, run 11 before repair

   ==========  =====  ==========  ==========  ============================
   Pins        Count  Setup (ps)  Hold (ps)   Clock
   ==========  =====  ==========  ==========  ============================
   wdata_in    1,280  +113.3      -21.1       wclk, 280 pins below 0 ps
   wmask_in    1,280  +161.9      +26.5       wclk
   waddr_in    128    +216.8      +1.1        wclk
   wen_in      20     +314.2      +42.8       wclk
   raddr_in    128    +2.1        -2.9        rclk
   ren_in      20     +18.7       +23.0       rclk
   rdata_out   1,280  +535.7      +166.1      rclk (launch)
   ==========  =====  ==========  ==========  ============================

A write clock that arrives *T* ahead of the registers gains *T* of hold at every
write input and loses *T* of setup. The clock tree is about 1.6 times slower
at the slow corner than at the fast one (mean arrival 251 against 155 ps), so
an offset of *T* at the fast corner is about 1.6 *T* at the slow corner.

* Hold: the worst write input needs 21 ps, and the ECO's 10 ps margin and 5 ps
  for routing come on top, so *T* must be at least 36 ps at the fast corner.
* Setup: the worst write input has 113 ps at the slow corner. Keeping 30 ps
  of it for routing leaves 83 ps, so *T* may be at most 52 ps at the fast
  corner.

The offset is set to 40 ps at the fast corner (about 64 ps at the slow
corner). The read clocks cannot move. The read address comes from
host_hdr_ready through the header store's pop logic and has 2 ps of setup
slack, so an earlier read clock would break it, and the read data's 166 ps of
hold would only allow one. A write clock ahead of the read clock of the same
register file changes nothing in operation, because the block never reads a
row in the cycle in which it is written (the data store serves such a read
from the packer's staging image).

The write clocks get a branch of their own, built after the register tree.
A driver on the clock port's net, beside the tree's root buffer, feeds a
tree of their 20 pins, and buffer stages would be added ahead of the driver
if the branch came out early. Started after the root buffer instead, the
branch came out 7 to 17 ps late (runs 12 and 15). In run 17 the write clocks
arrive 38.4 to 41.6 ps ahead of the registers' mean at the fast corner, 47.8
to 50.4 ps at the typical and 65.1 to 67.9 ps at the slow corner, measured
after the tree with placement parasitics.

The registers, the read clocks and the monitor stay on the register tree,
which is built to 30 ps of skew as before. The port registers therefore keep
their window of 50 ps around the mean (18 to 22 ps in run 17), and the port
budgets, which count from the registers' mean and leave the register files
out, are unchanged. The branch adds only the driver's input to the clock
port's net.

8. Checks
=========

The floorplan check holds the placed design to the figures above. It fails
in any of these cases:

* the die is not exactly 1.5 times as high as it is wide, to the database
  unit, or is not the frozen outline;
* the placed cells fill less than 51% or more than 64% of the free area
  (placement adds buffers);
* a cell lies in the keep-out, the keep-out lacks its placement blockage or
  its M1 to M4 routing blockages, or a supply shape on M1 to M4 lies in it;
* a supply shape comes within 0.1 um of a monitor signal pin;
* a macro is not fixed, leaves the core, overlaps another, stands west of the
  keep-out or faces away from its channel;
* an M5 track crosses the signal pins of a register file;
* a port is on the wrong edge, or the west DWs are out of order;
* anything is routed or drawn above M7;
* the chains are not 16, do not reach their outputs through exactly one
  scan_en gate, are inverted on the way, differ by more than one flop or
  leave a scan flop out;
* the router's checker finds any marker in the placed database, before any
  signal is routed.

9. Spare cells
==============

From release 1.2 the layout carries groups of spare cells, so that a later
functional change can be made in the metal layers alone. Every placed cell
must lie within 15 um of a group's centre, both in x and in y, which bounds
the wire that such a change adds between a spare and the logic it joins.
Groups stand on a regular grid over the standard-cell area, and one more
group stands at the class decode of each lane, where the release 1.1 change
landed. The cells of a group and the way a change uses them are given in
*acanthus-tlp integration*, Section 9.

The reach of 15 um allows a grid pitch of at most 30 um in each direction.
The core is 123.174 um wide, so five columns are needed, and any pitch from
23.3 to 30 um covers it. East of the keep-out the standard cells stand only
in the middle strip (88.722 to 94.446 um), the east strip (115.506 to 124.254
um) and the rows above and below the macro pairs. The two strip centres are
28.296 um (524 sites) apart, and that pitch puts two columns on them. The
other three columns then fall at 63.288 um in the 6.3 um band between the
keep-out and the data pair's pin channel, at 34.992 um west of the keep-out
and at 6.696 um near the west edge. The core is 186.3 um high, so seven rows
are needed, and any pitch from 26.05 to 30 um covers it. A pitch of 27 um
(100 rows) centred on the core puts the rows from 12.96 to 174.96 um, 12.15 um
from the south and north core edges.

The grid that results is given below.

.. table:: Spare grid

   ===============================  ==============================================
   Item                             Value
   ===============================  ==============================================
   Columns                          5, at 6.696 + 28.296 *i* um
   Rows                             7, at 12.960 + 27.000 *j* um
   Grid groups                      35
   Lane groups                      5, one for each decode lane
   Group outline                    37 sites by 4 rows (1.998 x 1.080 um)
   Widest gap to a group, x         14.148 um, halfway between two columns
   Widest gap to a group, y         13.500 um, halfway between two rows
   Room left for legalization       0.85 um in x, 1.5 um in y
   ===============================  ==============================================

No grid point falls on a macro, a pin channel or the keep-out. The placement
script still finds the standard-cell area by query, from the rows less the
hard placement blockages (the keep-out and the macro pairs with their
channels) and less every macro with its halo. Each group goes to the nearest
spot of whole sites and rows that takes its outline, so a grid point on
blocked area would move to the nearest rows that are free. Every group keeps
a clearance of one row and four sites from the others.

Synthesis flattens the header decode of each lane, and its gates carry
generated names in the placed database, so only the registers around it
keep the lane's hierarchy. The class decode of a lane is therefore taken as
the combinational cells that lie both in the fan-out of the lane's Type
registers (``g_lane[l].u_extract.ext_dw0`` bits 31 to 24) and in the fan-in
of its status and tag registers (``g_lane[l].u_rule.hdr_data`` bits 187 to
191, ``tag_malformed`` and ``tag_unsupported``), which are the registers that
release 1.1 changed. Each lane group is placed at the median of those cells.
After global placement the five class decodes hold 102 to 113 cells each,
and their medians lie within 7 um of one another near 47, 154 um. The five
lane groups therefore form a cluster there, between the grid columns at
34.992 and 63.288 um.

The spares are created after global placement and the scan stitch, so no
spare joins a chain, and detailed placement legalizes them with the rest.
The table below gives how far the groups moved, measured on the DEF of the
placement stage (after repair and legal placement) and on the final DEF.

.. table:: Spare groups after legalization

   ===============================================  ==========  ==========
   Item                                             Placed      Final
   ===============================================  ==========  ==========
   Largest move of a grid group from its point      0.52 um     1.19 um
   Largest distance of a cell from its group        1.65 um     2.89 um
   Largest move of a lane group from its median     0.80 um     0.95 um
   Widest gap from a placed cell to a group         14.23 um    14.53 um
   ===============================================  ==========  ==========

9.1 Spare check
---------------

``make spares`` checks the placed design against the rules below, from its
DEF, and ``make spares-case`` shows the check failing on a copy with a spare
removed, one resized, an input floating, a flop on a chain and the
south-west group moved 40 um north. The check reads the composition from the
flow settings and can be run on the final DEF in the same way. It fails in
any of these cases:

* fewer than 30 groups, or a name beginning with ``spare_`` outside the
  pattern of the groups;
* a group whose cells differ from the list in master, count or placement;
* a spare input not on a tie cell of its own group at the listed level, or a
  tie cell with more than 8 inputs or with a load outside its group;
* a spare output on a net with any other pin;
* a spare flop whose CLK, D, SE or SI is not tied, or whose QN is not open;
* a grid group more than 3 um from its grid point, or a cell more than 5 um
  from its group's centre;
* a lane without its group, or a lane group more than 15 um in x or y from
  the median of the lane's class decode;
* a placed cell (taps, fill and decaps left out) more than 15 um in x or in
  y from every group's centre;
* spare cells below 0.5% or above 1.5% of the placed cells.
