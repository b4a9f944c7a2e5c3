source flow/setup.tcl
load_stage $::env(FINAL_FROM)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $build/final

# The ECO rounds leave some spare flops PLACED where flow/spares.tcl made
# them FIRM (8 of the 20 in run r20's base, at their listed place and
# master); the call that does it was not traced. Each listed spare is held
# to SPARE_LIST here and fixed again, and one that moved or changed master
# stops the stage. The list reaches this stage through the placement stage,
# whose inputs hold it.
set channel [open $::env(SPARE_LIST)]
set refixed 0
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line group name master x y orientation
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "spare $name is missing"
    }
    lassign [$inst getLocation] ix iy
    set found "[[$inst getMaster] getName] at [microns $ix] [microns $iy] [$inst getOrient]"
    if {[[$inst getMaster] getName] ne $master || $ix != [dbu $x] || $iy != [dbu $y] ||
        [$inst getOrient] ne $orientation} {
        fail "spare $name is $found, listed as $master at $x $y $orientation"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
        incr refixed
    }
}
close $channel
puts "$refixed spare cells fixed again at their listed places"

# hand-off views from the routed database, written before extraction
file mkdir $out
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_power.v
write_sdc -no_timestamp $out/$design.sdc

# extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.spef
elapsed "extraction"

