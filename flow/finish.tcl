# -----------------------------------------------------------------------------
# finish.tcl  Fillers, final database and the merged GDS
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/load.tcl

set stage_dir $::env(BACKEND_DIR)
set reports   $stage_dir/reports
file mkdir $reports

# =============================================================================
# Fillers
# =============================================================================

# Every gap in the rows is filled, as the kit's checks ask, with plain fillers
# that draw no metal beside the rails
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# =============================================================================
# Final database
# =============================================================================

# The router's checker on the final wiring, fixed wires included
drt::check_drc -output_file $reports/11_final_drc.rpt
set report [open $reports/11_final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "finish: $markers markers of the router's checker"
report_design_area

write_db  $stage_dir/11_final.odb
write_def $stage_dir/11_final.def

# =============================================================================
# GDS
# =============================================================================

# The register files and the monitor have no layout and stay empty cells,
# which the sign-off decks take as black boxes. KLayout reads LEF paths from
# the DEF's folder, so they are made absolute.
set lef_files [lmap lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { file normalize $lef }]
exec klayout -zz \
    -rd def_file=$stage_dir/11_final.def \
    -rd gds_file=$stage_dir/11_final.gds \
    -rd tech_file=$::env(PLATFORM_DIR)/KLayout/asap7.lyt \
    -rd lef_files=[join $lef_files] \
    -rd cell_gds=$::env(CELL_GDS) \
    -rd allow_empty=fakeregfile_.*|thermal_process_monitor \
    -rd top=$top_module \
    -r flow/merge_gds.py >@ stdout 2>@ stderr

# The GDS of a layout with markers is removed again by make
if {$markers > 0} { error "finish: $markers markers in $reports/11_final_drc.rpt" }
