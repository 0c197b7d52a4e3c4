# -----------------------------------------------------------------------------
# eco.tcl  Repair of the last violations on the routed design
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl
source flow/scenes.tcl
source flow/stage_reports.tcl
source flow/ready_trunk.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {DFFHQx4_ASAP7_75t_* DHL* DLL*}

# Hold repair may use the kit's delay cells, as in cts.tcl
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set stage_dir $::env(BACKEND_DIR)
set reports   $stage_dir/reports
set round     $::env(ECO_ROUND)
file mkdir $reports

set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
# Setup is repaired up to 20 ps, because the sign-off goal of release 1.2 is
# the 13.3 ps of release 1.1 and the router's extraction reads within a few
# ps of sign-off. Hold padding still keeps 5 ps of setup.
set setup_margin      20
set hold_setup_margin 5
set hold_margin       10

# The repair needs extracted wires, which a layout with shorts does not give
proc extract_routed {spef} {
    if {[catch {extract_parasitics -ext_model_file $::extraction_rules} message]} {
        error "eco: no extraction of the routed layout ($message); clear its shorts first"
    }
    write_spef $spef
    read_spef  $spef

    # The port budgets' reference register is chosen again on these wires
    read_sdc -mode func  $::env(FLOW_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    read_spef $spef
}

# Master and place of every cell, and the pins on every net, to find what
# the repair changed
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# =============================================================================
# Timing of the routed design
# =============================================================================

extract_routed $stage_dir/10_eco_before.spef
report_stage 10_eco_before

# =============================================================================
# Repair
# =============================================================================

set places_before [cell_places]
set pins_before   [net_pins]

global_route -start_incremental

# scan_en and test_mode are constants in both modes, which hides the slew of
# the scan enable tree from the repair, while sign-off still holds those pins
# to their limit. The functional mode takes them as switching for this step.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
hold_ready_trunks 1
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
# Hold padding keeps the setup margin, or it lands on the read-enable path
# from host_hdr_ready and leaves 2 ps of setup there
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}$hold_repair_options
hold_ready_trunks 0
set_dont_use $hold_cells

# Hold repair left nine read-address and read-enable pins of the header
# store's register files 0.2 to 6.3 ps short at the fast corner, with 46 to
# 68 ps of setup at the slow corner (run 32, rounds 1 to 3 alike), and repairs
# only what misses, so others stay within 1 to 3 ps. A pin under the margin
# below, with at least 30 ps of setup beyond the setup margin (a low-Vt BUFx2
# took up to 29 ps), gets a delay cell of its own beside it: the first of the list below, from
# the fastest, that brings its hold to the margin and keeps the setup margin,
# or the last that keeps the setup margin. A low-Vt buffer first, because a
# BUFx2 of LVT took 35 to 40 ps of setup at the slow corner for 16 to 20 ps of
# hold at the fast one. The new wires are short and timed without their
# parasitics here; the next round extracts them.
set pin_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set pin_delay_hold  3.0
set pin_delay_setup 30.0
proc pin_slack {pin scene kind} {
    set path [lindex [find_timing_paths -to $pin -scenes $scene -path_delay $kind] 0]
    return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}
set pin_delays 0
foreach scene {func_fast shift_fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $pin_delay_hold \
                      -group_path_count 100 -endpoint_path_count 1] {
        set pin  [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        set name [get_full_name $pin]
        set setup_scene [string map {_fast _slow} $scene]
        if {[pin_slack $pin $setup_scene max] < $hold_setup_margin + $pin_delay_setup} continue
        insert_buffer -load_pins $pin -buffer_cell [lindex $pin_delay_cells 0] \
            -buffer_name hold_pin_delay_$pin_delays -net_name hold_pin_late_$pin_delays
        set inst_name [lindex [split $name /] 0]
        set iterm [[$block findInst $inst_name] findITerm [lindex [split $name /] end]]
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set chosen [lindex $pin_delay_cells 0]
        foreach master [lrange $pin_delay_cells 1 end] {
            if {[pin_slack $pin $scene min] >= $pin_delay_hold} break
            replace_cell [get_cells [string map {[ \\[ ] \\]} [$buffer getName]]] $master
            if {[pin_slack $pin $setup_scene max] < $hold_setup_margin} {
                replace_cell [get_cells [string map {[ \\[ ] \\]} [$buffer getName]]] $chosen
                break
            }
            set chosen $master
        }
        puts [format "eco: %s gets %s, hold %.1f ps, setup %.1f ps" $name $chosen \
            [pin_slack $pin $scene min] [pin_slack $pin $setup_scene max]]
        incr pin_delays
    }
}
puts "eco: round $round, $pin_delays delay cells at pins that hold repair left"

# Only new and changed cells move: the rest is locked while they are legalized
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now eq [dict get $places_before $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# Nets whose pins changed or moved are routed again
set rerouted 0
dict for {name terms} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: round $round, [expr {[llength [$block getInsts]] - [dict size $places_before]}] cells more, $rerouted nets routed again"
global_route -end_incremental

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/10_eco_drc.rpt \
    -verbose 1
set antenna_count [check_antennas -report_file $reports/10_eco_antenna.rpt]
if {$antenna_count > 0} { error "eco: $antenna_count antenna violations" }

write_db  $stage_dir/10_eco_round$round.odb
write_def $stage_dir/10_eco_round$round.def

# =============================================================================
# Timing after the repair
# =============================================================================

extract_routed $stage_dir/10_eco_round$round.spef
report_stage 10_eco

# The make stage runs another round on this database while either misses
set setup_worst [worst_slack -max]
set hold_worst  [worst_slack -min]
puts [format "eco: round %d ends at setup %.1f ps, hold %.1f ps, %s" $round $setup_worst $hold_worst \
    [expr {$setup_worst >= 0 && $hold_worst >= 0 ? "met" : "missed"}]]
