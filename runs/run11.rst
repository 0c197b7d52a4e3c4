.. ---------------------------------------------------------------------------
.. run11.rst  Run 11, the exact outline and the register-file clocks
.. ---------------------------------------------------------------------------

===========================================================
Run 11: the exact outline and the register-file clocks
===========================================================

1. Result
=========

Run 11 takes the RTL of commit 1932e02 through the flow to the clock tree on
the corrected outline of commit b121a5c, with every register-file clock
balanced onto the register tree as in run 10. It served two purposes: to
place the block on a die of exactly 1.5 times its width, and to measure the
register-file pins before any timing repair, from which the write-clock
offset of run 12 was derived.

The die of run 10 was 125.334 by 188.460 um, 0.459 um taller than 1.5 times
its width, because the rounding to an even row count had gone into the die.
The die is now 125.334 by 188.001 um (23,562.9 um2) and the core keeps its
690 rows, 0.810 um above the south edge and 0.891 um below the north edge.
The floorplan check reads the ratio to the database unit:

.. code-block:: text

   PASS outline: 125.334 x 188.001 um, height over width 1.500000, frozen 125.334 x 188.001 um
   PASS utilization: cells 8814.1 um2 over 15999.8 um2 free is 55.1% (floorplan target 52%, placement may add 12 points)
   PASS monitor_place: centre 50.112, 94.000 um, FIRM

On the die of run 10 the same check fails, which the broken floorplan case
now includes.

2. Register-file pins before repair
===================================

The table gives the worst slack of each kind of register-file pin after the
clock tree, with placement parasitics, before setup or hold repair. Setup is
at the slow corner and hold at the fast corner.

.. table:: Register-file pins with balanced clocks

   ==========  =====  ==========  ==========  ==========================
   Pins        Count  Setup (ps)  Hold (ps)   Pins below 15 ps of hold
   ==========  =====  ==========  ==========  ==========================
   wdata_in    1,280  +113.3      -21.1       348
   wmask_in    1,280  +161.9      +26.5       0
   waddr_in    128    +216.8      +1.1        10
   wen_in      20     +314.2      +42.8       0
   raddr_in    128    +2.1        -2.9        21
   ren_in      20     +18.7       +23.0       0
   rdata_out   1,280  +535.7      +166.1      0
   ==========  =====  ==========  ==========  ==========================

Only the write data needs hold padding in number, and the read address has no
setup to give. The same run counted the pins of every other class below 15 ps
of hold (the 5 ps margin of the tree stage and the 10 ps of the ECO): 3,127
scan inputs (SI) in shift mode and 1,172 flop data inputs, of which about 440
are the west input registers at -30 to -40 ps. The floorplan document gives
the offset that follows from the first table.

3. Not checked
==============

Run 11 stopped after the clock tree with its repair (3,132 hold buffers). It
was not routed, because run 13 routes the same placement and tree.
