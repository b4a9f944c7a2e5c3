# the registers that a port group's inputs reach first and that drive its
# outputs last, through buffers and logic, each with the pins it serves
proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}]
}

proc port_cone {net side} {
    set found {}
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {$side eq "first" && [$iterm isInputSignal]} {
                    set direction isOutputSignal
                } elseif {$side eq "last" && [$iterm isOutputSignal]} {
                    set direction isInputSignal
                } else {
                    continue
                }
                if {[is_register $inst]} {
                    lappend found $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other $direction] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

# dict of register name to {inst pin ...} for the ports matching a pattern
proc port_registers {pattern sides} {
    set registers [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set type [$bterm getIoType]
        foreach side $sides {
            if {!($side eq "first" && $type eq "INPUT") && !($side eq "last" && $type eq "OUTPUT")} continue
            foreach inst [port_cone [$bterm getNet] $side] {
                if {![dict exists $registers [$inst getName]]} {
                    dict set registers [$inst getName] [list $inst]
                }
                dict lappend registers [$inst getName] $bterm
            }
        }
    }
    return $registers
}
