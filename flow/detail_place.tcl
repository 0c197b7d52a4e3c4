# -----------------------------------------------------------------------------
# detail_place.tcl  Repair, legal placement and placement reports
# -----------------------------------------------------------------------------

source flow/load.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {DFFHQx4_ASAP7_75t_* DHL* DLL*}
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# =============================================================================
# Repair and legalization
# =============================================================================

# Buffers the scan enable and other wide nets, then slew and capacitance
estimate_parasitics -placement
repair_design

detailed_placement

# Sizes the drivers that placement left weak on long nets
estimate_parasitics -placement
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_worst_slack -max                                 > $reports/6_worst_slack.rpt
report_worst_slack -min                                >> $reports/6_worst_slack.rpt
report_tns                                             >> $reports/6_worst_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 5      > $reports/6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/6_electrical.rpt
report_design_area                                     > $reports/6_area.rpt
report_worst_slack -max
report_tns
report_design_area

save_stage 6_dplace
write_verilog $::env(FLOW_DIR)/6_dplace.v

# Global routing only for its congestion figures; the database above has none
global_route -verbose -allow_congestion -congestion_report_file $reports/6_congestion.rpt
