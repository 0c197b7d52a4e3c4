# -----------------------------------------------------------------------------
# cts.tcl  Clock trees for clk and mon_clk
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/scenes.tcl
source flow/stage_reports.tcl
source flow/ready_trunk.tcl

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

# Setup repair takes out buffers that gain it nothing, and took the one on
# rst_n, whose only loads are the reset synchronizer's flops
foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# =============================================================================
# Constant test_mode loads
# =============================================================================

# test_mode is held by case analysis in both modes, yet sign-off's timer
# carries the transition of its wires into the gates that read it, where the
# router's timer, which writes the timing models, does not. A load far from
# the port's inverter gets a buffer beside it, so that its pin sees a short
# wire (integration notes, Section 12.2).
proc test_mode_far_loads {} {
    set found {}
    set port_net [[$::block findBTerm test_mode] getNet]
    set nets [list $port_net]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^INV} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] x y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($::dbu)}]
            if {$distance > $::test_mode_reach} {
                lappend found [list [$inst getName] [[$iterm getMTerm] getName] $x $y]
            }
        }
    }
    return $found
}

set test_mode_loads [test_mode_far_loads]
foreach load $test_mode_loads {
    lassign $load name pin x y
    insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $name]/$pin] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name test_mode_buffer -net_name test_mode_local
    set buffer [[[[$block findInst $name] findITerm $pin] getNet] getFirstOutput]
    [$buffer getInst] setLocation $x $y
    [$buffer getInst] setPlacementStatus PLACED
}
detailed_placement
puts "cts: [llength $test_mode_loads] test_mode loads buffered beside their gates"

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
# clock pins are put behind buffers of their own at the pins instead, which
# the tree builder balances like clock gates, on the register tree. A
# data store's register file gets one buffer for its read clock. The write
# clocks of both stores and the header store's read clocks are left for
# branches of their own, which are built after the register tree.
set macro_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc buffer_clock_pins {name clock_pins} {
    set clock_net [[lindex $clock_pins 0] getNet]
    lassign [[lindex $clock_pins 0] getAvgXY] found x y
    set buffer [odb::dbInst_create $::block $::macro_buffer_master $name]
    set net    [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set index 0
set write_clock_pins {}
set header_read_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins [dict create]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name in {clk rclk wclk}} { dict lappend pins $name $iterm }
    }
    if {[dict exists $pins clk]} {
        buffer_clock_pins macro_clock_buffer_$index [dict get $pins clk]
    } elseif {[[$inst getMaster] getName] eq $header_master} {
        lappend header_read_clock_pins {*}[dict get $pins rclk]
        lappend write_clock_pins {*}[dict get $pins wclk]
    } else {
        buffer_clock_pins macro_read_clock_buffer_$index [dict get $pins rclk]
        lappend write_clock_pins {*}[dict get $pins wclk]
    }
    incr index
}

# The header store's read clocks also get a branch of their own (see below)
set header_read_clock_net [odb::dbNet_create $block header_read_clock]
$header_read_clock_net setSigType CLOCK
foreach iterm $header_read_clock_pins {
    $iterm disconnect
    $iterm connect $header_read_clock_net
}

set write_clock_net [odb::dbNet_create $block macro_write_clock]
$write_clock_net setSigType CLOCK
foreach iterm $write_clock_pins {
    $iterm disconnect
    $iterm connect $write_clock_net
}
global_connect
detailed_placement
puts "cts: $index macros, [llength $header_read_clock_pins] header read and [llength $write_clock_pins] write clocks left for their branches"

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
# Register-file write clocks
# =============================================================================

# The write clocks get a branch of their own: a driver on the clock port's
# net beside the register tree's root buffer, and a tree below it. Buffer
# stages are then added ahead of the driver until the write clocks arrive
# the offset ahead of the registers' mean at the fast corner. Taken after the
# root buffer, the branch came out 7 to 17 ps late.
proc rising_latency {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}
proc register_mean {scene} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $master] || [string match fakeregfile* $master]} continue
        set sum [expr {$sum + [rising_latency $pin $scene]}]
        incr count
    }
    return [expr {$sum / $count}]
}
proc write_clock_pins {} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm wclk] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/wclk]
        }
    }
    return $pins
}
proc write_clock_mean {scene} {
    set arrivals [lmap pin [write_clock_pins] { rising_latency $pin $scene }]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc add_clock_buffer {name master x y input {net ""}} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$net eq ""} {
        set net [odb::dbNet_create $::block ${name}_net]
        $net setSigType CLOCK
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus PLACED
    return $inst
}

set root_net    [[$block findBTerm clk] getNet]
set root_buffer [[lindex [$root_net getITerms] 0] getInst]
lassign [$root_buffer getLocation] root_x root_y
set driver_x [expr {$root_x / double($dbu) + 2.0}]
set driver_y [expr {$root_y / double($dbu)}]
set driver [add_clock_buffer macro_write_clock_driver BUFx12f_ASAP7_75t_L $driver_x $driver_y \
    $root_net $write_clock_net]
