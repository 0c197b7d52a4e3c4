.. ---------------------------------------------------------------------------
.. run17.rst  Run 17, the final layout
.. ---------------------------------------------------------------------------

========================
Run 17: the final layout
========================

1. Result
=========

Run 17 is the layout of commit 94bb272, unchanged up to the release commit
8117489: the exact outline of run 11,
the register-file write clocks on a branch from the clock port that arrives
38.4 to 41.6 ps ahead of the registers' mean at the fast corner, the
register files' M5 straps every 2.16 um, and an ECO whose hold repair keeps
5 ps of setup margin. It routed with no violation, and sign-off run 6 passed
it.

.. code-block:: text

   cts: write clocks func_slow          245.7          65.1          67.9
   SIGNOFF PASS acanthus_tlp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Before and after
===================

The table compares the final layout with run 13, the same outline with every
register-file clock balanced onto the register tree, and with run 10, the
layout that was signed off on the first outline. Placed cells leave out taps,
end caps and fill. Hold cells are the cells that hold repair added. The
middle strip is the band between the pin channels of the two column pairs
(88.702 to 94.446 um, 1,070.1 um2). Timing, drop and power are the sign-off
runs' figures.

.. table:: Before and after the write-clock branch

   =====================================  ==============  ==============  ===============
   Figure                                 Run 10 (S3)     Run 13 (S4)     Run 17 (S6)
   =====================================  ==============  ==============  ===============
   Write clocks ahead of the mean, fast   0 ps            0 ps            38.4 to 41.6 ps
   Placed cells                           63,162          62,914          61,510
   Hold cells                             5,948           6,423           5,097
   Hold cell area                         377.8 um2       408.2 um2       322.4 um2
   Middle strip used by cells             50.6%           58.9%           55.1%
   Middle strip used by hold cells        3.8%            3.6%            1.3%
   Clock spread at the registers, fast    27.4 ps         35.2 ps         29.6 ps
   Setup slack, slow                      +33.1 ps        +32.2 ps        +26.4 ps
   Hold slack, fast                       +8.9 ps         +11.3 ps        +6.7 ps
   Static drop, VDD and VSS               0.88%, 0.80%    0.94%, 1.02%    0.86%, 0.85%
   Total power                            79.37 mW        79.16 mW        78.63 mW
   =====================================  ==============  ==============  ===============

The branch removed 1,326 hold cells against run 13 (21%), and 851 against
run 10, which had a tighter tree. The cells that hold repair still adds lead
mostly to scan inputs and flop data inputs, which the table below counts by
the pin that each cell leads to.

.. table:: Hold cells by the pin they lead to

   ===================================  ==========  ==========  ==========
   Pin                                  Run 10      Run 13      Run 17
   ===================================  ==========  ==========  ==========
   Scan input (SI), shift mode          3,298       3,755       3,368
   Flop data input (D)                  1,748       1,990       1,436
   Register-file write data             706         546         176
   Other cell inputs                    196         132         89
   ===================================  ==========  ==========  ==========

Scan hops and the west input registers keep the rest: a scan flop launches in
about 37 ps at the fast corner, and the hop, the 10 ps hold uncertainty and
the ECO's 10 ps margin leave most SI pins within reach of their bound, while
the west inputs may change at the registers' mean arrival and their
registers lie up to 22 ps after it. Neither depends on the register files'
clock, and neither was changed.

3. Slack by path class
======================

``make path-classes`` reads the final database one corner a session, with
parasitics from the router's extraction, and reports the worst setup slack
at the slow corner and the worst hold slack at the fast corner of each
class. The register-file write class holds the pins captured by the write
clock, and the read class those captured by the read clock and the paths
from the read data. The monitor's trim and enable budgets (0.8 ns setup,
0.3 ns hold against mon_clk) come from the project's monitor views.
Crossings are bounded by max delay only, so their hold figure is that of the
second synchronizer stage. The table gives run 13 and run 17 with the same
definitions.

