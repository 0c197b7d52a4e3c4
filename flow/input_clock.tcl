# -----------------------------------------------------------------------------
# input_clock.tcl  Clock arrivals of the west input registers
# -----------------------------------------------------------------------------

# =============================================================================
# West input registers
# =============================================================================

# These registers stay on the balanced tree, where their hold against the
# data link inputs misses by 20 to 40 ps. A branch of their own 25 ps ahead
# at the fast corner (40 ps at the slow one) cleared it, but the skid entry
# and the head register, which load the same word a stage later with about
# 15 ps of hold, then took more hold cells than it saved.
set input_registers {}
foreach pin [get_fanout -from [get_ports {dl_valid dl_data[*] dl_dw_valid[*]}] -endpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set input_registers [get_full_name [get_property $pin instance]] $pin
}
set input_clock_pins [lmap name [dict keys $input_registers] { get_pins $name/CLK }]
set input_data_pins  [dict values $input_registers]

# =============================================================================
# Report
# =============================================================================

# Hold is that of the placed tree, ahead of any repair
set input_report [open $reports/7_input_clock.rpt w]
puts $input_report [format "%-13s %10s %13s %13s %10s" Scene "Mean (ps)" "Least ahead" "Most ahead" "Hold (ps)"]
foreach scene {func_slow func_typical func_fast} {
    set mean     [register_mean $scene]
    set arrivals [lmap pin $input_clock_pins { rising_latency $pin $scene }]
    set worst    [lindex [find_timing_paths -path_delay min -to $input_data_pins -scenes $scene] 0]
    set line     [format "%-13s %10.1f %13.1f %13.1f %10.1f" $scene $mean \
        [expr {$mean - [tcl::mathfunc::max {*}$arrivals]}] [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}] \
        [get_property $worst slack]]
    puts $input_report $line
    puts "cts: input registers $line"
}
close $input_report
