# utilization as the specification defines it: standard-cell area of the
# synthesized netlist with scan flops, and of the spare cells, over the core
# area less the srams
source scripts/pending.tcl

set database $::env(BUILD)/final/$::env(DESIGN).odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set target $::env(CORE_UTILIZATION)
if {[info exists ::env(CHECK_TARGET)]} {
    set target $::env(CHECK_TARGET)
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$property eq "NULL"} {
    puts "FAIL the database holds no synthesized cell area"
    exit 1
}
set cell_area [$property getValue]
set spares [odb::dbDoubleProperty_find $block spare_cell_area]
if {$spares eq "NULL"} {
    puts "FAIL the database holds no spare cell area"
    exit 1
}
set spare_area [$spares getValue]
set cell_area [expr {$cell_area + $spare_area}]
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

puts [format "cell area            %12.1f um2, spare cells %.1f um2 of it" $cell_area $spare_area]
puts [format "core                 %8.2f x %.2f um, %.1f um2" [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] $core_area]
puts [format "die                  %8.2f x %.2f um, %.1f um2, aspect %.2f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] \
    [expr {double([$die dx]) * [$die dy] / $units / $units}] [expr {double([$die dx]) / [$die dy]}]]
puts [format "sram area            %12.1f um2" $macro_area]

# while the core height is sized from the target (CORE_HEIGHT empty) it is
# rounded up to whole rows, so the figure may only fall below the target,
# by less than a row's share
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_share [expr {$utilization * double([$core dx]) * $row_height / $units / $units / ($core_area - $macro_area)}]
# CHECK_RANGE "LOW HIGH" holds the figure to a range instead, for the final
# revision, whose netlist fills the frozen outline to about 55%
if {[info exists ::env(CHECK_RANGE)]} {
    lassign $::env(CHECK_RANGE) low high
    if {$utilization >= $low && $utilization <= $high} {
        puts [format "PASS utilization %.2f%%, range %s%% to %s%%" $utilization $low $high]
    } else {
        puts [format "FAIL utilization %.2f%%, range %s%% to %s%%" $utilization $low $high]
        exit 1
    }
} elseif {$::env(CORE_HEIGHT) ne ""} {
    # the outline is frozen (CORE_HEIGHT, locked die area), so a netlist
    # change after the freeze moves the figure; it is then held to the
    # target within UTILIZATION_TOLERANCE points, as the floorplan check
    # holds it
    # a miss listed in signoff/pending holds only at the specification's
    # target, not at one given by CHECK_TARGET
    set tolerance $::env(UTILIZATION_TOLERANCE)
    set passed [expr {abs($utilization - $target) <= $tolerance}]
    set message [format "utilization %.2f%%, target %s%% within %s points in the frozen outline" $utilization $target $tolerance]
    if {[info exists ::env(CHECK_TARGET)]} {
        set verdict [expr {$passed ? "PASS $message" : "FAIL $message"}]
    } else {
        set verdict [judge_pending utilization $passed $utilization $message]
    }
    puts $verdict
    if {[string match FAIL* $verdict]} {
        exit 1
    }
} elseif {$utilization <= $target + 0.01 && $utilization >= $target - $row_share - 0.01} {
    puts [format "PASS utilization %.2f%%, target %s%%" $utilization $target]
} else {
    puts [format "FAIL utilization %.2f%%, target %s%%" $utilization $target]
    exit 1
}
