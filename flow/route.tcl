source flow/setup.tcl
load_stage grt
apply_parasitics
set block [ord::get_db_block]

# detailed routing; a net that still breaks an antenna rule gets a diode
# and the router runs again
file mkdir $build/route
set rounds 0
while 1 {
    detailed_route \
        -output_drc $build/route/drc.rpt -save_guide_updates -verbose 1
    elapsed "detailed route"
    if {[check_antennas -report_file $build/route/antenna.rpt] == 0 || $rounds == 2} break
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 20
    filler_placement $::env(FILL_CELLS)
    global_connect
    incr rounds
}
check_supplies
save_stage route
