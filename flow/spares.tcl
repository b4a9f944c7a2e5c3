# Spare-cell groups from SPARE_LIST, fixed in place, with their supplies
# joined here because global_connect skips dont_touch cells (ODB-0383). Each group's
# combinational inputs and its flop's data input share the group's tie-low
# cells, at most MAX_FANOUT inputs a tie, so that repair never splits a tie
# net with a buffer outside the spare_ prefix. Combinational spares and ties
# are dont_touch with open outputs. A spare flop stays free of dont_touch,
# which the clock tree builder refuses on a sink (ODB-0370): it is clocked
# from clk, takes scan_en and is stitched like every other flop, and its
# reset is tied inactive.
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]

# the scan enable net of the design's own flops
set enable_nets [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict set enable_nets [[$pin getNet] getName] 1
}
if {[dict size $enable_nets] != 1} {
    fail "the scan flops' enables are on [dict size $enable_nets] nets, one expected"
}
set enable_net [$block findNet [lindex [dict keys $enable_nets] 0]]

set channel [open $::env(SPARE_LIST)]
set groups [dict create]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line group name master x y orientation
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        fail "spare $name could not be created"
    }
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER { $iterm connect [$block findNet VDD] }
            GROUND { $iterm connect [$block findNet VSS] }
        }
    }
    dict lappend groups $group $inst
}
close $channel

set area 0.0
dict for {group members} $groups {
    set low {}
    set high {}
    set loads {}
    set fixed {}
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        switch -glob -- [$master getName] {
            sg13g2_tielo { lappend low $inst }
            sg13g2_tiehi { lappend high $inst }
            sg13g2_sdfrbpq_* {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SCE] connect $enable_net
                set output [odb::dbNet_create $block [$inst getName]_q]
                [$inst findITerm Q] connect $output
                lappend loads [$inst findITerm D]
                if {![llength $high]} {
                    fail "spare group $group has a flop and no tie-high cell"
                }
                set net [odb::dbNet_create $block [[lindex $high 0] getName]_net]
                [[lindex $high 0] findITerm L_HI] connect $net
                [$inst findITerm RESET_B] connect $net
                lappend fixed $net
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend loads $iterm
                    }
                }
                lappend fixed $inst
            }
        }
    }
    if {[llength $loads] > [llength $low] * $::env(MAX_FANOUT)} {
        fail "spare group $group has [llength $loads] inputs to tie and [llength $low] tie-low cells"
    }
    foreach tie $low {
        set net [odb::dbNet_create $block [$tie getName]_net]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $loads 0 [expr {$::env(MAX_FANOUT) - 1}]] {
            $iterm connect $net
        }
        set loads [lrange $loads $::env(MAX_FANOUT) end]
        lappend fixed $net
    }
    foreach object [concat $fixed $low $high] {
        $object setDoNotTouch 1
    }
}
odb::dbDoubleProperty_create $block spare_cell_area $area
puts [format "%d spare groups, %.1f um2" [dict size $groups] $area]
