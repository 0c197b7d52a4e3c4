# -----------------------------------------------------------------------------
# settings.tcl  Flow settings by stage
# -----------------------------------------------------------------------------

# =============================================================================
# Libraries and design
# =============================================================================

set top_module      acanthus_tlp
set site_name       asap7sc7p5t
set tap_master      TAPCELL_ASAP7_75t_R
set monitor_master  thermal_process_monitor
set header_master   fakeregfile_64x64
set data_master     fakeregfile_128x64

# =============================================================================
# Floorplan
# =============================================================================

set target_utilization   0.52
set aspect_ratio         1.5

# Outline frozen with the RTL. The floorplan still derives the outline from
# the synthesized area and reports the difference, but builds this one.
# The height is exactly 1.5 times the width (188.001 um); the core keeps its
# 690 rows, and the margins above and below take the rest. The core starts on
# a whole row (0.81 um, three rows of the M2 track pattern) from the die's
# south edge, so that the rows keep the kit's M2 tracks.
set frozen_die_width     125.334
set frozen_die_height    188.001
set core_rows            690
set core_margin          1.08
set core_margin_south    0.81
set row_height           0.27
set site_width           0.054

# Monitor and its keep-out
set monitor_x_fraction   0.40
set monitor_y_fraction   0.50
set monitor_keepout      5.0

# Macro columns, from the east edge inwards. The pin channel is the row-free
# band in front of the pins of each column; the strips hold logic.
set macro_pin_channel    2.16
set macro_end_halo       1.08
set middle_strip         5.40
set east_strip           8.64

# Stacked header macros are 80 nm apart, because their M4 obstructions count
# as wide metal and need 72 nm. The data macros abut exactly. Both pitches are
# whole M4 tracks, so the pins stay on the grid.
set header_pitch         28.080
set data_pitch           33.600

# The register files' M4 signal pins reach 24 nm into the macro from its pin
# edge. No M5 track may cross them, or the router drops vias onto the pins at
# the very edge, whose M4 ends then break spacing to the supply pins beside.
set macro_pin_depth      0.024

# Pin grids of the kit's layers
set m4_pitch             0.048
set m4_offset            0.012
set m5_pitch             0.048
set m5_offset            0.012
set m6_pitch             0.064
set m6_offset            0.016

# =============================================================================
# Taps
# =============================================================================

set tap_distance         25

# =============================================================================
# Power grid
# =============================================================================

# The register files draw most of the current. Twice the M7 straps of the
# first grid (each one a feed point for the chip's M8) and wider M5 in the
# core halve the static drop. The register files' M5 straps stay every
# 2.16 um: at 1.08 um their vias to M6 left too few M6 tracks for the wires
# that cross the header pair.
set rail_width           0.018
set m5_strap_width       0.312
set m5_strap_spacing     0.072
set m5_strap_pitch       5.40
set m5_strap_offset      0.30
set m6_strap_width       0.288
set m6_strap_spacing     0.096
set m6_strap_pitch       5.40
set m6_strap_offset      0.513
set m7_strap_width       0.544
set m7_strap_spacing     0.608
set m7_strap_pitch       5.40
set m7_strap_offset      1.20
set sram_strap_width     0.216
set sram_strap_pitch     2.16

# =============================================================================
# Scan
# =============================================================================

set scan_chain_count     16
set monitor_chain        15
set lockup_master        DLLx1_ASAP7_75t_R
set scan_gate_master     AND2x2_ASAP7_75t_R

# =============================================================================
# Placement
# =============================================================================

set signal_layers        M2-M7
set clock_layers         M4-M7
set place_density        0.62

# =============================================================================
# Spare cells
# =============================================================================

# Grid of 524 sites by 100 rows, whose columns stand on the middle and east
# strips, and one more group at the class decode of each lane
set spare_pitch_x        28.296
set spare_pitch_y        27.000
set spare_offset_x       6.696
set spare_offset_y       12.960
set spare_reach          15.0
set spare_group_rows     4

# Inputs that a line does not name are tied low. Each level is the state of
# least leakage, except that SE and SI stay low, so that a spare flop takes D
# as soon as its clock and data are wired.
#   Name    Master                 Count  Inputs tied high
set spare_cells {
    inv     INVx1_ASAP7_75t_R      2      {A}
    buf     BUFx2_ASAP7_75t_R      2      {}
    nand2   NAND2x1_ASAP7_75t_R    2      {}
    nor2    NOR2x1_ASAP7_75t_R     2      {A B}
    aoi22   AOI22x1_ASAP7_75t_R    1      {A1 A2 B1 B2}
    oai22   OAI22x1_ASAP7_75t_R    1      {A1 A2 B1 B2}
    xor2    XOR2x2_ASAP7_75t_R     1      {A B}
    ao22    AO22x1_ASAP7_75t_R     1      {A1 A2 B1 B2}
    sdfh    SDFHx1_ASAP7_75t_R     2      {CLK D}
}
set spare_tie_high       TIEHIx1_ASAP7_75t_R
set spare_tie_low        TIELOx1_ASAP7_75t_R
set spare_tie_fanout     8

# Class decode of a lane, the cells between its Type registers and its
# status and tag registers
set spare_lane_sources   {^g_lane\[(\d+)\]\.u_extract\.ext_dw0\[(2[4-9]|3[01])\]}
set spare_lane_sinks     {^g_lane\[(\d+)\]\.u_rule\.(hdr_data\[(18[7-9]|19[01])\]|tag_)}

# =============================================================================
# Clock tree
# =============================================================================

# The register files' write clocks arrive this much ahead of the registers'
# mean at the fast corner, which covers their 50 ps hold without delay
# cells. The header store's read clocks, on a branch of their own too,
# arrive this much after the mean at the fast corner and about twice as much
# at the slow corner, which widens the window of their read address from
# host_hdr_ready (run 30). The data store's read clocks stay on the mean.
set macro_write_clock_offset  40.0
set header_read_clock_offset  15.0
set macro_clock_tolerance     5.0

# Ready inputs that reach logic in the cycle they arrive
set unregistered_ready_ports  {host_hdr_ready cfg_rsp_ready}

# Registers that host_hdr_ready reaches in the cycle, with less than the
# selection slack at the slow corner after the register tree, are clocked
# the offset after the registers' mean at the slow corner, through at most
# this many delay buffers of their own (flow/ready_clock.tcl, after sign-off
# run S29)
set ready_clock_ports         {host_hdr_ready}
set ready_clock_slack         30.0
set ready_clock_offset        25.0
set ready_clock_stages        4
set ready_clock_buffer        BUFx4f_ASAP7_75t_SL

# A load of test_mode further than this from the port's inverter gets a
# buffer of its own (um)
set test_mode_reach           20.0
