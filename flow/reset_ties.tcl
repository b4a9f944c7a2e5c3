# Reset-pin tie cells shared by neighbouring flops, after global placement.
#
# Every flop of the kit has a reset pin, so each flop without a reset gets
# a tie-high cell on RESET_B, one per load from the floorplan stage on.
# Those cells count in utilization (floorplan notes, section Sizes). Here
# each such flop, in database order, shares its tie with the nearest flop
# of the same kind that is still alone and lies within RESET_TIE_SPAN um
# (Manhattan distance between the RESET_B pins), and the other tie goes.
# The netlist that global placement sees is left as it was, since sharing
# the ties at the floorplan made the placer diverge (run r23).
#
# RESET_TIE_SPAN 0 shares nothing; the final revision runs with 0. The
# removed cells' area is taken off the database's floorplan_cell_area, the
# synthesized cell area that the utilization script and the floorplan
# check read, and kept as reset_tie_area_shared.
set span [expr {round($::env(RESET_TIE_SPAN) * [$block getDbUnitsPerMicron])}]
if {$span < 0} {
    fail "RESET_TIE_SPAN is $::env(RESET_TIE_SPAN), below 0"
}

# each flop whose reset pin has a tie-high cell of its own
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "RESET_B"} continue
    lassign [[lindex $loads 0] getAvgXY] found x y
    if {!$found} {
        fail "reset pin of [[[lindex $loads 0] getInst] getName] has no location"
    }
    lappend flops [list $inst $net [lindex $loads 0] $x $y]
}

# buckets of span x span, so that a partner lies in the 3 x 3 around a flop
set shared_area 0.0
set removed 0
if {$span > 0} {
    set index 0
    foreach flop $flops {
        lassign $flop tie net load x y
        lappend bucket([expr {$x / $span}],[expr {$y / $span}]) $index
        incr index
    }
    set index 0
    foreach flop $flops {
        if {[info exists paired($index)]} {
            incr index
            continue
        }
        lassign $flop tie net load x y
        set column [expr {$x / $span}]
        set row [expr {$y / $span}]
        set best -1
        set best_distance [expr {$span + 1}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [expr {$column + $dx}],[expr {$row + $dy}]
                if {![info exists bucket($key)]} continue
                foreach other $bucket($key) {
                    if {$other == $index || [info exists paired($other)]} continue
                    lassign [lindex $flops $other] other_tie other_net other_load other_x other_y
                    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                    if {$distance < $best_distance || ($distance == $best_distance && $other < $best)} {
                        set best $other
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best >= 0 && $best_distance <= $span} {
            set paired($index) 1
            set paired($best) 1
            lassign [lindex $flops $best] other_tie other_net other_load
            set master [$other_tie getMaster]
            set shared_area [expr {$shared_area + double([$master getWidth]) * [$master getHeight] \
                / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
            $other_load disconnect
            $other_load connect $net
            odb::dbInst_destroy $other_tie
            odb::dbNet_destroy $other_net
            incr removed
        }
        incr index
    }
}

# with nothing shared the database is left exactly as it was
if {$span > 0} {
    set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
    if {$property eq "NULL"} {
        fail "the database holds no synthesized cell area"
    }
    $property setValue [expr {[$property getValue] - $shared_area}]
    odb::dbDoubleProperty_create $block reset_tie_area_shared $shared_area
}
puts [format "reset ties: %d flops with a tie-high cell of their own, %d cells removed within %s um, %.1f um2" \
    [llength $flops] $removed $::env(RESET_TIE_SPAN) $shared_area]
