# -----------------------------------------------------------------------------
# spare_map.tcl  gatesyn mapping of a change onto spare cell types
# -----------------------------------------------------------------------------

set_thread_count 1

foreach library $::env(SPARE_LIBS) {
    read_liberty $library
}

# Only the types that the spare groups hold
set_dont_use [get_lib_cells *]
unset_dont_use $::env(SPARE_MASTERS)

read_rtl -top eco_region $::env(SPARE_REGION)

# Ports at the arrival and required times of the nets that they stand for
read_sdc $::env(SPARE_SDC)
synthesize -effort high

report_cell_usage > $::env(SPARE_DIR)/region_cells.rpt
report_checks -path_count 5 > $::env(SPARE_DIR)/region_paths.rpt
write_netlist $::env(SPARE_NETLIST)
