# One ECO round: ECO_FROM is the routed stage it starts from (with its
# extracted SPEF beside it), ECO_TO the stage it saves.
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

# Without an estimate in place, a net that a repair creates or changes is
# timed with no wire at all (EST-0027, "using wire load models"): the ECO of
# run r08 read -0.05 ns after repair and sign-off -0.71 ns once the same
# nets were routed. The placement estimate is made first, so that those
# nets get the scaled estimate of apply_parasitics, and the extracted wires
# then replace it on every net that the SPEF holds. Fillers go first:
# removing them after the estimate leaves it stale, and the next repair
# stops (EST-0104).
remove_fillers
estimate_parasitics -placement

# slack on the extracted wires of the routed database
foreach scene {slow fast} {
    read_spef -corner $scene $build/$from/${design}_$scene.spef
}
# The port budgets count from the mean clock arrival at the registers
# (at_mean_arrival in the constraints), whose reference register is picked
# when the constraints are read. Read before the wires, it picked one that
# sat at 2.73 ns on the extraction where the mean was 2.35 ns, and the
# rounds of run l05 repaired the tile port path against a budget 0.38 ns
# tighter than sign-off's (-0.411 against -0.026 ns). So the constraints
# are read again on the extracted wires, as sign-off reads them.
read_constraints $::env(FUNC_SDC)
flow_transition_limit
set_propagated_clock [all_clocks]
proc slacks {label} {
    puts [format "%s: setup %.3f ns slow, hold %.3f ns fast, %.3f ns slow" $label \
        [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
}
slacks "routed"

# every net's pins with their cells' places and sizes, so that the nets the
# repairs touch can be found afterwards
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

# repair_design leaves an SRAM read data net over the pin's capacitance
# limit (runs r07 and r08), so each such net gets a buffer placed against
# the pin, on the macro's side that the pin lies on, and its loads behind it
sta::redirect_string_begin
report_check_types -violators -max_capacitance
set report [sta::redirect_string_end]
set isolated 0
foreach {line pin} [regexp -all -inline -line {^(\S+/A_DOUT\S*)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $report] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set pin_box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - [dbu 2]}]
    } else {
        set y [expr {[$macro_box yMax] + [dbu 2]}]
    }
    set net [get_nets -of_objects [get_pins $pin]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
        -load_pins [get_pins -of_objects $net -filter "direction == input"] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name ${to}_read_data_$isolated -net_name ${to}_read_data_net_$isolated
    incr isolated
}
puts "$isolated sram read data nets buffered at the pin"
buffer_macro_inputs $to

