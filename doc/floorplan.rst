Mosaicker floorplan
===================

The block is long and narrow, with its long axis east-west. The eight
512x64 SRAMs stand in two rows along the long edges, and the logic fills the
band between them. The frame buffer (FB0 to FB3) forms the north row, its
pins facing south to the band. The map banks (MAP0 to MAP3) form the south
row, mirrored so that their pins face north. Each row is split into two
pairs with a channel in the middle, and the point input enters
through the north channel and the tile port through the south one. The west
end of the band holds the AXI4-Lite slave, the register file, the solver and
the offset output beside their pins on the west edge, and each fusion lane
sits near its bank.

Sizes
-----

The outline was fixed at RTL freeze from the measured cell area, and the
flow now takes the core height as a setting (CORE_HEIGHT) rather than from
the netlist, so that later netlists, the final revision's included, are
built in the same outline. Utilization is defined as the standard-cell area
over the core area less the SRAM area, with the cell area taken after scan
flops have been swapped in and tie cells split to one per load, less the
reset tie cells that the placement stage shares (below), and before any
buffering by the placement repairs. In the frozen outline the base's
netlist and spare cells fill 50.99% (run r24). The utilization script and
the floorplan check hold a frozen outline's figure to the target within
1.0 point (UTILIZATION_TOLERANCE), or to the figure of a pending row, and
the sizing step's window of one row below the target applies only while
CORE_HEIGHT is unset.

Every flop of the kit has a reset pin, so each of the base's 5,858 flops
without a reset has a tie-high cell on RESET_B. After global placement,
each such flop shares its cell with the nearest such flop within 20 um
(RESET_TIE_SPAN, flow/reset_ties.tcl), and 2,545 cells go (18,470.6 um2,
1.06 points). With a cell each the base filled 52.05% (run r22). Sharing
them at the floorplan instead made global placement diverge (run r23).
The final revision shares none (RESET_TIE_SPAN 0) and fills 54.23% (run
l11), within its 52.5 to 57.5% range.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - SRAM (RM_IHPSG13_1P_512x64_c2_bm_bist)
     - 784.48 x 191.34 um, 150,102 um2
   * - eight SRAMs
     - 1,200,819 um2
   * - synthesized cells with scan flops at freeze
     - 882,027 um2
   * - core width
     - 3,240.00 um (6,750 sites of 0.48 um)
   * - core height at 51%
     - (882,027 / 0.51 + 1,200,819) / 3,240 = 904.41 um, rounded up to
       240 rows of 3.78 um = 907.20 um
   * - core
     - 3,240.00 x 907.20 um
   * - die margin
     - 4.80 um (10 sites) east and west, 3.78 um (one row) north and south
   * - die
     - 3,249.60 x 914.76 um, 2,972,604 um2
   * - aspect ratio
     - 3,249.60 / 914.76 = 3.55

The plan's first sizes (0.6 mm2 of cells, a 737.10 um core, 4.40:1) came
from the 29,000-cell estimate. The first synthesis gave about 54,000 cells
with two fusion lanes, mostly in registration and the solver, and the
core grew to the height above.

The width is set by the four SRAMs of each row and the central channel, so
the aspect ratio follows from the area. A 4:1 die of the same area would
be about 3,450 um wide, which adds about 210 um to the map read wires that
run along the long axis. The block is therefore 3.55:1, which stands for
the requirement of a long, narrow outline of about 4:1.

Macro rows
----------

Four SRAMs take 3,137.92 um of each row, which leaves 102.08 um. The pairs
are placed flush with the west and east core edges, and the two SRAMs of a
pair stand 4.80 um (10 sites) apart (MACRO_PAIR_GAP). The rest, 92.48 um,
forms the central channel of both rows. The north channel must be at least
60 um and the south one at least 80 um wide.

The pairs abutted up to run r14. The sign-off DRC of that build (r14s) then
gave 8 NW.b1 and 804 M1.b markers, all on the two seams at x 789.28 and
2,460.32 um: each SRAM's NWell stands 0.78 um inside its east and west
edges, so abutted NWells were 1.56 um apart against the 1.80 um that NW.b1
asks between NWells of different nets, and Metal1 shapes 0.06 um inside the
edges stood 0.12 um apart against M1.b. Ten sites clear both rules; the
halo keeps rows out of the gap. The floorplan check holds each pair to the
gap.

.. list-table::
   :header-rows: 1

   * - instances
     - row
     - orientation
     - x of the lower left corner (core origin)
   * - FB0, FB1, FB2, FB3 (u_frame_buffer.u_sram_0..3.u_macro)
     - north, flush with the core's top edge
     - R0
     - 0, 789.28, 1,666.24, 2,455.52
   * - MAP0, MAP1, MAP2, MAP3 (u_map_store.u_bank_0..3.u_macro)
     - south, flush with the core's bottom edge
     - MX
     - 0, 789.28, 1,666.24, 2,455.52

