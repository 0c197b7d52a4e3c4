.. ---------------------------------------------------------------------------
.. handoff02.rst  Hand-off views of release 1.1, compared with 1.0
.. ---------------------------------------------------------------------------

====================================
Hand-off run 2: views of release 1.1
====================================

1. Result
=========

``make eco-handoff`` wrote the release 1.1 hand-off set to
``build/handoff-1.1`` from the routed block of run 18, the release 1.0 layout
with the DMWr change (96 cells added, 20 removed, none moved or resized, die
125.334 x 188.001 um). ``make eco-handoff-checks`` then compared each view
once with that block, and all 30 checks passed. The release 1.0 set in
``build/handoff`` had been written by an earlier version of the hand-off step,
so ``make handoff`` and ``make handoff-checks`` were run again on the run 17
layout first. They also passed 30 of 30, with the figures of hand-off run 1.

.. code-block:: text

   PASS sdc_func_ss: 1959 ports, 3880 port slacks, largest difference -0.000 ps (scan_en setup), limit 1.0 ps
   PASS model_ss: 76 arcs judged, limits 3.0 ps optimistic and 25.0 ps pessimistic, largest difference -7.6 ps at cfg_rsp_ready hold
   PASS model_ff: 76 arcs judged, limits 3.0 ps optimistic and 25.0 ps pessimistic, largest difference -3.9 ps at host_hdr_ready hold
   PASS size: abstract 125.334 x 188.001 um, die 125.334 x 188.001 um, GDS bounding box 125.334 x 188.001 um
   PASS pin_sides: 0 pins off their edge [], 0 without an edge []
   PASS netlist_pg_ss: 32 ports (1959 bits) against 32 of the model, 40 register-file supply pins without Liberty
   handoff-checks: 30 passed, 0 failed

``make handoff-compare`` compared the two sets once at the block boundary. The
abstracts and the port lists of both netlists are equal. Every timing arc of
the models moved, most by a few hundredths of a picosecond, and 16 arcs at the
slow corner by 1 ps or more. The largest difference is the minimum period of
``clk`` at the slow corner, 26.4 ps longer in release 1.1, because the new
class type logic of lane 2 lies on the worst register-to-register path. The
largest difference of a port arc is the clock-to-output of
``cfg_rsp_data[1]``, 9.1 ps later, because the new reply gate that reads the
register's output sits farther from it than the gate it replaces. Every port
delay of the stand-alone SDCs moved by the arrival of a new reference
register, by 2.05 ps at most.

.. code-block:: text

   PASS abstract_pins: 1959 pins with 2001 shapes, equal in name, direction, use, layer and shape
   PASS abstract_obstructions: 2201 rectangles on M1, M2, M3, M4, M5, M6, M7 equal
   PASS ports_v: 30 ports equal in order, direction and width
   CHANGED model_ss: 3880 arcs in both (13094 tables, 65 on a changed index, read at the earlier points), 3880 arcs moved by 0.01 ps or more, 16 of them by 1 ps or more, largest +26.38 ps at clk minimum_period from clk fall_constraint
   CHANGED sdc_func_ss: 22 of 22 port delays differ
   handoff_compare_releases: 9 passed, 0 failed, 12 changed, 1 same

2. Checks of the 1.1 views
==========================

The checks are those of hand-off run 1, on the views of release 1.1 and the
run 18 layout. The table gives the figures that differ from release 1.0.

.. table:: Hand-off checks, release 1.0 and 1.1

   ==========================  ==============================  ==============================
   Check                       Release 1.0                     Release 1.1
   ==========================  ==============================  ==============================
   Stand-alone SDCs (6)        pass, largest 0.001 ps          pass, largest 0.001 ps
   Model, slow corner          pass, -7.5 ps                   pass, -7.6 ps
                               ``cfg_rsp_ready`` hold          ``cfg_rsp_ready`` hold
   Model, fast corner          pass, -3.9 ps                   pass, -3.9 ps
                               ``host_hdr_ready`` hold         ``host_hdr_ready`` hold
   ``mon_rst_n``, not judged   +111.6 ps slow, +73.2 ps fast   +112.0 ps slow, +73.5 ps fast
   Abstract and GDS (16)       pass                            pass
   Netlists (6)                pass                            pass
   ==========================  ==============================  ==============================

