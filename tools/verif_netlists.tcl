# -----------------------------------------------------------------------------
# verif_netlists.tcl  Netlists of the placed design for the checks
# -----------------------------------------------------------------------------

read_db $::env(NETLIST_DB)

# Tap, fill and decap cells have no function
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_SCAN)

# The equivalence copy has no scan outputs, which the RTL ties to zero
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 16} { error "expected 16 scan outputs, found $removed" }
write_verilog -remove_cells $physical_only $::env(NETLIST_EQUIV)
