# -----------------------------------------------------------------------------
# pin_times.tcl  Arrival and slack of the pins that a change may rectify
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/scenes.tcl
read_spef $::env(ECO_SPEF)

# Setup slack at the slow corner of the worst path through a pin; a pin that
# no constrained path passes is left out
proc through_slack {pin} {
    sta::redirect_string_begin
    report_checks -through $pin -path_delay max -format end -scenes func_slow
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> required actual slack]} {
            return $slack
        }
    }
    return ""
}

set handle [open $::env(ECO_PINS)]
set names [split [string trim [read $handle]] "\n"]
close $handle

set out [open $::env(ECO_PIN_TIMES) w]
puts $out "# pin\tlatest arrival at the slow corner (ps)\tsetup slack through it at the slow corner (ps)"
set timed 0
foreach name $names {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} { error "pin_times: no pin $name" }
    set slack [through_slack $pin]
    if {$slack eq ""} continue
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts $out [format "%s\t%.1f\t%.1f" $name $arrival $slack]
    incr timed
}
close $out
puts "pin_times: $timed of [llength $names] pins timed"
if {$timed == 0} { error "pin_times: no pin on a constrained path" }
