source flow/setup.tcl
load_stage route
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
apply_parasitics
dont_use
set block [ord::get_db_block]

# slack on the extracted wires of the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
proc slacks {label} {
    puts [format "%s: setup %.3f ns slow, hold %.3f ns fast, %.3f ns slow" $label \
        [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
}
slacks "routed"
set setup_short [expr {[sta::worst_slack -max -scene slow] < 0}]
set hold_short [expr {min([sta::worst_slack -min -scene fast], [sta::worst_slack -min -scene slow]) < 0}]
if {!$setup_short && !$hold_short} {
    save_stage eco
    exit
}

# every cell as it stands, so that the cells the repair adds, moves or
# resizes can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on the extracted wires, with the test inputs free for hold
remove_fillers
global_route -start_incremental
if {$hold_short} {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
}
if {$setup_short} {
    repair_timing -setup -setup_margin 0 -skip_buffer_removal
}
detailed_placement
slacks "repaired, new nets estimated"

# the wires of every net on a new, moved or resized cell are rerouted
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "$changed cells changed, [dict size $nets] nets rerouted"
global_route -end_incremental
detailed_route \
    -output_drc $build/eco/drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
elapsed "eco route"

extract_parasitics -ext_model_file $::env(RCX_RULES)
slacks "after the eco"
save_stage eco
