# -----------------------------------------------------------------------------
# scan_restitch.tcl  Scan chains restitched by clock leaf
# -----------------------------------------------------------------------------

# Sourced by cts.tcl once the trees are built, ahead of timing repair. A hop
# between two flops of one clock leaf sees next to no skew and needs no hold
# cells, so each chain runs through whole leaves where it can.

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc scan_flop {inst} {
    return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

# Open path through the nodes from "start" to "end", priced by the cost
# command: nearest first, then stretches reversed (2-opt) and runs of up to
# three nodes moved (or-opt) while the path gets cheaper
proc cheap_path {nodes cost} {
    set path start
    set here start
    set left $nodes
    while {[llength $left]} {
        set best 0
        set best_cost inf
        set index 0
        foreach node $left {
            set step [{*}$cost $here $node]
            if {$step < $best_cost} {
                set best $index
                set best_cost $step
            }
            incr index
        }
        set here [lindex $left $best]
        lappend path $here
        set left [lreplace $left $best $best]
    }
    lappend path end

    set count [llength $nodes]
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0

        for {set i 1} {$i < $count} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
                set a [lindex $path [expr {$i - 1}]]
                set b [lindex $path $i]
                set c [lindex $path $j]
                set d [lindex $path [expr {$j + 1}]]
                if {[{*}$cost $a $c] + [{*}$cost $b $d] < [{*}$cost $a $b] + [{*}$cost $c $d]} {
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set improved 1
                }
            }
        }

        for {set run 1} {$run <= 3} {incr run} {
            for {set i 1} {$i + $run - 1 <= $count} {incr i} {
                set k [expr {$i + $run - 1}]
                set before [lindex $path [expr {$i - 1}]]
                set first  [lindex $path $i]
                set final  [lindex $path $k]
                set after  [lindex $path [expr {$k + 1}]]
                set best_cost [expr {[{*}$cost $before $first] + [{*}$cost $final $after] - [{*}$cost $before $after]}]
                set best_place {}
                for {set j 0} {$j <= $count} {incr j} {
                    if {$j >= $i - 1 && $j <= $k} continue
                    set p [lindex $path $j]
                    set q [lindex $path [expr {$j + 1}]]
                    set joint [{*}$cost $p $q]
                    set forward  [expr {[{*}$cost $p $first] + [{*}$cost $final $q] - $joint}]
                    set backward [expr {[{*}$cost $p $final] + [{*}$cost $first $q] - $joint}]
                    if {$forward < $best_cost}  { set best_cost $forward;  set best_place [list $j 0] }
                    if {$backward < $best_cost} { set best_cost $backward; set best_place [list $j 1] }
                }
                if {$best_place ne ""} {
                    lassign $best_place j reversed
                    set moved [lrange $path $i $k]
                    if {$reversed} { set moved [lreverse $moved] }
                    set anchor [lindex $path $j]
                    set path [lreplace $path $i $k]
                    set path [linsert $path [expr {[lsearch -exact $path $anchor] + 1}] {*}$moved]
                    set improved 1
                }
            }
        }

        if {!$improved} break
    }
    return [lrange $path 1 end-1]
}

# =============================================================================
# Clock leaves
# =============================================================================

# Nets one level down a clock net, and the scan flops that the net clocks
proc clock_fanout {net} {
    set branches {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend branches [$output getNet] }
            }
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} { lappend branches $gated }
        } elseif {$pin eq "CLK" && [scan_flop $inst]} {
            lappend flops $inst
        }
    }
    return [list $branches $flops]
}

# Every net of a tree that clocks scan flops, with the nets above it
proc find_leaves {net {above {}}} {
    global leaf_flops leaf_ancestors
    if {[llength $above] > 64} { error "scan: clock tree below [$net getName] loops" }
    lassign [clock_fanout $net] branches flops
    set name [$net getName]
    set found {}
    if {[llength $flops]} {
        set leaf_flops($name)     $flops
        set leaf_ancestors($name) [concat $above [list $name]]
        lappend found $name
    }
    foreach branch $branches { lappend found {*}[find_leaves $branch [concat $above [list $name]]] }
    return $found
}

# =============================================================================
# Leaf groups
# =============================================================================

