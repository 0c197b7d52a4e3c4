.. ---------------------------------------------------------------------------
.. verification.rst  Checks of the netlists beside sign-off
.. ---------------------------------------------------------------------------

=====================
Netlist verification
=====================

1. Checks
=========

Three checks follow the flow as far as legal placement. The placed netlist is
proved equal to the RTL in functional mode, every scan chain of the placed
netlist is shifted in the simulator, and the RTL and the synthesized netlist
are simulated from an unknown state through both resets. ``make
signoff-own`` runs the same three checks on the final netlist of the routed
layout. In release 1.1 they also ran on the final netlist of the change,
against its RTL and with its own chain list, and passed in sign-off run 10
(``make eco-own``, kept at commit 69f0477). Each check has a make target and a
second target that runs it on a broken input and passes only if the check
fails there. The targets are listed in the table below.

.. table:: Make targets

   =================  ======================  ==========================================
   Target             Design                  Passes when
   =================  ======================  ==========================================
   ``equiv``          placed netlist          the equivalence checker exits 0
   ``scan-sim``       placed netlist          all 16 chains give the expected stream
   ``xcheck``         RTL, synthesized        no control output is unknown after reset
   ``xcheck-placed``  placed netlist          as ``xcheck``
   ``equiv-case``     one gate swapped        the checker exits 1 (not equivalent)
   ``scan-sim-case``  one scan link tied low  chain 7 fails and the other 15 pass
   ``xcheck-case``    one reset removed       ``cfg_cmd_ready`` is unknown after reset
   =================  ======================  ==========================================

``verif`` runs the first three checks and ``verif-cases`` the three cases. The
placed netlists are written from the placement database into
``build/verif/netlist``, and every result goes below ``build/verif``.

On the final layout ``make signoff-own`` also runs the scan shift with the
chain file of the restitch (``build/backend/scan_chains.txt``), and three
counts of the layout, each with a broken input on which it must fail.

.. table:: Counts of the final layout

   ===================  ======================================  ==========================================
   Target               Measures                                Broken input
   ===================  ======================================  ==========================================
   ``spares-final``     spare groups, composition, ties,        a spare removed, one resized, an input
                        outputs, chains, coverage, share        floating, a spare flop on a chain net, a
                                                                group moved (``spares-case``, placed)
   ``hold-cells``       hold cells by the pin they lead to,     801 delay cells more ahead of scan inputs
                        at most 2,500 and 800 at scan inputs    (``hold-cells-case``)
   ``scan-hops``        every hop of the chain file against     two flops of chain 7 swapped in the file
                        the layout, hops within one leaf        (``scan-hops-case``)
   ===================  ======================================  ==========================================

The scan shift checks each chain's length and polarity only, so a chain
file whose order is wrong would still pass it. ``scripts/scan_hops.py``
walks every hop of the final layout from the file and fails on any hop that
the layout does not have.

2. Equivalence
==============

The reference is the RTL as read by synthesis, one flat design with the
register files, the monitor and the clock gate cells as boxes compared at their
pins. The netlist is the placed design after scan stitching and repair, written
without tap cells. The proof is run under the conditions below.

* ``scan_en`` and ``test_mode`` are held at 0.
* ``scan_out`` is removed from both designs. The RTL ties it to 0, while the
  placed netlist drives it from the chains.
* Both clocks (``clk`` and ``mon_clk``) are listed. The glitch and crossing
  rule is off, because it cannot be kept with two clocks.
* Registers are matched freely, and every power-up state of the netlist must
  behave as some power-up state of the RTL.
* An unknown value of the RTL may be matched by any value. No read of the RTL
  leaves its array since the change recorded in the specification (RTL
  changes after the freeze), so this setting now has no case to act on.
* The stage files of the flow's own synthesis run guide the search. Without
  them no proof is found.
* The run has a wall-clock budget of 600 s and 4 threads.

Only a proof passes. An answer of "not equivalent", an undecided search, a run
over budget or a refused input all fail ``equiv``. In ``equiv-case`` the first
two-input AND gate of the netlist becomes an OR gate, and the case passes only
on a verdict of "not equivalent" (exit 1), not on any other failure.

3. Scan shift
=============

The placed netlist is simulated in shift mode, with ``scan_en`` and
``test_mode`` at 1, ``clk`` and ``mon_clk`` driven from one 100 MHz clock, and
both resets released. Each of the 16 chains gets its own pseudo-random stream
on ``scan_in`` for as many cycles as the longest chain has flops, plus 256.

