# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, keep-out, pins and taps
# -----------------------------------------------------------------------------

source flow/load.tcl

set db [ord::get_db]

proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }
proc master_area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# =============================================================================
# Cell area with scan flops
# =============================================================================

# Every flop that the scan step will swap counts with the area of its twin
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# =============================================================================
# Macros
# =============================================================================

set monitor {}
set header_macros {}
set data_macros {}
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] \
        $monitor_master { set monitor $inst } \
        $header_master  { lappend header_macros $inst } \
        $data_master    { lappend data_macros $inst }
}
if {$monitor eq "" || [llength $header_macros] != 12 || [llength $data_macros] != 8} {
    error "expected one monitor, 12 header and 8 data macros, found [llength $monitor], [llength $header_macros], [llength $data_macros]"
}

set macro_width     [expr {[[[lindex $header_macros 0] getMaster] getWidth] / double($dbu)}]
set header_column_height [expr {6 * $header_pitch}]
set data_column_height   [expr {4 * $data_pitch}]
set pair_width      [expr {2 * $macro_width}]
set monitor_size    [expr {[[$monitor getMaster] getWidth] / double($dbu)}]
set keepout_size    [expr {$monitor_size + 2 * $monitor_keepout}]

# Area lost to each pair: the macros, a pin channel on both outer sides and the
# end halos above and below
set blocked_area 0.0
foreach column_height [list $header_column_height $data_column_height] {
    set blocked_area [expr {$blocked_area + ($pair_width + 2 * $macro_pin_channel) * ($column_height + 2 * $macro_end_halo)}]
}
set blocked_area [expr {$blocked_area + $keepout_size * $keepout_size}]

# =============================================================================
# Outline
# =============================================================================

