# -----------------------------------------------------------------------------
# load.tcl  Views, libraries and constraints for every stage
# -----------------------------------------------------------------------------

source flow/settings.tcl

# Options of the router's own come from the tool scripts
set hold_repair_options {}
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
set_thread_count $::env(FLOW_THREADS)
suppress_message PPL 70

foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
foreach library [concat $::env(CELL_LIBS_SLOW) $::env(MACRO_LIBS_SLOW)] { read_liberty $library }

if {[info exists ::env(STAGE_NETLIST)]} {
    read_verilog $::env(STAGE_NETLIST)
    link_design $top_module
} else {
    read_db $::env(STAGE_INPUT)
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {round($value * $::dbu)}] }

proc save_stage {name} {
    write_db  $::env(FLOW_DIR)/$name.odb
    write_def $::env(FLOW_DIR)/$name.def
}