# A leaf's flops split where they lie more than the gap apart. The chain
# crosses such a gap once in any case, and a step to a leaf nearby is shorter.
proc leaf_groups {flops gap} {
    set count [llength $flops]
    for {set i 0} {$i < $count} {incr i} {
        set group($i) $i
        set place($i) [centre [lindex $flops $i]]
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[distance $place($i) $place($j)] > $gap || $group($i) == $group($j)} continue
            set old $group($j)
            for {set k 0} {$k < $count} {incr k} {
                if {$group($k) == $old} { set group($k) $group($i) }
            }
        }
    }
    set groups [dict create]
    for {set i 0} {$i < $count} {incr i} { dict lappend groups $group($i) [lindex $flops $i] }
    return [dict values $groups]
}

proc new_group {leaf flops} {
    global group_flops group_leaf group_box group_x group_count
    set id [incr group_count]
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set group_flops($id) $flops
    set group_leaf($id)  $leaf
    set group_box($id)   [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set group_x($id)     [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    return $id
}

# Cost of a step between two groups, or a group and a port: the gap between
# their boxes, and a charge for every net of the tree between their leaves
proc group_step {from to} {
    global group_box group_leaf leaf_ancestors tree_step
    lassign $group_box($from) from_x0 from_y0 from_x1 from_y1
    lassign $group_box($to)   to_x0   to_y0   to_x1   to_y1
    set cost [expr {max(0, max($from_x0, $to_x0) - min($from_x1, $to_x1)) \
                  + max(0, max($from_y0, $to_y0) - min($from_y1, $to_y1))}]
    set from_leaf $group_leaf($from)
    set to_leaf   $group_leaf($to)
    if {$from_leaf ne $to_leaf && $from_leaf ne "" && $to_leaf ne ""} {
        set from_path $leaf_ancestors($from_leaf)
        set to_path   $leaf_ancestors($to_leaf)
        set common 0
        while {[lindex $from_path $common] eq [lindex $to_path $common]} { incr common }
        incr cost [expr {$tree_step * ([llength $from_path] + [llength $to_path] - 2 * $common)}]
    }
    return $cost
}

proc flop_step {from to} {
    global flop_place
    if {![info exists flop_place($from)] || ![info exists flop_place($to)]} { return 0 }
    return [distance $flop_place($from) $flop_place($to)]
}

# Flops of the groups in chain order from one point to another: the groups
# by cost, then the flops of each group from where the last group ended
# toward the first flop of the next
proc chain_order {groups from to} {
    global group_box group_leaf group_flops flop_place
    set group_box(start)  [list {*}$from {*}$from]
    set group_box(end)    [list {*}$to {*}$to]
    set group_leaf(start) ""
    set group_leaf(end)   ""
    set groups [cheap_path $groups group_step]

    set paths {}
    foreach group $groups { lappend paths $group_flops($group) }
    for {set pass 0} {$pass < 2} {incr pass} {
        set here $from
        set laid {}
        foreach path $paths next [lrange $paths 1 end] {
            array unset flop_place
            foreach inst $path { set flop_place($inst) [centre $inst] }
            set flop_place(start) $here
            if {$pass == 1} {
                set flop_place(end) [expr {$next eq "" ? $to : [centre [lindex $next 0]]}]
            }
            set path [cheap_path $path flop_step]
            lappend laid $path
            set here [centre [lindex $path end]]
        }
        set paths $laid
    }
    return [concat {*}$paths]
}

# =============================================================================
# Groups of both trees
# =============================================================================

# Leaves split at gaps of 10 um, and each net of the tree between two leaves
# counts as 2 um of wire. Gated leaves spread over much of the die, and a
# chain held to one such leaf took hops of 50 um and more.
set leaf_gap    [microns 10.0]
set tree_step   [microns 2.0]
set group_count 0

set clock_root  [[$block findBTerm clk] getNet]
set core_leaves [find_leaves $clock_root]
set core_groups {}
foreach leaf $core_leaves {
    foreach flops [leaf_groups $leaf_flops($leaf) $leaf_gap] { lappend core_groups [new_group $leaf $flops] }
}

set monitor_root   [[$block findBTerm mon_clk] getNet]
set monitor_groups {}
set monitor_flops  {}
foreach leaf [find_leaves $monitor_root] {
    lappend monitor_flops {*}$leaf_flops($leaf)
    foreach flops [leaf_groups $leaf_flops($leaf) $leaf_gap] { lappend monitor_groups [new_group $leaf $flops] }
}
if {[llength $monitor_flops] == 0} { error "scan: no scan flops on the mon_clk tree" }
set monitor_x 0
set monitor_y 0
foreach inst $monitor_flops {
    lassign [centre $inst] x y
    incr monitor_x $x
    incr monitor_y $y
}
set monitor_centre [list [expr {$monitor_x / [llength $monitor_flops]}] [expr {$monitor_y / [llength $monitor_flops]}]]

# Every scan flop but the spares must hang on one of the trees
set scan_count 0
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} { incr scan_count }
}
set on_trees [llength $monitor_flops]
foreach leaf $core_leaves { incr on_trees [llength $leaf_flops($leaf)] }
if {$on_trees != $scan_count} {
    error "scan: [expr {$scan_count - $on_trees}] of $scan_count scan flops hang on neither clock tree"
}

