.. ---------------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ---------------------------------------------------------------------------

====
Runs
====

1. Table
========

Each row is one run of the flow on the full design. Timing is at the slow
corner with 5% OCV and 30 ps of setup uncertainty, with ideal clocks before
the clock tree. Hold is the ideal-clock figure and says little before the
tree. Overflow is that of a global route made for the congestion figure.
DRC counts the markers that the router's checker finds in the placed
database, before any signal routing. Area is the placed area of cells, taps
and macros.

.. table:: Runs

   ===  =================  ========  =========  ========  ========  =====  ===========  ===============================
   Run  Stage reached      WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)   Decided
   ===  =================  ========  =========  ========  ========  =====  ===========  ===============================
   1    detailed place     -142.1    -2,814.5   not kept  not run   n/a    12,282       synthesis must not credit the
                                                                                        clock tree to input ports
   2    detailed place     +8.7      0.0        -183.9    0         n/a    12,340       outline and arrangement
   3    detailed place     -64.3     -159.4     not kept  0         n/a    12,559       timing repair after detailed
                                                                                        placement
   4    detailed place     +44.9     0.0        -184.9    0         n/a    12,556       reference placement of the
                                                                                        updated RTL
   5    detailed place     +34.9     0.0        -115.4    0         0      14,042       LANES=5, header pitch 28.08,
                                                                                        scan outputs gated by scan_en
   6    ECO and GDS        +24.2     0.0        +9.2      0         30     13,097       macro clock pins behind own
                                                                                        buffers, ports buffered, ECO
                                                                                        hold margin 10 ps
   7    detailed route     +22.5     0.0        +7.0      0         104    14,891       markers at the east-facing
                                                                                        pin edges (timing at global
                                                                                        route)
   8    detailed route     +24.6     0.0        +8.5      0         539    14,644       no M5 track through macro
                                                                                        pins (timing at global route)
   9    ECO and GDS        +12.1     0.0        +10.8     0         0      14,759       pairs off the M5 tracks, ports
                                                                                        buffered in placement
   10   ECO and GDS        +32.0     0.0        +11.9     0         0      14,778       stronger power grid (M7 every
                                                                                        5.4 um, wider M5)
   11   clock tree         +12.2     0.0        +6.4      not run   n/a    14,506       exact 1.5 outline; register-file
                                                                                        pins measured before repair
   12   detailed route     +15.3     0.0        +6.5      0         873    14,625       write clocks on a branch after
                                                                                        the root buffer: faults over
                                                                                        the header pair (timing at
                                                                                        global route)
   13   ECO and GDS        +28.2     0.0        +12.3     0         0      14,770       balanced register-file clocks
                                                                                        on the exact outline
   14   global route       +2.4      0.0        +5.6      27        n/a    14,439       core 1.08 um from the south
                                                                                        edge: overflow (timing after
                                                                                        the tree)
   15   ECO and GDS        +17.8     0.0        +10.1     0         0      14,665       register-file M5 straps every
                                                                                        2.16 um: the branch routes,
                                                                                        17 ps late
   16   ECO and GDS        +1.7      0.0        +10.1     0         0      14,645       branch from the clock port:
                                                                                        on the offset, a hold cell on
                                                                                        the read-enable path
   17   ECO and GDS        +26.8     0.0        +0.6      0         0      14,645       hold repair keeps the setup
                                                                                        margin: the final layout
   S1   sign-off, run 9    +16.7     0.0        +11.5     0         0      14,759       drop 3.16%: register-file views
                                                                                        without placeholder energy
   S2   sign-off, run 10   +33.1     0.0        +8.9      0         0      14,778       scan enable slew 349 ps: ECO
                                                                                        repairs the scan_en tree
   S3   sign-off, clean    +33.1     0.0        +8.9      0         0      14,778       SIGNOFF PASS from a clean
                                                                                        checkout of 0f83929
   S4   sign-off, run 13   +32.2     0.0        +11.3     0         0      14,770       SIGNOFF PASS with balanced
                                                                                        register-file clocks
   S5   sign-off, run 16   +5.4      0.0        +11.5     0         0      14,645       SIGNOFF PASS with the write-
                                                                                        clock branch; setup thin
   S6   sign-off, run 17   +26.4     0.0        +6.7      0         0      14,645       SIGNOFF PASS, figures recorded
                                                                                        in runs/signoff.csv
   S7   sign-off, clean    +26.4     0.0        +6.7      0         0      14,645       SIGNOFF PASS from a clean
                                                                                        checkout of 8117489
   S8   release, clean     +26.4     0.0        +6.7      0         0      14,645       release 1.0: SIGNOFF PASS
                                                                                        under --release, nothing open
   18a  change, routed     -51.6     -686.7     +3.1      0         0      14,738       release 1.1 as copied cones:
                                                                                        262 cells, too deep
   18b  change, routed     +5.8      0.0        +0.5      1         0      14,650       class type substitution; the
                                                                                        reset root loaded, port arcs
                                                                                        of 1.0 lost up to 45 ps
   18   change and GDS     +7.6      0.0        +0.5      1         0      14,650       each reused net the nearest of
                                                                                        its value: release 1.1
   S9   sign-off, run 18   +13.3     0.0        +6.7      0         0      14,650       SIGNOFF PASS of release 1.1,
                                                                                        figures recorded
   S10  sign-off, clean    +13.3     0.0        +6.7      0         0      14,650       both releases SIGNOFF PASS
                                                                                        from a clean checkout of
                                                                                        9f3fa9e
   S11  release, run 18    +13.3     0.0        +6.7      0         0      14,650       release 1.1: SIGNOFF PASS
                                                                                        under --release, nothing open
   19a  ECO and GDS        +9.4      0.0        +11.6     0         0      14,692       reference: the 1.1 RTL with
                                                                                        the 1.1 flow, 5,607 hold cells
   19b  ECO and GDS        +21.7     0.0        +12.8     0         0      14,652       spares and restitch: 3,152
                                                                                        hold cells, 2,490 on D pins
   19   ECO and GDS        +24.4     0.0        +10.0     0         0      14,525       hold repair of missed ends
                                                                                        only: 814 hold cells
   S12  sign-off, run 19   +44.4     0.0        +1.9      0         0      14,525       rst_n without its port
                                                                                        buffer; hold 8 ps under the
                                                                                        router's figure
   20   global route       -22.8     -56.1      not kept  0         n/a    14,501       port buffers kept: stops at
                                                                                        the setup floor, reference
                                                                                        register 49 ps off the mean
   21   ECO and GDS        +11.9     0.0        +10.0     0         0      14,504       SDCs read again on the wires:
                                                                                        release 1.2
   S13  sign-off, run 21   +15.0     0.0        +7.7      0         0      14,504       SIGNOFF PASS, goals met
   22   ECO and GDS        +11.9     0.0        +10.0     0         0      14,504       hold repair keeps 5 ps of
                                                                                        setup at every stage: same
                                                                                        DEF as run 21
   S14  sign-off, run 21   +15.0     0.0        +7.7      0         0      14,504       working build of 8636995,
                                                                                        figures recorded
   S15  sign-off, clean    +15.0     0.0        +7.7      0         0      14,504       SIGNOFF PASS from a clean
                                                                                        checkout of 8964fbc
   S16  release, S15       +15.0     0.0        +7.7      0         0      14,504       release 1.2: SIGNOFF PASS
                                                                                        under --release, nothing open
   S17  sign-off, clean    +15.0     0.0        +7.7      0         0      14,504       SIGNOFF PASS with version
                                                                                        1.6d on a new machine, same
                                                                                        GDS as run 21
   E1   change and GDS     -1,397.5  -20,708.1  +1.7      n/a       0      14,504       release 1.3 on 197 spares in
                                                                                        32 groups: cones of a flat
                                                                                        synthesis
   E2   change and GDS     -781.4    -14,510.6  +3.3      n/a       0      14,504       kept modules: 162 spares,
                                                                                        still 31 groups
   E3   change and GDS     -432.9    -4,631.6   +0.2      n/a       0      14,504       a spare of any type that
                                                                                        computes the gate: 21 groups
   E4   change and GDS     -277.8    -6,134.7   +0.4      n/a       0      14,504       placement by estimated
                                                                                        slack; free-running clock
                                                                                        leaf for the new flop
   S18  sign-off, E4       -271.4    -5,412.0   +8.0      0         0      14,504       release 1.3: frozen passes,
                                                                                        setup and slew open
   S19  sign-off, clean    +15.0     0.0        +7.7      0         0      14,504       release 1.2: SIGNOFF PASS
                                                                                        from a clean checkout of
                                                                                        84e22e3, same GDS as run 21
   S20  sign-off, E4       -271.4    -5,412.0   +8.0      0         0      14,504       release 1.3 in that clone at
                                                                                        ebaa5c9: E4's DEF again,
                                                                                        setup and slew open
   E5a  change and GDS     -34.6     -88.4      +0.1      n/a       0      14,504       release 1.3 by rectification:
                                                                                        lanes mended at one pin a
                                                                                        register, read-back copied
   E5b  change and GDS     -76.5     -87.7      -1.0      n/a       0      14,504       read-back bits as signals
   E5c  change and GDS     -36.2     -50.7      -0.6      n/a       0      14,504       read-back bits qualified by
                                                                                        the reply state
   E5   change and GDS     -5.2      -11.6      -1.2      n/a       0      14,504       signal cones mapped for depth;
                                                                                        changed paths +37.3 ps
   S21  sign-off, E5       +14.9     0.0        +7.8      0         0      14,504       release 1.3: every check
                                                                                        passes, figures recorded
   S22  sign-off, clean    +15.0     0.0        +7.7      0         0      14,504       release 1.2: SIGNOFF PASS
                                                                                        from a clean checkout of
                                                                                        153194c, same GDS as run 21
   S23  sign-off, clean    +14.9     0.0        +7.8      0         0      14,504       release 1.3: SIGNOFF PASS in
                                                                                        the same make, DEF equal to
                                                                                        E5's
   S24  release, E5        +14.9     0.0        +7.8      0         0      14,504       release 1.3: SIGNOFF PASS
                                                                                        under ``--release``
   S25  sign-off, clean    +15.0     0.0        +7.7      0         0      14,504       release 1.2: SIGNOFF PASS
                                                                                        from a clean checkout of
                                                                                        4a9abf9, same GDS as run 21
   S26  sign-off, clean    +14.9     0.0        +7.8      0         0      14,504       release 1.3: SIGNOFF PASS,
                                                                                        every own check passes, the
                                                                                        proof included
   S27  release, clean     +14.9     0.0        +7.8      0         0      14,504       release 1.3: SIGNOFF PASS
                                                                                        under ``--release`` in the
                                                                                        same clone
   S28  record, clean      +14.9     0.0        +7.8      0         0      14,504       release 1.3: SIGNOFF PASS
                                                                                        with ``--record``,
                                                                                        runs/signoff.csv unchanged
   23   global route       -19.4     -165.3     +4.9      0         n/a    14,672       release 1.3 function at 0.909
                                                                                        ns: two classes from the ready
   24   global route       -61.4     -32,287.5  +5.0      0         n/a    14,554       ready as last read select: a
                                                                                        hold cell on its trunk
   25   global route       -53.1     -15,627.3  +5.2      0         n/a    n/a          split lane gates: a hold cell
                                                                                        on the ready's trunk
   26   clock tree         +0.3      0.0        -54.6     not run   n/a    n/a          delayed read clocks: hold
                                                                                        misses at the fast corner
   27   global route       -52.7     -2,042.8   +1.6      0         n/a    n/a          ready trunks held: hold cells
                                                                                        on a read-enable branch
   28   global route       -34.3     -632.7     +1.0      0         n/a    n/a          as 27 with the ready as last
                                                                                        select
   29   global route       -90.3     -5,072.8   -50.6     0         n/a    n/a          as 27 with delayed read clocks
   30   ECO and GDS        -27.9     -27.9      +3.9      0         0      n/a          read-clock branch: -0.0 ps
                                                                                        after detailed route
   31   ECO and GDS        -15.8     n/a        +3.8      0         0      14,724       release 1.4 layout, ECO in
                                                                                        rounds
   S29  sign-off, run 31   -13.4     -325.8     +4.3      0         0      14,724       release 1.4: setup open on 82
                                                                                        ends from host_hdr_ready
   S30  sign-off, clean    -13.4     -325.8     +4.3      0         0      14,724       release 1.4: SIGNOFF OPEN,
                                                                                        setup listed, own checks pass
   S31  release, clean     -13.4     -325.8     +4.3      0         0      14,724       release 1.4: SIGNOFF FAIL
                                                                                        under --release, setup open
   32   ECO and GDS        +15.2     0.0        +3.2      0         0      n/a          later clock leaves behind the
                                                                                        ready, delay cells at read pins
   S32  sign-off, clean    +14.0     0.0        +2.8      0         0      14,729       release 1.4: SIGNOFF PASS,
                                                                                        every own check passes
   S33  release, clean     +14.0     0.0        +2.8      0         0      14,729       release 1.4: SIGNOFF PASS
                                                                                        under --release, hand-off set
   S34  sign-off, clean    +14.0     0.0        +2.8      0         0      14,729       release 1.4 built from empty
                                                                                        at one commit: SIGNOFF PASS
   ===  =================  ========  =========  ========  ========  =====  ===========  ===============================

