# a copy of a database with one spare group removed (SPARE_FAULT=remove)
# or moved 10.08 um east (SPARE_FAULT=move), for the spare checks
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set group $::env(SPARE_FAULT_GROUP)

foreach net [$block getNets] {
    if {[string match spare_${group}_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
set touched 0
foreach inst [$block getInsts] {
    if {![string match spare_${group}_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    if {$::env(SPARE_FAULT) eq "remove"} {
        odb::dbInst_destroy $inst
    } else {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + round(10.08 * $units)}] $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch [expr {![string match *sdfrbpq* [$inst getName]]}]
    }
    incr touched
}
if {!$touched} {
    puts "Error: no spare of group $group"
    exit 1
}
file mkdir [file dirname $::env(FAULT_DB)]
write_db $::env(FAULT_DB)
puts "$touched spares of group $group: $::env(SPARE_FAULT)"
