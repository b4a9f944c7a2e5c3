# A closing ECO stage on the last round's routed database: each spare flop
# whose clock pin is slower than CLOCK_SLEW_SLOW at the slow corner gets a
# clock buffer of its own beside it.
#
# The spare flops are the only sinks of clk that no clock gate drives, so
# the tree builder gives them a subtree of their own (clk_regs): in runs
# r20 and l09 its four leaf nets each reach five flops spread over about
# 1,300 um of one spare row, and sign-off measured 210 ps at the typical
# corner on spare_g10_sdfrbpq_0/CLK (5 pins over 150 ps). The ECO rounds'
# clock split (flow/eco.tcl) puts one buffer at the centroid of a leaf's
# slow sinks, which does not shorten the wire to sinks this far apart.
# Here the buffer stands against each slow flop instead, so the long leaf
# wire ends on a buffer input and the flop's clock pin gets a short wire.
#
# The new cells and nets are named sclk_, not after the stage: the spare_
# prefix belongs to the listed spare cells alone, and the spare check fails
# on any other cell that carries it (spare_clock_hold_9 and 21 more in the
# first run of this stage).
#
# The stage then mends hold as the rounds do (one delay cell in front of
# each data pin under ECO_HOLD_MARGIN, functional and shift modes, scan_en
# free), legalizes the new cells with every other cell locked, and routes
# again only the nets whose pins changed, with the global router in
# incremental mode.
source flow/setup.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_stage $from
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
flow_transition_limit
set_propagated_clock [all_clocks]
apply_parasitics
dont_use
set block [ord::get_db_block]

remove_fillers
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -placement
foreach scene {slow fast} {
    read_spef -corner $scene $build/$from/${design}_$scene.spef
}
read_constraints $::env(FUNC_SDC)
flow_transition_limit
set_propagated_clock [all_clocks]
proc slacks {label} {
    puts [format "%s: setup %.3f ns slow, hold %.3f ns fast, %.3f ns slow" $label \
        [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
}
slacks "routed"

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
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# a buffer against each slow spare flop's clock pin
set buffered 0
set flops 0
foreach inst [$block getInsts] {
    if {![string match spare_*_sdfrbpq_* [$inst getName]]} continue
    incr flops
    set pin [get_pins [$inst getName]/CLK]
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(CLOCK_SLEW_SLOW)} {
        puts [format "  %s/CLK %.3f ns, kept" [$inst getName] $slew]
        continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(CTS_BUFFERS) -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
        -buffer_name sclk_buffer_$buffered -net_name sclk_buffer_net_$buffered
    puts [format "  %s/CLK %.3f ns, behind %s" [$inst getName] $slew sclk_buffer_$buffered]
    incr buffered
}
if {!$flops} {
    fail "no spare flop found"
}
puts "$buffered of $flops spare flops behind a clock buffer of their own"
sta::arrivals_invalid
slacks "spare clocks buffered"

# hold, as the ECO rounds mend it (flow/eco.tcl)
unset_case_analysis [get_ports scan_en]
set added 0
set pins [dict create]
foreach mode {shift func} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
    foreach scene {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
            dict set pins [get_full_name [$path_end pin]] [$path_end pin]
        }
    }
}
foreach {name pin} $pins {
    if {[get_property $pin slack_max] < $::env(ECO_SETUP_RESERVE)} {
        puts [format "  %s kept for setup, %.3f ns" $name [get_property $pin slack_max]]
        continue
    }
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
        -buffer_cell $::env(ECO_DELAY_CELL) -buffer_name sclk_hold_$added -net_name sclk_hold_net_$added
    incr added
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
puts "[dict size $pins] pins short of hold, $added delay cells added"
slacks "hold mended, new nets unrouted"

# legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "[llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# route again every net whose pins or cells changed
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "$rerouted nets changed and routed again"
global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -verbose
set rounds 0
while 1 {
    detailed_route -output_drc $build/$to/drc.rpt -verbose 1
    if {[check_antennas -report_file $build/$to/antenna.rpt] == 0 || $rounds == 3} break
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 20
    global_connect
    incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
elapsed "spare clock route"
save_stage $to
