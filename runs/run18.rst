.. ---------------------------------------------------------------------------
.. run18.rst  Run 18, release 1.1 on the release 1.0 layout
.. ---------------------------------------------------------------------------

==============================================
Run 18: Deferrable Memory Writes as a change
==============================================

1. Result
=========

Run 18 makes release 1.1 (DMWr under ``CONTROL`` bit 1, specification
section 12) as a change of the routed release 1.0 database. The start is the
1.0 layout rebuilt by ``make finish`` from the frozen scripts, whose
``11_final.def`` has the checksum of run 17 and of the release run (MD5
d312f7d0efc205704e8f3ef33b19701c). ``make eco-finish`` then derives the
edits, applies them, routes the changed nets, repairs the new cells, fills
and writes the GDS. Sign-off run 9 judged the result under
``signoff/acanthus_tlp_eco_dmwr.toml``.

.. code-block:: text

   derive_patch: the edited netlist matches the new synthesis at all 15992 points on 32768 further patterns
   derive_patch: 15992 compare points, 37 changed, 1 registers added
   derive_patch: 96 cells added, 20 removed, 127 pins rewired
   apply: u_control_registers.dmwr_enable$_DFFE_PP_ joins chain 7 after u_control_registers.pasid_enable\[36\]$_DFFE_PP_ (1.026 um away)
   apply: u_control_registers.dmwr_enable$_DFFE_PP_ clocked from clknet_leaf_100_clk (3.996 um from its buffer)
   apply: round 2, 220 nets routed again
   finish: 0 markers of the router's checker
   PASS  frozen       7 of 7 items passed

In both routing rounds the incremental global route ended with one gcell
edge one track over its adjusted capacity, where free tracks remained, and
the detailed route of the changed nets ended with no violation. The repair
round sized 36 of the new cells (33 of them to a faster threshold) and added
no cell. Each round of the stage took about a minute of routing, and the
whole stage, from the 1.0 database to the GDS, about four minutes.

2. Derivation of the edits
==========================

The patched RTL was synthesized by the release script (47,876 cells against
47,763 for 1.0), and the class type module on its own (nine gates). Both the
1.0 layout's netlist, written from ``11_final.odb``, and the new synthesis
were simulated in functional mode from the same values at every register,
port and macro output, in 8 passes of 16,384 random patterns. Of 15,992
compare points, 37 differed, exactly the list in
``eco/dmwr/changed_points.txt``: the status, reason and two tag registers of
each of the five lanes (35), and the reply register's bits 0 (ID version)
and 1 (``CONTROL`` bit 1). The new register ``dmwr_enable`` was the only one
added. A derivation whose points differ from that list stops, which
``make eco-checks`` shows on a list without the new register.

.. table:: Cells of the edit list

   ==============================================  =====  =======================================
   Part                                            Cells  Derived from
   ==============================================  =====  =======================================
   Class type module, one copy a lane              45     the module's netlist (9 gates) x 5
   Enable and polarity inverters                   25     one enable inverter and four inverted
                                                          Type bits a lane
   Reply bits and the new register's input         25     cones of the new synthesis, copied
                                                          down to nets that the 1.0 netlist has
   New register (scan flop)                        1      the new synthesis's register
   Total added                                     96
   Gates of 1.0 left without a load, removed       20     the old reply-bit cones
   ==============================================  =====  =======================================

The class type module changes Type bits 4, 3, 1 and 0 (to 0 for a DMWr when
the bit is set) and passes bits 7, 6, 5 and 2. In each lane its outputs drive
the 1.0 loads of those four bits that lie inside the cone of the lane's
changed points, 125 pins in all, in the polarity that each load sees. The
loads toward the header's Type field keep the received bits. The edited
netlist matched the new synthesis at every compare point on 32,768 further
patterns before anything was written, and the equivalence checker proved the
final netlist equal to the patched RTL (``make eco-own``).

The goals of the change's configuration follow from this list: at most 96
cells added (the edit list, since the repair added none), none moved and none
resized, and at most 309 nets rerouted. The 309 are the 220 nets whose pins
changed, which the stage routes again, and 89 neighbouring nets that the
detailed router moved to make room.