The expected length and polarity of each chain come from the flow's list of
chain members, checked against the cells of the netlist. Every scan flop of
the kit has a QN output only and inverts, so a chain with an odd number of
flops inverts its stream. The lockup latch in chain 15 adds no cycle, because
it passes the last core bit while ``clk`` is low. Once a chain of *n* flops has
filled, ``scan_out`` must equal the stream given *n* cycles before, inverted
for odd *n*, and 256 bits of every chain are compared.

The cells are the kit's own behavioural models. The kit gives them for the
regular threshold only, and the low and super-low threshold cells are copies
renamed at run time, which is sound because the three flavours share one
function. Delays and timing checks are off.

4. Reset from an unknown start
==============================

Every register and memory starts unknown, and the inputs are idle (no valid
on any input stream, ``host_hdr_ready`` and ``cfg_rsp_ready`` at 1, all data 0,
``scan_en`` and ``test_mode`` at 0). The sequence is given below.

.. table:: Reset sequence

   ==================  ====================================================
   Time (clk cycles)   Action
   ==================  ====================================================
   0                   ``rst_n`` and ``mon_rst_n`` low, both clocks running
   40                  ``mon_rst_n`` released, between ``clk`` edges
   47                  ``rst_n`` released, between ``clk`` edges
   47 to 447           outputs sampled at every falling ``clk`` edge
   ==================  ====================================================

The sampled outputs are ``dl_ready``, ``host_hdr_valid``, ``host_rd_ready``,
``host_rd_valid``, ``host_free_ready``, ``host_data_wr_ptr``,
``cfg_cmd_ready``, ``cfg_rsp_valid`` and ``scan_out``. A single unknown or
high-impedance bit in any sample fails the check. The 40 cycles of reset span
four ``mon_clk`` cycles, and the 400 cycles after it cover the 64-cycle hold-off
of the monitor trim request (acanthus-tlp interface, Section 5).

In the synthesized netlist ``scan_out`` is a constant. In the placed netlist it
follows the last flop of each chain in functional mode too, and most of those
flops have no reset, so ``xcheck-placed`` fails on ``scan_out`` for as long as
the chain ends are not gated. It is kept apart from ``xcheck`` for that reason.

5. Input holds in the testbench
===============================

The testbench fails a run in which the input stalls while no beat may hold
stage 2. Its model decides for every accepted beat whether the block may give
that beat a second cycle. With five lanes the block starts five headers in a
cycle unless the store queue in front of the banks already holds its full
excess, so a beat of five starts may hold only in that case.

The model cannot see the store queue and keeps an upper bound of its excess
instead. Every accepted beat adds its starts, and one more when it completes a
split header, less the headers that the banks write in a cycle. The bound is
kept between 0 and the full excess. One idle cycle of stage 2 empties the
queue, and a run of cycles without an accepted beat resets the bound to 0,
because such a run also covers the beats still queued ahead of stage 2. The
values are given in the table below.

.. table:: Store queue bound

   ==========================================  =====
   Quantity                                    Value
   ==========================================  =====
   Headers written by the banks per cycle      4
   Full excess of the store queue              3
   Cycles without a beat that reset the bound  12
   ==========================================  =====

The latency run sends one, two and three beats of five 3-DW TLPs in
consecutive cycles after an idle gap, and each group is followed at once by
four beats of four 4-DW TLPs. The bound reaches 3 only after the third beat
of five starts, and no later beat starts more than four TLPs, so the input
must not stall at any point of this sequence. A block that gives every beat
of five starts a second cycle still delivers every header but stalls here.

6. Deferrable Memory Writes in the testbench
============================================

The DMWr sequence opens the ``control_bits`` run (``+test=control_bits``,
Section 7), which takes the place of the former ``dmwr`` run in the run list.
It sends DMWrs with ``CONTROL`` bit 1 at 0 and at 1 against every type rule
on 3-DW and 4-DW bases, beside MWrs and MRds in one beat in every lane, with
prefixes, OHC-A and OHC-C and split headers, and writes the bit while DMWrs
are in flight. Each in-flight DMWr must carry one whole tag. A DMWr accepted
at or after the first edge at which ``cfg_rsp_valid`` is high with the
write's status word must carry the new tag, and one on the east pins before
the write's data word was accepted the old one. After a single change no
later DMWr may return to the old tag. The counters follow the tags that the
headers carry. The random runs write the bit with each new set of rules and
send a quarter of their MWrs as DMWrs.

