# -----------------------------------------------------------------------------
# handoff_netlist_ports.tcl  Hand-off netlist linked, with its top ports
# -----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
set corner $::env(HANDOFF_CORNER)

foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
foreach library [concat $::env(CELL_LIBS_$corner) $::env(MACRO_LIBS_$corner)] { read_liberty $library }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(TOP)

set stream [open $::env(HANDOFF_PORTS) w]
puts $stream "port\tdirection"
foreach port [get_ports *] {
    puts $stream "[get_full_name $port]\t[get_property $port direction]"
}
close $stream
puts "handoff_netlist_ports: [llength [get_ports *]] ports, [llength [get_cells *]] cells"