# A clock leaf net whose registers lie far apart gives its far sinks a slow
# edge: runs r07 and r08 missed sign-off's 150 ps at the typical corner on 3
# pins, which read 1.19 to 1.41 times slower at the slow corner. Sinks over
# CLOCK_SLEW_SLOW at the slow corner go behind a clock buffer at their
# centroid, ahead of the repairs below, so that setup and hold see it.
set slow_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $::env(CLOCK_SLEW_SLOW)} {
        dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
set split_clocks 0
dict for {net pins} $slow_sinks {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    insert_buffer -buffer_cell $::env(CTS_BUFFERS) -net $net -load_pins $pins \
        -location [list [microns $x] [microns $y]] \
        -buffer_name ${to}_clock_$split_clocks -net_name ${to}_clock_net_$split_clocks
    puts "clock net $net: [llength $pins] sinks over $::env(CLOCK_SLEW_SLOW) ns at the slow corner moved behind ${to}_clock_$split_clocks"
    incr split_clocks
}

# Each sram clock pin should lead the clk registers within
# SRAM_NEIGHBOURHOOD um of it by SRAM_CLOCK_LEAD, within SRAM_LEAD_TOLERANCE
# (the tree stage's chains, flow/cts.tcl); run r16 routed map bank 1 at a
# lead of 0.724 ns against 0.7. A pin that leads by more than the tolerance
# less ECO_LEAD_GUARD gets a clock buffer in front of it, against the pin,
# while its read data pins keep ECO_LEAD_RESERVE of setup slack, one buffer
# at a time and up to three. A pin that lags is only reported: moving its
# chain to an earlier tap is the tree stage's work.
proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
proc pin_xy {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    return [list $x $y]
}
set clock_registers {}
set sram_clocks {}
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clocks $pin
    } else {
        lappend clock_registers $pin
    }
}
if {[llength $sram_clocks] != 8} {
    fail "expected 8 sram clock pins on clk, found [llength $sram_clocks]"
}
proc sram_lead {pin} {
    lassign [pin_xy $pin] x0 y0
    set reach [dbu $::env(SRAM_NEIGHBOURHOOD)]
    set total 0.0
    set count 0
    foreach register $::clock_registers {
        lassign [pin_xy $register] x y
        if {abs($x - $x0) + abs($y - $y0) <= $reach} {
            set total [expr {$total + [late_arrival $register]}]
            incr count
        }
    }
    if {!$count} {
        fail "no clk register within $::env(SRAM_NEIGHBOURHOOD) um of [get_full_name $pin]"
    }
    return [expr {$total / $count - [late_arrival $pin]}]
}
proc worst_setup {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set lead_high [expr {$::env(SRAM_CLOCK_LEAD) + $::env(SRAM_LEAD_TOLERANCE) - $::env(ECO_LEAD_GUARD)}]
set lead_low [expr {$::env(SRAM_CLOCK_LEAD) - $::env(SRAM_LEAD_TOLERANCE) + $::env(ECO_LEAD_GUARD)}]
set lead_buffers 0
foreach pin $sram_clocks {
    set name [get_full_name $pin]
    set macro [get_cells -of_objects $pin]
    for {set step 0} {$step < 3} {incr step} {
        set lead [sram_lead $pin]
        set reserve [worst_setup [get_pins -of_objects $macro -filter "direction == output"]]
        puts [format "sram clock lead: %s %.3f ns, read data setup slack %.3f ns" $name $lead $reserve]
        if {$lead < $lead_low} {
            puts [format "  %s lags: %.3f ns of lead, under %.3f ns" $name $lead $lead_low]
            break
        }
        if {$lead <= $lead_high} break
        if {$reserve < $::env(ECO_LEAD_RESERVE)} {
            puts "  $name kept: its read data cannot pay for a later clock"
            break
        }
        set iterm [sta::sta_to_db_pin $pin]
        set pin_box [$iterm getBBox]
        set macro_box [[$iterm getInst] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
            set y [expr {[$macro_box yMin] - [dbu 2]}]
        } else {
            set y [expr {[$macro_box yMax] + [dbu 2]}]
        }
        insert_buffer -buffer_cell $::env(CTS_BUFFERS) -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
            -buffer_name ${to}_sram_clock_$lead_buffers -net_name ${to}_sram_clock_net_$lead_buffers
        incr lead_buffers
    }
}
puts "$lead_buffers clock buffers delay sram clock pins"
# After insert_buffer on a clock net with the SPEF loaded, the worst slack
# that repair reads went stale: -5.833 ns on l04's final database where no
# path is under -0.013 ns. Timing from scratch mends it.
sta::arrivals_invalid

# Nets that are over the fanout limit only by their antenna diodes, with a
# driver inside the slew limit, are kept from repair_design, which would
# split them behind buf_1 cells (diode_fanout_nets in flow/setup.tcl).
set slew_held [expr {$::env(FLOW_MAX_TRANSITION) * (1 - $::env(ECO_ELECTRICAL_MARGIN) / 100.0)}]
set held {}
foreach name [diode_fanout_nets] {
    set net [get_nets $name]
    set fast 1
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        if {[get_property $pin slew_max] > $slew_held} {
            set fast 0
        }
    }
    if {$fast} {
        lappend held $net
    }
}
if {[llength $held]} {
    set_dont_touch $held
}
puts "[llength $held] nets over the fanout limit only by antenna diodes kept from repair"

# setup and electrical repair on the extracted wires, which repair_timing
# handles in under a minute here; the margin leaves room for the reroute
repair_design -cap_margin $::env(ECO_ELECTRICAL_MARGIN) -slew_margin $::env(ECO_ELECTRICAL_MARGIN)
# Setup repair by sizing and pin swaps only: with estimates on the touched
# nets, its buffering strung 45 single buffers along one path in a trial
# round on run r08's database (r10), which then missed by 2.2 ns once
# routed. Removing such runs in the ECO crashed the router's callback.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,swap"
slacks "setup repaired"

