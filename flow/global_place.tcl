# -----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement and scan stitching
# -----------------------------------------------------------------------------

source flow/load.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {DFFHQx4_ASAP7_75t_* DHL* DLL*}

# Every switching port meets a buffer, placed with the rest. The stitch
# below gives the scan outputs gates of their own, which the clock tree stage
# buffers.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

global_placement -timing_driven -routability_driven -density $place_density

source flow/scan_stitch.tcl
source flow/spare_cells.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 5_gplace
