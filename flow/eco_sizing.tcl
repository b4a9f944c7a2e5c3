# An ECO round (flow/eco.tcl) run with the global router in incremental
# mode, and with setup repair by sizing alone.
#
# On a database that an earlier ECO round had edited, repair_timing crashed
# OpenROAD (signal 11 in grt::GlobalRouter::addDirtyNet, reached from
# dbITerm::disconnect in a pin swap and from dbInst::swapMaster in a
# resize) on l03's and l04's second round databases, on l05's first and on
# r17's second: the database callbacks reached a router that had never been
# started. With global_route -start_incremental ahead of the edits, the
# same repair on r17's second round database ran through (+0.063 ns on the
# extracted wires, from -0.029 ns). So here the router is started in
# incremental mode once the fillers are out, the round's later global_route
# ends that mode (only the nets that the round touched get new routes), and
# every repair_timing sizes only, the one move seen to run on such a
# database. flow/eco.tcl itself is left as the first two rounds ran it.
set ::eco_incremental 0
rename remove_fillers flow_remove_fillers
proc remove_fillers {args} {
    flow_remove_fillers {*}$args
    foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set ::eco_incremental 1
    puts "global router started in incremental mode"
}
rename global_route flow_global_route
proc global_route {args} {
    if {$::eco_incremental && "-start_incremental" ni $args} {
        set args [linsert $args 0 -end_incremental]
        set ::eco_incremental 0
        puts "global_route $args"
    }
    flow_global_route {*}$args
}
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
