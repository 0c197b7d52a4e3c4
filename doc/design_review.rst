.. ---------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their fixes
.. ---------------------------------------------------------------------------

=======================
Design review of plan
=======================

1. Result
=========

The plan was read against the requirements by reviewers who had no part in
writing it, each hunting one kind of failure by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the budgets. A
second read worked further cases through the reset, memory and latency rules.
Every fault below was shown with a failing case, and the plan now carries the
fix. The last column names the testbench run (``+test=NAME``) or flow run that
covers it.

.. table:: Findings of the first review

   ====  ======================================  ========  ============================================  ==========================
   ID    Failing case                            Severity  Fix                                           Covered by
   ====  ======================================  ========  ============================================  ==========================
   R1    A beat with five or six starts holds    serious   A skid entry behind the input register and    latency, framing
         stage 2 a second cycle while the next             the decoded head register, with ``dl_ready``
         beat is accepted with no free place,              set from their free entries
         so a beat is lost
   R2    A registered ``host_hdr_ready`` or      serious   Both ready inputs drive the output hold and   backpressure, workload
         ``cfg_rsp_ready`` repeats or drops a              the store read address directly, and an
         transfer, or halves the header rate               untaken read is repeated
   R3    A split header extracted in the slot    serious   Extraction in the start beat's slot with      framing, workload
         of its last DW puts five headers in a             the next beat as look-ahead, and a carry-
         slot of four lanes, and an idle gap               over register for a header completed after
         delays the complete headers                       an idle gap or over short beats
   R4    A payload that crosses a row before     serious   The row being filled is written in every      framing, latency
         the link idles stays staged, and the              cycle in which it holds unwritten DWs
         write pointer never passes it
   R5    Five lanes write up to five headers a   serious   A three-header queue in front of the banks,   all runs at five lanes
         cycle into four banks                             and stage 2 takes no more starts than the
                                                           banks and queue can absorb
   R6    A throughput run of full beats hides    serious   The link packs DWs across flits, and the      workload, link_pattern
         a stall that the link's own flit                  block may stall on at most 7.8% of cycles
         pattern turns into lasting backlog
   R7    The east side cannot hold four macro    serious   Two back-to-back column pairs with pin        floorplan run, floorplan
         columns, the packer and the port flops            channels and an east output strip, outline    check in CI
         at a usable density                               grown for halos and channels
   R8    A short core reset during a trim        serious   A side leaving reset waits for the other's    core_reset, monitor_reset
         handshake, or a monitor reset alone,              level at 0, held words are not reset, trim
         leaves the monitor on stale settings              and enable are sent again after either reset
   R9    Read and free ports without ready       serious   ``host_rd_ready`` and ``host_free_ready``,    core_reset, backpressure
         take transfers in reset, and an old               an oversize free is ignored and counted, and
         free after a core reset wraps a count             the reset forces every ready at once
   R10   A reserved code leaves the next         minor     Every Type, TS and OHC code is framed         framing, rules
         boundary undefined                                and reserved ones are tagged unsupported
   R11   The named registers need more flops     minor     Budget raised to about 9,300 flops            first synthesis run
         than budgeted
   R12   Reset synchronizer flops have no scan   minor     Both listed as exceptions to full scan and    scan shift simulation
         twin, and ``scan_en`` cannot be                   to registered ports
         registered
   R13   The pin-to-pin latency was counted      minor     Pipeline recounted (nine cycles as built)     latency
         one cycle short
   ====  ======================================  ========  ============================================  ==========================

.. table:: Findings of the second review

   ====  ======================================  ========  ============================================  ==========================
   ID    Failing case                            Severity  Fix                                           Covered by
   ====  ======================================  ========  ============================================  ==========================
   S1    A core reset in mid-TLP leaves the      serious   After a core reset the link layer starts      core_reset
         link layer holding payload, which is              with a new TLP at DW 0 and the configuration
         then decoded as a header, and the                 unit with a command word (interface
         command stream has the same gap                   specification, Section 5)
   S2    Back-to-back 3-DW TLPs hold stage 2     serious   Store path shortened to nine cycles from      latency
         in four beats running and push a                  pins to pins and a shorter beat queue, so
         header to 15 cycles                               the worst case is 12 cycles
   S3    A host read of the row that the packer  serious   The macro model returns unknown data for the  backpressure, random
         writes relies on a collision rule that            whole row, and the data store returns the
         no kit model supports                             row from the packer's staging register
   S4    A core reset shorter than a monitor     serious   After a core reset the trim request is held   core_reset
         clock lets a stale acknowledge end                at 0 for 64 core cycles before the wait for
         the first new request                             the acknowledge level
   S5    ``cfg_rsp_valid`` and                   serious   Both are forced to 0 at once by the reset     core_reset
         ``host_rd_valid`` stay high until the             synchronizer, with the other five outputs
         next edge after ``rst_n`` falls
   ====  ======================================  ========  ============================================  ==========================