The flow finds the SRAMs by master name and instance name pattern, and
places them in name order from west to east.

No row lies within 10 um of an SRAM, so the SRAM pins are reached across a
10 um keep-out. The band between the rows is 907.20 - 2 x 191.34 =
524.52 um tall, of which 504.52 um hold rows.

Blockages
---------

Soft placement blockages cover both channels, so that the global placer
leaves them to the pin nets and to repair buffers. A third soft blockage
keeps room for the final revision beside the solver. It spans the band's
rows and starts 150 um east of the west core edge, past the logic at the
west pins. It is sized for 4,300 cells, which is 8% of the corrected size
of about 54,000 cells, at the mean cell area of the synthesized netlist
and the target utilization. With 882,000 um2 in 61,577 netlist cells at the
floorplan (14.32 um2 each, tie cells included) that is 4,300 x 14.32 / 0.51
= 120,771 um2, or 239.5 um of the band's 504.52 um of rows (x from 154.80
to 394.32 um).
Removing the blockage gives the room back to the placer.

Pins
----

Pins lie on the die edge, at least two routing tracks apart on their layer:
0.96 um on Metal2 and Metal4, 0.84 um on Metal3.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
     - layers
     - span
   * - north
     - clk, rst_n, pt_valid, pt_ready, pt_data, pt_last
     - 69
     - Metal2, Metal4
     - north channel, 2 um clear of each SRAM
   * - south
     - tile_out_valid, tile_out_ready, tile_out_data, tile_out_last,
       tile_in_valid, tile_in_ready, tile_in_data, tile_in_last
     - 134
     - Metal2, Metal4
     - south channel, 2 um clear of each SRAM
   * - west
     - s_axi_*, gd_*, axi_clk, axi_rst_n, scan_in, scan_out, scan_en,
       test_mode
     - 224
     - Metal3
     - beside the band, 2 um clear of each SRAM row

clk stands at the centre of the north channel. The 88.48 um span of a
channel holds 92 slots on each of its two layers, so the south edge is
about three quarters full (134 of 184) and the north one 38% (69); the
west span holds about 417 (54% full).

Lane placement
--------------

