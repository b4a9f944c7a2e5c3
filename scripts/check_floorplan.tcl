set database $::env(BUILD)/place/$::env(DESIGN).odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set faults 0

source scripts/pending.tcl

proc um {dbu} {
    return [expr {double($dbu) / $::units}]
}

proc judge {passed message} {
    if {$passed} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::faults
    }
}

# boxes as {xmin ymin xmax ymax}
proc box {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline
judge [expr {abs($core_width - $::env(CORE_WIDTH)) < 0.01}] \
    [format "core width %.2f um, set to %s" $core_width $::env(CORE_WIDTH)]
judge [expr {$core_width > 2 * $core_height}] \
    [format "long axis east-west, aspect %.2f (4.4 planned for 0.6 mm2 of cells)" [expr {$core_width / $core_height}]]

# macros by master and name
set north {}
set south {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[$master getName] ne $::env(MACRO)} {
        lappend others $name
    } elseif {[string match $::env(FB_PATTERN) $name]} {
        lappend north $inst
    } elseif {[string match $::env(MAP_PATTERN) $name]} {
        lappend south $inst
    } else {
        lappend others $name
    }
}
judge [expr {[llength $north] == 4 && [llength $south] == 4 && ![llength $others]}] \
    "four frame-buffer and four map-bank SRAMs and no other macro ([llength $north], [llength $south], [llength $others])"

set macro_area 0
foreach inst [concat $north $south] {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}

# rows: north row flush with the core's top edge in R0, south row flush with
# its bottom edge mirrored, both in name order from west to east
proc by_name {a b} {
    return [string compare [$a getName] [$b getName]]
}
set gaps {}
foreach {side insts orientation} [list north $north R0 south $south MX] {
    set insts [lsort -command by_name $insts]
    set previous ""
    set edges {}
    foreach inst $insts {
        set box [$inst getBBox]
        set name [$inst getName]
        judge [expr {[$inst getOrient] eq $orientation}] "$name in $orientation (is [$inst getOrient])"
        judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name fixed"
        if {$side eq "north"} {
            judge [expr {[$box yMax] == [$core yMax]}] "$name against the core's north edge"
        } else {
            judge [expr {[$box yMin] == [$core yMin]}] "$name against the core's south edge"
        }
        judge [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}] "$name inside the core"
        if {$previous ne ""} {
            judge [expr {[$box xMin] >= [[$previous getBBox] xMax]}] "$name east of [$previous getName]"
            lappend edges [expr {[$box xMin] - [[$previous getBBox] xMax]}]
        }
        set previous $inst
    }
    dict set gaps $side $edges
}
foreach {side minimum} [list north $::env(NORTH_GAP_MIN) south $::env(SOUTH_GAP_MIN)] {
    lassign [dict get $gaps $side] west centre east
    if {$centre eq ""} {
        judge 0 "$side row has no central gap"
        continue
    }
    judge [expr {[um $centre] >= $minimum}] [format "%s row central gap %.2f um, at least %s" $side [um $centre] $minimum]
    set pair_gap [expr {round($::env(MACRO_PAIR_GAP) * $units)}]
    judge [expr {$west == $pair_gap && $east == $pair_gap}] \
        [format "%s row pairs %.2f and %.2f um apart, %s um wanted" $side [um $west] [um $east] $::env(MACRO_PAIR_GAP)]
}

# utilization: cell area over the core less the SRAMs
set cell_area 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set placed [expr {100.0 * $cell_area / $free_area}]
set target $::env(CORE_UTILIZATION)
set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
set spares [odb::dbDoubleProperty_find $block spare_cell_area]
if {$property eq "NULL" || $spares eq "NULL"} {
    judge 0 "the database records the cell area the core was sized for and the spare cells' area"
} else {
    set sized_area [expr {[$property getValue] + [$spares getValue]}]
    set sized [expr {100.0 * $sized_area / $free_area}]
    set row_share [expr {100.0 * $sized_area / ($free_area - $core_width * 3.78) - $sized}]
    if {$::env(CORE_HEIGHT) eq ""} {
        judge [expr {$sized <= $target && $sized >= $target - $row_share - 0.01}] \
            [format "utilization of the netlist %.2f%%, target %s%% (one row is %.2f points)" $sized $target $row_share]
    } else {
        # the outline is frozen, so a later netlist moves the utilization
        judge [expr {abs([um [$core dy]] - $::env(CORE_HEIGHT)) < 0.001}] \
            [format "core height %.2f um, frozen at %s um" [um [$core dy]] $::env(CORE_HEIGHT)]
        set verdict [judge_pending utilization [expr {abs($sized - $target) <= $::env(UTILIZATION_TOLERANCE)}] $sized \
            [format "utilization of the netlist %.2f%%, target %s%% within %s points in the frozen outline" \
                 $sized $target $::env(UTILIZATION_TOLERANCE)]]
        puts $verdict
        if {[string match FAIL* $verdict]} {
            incr faults
        }
    }
}
judge [expr {$placed >= $target && $placed <= $::env(PLACED_UTILIZATION_MAX)}] \
    [format "utilization after placement %.2f%%, between %s%% and %s%% (%d cells, %.0f um2)" \
         $placed $target $::env(PLACED_UTILIZATION_MAX) $cell_count $cell_area]