A read of the first signed-off layout and its documents found the faults
below. Each is fixed in the layout of run 17 or in the reports, and the last
column names the run or check that shows the fix.

.. table:: Findings on the first signed-off layout

   ====  ======================================  ========  ============================================  ==========================
   ID    Failing case                            Severity  Fix                                           Covered by
   ====  ======================================  ========  ============================================  ==========================
   T1    The die is 0.459 um taller than 1.5     serious   Die height exactly 1.5 times the width, the   floorplan check and its
         times its width (ratio 1.5037), so it             core keeps its 690 rows; the floorplan check  broken case, run 11
         overruns a 1.5 slot at the chip                   holds the ratio to the database unit
   T2    About 6,000 hold cells, taken to pad    serious   Write clocks of the register files on a       runs 11 to 17
         the register-file inputs and to fill              branch 40 ps ahead of the registers at the
         the middle strip                                  fast corner; only about 1 in 8 hold cells
                                                           led to register-file inputs, and 5,097
                                                           remain, mostly on scan hops and port inputs
   T3    Array reads past their range in the     minor     Selects by constant index in both units       synthesis log, bench
         slot look-ahead and the command queue
   T4    The monitor paths and other path        minor     Worst setup and hold by path class from the   run 17
         classes are not shown against their               final database
         budgets
   T5    The routed picture hides the macros     minor     Picture with wiring hidden and density        README
         and the keep-out                                  shaded
   ====  ======================================  ========  ============================================  ==========================

The change of release 1.1 (specification section 12) and its method on the
1.0 layout were read by a reviewer who had no part in either, before the
testbench and the layout change were written. The findings below were taken
into the specification, the testbench or the change stage, apart from the
parts that the last column marks as not taken. The ``eco-*`` make targets that
the table names are those of commit 69f0477, which rebuilds release 1.1.

