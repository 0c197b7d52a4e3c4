name,figure,value
acanthus_tlp,bench_accepted_bytes_per_ns,70.33
acanthus_tlp,bench_empty_store_latency_cycles,9
acanthus_tlp,bench_link_backlog_max_dws,16
acanthus_tlp,cell_area_um2,9316.93
acanthus_tlp,core_area_um2,22947.3
acanthus_tlp,die_area_um2,23562.9
acanthus_tlp,excepted_endpoints,70
acanthus_tlp,exceptions,12
acanthus_tlp,hold_slack_ns,0.002821
acanthus_tlp,max_delays_ns,5.909
acanthus_tlp,period_ns,0.909
acanthus_tlp,power_mw,86.6551
acanthus_tlp,setup_slack_ns,0.014021
acanthus_tlp,synth_cells,48742
acanthus_tlp,timed_endpoints,53637
acanthus_tlp,wire_length_um,694080
acanthus_tlp_eco_be_order,bench_accepted_bytes_per_ns,63.93
acanthus_tlp_eco_be_order,bench_empty_store_latency_cycles,9
acanthus_tlp_eco_be_order,bench_link_backlog_max_dws,16
acanthus_tlp_eco_be_order,cell_area_um2,9169.54
acanthus_tlp_eco_be_order,core_area_um2,22947.3
acanthus_tlp_eco_be_order,die_area_um2,23562.9
acanthus_tlp_eco_be_order,excepted_endpoints,70
acanthus_tlp_eco_be_order,exceptions,12
acanthus_tlp_eco_be_order,hold_slack_ns,0.007771
acanthus_tlp_eco_be_order,max_delays_ns,6
acanthus_tlp_eco_be_order,period_ns,1
acanthus_tlp_eco_be_order,power_mw,78.6031
acanthus_tlp_eco_be_order,setup_slack_ns,0.014907
acanthus_tlp_eco_be_order,synth_cells,48040
acanthus_tlp_eco_be_order,timed_endpoints,53613
acanthus_tlp_eco_be_order,wire_length_um,699420
