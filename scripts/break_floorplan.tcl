# a deliberately broken copy of the placed database for the floorplan check
read_db $::env(BUILD)/place/$::env(DESIGN).odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# a map bank turned with its pins away from the band
set bank [$block findInst u_map_store.u_bank_0.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# the north channel narrowed to 50 um
set sram [$block findInst u_frame_buffer.u_sram_2.u_macro]
lassign [$sram getLocation] x y
set channel [expr {$x - [[[$block findInst u_frame_buffer.u_sram_1.u_macro] getBBox] xMax]}]
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x - $channel + 50 * $units}] $y
$sram setPlacementStatus FIRM

# an axi pin on the east edge
set pin [lindex [[$block findBTerm s_axi_awvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - ($x1 - $x0)}] $y0 [$die xMax] $y1

# an axi_clk flop moved onto chain 0
foreach inst [$block getInsts] {
    if {[string match u_axi_regs.* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        set stray $inst
        break
    }
}
set into [[$block findBTerm scan_in\[0\]] getNet]
foreach iterm [$into getITerms] {
    if {[$iterm isInputSignal]} {
        set first $iterm
    }
}
[$stray findITerm SCD] disconnect
[$stray findITerm SCD] connect $into
$first disconnect
$first connect [[$stray findITerm Q] getNet]

file mkdir $::env(BUILD)/fault
write_db $::env(BUILD)/fault/$::env(DESIGN).odb
