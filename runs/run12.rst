.. ---------------------------------------------------------------------------
.. run12.rst  Run 12, write clocks ahead of the registers
.. ---------------------------------------------------------------------------

==============================================
Run 12: write clocks ahead of the registers
==============================================

1. Result
=========

Run 12 (commit 7c330b7) gives the twenty register-file write clocks a branch
of their own, aimed at 40 ps ahead of the registers' mean arrival at the fast
corner, and leaves the read clocks on the register tree. The branch reached
31 to 34 ps ahead at the fast corner, but it saved few hold cells, and
detailed routing stopped with 873 violations over the header pair. The
router named the cure as fewer wires over the register files (most over
u_header_store.g_bank[1].g_slice[2]), or thinner supply straps across them
(its log lines are in the log excerpts of the tool notes).

.. code-block:: text

   cts: write-clock branch with 0 delay stages, mean 7.2 ps from the offset
   cts: write clocks func_slow          250.9          51.1          53.6
   cts: write clocks func_fast          153.0          30.9          34.2

2. Derivation and build
=======================

A write clock that arrives *T* ahead of the registers gains *T* of hold at
each write input and loses *T* of setup. From run 11, the worst write input
needed 21 ps of hold at the fast corner, and the ECO's 10 ps and 5 ps for
routing come on top, so *T* must be at least 36 ps there. The worst write
input had 113 ps of setup at the slow corner, where the tree is 1.6 times
slower, so keeping 30 ps for routing bounds *T* at 52 ps at the fast corner.
The offset was set to 40 ps. The read clocks stay on the mean, because the
read address (from host_hdr_ready through the header store's pop logic) had
2 ps of setup slack. A write clock ahead of the read clock of the same
register file changes nothing in operation, since the block never reads a
row in the cycle in which it writes it.

Two ways of building the offset were tried before the branch. Moving each
write-clock buffer onto an existing tree net with the right arrival hung
long branches on the trunks, which slowed the whole tree by 46 ps at the
fast corner. Limited to nets that pass within 10 um, it found no early net
near most register files, and the write clocks spread from 9 ps behind to
40 ps ahead. The branch of run 12 starts with a driver beside the root
buffer, and the tree builder balances its twenty pins. It came out 7 ps late
and cannot be made earlier, only later by added stages.

3. Hold cells
=============

The table compares run 12 with run 13, which has the same outline and
placement with balanced clocks.

.. table:: Hold cells with and without the write-clock branch

   =======================================  ===========  ===========
   Figure                                   Run 13       Run 12
   =======================================  ===========  ===========
   Hold buffers from the clock tree stage   3,132        2,954
   Hold cells at global route               4,818        4,545
   Setup, hold WNS at global route (ps)     +21.5, +6.2  +15.3, +6.5
   Violations after detailed routing        0            873
   =======================================  ===========  ===========

The branch takes about two thirds of the write-data padding away, but write
data is a small part of the hold cells (Section 3 of the record of run 13).

4. Routing
==========

The violations lie on M6 over the east column of the header pair (x 104 to
113 um, y 50 to 120 um), where the write data of that column crosses the pair
to its east-facing pins and the register files' dense M5 straps meet the M6
straps. Global routing read 16% of the die above what detailed routing can
fill, up to 143% near (110.6, 80.9) um, against 15% and 142% for run 13,
which routed clean. The count fell too slowly to close (1,342 to 1,309 in 16
passes).

Run 15 repeats run 12 with the register files' M5 straps every 2.16 um in
place of 1.08 um, which its record gives. Its drop has not been read by
sign-off.

5. Decision
===========

At this point the branch saved 273 of 4,818 hold cells at global route and
cost the routing over the header pair, so commit 37d167a took it out again
and run 13 was routed and signed off with balanced clocks. Runs 15 to 17
brought the branch back with thinner register-file straps, a start on the
clock port's net and a hold repair that keeps the setup margin, and run 17
is the layout that was kept.
