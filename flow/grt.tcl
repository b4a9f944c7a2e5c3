source flow/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
flow_transition_limit
set_propagated_clock [all_clocks]
apply_parasitics
dont_use
set block [ord::get_db_block]

# electrical and hold repair with the test inputs free, so that shift paths
# are repaired too. Repair on global-route parasitics stalled at its first
# hold endpoint in two runs, so it works on placement estimates here, and
# what the routed wires leave is repaired on the routed database.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
set_case_analysis 0 [get_ports test_mode]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# hold in the shift mode too, whose test_mode of 1 opens the reset
# synchronizers' test paths (8 ps short in run r11)
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
buffer_macro_inputs grt
elapsed "electrical and hold repair"

# The sram abstract states no antenna areas, so the router's antenna check
# cannot see long nets into or out of the macros. A diode goes beside every
# sram input that a cell drives and beside every gate that an sram drives.
# They go in after the repairs: repair_design counts them as fanout, which
# sign-off does not, and split 36 sram input nets into chains of buf_1 when
# they went in first (run r15).
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
proc add_diode {net iterm} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master antenna_diode_$diodes]
    lassign [$iterm getAvgXY] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
foreach inst [concat [find_macros $::env(FB_PATTERN)] [find_macros $::env(MAP_PATTERN)]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            set tied 0
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
                    set tied 1
                }
            }
            if {!$tied} {
                add_diode $net $iterm
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst && [$load isInputSignal]} {
                    add_diode $net $load
                }
            }
        }
    }
}
puts "$diodes antenna diodes at the srams"
detailed_placement
global_connect
elapsed "sram antenna diodes"

# global routing
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build/grt
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $build/grt/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: setup [sta::worst_slack -max -scene slow] ns, hold [sta::worst_slack -min -scene fast] ns"
report_checks -scenes fast -path_delay min -group_path_count 3 > $build/grt/hold_fast.rpt
report_checks -scenes slow -path_delay max -group_path_count 3 > $build/grt/setup_slow.rpt
# The scaled placement estimate tracks the extracted wires better than the
# global routes do here: on run r15's worst routed path a nand2_1 drove 155
# fF by the placement estimate, 69 fF by the global routes and 181 fF once
# routed and extracted. Both figures are printed; judge by the first.
estimate_parasitics -placement
puts "placement estimate: setup [sta::worst_slack -max -scene slow] ns, hold [sta::worst_slack -min -scene fast] ns"
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout cap slew} > $build/grt/setup_slow_placement.rpt
elapsed "global route"

# antennas on the routed guides, with margin for the detailed router
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 20
check_antennas
elapsed "antenna repair"

# filler before detailed routing; no decap cells, which break Metal1 spacing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

save_stage grt
