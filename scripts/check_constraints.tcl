# -----------------------------------------------------------------------------
# check_constraints.tcl  Constraint coverage and supply connections
# -----------------------------------------------------------------------------

# Every query of the constraints must find an object. The queries are wrapped
# before the constraints are read, and each empty answer is kept.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$command ::sta::matched_$command
    proc ::sta::$command {args} [string map [list COMMAND $command] {
        set found [::sta::matched_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
    catch {rename ::$command {}}
    namespace eval :: [list namespace import -force ::sta::$command]
}

source flow/load.tcl
if {[info exists ::env(CHECK_SDC)]} { read_sdc $::env(CHECK_SDC) }

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

# =============================================================================
# Constraints
# =============================================================================

verdict constraint_match [expr {[llength $unmatched] == 0}] \
    [expr {[llength $unmatched] ? [lrange $unmatched 0 4] : "every query of the constraints finds objects"}]

set report $::env(FLOW_DIR)/reports/check_setup.rpt
file mkdir [file dirname $report]
check_setup -verbose > $report
# Each finding with the pins listed under it
set entries {}
set stream [open $report]
foreach line [split [read $stream] "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
        lappend entries [list [string trim $line] {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && [llength $entries]} {
        set last [lindex $entries end]
        lset entries end [list [lindex $last 0] [concat [lindex $last 1] [list $pin]]]
    }
}
close $stream

# The spare flops' clock pins are tied off until a metal change uses them,
# so a list of unclocked pins that names spare flops alone is no finding
set findings {}
set spare_clocks 0
foreach entry $entries {
    lassign $entry finding pins
    if {[regexp {There are (\d+) unclocked register} $finding -> count] && $count == [llength $pins]
            && [llength [lsearch -all -not -glob $pins spare_*/CLK]] == 0} {
        set spare_clocks $count
        continue
    }
    lappend findings $finding
}
verdict constrained [expr {[llength $findings] == 0}] \
    [expr {[llength $findings] ? [join [lrange $findings 0 4] {; }] : "no unconstrained endpoint, missing delay, unclocked register or loop ($spare_clocks spare flops tied off)"}]

# =============================================================================
# Supplies
# =============================================================================

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $open_pins] == 0}] \
    [expr {[llength $open_pins] ? "[llength $open_pins] open: [lrange $open_pins 0 4]" : "every supply pin on VDD or VSS"}]

foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    verdict grid_$net $ok [expr {$ok ? "shapes joined, block pins present" : $message}]
}

puts "check_constraints: $failures failed"
if {$failures} { exit 1 }
