# -----------------------------------------------------------------------------
# finish.tcl  Final database and GDS of a metal-only change
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

# =============================================================================
# Final database
# =============================================================================

# The release layout's fillers stay where they are
check_placement -verbose

drt::check_drc -output_file $reports/11_final_drc.rpt
set report [open $reports/11_final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "finish: $markers markers of the router's checker"
report_design_area

write_db  $eco_dir/11_final.odb
write_def $eco_dir/11_final.def

# =============================================================================
# GDS
# =============================================================================

# Empty register files and monitor, and absolute LEF paths, as for release 1.2
set lef_files [lmap lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { file normalize $lef }]
exec klayout -zz \
    -rd def_file=$eco_dir/11_final.def \
    -rd gds_file=$eco_dir/11_final.gds \
    -rd tech_file=$::env(PLATFORM_DIR)/KLayout/asap7.lyt \
    -rd lef_files=[join $lef_files] \
    -rd cell_gds=$::env(CELL_GDS) \
    -rd allow_empty=fakeregfile_.*|thermal_process_monitor \
    -rd top=$top_module \
    -r flow/merge_gds.py >@ stdout 2>@ stderr

if {$markers > 0} { error "finish: $markers markers in $reports/11_final_drc.rpt" }
