source flow/setup.tcl
set database $build/final/$design.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc judge {passed message} {
    if {$passed} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

# the committed list
set listed [dict create]
set channel [open $::env(SPARE_LIST)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line group name master x y orientation
    dict set listed $name [list $group $master [dbu $x] [dbu $y] $orientation]
}
close $channel
judge [expr {[dict size $listed] > 0}] "[dict size $listed] spare cells listed in $::env(SPARE_LIST)"

# every listed cell in place, and no other spare
set groups [dict create]
set misplaced {}
dict for {name entry} $listed {
    lassign $entry group master x y orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend misplaced "$name missing"
        continue
    }
    lassign [$inst getLocation] placed_x placed_y
    if {[[$inst getMaster] getName] ne $master || $placed_x != $x || $placed_y != $y ||
        [$inst getOrient] ne $orientation || [$inst getPlacementStatus] ne "FIRM"} {
        lappend misplaced "$name is [[$inst getMaster] getName] at [microns $placed_x] [microns $placed_y] [$inst getOrient] [$inst getPlacementStatus]"
        continue
    }
    dict lappend groups $group $inst
}
set extra {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
        lappend extra [$inst getName]
    }
}
judge [expr {![llength $misplaced]}] "every listed spare of its master, place and orientation, fixed ([llength $misplaced] faults [lrange $misplaced 0 2])"
judge [expr {![llength $extra]}] "no spare outside the list ([llength $extra] [lrange $extra 0 2])"

# port that drives a pin through buffers, inverters and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        if {[$driver findITerm $input] eq "NULL"} break
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# connections: ties at most MAX_FANOUT spare inputs of their own group,
# combinational outputs open, flops clocked, enabled and chained
set faults {}
set tie_count 0
set flop_count 0
dict for {group members} $groups {
    foreach inst $members {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master in {sg13g2_tielo sg13g2_tiehi}} {
            incr tie_count
            set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
            if {$net eq "NULL" || ![string match spare_* [$net getName]] || ![$net isDoNotTouch] || ![$inst isDoNotTouch]} {
                lappend faults "$name: tie or its net without the prefix or dont_touch"
                continue
            }
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
                incr loads
                if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
                    lappend faults "$name drives [[$iterm getInst] getName]"
                }
            }
            if {$loads == 0 || $loads > $::env(MAX_FANOUT)} {
                lappend faults "$name drives $loads inputs"
            }
        } elseif {[string match sg13g2_sdfrbpq_* $master]} {
            incr flop_count
            if {[$inst isDoNotTouch]} {
                lappend faults "$name: flop is dont_touch"
            }
            if {[source_port [$inst findITerm CLK]] ne "clk"} {
                lappend faults "$name: clock not from clk"
            }
            if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
                lappend faults "$name: scan enable not from scan_en"
            }
            foreach {pin tie} {D tielo RESET_B tiehi} {
                set net [[$inst findITerm $pin] getNet]
                if {$net eq "NULL" || ![string match spare_${group}_${tie}_* [$net getName]]} {
                    lappend faults "$name: $pin not on the group's $tie"
                }
            }
            set output [[$inst findITerm Q] getNet]
            if {$output eq "NULL" || ![string match spare_* [$output getName]] ||
                [llength [$output getITerms]] < 2 && ![llength [$output getBTerms]]} {
                lappend faults "$name: output net unnamed or unloaded"
            }
        } else {
            if {![$inst isDoNotTouch]} {
                lappend faults "$name: not dont_touch"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    lappend faults "$name: output on [$net getName]"
                }
                if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${group}_tie* [$net getName]])} {
                    lappend faults "$name: input [[$iterm getMTerm] getName] not tied in its group"
                }
            }
        }
    }
}
judge [expr {![llength $faults]}] "spare connections, $tie_count ties and $flop_count flops ([llength $faults] faults [lrange $faults 0 3])"