# Useful skew. Lane registers hang on copies of their unit's clock gate
# whose subtrees the tree builder balances coarsely: r16s's worst path
# captured 0.43 ns earlier than it launched (2.32 against 2.75 ns), l04s's
# 0.38 ns, and each capture register launched paths with 1.0 and 4.7 ns to
# spare and held with 0.31 and 0.45 ns (scan_en free). Where sizing left
# an endpoint under USEFUL_SKEW_TARGET, its register goes behind a clock
# buffer of its own (with the other such registers of its leaf net), as
# long as every path that it launches keeps USEFUL_SKEW_SETUP_RESERVE of
# setup slack and every data input USEFUL_SKEW_HOLD_RESERVE of hold slack,
# with scan_en free so that shift paths count. Such a buffer adds about
# 0.1 ns at the slow corner and less at the fast one, and the hold mending
# below still follows. Up to USEFUL_SKEW_STAGES buffers can stack on one
# register, and each round adds at most USEFUL_SKEW_MAX.
proc worst_hold {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set skew_buffers 0
for {set stage 0} {$stage < $::env(USEFUL_SKEW_STAGES) && $skew_buffers < $::env(USEFUL_SKEW_MAX)} {incr stage} {
    set short [dict create]
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $::env(USEFUL_SKEW_TARGET)] {
        set pin [$path_end pin]
        dict set short [get_full_name $pin] $pin
    }
    unset_case_analysis [get_ports scan_en]
    set leaves [dict create]
    set kept 0
    foreach {name pin} $short {
        if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
        set clock_pin [get_pins [get_full_name $cell]/CLK]
        if {[dict exists $leaves [get_full_name $clock_pin]]} continue
        set launch [worst_setup [get_pins -of_objects $cell -filter "direction == output"]]
        set inputs {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $input lib_pin_name] ne "CLK"} {
                lappend inputs $input
            }
        }
        set hold [worst_hold $inputs]
        if {$launch < $::env(USEFUL_SKEW_SETUP_RESERVE) || $hold < $::env(USEFUL_SKEW_HOLD_RESERVE)} {
            puts [format "  %s kept: launch setup %.3f ns, hold %.3f ns" $name $launch $hold]
            incr kept
            continue
        }
        puts [format "  %s %.3f ns: launch setup %.3f ns, hold %.3f ns" $name [get_property $pin slack_max] $launch $hold]
        dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    set_case_analysis 0 [get_ports scan_en]
    if {![dict size $leaves]} break
    dict for {net pins} $leaves {
        if {$skew_buffers >= $::env(USEFUL_SKEW_MAX)} break
        set x 0
        set y 0
        foreach pin $pins {
            lassign [pin_xy $pin] px py
            incr x $px
            incr y $py
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        insert_buffer -buffer_cell $::env(CTS_BUFFERS) -net $net -load_pins $pins \
            -location [list [microns $x] [microns $y]] \
            -buffer_name ${to}_skew_$skew_buffers -net_name ${to}_skew_net_$skew_buffers
        incr skew_buffers
    }
    sta::arrivals_invalid
    puts "useful skew stage $stage: [dict size $short] endpoints under $::env(USEFUL_SKEW_TARGET) ns, [dict size $leaves] leaf groups delayed, $kept kept"
    slacks "useful skew stage $stage"
}
puts "$skew_buffers useful skew buffers"
if {$skew_buffers} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,swap"
    slacks "setup repaired after useful skew"
}
if {[llength $held]} {
    unset_dont_touch $held
}

# Hold misses are mended by hand: repair_timing stalled at its first hold
# endpoint in three runs, on global-route and on extracted parasitics. Each
# round puts one delay cell in front of every data pin that still misses
# hold at either corner, or a small buffer where the pin's setup slack
# cannot pay for a delay cell, and neither where it cannot pay for that.
# Pins are collected with scan_en free in the functional mode and in the
# shift mode (test_mode at 1), whose reset synchronizer test path missed by
# 8 ps in run r11; setup is judged in the functional mode.
unset_case_analysis [get_ports scan_en]
proc hold_case {mode} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
}
set added 0
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
    set pins [dict create]
    foreach mode {shift func} {
        hold_case $mode
        foreach scene {slow fast} {
            foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                                  -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
                dict set pins [get_full_name [$path_end pin]] [$path_end pin]
            }
        }
    }
    set skipped 0
    foreach {name pin} $pins {
        set setup [get_property $pin slack_max]
        if {$setup >= $::env(ECO_SETUP_RESERVE)} {
            set cell $::env(ECO_DELAY_CELL)
        } elseif {$setup >= $::env(ECO_BUFFER_RESERVE)} {
            set cell $::env(ECO_HOLD_BUFFER)
        } else {
            puts [format "  %s kept for setup, %.3f ns" $name $setup]
            incr skipped
            continue
        }
        set net [get_nets -of_objects $pin]
        insert_buffer -net [get_full_name $net] -load_pins [list $pin] -buffer_cell $cell \
            -buffer_name ${to}_hold_$added -net_name ${to}_hold_net_$added
        incr added
    }
    puts "round $round: [dict size $pins] pins short of hold, $skipped kept for setup"
    if {[dict size $pins] == $skipped} break
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
puts "$added delay cells added"
slacks "mended, new nets unrouted"

# Legalize with every cell that the round neither added nor resized locked,
# so that only those move and only their nets and their neighbours' stay
# put: unlocked, the legalizer moved enough cells in run r15's first round
# that 2,062 nets were rerouted, and that reroute took 70 minutes and
# lengthened the final revision's worst path from +0.004 to -0.795 ns
# (l03). Should the locked legalization fail, every cell may move.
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
if {[catch {detailed_placement} message]} {
    puts "locked legalization failed ($message); legalizing every cell"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
# route again every net whose pins or cells changed
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "$rerouted nets rerouted"
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_ITERATIONS) -verbose
# rerouted long nets can break antenna rules again, so diodes and the
# router follow until they hold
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
elapsed "eco route"
save_stage $to
