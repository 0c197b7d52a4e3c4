.. ---------------------------------------------------------------------------
.. run23.rst  Run 23, release 1.3 function at 0.909 ns
.. ---------------------------------------------------------------------------

============================================================
Run 23: the release 1.3 function at 0.909 ns, before any fix
============================================================

1. Result
=========

Run 23 (commit 2a76271) synthesized the release 1.3 function, now written in
the rule check and the control registers, with ``clk`` at 0.909 ns, and laid
it out with the floorplan and flow of release 1.2 up to global route and its
repair. Scan flops, clock gates, 5% OCV and the uncertainty are in. Only two
path classes fail, both from ``host_hdr_ready``, and global routing ends with
an overflow like that of release 1.2's routed runs.

.. code-block:: text

   cells 49426                      (synthesis; 48,040 for release 1.3)
   worst slack max 16.45            (placement, ideal clocks)
   worst slack max -7.3             (after the tree and its repair)
   worst slack max -128.4           (global route, before repair)
   worst slack max -19.4            (global route, after repair, TNS -165.3 ps)
   worst slack min 4.9

2. Paths
========

``make path-classes`` on the global-route database (wires estimated from the
global routes, one session a corner) gives the classes below. Setup is at the
slow corner and hold at the fast corner.

.. table:: Slack by path class, run 21 at 1.0 GHz against run 23 (ps)

   =====================  ================  ================
   Class                  Run 21            Run 23
   =====================  ================  ================
   West inputs            +213.6, +10.0     +252.8, +7.2
   West output            +109.7, +78.5     +55.9, +132.9
   East inputs            +11.0, +14.6      -17.7, +6.6
   East outputs           +45.9, +44.2      +12.8, +35.7
   North streams          +101.3, +20.1     +46.5, +13.9
   Register to register   +40.5, +10.2      +11.5, +5.0
   Boundary carry         not a class       +11.5, +33.4
   Register-file write    +51.8, +17.3      +39.9, +7.4
   Register-file read     +11.0, +10.2      -9.1, +6.6
   Crossings              +599.8, +28.6     +467.2, +25.8
   Scan shift             +4,694.7, +10.2   +4,659.4, +5.0
   =====================  ================  ================

The worst path of the east inputs ends at the enable of an output lane's
clock gate. The gate drives 192 flops and is clocked at 130.6 ps, where its
registers are clocked at about 268 ps, so its enable has about 140 ps less
time than a register's data pin.

.. code-block:: text

   839.38 v input external delay          host_hdr_ready
   906.55 v rebuffer14750/Y (INVx1_ASAP7_75t_SL)
   953.66 v _056540_/Y (OA332x2_ASAP7_75t_SL)
   973.70 ^ u_header_store.g_lane[2].u_gate.u_cell/ENA (ICGx3_ASAP7_75t_L)
   130.63 1039.63   clock network delay (propagated)
   -17.68   slack (VIOLATED)

The worst read path runs from the same input through the select of
``consumed`` and the increment of the read entry (AOI22, INV, OR2, AND2) to
the read address of bank 3, whose read clock arrives at 242.5 ps.

.. code-block:: text

   971.73 ^ remap18650/Y (AOI22x1_ASAP7_75t_SL)
  1037.67 ^ remap18665/Y (OR2x2_ASAP7_75t_SL)
  1075.95 ^ remap12672/Y (AND2x6_ASAP7_75t_SL)
  1080.60 ^ u_header_store.g_bank[3].g_slice[0].u_ram.u_macro/raddr_in[5]
    -9.07   slack (VIOLATED)

3. Decision
===========

The plan (Section 13.3) gives each failing class its fix: four clock gates of
48 flops for each output lane, and read addresses and enables prepared for
both values of the ready. The carry, east output and write classes meet
timing without a change. Detailed routing was not started, because setup was
19.4 ps short at global route.

4. Not checked
==============

The run stopped at global route, so no figure here is extracted or judged by
sign-off. Power, drop and DRC were not run.