Rows 23 to 31 are the layouts of release 1.4 at 0.909 ns (records ``run23.rst`` to ``run30.rst``); rows 24 to 30 ran in scratch copies of the working tree, and run 31's area is that of sign-off run S29 with the register files and the monitor (record ``signoff07.rst``).
Run 32 is the layout of release 1.4 that meets setup (record ``run32.rst``),
with the router's timing after its ECO stage. Row S32 is ``make signoff``
with ``--record`` in a clean checkout (record ``signoff08.rst``), whose area
is the cell area of 9,316.9 um2 with the register files and the monitor, as
in row S29. Row S33 is ``make release`` in the same clone (same record).
Row S34 is ``make signoff`` in a clean checkout of commit 499029e, built from
an empty build folder at that one commit on a new machine (same record,
Section 4).

Rows S1 to S17 are whole sign-off runs, whose timing is the sign-off
command's own, with extracted parasitics and propagated clocks, and whose DRC
column counts the router's violations in the routed layout. Their records
are ``signoff01.rst`` to ``signoff06.rst``, ``release01.rst``, ``release02.rst`` and
``handoff04.rst`` (S17). Rows 11 to
17 and S4 to S6 were made in scratch copies of the working tree, S7, S8 and
S10 from clean checkouts of the commits that their records name. Rows 18a
to 18 change the routed layout of run 17 (release 1.1, record ``run18.rst``).
Their timing is that of the change stage after its repair, their overflow
counts the edges of the incremental global route that ended over their
adjusted capacity (with free tracks), and their area that of run 17 with the
change.

