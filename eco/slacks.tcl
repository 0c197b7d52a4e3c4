# -----------------------------------------------------------------------------
# slacks.tcl  Slack of a change's endpoints on the release layout
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/scenes.tcl
read_spef $::env(ECO_SPEF)

# Slack of the worst path through a pin, which is a register input or a pin
# of the logic before one
proc end_slack {pin delay scene} {
    sta::redirect_string_begin
    report_checks -through $pin -path_delay $delay -format end -scenes $scene
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> required actual slack]} {
            return [list $slack $actual]
        }
    }
    error "slacks: no $delay check at $pin in $scene"
}

proc worst_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

set handle [open $::env(ECO_SINKS)]
set sinks [split [string trim [read $handle]] "\n"]
close $handle


set out [open $::env(ECO_SLACKS) w]
puts $out "# pin\tsetup slack at the slow corner (ns)\thold slack at the fast corner (ns)\trequired time at the slow corner (ps)"
foreach name $sinks {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} { error "slacks: no pin $name" }
    lassign [end_slack $pin max func_slow] setup setup_arrival
    lassign [end_slack $pin min func_fast] hold hold_arrival
    puts $out [format "%s\t%.4f\t%.4f\t%.1f" $name [expr {$setup / 1000.0}] [expr {$hold / 1000.0}] \
        [expr {[worst_arrival $pin] + $setup}]]
}
close $out
puts "slacks: [llength $sinks] endpoints"

# Arrival at the slow corner of every net that the change may read, and of
# a register output beside the change
set handle [open $::env(ECO_TAPS)]
set taps [split [string trim [read $handle]] "\n"]
close $handle
set out [open $::env(ECO_ARRIVALS) w]
puts $out "# net\tlatest arrival at the slow corner (ps)"
foreach line $taps {
    lassign [split $line "\t"] net driver
    set pin [get_pins [string map {[ \\[ ] \\]} $driver]]
    if {[llength $pin] != 1} { error "slacks: no pin $driver" }
    puts $out [format "%s\t%.1f" $net [worst_arrival $pin]]
}
# The first changed register input, from the list beside the rewired pins
set handle [open [file join [file dirname $::env(ECO_SINKS)] points.txt]]
set points [split [string trim [read $handle]] "\n"]
close $handle
set first [lsearch -inline -regexp $points {/D$}]
if {$first eq ""} { error "slacks: no register input among the changed points" }
set flop [file dirname $first]
set output [get_pins [string map {[ \\[ ] \\]} $flop/QN]]
lassign [end_slack [get_pins [string map {[ \\[ ] \\]} $first]] max func_slow] setup setup_arrival
puts $out [format "@registers\t%.1f\t%.1f" [worst_arrival $output] [expr {$setup_arrival + $setup}]]
close $out