3. Attempts
===========

The first derivation copied the new synthesis's whole cone of each changed
point. It added 262 cells, and the copied rule logic, ten gates deep from the
Type registers at y 8 to 77 um to the header registers at y 137 to 175 um,
missed setup by 326 ps after routing and by 51.6 ps after its cells were
sized. Its hold repair, not yet confined to the new nets, padded 1,500 paths
of the 1.0 layout. The RTL was then written so that the change is a
substitution of the Type that the class decode reads, which leaves the timed
1.0 cone in place and adds only the short remap in front of it.

The second derivation (the substitution) met setup by 5.8 ps, but it tied
its reset and decode inputs to the roots of the 1.0 buffer trees, the
nearest to the source. The reset root (``u_core_reset_sync.stable``) then
drove 100 um more wire, and ``cfg_cmd_ready`` lost 45 ps of its 59.7 ps,
``host_rd_ready`` 21 ps and ``dl_ready`` 43 ps, which would have changed the
timing views that the chip holds. The final derivation lists every 1.0 net of
the needed value and lets the stage take the one whose driver is nearest to
the reading cell, and the new register is placed by its data input alone,
beside the configuration registers.

4. Before and after
===================

The table compares run 17 (release 1.0) with run 18. Slack by path class is
that of ``make path-classes`` on each final database, setup at the slow and
hold at the fast corner, with the router's extraction. Sign-off figures are
those of sign-off runs 7 and 9.

.. table:: Slack by path class, setup and hold (ps)

   =====================  ================  ================  ==================================
   Class                  Run 17            Run 18            Note
   =====================  ================  ================  ==================================
   West inputs            +223.2, +19.5     +223.0, +19.5
   West output            +180.3, +104.3    +180.1, +104.2
   East inputs            +26.7, +2.3       +26.4, +2.3
   East outputs           +37.8, +36.8      +37.5, +36.7
   North streams          +59.7, +20.5      +57.5, +20.4      ``cfg_cmd_ready``, one more load
                                                              on a reset leaf
   Register to register   +34.4, +11.6      +7.6, +11.6       the changed lane paths, from
                                                              Type bit 6 through the remap
   Register-file write    +41.0, +21.8      +41.0, +21.9
   Register-file read     +26.7, +2.3       +26.4, +2.3
   Monitor trim, enable   +7,877.0, +33.3   +7,874.7, +33.0
   Monitor code capture   +8,124.5, +1,354  +8,124.2, +1,354
   Crossings              +509.8, +30.6     +509.7, +30.6
   Scan shift             +4,722.9, +11.6   +4,722.8, +11.6
   =====================  ================  ================  ==================================

.. table:: Sign-off figures

   =============================  ==============  ==============
   Figure                         Run 17 (S7)     Run 18 (S9)
   =============================  ==============  ==============
   Placed cells                   61,510          61,586
   Setup slack, slow              +26.4 ps        +13.3 ps
   Hold slack, fast               +6.7 ps         +6.7 ps
   Static drop, VDD and VSS       0.86%, 0.85%    0.86%, 0.85%
   Drop at the monitor's pins     0.41%           0.41%
   Total power                    78.63 mW        78.63 mW
   Port register skew             20.9 ps         20.9 ps
   Cells added, removed           n/a             96, 20
   Cells moved, resized           n/a             0, 0
   Nets rerouted                  n/a             309
   =============================  ==============  ==============

5. Not checked
==============

* Whether a DMWr accepted in the cycles between the write's data word and its
  status word gets the old or the new value is not measured at the pins. The
  testbench accepts either outcome there, as the interface allows.
* The equivalence of the 1.1 netlist with the bit held at 0 to the 1.0 netlist
  was not proved separately. It follows from the proof against the patched
  RTL and the testbench runs of release 1.0, which pass on release 1.1 apart
  from the ID and ``CONTROL`` expectations that the release changes.
* The stage was run twice from the same inputs only as run 18 and in sign-off
  run 10, whose final DEFs are equal (MD5 27d67c6de8a639cb89cde90daf107b18).
  Their GDS files were not compared, because the GDS merge writes the date
  into its records.
