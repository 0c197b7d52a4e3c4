# -----------------------------------------------------------------------------
# handoff_model_paths.tcl  Worst paths to the outputs that the slow-corner
# model check found optimistic, flat, with slews at every pin
# -----------------------------------------------------------------------------

# Run once in the router's timer, which writes the timing model, and once in
# sign-off's timer, which the model check uses as reference. The two logs are
# read side by side (hand-off record 4).

set_thread_count $::env(FLOW_THREADS)
set corner SLOW
foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
foreach library [concat $::env(CELL_LIBS_$corner) $::env(MACRO_LIBS_$corner)] { read_liberty $library }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(TOP)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# The eight reset-gated valid and ready outputs
foreach name {dl_ready host_hdr_valid[0] host_hdr_valid[3] host_rd_ready host_rd_valid host_free_ready
              cfg_cmd_ready cfg_rsp_valid} {
    # Found by full name, since the two timers read escaped brackets apart
    set port {}
    foreach candidate [get_ports *] {
        if {[get_full_name $candidate] eq $name} { set port $candidate }
    }
    if {$port eq {}} { error "no port $name in the netlist" }
    puts "handoff_model_paths: worst path to $name"
    report_checks -to $port -path_delay max -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 2
}

# Transitions at the gate where the two timers part: the input that the
# functional mode holds constant (test_mode, inverted) and the output
set gate [get_cells -quiet $::env(HANDOFF_GATE)]
if {![llength $gate]} { error "no cell $::env(HANDOFF_GATE) in the netlist" }
foreach pin {A B Y} {
    set p [get_pins $::env(HANDOFF_GATE)/$pin]
    puts [format "handoff_model_paths: %s/%s slew rise %.2f fall %.2f ps" $::env(HANDOFF_GATE) $pin \
        [get_property $p slew_max_rise] [get_property $p slew_max_fall]]
}
