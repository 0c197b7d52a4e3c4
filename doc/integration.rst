.. ---------------------------------------------------------------------------
.. integration.rst  Notes for placing the block in the chip
.. ---------------------------------------------------------------------------

==========================
acanthus-tlp integration
==========================

1. Block view
=============

The block is a rectangle whose west and east edges are 1.5 times its north and
south edges. Its size is given in the floorplan document for the run that
made it, and the hand-off LEF carries it. Signals use M1 to M7, and nothing of
the block lies above M7. The chip may cross the block on M8 and M9 only.

.. table:: Pin edges

   ======  ===========================================================
   Edge    Ports
   ======  ===========================================================
   West    ``clk`` and ``rst_n`` at mid-height, ``dl_*`` ordered by DW
           from south to north
   East    ``host_*``, grouped by header output lane
   North   ``cfg_*``
   South   ``mon_clk``, ``mon_rst_n``, ``scan_*``, ``test_mode``
   ======  ===========================================================

The data link layer abuts the west edge and drives the inputs within 400 ps of
the clock, the host interface uses 550 ps each way and the configuration unit
500 ps. Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every
output with a 4 fF load, so a longer chip wire needs its own repeater.

2. Supply
=========

The block's supply pins are its vertical M7 straps, VDD and VSS in pairs every
10.8 um. The chip's M8 grid is expected to run horizontal straps across them,
one VDD and one VSS strap every 21.6 um, with VDD centred 10.8 um above the
die's south edge and VSS 21.6 um above it, and to drop vias at every crossing
with a strap of its own net. Sign-off feeds the block at exactly those
crossings. A different chip pitch changes the block's drop, so it needs a new
sign-off run with the feed points of ``signoff/acanthus_tlp.power.toml``
written again by ``scripts/power_sources.py``.

The drop from the feed points to the cells is the block's share of the drop
limit. The chip's grid above the feed points adds its own drop, so the chip
must keep its share within what the block leaves of 2.5% on each rail and of
1.0% at the monitor's supply pins. The block's figures are in the README.

The monitor draws 0.8 mW from the core supply through its M6 pins, which drop
onto one VDD and VSS pair of M7 straps centred on it.

3. Clocks and resets
====================

``clk`` enters at the west edge at mid-height and ``mon_clk`` at the south
edge below the monitor. The two are asynchronous in functional mode. In the
shift mode both are driven at 100 MHz from one tester source and are timed as
one synchronous pair.

Each reset is asserted asynchronously and released inside the block by a
two-flop synchronizer. After a core reset the host must drop every header,
pointer and row it holds, the data link layer must start its first beat with a
new TLP at DW 0, and the configuration unit must start with a command word.
The interface specification gives the full behaviour.

4. Monitor keep-out
===================

The monitor sits at 40% of the die width from the west edge and at half the
height, inside a keep-out of 5 um on every side. The keep-out holds no cell
and no wire on M1 to M4. Chip wiring above the block stays on M8 and M9 and
so never reaches the keep-out.

5. Test
=======

Scan uses 16 chains from ``scan_in[k]`` to ``scan_out[k]``, whose lengths
differ by at most one flop, shifted at 100 MHz with ``scan_en`` and
``test_mode`` at 1. The four reset synchronizer flops are not on a chain. In
functional mode ``scan_out`` is held at 0.
