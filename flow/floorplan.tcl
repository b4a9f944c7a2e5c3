source flow/setup.tcl

source flow/netlist.tcl

# core height from the cell area at the target utilization, until the
# outline is frozen; from then on CORE_HEIGHT holds it
set cell_area 0
set cell_count 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_width $::env(CORE_WIDTH)
if {$::env(CORE_HEIGHT) ne ""} {
    set core_height $::env(CORE_HEIGHT)
} else {
    set core_height [expr {ceil(($cell_area / $utilization + $macro_area) / $core_width / $row_height) * $row_height}]
}
puts [format "core %.2f x %.2f um, %.2f%% of the free area in synthesized cells" $core_width $core_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
set margin_x [expr {$::env(DIE_MARGIN_SITES) * $site_width}]
set margin_y [expr {$::env(DIE_MARGIN_ROWS) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbIntProperty_create $block floorplan_cell_count $cell_count

# tracks on the cell grid, sites across and rows up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# sram rows along the long edges, pins facing the band between them:
# frame buffer north in R0, map banks south mirrored
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set macro_master [[ord::get_db] findMaster $::env(MACRO)]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
# each pair MACRO_PAIR_GAP apart, flush with the core's west and east edges
set pair_gap $::env(MACRO_PAIR_GAP)
set columns [list $core_lx [expr {$core_lx + $macro_width + $pair_gap}] \
                 [expr {$core_ux - 2 * $macro_width - $pair_gap}] [expr {$core_ux - $macro_width}]]
set rows [dict create \
    north [list [find_macros $::env(FB_PATTERN)] [expr {$core_uy - $macro_height}] R0] \
    south [list [find_macros $::env(MAP_PATTERN)] $core_ly MX]]
dict for {side row} $rows {
    lassign $row insts y orientation
    if {[llength $insts] != 4} {
        fail "expected four SRAMs in the $side row, found [llength $insts]"
    }
    foreach inst $insts x $columns {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
}
check_macros

# no rows under the srams or within their halo
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# the channels between the sram pairs carry the pin nets; keep the global
# placer out of them and leave them to repair buffers
set gap_lx [expr {$core_lx + 2 * $macro_width + $pair_gap}]
set gap_ux [expr {$core_ux - 2 * $macro_width - $pair_gap}]
set band_ly [expr {$core_ly + $macro_height}]
set band_uy [expr {$core_uy - $macro_height}]
foreach {ly uy} [list $core_ly $band_ly $band_uy $core_uy] {
    set channel [odb::dbBlockage_create $block [dbu $gap_lx] [dbu $ly] [dbu $gap_ux] [dbu $uy]]
    $channel setSoft
}

# room for a later revision beside the solver at the west end of the band
set reserve_area [expr {$::env(RESERVE_CELLS) * $cell_area / $cell_count / $utilization}]
set reserve_ly [expr {$band_ly + $::env(MACRO_HALO)}]
set reserve_uy [expr {$band_uy - $::env(MACRO_HALO)}]
set reserve_lx [expr {$core_lx + $::env(RESERVE_OFFSET)}]
set reserve_ux [expr {$reserve_lx + ceil($reserve_area / ($reserve_uy - $reserve_ly) / $site_width) * $site_width}]
set reserve [odb::dbBlockage_create $block [dbu $reserve_lx] [dbu $reserve_ly] [dbu $reserve_ux] [dbu $reserve_uy]]
$reserve setSoft
puts [format "reserve for %d cells: %.1f um2, x %.2f to %.2f" $::env(RESERVE_CELLS) $reserve_area $reserve_lx $reserve_ux]

# pins: the point input and clk in the north channel, the tile port in the
# south channel, everything else on the west edge beside the band
set die [$block getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set north {}
set south {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match pt_* $name] || $name in {clk rst_n}} {
        lappend north $name
    } elseif {[string match tile_* $name]} {
        lappend south $name
    } else {
        lappend west $name
    }
}
set inset 2.0
set pin_lx [expr {$gap_lx + $inset}]
set pin_ux [expr {$gap_ux - $inset}]
set centre [expr {($gap_lx + $gap_ux) / 2}]
set north [lsearch -all -inline -not -exact $north clk]
set_io_pin_constraint -pin_names clk -region top:[expr {$centre - 1}]-[expr {$centre + 1}]
set_io_pin_constraint -pin_names $north -region top:$pin_lx-$pin_ux
set_io_pin_constraint -pin_names $south -region bottom:$pin_lx-$pin_ux
set_io_pin_constraint -pin_names $west -region left:[expr {$band_ly + $inset}]-[expr {$band_uy - $inset}]
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
    -min_distance $::env(PIN_SPACING_TRACKS) -min_distance_in_tracks \
    -exclude top:0-$pin_lx -exclude top:$pin_ux-$die_ux \
    -exclude bottom:0-$pin_lx -exclude bottom:$pin_ux-$die_ux \
    -exclude left:0-[expr {$band_ly + $inset}] -exclude left:[expr {$band_uy - $inset}]-$die_uy \
    -exclude right:*

report_design_area
save_stage floorplan
