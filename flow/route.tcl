# -----------------------------------------------------------------------------
# route.tcl  Global and detailed routing, antenna check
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
file mkdir $reports

# Signals on M2 to M7, clock trunks on M4 to M7; M8 and M9 belong to the chip
set_routing_layers -signal M2-M7 -clock M4-M7

if {$::env(ROUTE_STEP) eq "global"} {

    # =========================================================================
    # Global route
    # =========================================================================

    global_route -congestion_iterations 100 -congestion_report_file $reports/8_congestion.rpt -verbose

    # The port budgets' reference register is chosen when the SDC is read, so
    # the SDC is read again once the wires are estimated. Read at load time,
    # without wires, it took a register 14 ps from the mean and put the hold
    # of the data-link inputs 14 ps above sign-off's figure (run 19).
    estimate_parasitics -global_routing
    read_sdc -mode func  $::env(FLOW_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    estimate_parasitics -global_routing
    report_stage 8_groute_before_repair

    # =========================================================================
    # Repair on global routes
    # =========================================================================

    global_route -start_incremental
    set setup_margin      20
    set hold_margin       5
    set hold_setup_margin 5
    hold_ready_trunks 1
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}$hold_repair_options
    hold_ready_trunks 0
    set_dont_use $hold_cells
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/8_congestion_repair.rpt

    estimate_parasitics -global_routing
    report_stage 8_groute
    write_db  $stage_dir/8_groute.odb
    write_def $stage_dir/8_groute.def

    # Detailed routing starts only from a route that nearly meets timing:
    # a miss of over 5% of the period here is for the placement to mend, and
    # a smaller one for the ECO stage on the routed wires
    set setup_floor -45
    set worst [worst_slack -max]
    if {$worst < $setup_floor} {
        error "route: setup misses by [expr {-$worst}] ps on global routes"
    }

} else {

    # =========================================================================
    # Detailed route
    # =========================================================================

    detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer M7 \
        -output_drc $reports/9_route_drc.rpt \
        -verbose 1

    # =========================================================================
    # Antennas
    # =========================================================================

    # The kit's technology LEF has no antenna rules, so this finds none unless
    # rules come in with a new LEF, and then they must be repaired
    set antenna_count [check_antennas -report_file $reports/9_antenna.rpt]
    if {$antenna_count > 0} { error "route: $antenna_count antenna violations" }

    # The database and DEF go first, because extraction drops the router's patches
    write_db  $stage_dir/9_route.odb
    write_def $stage_dir/9_route.def

    # Extraction refuses a layout with shorts; its timing then comes from the
    # global routes, and the markers above must be cleared first
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
        puts "route: no extraction ($message), timing from global routes"
        estimate_parasitics -global_routing
    } else {
        write_spef $stage_dir/9_route.spef
        read_spef  $stage_dir/9_route.spef
        read_sdc -mode func  $::env(FLOW_SDC)
        read_sdc -mode shift $::env(SHIFT_SDC)
        read_spef  $stage_dir/9_route.spef
    }
    report_stage 9_route
}
