source flow/setup.tcl
load_stage place
read_constraints $::env(FUNC_SDC)
flow_transition_limit
apply_parasitics
dont_use
set block [ord::get_db_block]

# The srams come off clk while the tree is built and are hung on its trunk
# afterwards, earlier than the registers. Left on, the tree builder gives
# them a macro tree of their own, balanced to the registers.
set sram_pins {}
foreach inst [concat [find_macros $::env(FB_PATTERN)] [find_macros $::env(MAP_PATTERN)]] {
    set iterm [$inst findITerm A_CLK]
    lappend sram_pins $iterm
    $iterm disconnect
}
if {[llength $sram_pins] != 8} {
    fail "expected 8 sram clock pins, found [llength $sram_pins]"
}

# clock tree; the fanout limit of 8 binds clock nets too
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# the tree builder can leave a small tree's root over the fanout limit; all
# of its loads go behind buffers in groups of eight, so the branches match
sta::redirect_string_begin
report_check_types -violators -max_fanout
set report [sta::redirect_string_end]
set split 0
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\d+\s+\d+\s+-\d+ \(VIOLATED\)} $report] {
    set net [get_nets -of_objects [get_pins $pin]]
    if {![string match clk* [get_full_name [get_pins $pin]]]} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        insert_buffer -buffer_cell $::env(CTS_BUFFERS) -net [get_full_name $net] \
            -load_pins [lrange $loads $first [expr {$first + 7}]] \
            -buffer_name clock_split_$split -net_name clock_split_net_$split
        incr split
    }
}
puts "$split buffers split clock nets over the fanout limit"
estimate_parasitics -placement