The model check samples the first, middle and last bit of each bus, so it does
not time ``cfg_rsp_data[1]``, the port arc that moved most. Its flat figure
was traced instead (section 4) and agrees with the model's difference to
0.5 ps.

``make eco-handoff-checks`` brings the change's stages up to date before the
checks. Its synthesis of the patched sources ran again, because their
description had been written anew after the set was built. Both netlists came
out byte for byte as before, so no later stage ran, and the final ODB, DEF and
GDS kept their checksums.

3. Abstract and netlists
========================

``scripts/handoff_compare_releases.py`` reads both abstracts and compares
their macro statements, each pin's direction, use and shapes, and the
obstruction rectangles of each layer. Comment lines are not compared, and the
two that differ name the layout that each set was written from. The netlists
are compared by their module ports. All boundary items are equal, as the table
shows.

.. table:: Boundary items, release 1.1 against 1.0

   =========================  ===========================================================
   Item                       Result
   =========================  ===========================================================
   Size                       125.334 x 188.001 um in both
   Macro statements           CLASS, FOREIGN, ORIGIN, SYMMETRY and the header equal
   Pins                       1,957 signal pins, VDD and VSS with 2,001 shapes, equal
   Obstructions               2,201 rectangles on M1 to M7, equal
   Netlist ports              30 ports, and 32 with supplies, equal in order and width
   Model pins                 1,957 pins at each corner, equal in name and direction
   Monitor views              5 copied files, equal byte for byte
   =========================  ===========================================================

4. Timing models
================

An arc is named by its pin, related pin, timing type, timing sense and
``sdf_cond``. The model carries each clock-to-output arc twice, the early
times in the group with ``sdf_cond "1'b1"`` and the late times in the plain
group. Each table of release 1.1 is read at the index points of release 1.0.
Between 65 and 69 tables of a corner have an index that moved (the last
transition point or the first load point, which follow the block's own
figures), and these are interpolated linearly in the 1.1 table.

At the slow corner half of the arcs moved by 0.04 ps or less and 99% by
0.2 ps or less. The clock arrivals at the tree buffers of the traced paths
moved by similar amounts (up to 0.06 ps). The arcs that moved most are listed
below with their cause, each traced with sign-off's timer on the final DEF and
the hand-off SPEF of each release under the corner's model SDC.

.. table:: Largest arc differences, release 1.1 less 1.0 (ps)

   ======================================  =======  =======  =======  ==========================================
   Arc                                     Slow     Typical  Fast     Cause
   ======================================  =======  =======  =======  ==========================================
   ``clk`` minimum period                  +26.38   -0.02    -0.04    class type logic of lane 2 on the worst
                                                                      register-to-register path
   ``cfg_rsp_data[1]`` clock to output     +9.14    +5.58    +3.61    new reply gate 4.7 um from the register's
                                                                      output inverter
   ``cfg_rsp_data[0]`` clock to output     +7.07    +4.31    +2.77    new reply gate, as for bit 1
   ``cfg_rsp_ready`` hold                  +3.28    +2.18    +1.40    two removed reply gates unload its net
   ``cfg_rsp_data[27]`` clock to output    -3.15    -1.91    -1.28    rerouted neighbours, 0.49 fF less
                                                                      coupling
   ``host_data_wr_ptr[0]`` clock to        +2.51    +1.58    +1.16    rerouted neighbours, 0.31 fF more
   output                                                             coupling
   ======================================  =======  =======  =======  ==========================================

4.1 Minimum period
------------------

