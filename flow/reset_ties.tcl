# The base revision's reset-pin tie cells, shared in pairs.
#
# Every flop of the kit has a reset pin, so each flop without a reset gets
# a tie-high cell on RESET_B, one per load after repair_tie_fanout. Those
# cells count in utilization (floorplan, section Utilization), and one per
# pin put the base at 52.05% of the frozen outline against 51% within 1.0
# point (run r22). Here two flops of one register (the same name up to its
# last bit index) share one tie-high cell; a register's odd last flop keeps
# its own. RESET_TIE_LOADS is the number of reset pins a tie cell drives:
# 1 leaves the netlist as repair_tie_fanout made it, and anything but 1
# or 2 stops the stage. The final revision does not source this file.
set loads_per_tie $::env(RESET_TIE_LOADS)
if {$loads_per_tie ni {1 2}} {
    puts "FAIL RESET_TIE_LOADS is $loads_per_tie, not 1 or 2"
    exit 1
}

# each tie-high cell that drives one reset pin, keyed by its flop's register
set registers [dict create]
set ties 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
    incr ties
    set net [[$inst findITerm L_HI] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "RESET_B"} continue
    set flop [[$load getInst] getName]
    # the register: the flop's name less its last bit index, which the
    # netlist writes as name\[N\]_reg
    set bit -1
    set register $flop
    regexp {^(.*)\\\[([0-9]+)\\\]_reg$} $flop -> register bit
    dict lappend registers $register [list $bit $inst $net $load]
}

set reset_ties 0
set removed 0
if {$loads_per_tie == 2} {
    foreach register [lsort [dict keys $registers]] {
        set flops [lsort -integer -index 0 [dict get $registers $register]]
        incr reset_ties [llength $flops]
        for {set i 0} {$i + 1 < [llength $flops]} {incr i 2} {
            lassign [lindex $flops $i] first_bit first_tie first_net
            lassign [lindex $flops [expr {$i + 1}]] second_bit second_tie second_net second_load
            $second_load disconnect
            $second_load connect $first_net
            odb::dbInst_destroy $second_tie
            odb::dbNet_destroy $second_net
            incr removed
        }
    }
} else {
    foreach register [dict keys $registers] {
        incr reset_ties [llength [dict get $registers $register]]
    }
}
puts [format "reset ties: %d tie-high cells, %d of them on one reset pin each, %d registers; %d removed, %d loads a tie" \
    $ties $reset_ties [dict size $registers] $removed $loads_per_tie]
