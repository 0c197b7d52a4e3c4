# -----------------------------------------------------------------------------
# acanthus_tlp_func.sdc  Functional mode constraints (ps, fF)
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk     -period 909   [get_ports clk]
create_clock -name mon_clk -period 10000 [get_ports mon_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# Scan shift and the reset synchronizer bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files come with a typical view only, and the monitor's views
# repeat the same figures at every corner, so these carry 10% in place of 5%.
set single_view_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */thermal_process_monitor}]
set_timing_derate -early 0.90 -cell_delay $single_view_cells
set_timing_derate -late  1.10 -cell_delay $single_view_cells

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

source /opt/signoff/sdc.tcl
set core_clock    [at_mean_arrival clk]
set monitor_clock [at_mean_arrival mon_clk]

# West edge, data link input
set dl_inputs  [get_ports {dl_valid dl_data[*] dl_dw_valid[*]}]
set dl_outputs [get_ports dl_ready]
set_input_delay  {*}$core_clock -min 0   $dl_inputs
set_input_delay  {*}$core_clock -max 400 $dl_inputs
set_output_delay {*}$core_clock -min 0   $dl_outputs
set_output_delay {*}$core_clock -max 400 $dl_outputs

# East edge, host interface
set host_inputs  [get_ports {host_hdr_ready host_rd_req host_rd_row[*] host_free_valid host_free_dw[*]}]
set host_outputs [get_ports {host_hdr_valid[*] host_hdr_data[*] host_rd_ready host_rd_valid host_rd_data[*] host_free_ready host_data_wr_ptr[*]}]
set_input_delay  {*}$core_clock -min 0   $host_inputs
set_input_delay  {*}$core_clock -max 550 $host_inputs
set_output_delay {*}$core_clock -min 0   $host_outputs
set_output_delay {*}$core_clock -max 550 $host_outputs

# North edge, configuration streams
set cfg_inputs  [get_ports {cfg_cmd_valid cfg_cmd_data[*] cfg_rsp_ready}]
set cfg_outputs [get_ports {cfg_cmd_ready cfg_rsp_valid cfg_rsp_data[*]}]
set_input_delay  {*}$core_clock -min 0   $cfg_inputs
set_input_delay  {*}$core_clock -max 500 $cfg_inputs
set_output_delay {*}$core_clock -min 0   $cfg_outputs
set_output_delay {*}$core_clock -max 500 $cfg_outputs

# South edge, scan ports at 40% of their clock. Chain 15 ends on the monitor
# domain flops, so its output counts against mon_clk.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core_clock    -min 0    $scan_inputs
set_input_delay  {*}$core_clock    -max 364  $scan_inputs
set_output_delay {*}$core_clock    -min 0    [get_ports $core_chain_outputs]
set_output_delay {*}$core_clock    -max 364  [get_ports $core_chain_outputs]
set_output_delay {*}$monitor_clock -min 0    [get_ports {scan_out[15]}]
set_output_delay {*}$monitor_clock -max 4000 [get_ports {scan_out[15]}]

# =============================================================================
# Resets
# =============================================================================

# Both resets assert asynchronously and are released through their reset
# synchronizers, so each pin keeps only a bound of one core cycle from its
# domain's clock edge, and no hold or removal check.
set_input_delay  {*}$core_clock    0 [get_ports rst_n]
set_input_delay  {*}$monitor_clock 0 [get_ports mon_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n mon_rst_n}]
set_false_path -hold -from [get_ports {rst_n mon_rst_n}]

# =============================================================================
# Crossings between clk and mon_clk
# =============================================================================

# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer
# or is a held word that a synchronized handshake qualifies, so each path keeps
# a bound of one core cycle and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks mon_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks mon_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks mon_clk]
set_false_path -hold -from [get_clocks mon_clk] -to [get_clocks clk]
