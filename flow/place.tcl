source flow/setup.tcl
load_stage pdn
read_constraints $::env(FUNC_SDC)
flow_transition_limit
check_constraints
apply_parasitics
dont_use
set block [ord::get_db_block]

# a buffer at every port; buffer_ports skips inputs under case analysis
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [$bterm getName]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
        -buffer_name input_$name -net_name ${name}_buffered
}

# Lane anchors. Without them the placer put both fusion lanes at the east
# end of the band (runs r12 and r13: lane 0's registers at x 2,500 to 3,100
# um, its banks 0 and 1 at x 0 to 1,569 um), so lane 0's bank select and
# read data select crossed half the block inside one stage. A fence stopped
# the placer (GPL-0305) and holding spread registers pulled the stages apart
# (r12). Here each lane register's output net gets one extra load, a fixed
# buffer in a grid of LANE_ANCHOR_PITCH centred over the lane's two banks
# and LANE_ANCHOR_WIDTH wide, just inside the band above the map row. The
# pull is one net among each register's own, so the lane's stages keep
# their order; the anchors are removed again right after global placement.
set anchor_master [[ord::get_db] findMaster sg13g2_buf_1]
set banks [find_macros $::env(MAP_PATTERN)]
set anchors {}
set lanes 0
while 1 {
    set members {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] eq "NULL"} continue
        if {[string first "g_fusion_lane\[$lanes\]." [string map {\\ {}} [$inst getName]]] != 0} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend members [$iterm getNet]
            }
        }
    }
    if {![llength $members]} break
    set first [lindex $banks [expr {2 * $lanes}]]
    set last [lindex $banks [expr {2 * $lanes + 1}]]
    set centre [expr {([[$first getBBox] xMin] + [[$last getBBox] xMax]) / 2}]
    set bottom [expr {[[$first getBBox] yMax] + [dbu 20]}]
    set pitch [dbu $::env(LANE_ANCHOR_PITCH)]
    set columns [expr {int($::env(LANE_ANCHOR_WIDTH) / $::env(LANE_ANCHOR_PITCH))}]
    set left [expr {$centre - $columns * $pitch / 2}]
    set index 0
    foreach net $members {
        set anchor [odb::dbInst_create $block $anchor_master lane_anchor_${lanes}_$index]
        [$anchor findITerm A] connect $net
        $anchor setLocation [expr {$left + ($index % $columns) * $pitch}] [expr {$bottom + ($index / $columns) * $pitch}]
        $anchor setPlacementStatus FIRM
        lappend anchors $anchor
        incr index
    }
    puts [format "lane %d: %d register outputs anchored around x %.1f um, from y %.1f um" $lanes $index [microns $centre] [microns $bottom]]
    incr lanes
}

# global placement
if {$::env(GPL_ROUTABILITY)} {
    global_placement -density $::env(PLACE_DENSITY) -routability_driven
} else {
    global_placement -density $::env(PLACE_DENSITY)
}
elapsed "global placement"
foreach anchor $anchors {
    odb::dbInst_destroy $anchor
}
source flow/spares.tcl
source flow/reset_ties.tcl

# the placer spreads tie cells far from their loads, so each goes back
# beside its first load before legalization; an sram pin tied from afar breaks slew
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [$iterm getAvgXY] found x y
            $inst setLocation $x $y
            break
        }
    }
}

# port buffers go back beside their pins, so that each drives the pin and
# not a long wire; the wire to the logic is repaired like any other
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        $inst setLocation $x $y
        incr moved
    }
}
puts "$moved port buffers moved to their pins"

# Each unit has one clock gate, but its registers spread along the band. A
# gate is cloned for every CLOCK_GATE_SPAN of its registers' x range, and
# each copy sits among its own registers, so the tree below a gate stays
# short and the branches stay alike.
set clones 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
    }
    set sinks [lsort -integer -index 0 $sinks]
    set groups {}
    set group {}
    foreach sink $sinks {
        if {[llength $group] >= $::env(CLOCK_GATE_MIN) &&
            [microns [expr {[lindex $sink 0] - [lindex $group 0 0]}]] > $::env(CLOCK_GATE_SPAN)} {
            lappend groups $group
            set group {}
        }
        lappend group $sink
    }
    if {[llength $groups] && [llength $group] < $::env(CLOCK_GATE_MIN)} {
        set groups [lreplace $groups end end [concat [lindex $groups end] $group]]
    } else {
        lappend groups $group
    }
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$output getName]_$index]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 0]
            incr sum_y [lindex $sink 1]
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "$clones clock gate copies added"

# clock port that drives a register, through buffers and gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set bterms [$net getBTerms]] eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set pin [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
            set net [[$driver findITerm $pin] getNet]
        }
    }
    return [[lindex $bterms 0] getName]
}

