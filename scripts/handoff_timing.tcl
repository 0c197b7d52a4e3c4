# -----------------------------------------------------------------------------
# handoff_timing.tcl  Port slacks and reference arrivals of the routed block
# -----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
set corner $::env(HANDOFF_CORNER)

foreach lef $::env(TECH_LEF) { read_lef $lef }
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach library [concat $::env(CELL_LIBS_$corner) $::env(MACRO_LIBS_$corner)] { read_liberty $library }
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# The committed constraints count port budgets from the clock tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# =============================================================================
# Reference pins
# =============================================================================

# Each clock's port budgets must count from one register clock pin, whose
# rising-edge arrival, early and late, gives the plain port delays
if {[info exists ::env(HANDOFF_ARRIVALS)]} {
    set constraints $::env(HANDOFF_ARRIVALS).sdc
    write_sdc -digits 6 $constraints
    set stream [open $constraints]
    set references {}
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock]} {
            error "port delay without a clock: $line"
        }
        if {![regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $line -> pin]} {
            error "port delay of $clock without a reference pin: $line"
        }
        dict set references $clock $pin 1
    }
    close $stream
    set stream [open $::env(HANDOFF_ARRIVALS) w]
    puts $stream "clock\tpin\tearly_ps\tlate_ps"
    dict for {clock pins} $references {
        if {[dict size $pins] != 1} { error "$clock counts from [dict size $pins] reference pins: [dict keys $pins]" }
        set pin [get_pins [lindex [dict keys $pins] 0]]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no rising arrival at [get_full_name $pin]: $early $late"
        }
        puts $stream [join [list $clock [get_full_name $pin] $early $late] \t]
    }
    close $stream
}

# =============================================================================
# Port slacks
# =============================================================================

if {[info exists ::env(HANDOFF_SLACKS)]} {
    set stream [open $::env(HANDOFF_SLACKS) w]
    puts $stream "port\tdirection\tsetup_ps\thold_ps"
    foreach port [get_ports *] {
        puts $stream [join [list [get_full_name $port] [get_property $port direction] \
            [get_property $port slack_max] [get_property $port slack_min]] \t]
    }
    close $stream
}
