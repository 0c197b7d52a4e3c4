# -----------------------------------------------------------------------------
# break_floorplan.tcl  Placed design with one fault of each checked kind
# -----------------------------------------------------------------------------

source flow/load.tcl

# The outline of the first pass, 125.334 x 188.460 um (height over width 1.5037)
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [microns 188.460]}]]

# A cell in the keep-out
set monitor [$block findInst u_monitor]
set box [$monitor getBBox]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set victim $inst; break }
}
$victim setLocation [expr {[$box xMin] - 1000}] [$box yMin]

# A column turned away from its channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $data_master} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
        $inst setPlacementStatus FIRM
        break
    }
}

# A host port on the west edge
set bterm [$block findBTerm host_rd_req]
set pin [lindex [$bterm getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set y [$shape yMin]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 0 $y 100 [expr {$y + 24}]

# Chain 7 cut open in the middle, chain 3 leaving past its scan_en gate
set stream [open $::env(FLOW_DIR)/scan_chains.txt]
set members {}
foreach line [split [read $stream] "\n"] {
    lassign [split $line "\t"] chain name
    if {$chain eq "7"} { lappend members $name }
}
close $stream
set victim [$block findInst [lindex $members [expr {[llength $members] / 2}]]]
[$victim findITerm SI] disconnect

set gate [$block findInst scan_out_gate_3]
set chain_end [[$gate findITerm A] getNet]
set port [$block findBTerm "scan_out\[3\]"]
$port disconnect
$port connect $chain_end

# The top header macro 48 nm nearer the one below, inside M4 spacing
set top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $header_master} continue
    if {$top eq "" || [[$inst getBBox] yMin] > [[$top getBBox] yMin]} { set top $inst }
}
lassign [$top getLocation] x y
$top setPlacementStatus PLACED
$top setLocation $x [expr {$y - [microns 0.048]}]
$top setPlacementStatus FIRM

# The bottom header macro three sites west, where an M5 track crosses its pins
set bottom {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $header_master || [$inst getOrient] ne "R0"} continue
    if {$bottom eq "" || [[$inst getBBox] yMin] < [[$bottom getBBox] yMin]} { set bottom $inst }
}
lassign [$bottom getLocation] x y
$bottom setPlacementStatus PLACED
$bottom setLocation [expr {$x - 3 * [microns $site_width]}] $y
$bottom setPlacementStatus FIRM

# A cell off its supply
foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

file mkdir $::env(FLOW_DIR)/cases
write_db $::env(FLOW_DIR)/cases/broken.odb
