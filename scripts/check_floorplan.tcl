# -----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

source flow/load.tcl

set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}
proc um {value} { return [expr {$value / double($::dbu)}] }
proc overlaps {box x0 y0 x1 y1} {
    return [overlap_at [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $x0 $y0 $x1 $y1]
}
proc overlap_at {corners x0 y0 x1 y1} {
    lassign $corners a0 b0 a1 b1
    return [expr {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# =============================================================================
# Outline and utilization
# =============================================================================

# Height exactly 1.5 times the width, to the database unit, on the frozen outline
set ratio [expr {$die_h / $die_w}]
verdict outline [expr {[$die dy] == round($aspect_ratio * [$die dx]) &&
                       [$die dx] == [microns $frozen_die_width] && [$die dy] == [microns $frozen_die_height]}] \
    [format "%.3f x %.3f um, height over width %.6f, frozen %.3f x %.3f um" \
        $die_w $die_h $ratio $frozen_die_width $frozen_die_height]

set monitor {}
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq $monitor_master} { set monitor $inst } else { lappend macros $inst }
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Free area as the floorplan counts it: the core less the macro pairs with
# their channels and end halos, and the keep-out
set blocked 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [um [$box dx]] * [um [$box dy]]}]
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
set utilization [expr {$cell_area / $free}]
verdict utilization [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $target_utilization + 0.12}] \
    [format "cells %.1f um2 over %.1f um2 free is %.1f%% (floorplan target %.0f%%, placement may add 12 points)" \
        $cell_area $free [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# =============================================================================
# Monitor and keep-out
# =============================================================================

set monitor_box [$monitor getBBox]
set centre_x [um [expr {([$monitor_box xMin] + [$monitor_box xMax]) / 2}]]
set centre_y [um [expr {([$monitor_box yMin] + [$monitor_box yMax]) / 2}]]
verdict monitor_place [expr {abs($centre_x - $monitor_x_fraction * $die_w) < 0.1 &&
                             abs($centre_y - $monitor_y_fraction * $die_h) < 0.1 &&
                             [$monitor getPlacementStatus] in {FIRM LOCKED COVER}}] \
    [format "centre %.3f, %.3f um, %s" $centre_x $centre_y [$monitor getPlacementStatus]]

set margin [microns $monitor_keepout]
set k0 [expr {[$monitor_box xMin] - $margin}]
set k1 [expr {[$monitor_box yMin] - $margin}]
set k2 [expr {[$monitor_box xMax] + $margin}]
set k3 [expr {[$monitor_box yMax] + $margin}]

set intruders {}
foreach inst [$block getInsts] {
    if {$inst eq $monitor} continue
    if {[overlaps [$inst getBBox] $k0 $k1 $k2 $k3]} { lappend intruders [$inst getName] }
}
verdict keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells in the keep-out [lrange $intruders 0 4]"

set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $k0 && [$box yMin] <= $k1 && [$box xMax] >= $k2 && [$box yMax] >= $k3} { set placement_blocked 1 }
}
set routing_blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $k0 && [$box yMin] <= $k1 && [$box xMax] >= $k2 && [$box yMax] >= $k3} {
        lappend routing_blocked [[$box getTechLayer] getName]
    }
}
set routing_blocked [lsort -unique $routing_blocked]
verdict keepout_blockages [expr {$placement_blocked && $routing_blocked eq {M1 M2 M3 M4}}] \
    "placement blockage $placement_blocked, routing blockages on [join $routing_blocked {, }]"

set low_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] in {M1 M2 M3 M4} && [overlaps $box $k0 $k1 $k2 $k3]} { incr low_wires }
        }
    }
}
verdict keepout_grid [expr {$low_wires == 0}] "$low_wires supply shapes on M1 to M4 in the keep-out"

# The signal pins on M5 must keep clear of the core straps that cross the
# monitor, 0.1 um at least
lassign [$monitor getLocation] monitor_x monitor_y
set pin_shapes {}
foreach iterm [$monitor getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_shapes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] + $monitor_x}] [expr {[$box yMin] + $monitor_y}] \
                [expr {[$box xMax] + $monitor_x}] [expr {[$box yMax] + $monitor_y}]]
        }
    }
}
set clearance [microns 0.1]
set crowded 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            foreach shape $pin_shapes {
                lassign $shape pin_layer x0 y0 x1 y1
                if {$pin_layer eq $layer && [overlaps $box [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                        [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]} { incr crowded }
            }
        }
    }
}
verdict monitor_pins [expr {[llength $pin_shapes] == 23 && $crowded == 0 && [$monitor getOrient] eq "R0"}] \
    "[llength $pin_shapes] signal pins, $crowded supply shapes within 0.1 um of them, [$monitor getOrient]"

# =============================================================================
# Macros
# =============================================================================