# =============================================================================
# Chains
# =============================================================================

# As in the placed stitch: every chain within one of the others, and the
# monitor chain's core part short by the monitor flops
set base  [expr {$scan_count / $scan_chain_count}]
set extra [expr {$scan_count % $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set core_share($chain) [expr {$base + ($chain < $extra ? 1 : 0)}]
}
incr core_share($monitor_chain) [expr {-[llength $monitor_flops]}]
if {$core_share($monitor_chain) < 0} { error "scan: the monitor domain alone exceeds one chain" }

proc port_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
}
set pin_order {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_place($chain)  [port_place "scan_in\[$chain\]"]
    set out_place($chain) [port_place "scan_out\[$chain\]"]
    lappend pin_order [list $chain [lindex $in_place($chain) 0]]
}
set pin_order [lsort -integer -index 1 $pin_order]

# The groups fill stripes west to east in the order of the chains' scan_in
# pins, and a group across the edge of a stripe is split by place. Each chain
# runs up its stripe and back, so that its ends stay near its pins. Long
# wires from the pins to chains in the middle of the die made the clock
# routes detour, and the skew on global routes grew by 9 ps.
set left {}
foreach group $core_groups { lappend left [list $group_x($group) $group] }
set left [lmap item [lsort -real -index 0 $left] { lindex $item 1 }]
foreach entry $pin_order {
    set chain [lindex $entry 0]
    set need  $core_share($chain)
    set stripe($chain) {}
    while {$need > 0} {
        set group [lindex $left 0]
        set left [lrange $left 1 end]
        set flops $group_flops($group)
        if {[llength $flops] > $need} {
            set flops [lmap item [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]] {
                lindex $item 1
            }]
            set rest [new_group $group_leaf($group) [lrange $flops $need end]]
            set left [linsert $left 0 $rest]
            set group [new_group $group_leaf($group) [lrange $flops 0 [expr {$need - 1}]]]
        }
        lappend stripe($chain) $group
        incr need -[llength $group_flops($group)]
    }
}

# The monitor chain's core part ends by the monitor flops, which follow it
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set end [expr {$chain == $monitor_chain ? $monitor_centre : $out_place($chain)}]
    set order($chain) [chain_order $stripe($chain) $in_place($chain) $end]
}
set monitor_tail [chain_order $monitor_groups [centre [lindex $order($monitor_chain) end]] $out_place($monitor_chain)]

# A chain must not end on the first stage of a synchronizer, whose output may
# feed only the second stage
proc first_stage {inst} { return [regexp {\.meta(\$|$)} [$inst getName]] }
proc end_off_first_stage {chain_list} {
    set last [expr {[llength $chain_list] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain_list $index]]} break
    }
    if {$index < 0} { error "scan: a chain holds first stages only" }
    if {$index == $last} { return $chain_list }
    set keep [lindex $chain_list $index]
    return [concat [lreplace $chain_list $index $index] [list $keep]]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain == $monitor_chain} {
        set monitor_tail [end_off_first_stage $monitor_tail]
    } else {
        set order($chain) [end_off_first_stage $order($chain)]
    }
}