Two checks added with release 1.1 catch mutants that one draw of the mutant
check left alive in logic that the release did not change. The framing run
ends a payload one DW before the end of a short beat, closed by a NOP or a
prefix, which needs the carry's bit 13. The core reset run holds ``mon_clk``
low, with single edges, around one core reset so that the trim acknowledge
is still high when the core's 64-cycle hold-off ends, and checks that the
core waits for it to fall. That clock is slower than the 100 MHz of the
specification, and is used only to hold the handshake in that state. One
mutant of the same draw cannot be caught at the pins. It inverts an entry of
the reach table that no start chain from DW 8 can use, and changes only the
fields of lanes that are not valid, which the extraction does not load.

7. Byte-enable order in the testbench
=====================================

The testbench of release 1.3 is the mainline testbench, and it is locked for
release 1.4, which keeps the function of release 1.3 at a ``clk`` period of
0.909 ns. It was written from the specification of the rule. The reference
model applies reason 7 as the lowest malformed reason and works out each
header's tag under every value of ``CONTROL`` bits 2 and 1, so that the
in-flight window of a ``CONTROL`` write is checked for bit 2 and every
memory request as it was for DMWrs. The random runs set bit 2 at random and
write bits 1 and 2 under traffic.

The sign-off command allows at most 12 runs, so the DMWr and byte-enable
order sequences share one run (``+test=control_bits``): the DMWr sequence, a
power-on reset, then the byte-enable order sequence. The latter reads ``ID``
and the read-back of bit 2, counts 37 reason-7 TLPs in ``MALFORMED_COUNT``,
sweeps all 256 first and last byte-enable pairs on MRd and MWr with both
base sizes and DMWr, at every value of bits 2 and 1, at Length 1, 2 aligned
and not aligned, 3 and 1024 and without OHC-A, works the precedence against
malformed reasons 1 to 5 and unsupported reasons 1 to 4, writes bit 2 in 15
rounds under traffic, and writes it in the first cycle after each kind of
reset. Malformed reason 6 cannot meet reason 7, because it applies only to
I/O and configuration requests, so the bench checks that those keep reason
6 with bit 2 set. A burst whose address error excludes ``CONTROL`` has no
test.

The design description lists the 12 runs below. Sign-off runs them at the
``clk`` period of the design description, 0.909 ns.

.. table:: Testbench runs

   ==  =======================================
   #   Arguments
   ==  =======================================
   1   ``+test=workload``
   2   ``+test=link_pattern``
   3   ``+test=latency``
   4   ``+test=framing``
   5   ``+test=rules``
   6   ``+test=backpressure``
   7   ``+test=config``
   8   ``+test=core_reset``
   9   ``+test=monitor_reset``
   10  ``+test=random +seed=1``
   11  ``+test=random +seed=2``
   12  ``+test=control_bits``
   ==  =======================================

Release 1.3 ran this testbench on a metal-only change of the 1.2 layout. In
sign-off run S21 (record ``eco02.rst``) the 12 runs passed on the RTL and on
the final netlist of the change, with 99.9% of lines and 99.2% of branches
covered, every mutant of both draws caught and 63.93 bytes per ns in the
workload. The change's own checks (``make eco-own`` and the equivalence proof
with its spare map and swapped-spare case, record ``eco02.rst``, Sections 7
and 8) left the mainline with it, and are rebuilt from commit 941d32d
(*Tools*, Section 2).

8. Bench results of release 1.4
===============================

Coverage and mutants were measured in sign-off run F1 (coverage and mutants
on commit 5dc9b4a). The lane benches (``make bench-lanes``) and the reset
checks (``make xcheck`` and ``make xcheck-case``) ran on the same sources.
The reset check used the flow's synthesized netlist of these sources. The
results are given in the table below.

.. table:: Bench results of release 1.4, sign-off run F1

   =====================================  =========================================
   Figure                                 Result
   =====================================  =========================================
   Line coverage                          99.92% (1,221 of 1,222)
   Branch coverage                        99.25% (397 of 400)
   Mutants caught, whole design           30 of 30, one more proved equivalent
   Mutants caught, control logic          20 of 20
   Testbench runs, 3 lanes                12 of 12
   Testbench runs, 4 lanes                12 of 12
   Workload, 3 lanes                      63.91 bytes per ns at 1 ns
   Workload, 4 lanes                      63.93 bytes per ns at 1 ns
   ``xcheck``, RTL and synthesized        9 of 9 outputs known for 400 cycles
   ``xcheck-case``                        fails, ``cfg_cmd_ready`` unknown from
                                          cycle 3 after release
   =====================================  =========================================

The lane benches of run F1 ran with a ``clk`` period of 1 ns, which
``tests/bench_lanes.sh`` then fixed. It now takes the period of the design
description, so later runs of ``make bench-lanes`` are at 0.909 ns.

