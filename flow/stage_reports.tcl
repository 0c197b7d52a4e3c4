# -----------------------------------------------------------------------------
# stage_reports.tcl  Timing and clock tree reports of a stage
# -----------------------------------------------------------------------------

# Latency is taken midway between the early and late arrival of the rising
# edge, as the port budgets count it. Clock gates and macros are no registers
# of the tree and are listed apart.

proc clock_pin_latency {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} { return {} }
    return [list $clock [expr {($early + $late) / 2.0}]]
}

proc clock_pin_slew {pin scene} {
    with_output_to_variable text {report_slews -scenes $scene -digits 2 $pin}
    set worst 0.0
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] { set worst [expr {max($worst, $value)}] }
    return $worst
}

# Registers that a data input port feeds or that launch to an output port
proc port_registers {} {
    set clock_ports [get_ports {clk mon_clk}]
    set data_inputs {}
    foreach port [all_inputs] {
        if {$port ni $clock_ports} { lappend data_inputs $port }
    }
    set found {}
    foreach pin [get_fanout -from $data_inputs -endpoints_only] {
        dict set found [get_full_name [get_property $pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[get_property $pin is_port]} continue
        dict set found [get_full_name [get_property $pin instance]] 1
    }
    return $found
}

proc report_clock_tree {scenes file} {
    set registers {}
    set macro_pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_property $pin instance]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} continue
        if {[string match fakeregfile* $master] || $master eq "thermal_process_monitor"} {
            lappend macro_pins $pin
        } else {
            lappend registers $pin
        }
    }
    set on_ports [port_registers]

    set out [open $file w]
    puts $out [format "%-13s %-8s %6s %8s %8s %8s %7s %9s %9s %11s %11s" \
        Scene Clock Regs "Min(ps)" "Mean" "Max" Spread "PortRegs" "PortOff" "MacroRange" "MaxSlew"]
    foreach scene $scenes {
        foreach name {count sum low high port_count port_off slew macro_low macro_high} { array unset $name }
        array set latency {}
        foreach pin $registers {
            set found [clock_pin_latency $pin $scene]
            if {$found eq ""} continue
            lassign $found clock time
            set latency($pin) [list $clock $time]
            if {![info exists count($clock)]} {
                set count($clock) 0; set sum($clock) 0.0; set low($clock) 1e9; set high($clock) -1e9
                set port_count($clock) 0; set port_off($clock) 0.0; set slew($clock) 0.0
            }
            incr count($clock)
            set sum($clock)  [expr {$sum($clock) + $time}]
            set low($clock)  [expr {min($low($clock), $time)}]
            set high($clock) [expr {max($high($clock), $time)}]
            set slew($clock) [expr {max($slew($clock), [clock_pin_slew $pin $scene])}]
        }
        foreach pin [array names latency] {
            lassign $latency($pin) clock time
            if {![dict exists $on_ports [get_full_name [get_property $pin instance]]]} continue
            set mean [expr {$sum($clock) / $count($clock)}]
            incr port_count($clock)
            set port_off($clock) [expr {max($port_off($clock), abs($time - $mean))}]
        }
        foreach pin $macro_pins {
            set found [clock_pin_latency $pin $scene]
            if {$found eq ""} continue
            lassign $found clock time
            if {![info exists macro_low($clock)]} { set macro_low($clock) 1e9; set macro_high($clock) -1e9 }
            set macro_low($clock)  [expr {min($macro_low($clock), $time)}]
            set macro_high($clock) [expr {max($macro_high($clock), $time)}]
        }
        foreach clock [lsort [array names count]] {
            set macros "-"
            if {[info exists macro_low($clock)]} { set macros [format "%.1f-%.1f" $macro_low($clock) $macro_high($clock)] }
            set line [format "%-13s %-8s %6d %8.1f %8.1f %8.1f %7.1f %9d %9.1f %11s %11.1f" \
                $scene $clock $count($clock) $low($clock) [expr {$sum($clock) / $count($clock)}] $high($clock) \
                [expr {$high($clock) - $low($clock)}] $port_count($clock) $port_off($clock) $macros $slew($clock)]
            puts $out $line
            puts "clock: $line"
        }
        array unset latency
    }
    close $out
}

# Paths of every scene, the worst slacks, limits and the clock trees
proc report_stage {stage} {
    set reports $::env(BACKEND_DIR)/reports
    foreach scene {func_slow func_typical func_fast shift_slow shift_fast} {
        report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} \
            > $reports/${stage}_setup_$scene.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} \
            > $reports/${stage}_hold_$scene.rpt
    }
    with_output_to_variable summary {
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -max -digits 1
        report_tns -min -digits 1
        report_design_area
    }
    set file [open $reports/${stage}_worst_slack.rpt w]
    puts $file $summary
    close $file
    puts $summary
    report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.rpt
    report_clock_tree {func_slow func_typical func_fast} $reports/${stage}_clock_tree.rpt
}
