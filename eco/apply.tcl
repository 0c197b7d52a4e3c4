# -----------------------------------------------------------------------------
# apply.tcl  Functional change on the routed release database
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/scenes.tcl
source flow/stage_reports.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {DFFHQx4_ASAP7_75t_* DHL* DLL*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
source $::env(ECO_PATCH)

set db [ord::get_db]
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc must_find {kind name} {
    set found [$::block find$kind $name]
    if {$found eq "NULL"} { error "apply: no $kind $name in the database" }
    return $found
}

# A pin that may take any of several nets of the same value takes the one
# whose driver is nearest to the given place
proc nearest_candidate {token x y} {
    set best {}
    foreach name [dict get $::choices $token] {
        set net [must_find Net $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] dx dy
        set span [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $span < [lindex $best 0]} { set best [list $span $net] }
    }
    if {$best eq ""} { error "apply: no candidate of $token has a driver" }
    return [lindex $best 1]
}

proc pin_sets {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]
        }
        foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Every cell of the release layout is locked while the new ones are legalized
proc legalize_new_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::status_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::status_before $name]} { $inst setPlacementStatus [dict get $::status_before $name] }
    }
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::places_before $name]} continue
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $::places_before $name]} { incr moved }
    }
    if {$moved > 0} { error "apply: $moved cells of the release layout moved" }
}

# =============================================================================
# Start
# =============================================================================

# The cells of the release layout and their places, fill aside
set places_before {}
set status_before {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    dict set status_before [$inst getName] [$inst getPlacementStatus]
}
set pins_before [pin_sets]

remove_fillers
global_route -start_incremental

# =============================================================================
# Netlist edits
# =============================================================================

foreach name $eco_new_nets { odb::dbNet_create $block $name }
set choices {}
foreach choice $eco_choices { dict set choices {*}$choice }
set deferred {}

set new_cells {}
foreach cell $eco_new_cells {
    lassign $cell name master_name source
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "apply: no master $master_name" }
    lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach flop $eco_added_flops {
    lassign $flop name master_name output_net data_net
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    lappend new_cells $inst
    [$inst findITerm QN] connect [must_find Net $output_net]
    if {[dict exists $choices $data_net]} {
        lappend deferred [list $name D $data_net]
    } else {
        [$inst findITerm D] connect [must_find Net $data_net]
    }
}
foreach pin $eco_new_pins {
    lassign $pin name pin_name net_name
    if {[dict exists $choices $net_name]} {
        lappend deferred $pin
        continue
    }
    [[must_find Inst $name] findITerm $pin_name] connect [must_find Net $net_name]
}

# Each changed point is taken off its old cone and put on the new one
foreach pin $eco_rewired_pins {
    lassign $pin name pin_name old_net new_net
    set iterm [[must_find Inst $name] findITerm $pin_name]
    if {[[$iterm getNet] getName] ne $old_net} {
        error "apply: $name/$pin_name is on [[$iterm getNet] getName], not $old_net"
    }
    $iterm disconnect
    if {[dict exists $choices $new_net]} {
        $iterm connect [nearest_candidate $new_net {*}[[must_find Inst $name] getLocation]]
    } else {
        $iterm connect [must_find Net $new_net]
    }
}

# Old gates that now drive nothing
set emptied {}
foreach name $eco_removed_cells {
    set inst [must_find Inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend emptied $net }
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            error "apply: $name still drives [$net getName]"
        }
        lappend emptied $net
    }
    odb::dbInst_destroy $inst
}
set nets_destroyed 0
foreach net [lsort -unique $emptied] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr nets_destroyed
    }
}
puts "apply: [llength $new_cells] cells added, [llength $eco_removed_cells] removed, $nets_destroyed nets emptied"

# =============================================================================
# Placement of the new cells
# =============================================================================

# Each new cell starts at the mean of its placed neighbours, taken in a few
# sweeps so that cells between new cells follow. An added register follows
# its data input alone, so that it stays beside the logic that writes it and
# its output net runs to the readers.
set added_names {}
foreach flop $eco_added_flops { lappend added_names [lindex $flop 0] }
set placed {}
foreach inst [$block getInsts] { dict set placed [$inst getName] 1 }
foreach inst $new_cells { dict unset placed [$inst getName] }

proc place_sweeps {cells count} {
    for {set sweep 0} {$sweep < $count} {incr sweep} {
        foreach inst $cells {
            set sum_x 0; set sum_y 0; set neighbours 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[$inst getName] in $::added_names && [[$iterm getMTerm] getName] ne "D"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![dict exists $::placed [$neighbour getName]]} continue
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x; incr sum_y $y; incr neighbours
                }
            }
            if {$neighbours > 0} {
                $inst setLocation [expr {$sum_x / $neighbours}] [expr {$sum_y / $neighbours}]
                $inst setPlacementStatus PLACED
                dict set ::placed [$inst getName] 1
            }
        }
    }
}