# keep-out: no row and no cell within the halo of an SRAM
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set keepouts {}
foreach inst [concat $north $south] {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruding_rows 0
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlaps [box [$row getBBox]] $keepout]} {
            incr intruding_rows
        }
    }
}
judge [expr {!$intruding_rows}] "no row within $::env(MACRO_HALO) um of an SRAM ($intruding_rows)"
set intruding_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    foreach keepout $keepouts {
        if {[overlaps [box [$inst getBBox]] $keepout]} {
            lappend intruding_cells [$inst getName]
        }
    }
}
judge [expr {![llength $intruding_cells]}] \
    "no cell within $::env(MACRO_HALO) um of an SRAM ([llength $intruding_cells] [lrange $intruding_cells 0 2])"

# blockages over the channels and the reserve beside the solver
set soft 0
set reserve_area 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]} continue
    incr soft
    if {[$box xMin] < [[[lindex [lsort -command by_name $north] 1] getBBox] xMax]} {
        set reserve_area [expr {$reserve_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
set wanted [expr {$::env(RESERVE_CELLS) * [$property getValue] / [odb::dbIntProperty_getValue [odb::dbIntProperty_find $block floorplan_cell_count]] / ($target / 100.0)}]
judge [expr {$soft == 3}] "soft blockages over both channels and the reserve ($soft)"
judge [expr {$reserve_area >= $wanted}] \
    [format "reserve at the west end %.0f um2, room for %s cells needs %.0f" $reserve_area $::env(RESERVE_CELLS) $wanted]

# pins: sides, spans, layers and spacing
set fb [lsort -command by_name $north]
set banks [lsort -command by_name $south]
set north_span [list [[[lindex $fb 1] getBBox] xMax] [[[lindex $fb 2] getBBox] xMin]]
set south_span [list [[[lindex $banks 1] getBBox] xMax] [[[lindex $banks 2] getBBox] xMin]]
set west_span [list [[[lindex $banks 0] getBBox] yMax] [[[lindex $fb 0] getBBox] yMin]]
set vertical $::env(PIN_LAYERS_VERTICAL)
set horizontal $::env(PIN_LAYERS_HORIZONTAL)
set misplaced {}
set shapes {}
set counts [dict create north 0 south 0 west 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend misplaced "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match pt_* $name] || $name in {clk rst_n}} {
        set side north
        set ok [expr {[$box yMax] == [$die yMax] && $x > [lindex $north_span 0] && $x < [lindex $north_span 1] && $layer in $vertical}]
    } elseif {[string match tile_* $name]} {
        set side south
        set ok [expr {[$box yMin] == [$die yMin] && $x > [lindex $south_span 0] && $x < [lindex $south_span 1] && $layer in $vertical}]
    } else {
        set side west
        set ok [expr {[$box xMin] == [$die xMin] && $y > [lindex $west_span 0] && $y < [lindex $west_span 1] && $layer in $horizontal}]
    }
    dict incr counts $side
    if {!$ok} {
        lappend misplaced [format "%s at (%.2f %.2f) on %s" $name [um $x] [um $y] $layer]
    }
    dict lappend shapes "$side $layer" [expr {$side eq "west" ? $y : $x}]
    if {$name eq "clk"} {
        set centre [expr {([lindex $north_span 0] + [lindex $north_span 1]) / 2}]
        judge [expr {abs($x - $centre) <= 2 * $units}] [format "clk at the centre of the north channel (%.2f um off)" [um [expr {$x - $centre}]]]
    }
}
judge [expr {![llength $misplaced]}] \
    "pins on their sides, within the channels and band, on their layers ([llength $misplaced] [lrange $misplaced 0 2])"
puts "INFO pins north [dict get $counts north], south [dict get $counts south], west [dict get $counts west]"
set crowded {}
dict for {key places} $shapes {
    lassign $key side layer
    set layer_object [$tech findLayer $layer]
    set pitch [expr {[$layer_object getDirection] eq "VERTICAL" ? [$layer_object getPitchX] : [$layer_object getPitchY]}]
    set places [lsort -integer $places]
    foreach a [lrange $places 0 end-1] b [lrange $places 1 end] {
        if {$b - $a < $::env(PIN_SPACING_TRACKS) * $pitch} {
            lappend crowded "$side $layer [um $a]"
        }
    }
}
judge [expr {![llength $crowded]}] "pins at least $::env(PIN_SPACING_TRACKS) tracks apart on a layer ([llength $crowded] [lrange $crowded 0 2])"

# layers: signals up to Metal5, supply pins on TopMetal1, TopMetal2 empty
set top [$tech findLayer Metal5]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend high "[$net getName] on TopMetal2"
                }
            }
        }
    }
}
judge [expr {![llength $high]}] "TopMetal2 empty ([llength $high])"
set routing_top [$block getMaxRoutingLayer]
judge [expr {$routing_top > 0 && $routing_top <= [$top getRoutingLevel]}] "signal routing ends at Metal5 (level $routing_top)"