At 0.909 ns the config run at three lanes fails (lane bench run L1, commit
2362f8f, and the CI run of commit 2f0d32c before it, which built the bench
in Verilator): ``monitor sample count did not advance`` at cycle 2602. The
code crossing of Section 7.3 of the *acanthus-tlp specification* is a
four-phase handshake over two-flop synchronizers, whose round trip is longer
than the cell's four ``mon_clk`` cycles between codes, so ``MONITOR_CODE``
takes every second code. A waveform of that run shows the code count
advancing 80.08 ns apart. The test reads the register, waits 60 ``clk``
cycles and reads it again, about 64 ns at 0.909 ns and 70 ns at 1 ns, so it
passes only where the phase of ``mon_clk`` puts a code between the reads.
Four and five lanes pass at 0.909 ns, and all three lane counts pass at
1 ns. The bench is locked and the crossing is the specification's, so the
run stays in as a listed miss in ``tests/bench_lanes.misses``: the script
reports it as ``MISS`` and fails on any other failure and on a listed run
that passes, and ``make bench-lanes-case`` shows both.

.. table:: Lane bench run L1 (commit 2362f8f, 0.909 ns, the simulator of the scan checks)

   =====================================  =========================================
   Figure                                 Result
   =====================================  =========================================
   Testbench runs, 3 lanes                11 of 12, config a listed miss
   Testbench runs, 4 lanes                12 of 12
   Workload, 3 lanes                      70.31 bytes per ns
   Workload, 4 lanes                      70.33 bytes per ns
   =====================================  =========================================

The points that no run reaches are listed below. Release 1.1 reported 99.9% of lines and 99.2% of
branches in sign-off run 10.

.. table:: Points not covered in sign-off run F1

   =================================  ====  ===========================================
   Place                              Kind  Statement
   =================================  ====  ===========================================
   ``rtl/header_decode.sv``, 87       line  prefix arm of the type decode
   ``rtl/header_decode.sv``, 87       case  as above
   ``rtl/beat_input.sv``, 108         else  skid select held while the skid stays valid
   ``rtl/control_registers.sv``, 226  else  write-data state with no word queued
   =================================  ====  ===========================================

The equivalent mutant holds bit 5 of a row of the boundary search's reach
table at 0 (``rtl/boundary_search.sv``, line 61), and the mutant check proved
it equal to the design, so it is not counted.

9. What is not checked
======================

The checks leave the following to sign-off or to no one.

* Timing of every kind, including the shift path, the lockup latch and the
  clock gates. All simulations run without delays.
* Capture mode and test coverage. The shift shows that each chain connects
  ``scan_in`` to ``scan_out`` with the expected length and polarity, not that
  the flops sit in the listed order, nor that every flop is in a chain.
* Glitches on clocks and resets, and the crossings between ``clk`` and
  ``mon_clk``, which the equivalence proof does not look at.
* ``scan_out`` in functional mode, which the proof removes.
* Unknown values on data outputs (``host_hdr_data``, ``host_rd_data``,
  ``cfg_rsp_data``), and any output under traffic. Only idle inputs are
  applied after reset.
* Netlists between legal placement and the final layout (after the clock tree
  and before routing). The final netlist is checked by ``make signoff-own``.
* Mutants in the byte-enable order logic. Neither draw of sign-off run F1
  placed a mutant in reason 7 of the rule check or in ``CONTROL`` bit 2, so
  the mutant figures of release 1.4 do not cover that rule. Every line and
  branch of it is covered.

10. Run times
=============

The times below were taken on the release 1.0 design with 4 threads on the
15-core build machine, with the flow already up to date.

.. table:: Run times

   =================  ==========
   Target             Wall time
   =================  ==========
   ``equiv``          25 s (18 s on the final netlist)
   ``equiv-case``     100-120 s
   ``scan-sim``       2 s
   ``scan-sim-case``  2 s
   ``xcheck``         1 s
   ``xcheck-case``    1 s
   =================  ==========

Writing the two placed netlists takes under a second. From a clean build
folder, synthesis and placement followed by every target above took about
four minutes.

In sign-off run F1 the coverage check took 446 s and the mutant check 577 s
with 4 threads. ``make bench-lanes`` ran beside it and took 83 minutes, of
which the build of each lane count in Verilator took about 40 minutes and
its 12 runs under a minute. The lane benches now run in the simulator of the
scan and reset checks, which builds and runs each of the 24 runs in one to
four seconds: ``make bench-lanes bench-lanes-case`` took 43 s in lane bench
run L1.
