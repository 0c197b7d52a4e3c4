.. ---------------------------------------------------------------------------
.. run24.rst  Run 24, the ready as the last select
.. ---------------------------------------------------------------------------

==============================================================
Run 24: split lane gates and the ready as the last read select
==============================================================

1. Result
=========

Run 24 took both fixes of the plan (Section 13.3) into a scratch copy of the
working tree: four clock gates of 48 flops for each output lane, and the read
address, read enable and read-ready of each header bank prepared for both
values of ``host_hdr_ready``, which then selects last. The bench passed at
0.909 ns (16 of 16, 70.33 bytes per ns). The layout reached global route
with setup 61.4 ps short and a total of -32,287 ps, against -19.4 ps and
-165 ps in run 23, so the second fix was taken back.

.. code-block:: text

   worst slack max -6.4              (after the tree and its repair)
   worst slack max -96.5             (global route, before repair)
   worst slack max -61.4             (global route, after repair)
   tns max -32287.5

2. Clock gates
==============

The split worked as intended for the clock arrival: each lane gate is now
clocked at 178.3 ps at the slow corner, 48 ps later than the single gate of
run 23. Repair then sized one of them to ``ICGx6p67DC``, whose enable setup
is 116.7 ps at the slow corner against 53.6 ps for ``ICGx3``, and that gate
missed by 6.4 ps after the tree:

.. code-block:: text

   947.03 ^ u_header_store.g_lane[2].g_quarter[3].u_gate.u_cell/ENA (ICGx6p67DC_ASAP7_75t_R)
   178.30 1087.30   clock network delay (propagated)
  -116.71  940.59   library setup time
    -6.43   slack (VIOLATED)

The DC clock gates are barred from synthesis and layout from run 25 on.

3. Read select
==============

With the ready as the last select, the read address of each bank follows
``host_hdr_ready`` through one multiplexer. Its input changes at the mean
clock arrival (minimum delay 0), the header store's read clocks arrive about
40 ps earlier, and the register file asks about 50 ps of hold, so the short
path now misses hold at the fast corner on every bank. Hold repair inside the
setup repair put a 60.8 ps buffer (``hold20730``) on the net behind the
port's input buffer, which every path from the ready shares:

.. code-block:: text

   865.77 v input577/Y (BUFx6f_ASAP7_75t_SL)
   926.58 v hold20730/Y (BUFx2_ASAP7_75t_R)
  1181.17 ^ u_header_store.written_ahead[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   -61.37   slack (VIOLATED)

The old structure, whose increment follows the select, keeps the address
path long enough for hold (+6.6 ps at the fast corner in run 23) and misses
setup by 9.1 ps at the slow corner. Its read data has +383.9 ps of setup and
+157.2 ps of hold to the lane registers. Run 25 therefore keeps the old read
select and moves the header store's read clocks later by one buffer behind
each read clock buffer, which gives setup and takes hold on the same pins,
where the hold repair can pad each bank's branch.

4. Not checked
==============

The run stopped at global route in a scratch copy. No sign-off check ran on
it.
