# -----------------------------------------------------------------------------
# strip_use.tcl  Cell use of the middle strip and hold cells
# -----------------------------------------------------------------------------

source flow/load.tcl

proc um {value} { return [expr {$value / double($::dbu)}] }

# Strip between the data pair's and the header pair's pin channels
set data_east   {}
set header_west {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $data_master} {
        if {$data_east eq "" || [$box xMax] > $data_east} { set data_east [$box xMax] }
    } elseif {$master eq $header_master} {
        if {$header_west eq "" || [$box xMin] < $header_west} { set header_west [$box xMin] }
    }
}
if {$data_east eq "" || $header_west eq ""} { error "strip_use: register-file columns not found" }
set x0 [expr {$data_east + [microns $macro_pin_channel]}]
set x1 [expr {$header_west - [microns $macro_pin_channel]}]
set core [$block getCoreArea]
set y0 [$core yMin]
set y1 [$core yMax]

# Cells by kind
set strip_area 0.0
set strip_hold 0.0
set hold_count 0
set hold_area  0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set hold [string match hold* [$inst getName]]
    incr cell_count
    if {$hold} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set strip_area [expr {$strip_area + $area}]
        if {$hold} { set strip_hold [expr {$strip_hold + $area}] }
    }
}
set box_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
puts [format "strip_use: placed cells %d (taps and fill left out), hold cells %d (%.1f um2)" \
    $cell_count $hold_count $hold_area]
puts [format "strip_use: middle strip %.3f to %.3f um, %.1f um2, cells %.1f um2 (%.1f%%), hold cells %.1f um2 (%.1f%%)" \
    [um $x0] [um $x1] $box_area $strip_area [expr {100 * $strip_area / $box_area}] \
    $strip_hold [expr {100 * $strip_hold / $box_area}]]