# Paths between clk and axi_clk are timed as one clock, so the small axi_clk
# tree is delayed at its root to the mean arrival of the clk registers,
# with delay cells while the gap is wide and buffers for the rest.
set axi_root {}
foreach iterm [[[$block findBTerm axi_clk] getNet] getITerms] {
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
            set axi_root [[$output getNet] getName]
        }
    }
}
proc late_mean {clock} {
    set total 0.0
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
set clk_mean [late_mean clk]
set delays 0
while {$delays < 60} {
    set gap [expr {$clk_mean - [late_mean axi_clk]}]
    if {$gap < 0.05} break
    set cell [expr {$gap > 0.6 ? $::env(CTS_DELAY_CELL) : $::env(CTS_BUFFERS)}]
    insert_buffer -net $axi_root -buffer_cell $cell \
        -buffer_name axi_clock_delay_$delays -net_name axi_clock_delay_net_$delays
    estimate_parasitics -placement
    incr delays
}
puts "$delays cells delay axi_clk, [format %.3f $gap] ns short of clk at the slow corner"
elapsed "clock tree"

# nets of the ungated clk tree, from the port buffer down
proc trunk_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend found $net $iterm
                continue
            }
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[string match sram_clock_* [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Each sram gets its own buffer chain, fed from the trunk net whose late
# arrival at the slow corner lands the pin SRAM_CLOCK_LEAD ahead of the late
# mean of the registers within SRAM_NEIGHBOURHOOD of it. Against the mean of
# all registers, bank 2 led its neighbours by 0.83 ns in run r11. The ungated trunk is mostly the tree builder's delay
# chain, far from the east srams, so the chain runs from the tap to the pin
# with a buffer every SRAM_CLOCK_SPACING. The first pick assumes 0.2 ns and
# 0.3 ns/mm for it; the second corrects by what the first measured, among
# taps near the chain's first buffer.
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
        lappend register_pins [$inst findITerm [get_property $pin lib_pin_name]] $pin
    }
}
proc neighbour_target {iterm} {
    set total 0.0
    set count 0
    foreach {register pin} $::register_pins {
        if {[distance $register $iterm] <= $::env(SRAM_NEIGHBOURHOOD)} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {!$count} {
        fail "no clk register within $::env(SRAM_NEIGHBOURHOOD) um of [[$iterm getInst] getName]"
    }
    return [expr {$total / $count - $::env(SRAM_CLOCK_LEAD)}]
}
set allowance {}
foreach iterm $sram_pins {
    dict set allowance $iterm 0.2
}
set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
# a chain of buffers from a trunk net to the sram pin, one every
# SRAM_CLOCK_SPACING, named by the sram's index
proc build_chain {index iterm net driver} {
    global block master stages
    lassign [$driver getAvgXY] found x0 y0
    lassign [$iterm getAvgXY] found x1 y1
    set count [expr {max(1, int(ceil([distance $driver $iterm] / $::env(SRAM_CLOCK_SPACING))))}]
    dict set stages $index $count
    set feed $net
    for {set stage 0} {$stage < $count} {incr stage} {
        set suffix $index[expr {$stage ? "_$stage" : ""}]
        set buffer [odb::dbInst_create $block $master sram_clock_$suffix]
        set x [expr {round($x0 + ($x1 - $x0) * $stage / double($count))}]
        set y [expr {round($y0 + ($y1 - $y0) * $stage / double($count))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block sram_clock_net_$suffix]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $output
        set feed $output
    }
    $iterm connect $feed
}
proc remove_chain {index iterm} {
    global block stages
    $iterm disconnect
    for {set stage 0} {$stage < [dict get $stages $index]} {incr stage} {
        set suffix $index[expr {$stage ? "_$stage" : ""}]
        odb::dbInst_destroy [$block findInst sram_clock_$suffix]
        odb::dbNet_destroy [$block findNet sram_clock_net_$suffix]
    }
}
# Round 0 builds every chain from the estimate; round 1 moves each chain's
# input to the tap near it that corrects what round 0 measured. In run r14
# the taps near frame buffer 3's chain were all too late and its lead stayed
# at 0.243 ns; so round 2 rebuilds each chain still more than half of
# SRAM_LEAD_TOLERANCE off, from any tap, with the chain's delay per um as
# measured, and round 3 corrects those chains as round 1 did.
set stages [dict create]
set rebuild $sram_pins
for {set round 0} {$round < 4} {incr round} {
    set taps {}
    foreach {net driver} [trunk_nets [[$block findBTerm clk] getNet]] {
        lappend taps $net [pin_arrival $driver] $driver
    }
    set index -1
    foreach iterm $sram_pins {
        incr index
        if {$iterm ni $rebuild} continue
        set target [neighbour_target $iterm]
        set best {}
        set correct [expr {$round % 2}]
        set input [expr {$correct ? [[$block findInst sram_clock_$index] findITerm A] : ""}]
        if {$round == 2} {
            # measured chain delay beyond the first guess's 0.2 ns, per um
            set rate [expr {max(0.3e-3, ([dict get $allowance $iterm] - 0.2) / max(1.0, [dict get $reach $iterm]))}]
            dict set allowance $iterm 0.2
        } else {
            set rate 0.3e-3
        }
        foreach {net arrival driver} $taps {
            if {[llength [$net getITerms]] > 8 && !($correct && $net eq [$input getNet])} continue
            if {!$correct} {
                set wire [expr {$rate * [distance $driver $iterm]}]
            } elseif {[distance $driver $input] > 200} {
                continue
            } else {
                set wire 0
            }
            set error [expr {abs($arrival + $wire + [dict get $allowance $iterm] - $target)}]
            if {![llength $best] || $error < [lindex $best 0]} {
                set best [list $error $net $arrival $driver]
            }
        }
        lassign $best error net arrival driver
        dict set picked $iterm $arrival
        if {!$correct} {
            if {$round} {
                remove_chain $index $iterm
            }
            dict set reach $iterm [distance $driver $iterm]
            build_chain $index $iterm $net $driver
        } elseif {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
        }
    }
    estimate_parasitics -placement
    foreach iterm $sram_pins {
        dict set allowance $iterm [expr {[pin_arrival $iterm] - [dict get $picked $iterm]}]
    }
    if {$round == 1} {
        set rebuild {}
        foreach iterm $sram_pins {
            set off [expr {[pin_arrival $iterm] - [neighbour_target $iterm]}]
            if {abs($off) > $::env(SRAM_LEAD_TOLERANCE) / 2} {
                lappend rebuild $iterm
                puts [format "sram clock tap: %s %.3f ns off its lead after round 1, chain rebuilt" [[$iterm getInst] getName] $off]
            }
        }
    }
}
detailed_placement
estimate_parasitics -placement
foreach iterm $sram_pins {
    puts [format "sram clock tap: %s arrival %.3f ns, %.3f ns ahead of its neighbours' mean (placement estimate)" \
        [[$iterm getInst] getName] [pin_arrival $iterm] \
        [expr {[neighbour_target $iterm] + $::env(SRAM_CLOCK_LEAD) - [pin_arrival $iterm]}]]
}
elapsed "sram clock taps"

# port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
flow_transition_limit
check_constraints

# electrical repair on the built tree, with the test inputs free
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
elapsed "electrical repair"

# setup at the slow corner, then hold; scan_en is left free for hold so that
# shift paths are repaired too
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
elapsed "setup repair"

# Setup repair can string dozens of single buffers along one side path and
# then fail on it. Runs of REBUFFER_RUN or more come out again, and the path
# is repaired by sizing and pin swaps alone.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set runs {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set previous [driver $input]
    if {$previous ne "" && [string match rebuffer* [$previous getName]] && [llength [$input getITerms]] == 2} continue
    set run [list [$inst getName]]
    set last $inst
    while 1 {
        set loads {}
        foreach iterm [[[$last findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} break
        set last [lindex $loads 0]
        lappend run [$last getName]
    }
    if {[llength $run] >= $::env(REBUFFER_RUN)} {
        lappend runs {*}$run
    }
}
puts "[llength $runs] buffers in runs of $::env(REBUFFER_RUN) or more removed"
if {[llength $runs]} {
    remove_buffers {*}$runs
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,swap"
}
elapsed "buffer runs"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
buffer_macro_inputs cts
elapsed "hold repair"

# legalization
detailed_placement
check_placement -verbose
elapsed "detailed placement"

global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_macros
save_stage cts

# reports
estimate_parasitics -placement
set out $build/cts
foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {fanout cap slew} > $out/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -fields {fanout cap slew} > $out/hold_$scene.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/electrical.rpt
set channel [open $out/electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $channel]]
close $channel

set channel [open $out/clock.rpt w]
foreach scene {slow fast} {
    foreach clock {clk axi_clk} {
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -scenes $scene
        puts $channel "$scene $clock\n[sta::redirect_string_end]"
    }
    sta::redirect_string_begin
    report_clock_skew -setup -scenes $scene
    report_clock_skew -hold -scenes $scene
    puts $channel "$scene\n[sta::redirect_string_end]"
}
puts $channel [format "%-40s %10s %10s" "sram clock pin, ns from the mean" slow fast]
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
set lead_slow {}
set lead_fast {}
foreach iterm $sram_pins {
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [[get_pins [$iterm getName]] vertices] 0] rise] clk]
    set slow [expr {[sta::time_sta_ui [dict get $arrivals slow]] - $mean_slow}]
    set fast [expr {[sta::time_sta_ui [dict get $arrivals fast]] - $mean_fast}]
    lappend lead_slow $slow
    lappend lead_fast $fast
    puts $channel [format "%-40s %10.3f %10.3f" [[$iterm getInst] getName] $slow $fast]
}
close $channel

