# -----------------------------------------------------------------------------
# apply.tcl  Metal-only change on the routed release database
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/scenes.tcl
source flow/stage_reports.tcl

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

proc pin_sets {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc distance {inst_a inst_b} {
    lassign [$inst_a getLocation] ax ay
    lassign [$inst_b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Pins of a spare leave their tie cell before they take a net. Spares are
# dont_touch, which stays on them once they are wired.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
}

# =============================================================================
# Start
# =============================================================================

set places_before [cell_places]
set pins_before   [pin_sets]
global_route -start_incremental

# =============================================================================
# Spare cells on the change's nets
# =============================================================================

foreach name $eco_new_nets { odb::dbNet_create $block $name }

foreach pin $eco_spare_pins {
    lassign $pin name pin_name net_name
    reconnect [[must_find Inst $name] findITerm $pin_name] [must_find Net $net_name]
}

foreach pin $eco_rewired_pins {
    lassign $pin name pin_name old_net new_net
    set iterm [[must_find Inst $name] findITerm $pin_name]
    if {[[$iterm getNet] getName] ne $old_net} {
        error "apply: $name/$pin_name is on [[$iterm getNet] getName], not $old_net"
    }
    reconnect $iterm [must_find Net $new_net]
}

# =============================================================================
# Constant test_mode input of the reset-gated outputs
# =============================================================================

# The inverter of test_mode drives its gate over a long wire, whose transition
# sign-off's timer carries into the timing model while the router's does not.
# A free spare buffer beside each gate that it drives takes that wire, so the
# gate's constant input is sharp in both timers.
set test_mode_net [[must_find BTerm test_mode] getNet]
set sharpened 0
foreach port_load [$test_mode_net getITerms] {
    set inverter [$port_load getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} continue
    set inverted [[$inverter findITerm Y] getNet]
    foreach gate_pin [$inverted getITerms] {
        if {[$gate_pin getInst] eq $inverter} continue
        set gate [$gate_pin getInst]
        set best {}
        foreach inst [$block getInsts] {
            if {![string match spare_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
            if {[[$inst findITerm Y] getNet] ne "NULL"} continue
            set span [distance $inst $gate]
            if {$best eq "" || $span < [lindex $best 0]} { set best [list $span $inst] }
        }
        if {$best eq ""} { error "apply: no free spare buffer for [$gate getName]" }
        lassign $best span buffer
        set sharp [odb::dbNet_create $block eco_test_mode_[$gate getName]]
        reconnect [$buffer findITerm A] $inverted
        reconnect [$buffer findITerm Y] $sharp
        reconnect $gate_pin $sharp
        incr sharpened
        puts "apply: [$buffer getName] drives [$gate getName]/[[$gate_pin getMTerm] getName], [expr {$span / double($dbu)}] um away"
    }
}
if {$sharpened == 0} { error "apply: no gate reads test_mode through an inverter" }

# =============================================================================
# Clock and scan chain of the spare flops
# =============================================================================

# A leaf is free-running when the path up from it to the clock port passes
# buffers and inverters only, no clock gate
proc free_running {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} [$master getName]]} { return 0 }
        set net NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL")} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Free-running leaves of the core clock: the nets at the clock pins of its
# registers that no clock gate drives, since CONTROL is written and reset in
# any cycle
set core_leaves {}
set gated_leaves 0
foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $core_leaves [$net getName]]} continue
    if {[free_running $net]} {
        dict set core_leaves [$net getName] $net
    } else {
        incr gated_leaves
    }
}
if {[dict size $core_leaves] == 0} { error "apply: no free-running leaf of the core clock found" }
puts "apply: [dict size $core_leaves] free-running leaves of the core clock, gated ones passed over"

set chains {}
set handle [open $::env(SCAN_CHAINS)]
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    lassign [split $line "\t"] chain name
    dict lappend chains $chain $name
}
close $handle

# A chain of the shortest length takes the flop, so the chains stay within
# one flop of each other. The lockup latch's chain is left as it is.
set shortest [tcl::mathfunc::min {*}[lmap {chain members} $chains { llength $members }]]

