# An ECO round (flow/eco.tcl) whose setup repair sizes cells and swaps no
# pins. repair_timing's pin swap crashed OpenROAD (signal 11, in
# SwapPinsMove and the global router's addDirtyNet, from dbITerm::disconnect)
# on databases that an earlier ECO round had edited: on l03's and l04's
# second round databases, and in run l05's second round on its first
# round's database. Sizing, buffer insertion and the reroute ran through on
# l04's second round database. Every -sequence given to repair_timing here
# becomes "sizeup".
rename repair_timing flow_repair_timing
proc repair_timing {args} {
    set index [lsearch -exact $args -sequence]
    if {$index >= 0} {
        lset args [expr {$index + 1}] sizeup
    } else {
        lappend args -sequence sizeup
    }
    puts "repair_timing $args"
    flow_repair_timing {*}$args
}
source flow/eco.tcl