The slow model gives ``clk`` a minimum period of 966.04 ps in release 1.0 and
992.42 ps in release 1.1. Sign-off's timer gives 965.32 and 991.85 ps on the
two layouts, so both timers see the same change. In release 1.0 the worst
register-to-register path runs from
``u_boundary_search.head_tail_offset[1][0]`` to ``carry_at_or_after[7]`` with
34.7 ps of slack. In release 1.1 it runs from Type bit 6 of lane 2
(``g_lane[2].u_extract.ext_dw0[30]``) to ``g_lane[2].u_rule.tag_unsupported``
with 8.2 ps, where the same path had 209.2 ps before. It now reaches the
change's logic through a 1.0 buffer and inverter and passes five new gates
(the lane's class type module and its inverters), so it arrives at the first
1.0 gate of the decode 192.1 ps later.

.. code-block:: text

   release 1.0     4    2.26   26.85   64.08  465.31 ^ _060249_/Y (AND2x2_ASAP7_75t_R)
                   1    0.51   12.50   14.33  479.64 v _060250_/Y (INVx1_ASAP7_75t_R)
                   1    0.65   21.26   60.24  539.89 v _060251_/Y (AO33x2_ASAP7_75t_R)
   release 1.1     2    7.71   65.54   85.37  487.69 ^ load_slew10061/Y (BUFx2_ASAP7_75t_R)
                   2    2.79   43.48   43.75  531.44 v _060045_/Y (INVx1_ASAP7_75t_R)
                   1    2.28   26.57   27.58  559.02 v eco_dmwr_cell_110/Y (AND4x1_ASAP7_75t_SL)
                   1    0.89   14.88   29.80  588.82 v eco_dmwr_cell_106/Y (AND5x1_ASAP7_75t_SL)
                   4    2.40   32.50   20.65  609.47 ^ eco_dmwr_cell_104/Y (INVx1_ASAP7_75t_L)
                   3    2.02   23.42   41.07  650.54 ^ eco_dmwr_cell_102/Y (AND2x2_ASAP7_75t_R)
                   3    1.79   23.56   21.23  671.77 v eco_dmwr_cell_114/Y (INVx1_ASAP7_75t_R)
                   1    0.65   20.46   67.76  739.53 v _060251_/Y (AO33x2_ASAP7_75t_R)

The launch clock of that path also arrives 1.1 ps later, because two nets of
the lane's gated clock tree carry 0.4 and 1.0 fF more. The model therefore
says that the block meets its 1000 ps clock at the slow corner with 7.6 ps to
spare (uncertainty included), against 34.0 ps for release 1.0, close to the
register-to-register figures of runs 17 and 18 (+34.4 and +7.6 ps). At the
typical and fast corners another path sets the period, which moved by less
than 0.05 ps.

4.2 Reply bits 0 and 1
----------------------

Bits 0 and 1 of the reply register are changed points of release 1.1. Each
register's output inverter drives the output buffer and a reply gate that
returns the bit to the register's input. Release 1.1 removed the 1.0 gates
(``_077250_`` and ``_077253_``, beside the inverters) with the old reply-bit
cones, and the new gates (``eco_dmwr_cell_1`` and ``eco_dmwr_cell_21``) are
placed 5.7 and 4.7 um farther east. Both nets were routed again. The wire of
bit 1 grew from 1.3 to 6.6 um and its load from 1.23 to 1.94 fF, and that of
bit 0 from 1.7 to 7.2 um and from 1.32 to 1.88 fF. In flat timing the inverter
and the output buffer take the whole difference, and the clock reaches both
registers within 0.1 ps of release 1.0.

.. code-block:: text

   release 1.0     2    1.23   29.40   26.71  355.91 ^ _048993_/Y (INVx1_ASAP7_75t_R)
                   1    4.08   35.97   44.42  400.33 ^ output600/Y (BUFx2_ASAP7_75t_R)
                               35.98    0.40  400.73 ^ cfg_rsp_data[1] (out)
   release 1.1     2    1.94   38.53   32.48  361.79 ^ _048993_/Y (INVx1_ASAP7_75t_R)
                   1    4.09   36.09   47.73  409.52 ^ output600/Y (BUFx2_ASAP7_75t_R)
                               36.09    0.40  409.92 ^ cfg_rsp_data[1] (out)

Bit 1 reaches its port 9.2 ps later and bit 0 7.1 ps later in flat timing,
against largest differences of 8.8 and 6.8 ps in the late arcs of the model.

4.3 Other arcs
--------------

The hold of ``cfg_rsp_ready`` ends at ``cfg_rsp_data[5]`` through the OR gate
``_077247_``, whose output also fed the two removed reply gates. With two
loads fewer (8 to 6, 5.95 to 4.96 fF) the input reaches the register 2.9 ps
sooner, and the model asks 3.3 ps more hold at the port. The output nets of
``cfg_rsp_data[27]`` and ``host_data_wr_ptr[0]`` kept their routes, but
rerouted neighbours changed their coupling, from 1.33 to 0.85 fF and from
1.33 to 1.64 fF, which moves their clock-to-output by -3.2 and +2.5 ps.

The new register ``u_control_registers.dmwr_enable`` is clocked from
``clkbuf_leaf_100_clk``. That leaf's load rose from 17.29 to 18.01 fF, and its
29 registers of release 1.0 are clocked 0.4 to 0.8 ps later. They are
configuration registers, and none of them is on an arc that moved by 1 ps or
more.

The capacitances of 11 pins differ, by 0.009 fF at most: ``scan_out[15]``
(26.5405 to 26.5315 fF), the outputs ``cfg_rsp_data[1]`` to
``cfg_rsp_data[8]`` (0.0003 to 0.0085 fF), and ``scan_en`` and ``test_mode``
(0.0001 fF or less).

5. Stand-alone SDCs
===================

Each stand-alone SDC counts the port budgets from the register whose clock
arrival is nearest to the mean arrival. The new register and the changed loads
moved the mean, and another register became the reference of ``clk`` in five
of the six cases. Every port delay moved by the arrival difference of the two
references, with the opposite sign on outputs. The references of each release
are given below.

.. table:: Reference arrivals of clk, early and late (ps)

   ======  ========  =================  =================  ===============
   Mode    Corner    Release 1.0        Release 1.1        Difference
   ======  ========  =================  =================  ===============
   func    slow      224.089, 267.191   222.171, 269.236   -1.918, +2.045
   func    typical   166.654, 196.767   165.288, 198.227   -1.366, +1.460
   func    fast      134.807, 158.001   135.113, 157.770   +0.306, -0.231
   shift   slow      222.403, 266.084   221.859, 266.699   -0.544, +0.615
   shift   typical   165.288, 194.560   165.328, 194.577   +0.040, +0.017
   shift   fast      133.013, 155.572   133.035, 155.596   +0.022, +0.024
   ======  ========  =================  =================  ===============

In the shift mode at the fast corner the reference register is the same
(``u_beat_input.input_data[338]``). The references of ``mon_clk`` moved by
0.13 ps at most. No other line of the SDCs differs. In each mode and corner
the 1.1 SDC gave every port slack of the committed SDC to 0.001 ps
(section 2), so the 1.1 SDCs stand for the committed constraints on the 1.1
layout as those of 1.0 do on the 1.0 layout.

6. Broken set
=============

``make handoff-compare-case`` links the views of the 1.1 set into a folder of
its own and replaces the abstract with a copy that draws ``dl_data[0]`` on the
east edge (the broken abstract of ``make handoff-check-cases``). The
comparison failed on it and exited with status 1.

.. code-block:: text

   FAIL abstract_pins: 1 pins differ, first dl_data[0] M4 RECT 0 1.344 0.084 1.368 in build/handoff, M4 RECT 125.250 1.344 125.334 1.368 in build/handoff-compare/case/moved_pin
   handoff_compare_releases: 8 passed, 1 failed, 12 changed, 1 same

7. Not checked
==============

* The GDS and the SPEFs of the two releases are not compared with each
  other. Each is checked only against its own layout.
* The netlists are compared by their ports only.
* Arc differences between the releases are listed, not judged against a
  limit. Tables whose index moved are compared at the points of release 1.0
  only.
* No hand-off check judges the model's minimum period, and the model check
  does not sample ``cfg_rsp_data[1]``. Both were traced at the slow corner
  only.
* The minimum period of ``mon_clk`` (+2.27 ps at the slow corner) and the
  clock-to-output of ``cfg_rsp_data[30]``, ``cfg_cmd_ready`` and
  ``cfg_rsp_data[5]`` (+1.2 to +2.3 ps) were not traced.
* Everything that hand-off run 1 leaves unchecked is unchecked for
  release 1.1 too: the model at the typical corner and in the shift mode,
  port arcs outside the sample, the reset bound through the model, the SPEF
  beyond being read, the GDS beyond its reference cells and outline, antenna
  data, the netlist's supply pins against the model, and the monitor's copied
  views.
