# -----------------------------------------------------------------------------
# broken_constraints.sdc  A query that finds nothing, an untimed output
# -----------------------------------------------------------------------------

set_false_path -from [get_ports dl_dataword]
set_false_path -to [get_ports dl_ready]
set_output_delay -clock clk 0 [get_ports cfg_cmd_ready]
unset_output_delay -clock clk [get_ports host_rd_valid]
