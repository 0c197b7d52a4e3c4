# -----------------------------------------------------------------------------
# ready_trunk.tcl  Buffer trunks of the unregistered ready inputs
# -----------------------------------------------------------------------------

# The ready inputs reach the header store's read address, the lane gates and
# the read-side counters in one cycle. A hold cell on the shared part of such
# a tree delays every one of those paths, and run 25 lost 53 ps of setup to
# one. The nets from each port through buffers and inverters are held while
# the repairs run, so that hold cells go on the branches behind the first
# gate, where only the path that needs them pays.
proc ready_trunk_nets {} {
    set found {}
    foreach port $::unregistered_ready_ports {
        set todo [list [[$::block findBTerm $port] getNet]]
        while {[llength $todo]} {
            set net  [lindex $todo 0]
            set todo [lrange $todo 1 end]
            lappend found $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend todo $output }
            }
        }
    }
    return $found
}

proc hold_ready_trunks {held} {
    set nets [ready_trunk_nets]
    foreach net $nets { $net setDoNotTouch $held }
    puts "ready_trunk: [llength $nets] nets [expr {$held ? {held} : {released}}]"
}
