# -----------------------------------------------------------------------------
# handoff_model_timing.tcl  Sampled port arcs, flat or through the model
# -----------------------------------------------------------------------------

set_thread_count $::env(FLOW_THREADS)
set corner $::env(HANDOFF_CORNER)
set view   $::env(HANDOFF_VIEW)

# The SDC names the kit's buffer and the macros' views, so both are read for
# the model as well, which links against the hand-off abstract
foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
foreach library [concat $::env(CELL_LIBS_$corner) $::env(MACRO_LIBS_$corner)] { read_liberty $library }

if {$view eq "flat"} {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(TOP)
    read_spef $::env(HANDOFF_SPEF)
} elseif {$view eq "model"} {
    read_lef -library $::env(HANDOFF_ABSTRACT)
    read_liberty $::env(HANDOFF_MODEL)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design $::env(TOP)_wrapper
} else {
    error "HANDOFF_VIEW is flat or model, not $view"
}
read_sdc $::env(HANDOFF_SDC)

# =============================================================================
# Sampled ports
# =============================================================================

# First, middle and last bit of each bus, and every single-bit port, on each
# edge of the block
set sample {
    west   {clk rst_n dl_valid dl_ready dl_data[0] dl_data[255] dl_data[511] dl_dw_valid[0] dl_dw_valid[15]}
    east   {host_hdr_ready host_hdr_valid[0] host_hdr_valid[3] host_hdr_data[0] host_hdr_data[383]
            host_hdr_data[767] host_rd_req host_rd_ready host_rd_row[0] host_rd_row[6] host_rd_valid
            host_rd_data[0] host_rd_data[255] host_rd_data[511] host_free_valid host_free_ready
            host_free_dw[0] host_free_dw[11] host_data_wr_ptr[0] host_data_wr_ptr[11]}
    north  {cfg_cmd_valid cfg_cmd_ready cfg_cmd_data[0] cfg_cmd_data[31] cfg_rsp_valid cfg_rsp_ready
            cfg_rsp_data[0] cfg_rsp_data[31]}
    south  {mon_clk mon_rst_n scan_en test_mode scan_in[0] scan_in[7] scan_in[15] scan_out[0] scan_out[7]
            scan_out[15]}
}

# Slack of the worst path from an input or to an output, with the pin at its
# other end; INF where no constrained path starts or ends at the port. Paths
# come one for each path group, so the worst is taken over all of them.
proc port_check {port side} {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    set worst [list INF none]
    foreach path $paths {
        set slack [get_property $path slack]
        if {[lindex $worst 0] ne "INF" && $slack >= [lindex $worst 0]} continue
        set other [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        set worst [list [format %.3f $slack] [get_full_name $other]]
    }
    return $worst
}

set stream [open $::env(HANDOFF_ARCS) w]
puts $stream "edge\tport\tdirection\tsetup_ps\thold_ps\tsetup_through\thold_through"
foreach {edge names} $sample {
    foreach name $names {
        set port [get_ports -quiet $name]
        if {![llength $port]} { error "no port $name in the $view view" }
        lassign [port_check $port max] setup setup_through
        lassign [port_check $port min] hold hold_through
        puts $stream [join [list $edge $name [get_property $port direction] $setup $hold $setup_through $hold_through] \t]
    }
}
close $stream
puts "handoff_model_timing: $view view, [llength [get_cells *]] cells, arcs in $::env(HANDOFF_ARCS)"
