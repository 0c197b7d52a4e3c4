.. ---------------------------------------------------------------------------
.. run25.rst  Runs 25 to 29, the read window of the header store
.. ---------------------------------------------------------------------------

=====================================================
Runs 25 to 29: the read window of the header store
=====================================================

1. Result
=========

Runs 25 to 29 kept the four gates of each output lane from run 24, barred
the DC clock gates, and tried three ways to close the path from
``host_hdr_ready`` to the header store's read pins. Each ran in a scratch
copy of the working tree up to global route. None met setup, and each shows
the same cause: the read pins' setup at the slow corner and their 50 ps of
hold at the fast corner leave a window that the read clocks' position
narrows at both ends.

.. table:: Runs 25 to 29 at global route after repair (slow-corner setup, fast-corner hold)

   ===  =========================================  ==========  ==========  ===========
   Run  Change against run 23                      WNS (ps)    TNS (ps)    Hold (ps)
   ===  =========================================  ==========  ==========  ===========
   25   gates split, DC gates barred               -53.1       -15,627.3   +5.2
   26   as 25, an RVT buffer ahead of each         +0.3 [1]_   0.0 [1]_    -54.6 [1]_
        header read clock
   27   as 25, repair may not buffer the ready     -52.7       -2,042.8    +1.6
        inputs' trunks
   28   as 27, the ready as last read select       -34.3       -632.7      +1.0
   29   as 27 with the buffer of run 26            -90.3       -5,072.8    -50.6
   ===  =========================================  ==========  ==========  ===========

.. [1] After the clock tree; run 26 was stopped there.

2. Paths
========

In run 25 a hold cell of 52.9 ps sits on the net behind the ready's input
buffer, which every path from the ready shares, as in run 24. Run 27 holds
those nets while the repairs run. Hold repair then pads the read-enable
branch of a bank with two buffers, and that branch misses setup instead:

.. code-block:: text

   1053.24 v _051261_/Y (AO21x2_ASAP7_75t_SL)
   1105.04 v hold19433/Y (BUFx2_ASAP7_75t_R)
   1149.08 v hold19434/Y (BUFx2_ASAP7_75t_R)
   1149.86 v u_header_store.g_bank[0].g_slice[2].u_ram.u_macro/ren_in
    -52.69   slack (VIOLATED)

With the ready as the last select (run 28) the same happens on a read
address (``hold17132``, 59.2 ps, -34.3 ps). The buffer ahead of the read
clocks (runs 26 and 29) gives setup at the slow corner, but takes 16 ps of
hold at the fast corner, where the repair could not pad 62 ends without
losing setup, and left -54.6 ps.

3. Cause
========

The input changes at the reference register's clock, late-derated at the
slow corner and early-derated at the fast corner. In run 23 the header store's
read clocks, each behind its own buffer on the register tree, arrived about
20 ps before that register at the slow corner (242.5 ps early-derated
against 289.4 ps late-derated) and 17 ps after it at the fast corner (167.1
ps nominal against 150.5 ps), because the two buffers in front of each macro
scale less between the corners than the register tree does. The window is
then about 117 ps (fast corner) to 232 ps (slow corner) from the pin, and
every path must fit it. A buffer that delays the read clocks moves both ends
by about the same share.

The write clocks already have a branch of their own from the clock port,
tuned at the fast corner, and that branch scales between the corners as the
register tree does (37.7 to 41.0 ps ahead at the fast corner, 67.6 to 69.5
ps at the slow corner in run 25). A branch for the header store's read clocks,
set 15 ps after the registers' mean at the fast corner, puts them about 25
ps after it at the slow corner. The window then becomes about 95 to 250 ps,
which run 23's paths fit. That is run 30.

4. Not checked
==============

No run here was routed or judged by sign-off. The scratch copies were
removed after the figures above were taken.
