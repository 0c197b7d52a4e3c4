# -----------------------------------------------------------------------------
# synth.tcl  gatesyn script for acanthus_tlp at the slow corner
# -----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)

# =============================================================================
# Libraries
# =============================================================================

# Standard cells at every threshold first, so that their units hold, then the
# register files and the monitor.
foreach library [concat $::env(CELL_LIBS_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty $library
}

# DFFHQx4 has Q where every scan flop has QN only, so it could never be swapped
set_dont_use [concat $::env(DONT_USE_CELLS) {DFFHQx4_ASAP7_75t_* SDF* DHL* DLL*}]

# =============================================================================
# Design
# =============================================================================

read_rtl -top $::env(TOP) -define ACANTHUS_LANES=$::env(LANES) {*}$::env(RTL_FILES)

# Registers keep their RTL names and polarity for the scan swap and the proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# Port budgets count from the mean clock arrival at the registers, so an input
# gains nothing from the tree's depth. A given latency of zero keeps gatesyn
# from crediting one.
set_clock_latency 0 [all_clocks]

# Placement loses time that the estimate does not see: build against a late
# derate 5% above the one that layout is timed with
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Clock gates whose enable is constant would otherwise go
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# =============================================================================
# Synthesis
# =============================================================================

synthesize -effort high -stages $::env(SYNTH_DIR)/stages

report_results                  > $::env(SYNTH_DIR)/synth_results.rpt
report_cell_usage               > $::env(SYNTH_DIR)/synth_cells.rpt
report_checks -path_count 20    > $::env(SYNTH_DIR)/synth_paths.rpt
write_netlist $::env(SYNTH_NETLIST)
