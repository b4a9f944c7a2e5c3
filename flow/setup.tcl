set_thread_count $::env(THREADS)
set start [clock seconds]

proc elapsed {step} {
    puts [format "%s done at %d s" $step [expr {[clock seconds] - $::start}]]
}
set design $::env(DESIGN)
set build $::env(BUILD)

# timing views at two corners; the physical views come with the database
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

proc load_stage {stage} {
    read_db $::build/$stage/$::design.odb
}

proc save_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$::design.odb
}

proc fail {message} {
    puts "Error: $message"
    exit 1
}

# A name in the constraints that matches nothing is only a warning in the
# timer, so such warnings are collected here and stop the flow.
proc read_constraints {file} {
    set ::constraint_misses {}
    rename ::sta::sta_warn ::sta::sta_warn_unchecked
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            lappend ::constraint_misses $message
        }
        ::sta::sta_warn_unchecked $id $message
    }
    set failed [catch {read_sdc $file} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_unchecked ::sta::sta_warn
    if {$failed} {
        fail "$file: $result"
    }
    if {[llength $::constraint_misses]} {
        fail "$file names objects that do not exist: [join $::constraint_misses {; }]"
    }
}

# unconstrained endpoints, inputs without delays, loops and the like
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose
    set found [sta::redirect_string_end]
    puts $found
    if {[string match "*Warning*" $found]} {
        fail "the constraints leave paths unchecked"
    }
}

# The kit's wire resistance and capacitance per micron, with the signal
# wires scaled per corner (WIRE_ESTIMATE_SCALE). On run r08's final
# database the extracted capacitance of nets between 30 and 200 fF was 1.09
# to 1.22 times the placement estimate (median), and sign-off scales the
# extraction by 1.12 at the slow corner: an unscaled estimate let placement
# and the tree close setup that routing then missed by 2.2 ns.
proc apply_parasitics {} {
    source $::env(RC_SETTINGS)
    set_routing_layers -signal $::env(ROUTING_LAYERS)
    set rc_file [open $::env(RC_SETTINGS)]
    set found [regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $rc_file] -> wire_r wire_c]
    close $rc_file
    if {!$found} {
        fail "no signal wire resistance and capacitance in $::env(RC_SETTINGS)"
    }
    foreach {scene scale} $::env(WIRE_ESTIMATE_SCALE) {
        set_wire_rc -corner $scene -signal -resistance [expr {$wire_r * $scale}] -capacitance [expr {$wire_c * $scale}]
    }
}

# Electrical repair before sign-off's wires exist holds every net to
# FLOW_MAX_TRANSITION, well under the kit's 2.5 ns, so that a cell with no
# larger size never drives a long wire alone: in run r15 an xnor2_1 drove
# 116 fF at 1.50 ns of slew after the tree and 129 fF at 1.66 ns once routed,
# the last stage of the base's worst path in sign-off (r15s). The limit is
# the flow's own and is set in its session only; the SDC keeps the kit's.
proc flow_transition_limit {} {
    set_max_transition $::env(FLOW_MAX_TRANSITION) [current_design]
}

# Nets whose input loads exceed MAX_FANOUT only because the antenna diodes
# beside the srams' pins count as loads. Sign-off leaves diodes out of the
# fanout count; repair_design does not, and in run r15 it split 36 such nets
# at global route into chains of buf_1 that cost the srams' bit mask inputs
# 1.6 ns (u_map_store.u_bank_0 A_BM[36], -1.420 ns once routed).
proc diode_fanout_nets {} {
    set found {}
    set seen [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(ANTENNA_CELL)} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} {
                incr diodes
            } else {
                incr loads
            }
        }
        if {$loads <= $::env(MAX_FANOUT) && $loads + $diodes > $::env(MAX_FANOUT)} {
            lappend found [$net getName]
        }
    }
    return $found
}

proc dont_use {} {
    foreach cell $::env(DONT_USE) {
        set_dont_use [get_lib_cells */$cell]
    }
}

# instances of the kit's SRAM whose names match a pattern
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(MACRO) && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Repair leaves an sram input over its slew limit when a small gate drives
# it (A_ADDR[0] behind an o21ai_1 in run r11, 0.72 ns against 0.60 from
# placement to sign-off). Each such pin gets a buffer against it, on the
# macro's side that the pin lies on.
proc buffer_macro_inputs {prefix} {
    sta::redirect_string_begin
    report_check_types -violators -max_slew
    set report [sta::redirect_string_end]
    set count 0
    foreach {line name} [regexp -all -inline -line {^(\S+\.u_macro/\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $report] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} continue
        set iterm [sta::sta_to_db_pin $pin]
        set pin_box [$iterm getBBox]
        set macro_box [[$iterm getInst] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
            set y [expr {[$macro_box yMin] - [dbu 2]}]
        } else {
            set y [expr {[$macro_box yMax] + [dbu 2]}]
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $pin]] \
            -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
            -buffer_name ${prefix}_sram_input_$count -net_name ${prefix}_sram_input_net_$count
        incr count
    }
    puts "$count sram inputs over the slew limit buffered at the pin"
}

# supplies: the cells' own pins and the srams' periphery, array and ground
proc connect_supplies {} {
    set macro_pattern "^u_(frame_buffer|map_store)\\..*\\.u_macro$"
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -inst_pattern $macro_pattern -pin_pattern {^VDD!$}
    add_global_connection -net VDD -inst_pattern $macro_pattern -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -inst_pattern $macro_pattern -pin_pattern {^VSS!$}
    global_connect
    set_voltage_domain -name Core -power VDD -ground VSS
}

# every macro placed and fixed, inside the core, on the manufacturing grid
# and clear of every other macro
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        fail "illegal macros: [join $faults {; }]"
    }
    puts "[llength $macros] macros placed legally"
}

# every supply pin of every instance on a supply net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        fail "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
}