# =============================================================================
# Stitching
# =============================================================================

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes a net that nothing reads, with the repeaters that drove only it
proc remove_unread {net} {
    global removed_cells
    if {[llength [$net getBTerms]] > 0} return
    set driver {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver $iterm
    }
    set inputs {}
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} return
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        incr removed_cells
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unread $input }
}

proc detach {iterm} {
    global released
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        $iterm disconnect
        set released([$net getName]) 1
    }
}

proc place_beside {inst neighbour} {
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set lockup [$block findInst scan_lockup_$monitor_chain]
if {$lockup eq "NULL"} { error "scan: no scan_lockup_$monitor_chain" }
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set gate($chain) [$block findInst scan_out_gate_$chain]
    if {$gate($chain) eq "NULL"} { error "scan: no scan_out_gate_$chain" }
    set members($chain) $order($chain)
    if {$chain == $monitor_chain} { lappend members($chain) $lockup {*}$monitor_tail }
}

# Each chain starts on the output of the buffer that cts.tcl put on its
# scan_in port, which stays
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set head($chain) $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set head($chain) [[$inst findITerm Y] getNet]
        }
    }
}

array unset released
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    detach [$gate($chain) findITerm A]
    foreach inst $members($chain) {
        detach [$inst findITerm [expr {$inst eq $lockup ? "D" : "SI"}]]
    }
}
detach [$lockup findITerm CLK]

# The lockup sits by the last core flop, on that flop's leaf, so the leaf
# gains no long branch. Open while clk is low, it hands the bit on to the
# monitor flops half a cycle late, whatever the skew between the trees.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous $head($chain)
    foreach inst $members($chain) {
        if {$inst eq $lockup} {
            [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
            [$lockup findITerm D] connect $previous
            place_beside $lockup $last
            set previous [output_net $lockup Q]
            continue
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set last $inst
    }
    [$gate($chain) findITerm A] connect $previous
    place_beside $gate($chain) $last
}

# Scan nets left without a load, with the placement's repeaters on them
set removed_cells 0
foreach name [array names released] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_unread $net }
}

detailed_placement
estimate_parasitics -placement

# =============================================================================
# Chain files
# =============================================================================

set chain_file [open $::env(BACKEND_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    foreach inst $members($chain) { puts $chain_file "$chain\t[$inst getName]" }
}
close $chain_file

set tester_file [open $::env(BACKEND_DIR)/scan_order.txt w]
puts $tester_file "# Scan order of $top_module after the clock tree"
puts $tester_file "#"
puts $tester_file "# One line a scan flop: chain, position, load and unload polarity, instance."
puts $tester_file "# Position 0 is the flop next to scan_in. A chain of n flops is loaded in n"
puts $tester_file "# shift cycles, and the bit at position p then reaches scan_out after"
puts $tester_file "# n - 1 - p more. Every flop has QN only and inverts. Load is the polarity"
puts $tester_file "# from scan_in into the flop, unload from the flop to scan_out (+ kept,"
puts $tester_file "# - inverted). The lockup latch of chain $monitor_chain holds no bit and is not listed."
puts $tester_file "# Instance names are those of the netlist without escapes."
puts $tester_file "#"
puts $tester_file [format "# %-5s %8s %4s %6s  %s" chain position load unload instance]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lsearch -all -inline -exact -not $members($chain) $lockup]
    set count [llength $flops]
    set length($chain) $count
    set position 0
    foreach inst $flops {
        set load   [expr {$position % 2 ? "-" : "+"}]
        set unload [expr {($count - $position) % 2 ? "-" : "+"}]
        puts $tester_file [format "%7d %8d %4s %6s  %s" $chain $position $load $unload [string map {\\ ""} [$inst getName]]]
        incr position
    }
}
close $tester_file

# =============================================================================
# Summary
# =============================================================================

set hops 0
set across 0
set hop_length 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    foreach from [lrange $members($chain) 0 end-1] to [lrange $members($chain) 1 end] {
        incr hops
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr across }
        incr hop_length [distance [centre $from] [centre $to]]
    }
}
set lengths [lmap chain [array names length] { set length($chain) }]
puts [format "scan: %d chains of %d to %d flops on %d clock leaves, %d of %d hops across leaves, %.1f um of hops" \
    $scan_chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [llength $core_leaves] $across $hops [expr {$hop_length / double($dbu)}]]
puts "scan: $removed_cells repeaters of the placed chains removed"
