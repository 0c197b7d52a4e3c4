# -----------------------------------------------------------------------------
# acanthus_tlp_shift.sdc  Scan shift mode constraints (ps, fF)
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# The tester drives clk and mon_clk from one source at 100 MHz, so the two are
# timed as one synchronous pair.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name mon_clk -period 10000 [get_ports mon_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# Scan shift with the reset synchronizers held released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set shift_clock [at_mean_arrival clk]

# Every data port at 40% of the shift period
set data_inputs [get_ports {dl_valid dl_data[*] dl_dw_valid[*] host_hdr_ready host_rd_req host_rd_row[*] host_free_valid host_free_dw[*] cfg_cmd_valid cfg_cmd_data[*] cfg_rsp_ready scan_en test_mode scan_in[*]}]
set_input_delay  {*}$shift_clock -min 0    $data_inputs
set_input_delay  {*}$shift_clock -max 4000 $data_inputs
set_output_delay {*}$shift_clock -min 0    [all_outputs]
set_output_delay {*}$shift_clock -max 4000 [all_outputs]

# =============================================================================
# Resets
# =============================================================================

# Both resets assert asynchronously and the synchronizers are held released
# in test mode, so each pin keeps only a bound of one cycle past its port
# budget, and no hold or removal check.
set_input_delay  {*}$shift_clock 4000 [get_ports {rst_n mon_rst_n}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n mon_rst_n}]
set_false_path -hold -from [get_ports {rst_n mon_rst_n}]
