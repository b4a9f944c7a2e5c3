# A metal-only change on a copy of a routed database: the inverter pair of
# spare group REHEARSAL_GROUP goes in series into the data input of the
# nearest register with REHEARSAL_SLACK ns of setup slack, by wiring alone.
# No cell is added, moved or resized, and only the touched nets are routed
# again.
source flow/setup.tcl
read_db $::env(REHEARSAL_FROM)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
apply_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]
set group $::env(REHEARSAL_GROUP)
set first [$block findInst spare_${group}_inv_0]
set second [$block findInst spare_${group}_inv_1]
if {$first eq "NULL" || $second eq "NULL"} {
    fail "group $group has no inverter pair"
}

# the nearest register data input with setup slack to spare, whose net
# has no other load
lassign [$first getLocation] group_x group_y
set candidates {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [$net isDoNotTouch]} continue
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $group_x) + abs($y - $group_y)}] $inst]
}
set target ""
foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set slack [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/D] slack_max]
    if {$slack ne "" && $slack > $::env(REHEARSAL_SLACK)} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    fail "no register near group $group has $::env(REHEARSAL_SLACK) ns of setup slack"
}
set load [$target findITerm D]
set net [$load getNet]
puts [format "target %s/D on %s, %.3f ns of setup slack, %.1f um from the group" [$target getName] [$net getName] \
    $slack [microns [lindex $candidate 0]]]

# rewire in incremental global routing
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set ties {}
foreach inst [list $first $second] {
    $inst setDoNotTouch 0
    set tie [[$inst findITerm A] getNet]
    lappend ties $tie
    $tie setDoNotTouch 0
    [$inst findITerm A] disconnect
}
$load disconnect
[$first findITerm A] connect $net
set middle [odb::dbNet_create $block spare_${group}_eco_0]
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
set output [odb::dbNet_create $block spare_${group}_eco_1]
[$second findITerm Y] connect $output
$load connect $output
foreach object [concat $first $second [lsort -unique $ties]] {
    $object setDoNotTouch 1
}
set rerouted 0
foreach touched [concat $net [lsort -unique $ties]] {
    if {[$touched getWire] ne "NULL"} {
        odb::dbWire_destroy [$touched getWire]
        incr rerouted
    }
}
puts "$rerouted nets unrouted, 2 new nets"
global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -verbose
detailed_route -output_drc $::env(REHEARSAL_DIR)/drc.rpt -verbose 1
check_placement
estimate_parasitics -placement
report_checks -scenes slow -path_delay max -through [$middle getName] -fields {fanout cap slew}

write_db $::env(REHEARSAL_DIR)/$design.odb
write_verilog $::env(REHEARSAL_DIR)/$design.v
puts "rehearsal database written to $::env(REHEARSAL_DIR)"