set cell_area 0
set cell_count 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
    if {[regexp {^(clkbuf|clkload|delaybuf|clock_split_|axi_clock_delay_|sram_clock_)} [$inst getName]]} {
        incr clock_buffers
    }
}
set summary [dict create]
foreach scene {slow fast} {
    dict set summary setup_wns_${scene}_ns [sta::worst_slack -max -scene $scene]
    dict set summary setup_tns_${scene}_ns [sta::total_negative_slack -max -scene $scene]
    dict set summary hold_wns_${scene}_ns [sta::worst_slack -min -scene $scene]
    dict set summary hold_tns_${scene}_ns [sta::total_negative_slack -min -scene $scene]
}
dict set summary clk_mean_slow_ns $mean_slow
dict set summary clk_mean_fast_ns $mean_fast
dict set summary axi_clk_mean_slow_ns [mean_clock_arrival axi_clk slow]
dict set summary axi_clk_mean_fast_ns [mean_clock_arrival axi_clk fast]
dict set summary sram_lead_slow_ns [format "%.3f to %.3f" [tcl::mathfunc::min {*}$lead_slow] [tcl::mathfunc::max {*}$lead_slow]]
dict set summary sram_lead_fast_ns [format "%.3f to %.3f" [tcl::mathfunc::min {*}$lead_fast] [tcl::mathfunc::max {*}$lead_fast]]
dict set summary cells $cell_count
dict set summary clock_buffers $clock_buffers
dict set summary cell_area_um2 $cell_area
dict set summary electrical_violations $electrical

set channel [open $out/summary.rpt w]
dict for {key value} $summary {
    puts $channel [format "%-22s %s" $key $value]
}
close $channel
puts [string trim [read [set channel [open $out/summary.rpt]]]]
close $channel
