# -----------------------------------------------------------------------------
# endpoint_slacks.tcl  Setup and hold slack of a change's points on a layout
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/scenes.tcl
read_spef $::env(ECO_SPEF)

set handle [open $::env(ECO_POINTS_FILE)]
set points [split [string trim [read $handle]] "\n"]
close $handle

set out [open $::env(ECO_ENDPOINTS) w]
puts $out "# point\tsetup slack at the slow corner (ps)\thold slack at the fast corner (ps)"
foreach name $points {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} { error "endpoint_slacks: no pin $name" }
    set row [list $name]
    foreach {delay scene} {max func_slow min func_fast} {
        sta::redirect_string_begin
        report_checks -to $pin -path_delay $delay -format end -scenes $scene
        set text [sta::redirect_string_end]
        set slack ""
        foreach line [split $text "\n"] {
            if {[regexp {^\S+\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> required actual slack]} {
                break
            }
        }
        if {$slack eq ""} { error "endpoint_slacks: no $delay check at $name in $scene" }
        lappend row $slack
    }
    puts $out [join $row "\t"]
}
close $out
