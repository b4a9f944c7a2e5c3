source flow/setup.tcl
source flow/ports.tcl
set database $build/place/$design.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]

# placed distance (x plus y) from each pin to the registers it reaches
# first or that drive it last
puts "$database"
puts [format "%-10s %-6s %-8s %6s %9s %9s %9s" group side kind regs min_um mean_um max_um]
# control: the registers that only valid, ready and last pins reach or
# are driven by (placement holds these at the pins), data: the rest
foreach {group pattern port} {tile_in tile_in_* tile_* tile_out tile_out_* tile_* point pt_* pt_* guidance gd_* gd_*} {
    set control [dict create]
    dict for {name members} [port_registers $port {first last}] {
        if {![llength [lsearch -all -glob [lmap bterm [lrange $members 1 end] {$bterm getName}] {*\[*}]]} {
            dict set control $name 1
        }
    }
    foreach side {first last} {
    foreach kind {control data} {
        set distances {}
        set registers [dict filter [port_registers $pattern $side] script {name members} {
            expr {($kind eq "control") == [dict exists $control $name]}
        }]
        dict for {name members} $registers {
            set box [[lindex $members 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach bterm [lrange $members 1 end] {
                lassign [$bterm getFirstPinLocation] found px py
                lappend distances [microns [expr {abs($x - $px) + abs($y - $py)}]]
            }
        }
        if {![llength $distances]} {
            puts [format "%-10s %-6s %-8s %6d %9s %9s %9s" $group $side $kind 0 - - -]
            continue
        }
        set sum 0.0
        foreach value $distances {
            set sum [expr {$sum + $value}]
        }
        puts [format "%-10s %-6s %-8s %6d %9.1f %9.1f %9.1f" $group $side $kind [dict size $registers] \
            [tcl::mathfunc::min {*}$distances] [expr {$sum / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
    }
}
}
