# A closing ECO stage on the routed database: a register on a port path
# whose clock arrives more than PORT_SKEW_TARGET after the mean arrival of
# its clock, at either corner, is taken off the useful-skew buffers that
# the ECO rounds put in front of it.
#
# Sign-off holds every register on a port path to 500 ps of the mean
# clock arrival at every corner, since the port budgets count from that
# mean. The rounds' useful skew (flow/eco.tcl) delays a register whose
# input path is short of setup without looking at that limit, and in run
# l11 its third round put u_tile_engine.u_skid_buffer.skid_data[45]_reg,
# which the tile_in_valid path reaches, behind eco3_skew_020422: 537 ps
# after the mean at the slow corner. Back on the buffer's input net the
# register keeps the setup slack it had before the round.
#
# Hold is then mended, the new cells legalized and the changed nets routed
# again, as in flow/eco_spare_clock.tcl.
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

# registers on port paths, the endpoints of paths from the inputs and the
# startpoints of paths to the outputs; the scan and test inputs are held
# by case analysis and reach every flop, so they are left out
set inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ni {scan_en test_mode} && ![string match scan_in* $name]} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend outputs $port
    }
}
set port_cells [dict create]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[catch {get_cells -of_objects [$path_end pin]} cell] || ![llength $cell]} continue
    dict set port_cells [get_full_name $cell] 1
}
foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 10000 -unique_paths_to_endpoint] {
    set launch [lindex [[$path_end path] pins] 0]
    if {[catch {get_cells -of_objects $launch} cell] || ![llength $cell]} continue
    dict set port_cells [get_full_name $cell] 1
}

# {pin {corner offset}}: each port register's clock arrival after its
# clock's mean, in ns
proc port_offsets {} {
    set offsets [dict create]
    foreach clock {clk axi_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $::port_cells $cell]} continue
            dict for {corner time} $corners {
                dict set offsets $cell $corner [expr {($time - [dict get $means $corner]) * 1e9}]
            }
        }
    }
    return $offsets
}
proc worst_offset {offsets} {
    set worst 0
    set worst_cell ""
    dict for {cell corners} $offsets {
        dict for {corner offset} $corners {
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_cell "$cell at $corner"
            }
        }
    }
    return [list $worst $worst_cell]
}
set offsets [port_offsets]
if {![dict size $offsets]} {
    fail "no register found on a port path"
}
lassign [worst_offset $offsets] worst where
puts [format "%d registers on port paths, worst %.3f ns from the mean (%s)" [dict size $offsets] $worst $where]

# late port registers off their useful-skew buffers
set moved 0
set removed 0
dict for {cell corners} $offsets {
    set late 0
    dict for {corner offset} $corners {
        if {$offset > $::env(PORT_SKEW_TARGET)} {
            set late 1
        }
    }
    if {!$late} continue
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    set clock_pin [$inst findITerm CLK]
    while 1 {
        set net [$clock_pin getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match *_skew_* [[$driver getInst] getName]]} break
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        $clock_pin disconnect
        $clock_pin connect $input
        puts [format "  %s/CLK off %s, %s" $cell [$buffer getName] [join [dict values $corners] " "]]
        incr moved
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr removed
        }
    }
}
sta::arrivals_invalid
puts "$moved clock pins moved, $removed useful-skew buffers removed"
slacks "port registers back on their leaves"

set offsets [port_offsets]
lassign [worst_offset $offsets] worst where
puts [format "worst port register %.3f ns from the mean (%s)" $worst $where]
if {abs($worst) > $::env(PORT_SKEW_TARGET)} {
    fail [format "a port register stays %.3f ns from the mean clock arrival (%s)" $worst $where]
}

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
        -buffer_cell $::env(ECO_DELAY_CELL) -buffer_name pclk_hold_$added -net_name pclk_hold_net_$added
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
elapsed "port clock route"
save_stage $to