# grid over the srams: a VDD strap over the VDD! band, VDD over VDDARRAY!,
# VSS over VSS!, each joined to the pins below
proc strap_over {net iterm} {
    set pins [lmap geometry [$iterm getGeometries] {box [lindex $geometry 1]}]
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getTechVia]
            if {$via eq "NULL"} {
                set via [$wire getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "Metal4"} continue
            foreach pin $pins {
                if {[overlaps [box $wire] $pin]} {
                    return 1
                }
            }
        }
    }
    return 0
}
foreach inst [concat $north $south] {
    foreach {net pin} {VDD VDD! VDD VDDARRAY! VSS VSS!} {
        set iterm [$inst findITerm $pin]
        judge [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net}] \
            "[$inst getName] $pin on $net"
        judge [expr {$iterm ne "NULL" && [strap_over $net $iterm]}] "[$inst getName] $pin reached by a Metal5 $net strap"
    }
}

# scan: every flop swapped for a scan flop before the grid
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
        incr scan
    } elseif {[$inst findITerm GATE] eq "NULL"} {
        lappend plain [$inst getName]
    }
}
judge [expr {$scan > 0 && ![llength $plain]}] "every flop a scan flop ($scan scan, [llength $plain] plain [lrange $plain 0 2])"

# scan chains: each from scan_in[i] through buffers and flops to
# scan_out[i], on one clock, chain 7 on axi_clk, and never ending on the
# first stage of a synchronizer
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set pin [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$driver findITerm $pin] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# scan inputs and ports reached from a net through buffers and delay cells
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chained {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        continue
    }
    set wanted [expr {$chain == $::env(SCAN_CHAINS) - 1 ? "axi_clk" : "clk"}]
    set loads [scan_loads [$port getNet]]
    set length 0
    set last ""
    while 1 {
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain forks or stops after [expr {$last eq {} ? {scan_in} : [$last getName]}] ($loads)"
            break
        }
        set next [lindex $loads 0]
        if {$next eq "scan_out\[$chain\]"} break
        if {[string match scan_out* $next] || [dict exists $chained $next]} {
            lappend chain_faults "chain $chain runs into $next"
            break
        }
        if {[clock_port $next] ne $wanted} {
            lappend chain_faults "chain $chain holds [$next getName] on [clock_port $next]"
        }
        dict set chained $next $chain
        set last $next
        incr length
        set loads [scan_loads [[$next findITerm Q] getNet]]
    }
    if {$last ne "" && [string match {u_reset_sync_*.stage\[0\]*} [$last getName]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
judge [expr {![llength $chain_faults]}] "$::env(SCAN_CHAINS) scan chains, scan_in to scan_out on one clock each ([llength $chain_faults] faults [lrange $chain_faults 0 2])"
judge [expr {[dict size $chained] == $scan}] "every scan flop on a chain ([dict size $chained] of $scan, lengths $lengths)"
set core_lengths [lrange $lengths 0 end-1]
judge [expr {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
    "clk chains balanced ($core_lengths)"

if {$faults} {
    puts "floorplan check: $faults faults in $database"
    exit 1
}
puts "floorplan check: clean, $database"