# Core area = cells / utilization + blocked area, and the die is
# (W) x (1.5 W) with the core margin inside: solve
#   (W - 2m)(1.5 W - 2m) = core area
set core_area_needed [expr {$cell_area / $target_utilization + $blocked_area}]
set a $aspect_ratio
set b [expr {-2.0 * $core_margin * (1.0 + $aspect_ratio)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_area_needed}]
set die_w [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Core width in whole sites and the die around it; the die height is exactly
# 1.5 times the width (on the 1 nm grid), and the core takes the even number
# of whole rows that fits inside the margins
set core_w [snap_up [expr {$die_w - 2 * $core_margin}] $site_width]
set die_w  [expr {$core_w + 2 * $core_margin}]
set die_h  [expr {round($aspect_ratio * $die_w * 1000) / 1000.0}]
set core_h [expr {2 * $row_height * floor(($die_h - 2 * $core_margin) / (2 * $row_height) + 1e-9)}]

# Frozen outline
puts [format "floorplan: derived die %.3f x %.3f um, frozen die %.3f x %.3f um" \
    $die_w $die_h $frozen_die_width $frozen_die_height]
set die_w  $frozen_die_width
set die_h  $frozen_die_height
if {[microns $die_h] != round($aspect_ratio * [microns $die_w])} {
    error [format "frozen die %.3f x %.3f um is not exactly %.1f high by wide" $die_w $die_h $aspect_ratio]
}
set core_x0 $core_margin
set core_y0 $core_margin_south
set core_x1 [expr {$die_w - $core_margin}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]
if {$core_y1 > $die_h - $core_margin_south + 1e-6} {
    error [format "%d rows reach %.3f um, past the north margin of the %.3f um die" $core_rows $core_y1 $die_h]
}
puts [format "floorplan: core %.3f x %.3f um (%d rows), margins %.3f west and east, %.3f south, %.3f north" \
    $core_w $core_h $core_rows $core_x0 $core_y0 [expr {$die_h - $core_y1}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_mid_y [expr {($core_y0 + $core_y1) / 2.0}]

puts [format "floorplan: %d cells, %d flops, cell area %.1f um2 with scan flops" \
    [llength [$block getInsts]] $flop_count $cell_area]
puts [format "floorplan: blocked %.1f um2, core %.1f um2, free %.1f um2, die %.3f x %.3f um" \
    $blocked_area [expr {$core_w * $core_h}] [expr {$core_w * $core_h - $blocked_area}] $die_w $die_h]

# =============================================================================
# Monitor and keep-out
# =============================================================================

# Origin on the M5 and M6 track grids, so that the pins sit on tracks
set monitor_x [snap_down [expr {$monitor_x_fraction * $die_w - $monitor_size / 2}] $m5_pitch]
set monitor_y [snap_down [expr {$monitor_y_fraction * $die_h - $monitor_size / 2}] $m6_pitch]
place_macro -macro_name [$monitor getName] -location [list $monitor_x $monitor_y] -orientation R0 -exact
$monitor setPlacementStatus FIRM

set keepout [list [expr {$monitor_x - $monitor_keepout}] [expr {$monitor_y - $monitor_keepout}] \
                  [expr {$monitor_x + $monitor_size + $monitor_keepout}] [expr {$monitor_y + $monitor_size + $monitor_keepout}]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbBlockage_create $block [microns $keepout_x0] [microns $keepout_y0] [microns $keepout_x1] [microns $keepout_y1]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$::tech findLayer $layer] \
        [microns $keepout_x0] [microns $keepout_y0] [microns $keepout_x1] [microns $keepout_y1]
}

# =============================================================================
# Macro columns
# =============================================================================

# From the east: strip, pin channel, header pair, pin channel, middle strip,
# pin channel, data pair. Within a pair the first column faces west (R0) and
# the second faces east (MY), back to back.
# A pair moves west by whole sites until no M5 track crosses the pins of
# either column: those at the west edge of the first and the east edge of
# the second
proc track_crosses {lo hi} {
    global m5_pitch m5_offset
    set first [expr {ceil(($lo - $m5_offset) / $m5_pitch - 1e-6)}]
    return [expr {$m5_offset + $first * $m5_pitch <= $hi + 1e-6}]
}
proc clear_of_tracks {x} {
    global site_width pair_width macro_pin_depth
    for {set step 0} {$step < 8} {incr step} {
        set east [expr {$x + $pair_width}]
        if {![track_crosses $x [expr {$x + $macro_pin_depth}]] &&
            ![track_crosses [expr {$east - $macro_pin_depth}] $east]} {
            return [expr {round($x * 1000) / 1000.0}]
        }
        set x [expr {$x - $site_width}]
    }
    error "no site within eight of x $x keeps the M5 tracks off the macro pins"
}

set header_x [clear_of_tracks [snap_down [expr {$core_x1 - $east_strip - $macro_pin_channel - $pair_width}] $site_width]]
set data_x   [clear_of_tracks [snap_down [expr {$header_x - $macro_pin_channel - $middle_strip - $macro_pin_channel - $pair_width}] $site_width]]
set lane_gap [expr {$data_x - $macro_pin_channel - $keepout_x1}]
if {$lane_gap < 0} {
    error [format "data pair overlaps the keep-out by %.2f um" [expr {-$lane_gap}]]
}
puts [format "floorplan: data pair at x %.3f, header pair at x %.3f, %.2f um of lane band east of the keep-out" \
    $data_x $header_x $lane_gap]

# Column bottoms on the M4 pin grid, the columns centred on the core
set header_y [snap_down [expr {$core_mid_y - $header_column_height / 2}] $m4_pitch]
set data_y   [snap_down [expr {$core_mid_y - $data_column_height / 2}] $m4_pitch]

# Bank b of the header store covers rows 1.5b to 1.5b + 1.5, south to north,
# so each lane writes the bank beside it
foreach inst $header_macros {
    regexp {g_bank\[(\d+)\]\.g_slice\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bank slice
    set index  [expr {3 * $bank + $slice}]
    set row    [expr {$index / 2}]
    set column [expr {$index % 2}]
    set x [expr {$header_x + $column * $macro_width}]
    set y [expr {$header_y + $row * $header_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [expr {$column ? "MY" : "R0"}] -exact
    $inst setPlacementStatus FIRM
}

# Data column c holds DWs 2c and 2c + 1, south to north
foreach inst $data_macros {
    regexp {g_column\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
    set row    [expr {$index / 2}]
    set column [expr {$index % 2}]
    set x [expr {$data_x + $column * $macro_width}]
    set y [expr {$data_y + $row * $data_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [expr {$column ? "MY" : "R0"}] -exact
    $inst setPlacementStatus FIRM
}

# Pin channels and end halos stay free of cells
foreach {x y column_height} [list $header_x $header_y $header_column_height $data_x $data_y $data_column_height] {
    odb::dbBlockage_create $block \
        [microns [expr {$x - $macro_pin_channel}]] [microns [expr {$y - $macro_end_halo}]] \
        [microns [expr {$x + $pair_width + $macro_pin_channel}]] [microns [expr {$y + $column_height + $macro_end_halo}]]
}

# =============================================================================
# Rows and taps
# =============================================================================

# The keep-out is wider than the macro halo, so its rows are cut here, each
# into the parts west and east of it. Rows stop half a row and four sites
# short of it, because the grid drops a rail that runs within spacing of the
# keep-out's routing blockage and would leave the cells on it unconnected.
set cut_x0 [expr {$keepout_x0 - 4 * $site_width}]
set cut_x1 [expr {$keepout_x1 + 4 * $site_width}]
set cut_y0 [expr {$keepout_y0 - $row_height / 2}]
set cut_y1 [expr {$keepout_y1 + $row_height / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [microns $cut_y0] || [$box yMin] >= [microns $cut_y1]} continue
    set site    [$row getSite]
    set step    [$site getWidth]
    set name    [$row getName]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    set x0      [$box xMin]
    set x1      [$box xMax]
    set west_sites [expr {([microns $cut_x0] - $x0) / $step}]
    set east_x     [expr {$x0 + int(ceil(double([microns $cut_x1] - $x0) / $step)) * $step}]
    set east_sites [expr {($x1 - $east_x) / $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $x0 [lindex $origin 1] $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $site $east_x [lindex $origin 1] $orient HORIZONTAL $east_sites $step
}

# The remaining rows end at the pin channels and end halos of the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_pin_channel -halo_width_y $macro_end_halo

# =============================================================================
# Pins
# =============================================================================

# Spreads the ports evenly from lo to hi along one edge, in the given order,
# taking the layers in turn and putting each pin on a track of its layer
proc place_edge_pins {edge names layers lo hi} {
    global m4_pitch m4_offset m5_pitch m5_offset m6_pitch m6_offset die_w die_h
    set count [llength $names]
    set step  [expr {($hi - $lo) / double($count)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set pitch  [set [string tolower $layer]_pitch]
        set offset [set [string tolower $layer]_offset]
        set along  [expr {$lo + ($index + 0.5) * $step}]
        set along  [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list $die_w $along] }
            south { set location [list $along 0.0] }
            north { set location [list $along $die_h] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# West: DWs south to north, clock and reset at mid-height
set west_pins {}
for {set dw 0} {$dw < 16} {incr dw} {
    if {$dw == 8} { lappend west_pins dl_valid clk rst_n dl_ready }
    lappend west_pins "dl_dw_valid\[$dw\]"
    lappend west_pins {*}[bus_bits dl_data [expr {32 * $dw}] [expr {32 * $dw + 31}]]
}
place_edge_pins west $west_pins {M4} $core_y0 $core_y1

# East: one group per output lane, the data buffer port between lanes 1 and 2
# where the data pair stands
set host_data_pins [concat host_hdr_ready host_rd_req host_rd_ready [bus_bits host_rd_row 0 6] host_rd_valid \
    [bus_bits host_rd_data 0 511] host_free_valid host_free_ready [bus_bits host_free_dw 0 11] \
    [bus_bits host_data_wr_ptr 0 11]]
set east_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    if {$lane == 2} { lappend east_pins {*}$host_data_pins }
    lappend east_pins "host_hdr_valid\[$lane\]"
    lappend east_pins {*}[bus_bits host_hdr_data [expr {192 * $lane}] [expr {192 * $lane + 191}]]
}
place_edge_pins east $east_pins {M4 M6} $core_y0 $core_y1

# North: configuration streams over the lane bands
set north_pins [concat cfg_cmd_valid cfg_cmd_ready [bus_bits cfg_cmd_data 0 31] \
    cfg_rsp_valid cfg_rsp_ready [bus_bits cfg_rsp_data 0 31]]
place_edge_pins north $north_pins {M5} [expr {0.10 * $die_w}] [expr {0.55 * $die_w}]

# South: each chain's ports at the foot of its stripe, the monitor chain below
# the monitor beside its clock and reset
set stripe_w [expr {$core_w / double($scan_chain_count)}]
set monitor_stripe [expr {int(($monitor_x + $monitor_size / 2 - $core_x0) / $stripe_w)}]
set chain 0
for {set stripe 0} {$stripe < $scan_chain_count} {incr stripe} {
    set lo [expr {$core_x0 + $stripe * $stripe_w}]
    set hi [expr {$lo + $stripe_w}]
    if {$stripe == $monitor_stripe} {
        set names [list "scan_in\[$monitor_chain\]" mon_clk mon_rst_n scan_en test_mode "scan_out\[$monitor_chain\]"]
    } else {
        set names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
        incr chain
    }
    place_edge_pins south $names {M5} $lo $hi
}

save_stage 2_floorplan
