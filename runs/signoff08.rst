.. ---------------------------------------------------------------------------
.. signoff08.rst  Sign-off runs S32 and S33, release 1.4 on run 32
.. ---------------------------------------------------------------------------

==========================================================
Sign-off runs S32 and S33: release 1.4 on run 32
==========================================================

1. Clean checkout
=================

A clean checkout of the project with an empty build folder and an empty home
folder built the flow of run 32 and ran ``make signoff SIGNOFF_FLAGS=--record``
as one command (sign-off run S32). The clone began at commit 4a70695 and built
the stages up to detailed routing there (``make route``; a first start was
stopped at the clock-tree stage by a command of the working tree that ended
every router process, and make then redid that stage from the placed
database). It was then moved to commit 2d719cf, whose one change, the ECO
stage, it built with ``make finish``, and to commit 513bc9d, which removes
the pending row of S29 and changes no stage input, where ``make signoff``
ran (01:14 to 02:07, 3,168 s). Its routed and final DEFs equal those of run
32 in the working tree (MD5 b6c6f9ae60d7... and 3b0b0beb5f22...).

S32 ended in SIGNOFF PASS at ``clk`` 0.909 ns in functional and shift mode
at every corner, with every goal met, and every own check of ``make
signoff`` passed. With ``--record`` the record check wrote the 16 figures to
``runs/signoff.csv`` (commit 4fd872a) and compared nothing, so it reads not
applicable. The lock check is not applicable in a clone outside the project
folder.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 788 s
   PASS  clocks       13 of 13 items passed, 3019 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=9316.9 wire_length_um=6.9408e+05 power_mw=86.655
            period_ns=0.909 setup_slack_ns=0.014021 hold_slack_ns=0.002821 ...
   SIGNOFF PASS acanthus_tlp: 27 passed; not applicable: lock, frozen, antenna,
            rebuilt, levels, faults, record
   scan-sim: 16 of 16 chains pass
   Verdict: EQUIVALENT (exit 0)
   PASS keepout: no cell and no M1 to M4 signal wire inside
   PASS monitor_ir: 0.410% at the monitor's supply pins, limit 1.0%
   PASS vt_share: SLVT 13.1% of 60281 cells, limit 25%
   PASS scan_balance: lengths 729 to 730
   PASS share        760 spare cells, 1.26% of 60281 placed cells, limits 0.5% to 1.5%
   PASS coverage     60281 placed cells, worst 14.21 um in x or y from a group's centre
   PASS hold_total: 1644 hold cells, at most 2500
   PASS hold_scan: 286 hold cells lead to scan inputs, at most 800

Each own check's broken case failed as it must in the same run (keep-out,
monitor drop, hold cells, scan hops).

.. table:: Hold cells of run 32 by the pin they lead to (``make hold-cells``, S32)

   ========================  =======  ===========
   Pin led to                Cells    Area (um2)
   ========================  =======  ===========
   Scan input (SI)           286      17.9
   Flop data input (D)       1,081    83.6
   Register-file write       116      8.2
   Other                     162      13.7
   All                       1,644    123.3
   ========================  =======  ===========

2. Slack by path class
======================

``make path-classes`` on the final layout of run 32 in the working tree
(router's extraction) gives the classes below. The worst setup is now an
east output, ``host_hdr_data[589]``, launched by an output lane register
that run 32 clocks later (+12.7 ps); the worst hold is a header store read
address from ``host_hdr_ready`` (+2.1 ps). Sign-off reads +14.0 ps and
+2.8 ps.

.. table:: Slack by path class, run 32 (ps, setup at the slow corner, hold at the fast corner)

   =====================  ================
   Class                  Run 32, 0.909 ns
   =====================  ================
   West inputs            +262.5, +10.0
   West output            +80.0, +120.0
   East inputs            +13.8, +2.1
   East outputs           +12.7, +35.5
   North streams          +52.9, +14.4
   Register to register   +44.6, +9.9
   Boundary carry         +44.6, +27.3
   Register-file write    +67.7, +10.2
   Register-file read     +13.8, +2.1
   Crossings              +419.4, +26.3
   Scan shift             +4,700.9, +9.9
   =====================  ================

3. Release run
==============

``make release`` then ran once as one target in the same clone at commit
4fd872a, which adds the recorded figures and changes no stage input (02:12
to 03:20, 4,034 s, exit 0). Its sign-off under ``--release`` (sign-off run
S33) ended in SIGNOFF PASS with nothing open; the record check compared the
16 figures with those of S32 and passed. The own checks passed again and
the hand-off set was written (record ``handoff08.rst``).

.. code-block:: text

   port_skew/func/SS/clk: 0.043753 ns (at most 0.04545),
      u_header_store.g_lane[2].lane_data[94]$_DFF_P_/CLK at 0.2747, mean 0.231
   port_skew/func/FF/clk: 0.027283 ns (at most 0.04545)
   drop/VDD: 1.1053 % (at most 2.5), 7.74 mV at _055676_ (89.64, 55.08)
   drop/VSS: 1.451 % (at most 2.5), 10.2 mV at clkbuf_leaf_14_clk (89.316, 100.17)
   leakage_power_mw: 2.698
   SIGNOFF PASS acanthus_tlp: 28 passed; not applicable: lock, frozen, antenna,
            rebuilt, levels, faults

The port register skew at the slow corner is 43.8 ps against 45.5 ps: the
output lane registers that run 32 clocks later are the ones furthest from
the mean, so the later clock of Section 2 of record ``run32.rst`` has about
1.7 ps of room left under that limit.

4. Not checked
==============

The lock check does not apply in a clone outside the project folder, and
the locked files were not compared in these runs. ``signoff lock`` in the
working tree at commit 1730f1d, whose locked copies the clone's commits
share, ended in LOCK PASS (0 of 4 locked files missing or changed, no
pending row off the locked list).

4. Build from empty at one commit
=================================

S32 was built in steps across three commits. To close that gap, a clean
checkout of commit 499029e, whose changes since 513bc9d are documents only,
ran ``make signoff`` as one command with an empty build folder and an empty
home folder on a new machine (sign-off run S34, 15:36 to 16:23 on
24 December, 2,822 s, exit 0). It rebuilt every stage from synthesis to the
GDS at that commit. The routed and final DEFs equal those of run 32 (MD5
b6c6f9ae60d7... and 3b0b0beb5f22...), and without ``--record`` the record
check compared the figures with ``runs/signoff.csv`` and passed all 18 of
its items.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=9316.9 power_mw=86.655 period_ns=0.909
            setup_slack_ns=0.014021 hold_slack_ns=0.002821 ...
   SIGNOFF PASS acanthus_tlp: 28 passed; not applicable: lock, frozen, antenna,
            rebuilt, levels, faults
   port_skew/func/SS/clk: 0.043753 ns (at most 0.04545)
   drop/VDD: 1.1053 % (at most 2.5), drop/VSS: 1.451 % (at most 2.5)
   scan-sim: 16 of 16 chains pass
   Verdict: EQUIVALENT (exit 0)
   PASS monitor_ir: 0.410% at the monitor's supply pins, limit 1.0%
   PASS vt_share: SLVT 13.1% of 60281 cells, limit 25%
   PASS hold_total: 1644 hold cells, at most 2500
   PASS hold_scan: 286 hold cells lead to scan inputs, at most 800

Every own check passed and each broken case failed as it must. The lock
check is not applicable outside the project folder, as in S32.