# Pins with a choice of nets are connected once their cell has a place
place_sweeps $new_cells 8
foreach pin $deferred {
    lassign $pin name pin_name token
    set inst [must_find Inst $name]
    [$inst findITerm $pin_name] connect [nearest_candidate $token {*}[$inst getLocation]]
}
place_sweeps $new_cells 8
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} { error "apply: [$inst getName] has no placed neighbour" }
}

legalize_new_cells

# =============================================================================
# Scan chain and clock of the added register
# =============================================================================

proc distance {inst_a inst_b} {
    lassign [$inst_a getLocation] ax ay
    lassign [$inst_b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Chains 0 to 14 hold one flop fewer than chain 15, so any of them may take it.
# The flop joins after the nearest member that has a successor in its chain.
set chains {}
set handle [open $::env(SCAN_CHAINS)]
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    lassign [split $line "\t"] chain name
    dict lappend chains $chain $name
}
close $handle

set chain_lines {}
foreach flop $eco_added_flops {
    set flop_name [lindex $flop 0]
    set inst [must_find Inst $flop_name]
    set best {}
    dict for {chain members} $chains {
        if {$chain == 15} continue
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set member [must_find Inst [lindex $members $index]]
            set span [distance $inst $member]
            if {$best eq "" || $span < [lindex $best 0]} { set best [list $span $chain $index] }
        }
    }
    lassign $best span chain index
    set members [dict get $chains $chain]
    set before [must_find Inst [lindex $members $index]]
    set after  [must_find Inst [lindex $members [expr {$index + 1}]]]
    set after_input [$after findITerm SI]
    set shift_net [$after_input getNet]
    $after_input disconnect
    [$inst findITerm SI] connect $shift_net
    $after_input connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$before findITerm SE] getNet]
    dict set chains $chain [linsert $members [expr {$index + 1}] $flop_name]
    puts "apply: $flop_name joins chain $chain after [$before getName] ([expr {$span / double($dbu)}] um away)"

    # The nearest leaf buffer of the tree that clocks the configuration registers
    set best {}
    foreach other [$block getInsts] {
        if {![string match u_control_registers.* [$other getName]] || $other eq $inst} continue
        set clock_pin [$other findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set net [$clock_pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set span [distance $inst [$driver getInst]]
        if {$best eq "" || $span < [lindex $best 0]} { set best [list $span $net] }
    }
    lassign $best span clock_net
    [$inst findITerm CLK] connect $clock_net
    puts "apply: $flop_name clocked from [$clock_net getName] ([expr {$span / double($dbu)}] um from its buffer)"
}
dict for {chain members} $chains {
    foreach name $members { lappend chain_lines "$chain\t$name" }
}
set handle [open $eco_dir/scan_chains.txt w]
puts $handle [join $chain_lines "\n"]
close $handle

global_connect

# =============================================================================
# Routing and repair
# =============================================================================

# Nets whose pins changed or moved since the release layout lose their wires.
# Each round routes them and reads the timing from the extracted layout.
proc changed_nets {} {
    set changed {}
    dict for {name terms} [pin_sets] {
        if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] eq $terms} continue
        lappend changed $name
    }
    return $changed
}

proc route_changed {round} {
    set rerouted [changed_nets]
    foreach name $rerouted {
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set handle [open $::reports/rerouted_nets.txt w]
    puts $handle [join [lsort $rerouted] "\n"]
    close $handle
    puts "apply: round $round, [llength $rerouted] nets routed again"
    global_route -end_incremental

    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $::reports/eco_route_drc_$round.rpt \
        -verbose 1
    set antenna_count [check_antennas -report_file $::reports/eco_antenna_$round.rpt]
    if {$antenna_count > 0} { error "apply: $antenna_count antenna violations" }

    if {[catch {extract_parasitics -ext_model_file $::extraction_rules} message]} {
        error "apply: no extraction of the changed layout ($message)"
    }
    write_spef $::eco_dir/10_eco.spef
    read_spef  $::eco_dir/10_eco.spef
}

# Only the change's own cells are sized, and only its own nets buffered or
# padded, so every cell and unchanged net of the release layout stays
proc repair_new_cells {} {
    set new_cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::places_before [$inst getName]]} { lappend new_cells [$inst getName] }
    }
    set changed [changed_nets]
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_cells $new_cells]
    unset_dont_touch [get_nets $changed]
    if {[llength [get_cells $new_cells]] != [llength $new_cells] || [llength [get_nets $changed]] != [llength $changed]} {
        error "apply: the timer does not find every new cell and changed net"
    }

    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin 5
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin 10 -setup_margin 5
    set_dont_use $::hold_cells
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
}


route_changed 1
report_stage 10_eco_unrepaired

global_route -start_incremental
repair_new_cells
legalize_new_cells
route_changed 2

write_db $eco_dir/10_eco.odb
report_stage 10_eco