foreach flop $eco_added_flops {
    lassign $flop spare_name register data_net output_net
    set inst [must_find Inst $spare_name]

    # The leaf whose buffer is nearest
    set best {}
    dict for {name net} $core_leaves {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set span [distance $inst [$driver getInst]]
        if {$best eq "" || $span < [lindex $best 0]} { set best [list $span $net] }
    }
    lassign $best span clock_net
    reconnect [$inst findITerm CLK] $clock_net
    puts "apply: $spare_name ($register) clocked from [$clock_net getName], [expr {$span / double($dbu)}] um from its buffer"

    reconnect [$inst findITerm D] [must_find Net $data_net]
    reconnect [$inst findITerm QN] [must_find Net $output_net]

    # The nearest hop of a shortest chain between two core-clock flops, on
    # the flop's own leaf where one is near
    set leaf_penalty [expr {20 * $dbu}]
    set best {}
    dict for {chain members} $chains {
        if {[llength $members] != $shortest} continue
        if {[lsearch -glob $members scan_lockup*] >= 0} continue
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set member [must_find Inst [lindex $members $index]]
            set next   [must_find Inst [lindex $members [expr {$index + 1}]]]
            set member_leaf [[$member findITerm CLK] getNet]
            set next_leaf   [[$next findITerm CLK] getNet]
            if {![dict exists $core_leaves [$member_leaf getName]] || ![dict exists $core_leaves [$next_leaf getName]]} continue
            set span [distance $inst $member]
            set score [expr {$span + ($member_leaf eq $clock_net ? 0 : $leaf_penalty)}]
            if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $chain $index $span] }
        }
    }
    if {$best eq ""} { error "apply: no hop of a shortest chain for $spare_name" }
    lassign $best score chain index span
    set members [dict get $chains $chain]
    set before [must_find Inst [lindex $members $index]]
    set after  [must_find Inst [lindex $members [expr {$index + 1}]]]
    set after_input [$after findITerm SI]
    set shift_net [$after_input getNet]
    reconnect [$inst findITerm SI] $shift_net
    reconnect $after_input [[$inst findITerm QN] getNet]
    reconnect [$inst findITerm SE] [[$before findITerm SE] getNet]
    dict set chains $chain [linsert $members [expr {$index + 1}] $spare_name]
    puts "apply: $spare_name joins chain $chain after [$before getName], [expr {$span / double($dbu)}] um away"
}

set handle [open $eco_dir/scan_chains.txt w]
dict for {chain members} $chains {
    foreach name $members { puts $handle "$chain\t$name" }
}
close $handle

# The tester's order, written as the release flow writes it
set handle [open $eco_dir/scan_order.txt w]
puts $handle "# Scan order of $top_module after the metal-only change of release 1.3"
puts $handle "#"
puts $handle "# One line a scan flop: chain, position, load and unload polarity, instance."
puts $handle "# Position 0 is the flop next to scan_in. A chain of n flops is loaded in n"
puts $handle "# shift cycles, and the bit at position p then reaches scan_out after"
puts $handle "# n - 1 - p more. Every flop has QN only and inverts. Load is the polarity"
puts $handle "# from scan_in into the flop, unload from the flop to scan_out (+ kept,"
puts $handle "# - inverted). The lockup latch holds no bit and is not listed."
puts $handle "# Instance names are those of the netlist without escapes."
puts $handle "#"
puts $handle [format "# %-5s %8s %4s %6s  %s" chain position load unload instance]
dict for {chain members} $chains {
    set flops [lsearch -all -inline -glob -not $members scan_lockup*]
    set count [llength $flops]
    set position 0
    foreach name $flops {
        set load   [expr {$position % 2 ? "-" : "+"}]
        set unload [expr {($count - $position) % 2 ? "-" : "+"}]
        puts $handle [format "%7d %8d %4s %6s  %s" $chain $position $load $unload [string map {\\ ""} $name]]
        incr position
    }
}
close $handle

# =============================================================================
# Metal-only check of the edits
# =============================================================================

set places_after [cell_places]
if {$places_after ne $places_before} { error "apply: a cell was added, removed, moved or resized" }

# =============================================================================
# Routing
# =============================================================================

# Nets whose pins changed lose their wires, tie nets of the used spares too
set rerouted {}
dict for {name terms} [pin_sets] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
    lappend rerouted $name
    set wire [[must_find Net $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set handle [open $reports/rerouted_nets.txt w]
puts $handle [join [lsort $rerouted] "\n"]
close $handle
puts "apply: [llength $rerouted] nets with changed pins routed again"

global_route -end_incremental -congestion_report_file $reports/10_eco_congestion.rpt

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/10_eco_drc.rpt \
    -verbose 1
set antenna_count [check_antennas -report_file $reports/10_eco_antenna.rpt]
if {$antenna_count > 0} { error "apply: $antenna_count antenna violations" }

write_db  $eco_dir/10_eco.odb
write_def $eco_dir/10_eco.def

# =============================================================================
# Timing of the changed layout
# =============================================================================

if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
    error "apply: no extraction of the changed layout ($message)"
}
write_spef $eco_dir/10_eco.spef
read_spef  $eco_dir/10_eco.spef
set ::env(BACKEND_DIR) $eco_dir
report_stage 10_eco