detailed_placement
clock_tree_synthesis -clk_nets macro_write_clock \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 10
estimate_parasitics -placement

set mean_fast [register_mean func_fast]
set target    [expr {$mean_fast - $macro_write_clock_offset}]
set error     [expr {[write_clock_mean func_fast] - $target}]
set stages 0
while {$error < -$macro_clock_tolerance && $stages < 8} {
    set stage [add_clock_buffer macro_write_clock_delay_$stages BUFx4_ASAP7_75t_L \
        $driver_x [expr {$driver_y + 0.27 * ($stages + 1)}] [[$driver findITerm A] getNet]]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [[$stage findITerm Y] getNet]
    estimate_parasitics -placement
    set error [expr {[write_clock_mean func_fast] - $target}]
    incr stages
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: write-clock branch with %d delay stages, mean %.1f ps from the offset" $stages $error]
if {abs($error) > 2 * $macro_clock_tolerance} {
    puts "cts: warning: the write clocks miss the offset by more than twice the tolerance"
}

set offsets [open $reports/7_write_clock_offset.rpt w]
puts $offsets [format "%-13s %10s %13s %13s" Scene "Mean (ps)" "Least ahead" "Most ahead"]
foreach scene {func_slow func_typical func_fast} {
    set mean [register_mean $scene]
    set arrivals [lmap pin [write_clock_pins] { rising_latency $pin $scene }]
    set line [format "%-13s %10.1f %13.1f %13.1f" $scene $mean \
        [expr {$mean - [tcl::mathfunc::max {*}$arrivals]}] [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]]
    puts $offsets $line
    puts "cts: write clocks $line"
}
close $offsets

# =============================================================================
# Header store read clocks
# =============================================================================

# The header store's read address comes from host_hdr_ready 550 ps into the
# cycle, so its setup and the register files' 50 ps of hold leave a narrow
# window. Behind buffers on the register tree, the read clocks came 5 ps
# after the registers' mean at the slow corner and 17 ps after it at the fast
# corner (run 23), which narrows the window at both ends. A branch from the
# clock port scales with the corners as the register tree does, so it is
# set a little after the mean at the fast corner, and is then later by about
# twice that at the slow corner.
proc header_read_mean {scene} {
    set arrivals {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::header_master} continue
        lappend arrivals [rising_latency [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/rclk] $scene]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set read_driver_y [expr {$driver_y - 0.27}]
set read_driver [add_clock_buffer header_read_clock_driver BUFx12f_ASAP7_75t_L $driver_x $read_driver_y \
    $root_net $header_read_clock_net]
detailed_placement
clock_tree_synthesis -clk_nets header_read_clock \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 10
estimate_parasitics -placement

set read_target [expr {[register_mean func_fast] + $header_read_clock_offset}]
set read_error  [expr {[header_read_mean func_fast] - $read_target}]
set read_stages 0
while {$read_error < -$macro_clock_tolerance && $read_stages < 12} {
    set stage [add_clock_buffer header_read_clock_delay_$read_stages BUFx4_ASAP7_75t_L \
        $driver_x [expr {$read_driver_y - 0.27 * ($read_stages + 1)}] [[$read_driver findITerm A] getNet]]
    [$read_driver findITerm A] disconnect
    [$read_driver findITerm A] connect [[$stage findITerm Y] getNet]
    estimate_parasitics -placement
    set read_error [expr {[header_read_mean func_fast] - $read_target}]
    incr read_stages
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: header read-clock branch with %d delay stages, mean %.1f ps from the offset" $read_stages $read_error]
foreach scene {func_slow func_typical func_fast} {
    puts [format "cts: header read clocks %-13s %8.1f ps after the registers' mean" $scene \
        [expr {[header_read_mean $scene] - [register_mean $scene]}]]
}

# =============================================================================
# Input register clocks
# =============================================================================

source flow/input_clock.tcl

# =============================================================================
# Registers behind host_hdr_ready
# =============================================================================

source flow/ready_clock.tcl

# =============================================================================
# Scan chains by clock leaf
# =============================================================================

source flow/scan_restitch.tcl

# =============================================================================
# Spare flops
# =============================================================================

# The spare flops stay free until the trees are built, because the tree
# builder stops on a flop that may not be touched
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# =============================================================================
# Timing repair and legalization
# =============================================================================

# The kit's delay cells are barred with the other small cells, but they pad a
# hold path with fewer cells than buffers do, so hold repair may use them
set hold_cells   {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Hold padding keeps 5 ps of setup, as in the ECO stage. Without it a delay
# cell landed on the shared part of a read-address path from host_hdr_ready
# and took 41 ps of its setup (run 21).
set setup_margin      0
set hold_margin       5
set hold_setup_margin 5

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
hold_ready_trunks 1
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}$hold_repair_options
hold_ready_trunks 0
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