# each group's place and cells
set centres [dict create]
dict for {group members} $groups {
    set lx [set ly 1e18]
    set ux [set uy -1e18]
    set kinds [dict create]
    foreach inst $members {
        set box [$inst getBBox]
        set lx [expr {min($lx, [$box xMin])}]
        set ly [expr {min($ly, [$box yMin])}]
        set ux [expr {max($ux, [$box xMax])}]
        set uy [expr {max($uy, [$box yMax])}]
        dict incr kinds [string map {sg13g2_ {}} [[$inst getMaster] getName]]
    }
    set x [expr {($lx + $ux) / 2.0}]
    set y [expr {($ly + $uy) / 2.0}]
    dict set centres $group [list $x $y]
    puts [format "group %s at %.2f %.2f um: %s" $group [microns $x] [microns $y] [join [lmap {kind count} $kinds {expr {"$count $kind"}}] ", "]]
}

# Largest distance from a point of the logic band to the nearest group's
# centre, on a grid of SPARE_DISTANCE_STEP um with the band's edges, the
# groups' own coordinates and the midlines between them added. The band runs between the
# two sram rows less their halo, over the core's width; the channels
# between the sram pairs are reported apart, since the placer is kept out
# of them.
set core [$block getCoreArea]
set map_top [$core yMin]
set fb_bottom [$core yMax]
foreach inst [find_macros $::env(MAP_PATTERN)] {
    set map_top [expr {max($map_top, [[$inst getBBox] yMax])}]
}
foreach inst [find_macros $::env(FB_PATTERN)] {
    set fb_bottom [expr {min($fb_bottom, [[$inst getBBox] yMin])}]
}
set halo [dbu $::env(MACRO_HALO)]
set step [dbu $::env(SPARE_DISTANCE_STEP)]
set points [dict values $centres]
proc samples {low high step coordinates} {
    set values [list $low $high]
    for {set value $low} {$value < $high} {incr value $step} {
        lappend values $value
    }
    set coordinates [lsort -real -unique $coordinates]
    foreach a [lrange $coordinates 0 end-1] b [lrange $coordinates 1 end] {
        lappend values $a [expr {($a + $b) / 2.0}]
    }
    return [lmap value [lsort -real -unique [concat $values [lrange $coordinates end end]]] {
        expr {$value >= $low && $value <= $high ? $value : [continue]}
    }]
}

proc farthest {lx ly ux uy} {
    upvar points points step step
    set worst -1
    set where {}
    foreach x [samples $lx $ux $step [lmap point $points {lindex $point 0}]] {
        foreach y [samples $ly $uy $step [lmap point $points {lindex $point 1}]] {
            set nearest 1e30
            foreach point $points {
                lassign $point px py
                set distance [expr {($x - $px) * ($x - $px) + ($y - $py) * ($y - $py)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set where [list $x $y]
            }
        }
    }
    return [list [expr {sqrt($worst)}] {*}$where]
}
if {[llength $points]} {
    lassign [farthest [$core xMin] [expr {$map_top + $halo}] [$core xMax] [expr {$fb_bottom - $halo}]] worst x y
    judge [expr {[microns $worst] <= $::env(SPARE_DISTANCE_MAX)}] \
        [format "%d groups, every band point within %.1f um of a group (at most %s um; farthest %.1f %.1f um)" \
             [dict size $groups] [microns $worst] $::env(SPARE_DISTANCE_MAX) [microns $x] [microns $y]]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] || [$box yMax] > $map_top && [$box yMin] < $fb_bottom} continue
        lassign [farthest [$box xMin] [$box yMin] [$box xMax] [$box yMax]] worst x y
        puts [format "channel %.1f %.1f to %.1f %.1f um, outside the band: farthest point %.1f um from a group" \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [microns $worst]]
    }
} else {
    judge 0 "no spare group found"
}

# the placed spares, for the comparison between the two revisions' builds
if {[info exists ::env(SPARE_DUMP)]} {
    set out [open $::env(SPARE_DUMP) w]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        puts $out [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]]
    }
    close $out
}

if {$failures} {
    puts "FAIL spare cells: $failures checks failed in $database"
    exit 1
}
puts "PASS spare cells in $database"
