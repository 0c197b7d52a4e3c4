# -----------------------------------------------------------------------------
# cts.tcl  Clock trees for clk and mon_clk
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/scenes.tcl
source flow/stage_reports.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {DFFHQx4_ASAP7_75t_* DHL* DLL*}

set stage_dir $::env(BACKEND_DIR)
set reports   $stage_dir/reports
file mkdir $reports

# =============================================================================
# Port buffers
# =============================================================================

# Every switching port must meet a buffer or inverter, not logic. Placement
# buffers the ports, but the scan stitch drives scan_out from its gates and
# scan_in straight into the first flop of each chain. Those get a buffer here,
# one port at a time, because buffer_ports would put a second one on every
# other output.
proc unbuffered_ports {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {clk mon_clk}} continue
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}
foreach port [unbuffered_ports] {
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name port_buffer -net_name port_buffered
}
set left [unbuffered_ports]
if {[llength $left]} { error "cts: ports still meet logic directly: $left" }

# =============================================================================
# Clock wires
# =============================================================================

# Trunks run on M4 to M7, for which M5 stands. The platform's clock figure
# (51 ohm/um) is that of the thin layers and overstates the tree's delay.
set_wire_rc -clock -layer M5

# =============================================================================
# Macro clock buffers
# =============================================================================

# Left on the clock nets, the register files and the monitor get a macro tree
# of their own that ends about 240 ps ahead of the registers. Each macro's
# clock pins are put behind a buffer of their own at the pins instead, which
# the tree builder balances like a clock gate, on the register tree.
set macro_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} { lappend clock_pins $iterm }
    }
    set clock_net [[lindex $clock_pins 0] getNet]
    lassign [[lindex $clock_pins 0] getAvgXY] found x y

    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
    set net    [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement
puts "cts: $index macros behind clock buffers of their own"

# =============================================================================
# Trees
# =============================================================================

# Registers on port paths must lie within 5% of the period (50 ps) of their
# clock's mean arrival at every corner. Routing widens the placed tree's skew
# by about 20 ps, so the tree is built to 30 ps, its routing reserve included.
# LVT cells keep the insertion delay, and with it the derated part of each
# path, short.
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -max_skew 30
report_cts -out_file $reports/7_cts.rpt

# =============================================================================
# Constraints with the trees
# =============================================================================

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc -mode func  $::env(FLOW_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
estimate_parasitics -placement
report_clock_tree {func_slow func_typical func_fast} $reports/7_clock_tree_built.rpt

# =============================================================================
# Timing repair and legalization
# =============================================================================

# The kit's delay cells are barred with the other small cells, but they pad a
# hold path with fewer cells than buffers do, so hold repair may use them
set hold_cells   {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set setup_margin 0
set hold_margin  5

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# =============================================================================
# Reports and database
# =============================================================================

estimate_parasitics -placement
report_stage 7_cts

write_db  $stage_dir/7_cts.odb
write_def $stage_dir/7_cts.def
