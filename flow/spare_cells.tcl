# -----------------------------------------------------------------------------
# spare_cells.tcl  Spare cell groups for metal-only changes
# -----------------------------------------------------------------------------

# Sourced by global_place.tcl after the scan stitch, so that no spare joins a
# chain. Detailed placement legalizes the groups from the spots given here.

set db        [ord::get_db]
set row_step  [microns $row_height]
set site_step [microns $site_width]
set core      [$block getCoreArea]

# =============================================================================
# Standard-cell area
# =============================================================================

proc cut_interval {intervals low high} {
    set kept {}
    foreach interval $intervals {
        lassign $interval start end
        if {$high <= $start || $low >= $end} {
            lappend kept $interval
            continue
        }
        if {$start < $low} { lappend kept [list $start $low] }
        if {$high < $end} { lappend kept [list $high $end] }
    }
    return $kept
}

proc common_intervals {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set start [expr {max([lindex $a 0], [lindex $b 0])}]
            set end   [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$start < $end} { lappend common [list $start $end] }
        }
    }
    return $common
}

proc block_box {xlow ylow xhigh yhigh} {
    global free_rows row_step
    dict for {y intervals} $free_rows {
        if {$y + $row_step <= $ylow || $y >= $yhigh} continue
        dict set free_rows $y [cut_interval $intervals $xlow $xhigh]
    }
}

# Free stretches of every row, keyed by the row's lower edge
set free_rows  [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend free_rows [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}

# Keep-out and macro channels
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Macros with their halos
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign {0 0 0 0} left bottom right top
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set left   [$halo xMin]
        set bottom [$halo yMin]
        set right  [$halo xMax]
        set top    [$halo yMax]
    }
    block_box [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]
}

# =============================================================================
# Group contents
# =============================================================================

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "spare cells: no master $name" }
    return $master
}

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    }
    return $pins
}

# Members as {label master}, inputs by tie level as {label pin}
set members {}
set tied(high) {}
set tied(low)  {}
foreach {name master_name count high_pins} $spare_cells {
    set master [find_master $master_name]
    for {set index 1} {$index <= $count} {incr index} {
        lappend members [list ${name}_$index $master]
        foreach pin [input_pins $master] {
            set level [expr {$pin in $high_pins ? "high" : "low"}]
            lappend tied($level) [list ${name}_$index $pin]
        }
    }
}

# Each tie cell takes an even share of its level's inputs
set tie_master(high) [find_master $spare_tie_high]
set tie_master(low)  [find_master $spare_tie_low]
foreach level {high low} {
    set tie_count($level) [expr {([llength $tied($level)] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set tie_share($level) [expr {$tie_count($level) == 0 ? 0 :
        ([llength $tied($level)] + $tie_count($level) - 1) / $tie_count($level)}]
    for {set index 1} {$index <= $tie_count($level)} {incr index} {
        lappend members [list tie[string range $level 0 1]_$index $tie_master($level)]
    }
}

# Rows of the group, widest cell first into the shortest row
set row_width [lrepeat $spare_group_rows 0]
set layout {}
foreach member [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
    }}} $members] {
    set shortest 0
    for {set row 1} {$row < $spare_group_rows} {incr row} {
        if {[lindex $row_width $row] < [lindex $row_width $shortest]} { set shortest $row }
    }
    lappend layout [list {*}$member $shortest [lindex $row_width $shortest]]
    lset row_width $shortest [expr {[lindex $row_width $shortest] + [[lindex $member 1] getWidth]}]
}
set group_width  [tcl::mathfunc::max {*}$row_width]
set group_height [expr {$spare_group_rows * $row_step}]

# =============================================================================
# Spot search
# =============================================================================

