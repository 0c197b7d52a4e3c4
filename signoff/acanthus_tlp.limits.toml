# acanthus_tlp: limits from the specification

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 cells; the ceiling allows for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# IR estimates for the SRAMs at full rate, 2 and 3 mW at 1.0 GHz scaled to the
# 1.1 GHz grade; the monitor's draw from core VDD is on its own clock
[power.macro_mw]
fakeregfile_64x64       = 2.2
fakeregfile_128x64      = 3.3
thermal_process_monitor = 0.8

# Clocks: core clock of the 1.1 GHz speed grade
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["mon_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets stay those of the specification in ps: the neighbours' own
# delays to and from the pins do not shrink with the faster clock

# West edge: data link input, neighbour abuts
[[timing.port]]
name      = ["dl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# East edge: host interface
[[timing.port]]
name      = ["host_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# North edge: configuration streams
[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

# South edge: scan ports in functional mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Scan shift at 100 MHz, every port
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Drivers and loads, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: TLP bytes accepted per ns, full beats offered every cycle
[[goal]]
figure = "bench_accepted_bytes_per_ns"
min    = 59.0

# Header latency with the store empty, in core clock cycles
[[goal]]
figure = "bench_max_empty_store_latency_cycles"
max    = 14

# Outline frozen at RTL freeze: width 125.334 um, height 1.5 times the width
# (188.001 um), from 52% utilization of the area left by macros, halos,
# channels and the keep-out
[[goal]]
figure = "die_area_um2"
max    = 23563.0