Each fusion lane serves a pair of map banks and must sit beside them, so
that its bank select and read data select stay local. Left to itself, the
global placer put both lanes at the east end of the band (run r14, flow of
commit 3874163: lane 0's registers at a median x of 2,632 um, over bank 3).
During global placement, the output net of every lane register therefore
carries one extra load, a fixed buffer in a 10 um grid 400 um wide, centred
over the lane's two banks and 20 um inside the band above the map row
(LANE_ANCHOR_WIDTH, LANE_ANCHOR_PITCH). The anchors are removed right after
global placement, before any repair, so no netlist of the flow holds them.
Lane 0's registers then lie at a median x of 824 um and lane 1's at 2,295
um (run r14a; see the run record of r14).

Port registers
--------------

The port interface logic is placed by the global placer alone, as at
release 1.0. At that release the final revision's worst path ran from
tile_in_valid through the tile engine's acceptance count to
tile_in_ready_reg, with two weak cells on 184 and 190 um of wire (run
l07), and the fourth ECO round buffered them. Three ways of holding the
port registers at their pins were tried in run r20, and each left one
revision's placement far worse than without them (run record of r20).
An extra load on each register's output, as the lanes have, did not hold
the tile port's registers, and the base then missed setup by 1.5 ns after
repair. Fixing all 450 registers that the tile, point and guidance ports
reach first or that drive them last, in a grid at the mouth of their pins
during global placement, left the base's global placement short of its
routability target and 4.3 ns short of setup after repair. Fixing only the
34 handshake and count registers served the base (-0.215 ns after
placement, against -0.412 ns without) but left the final revision 5.0 ns
short. The tile port path is therefore left to the ECO rounds, and
scripts/port_distances.tcl reports the placed distance from each pin to
the registers it reaches first, or that drive it last.

Spare cells
-----------

Forty groups of spare cells stand on a regular grid over the logic band,
in two rows of 20, so that a late fix can be made in metal and vias alone.
Each group is centred in its cell of the grid, 162 um wide and half the
band's rows high, and lies in one placement row.

.. list-table::
   :header-rows: 1

   * - cells
     - count in a group
     - use
   * - sg13g2_inv_2
     - 2
     - inversion, and AND or OR with a NAND or NOR
   * - sg13g2_buf_2
     - 2
     - buffering and delay
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - two-input gates
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - AND-OR-invert and OR-AND-invert
   * - sg13g2_xor2_1
     - 1
     - comparison and parity
   * - sg13g2_mux2_1
     - 1
     - selection
   * - sg13g2_sdfrbpq_1
     - 1, in every other group
     - a register, already on a scan chain and the clock tree
   * - sg13g2_tielo
     - 3
     - ties the inputs, at most eight each
   * - sg13g2_tiehi
     - 1, beside the flop
     - ties the flop's reset inactive

A group is 35.52 um long, or 54.24 um with its flop. The 40 groups take
6,785.9 um2 (20 x 134.27 and 20 x 205.03 um2), which counts in the
utilization figure.

The groups' centres lie 162 um apart along the band and 253.26 um apart
across it, so no band point is farther than 150.3 um from a group's
centre: the band's 504.52 um of rows cannot be split exactly in four on
the 3.78 um row grid, and the farthest points are on the band's west and
east ends midway between the rows. The check allows 150.5 um. Two rows of
19 groups would leave points 152.6 um away and three rows of 13 (39
groups) 150.8 um, so 40 is the fewest on a regular grid. The channels
between the SRAM pairs are outside the band: the placer is kept out of
them, and their points lie up to 336.8 um from a group.

The cells are placed after global placement from the committed list
flow/spare_cells.txt (make spare-list writes it from the base's grid
stage), by flow/spares.tcl in both revisions, so the final revision carries
the same cells in the same places. Their instance and net names start with
spare_ and their group (spare_g00 to spare_g39). The combinational cells
and the ties are fixed and dont_touch, their outputs are open, and each
input is tied low to a tie cell of its group. The flops are fixed but free
of dont_touch, which the clock tree builder refuses on a sink (ODB-0370).
Each is clocked from clk and so is an ordinary sink of the tree, takes
scan_en, and is stitched into a chain like every other flop, with its
output net named spare_gNN_sdfrbpq_0_q. Its data input is tied low and its
reset high.

The spare flops are the only sinks of clk behind no clock gate, so the
tree builder gives them a subtree of their own, whose four leaf nets each
reach five flops along one spare row, about 1,300 um of wire. A closing
stage on the routed database (flow/eco_spare_clock.tcl, after the last ECO
round) puts a clock buffer against each spare flop whose clock pin is
slower than 0.16 ns at the slow corner, and mends hold behind it; before
it, sign-off read 210 ps at the typical corner on spare_g10_sdfrbpq_0/CLK
against the 150 ps limit (run record of r20 and l09). The ECO rounds leave
some spare flops PLACED rather than FIRM, at their listed places, so the
finishing stage holds every spare to the list and fixes it again.

A metal-only change disconnects the chosen cells' inputs from their tie
nets, joins them and the open output to the nets of the fix in metal and
vias, and routes the touched nets incrementally. A spare flop takes its new
data on D, and its clock, scan enable and chain position stay as built.

Power grid
----------

VDD and VSS run on Metal1 rails (0.44 um) along the rows. TopMetal1 straps,
2.2 um wide at a 75.6 um pitch and running north to south over the whole
die, feed the rails through via stacks and are the block's supply pins.
TopMetal2 is left to the chip. Signals are routed on Metal2 to Metal5, with
Metal1 used for pin access.

The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4. VDD!
reaches only 38.8 um in from the pin edge, so each row has its own Metal5
grid: one VDD/VSS pair of 4 um straps 4 um in from the pin edge, over the
VDD! band, and five more pairs at a 32 um pitch from 50 um in, over the
array, where VDD meets VDDARRAY!. The pin edge is at the bottom of a north
SRAM and at the top of a south one. VDD!, VDDARRAY! and VSS! are joined to
VDD and VSS by explicit global connections. The static drop on each rail
must stay within 3% of the supply.

Clock tree
----------

clk enters at the centre of the north channel. Each unit has one clock gate
in the RTL, but the registers of most units spread over much of the band,
so placement copies each gate once for every 400 um of its registers' x
range (at least 32 registers a copy) and places each copy at the centre of
its own registers. The tree is then built from the port buffer with
clusters of at most eight sinks, since the cells' fanout limit of 8 binds
clock nets too, and buffers at most 200 um apart.

The SRAM clock pins are taken off clk while the tree is built. Each SRAM is
then hung on the ungated part of the tree through its own buffer chain,
from the tap whose arrival clocks the pin about 0.5 ns ahead of the mean
arrival at the registers at the slow corner. The lead gives the read data
capture more time and covers most of the SRAM input hold, and hold
buffers cover the rest.

axi_clk has its own small tree at the west end. Because paths between the
two clocks are timed as synchronous, its root is delayed with delay cells
and buffers until its mean arrival matches that of clk.

Scan chains
-----------

Every flop is a scan flop, swapped in before the power grid is built. The
eight chains are stitched after global placement. The clk flops are sorted
by x and split into seven chains of equal length, and each chain runs
through its range in 20 um columns, up one column and down the next. Chain
7 holds the axi_clk flops. The scan_in and scan_out pins are on the west
edge, and each has its own buffer. No chain ends on the first stage of a
reset synchronizer, whose output would leave the block unsynchronized in
shift mode. The clock gates pass the clock while scan_en is high.
