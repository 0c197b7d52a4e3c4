.. ---------------------------------------------------------------------------
.. run03.rst  Run 3, updated RTL without timing repair
.. ---------------------------------------------------------------------------

==========================================
Run 3: updated RTL without timing repair
==========================================

1. Result
=========

The updated front end (new boundary search and extraction ports) grew the
design to 40,349 cells and 10,374 registers, and the outline to 117.720 x
176.580 um. After detailed placement it missed 1 GHz by 64 ps on the header
store's read address, and by 10 ps on a few header output ports.

.. code-block:: text

     87.57   87.57 v u_header_store.read_ready[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    108.80  618.80 ^ _42284_/Y (AOI21x1_ASAP7_75t_R)          13.62 fF, 214 ps slew
     80.32  979.12 ^ rebuffer6466/Y (INVx1_ASAP7_75t_SL)       13.38 fF
                   -64.26   slack (VIOLATED)

   172.17  172.17 ^ u_header_store.g_lane[3].lane_data[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   14.83 fF
                    -9.89   slack (VIOLATED)

2. Cause and fix
================

Both paths end in single-drive cells that drive 12 to 15 fF of wire, about
70 um, and the flow sized nothing for timing after legalization. The detailed
placement stage now runs a setup repair between two legalizations. Run 4 has
the fix.

The floorplan check of that run then found the chains cut. Repair had put
inverter pairs between a QN and the next SI, and the check followed buffers
only. It now follows inverters too and fails a chain that arrives inverted.
The constraint check also found one tap cell without VSS: its rail ran 20 nm
below the keep-out's routing blockage and the grid had dropped it. Rows now
stop half a row and four sites short of the keep-out.

.. table:: Before and after

   ==================================  ===========  ===========
   Figure                              Run 3        Run 4
   ==================================  ===========  ===========
   Setup WNS after detailed placement  -64.3 ps     +44.9 ps
   Setup TNS after detailed placement  -159.4 ps    0.0 ps
   Cells after placement, no taps      not kept     44,878
   VSS check of the grid               fails        passes
   ==================================  ===========  ===========