Rows E1 to E4 are the metal-only change of release 1.3 on the routed layout
of run 21 (record ``eco01.rst``), with the router's timing of the changed
layout, and row S18 the sign-off of E4 in the working tree. Row S19 is the
release 1.2 part of ``make signoff`` from a clean checkout with an empty build
folder. Its release 1.3 part stopped on the frozen-table check, because the
derivation took spare types in the order of Python's per-process string
hash. Row S20 is ``make eco-signoff`` in the same clone after that fix
(commit ebaa5c9), which rebuilt E4's final DEF byte for byte. Their area is
that of run 21, since no cell was added. The attempts E2b and E3b of the
record are not listed. Rows E5a to E5 mend the release logic instead
(record ``eco02.rst``). The change stage times all corners in one session
and reads the SDCs before extraction, so its figures for E5 carry a port
budget 17 ps late. Timed one corner a session, E5 has +12.1 ps of setup and
+10.1 ps of hold. Row S21 is the sign-off of E5 in the working tree with
``--record``. Rows S22 and S23 are one ``make signoff`` from a
clean checkout of commit 153194c with an empty build folder. The clone took
the commits that recorded S21's figures and the bound on rerouted nets
before its release 1.3 part began. Row S24 is ``make eco-release`` in the
working tree. Rows S25 and S26 are one ``make signoff`` from a clean checkout
of commit 4a9abf9 with an empty build folder and home folder, with nothing
pulled into the clone, and row S27 is ``make eco-release`` in that clone
after it (record ``eco02.rst``, Section 8). Row S28 ran beside it in the
same clone with ``--record`` and six cores, and wrote figures equal to the
recorded ones, so ``runs/signoff.csv`` did not change.

Rows 19a to 22 are layouts of release 1.2 (records ``run19.rst`` and
``run21.rst``). Run 19a built the 1.1 RTL with the unchanged 1.1 flow of
commit f624b6a, and runs 19b, 20 and 22 ran in scratch checkouts of the
commits that their records name. Their timing is that of the ECO stage
with the router's extraction, or of global route where the run stopped
there.

2. Lane count
=============

The RTL of run 4 was synthesized for each accepted lane count with the same
script and settings. Areas are those of synthesis, and the register files and
the monitor add 5,097.4 um2 to each.

.. table:: Synthesis by lane count

   =====  ======  =========  ================  ===============
   LANES  Cells   Registers  Cell area (um2)   SLVT share
   =====  ======  =========  ================  ===============
   3      38,137  9,655      5,786.1           2.0%
   4      40,349  10,374     6,115.4           2.1%
   5      48,000  11,765     7,459.2           1.9%
   =====  ======  =========  ================  ===============

Placement of run 4 added 11% to the cell count (repair buffers and the buffers
behind the tie cells), without the 4,430 taps and end caps. Placement of run 5
added 13% at LANES = 5 (47,959 to 53,989 cells, without the 4,599 taps and end
caps).
