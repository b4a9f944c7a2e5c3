# An ECO round as flow/eco_sizing.tcl runs it (the global router in
# incremental mode, setup repair by sizing), in which every setup repair
# starts with one buffer beside the driver of each slow stage on a path
# under the margin. The final revision's fourth round runs it.
#
# Run l06's third round sized its last failing path (tile_in_valid to
# tile_in_ready_reg/D) to +0.069 ns on the estimate, and the final report
# read -0.011 ns on it once rerouted. Two stages of that path take 0.71 and
# 0.69 ns, where no other takes more than 0.29 ns: a nand3_1 and a nor3_2,
# neither with a larger size in the library, each driving about 0.05 pF of
# wire (184 and 190 um). Sizing cannot speed such a stage; a buffer beside
# its driver takes the wire off it. repair_timing's own buffering stays
# off, since in a trial round (run r10) it strung 45 single buffers along
# one path, which then missed by 2.2 ns once routed; here each slow stage
# gets one buffer at most, and the round reports each with its stage delay.
#
# The stages are found before sizing, on the extracted wires. A resize or a
# pin swap hands the nets of the cell it touches from the extraction to the
# placement estimate, which read that path 0.1 ns faster than the routed
# wires: in the first run of this round, buffering after sizing found no
# path under the margin (sizing and one pin swap gave +0.085 ns on the
# estimate, from -0.011 ns extracted) and would have ended as l06 did.
#
# DRIVE_STAGE_DELAY: a stage slower than this, in ns at the slow corner,
# counts as slow; DRIVE_BUFFER: the buffer; DRIVE_MAX: at most this many
# buffers a repair.

# the slow stages on paths under the setup margin, as a dict from each
# stage's driver pin to its instance, stage delay, endpoint and that
# endpoint's slack; sequential cells and macros left out
proc slow_stages {} {
    # The paths' pins are taken by name first: a property query between
    # them let the timer free the other paths (signal 11 in Path::vertex).
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $::env(SETUP_MARGIN)] {
        set names {}
        foreach pin [[$path_end path] pins] {
            lappend names [get_full_name $pin]
        }
        # the path end's own slack is in seconds
        lappend paths [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}] $names]
    }
    set stages [dict create]
    foreach path $paths {
        lassign $path endpoint slack pins
        # pins run from the endpoint back to the startpoint
        for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
            set out [get_pins [lindex $pins $i]]
            set in [get_pins [lindex $pins [expr {$i + 1}]]]
            if {$out eq "" || $in eq ""} continue
            if {[get_property $out direction] ne "output" || [get_property $in direction] ne "input"} continue
            # a cell's pin is named instance/pin; ports have no instance
            set name [get_full_name $out]
            set slash [string last / $name]
            if {$slash < 0} continue
            set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            set arrival_out [expr {max([get_property $out arrival_max_rise], [get_property $out arrival_max_fall])}]
            set arrival_in [expr {max([get_property $in arrival_max_rise], [get_property $in arrival_max_fall])}]
            set delay [expr {$arrival_out - $arrival_in}]
            if {$delay > $::env(DRIVE_STAGE_DELAY)} {
                dict set stages $name [list $inst $delay $endpoint $slack]
            }
        }
    }
    return $stages
}

proc buffer_slow_stages {} {
    set added 0
    dict for {name stage} [slow_stages] {
        if {$added >= $::env(DRIVE_MAX)} {
            puts "drive buffers: DRIVE_MAX ($::env(DRIVE_MAX)) reached, $name left"
            continue
        }
        lassign $stage inst delay endpoint slack
        lassign [$inst getLocation] x y
        set net [get_nets -of_objects [get_pins $name]]
        puts "drive buffer after $name ([[$inst getMaster] getName], [format %.3f $delay] ns)"
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[catch {insert_buffer -buffer_cell $::env(DRIVE_BUFFER) -net [get_full_name $net] -load_pins $loads \
                        -location [list [microns $x] [microns $y]] \
                        -buffer_name ${::to}_drive_$added -net_name ${::to}_drive_net_$added} message]} {
            puts "drive buffer after $name not inserted: $message"
            continue
        }
        puts [format "drive buffer %s_drive_%d after %s (%s, %.3f ns, %d loads) on the path to %s (%.3f ns), now %.3f ns" \
                  $::to $added $name [[$inst getMaster] getName] $delay [llength $loads] $endpoint $slack \
                  [get_property [get_pins $endpoint] slack_max]]
        incr added
    }
    puts "$added drive buffers"
    return $added
}

rename repair_timing drive_repair_timing
proc repair_timing {args} {
    buffer_slow_stages
    drive_repair_timing {*}$args
}
source flow/eco_sizing.tcl
