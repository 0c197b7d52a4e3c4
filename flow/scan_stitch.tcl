# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# -----------------------------------------------------------------------------

# Sourced by global_place.tcl once the cells have places.

# =============================================================================
# Clock domain of every scan flop
# =============================================================================

# Follows a clock net back through buffers, inverters and clock gates to the
# port that drives it
proc clock_source {net} {
    global clock_source_of
    set start $net
    if {[info exists clock_source_of($start)]} { return $clock_source_of($start) }
    set source unknown
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            set source [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} break
        set cell [[$driver getInst] getMaster]
        set cell_name [$cell getName]
        if {[string match ICG* $cell_name]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell_name]} {
            set input {}
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal]} { set input $iterm; break }
            }
            set net [$input getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    set clock_source_of($start) $source
    return $source
}

set core_flops {}
set monitor_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    switch $source {
        clk     { lappend core_flops $inst }
        mon_clk { lappend monitor_flops $inst }
        default { error "scan flop [$inst getName] is clocked from '$source'" }
    }
}

# =============================================================================
# Chain lengths and stripes
# =============================================================================

# Every chain gets the same count within one. The monitor chain takes its
# share less the monitor flops, which follow at its end behind the lockup.
set total [expr {[llength $core_flops] + [llength $monitor_flops]}]
set base  [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length($chain) [expr {$base + ($chain < $extra ? 1 : 0)}]
}
set core_share($monitor_chain) [expr {$length($monitor_chain) - [llength $monitor_flops]}]
if {$core_share($monitor_chain) < 0} { error "the monitor domain alone exceeds one chain" }

# Stripes run west to east in the order of the chains' scan_in pins
set pin_order {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    lassign [$bterm getFirstPinLocation] found x y
    lappend pin_order [list $chain $x]
}
set pin_order [lsort -integer -index 1 $pin_order]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
foreach inst $core_flops { lappend placed [list $inst {*}[centre $inst]] }
set placed [lsort -integer -index 1 $placed]

# Within its stripe a chain runs north through the western half and back
# south through the eastern half, so it starts and ends at the south edge
set first 0
foreach entry $pin_order {
    set chain [lindex $entry 0]
    set count [expr {[info exists core_share($chain)] ? $core_share($chain) : $length($chain)}]
    set stripe [lrange $placed $first [expr {$first + $count - 1}]]
    incr first $count
    set half [expr {[llength $stripe] / 2}]
    set west [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order($chain) [lmap item [concat $west $east] { lindex $item 0 }]
}

# Monitor flops from the one nearest the core part's end outwards
set tail {}
set left [lmap inst $monitor_flops { list $inst {*}[centre $inst] }]
set here [centre [lindex $order($monitor_chain) end]]
while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $left {
        set distance [expr {abs([lindex $item 1] - [lindex $here 0]) + abs([lindex $item 2] - [lindex $here 1])}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
    }
    lappend tail [lindex $left $best 0]
    set here [lrange [lindex $left $best] 1 2]
    set left [lreplace $left $best $best]
}

# A chain must not end on the first stage of a synchronizer, whose output may
# feed only the second stage
proc first_stage {inst} { return [regexp {\.meta(\$|$)} [$inst getName]] }
proc end_off_first_stage {chain_list} {
    set last [expr {[llength $chain_list] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain_list $index]]} break
    }
    if {$index < 0} { error "a chain holds first stages only" }
    if {$index == $last} { return $chain_list }
    set keep [lindex $chain_list $index]
    return [concat [lreplace $chain_list $index $index] [list $keep]]
}

# =============================================================================
# Stitching
# =============================================================================

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Removes a net that nothing reads, with the buffers and ties that drove only it
proc remove_unread {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver $iterm
    }
    set inputs {}
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} return
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unread $input }
}

# Drives a scan output from the chain in place of the RTL's constant
proc drive_port {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_unread $old
    }
    $bterm connect $net
}

set lockup_cell [[ord::get_db] findMaster $lockup_master]
set gate_cell   [[ord::get_db] findMaster $scan_gate_master]
set scan_enable [$block findNet scan_en]
set report [open $::env(FLOW_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set chain_list $order($chain)
    if {$chain == $monitor_chain} {
        set tail [end_off_first_stage $tail]
    } else {
        set chain_list [end_off_first_stage $chain_list]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $chain_list {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set last $inst
        puts $report "$chain\t[$inst getName]"
    }

    # The lockup latch is open while clk is low, so the monitor flops take the
    # core part's last bit half a cycle late, whatever the skew between trees
    if {$chain == $monitor_chain && [llength $tail]} {
        set last_core [lindex $chain_list end]
        set lockup [odb::dbInst_create $block $lockup_cell scan_lockup_$chain]
        [$lockup findITerm CLK] connect [[$last_core findITerm CLK] getNet]
        [$lockup findITerm D] connect $previous
        set previous [output_net $lockup Q]
        lassign [centre [lindex $tail 0]] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        puts $report "$chain\tscan_lockup_$chain"
        foreach inst $tail {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
            set last $inst
            puts $report "$chain\t[$inst getName]"
        }
    }

    # Each chain leaves through an AND with scan_en, so scan_out is 0 outside
    # shift, as the RTL ties it, and never unknown. A flop with a reset at the
    # end would still toggle in functional mode.
    set gate [odb::dbInst_create $block $gate_cell scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    lassign [centre $last] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    drive_port "scan_out\[$chain\]" [output_net $gate Y]
}
close $report

# The lockup latch and the output gates join the supply nets
global_connect

puts "scan: $scan_chain_count chains of $base to [expr {$base + ($extra ? 1 : 0)}] flops,\
      [llength $monitor_flops] monitor flops behind a lockup in chain $monitor_chain"
