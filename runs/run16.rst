.. ---------------------------------------------------------------------------
.. run16.rst  Run 16, the write-clock branch from the clock port
.. ---------------------------------------------------------------------------

==================================================
Run 16: the write-clock branch from the clock port
==================================================

1. Result
=========

Run 16 starts the write-clock branch on the clock port's net beside the root
buffer, with the register files' M5 straps every 2.16 um as in run 15. The
write clocks came out on the offset, the layout routed with no violation, and
a sign-off run on it passed timing with 5.4 ps of setup slack. The ECO's hold
repair had put a delay cell on the read-enable path from host_hdr_ready,
which took 25 ps of setup from the worst path of the design.

.. code-block:: text

   cts: write-clock branch with 0 delay stages, mean -0.3 ps from the offset
   cts: write clocks func_slow          247.0          65.1          67.9
   cts: write clocks func_typical       183.3          47.8          50.4
   cts: write clocks func_fast          148.2          38.4          41.6

After the ECO the flow read +1.7 ps of setup slack on the path from
host_hdr_ready to the read enable of u_header_store.g_bank[2].g_slice[2],
with a delay cell (HB1xp67, 32.8 ps) on it (log excerpts of the tool notes).

2. Cause and fix
================

The read address and read enable of the header store come from
host_hdr_ready through the pop logic. Their window is narrow: the input may
change at the registers' mean arrival, the register file asks 55 ps of hold
under the derate, and the setup budget leaves about 25 ps. The hold repair of
the ECO padded a net shared by the hold-critical and the setup-critical
branches. Run 17 gives the hold repair the ECO's setup margin of 5 ps, so
that it pads only where setup can pay for it.

.. table:: Runs 13, 16 and 17

   =====================================  =============  =============  =============
   Figure                                 Run 13         Run 16         Run 17
   =====================================  =============  =============  =============
   Hold buffers from the tree stage       3,132          2,030          2,030
   Hold cells at global route             4,818          3,571          3,571
   Hold cells in the final layout         6,423          5,104          5,097
   Setup, hold after the ECO (flow)       +28.2, +12.3   +1.7, +10.1    +26.8, +0.6
   Setup, hold at sign-off                +32.2, +11.3   +5.4, +11.5    +26.4, +6.7
   =====================================  =============  =============  =============

The flow's hold figure of run 17 (+0.6 ps, with a note that not every end
could be padded to the 10 ps margin) is read by sign-off as +6.7 ps.