.. table:: Findings on release 1.1

   ====  ======================================  ========  ============================================  ==========================
   ID    Failing case                            Severity  Fix                                           Covered by
   ====  ======================================  ========  ============================================  ==========================
   D1    The rules of a DMWr at bit 1 leave out  serious   The specification lists malformed 1 to 5 and  dmwr (every rule at both
         unsupported 2 and name OHC rules among            unsupported 2 to 4, and says that malformed   values, TS codes)
         malformed 1 to 5                                  6 does not apply
   D2    At bit 0 the order of malformed 1, 4    minor     Both documents name malformed 1, 4 and 5      dmwr (precedence cases)
         and 5 before unsupported 1 is unclear             ahead of unsupported 1
   D3    No chain holds 730 flops: every chain   serious   The method counts 729 flops in each chain     ``make eco-own`` (scan
         holds 729, and chain 15 ends in the               and keeps chain 15 out                        shift, 16 chains of 729
         monitor domain                                                                                  and 730)
   D4    Only the new-value side of a write has  minor     The interface gives the new-value bound and   dmwr (writes in flight);
         a pin event                                       the old value for a header on the east pins   the cycle-exact bound is
                                                           before the data word; in between either       not taken
                                                           whole outcome is allowed
   D5    Back-to-back replies never raise        serious   Bound taken from the first edge at which      dmwr (writes in flight)
         ``cfg_rsp_valid``                                 ``cfg_rsp_valid`` is high with the status
                                                           word
   D6    The last header DW is not defined for   minor     Defined as the base header and OHC-A to       dmwr (extras, split
         prefixes and OHC words                            OHC-C, which extraction reads                 headers)
   D7    Bursts, several writes, an unchanged    minor     A row of its own in Requests that meet        dmwr (writes in a row,
         bit, core reset and reads of the bit                                                            burst, core reset)
         have no stated outcome
   D8    Writes of ones to ``CONTROL`` that 1.0  minor     The interface warns of it; the 1.1 testbench  config, dmwr
         ignored now enable DMWr                           expects the bit to be written
   D9    The method leaves out routing steps,    minor     The method lists every step of the stage,     sign-off runs 9 and 10
         fill, supplies, GDS and repeatability             which reads committed files at a pinned
                                                           thread count
   D10   No frozen table or targets for the      serious   The frozen table with a generated list of     sign-off run 9 (frozen,
         change                                            removed and added cells, and goals on cells   goals); the logic
                                                           added, moved, resized and nets rerouted       comparison is not kept
   D11   Changed points by simulation may miss   serious   Macro inputs and clock-gate enables are       ``make eco-checks``,
         some, and the expected set is not                 compare points, every point that the new      ``make eco-own``
         enforced                                          register reaches counts as changed, the set   (equivalence)
                                                           must equal the listed one, and the final
                                                           netlist is proved
   D12   Reused nets found by simulation need    minor     The final netlist is proved, only exit 0      ``make eco-own``
         the final proof, and a distant copy               passes, and each reused net is the one of     (equivalence), run 18
         adds wire                                         its value nearest to the reading cell
   D13   Gating the memory decode deep in the    serious   The change substitutes the Type that the      sign-off run 9 (slack),
         cone adds 100 to 170 um of wire to                class decode reads, in front of the 1.0       run 18 (path classes)
         paths with 93 to 108 ps of slack                  cone
   D14   Scan hold of the new hops, polarity,    minor     A scan flop on ``scan_en`` in chain 7 beside  ``make eco-own`` (scan
         the chain list and the clock leaf                 the configuration registers, the change's     shift), sign-off run 9
                                                           own chain list, and a leaf of the             (shift hold)
                                                           configuration registers
   D15   The boundary views may move with the    minor     The 1.1 hand-off set is compared with 1.0's   hand-off record 2
         reference register and rerouted
         neighbours
   ====  ======================================  ========  ============================================  ==========================

The spare groups and the scan chains restitched by clock leaf of release 1.2
were read against the specification and the floorplan by a reviewer who had
no part in them, before the flow was changed. The reviewer worked the cases
on the placed, clock-tree and final databases of a reference build of the
1.1 RTL with the 1.1 flow (run 19a). The findings below were taken into the
flow and its checks.

.. table:: Findings on release 1.2

   ====  ======================================  ========  ============================================  ==========================
   ID    Failing case                            Severity  Fix                                           Covered by
   ====  ======================================  ========  ============================================  ==========================
   P1    The spare flops are SDFH cells, so the  serious   Every spare is named ``spare_*``. The         ``make checks``, ``make
         floorplan check counts 80 unchained               stitch, the restitch and the floorplan check  spares`` and its broken
         scan flops, and the stitch takes a                leave them out, the spare check fails a       case (a spare flop on a
         spare on ``clk`` into a chain                     spare on any chain net, and the constraint    chain net)
                                                           check accepts unclocked pins only where all
                                                           are spare flop clocks
   P2    A plain grid of 5 by 7 leaves 7,400     serious   Columns at a pitch of 28.296 um stand on the  spare check on the placed
         placed cells more than 15 um from any             middle and east strips, rows every 27 um, a   and final layouts (worst
         group, since the middle and east                  blocked point moves to the nearest free       14.5 um), broken case with
         strips are narrow and a column falls              spot, and the centre is measured after        a group moved
         on the header pair                                legalization
   P3    Leaves taken in order of place leave    minor     Each stripe takes whole leaves, and a chain   ``make scan-hops`` (563
         about 1,000 hops across leaves, which             is walked as a shortest path that charges     hops across leaves in run
         diverge high in the tree and need                 each tree level between two leaves, so that   21), hold cells by pin on
         about 700 hold cells                              sibling leaves follow each other              the final layout
   P4    The west input registers explain only   minor     Hold repair pads only ends that miss its      runs 19 and 19b, and
         55% of the hold cells on D pins, and              margin (2,490 cells on D pins fell to 616).   ``7_input_clock.rpt`` of
         moving them earlier takes hold from               The input registers' arrivals are reported,   the clock-tree stage
         the registers behind them                         and no early branch is built, since one
                                                           moved the cells to the next stage
   P5    The reference build's write-clock       remark    Recorded against the reference build, not     run 19 record
         branch ends 12.5 ps late, so the                  the 1.1 figures. With the repair confined to
         register-file write pins take 308 hold            missed ends these pins need none
         cells, not 176
   P6    The scan shift simulation checks        minor     ``scripts/scan_hops.py`` walks every hop of   ``make signoff-own``,
         lengths and polarity only, so a stale             the final layout against the written order    ``make scan-hops-case``
         order file would pass                                                                           (two lines swapped)
   P7    The restitch must still not end a       remark    The restitch ends no chain on a ``.meta``     floorplan check on the
         chain on a synchronizer's first stage             flop, as the stitch does                      final layout
   P8    The area goal holds only if the hold    remark    None needed beyond the goal itself            sign-off goals
         cells fall by about 2,000, since the
         spares add 84.6 um2
   P9    A correlation that would lower the      remark    The ECO stage keeps its 10 ps hold margin,    sign-off hold slack
         ECO's hold margin is not defined                  so no correlation is claimed
   ====  ======================================  ========  ============================================  ==========================

The change of release 1.3 (the patches in ``eco/be_order``, the derivation,
the change stage and its sign-off configuration, commit 2c8cf92) and the
databases, netlists and reports of its build on the 1.2 layout were read by a
reviewer who had no part in them, before sign-off. The cases were worked on
that build (run E3 of record ``eco01.rst``), whose setup misses by 433 ps.
The fixes of Q1, Q3 and Q8 went into run E4, the layout that is signed off,
and the other findings stand as the table says.

.. table:: Findings on release 1.3

   ====  ======================================  ========  ============================================  ==========================
   ID    Failing case                            Severity  Fix                                           Covered by
   ====  ======================================  ========  ============================================  ==========================
   Q1    The flop of ``CONTROL`` bit 2           serious   Fixed: ``eco/apply.tcl`` takes only leaves    sign-off gatesim
         (``spare_g26_sdfh_1``) is clocked from            that reach the ``clk`` port through buffers   (``+test=control_bits`` on
         ``clknet_leaf_2__012972_``, the output            and inverters, and the flop now hangs on      the final netlist), run E4
         of lane 4's extraction clock gate,                ``clknet_leaf_76_clk``
         which is off while ``middle_valid`` is
         0. A core reset with the link idle
         never clears the bit, and a
         ``CONTROL`` write with no header in
         lane 4 in that cycle is lost
   Q2    Lane 4 ``hdr_data[191]`` misses setup   serious   Place each lane's gates in the groups beside  sign-off runs S26 and S27
         by 432.9 ps at the slow corner, where             its rule flops, time the placement against    (slack passed, +14.9 ps),
         1.2 had 137.0 ps. Behind the 4 KB                 the 1.2 required times, and write no patch    run E5
         crossing status the new gates run east            with negative estimated slack
         from group g27 to g28 and back west to
         g25, with slews up to 238 ps. The
         total is -4,631.6 ps, and the typical
         corner misses by 9.0 ps
   Q3    The constraints stage caps every input  serious   Fixed: only an arrival of more than one and   ``region.sdc`` of run E4
         delay at 900 ps. 37 taps arrive at                a half periods (another clock's path) is
         1,035 to 1,070 ps on 1.2 (``tap_15``              taken as 900 ps, every other tap keeps its
         on ``_023608_`` at 1,055.2 ps), so the            measured arrival
         spare mapping shows 195.7 ps of slack
         at ``out_4`` where about 40 ps remain
   Q4    ``spare_g20_inv_1`` (an INVx1) inverts  serious   One inverter per lane from free spares near   sign-off runs S26 and S27
         the new flop's output for all five                that lane, the flop in a group central to     (electrical passed), run
         lanes and drives six pins in groups               its loads, and the electrical report read     E5
         g15, g20, g21, g30, g31 and lane2,                before a patch is accepted
         spread over 39 by 81 um, at slews of
         484 to 491 ps against the 320 ps
         limit. 21 pins of the change break the
         limit
   Q5    The derivation checks the edited        serious   Sign-off's equiv (final netlist against the   sign-off run 18 (equiv,
         netlist by random simulation with                 resynthesized patched RTL), rtl and gatesim   rtl, gatesim passed); own
         every flop as a free input, so clock              checks run on the final netlist. The          proof open in
         and scan pins are never seen, and the             equivalence checker's own proof ends without  ``signoff/pending``
         netlist of Q1 passed at all 15,993                an answer
         points. No stage proves the final
         netlist against the new synthesis, as
         release 1.1 did
   Q6    ``eco/apply.tcl`` also puts the spare   minor     The edit belongs to the change: it is the     ``make eco-handoff-
         buffers ``spare_g01_buf_2`` and                   fix of the hand-off finding on release 1.2,   checks``
         ``spare_g21_buf_1`` in front of two               named in *acanthus-tlp integration*, Section
         reset-gated output gates                          12
         (``_054293_``, ``_049164_``). The
         specification of release 1.3 has no
         such edit, and the hand-off record of
         1.2 describes the old paths
   Q7    Shift hold at ``scan_out[15]`` from     minor     Time the unedited 1.2 database with the       open
         ``u_monitor_interface.cell_code[6]``              change stage's extraction and scenes to find
         is 0.18 ps at the fast corner, where              the source, and keep the 10 ps hold margin
         every shift hold path of 1.2 has 10.02            of the release flow
         ps or more. The path's cells and wires
         are the same in both layouts, so the
         loss comes from the change stage's
         timing setup
   Q8    The interface specification still       minor     Fixed: ``ID``, ``CONTROL`` bit 2 and the row  interface specification
         gives ``ID`` 0x41430101 and                       for a write of bit 2 in the interface         and plan of this commit
         ``CONTROL`` bits 1:0 (section 4), and             specification (Sections 4 and 6), reason 7
         section 6 has no row for bit 2, while             in the plan (Section 4)
         the 1.3 layout reads 0x41430103 and
         bit 2. Reason 7 appears in no document
   Q9    Cases worked on the patched RTL. A      remark    None needed, since the rule and its           ``+test=control_bits``
         DMWr at bit 1 = 0 has no memory class             precedence match the specification in the     (sweep and precedence
         and stays unsupported 1. Zero enables             RTL and in the model                          cases)
         at Length 2 or more keep malformed 2.
         Length 0 is read as 1,024 DWs and
         checked. A 4-DW base takes address bit
         2 from DW3. With bit 2 at 0 the fault
         term is 0, so status, reason and tags
         are those of 1.2
   Q10   Components, rows, blockages, pins and   remark    None needed                                   frozen goals,
         special nets of the 1.3 DEF are equal                                                           ``check_keepout.py`` on
         to those of 1.2, and                                                                            the 1.3 DEF
         ``scripts/check_keepout.py`` finds no
         M1 to M4 wire in the monitor keep-out
         or its 5 um halo
   Q11   All 167 edited spares have every pin    remark    None needed                                   open (no check reads the
         connected, every unused spare keeps                                                             edited spares' pins)
         its ties, and no tie net reaches
         farther than in 1.2 (7.9 um). Nine
         pins take a tie of the neighbouring
         lane group
   Q12   The new flop joins chain 6 at position  remark    None needed. Note that the shortest chain is  ``scripts/scan_hops.py``
         216 between two flops of its own leaf,            counted with the lockup latch as a member,    on the 1.3 DEF (563 hops
         so every chain holds 729 or 730 flops             which is harmless only because chain 15 is    across leaves)
         and chain 15 with the lockup latch is             skipped
         untouched. The polarities behind it
         flip in ``scan_order.txt`` as they
         must
   ====  ======================================  ========  ============================================  ==========================

The derivation of run E5 (commit 153194c) and its layout were read by a
reviewer who had no part in them. The cases were worked on the netlists, the
patch and the reports of ``build/eco/e5`` and on the 1.2 layout, and Q1 to Q12
stand as the table above gives them.

.. table:: Findings on run E5

   ====  ======================================  ========  ============================================  ==========================
   ID    Failing case                            Severity  Fix                                           Covered by
   ====  ======================================  ========  ============================================  ==========================
   Q13   The derivation's own patterns hardly    minor     Seed the passes that accept a rectification   sign-off equiv,
         reach a fault F with no other rule                with F on a good, an unsupported and each     ``+test=control_bits``
         broken. Its eight passes of 16,384                malformed status, and with Length 0. Until
         patterns set F in 12 to 28 patterns               then only the equivalence proof shows the
         per lane and pass, with a good status             reason bits right
         in 0 to 3, and lane 0 has one such
         pattern in all and none in the pass
         that ranks candidates. Worked on lane
         0, ``n & ~s`` at ``_059909_/A`` gives
         status bit 0 as malformed or F and bit
         1 as unsupported and not F, and both
         tags follow, for every input. The
         ``n | s`` at ``_060065_/B2`` and
         ``_060070_/B1`` set reason bits 0 and
         2 only through the 1.2 reason terms
         for a TLP with no rule broken, which
         no derivation pattern checks. Seeded
         simulation of the five lanes (9.8
         million patterns, 153,674 with F and a
         good status, Length 0 at offset 0 and
         a 1,024 DW limit included) found no
         difference from the new synthesis
   Q14   Six late 1.2 values pass two spares,    minor     A replaced gate's spare must read the gate's  open
         not one: ``_024683_`` (1,045.5 ps) to             input net. The derivation should count
         ``_061111_/D``, ``_024676_`` (970.8               spares from each tap and reject more than
         ps) to ``_060991_/A``, ``_041372_``               one. None of the 34 worst setup paths of the
         (863.4 ps), ``_024290_`` (842.3 ps),              router's report ends at a changed point, so
         ``_016720_`` (840.7 ps) and                       the built change meets setup
         ``_021343_`` (783.0 ps). The two
         replaced inverters (``_057808_``,
         ``_060724_``) stay in the path,
         because the spare reads the inverter's
         own output as the complement of n.
         Lane 4 then inverts ``_021343_`` again
         in ``spare_lane0_xor2_1`` with B tied
         high from group lane1. Neither output
         net is left without a load, and the
         antenna and DRC reports are empty
   Q15   Setup at the slow corner misses by      minor     The change stage reads the SDCs at load       ``make path-classes`` on
         5.22 ps at ``raddr_in[4]`` of header              time, before extraction, so its reports take  run E5 (east inputs and
         bank 3 slice 0 from ``host_hdr_ready``            a reference register 17 ps after the mean     register-file read +12.1
         (-11.6 ps over three macro ends),                 (record ``run21.rst``, Section 3). Timed so,  ps at 270.11 ps of launch
         where 1.2 has 11.93 ps. Cells and                 the 1.2 layout misses by the same 5.22 ps.    latency, shift hold +10.1
         delays of the path are equal in both              The layout is not affected. The stage should  ps), sign-off slack; the
         layouts. Only the launch latency of               read the SDCs again after extraction, as the  stage's reports open
         the input budget rose, from 270.28 to             release flow does
         287.42 ps on all ten input paths of
         the report. Shift hold at
         ``scan_out[15]`` falls to -1.24 ps
         (0.18 ps in Q7)
   Q16   ``spare_g26_sdfh_2`` hangs on           remark    None needed                                   ``scripts/scan_hops.py``,
         ``clknet_leaf_93_clk``, one of the 94                                                           sign-off gatesim
         free-running leaves, 27.4 um from its
         buffer. With
         ``u_core_reset_sync.stable`` at 0 the
         write and hold terms of its D are 0 in
         every pattern, so a core reset clears
         the bit at the next edge, as for
         ``dmwr_enable``. At position 318 of
         chain 10 it leaves chains 0 and 10
         with 730 flops and the others with
         729. Load polarities behind it and
         unload polarities ahead of it flip in
         ``scan_order.txt`` as they must
   Q17   Cases worked on the patched RTL. With   remark    None needed, since the merge module keeps     ``+test=control_bits``
         F set, malformed reason 2 stays 2,                the precedence and the bit 2 default of the
         unsupported reason 3 becomes malformed            specification
         7 with ``tag_unsupported`` at 0, and a
         good TLP becomes malformed 7. The new
         ``hdr_valid`` takes ``rst_n`` and
         ``decode_valid`` together, which
         equals the 1.2 reset. The read-back
         bits join the reply word only outside
         ``ENGINE_STATUS``, so a status reply
         never carries ``ID`` bit 1
   ====  ======================================  ========  ============================================  ==========================

2. Release 1.4, the 1.1 GHz speed grade
=======================================

The plan of release 1.4 (specification, Section 13) was read by a reviewer
who had no part in it, before any RTL change of the speed grade. It was read
against the interface specification (Sections 2 and 5), the locked testbench
and its latency checks, the layout of release 1.2 (run 21), the path classes
of run 23 at 0.909 ns, the RTL of the header store, the clock-tree stage
with its settings, and the locked limits. The cases were worked from these
sources and from short simulations and trial syntheses outside the project.
No layout or sign-off job was run.

Cycle behaviour, resets, static drop, power and hold cells were worked and
found sound. Both header-store fixes were written into a copy of the RTL and
simulated beside the present store for 1.2 million cycles, with 1,166 core
resets at every phase of the clock and ``host_hdr_ready`` changed within the
cycle, and for 63,000 cycles in four-state simulation, 3,000 of them with
the ready unknown before the first reset. ``host_hdr_valid``,
``host_hdr_data``, ``hdr_taken`` and the occupancy agreed in every cycle,
while a store with one select swapped differed from cycle 11 on. All 12
testbench runs at 0.909 ns gave the same results on both RTLs (70.33 bytes
per ns, latency 9 cycles nominal and 11 at worst), the core and monitor
reset runs included. The trim request is held off for 58.2 ns after a core
reset, still more than four ``mon_clk`` periods. The internal times of
Section 13.1 are right (479, 329 and 379 ps). Scaling every current of
release 1.3 by 1.155 bounds the static drop at 1.34% on VDD and 0.47% at the
monitor's pins, and VSS at 0.98% from the 0.85% of release 1.2, against
limits of 2.5% and 1.0%. The power budget is derived correctly. Its 27.04 mW
of logic is the clock, sequential and combinational power, most of the
other 2.76 mW of the macro group is the leakage of the register files (20
times 128.9 uW), which does not scale with the clock, and 78.603 + 4.8 +
4.19 mW gives 87.59 mW, with no reserve beyond the 5% for upsizing. Run 23
holds 961 hold cells after global route, 78 of them at scan inputs and none
at register-file write pins, well inside 2,500 and 800.

The table gives the findings. S1 to S6 come from an earlier read of the plan
and keep its facts, and S7 to S11 were found in this one. The last column
names the testbench run, path class, sign-off check or own script that
covers each.

.. table:: Findings on release 1.4

   ====  ======================================  ========  ============================================  ==========================
   ID    Failing case                            Severity  Fix                                           Covered by
   ====  ======================================  ========  ============================================  ==========================
   S1    Port budgets given as shares of the     serious   The budgets stay 400, 550 and 500 ps in the   sign-off slack and port
         period (40, 55 and 50%) would let the             limits, and the plan's table is redone at     checks at 0.909 ns, path
         SDC take 36.4, 50.0 and 45.5 ps from              those figures                                 classes before and after
         the neighbours, whose clock-to-output                                                           each fix
         and wire delays do not shrink with the
         clock. With ``host_hdr_ready`` at 550
         ps the read-address path is at about
         -80 ps, not -30 ps, and the east
         outputs at about -45 ps, not +5 ps
   S2    A pipeline stage on the header path     serious   No stage is added on the header,              latency, with the bench's
         puts an isolated header on the pins               payload-commit or row-read paths. The fixes   pointer and row-read
         after 10 cycles. The testbench                    are retiming across existing registers, late  checks
         requires exactly 9, the committed                 selects, placement, clock arrival and Vt
         pointer within 8 and a row read in
         exactly 3, as the interface
         specification states (Sections 2.1 and
         2.2)
   S3    The register-file write class, +51.8    serious   The class has its own fix and cost in the     path classes,
         ps at 1.0 GHz, becomes about -39 ps,              plan. The offsets are derived again at 0.909  ``scripts/hold_cells.py``,
         and the write-clock offset of release             ns, for each store separately where they      sign-off slack at SS and
         1.2 (65 to 68 ps early at SS, 40 ps at            differ, and hold is padded only where setup   FF
         FF) was thought to have no value that             pays for it, within 2,500 hold cells
         meets setup and hold at 0.909 ns
   S4    The one-cycle boundary carry            serious   The stage-2 endpoints are a path class of     path classes with the
         (``carry_at_or_after``, +34.4 ps in               their own, with an estimate and a fix before  carry as its own class,
         run 17) becomes about -57 ps and may              any RTL change                                latency, framing
         not take a stage
   S5    The testbench takes its period from     serious   The design description gives ``clk`` 0.909    bench figure of accepted
         the design description, to which                  ns and the run list carries no period. Lock,  bytes per ns at 0.909 ns
         sign-off appends ``+period_ns``. With             design and bench pass, with 70.33 bytes per   (workload)
         a period in the run list no run                   ns
         applies the design's clock, and
         without a change every run is at 1.0
         ns, so the throughput at 1.1 GHz is
         never measured
   S6    The functional SDC bounded the reset    minor     The bounds and the text follow the period of  sign-off sdc and crossings
         and crossing paths at 1,000 ps,                   the grade                                     checks
         described as one core cycle, and the
         interface specification gave 1.0 GHz
   S7    With the ready as the last read         serious   Judge every read pin against both ends of     path class register-file
         select, its short path misses the                 its window before the change. Either keep     read at SS and FF
         macros' hold. The read enable of bank             the present select and move the read clocks   together,
         0 slice 2 has +6.6 ps at FF with 90.9             later by the missing setup, which moves       ``scripts/hold_cells.py``
         ps from the pin, and it needs at least            setup and hold alike on the same pins, or     (cells on the ready's
         84.2 ps (read clock at 176.2 ps, 10 ps            keep the new select, and in both cases pad    nets), sign-off slack
         of uncertainty and 50 ps of hold,                 only behind the split of each bank, never on
         against the reference at 152.0 ps).               the net that every path from the ready
         The fix takes one select level off                shares. The cells and their setup cost go
         that path, and each of the two gates              into the plan
         there behind the ready's inverter
         takes about 20 ps (AND2x6 20.9 ps,
         AO22x2 19.7 ps), so hold falls to
         about -13 ps. At the SS to FF delay
         ratio of these cells (about 2.1), 18
         ps of padding costs about 38 ps at SS,
         nearly the 42 ps that the removed
         level gains, on every path that shares
         the pad. Setup is limited to 232.2 ps
         from the pin (``raddr_in[5]`` of bank
         3). The repair pads no path with less
         than 5 ps of setup. The plan names no
         hold cells for this fix
   S8    The four copies of a lane's load        minor     Hold the copies as the clock gates are held,  path class east inputs, a
         select become one net in synthesis.               with a select cell under dont_touch beside    count of gate enables in
         Four gates of 48 flops, each enabled              each gate, and check in the synthesized       the synthesized netlist
         by its own ``host_hdr_ready ? take :              netlist that each of the 16 gates has an
         hold``, with the gates held as in the             enable of its own
         flow, were synthesized with the flow's
         cells and settings. All four enable
         pins were then driven by one cell (net
         ``_0198_``), so the ready still meets
         one select per lane, which also drives
         the wire to four gates
   S9    Repair may size the smaller lane gates  minor     Bar the ``ICG*DC`` cells in synthesis and in  path class east inputs,
         to the kit's DC clock gates, which the            every repair, and name the bar in the cost    cell lists of synthesis
         committed list of barred cells allows.            of the fix                                    and layout
         Their enable setup at SS is 108 to 117
         ps (RVT, 20 ps of data slew), against
         62 to 66 ps for ICGx1 to ICGx5, which
         takes back about 50 ps of the enable's
         time
   S10   The write-class figures (setup +39.9    minor     The plan states the offsets at which its      open (README, Open for
         ps, hold +7.4 ps) are those of write              figures were taken, and the class is judged   release 1.4). Write-clock
         clocks 28.7 to 32.8 ps ahead at FF and            at the offset that was built. The flow has    offset report of the
         47.8 to 50.6 ps at SS in run 23, not              no check of the built offset. The clock-tree  clock-tree stage, path
         of the 40 ps offset that the plan                 stage prints the write-clock error measured   class register-file write,
         names (65 to 68 ps at SS in release               before its last detailed placement and warns  ``scripts/hold_cells.py``
         1.2). The clock-tree stage printed 4.8            only beyond twice the tolerance, and          (cells at write pins
         ps from the offset, a figure taken                ``scripts/hold_cells.py`` limits only the     counted, not limited)
         before its last legalization, and it              total and the cells at scan inputs. The
         only warns beyond 10 ps. At the offset            write clocks are 25.0 to 28.9 ps ahead at FF
         itself, write setup falls by about 17             where 40 ps is asked (run 31), and 116 hold
         ps at SS and hold rises by about 9 ps.            cells pad register-file write pins (run 32,
         A branch about 7 ps later than that of            sign-off run S32)
         run 23 leaves no hold at
         ``wdata_in[40]`` of data column 0,
         which is then padded
   S11   Three starting figures of the budgets   minor     Count each figure of a budget as sign-off     ``scripts/vt_share.py``
         are counted otherwise than sign-off               does, at the stage that is compared, with     without tap cells,
         counts them. The SLVT share of 8.0%               tap cells left out of the SLVT share, and     sign-off goals (cell
         includes the 4,608 tap cells (62,647              give the headroom from global route (312.2    area),
         cells), where the 10.5% of release 1.3            um2 of area, 2.7 points of SLVT)              ``scripts/hold_cells.py``
         leaves them out (58,234 placed cells).
         Counted alike, run 23 has 8.6% at
         placement and 12.3% after the
         global-route repair (60,270 cells), so
         2.7 points of the 15% budget remain
         for routing, the ECO repair and the Vt
         of the carry. The cell area of 9,259
         um2 matches no stage, where sign-off's
         measure (taps, fill and decaps left
         out) gives 9,007.2 um2 placed and
         9,337.8 um2 after global route. The
         hold cells are 891 after the tree and
         961 after global route, not 915
   ====  ======================================  ========  ============================================  ==========================