# Scan chains, stitched by placement: the clk flops are split by x into
# chains 0 to 6 and run in columns of SCAN_COLUMN um, up one and down the
# next; chain 7 holds the axi_clk flops. No chain may end on the first stage
# of a synchronizer, whose output would then leave the block unsynchronized.
set flops [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict lappend flops [clock_source $inst] [list $x $y $inst]
}
set clk_flops [lsort -integer -index 0 [dict get $flops clk]]
set chains {}
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $clk_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $clk_flops] / $core_chains - 1}]
    lappend chains clk [lrange $clk_flops $first $last]
}
lappend chains axi_clk [dict get $flops axi_clk]
set column [dbu $::env(SCAN_COLUMN)]
set chain 0
file mkdir $build/place
set listing [open $build/place/scan_chains.txt w]
foreach {clock members} $chains {
    set x0 [tcl::mathfunc::min {*}[lmap member $members {lindex $member 0}]]
    set keyed {}
    foreach member $members {
        lassign $member x y inst
        set strip [expr {($x - $x0) / $column}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
    }
    set order [lmap member [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $member 2}]
    while {[string match {u_reset_sync_*.stage\[0\]*} [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set port [$block findBTerm scan_in\[$chain\]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] input_scan_in_$chain]
    [$buffer findITerm A] connect [$port getNet]
    set feed [odb::dbNet_create $block scan_in_${chain}_buffered]
    [$buffer findITerm X] connect $feed
    lassign [$port getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set position 0
    foreach inst $order {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $feed
        set feed [[$inst findITerm Q] getNet]
        puts $listing "$chain $position [$inst getName] $clock"
        incr position
    }

    set port [$block findBTerm scan_out\[$chain\]]
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] output_scan_out_$chain]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    lassign [$port getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "chain $chain on $clock: $position flops"
    incr chain
}
close $listing

# the flops' own output loops from the floorplan are gone
foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# electrical repair with the test inputs free, so that their nets are
# buffered like any other; timing repair sees the functional mode
proc repair_electrical {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
estimate_parasitics -placement
repair_electrical
elapsed "electrical repair"

# setup repair at the slow corner; unbuffering can merge fanouts again, so
# the electrical rules are repaired once more
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_electrical
elapsed "timing repair"

# repair_design leaves a net whose loads all sit on one sram over the fanout
# limit; its surplus loads go behind a buffer
sta::redirect_string_begin
report_check_types -violators -max_fanout
set report [sta::redirect_string_end]
set split 0
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\d+\s+\d+\s+-\d+ \(VIOLATED\)} $report] {
    set net [get_nets -of_objects [get_pins $pin]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set buffers 1
    while {[llength $loads] - 8 + $buffers > 8 * $buffers} {
        incr buffers
    }
    for {set first [expr {8 - $buffers}]} {$first < [llength $loads]} {incr first 8} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
            -load_pins [lrange $loads $first [expr {$first + 7}]] \
            -buffer_name split_$split -net_name split_net_$split
        incr split
    }
}
puts "$split buffers split nets over the fanout limit"

# repair leaves an sram read data net over the pin's capacitance limit when
# its loads are spread; those loads go behind one buffer at the pin
sta::redirect_string_begin
report_check_types -violators -max_capacitance
set report [sta::redirect_string_end]
set isolated 0
foreach {line pin} [regexp -all -inline -line {^(\S+/A_DOUT\S*)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $report] {
    set net [get_nets -of_objects [get_pins $pin]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
        -load_pins [get_pins -of_objects $net -filter "direction == input"] \
        -buffer_name read_data_$isolated -net_name read_data_net_$isolated
    incr isolated
}
puts "$isolated sram read data nets buffered at the pin"
buffer_macro_inputs place

# legalization
detailed_placement
check_placement -verbose
elapsed "detailed placement"

# what the later stages rely on; repair adds cells with no supply
global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_macros
save_stage place
write_verilog $build/place/$design.v

# reports
estimate_parasitics -placement
set out $build/place
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -fields {fanout cap slew} > $out/hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/electrical.rpt
set channel [open $out/electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $channel]]
close $channel

set cell_area 0
set cell_count 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set summary [dict create \
    setup_wns_slow_ns [sta::worst_slack -max -scene slow] \
    setup_tns_slow_ns [sta::total_negative_slack -max -scene slow] \
    hold_wns_fast_ns [sta::worst_slack -min -scene fast] \
    hold_tns_fast_ns [sta::total_negative_slack -min -scene fast] \
    cells $cell_count \
    cell_area_um2 $cell_area \
    core_area_um2 $core_area \
    macro_area_um2 $macro_area \
    utilization_pct [expr {100.0 * $cell_area / ($core_area - $macro_area)}] \
    electrical_violations $electrical]

# congestion estimate from a global route that is not kept
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_iterations 10 -congestion_report_file $out/congestion.rpt
set routed [utl::teeStringEnd]
elapsed "global route estimate"
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $routed -> overflow]} {
    fail "no overflow figure in the global route's report"
}
dict set summary overflow $overflow

set channel [open $out/summary.rpt w]
dict for {key value} $summary {
    puts $channel [format "%-20s %s" $key $value]
}
close $channel
puts [string trim [read [set channel [open $out/summary.rpt]]]]
close $channel
