source flow/setup.tcl
load_stage route
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
apply_parasitics
dont_use
set block [ord::get_db_block]

# slack on the extracted wires of the routed database
foreach scene {slow fast} {
    read_spef -corner $scene $build/route/${design}_$scene.spef
}
proc slacks {label} {
    puts [format "%s: setup %.3f ns slow, hold %.3f ns fast, %.3f ns slow" $label \
        [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
}
slacks "routed"

# every net's pins with their cells' places and sizes, so that the nets the
# repairs touch can be found afterwards
proc net_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set before [net_pins]

# setup and electrical repair on the extracted wires, which repair_timing
# handles in under a minute here
remove_fillers
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
slacks "setup repaired"

# Hold misses are mended by hand: repair_timing stalled at its first hold
# endpoint in three runs, on global-route and on extracted parasitics. Each round puts one delay cell
# in front of every data pin that still misses hold at either corner, with
# the scan paths included, unless the pin's setup slack cannot pay for it.
unset_case_analysis [get_ports scan_en]
set added 0
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
    set pins [dict create]
    foreach scene {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
            dict set pins [get_full_name [$path_end pin]] [$path_end pin]
        }
    }
    set skipped 0
    foreach {name pin} $pins {
        if {[get_property $pin slack_max] < $::env(ECO_SETUP_RESERVE)} {
            incr skipped
            continue
        }
        set net [get_nets -of_objects $pin]
        insert_buffer -net [get_full_name $net] -load_pins [list $pin] -buffer_cell $::env(ECO_DELAY_CELL) \
            -buffer_name eco_hold_$added -net_name eco_hold_net_$added
        incr added
    }
    puts "round $round: [dict size $pins] pins short of hold, $skipped kept for setup"
    if {[dict size $pins] == $skipped} break
}
set_case_analysis 0 [get_ports scan_en]
puts "$added delay cells added"
slacks "mended, new nets unrouted"

# legalize, then route again every net whose pins or cells changed
detailed_placement
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "$rerouted nets rerouted"
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -verbose
# rerouted long nets can break antenna rules again, so diodes and the
# router follow until they hold
set rounds 0
while 1 {
    detailed_route -output_drc $build/eco/drc.rpt -verbose 1
    if {[check_antennas -report_file $build/eco/antenna.rpt] == 0 || $rounds == 3} break
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 20
    global_connect
    incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
elapsed "eco route"
save_stage eco
