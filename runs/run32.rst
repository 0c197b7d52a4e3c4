.. ---------------------------------------------------------------------------
.. run32.rst  Run 32, later clock leaves behind host_hdr_ready
.. ---------------------------------------------------------------------------

=====================================================
Run 32: later clock leaves behind ``host_hdr_ready``
=====================================================

1. Result
=========

Run 32 is the fourth attempt at the paths from ``host_hdr_ready`` and the
first layout of release 1.4 that meets setup at the slow corner. It takes
the flow of run 31 with two changes, each at the cause that the records of
runs 30 and 31 and sign-off run S29 give:

* the clock-tree stage clocks the registers that ``host_hdr_ready`` reaches
  with under 30 ps of slack 25 ps after the registers' mean at the slow
  corner (``flow/ready_clock.tcl``, commit 4a70695);
* the ECO stage gives a delay cell of its own to each pin that hold repair
  leaves under 3 ps, where the pin has the setup for it (``flow/eco.tcl``,
  commit 2d719cf).

The stages up to detailed routing ran at commit 4a70695 and the ECO stage
and the GDS at 2d719cf, all in the working tree with 4 threads. A clean
checkout with an empty build folder and home folder built the same stages
at the same commits and gave the same routed DEF (MD5 b6c6f9ae60d7...) and
the same final DEF (MD5 3b0b0beb5f22...).

.. table:: Router's timing of runs 31 and 32 (ps, slow-corner setup, fast-corner hold)

   ==============================  ===============  ===============
   Stage                           Run 31           Run 32
   ==============================  ===============  ===============
   Global route, before repair     not kept         -37.2, -6.0
   Global route, repaired          -28.2, +5.2      +17.0, +3.4
   TNS at global route             -1,067.7         0.0
   Detailed route                  -28.4, -0.3      +19.1, -6.3
   ECO stage, hold repair alone    -15.8, +3.8      +20.3, -6.3
   ECO stage, with pin delays      not run          +15.2, +3.2
   ==============================  ===============  ===============

2. Clock leaves behind the ready
================================

After the register tree and its branches, the stage takes the register
endpoints of ``host_hdr_ready`` with less than 30 ps of setup at the slow
corner. A register behind a lane clock gate is moved by the gate's clock
pin, so that the gate's enable and its 48 registers move together; any other
register by its own clock pin. The moved pins are grouped by the leaf net
that drives them, and each group gets buffers (``BUFx4f_ASAP7_75t_SL``) in
front of it until its registers are clocked 25 ps after the mean at the slow
corner, within the 5 ps tolerance of the macro branches.

.. code-block:: text

   cts: ready-clock leaves: 57 clock pins in 16 groups, 25 delay buffers
   groups, slow corner, from the registers' mean:  -7.8 to +3.8 ps before,
                                                  +20.1 to +33.7 ps after
   groups, fast corner, after:                     +8.8 to +21.4 ps

Before the change every path that these registers start had 76 ps or more
of setup, and their data inputs 37 ps or more of hold at the fast corner
(analysis of the clock tree of run 31), so the later clock costs no other
path. They are registers on port paths, so they must lie within 5% of the
period (45.5 ps) of the mean at every corner; the offset leaves about 12 ps
for the spread of the leaves and routing.

After the change global route ended repaired at +17.0 ps with no negative
endpoint, where run 31 ended at -28.2 ps with 1,067.7 ps of TNS.

3. Hold at the header store's read pins
=======================================

The setup repair of the ready tree came out faster than in run 31, and at
the fast corner nine read-address and read-enable pins of the header store's
register files missed their 50 ps hold by 0.2 to 6.3 ps after detailed
routing. Three rounds of the ECO stage's hold repair (554 hold buffers in the
first) left them where they were: the stage's hold repair takes only
endpoints that miss (the option set in the tool hooks), and it reported
these as left unrepaired although they had 46 to 68 ps of setup.

.. code-block:: text

   host_hdr_ready -> u_header_store.g_bank[1].g_slice[2].u_ram.u_macro/raddr_in[4]
      hold -6.31 ps at the fast corner, setup +68.3 ps at the slow corner

The ECO stage now gives each pin under 3 ps of hold, with 35 ps of setup or
more, a delay cell beside it, the fastest of a list that brings its hold to
3 ps. A first try with an LVT ``BUFx2`` first in the list took 35 to 40 ps
of setup for 16 to 20 ps of hold and left one pin at an estimated 8.7 ps of
setup; it was stopped and the list now begins with the SLVT ``BUFx2``. The
run then put 26 SLVT ``BUFx2`` at header store read pins, the 11 that missed
and 15 within 3 ps, and its first round ended with setup and hold met.

.. code-block:: text

   eco: round 1, 26 delay cells at pins that hold repair left
   eco: round 1, 580 cells more, 4 nets routed again
   eco: round 1 ends at setup 15.2 ps, hold 3.2 ps, met

4. Sign-off
===========

The slack check of the sign-off command on the final layout (``--only
slack,clocks``, in the working tree) passed every item but the pending row
of S29, which it asked to remove because nothing failed under it. Sign-off
run S32 and the release run are recorded in ``signoff08.rst``.

5. Not checked
==============

The router's figures above are its own extraction. The pin delay cells
were chosen on timing without the new wires' parasitics, and the round's
extraction then timed them.
