# -----------------------------------------------------------------------------
# pdn.tcl  Supply nets, core grid and macro grids
# -----------------------------------------------------------------------------

source flow/load.tcl

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# One M7 pair is centred on the monitor, so that its M6 pins drop straight
# onto the straps that the chip's M8 feeds
set monitor [$block findInst u_monitor]
set monitor_box [$monitor getBBox]
set monitor_centre [expr {([$monitor_box xMin] + [$monitor_box xMax]) / 2.0 / $dbu}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_centre_offset [expr {($m7_strap_width + $m7_strap_spacing) / 2.0 + $m7_strap_width / 2.0}]
set m7_offset [expr {fmod($monitor_centre - $core_x0 - $pair_centre_offset + $m7_strap_width / 2.0, $m7_strap_pitch)}]
if {$m7_offset < 0} { set m7_offset [expr {$m7_offset + $m7_strap_pitch}] }

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default array puts V6 cuts 34 nm apart where the rules ask for 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# =============================================================================
# Macro grids
# =============================================================================

# Register files: M5 straps across their M4 supply pins. The grid's halo stops
# short of the row cut, so the last rail above and below each column still
# meets the core straps.
define_pdn_grid -name register_files -macro -voltage_domains CORE \
    -cells [list $header_master $data_master] -halo [list $macro_pin_channel [expr {$macro_end_halo / 2}]]
add_pdn_stripe -grid register_files -layer M5 -width $sram_strap_width -spacing $m5_strap_spacing \
    -pitch $sram_strap_pitch -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# Monitor: its M6 pins straight to the M7 straps above
define_pdn_grid -name monitor -macro -voltage_domains CORE -cells [list $monitor_master]
add_pdn_connect -grid monitor -layers {M6 M7} -cut_pitch {0.34 0.08}

# =============================================================================
# Build
# =============================================================================

# The grid stops at routing blockages. M5 and M6 are blocked over the monitor
# while the grid is built, so that no core strap runs past its signal pins,
# and the blockages go again so that signal routes can reach those pins.
# Without them the core's M6 straps cross the monitor, and its M6 to M7
# connect stacks a second via array 8 nm from the monitor grid's, which
# breaks V6 spacing. Only the monitor grid may place vias there.
set grid_blockages {}
foreach layer {M5 M6} {
    lappend grid_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$monitor_box xMin] [$monitor_box yMin] [$monitor_box xMax] [$monitor_box yMax]]
}
pdngen
foreach blockage $grid_blockages { odb::dbObstruction_destroy $blockage }

save_stage 4_pdn
