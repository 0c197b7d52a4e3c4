# -----------------------------------------------------------------------------
# break_floorplan.tcl  Placed design with one fault of each checked kind
# -----------------------------------------------------------------------------

source flow/load.tcl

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

# A chain cut open
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        [$inst findITerm SI] disconnect
        break
    }
}

# A cell off its supply
foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

file mkdir $::env(FLOW_DIR)/cases
write_db $::env(FLOW_DIR)/cases/broken.odb
