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
puts [format "%-10s %-6s %6s %9s %9s %9s" group side regs min_um mean_um max_um]
foreach {group pattern} {tile_in tile_in_* tile_out tile_out_* point pt_* guidance gd_*} {
    foreach side {first last} {
        set distances {}
        set registers [port_registers $pattern $side]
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
            puts [format "%-10s %-6s %6d %9s %9s %9s" $group $side 0 - - -]
            continue
        }
        set sum 0.0
        foreach value $distances {
            set sum [expr {$sum + $value}]
        }
        puts [format "%-10s %-6s %6d %9.1f %9.1f %9.1f" $group $side [dict size $registers] \
            [tcl::mathfunc::min {*}$distances] [expr {$sum / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
    }
}
