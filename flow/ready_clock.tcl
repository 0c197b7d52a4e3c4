# -----------------------------------------------------------------------------
# ready_clock.tcl  Later clock leaves for the registers behind host_hdr_ready
# -----------------------------------------------------------------------------

# host_hdr_ready arrives 550 ps into the cycle and reaches the header store's
# output lane registers through the rotation select, the lane clock gates'
# enables, and the read-side counters (written_ahead, read_entry, occupancy)
# in the same cycle. Those 82 endpoints were the only setup misses of the
# routed layout at 0.909 ns (sign-off run S29, 13.4 ps at worst), while every
# path that these registers start has 76 ps or more to spare and their hold
# at the fast corner 37 ps or more (clock tree of run 31). Their clock pins,
# or for the gated lane registers the clock pins of their lane gates, are
# moved behind delay buffers until those registers are clocked the offset
# after the registers' mean at the slow corner. Registers on port paths must
# lie within 5% of the period of the mean, so the offset leaves room for the
# leaves' spread and for routing.
#
# Sourced by cts.tcl after the register tree and its branches, ahead of the
# scan restitch by clock leaf and of timing repair. Uses rising_latency,
# register_mean and add_clock_buffer's conventions from cts.tcl.

proc ready_pin {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
}

# The clock gate on a register's clock path, through the buffers below it,
# or the empty string
proc ready_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} { return $source }
        if {![regexp {^(BUF|INV)} $master]} { return "" }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

proc ready_group_mean {observed_by moves scene} {
    set arrivals {}
    foreach move $moves {
        foreach name [dict get $observed_by $move] {
            lappend arrivals [rising_latency [ready_pin $name] $scene]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The moves run in a procedure, so that their names stay apart from the
# clock-tree stage's own
proc ready_clock_leaves {} {
    global block reports ready_clock_ports ready_clock_slack ready_clock_offset ready_clock_stages \
        ready_clock_buffer macro_clock_tolerance

    # Endpoints of the ready inputs that miss the selection slack at the slow
    # corner, by the instance whose clock pin moves for them: the register
    # itself, or the clock gate above it. Each moved pin keeps the clock pins of
    # the endpoint registers behind it, whose arrival is measured.
    set ready_moves [dict create]
    foreach pin [get_fanout -from [get_ports $ready_clock_ports] -endpoints_only] {
        if {[get_property $pin is_port]} continue
        set inst   [get_property $pin instance]
        set master [get_property $inst ref_name]
        if {[string match fakeregfile* $master]} continue
        set path [lindex [find_timing_paths -to $pin -scenes func_slow -path_delay max] 0]
        if {$path eq "" || [get_property $path slack] >= $ready_clock_slack} continue
        set db_inst [$block findInst [get_full_name $inst]]
        if {[string match ICG* $master]} {
            set mover $db_inst
            set observed {}
        } else {
            set gate [ready_clock_gate $db_inst]
            set mover [expr {$gate eq "" ? $db_inst : $gate}]
            set observed [list [$db_inst getName]]
        }
        dict update ready_moves [$mover getName] list { lappend list {*}$observed }
    }

    # The moved pins grouped by the clock net that drives them. A gate with no
    # endpoint register behind it is measured at its own clock pin.
    set ready_groups [dict create]
    set ready_observed [dict create]
    foreach mover [dict keys $ready_moves] {
        set observed [lsort -unique [dict get $ready_moves $mover]]
        if {![llength $observed]} { set observed [list $mover] }
        dict set ready_observed $mover $observed
        dict lappend ready_groups [[[[$block findInst $mover] findITerm CLK] getNet] getName] $mover
    }

    set ready_mean_slow [register_mean func_slow]
    set ready_target    [expr {$ready_mean_slow + $ready_clock_offset}]
    set ready_report    [open $reports/7_ready_clock.rpt w]
    puts $ready_report [format "%-40s %6s %6s %12s %12s %12s" Net Pins Stages "Before (ps)" "After (ps)" "Fast (ps)"]
    set ready_buffers 0
    set ready_index 0
    foreach net_name [lsort [dict keys $ready_groups]] {
        set moves  [dict get $ready_groups $net_name]
        set before [expr {[ready_group_mean $ready_observed $moves func_slow] - $ready_mean_slow}]
        set stages 0
        set error  [expr {[ready_group_mean $ready_observed $moves func_slow] - $ready_target}]
        while {$error < -$macro_clock_tolerance && $stages < $ready_clock_stages} {
            set pins [lmap move $moves { ready_pin $move }]
            set xs {}
            set ys {}
            foreach move $moves {
                lassign [[[$block findInst $move] findITerm CLK] getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
            insert_buffer -load_pins $pins -buffer_cell $ready_clock_buffer \
                -buffer_name ready_clock_delay_${ready_index}_$stages -net_name ready_clock_late_${ready_index}_$stages
            set net [[[$block findInst [lindex $moves 0]] findITerm CLK] getNet]
            $net setSigType CLOCK
            set buffer [[$net getFirstOutput] getInst]
            $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $buffer setPlacementStatus PLACED
            estimate_parasitics -placement
            set error [expr {[ready_group_mean $ready_observed $moves func_slow] - $ready_target}]
            incr stages
            incr ready_buffers
        }
        set after [expr {[ready_group_mean $ready_observed $moves func_slow] - $ready_mean_slow}]
        set fast  [expr {[ready_group_mean $ready_observed $moves func_fast] - [register_mean func_fast]}]
        puts $ready_report [format "%-40s %6d %6d %12.1f %12.1f %12.1f" $net_name [llength $moves] $stages $before $after $fast]
        incr ready_index
    }
    detailed_placement
    estimate_parasitics -placement
    close $ready_report
    puts "cts: ready-clock leaves: [dict size $ready_moves] clock pins in [dict size $ready_groups] groups, $ready_buffers delay buffers"
}

ready_clock_leaves
