# -----------------------------------------------------------------------------
# scan_swap.tcl  Flops to scan flops, scan enable to every one
# -----------------------------------------------------------------------------

source flow/load.tcl

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }

# The kit's scan flops have QN only, like the DFFHQN flops, so pins map one to
# one and SE and SI are added. Flops with an asynchronous reset have no scan
# twin and stay out of the chains.
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set instance_name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        lappend excluded [list [$inst getName] $name]
    }
}

set report [open $::env(FLOW_DIR)/scan_excluded.txt w]
foreach entry [lsort -index 0 $excluded] { puts $report [join $entry "\t"] }
close $report
puts "scan: $swapped flops swapped, [llength $excluded] sequential cells left out of the chains"

save_stage 3_scan
