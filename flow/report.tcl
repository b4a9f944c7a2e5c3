# timing of the final database on its extracted wires, in a session of its
# own: read back from SPEF, as sign-off reads them
source flow/setup.tcl
read_db $build/final/$design.odb
set ::clock_tree_built 1
foreach scene {slow fast} {
    read_spef -corner $scene $build/final/${design}_$scene.spef
}
# the constraints after the wires, so that the port budgets' reference
# register (at_mean_arrival) is picked on the extracted arrivals, as in
# sign-off (flow/eco.tcl gives the figures)
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $build/final

foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -fields {fanout cap slew} > $out/hold_$scene.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/electrical.rpt
set channel [open $out/electrical.rpt]
set report [read $channel]
close $channel
set electrical [regexp -all {VIOLATED} $report]
# fanout that is over the limit only by antenna diodes, which sign-off does
# not count, is given apart
set diode_nets [diode_fanout_nets]
set diode_fanout 0
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\d+\s+\d+\s+-\d+ \(VIOLATED\)} $report] {
    if {[get_full_name [get_nets -of_objects [get_pins $pin]]] in $diode_nets} {
        incr diode_fanout
    }
}
set electrical [expr {$electrical - $diode_fanout}]

set cell_area 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
}
set summary [dict create]
foreach scene {slow fast} {
    dict set summary setup_wns_${scene}_ns [sta::worst_slack -max -scene $scene]
    dict set summary setup_tns_${scene}_ns [sta::total_negative_slack -max -scene $scene]
    dict set summary hold_wns_${scene}_ns [sta::worst_slack -min -scene $scene]
    dict set summary hold_tns_${scene}_ns [sta::total_negative_slack -min -scene $scene]
}
dict set summary cells $cell_count
dict set summary cell_area_um2 $cell_area
dict set summary electrical_violations $electrical
dict set summary fanout_over_by_diodes $diode_fanout
set channel [open $out/summary.rpt w]
dict for {key value} $summary {
    puts $channel [format "%-22s %s" $key $value]
}
close $channel
puts [string trim [read [set channel [open $out/summary.rpt]]]]
close $channel
