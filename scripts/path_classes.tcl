# -----------------------------------------------------------------------------
# path_classes.tcl  Worst slack of each path class, one mode and corner
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set mode      $::env(CLASS_MODE)
set corner    $::env(CLASS_CORNER)
set class_dir $::env(CLASS_DIR)
set check     [dict get {SLOW max FAST min} $corner]
set sdc       [dict get [list func $::env(FLOW_SDC) shift $::env(SHIFT_SDC)] $mode]

foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
foreach library [concat $::env(CELL_LIBS_$corner) $::env(MACRO_LIBS_$corner)] { read_liberty $library }
read_db $::env(STAGE_INPUT)

# =============================================================================
# Parasitics and constraints
# =============================================================================

# A routed database is extracted. Earlier stages are timed on estimated
# wires, and before the clock tree with ideal clocks.
set parasitics [expr {[info exists ::env(CLASS_PARASITICS)] ? $::env(CLASS_PARASITICS) : "extract"}]
switch $parasitics {
    extract {
        set spef $class_dir/path_classes.spef
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
        read_spef  $spef
        set ::clock_tree_built 1
    }
    global {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -global_routing
        set ::clock_tree_built 1
    }
    placement {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        set ::clock_tree_built 0
    }
    default { error "path_classes: unknown parasitics $parasitics" }
}

# The port budgets count from the registers' mean clock arrival, which is
# taken when the SDC is read. The SDC therefore follows the parasitics, or the
# reference register is chosen on unrouted clock nets.
read_sdc $sdc

# =============================================================================
# Pin sets
# =============================================================================

proc pins_of {master filter} {
    set cells [get_cells -filter "ref_name =~ $master"]
    if {![llength $cells]} { error "path_classes: no instance of $master" }
    set pins [get_pins -of_objects $cells -filter $filter]
    if {![llength $pins]} { error "path_classes: no pin of $master where $filter" }
    return $pins
}

proc named_pins {pattern} {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { error "path_classes: no pin matches $pattern" }
    return $pins
}

# =============================================================================
# Classes
# =============================================================================

# Each class is a list of path sets, each with the checks it must have. The
# port groups are the SDC's own variables, so a class follows the budgets.
set classes {}

if {$mode eq "func"} {
    set macro_inputs  [concat [pins_of $header_master {direction == input}] [pins_of $data_master {direction == input}]]
    set macro_inputs  [lmap pin $macro_inputs { if {[get_property $pin is_clock]} continue; set pin }]
    set write_inputs  [lmap pin $macro_inputs { if {![regexp {^(waddr|wdata|wmask|wen)} [get_property $pin lib_pin_name]]} continue; set pin }]
    set read_inputs   [lmap pin $macro_inputs { if {![regexp {^(raddr|ren)} [get_property $pin lib_pin_name]]} continue; set pin }]
    if {[llength $write_inputs] + [llength $read_inputs] != [llength $macro_inputs]} {
        error "path_classes: register-file inputs that are neither write nor read pins"
    }
    set macro_outputs [concat [pins_of $header_master {direction == output}] [pins_of $data_master {direction == output}]]
    set monitor_trim  [pins_of $monitor_master {direction == input && name != clk}]
    set monitor_code  [pins_of $monitor_master {direction == output}]
    set sync_first    [named_pins {u_monitor_interface.u_*_sync.meta*/CLK}]
    set sync_second   [named_pins {u_monitor_interface.u_*_sync.stable*/D}]

    lappend classes "West inputs"             [list [list {setup hold} -from $dl_inputs]]
    lappend classes "West output"             [list [list {setup hold} -to $dl_outputs]]
    lappend classes "East inputs"             [list [list {setup hold} -from $host_inputs]]
    lappend classes "East outputs"            [list [list {setup hold} -to $host_outputs]]
    lappend classes "North streams"           [list [list {setup hold} -from $cfg_inputs] \
                                                    [list {setup hold} -to $cfg_outputs]]
    lappend classes "Register to register"    [list [list {setup hold} -from [all_registers -clock_pins] \
                                                                        -to [all_registers -data_pins]]]

    # The one-cycle carry of the boundary search, stage 1 to stage 2
    lappend classes "Boundary carry"          [list [list {setup hold} -to [named_pins {u_boundary_search.carry_*/D}]]]

    # Write pins are captured by wclk, the read address and enable by rclk,
    # which also launches the read data
    lappend classes "Register-file write"     [list [list {setup hold} -to $write_inputs]]
    lappend classes "Register-file read"      [list [list {setup hold} -to $read_inputs] \
                                                    [list {setup hold} -through $macro_outputs]]
    lappend classes "Monitor trim and enable" [list [list {setup hold} -to $monitor_trim]]
    lappend classes "Monitor code capture"    [list [list {setup hold} -through $monitor_code \
                                                                        -to [all_registers -data_pins]]]

    # Paths between the clocks keep only their max_delay bound and no hold
    # check, so hold is taken between the two stages of each synchronizer
    lappend classes "Crossings"               [list [list setup -from [get_clocks clk] -to [get_clocks mon_clk]] \
                                                    [list setup -from [get_clocks mon_clk] -to [get_clocks clk]] \
                                                    [list {setup hold} -from $sync_first -to $sync_second]]
} else {
    set shift_ends [concat [named_pins */SI] [pins_of $lockup_master {name == D}] [get_ports {scan_out[*]}]]
    lappend classes "Scan shift"              [list [list {setup hold} -to $shift_ends]]
}

# =============================================================================
# Worst paths
# =============================================================================

set check_name [dict get {max setup min hold} $check]

proc worst_end {check args} {
    set ends [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    set worst {}
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    return $worst
}

set base    $class_dir/path_classes_${mode}_[string tolower $corner]
set table   [open $base.tsv w]
set reports [open $base.paths w]

proc record {name end} {
    set slack [format %.1f [get_property $end slack]]
    set start [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    puts $::table [join [list $name $::check_name $::mode $::corner $slack $start $endpoint] \t]
    with_output_to_variable text { sta::report_path_end $end }
    puts $::reports "== $name, $::check_name, $::mode, [string tolower $::corner]\n$text"
    puts "path_classes: [format {%-24s %-5s %8s ps  %s} $name $::check_name $slack $endpoint]"
}

foreach {name path_sets} $classes {
    set worst {}
    foreach path_set $path_sets {
        set path_checks [lindex $path_set 0]
        if {$check_name ni $path_checks} continue
        set end [worst_end $check {*}[lrange $path_set 1 end]]
        if {$end eq ""} {
            set options [lmap {option objects} [lrange $path_set 1 end] { set option }]
            error "path_classes: $name has no $check_name path in $mode mode ([join $options {, }])"
        }
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    if {$worst eq ""} { error "path_classes: $name has no $check_name path set" }
    record $name $worst
}

# Every constrained path, to hold the classes against the whole design
set worst [worst_end $check]
if {$worst eq ""} { error "path_classes: no constrained path in $mode mode" }
record "All paths" $worst

close $table
close $reports