set orient_faults {}
set place_faults {}
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [string map {\\ ""} [$inst getName]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend place_faults "$name not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend place_faults "$name outside the core"
    }
    if {[$box xMin] < $k2} { lappend place_faults "$name west of the keep-out's east edge" }
    foreach other $boxes {
        if {[overlaps $box {*}$other]} { lappend place_faults "$name overlaps another macro" }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    # Pins face the channel: R0 in the west column of a pair, MY in the east
    if {[regexp {g_bank\[(\d+)\]\.g_slice\[(\d+)\]} $name -> bank slice]} {
        set column [expr {(3 * $bank + $slice) % 2}]
    } elseif {[regexp {g_column\[(\d+)\]} $name -> index]} {
        set column [expr {$index % 2}]
    } else {
        lappend orient_faults "$name is no register file of the stores"
        continue
    }
    set expected [expr {$column ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} { lappend orient_faults "$name [$inst getOrient], not $expected" }
}
# No M5 track may cross a column's signal pins, at the macro's west edge in
# R0 and its east edge in MY
set track_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set lo [expr {[um [$box xMax]] - $macro_pin_depth}]
    } else {
        set lo [um [$box xMin]]
    }
    set hi    [expr {$lo + $macro_pin_depth}]
    set first [expr {ceil(($lo - $m5_offset) / $m5_pitch - 1e-6)}]
    set track [expr {$m5_offset + $first * $m5_pitch}]
    if {$track <= $hi + 1e-6} {
        lappend track_faults [format "%s pins %.3f to %.3f, track %.3f" [string map {\\ ""} [$inst getName]] $lo $hi $track]
    }
}

verdict macro_count [expr {[llength $macros] == 20}] "[llength $macros] register files"
verdict macro_place [expr {[llength $place_faults] == 0}] [expr {[llength $place_faults] ? [lrange $place_faults 0 4] : "fixed, in the core, east of the keep-out, apart"}]
verdict macro_orient [expr {[llength $orient_faults] == 0}] [expr {[llength $orient_faults] ? [lrange $orient_faults 0 4] : "every column faces its channel"}]
verdict macro_pin_tracks [expr {[llength $track_faults] == 0}] [expr {[llength $track_faults] ? [lrange $track_faults 0 4] : "no M5 track crosses a register file's pins"}]

# =============================================================================
# Pins
# =============================================================================

proc port_side {name} {
    switch -glob -- $name {
        dl_* - clk - rst_n        { return west }
        host_*                    { return east }
        cfg_*                     { return north }
        mon_* - scan_* - test_mode { return south }
    }
    return unknown
}

set side_faults {}
set west_order {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} { lappend side_faults "$name unplaced"; continue }
    set distances [dict create west $x east [expr {[$die xMax] - $x}] south $y north [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {$side ne [port_side $name]} { lappend side_faults "$name on $side" }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {M4 M5 M6 M7}} { lappend side_faults "$name on $layer" }
    if {[regexp {^dl_data\[(\d+)\]$} $name -> bit]} { lappend west_order [list [expr {$bit / 32}] $y] }
    if {$name in {clk rst_n}} { set pin_y($name) [um $y] }
}
verdict pin_sides [expr {[llength $side_faults] == 0}] [expr {[llength $side_faults] ? [lrange $side_faults 0 4] : "every port on its edge"}]

set order_ok 1
set previous -1
foreach item [lsort -integer -index 1 $west_order] {
    if {[lindex $item 0] < $previous} { set order_ok 0 }
    set previous [lindex $item 0]
}
verdict pin_order [expr {$order_ok && abs($pin_y(clk) - $die_h / 2) < 0.05 * $die_h && abs($pin_y(rst_n) - $die_h / 2) < 0.05 * $die_h}] \
    [format "dl_data DWs south to north %s, clk at %.1f and rst_n at %.1f of %.1f um" \
        [expr {$order_ok ? "in order" : "out of order"}] $pin_y(clk) $pin_y(rst_n) $die_h]

# =============================================================================
# Routing layers
# =============================================================================

set top_signal [lindex [split $signal_layers -] 1]
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} { incr high_shapes }
        }
    }
}
verdict routing_layers [expr {[[$tech findLayer $top_signal] getRoutingLevel] <= 7 && $high_shapes == 0}] \
    "signals on $signal_layers, $high_shapes supply shapes above M7"

# =============================================================================
# Scan chains
# =============================================================================

# Follows each chain from its scan_in port through SI and QN to scan_out, and
# through the buffers and inverter pairs that repair puts on the way. Each
# answer is a list of {iterm inversions}.
proc repeater {inst} { return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] }
proc inverts {inst} { return [string match INV* [[$inst getMaster] getName]] }

proc sink_of {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin  [[$iterm getMTerm] getName]
        if {([string match {SDFH*} $cell] && $pin eq "SI") || ([string match {DLL*} $cell] && $pin eq "D")} {
            lappend found [list $iterm $inversions]
        } elseif {[repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[sink_of [$output getNet] [expr {$inversions + [inverts $inst]}]]
                }
            }
        }
    }
    return $found
}