# Lower-left corner of the free spot nearest to a point, on whole sites and
# rows, measured between centres
proc find_spot {x y} {
    global free_rows row_step site_step group_width group_height spare_group_rows core
    set best {}
    foreach bottom [lsort -integer [dict keys $free_rows]] {
        set intervals [dict get $free_rows $bottom]
        for {set row 1} {$row < $spare_group_rows && [llength $intervals]} {incr row} {
            set above [expr {$bottom + $row * $row_step}]
            if {![dict exists $free_rows $above]} {
                set intervals {}
                break
            }
            set intervals [common_intervals $intervals [dict get $free_rows $above]]
        }
        set centre_y [expr {$bottom + $group_height / 2.0}]
        foreach interval $intervals {
            lassign $interval start end
            set first [expr {[$core xMin] + (($start - [$core xMin] + $site_step - 1) / $site_step) * $site_step}]
            set last  [expr {[$core xMin] + (($end - $group_width - [$core xMin]) / $site_step) * $site_step}]
            if {$last < $first} continue
            set left [expr {[$core xMin] + round(($x - $group_width / 2.0 - [$core xMin]) / $site_step) * $site_step}]
            set left [expr {min(max($left, $first), $last)}]
            set distance [expr {hypot($left + $group_width / 2.0 - $x, $centre_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left $bottom] }
        }
    }
    if {$best eq ""} { error "spare cells: no free spot for a group near $x $y" }
    return [lrange $best 1 2]
}

# =============================================================================
# Group creation
# =============================================================================

proc create_group {group x y} {
    global block layout row_step site_step group_width group_height row_orient
    global tied tie_count tie_share groups_file
    lassign [find_spot $x $y] left bottom

    # A row and a few sites of clearance keep the groups apart
    block_box [expr {$left - 4 * $site_step}] [expr {$bottom - $row_step}] \
        [expr {$left + $group_width + 4 * $site_step}] [expr {$bottom + $group_height + $row_step}]

    foreach item $layout {
        lassign $item label master row offset
        set y_row [expr {$bottom + $row * $row_step}]
        set inst [odb::dbInst_create $block $master spare_${group}_$label]
        $inst setOrient [dict get $row_orient $y_row]
        $inst setLocation [expr {$left + $offset}] $y_row
        $inst setPlacementStatus PLACED
    }

    foreach level {high low} {
        set pin_name [expr {$level eq "high" ? "H" : "L"}]
        for {set index 0} {$index < $tie_count($level)} {incr index} {
            set tie [$block findInst spare_${group}_tie[string range $level 0 1]_[expr {$index + 1}]]
            set net [odb::dbNet_create $block spare_${group}_${level}_[expr {$index + 1}]]
            [$tie findITerm $pin_name] connect $net
            set share [lrange $tied($level) [expr {$index * $tie_share($level)}] \
                [expr {($index + 1) * $tie_share($level) - 1}]]
            foreach input $share {
                lassign $input label pin
                [[$block findInst spare_${group}_$label] findITerm $pin] connect $net
            }
            $net setDoNotTouch 1
        }
    }

    # Repair neither resizes nor splits what is dont_touch, and reports these
    # ties as holding too many pins (RSZ-9918). The flops stay free until the
    # clock tree stage, because the tree builder stops on a dont_touch flop.
    foreach item $layout {
        set inst [$block findInst spare_${group}_[lindex $item 0]]
        if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }

    set centre_x [expr {($left + $group_width / 2.0) / $::dbu}]
    set centre_y [expr {($bottom + $group_height / 2.0) / $::dbu}]
    puts $groups_file [format "%-8s %9.3f %9.3f %9.3f %9.3f" $group \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $centre_x $centre_y]
}

set groups_file [open $::env(FLOW_DIR)/spare_groups.txt w]
puts $groups_file [format "%-8s %9s %9s %9s %9s" group target_x target_y centre_x centre_y]

# =============================================================================
# Grid groups
# =============================================================================

set group 0
for {set y [microns $spare_offset_y]} {$y < [$core yMax]} {incr y [microns $spare_pitch_y]} {
    for {set x [microns $spare_offset_x]} {$x < [$core xMax]} {incr x [microns $spare_pitch_x]} {
        create_group [format g%02d $group] $x $y
        incr group
    }
}
set grid_groups $group

# =============================================================================
# Decode lane groups
# =============================================================================

proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

# Combinational cells reached from the outputs of the given cells, or that
# reach the D pins of the given cells, up to the next register
proc cone {starts direction} {
    set seen [dict create]
    set nets {}
    foreach inst $starts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {$direction eq "forward" ? [$iterm isOutputSignal] : [[$iterm getMTerm] getName] eq "D"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        foreach iterm [$net getITerms] {
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[sequential $inst] || [dict exists $seen $inst]} continue
            dict set seen $inst 1
            foreach next [$inst getITerms] {
                if {[$next getNet] eq "NULL"} continue
                if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return $seen
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

array set lane_sources {}
array set lane_sinks {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp $spare_lane_sources $name -> lane]} { lappend lane_sources($lane) $inst }
    if {[regexp $spare_lane_sinks $name -> lane]} { lappend lane_sinks($lane) $inst }
}
if {[array size lane_sources] == 0} { error "spare cells: no Type registers match $spare_lane_sources" }

foreach lane [lsort -integer [array names lane_sources]] {
    if {![info exists lane_sinks($lane)]} { error "spare cells: lane $lane has no status or tag registers" }
    set reached [cone $lane_sources($lane) forward]
    set feeding [cone $lane_sinks($lane) backward]
    set xs {}
    set ys {}
    dict for {inst found} $reached {
        if {![dict exists $feeding $inst]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} { error "spare cells: lane $lane has no class decode cells" }
    create_group lane$lane [median $xs] [median $ys]
    incr group
}
close $groups_file

# =============================================================================
# Supplies and summary
# =============================================================================

global_connect

set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d groups (%d on the grid, %d at decode lanes), %d cells, %.2f um2" \
    $group $grid_groups [expr {$group - $grid_groups}] $spare_count $spare_area]