.. table:: Worst slack by path class (ps)

   ========================  ==========  ==========  ==========  ==========
   Class                     Setup, 13   Hold, 13    Setup, 17   Hold, 17
   ========================  ==========  ==========  ==========  ==========
   West inputs               +231.6      +15.2       +223.2      +19.5
   West output               +132.5      +115.6      +180.3      +104.3
   East inputs               +25.6       +16.3       +26.7       +2.3
   East outputs              +34.8       +42.1       +37.8       +36.8
   North streams             +52.2       +26.5       +59.7       +20.5
   Register to register      +35.1       +12.3       +34.4       +11.6
   Register-file write       +69.2       +18.9       +41.0       +21.8
   Register-file read        +25.6       +16.3       +26.7       +2.3
   Monitor trim and enable   +7,905.8    +38.6       +7,877.0    +33.3
   Monitor code capture      +8,137.9    +1,350.3    +8,124.5    +1,354.1
   Crossings                 +543.8      +29.7       +509.8      +30.6
   Scan shift                +4,723.1    +12.3       +4,722.9    +11.6
   ========================  ==========  ==========  ==========  ==========

The worst path of each class in run 17, as the report gives it:

.. code-block:: text

   Class                    Mode       Setup  Setup endpoint                                                     Hold  Hold endpoint
   West inputs              func      +223.2  u_beat_input.input_data[411]$_DFF_P_/D                            +19.5  u_beat_input.input_data[457]$_DFF_P_/D
   West output              func      +180.3  dl_ready                                                         +104.3  dl_ready
   East inputs              func       +26.7  u_header_store.g_bank[0].g_slice[0].u_ram.u_macro/raddr_in[3]      +2.3  u_header_store.g_bank[2].g_slice[1].u_ram.u_macro/ren_in
   East outputs             func       +37.8  host_hdr_data[383]                                                +36.8  host_rd_data[349]
   North streams            func       +59.7  cfg_cmd_ready                                                     +20.5  u_control_registers.input_word[30]$_DFF_P_/D
   Register to register     func       +34.4  u_boundary_search.carry_at_or_after[7]$_DFFE_PP_/D                +11.6  g_lane[3].u_extract.ext_ohc_a[21]$_DFF_P_/SI
   Register-file write      func       +41.0  u_header_store.g_bank[2].g_slice[1].u_ram.u_macro/wdata_in[23]    +21.8  u_data_store.g_column[0].u_ram.u_macro/wdata_in[28]
   Register-file read       func       +26.7  u_header_store.g_bank[0].g_slice[0].u_ram.u_macro/raddr_in[3]      +2.3  u_header_store.g_bank[2].g_slice[1].u_ram.u_macro/ren_in
   Monitor trim and enable  func     +7877.0  u_monitor/enable                                                  +33.3  u_monitor/trim[4]
   Monitor code capture     func     +8124.5  u_monitor_interface.cell_code[7]$_DFFE_PP_/D                    +1354.1  u_monitor_interface.cell_code[5]$_DFFE_PP_/D
   Crossings                func      +509.8  u_monitor_interface.u_monitor_reset_sync.meta$_SDFF_PP1_/D        +30.6  u_monitor_interface.u_trim_acknowledge_sync.stable$_DFF_P_/D
   Scan shift               shift    +4722.9  scan_lockup_15/D                                                  +11.6  g_lane[3].u_extract.ext_ohc_a[21]$_DFF_P_/SI

The write class lost 28 ps of setup to the earlier write clock and gained
3 ps of hold, although most of its hold cells are gone. The worst setup and
hold paths of the design both end at the header store's read address and
read enable, from host_hdr_ready through the pop logic (Section 2 of the
record of run 16). The router's extraction reads their hold 4.4 ps below
sign-off's figure.

4. Not checked
==============

Setup at the fast corner and hold at the slow corner are not in the class
report, and the reset inputs and clock-gate enables belong to no class,
though they count in the worst of all paths. The register-file paths rest on
the register files' typical-only view under a 10% derate, so their figures
are estimates. The hold cells by pin are an attribution by a walk from each
hold cell to the first pin that is not another hold cell, and a cell that
feeds several pins is counted once for each.