# Follows a net back through repeaters to the port that drives it, true if
# that is the named port and the way does not invert
proc driven_by_port {net name} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getName] eq $name} { return [expr {$inversions % 2 == 0}] }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
        }
        if {$driver eq "" || ![repeater $driver]} { return 0 }
        incr inversions [inverts $driver]
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return 0
}

# An AND whose other input comes from scan_en
proc scan_gate_input {iterm} {
    set inst [$iterm getInst]
    if {![string match AND2* [[$inst getMaster] getName]]} { return 0 }
    foreach other [$inst getITerms] {
        if {$other eq $iterm || ![$other isInputSignal]} continue
        return [expr {[$other getNet] ne "NULL" && [driven_by_port [$other getNet] scan_en]}]
    }
    return 0
}

# Follows a chain's last net forward to the named port through repeaters and
# scan_en gates. Answers the number of gates passed, or -1 where the port is
# not reached without inversion.
proc gates_to_port {net name {inversions 0} {gates 0}} {
    foreach port [$net getBTerms] {
        if {[$port getName] eq $name && $inversions % 2 == 0} { return $gates }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[repeater $inst]} {
            set step_inversions [expr {$inversions + [inverts $inst]}]
            set step_gates $gates
        } elseif {[scan_gate_input $iterm]} {
            set step_inversions $inversions
            set step_gates [expr {$gates + 1}]
        } else {
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set found [gates_to_port [$output getNet] $name $step_inversions $step_gates]
            if {$found >= 0} { return $found }
        }
    }
    return -1
}

set chain_faults {}
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set lockups 0
    set last {}
    set gates -1
    while {$net ne "NULL"} {
        set sinks [sink_of $net]
        if {[llength $sinks] == 0} {
            set gates [gates_to_port $net "scan_out\[$chain\]"]
            break
        }
        if {[llength $sinks] > 1} { lappend chain_faults "chain $chain forks"; break }
        lassign [lindex $sinks 0] sink inversions
        if {$inversions % 2} { lappend chain_faults "chain $chain is inverted before [[$sink getInst] getName]" }
        set inst [$sink getInst]
        if {[string match {DLL*} [[$inst getMaster] getName]]} {
            incr lockups
            set net [[$inst findITerm Q] getNet]
        } else {
            incr length
            set last $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {$length > 100000} { lappend chain_faults "chain $chain loops"; break }
    }
    if {$gates < 0} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    } elseif {$gates != 1} {
        lappend chain_faults "chain $chain reaches scan_out\[$chain\] through $gates scan_en gates"
    }
    if {$last ne "" && [regexp {\.meta(\$|$)} [$last getName]]} { lappend chain_faults "chain $chain ends on a first stage" }
    if {$lockups != ($chain == $monitor_chain ? 1 : 0)} { lappend chain_faults "chain $chain has $lockups lockup latches" }
    lappend lengths $length
    incr chained $length
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    # A spare flop counts once a change has clocked it, since it must then be chained
    set spare_unused 0
    if {[string match spare_* [$inst getName]] && [string match {SDFH*} $cell]} {
        set clock_net [[$inst findITerm CLK] getNet]
        set spare_unused 1
        if {$clock_net ne "NULL"} {
            set driver [$clock_net getFirstOutput]
            if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} { set spare_unused 0 }
        }
    }
    if {[string match {SDFH*} $cell] && !$spare_unused} { incr scan_flops }
    if {[regexp {^DFF} $cell] && ![regexp {u_(core|mon)_reset_sync\.} [$inst getName]]} { lappend plain_flops [$inst getName] }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
verdict scan_chains [expr {[llength $lengths] == $scan_chain_count && [llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [lrange $chain_faults 0 4] : "$scan_chain_count chains, each to scan_out through a scan_en gate, one lockup in chain $monitor_chain"}]
verdict scan_balance [expr {$longest - $shortest <= 1}] "lengths $shortest to $longest"
verdict scan_coverage [expr {$chained == $scan_flops && [llength $plain_flops] == 0}] \
    "$chained of $scan_flops scan flops chained, [llength $plain_flops] flops outside the reset synchronizers without scan"

# =============================================================================
# Design rules
# =============================================================================

# Macros, grid, pins and cells must be clean before any signal is routed
set drc_report "[file rootname $::env(STAGE_INPUT)]_drc.rpt"
drt::check_drc -output_file $drc_report
set markers {}
set stream [open $drc_report]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} { lappend markers [string trim $kind] }
    if {[regexp {on Layer (\S+)} $line -> layer]} { lset markers end "[lindex $markers end] on $layer" }
}
close $stream
set kinds {}
foreach marker [lsort -unique $markers] { lappend kinds "[llength [lsearch -all -exact $markers $marker]] $marker" }
verdict placed_drc [expr {[llength $markers] == 0}] \
    [expr {[llength $markers] ? "[llength $markers] markers: [join $kinds {, }]" : "no marker of the router's checker"}]

puts "check_floorplan: $failures failed"
if {$failures} { exit 1 }
