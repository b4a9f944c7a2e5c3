Runs r15 and l03: both revisions rebuilt with the SRAM pairs apart
=================================================================

Run r15 (base) and run l03 (final revision) are one ``make -j2 signoff
SIGNOFF_ARGS=--record`` on commit 8ff78d4, from synthesis to GDS, views,
sign-off and the project's scripts, in this checkout on the build machine.
The final revision started from r15's grid database, as the flow has it.
Sign-off of each is r15s and l03s. The run took three classes of r14s's
misses, each at its cause, into one rebuild.

DRC: the SRAM pairs abutted
---------------------------

The deck runs of r14s that had ended held 8 NW.b1 and 804 M1.b markers.
Every marker lies on one of the two seams where the SRAMs of a pair
abutted, in both rows::

    NW.b1 polygon: (786.84,765.08;786.84,910.98;788.5,910.98;788.5,765.08)
    NW.b1 polygon: (790.06,765.08;790.06,910.98;791.72,910.98;791.72,765.08)
    NW.b1 polygon: (2457.88,3.78;2457.88,149.68;2459.54,149.68;2459.54,3.78)
    M1.b edge-pair: (2460.38,797.245;2460.38,797.455)|(2460.26,797.455;2460.26,797.245)

    M1.b markers by x: 402 at x 2,460.4 um, 402 at x 789.3 um

The seams are at x 789.28 and 2,460.32 um. Each SRAM's NWell stands 0.78 um
inside its edge, so abutted NWells were 1.56 um apart, and the deck's NW.b1
asks 1.80 um of PWell between NWells of different nets. Metal1 shapes 0.06
um inside the edges stood 0.12 um apart, under M1.b. The record of r14
had taken the ECO's late fillers as the likely cause; the marker places
rule that out, and the ECO's filler order was left as it is (run r09's
sign-off DRC passed with it).

Fix: the SRAMs of each pair stand MACRO_PAIR_GAP = 4.80 um (10 sites)
apart, which narrows the central channel from 102.08 to 92.48 um (at least
60 and 80 um are wanted). The floorplan check now holds each pair to the
gap, and its broken floorplan fails the new item (``FAIL north row pairs
4.80 and 47.28 um apart, 4.80 um wanted``). The outline, rows and pins are
otherwise as before; the final revision takes the new floorplan from the
base's grid database.

SRAM clock lead: a tap too late for frame buffer 3
--------------------------------------------------

The clock report of r14 failed u_frame_buffer.u_sram_3 at 0.242 ns ahead of
its registers (0.3 to 0.7 ns wanted). The same measure on r14's tree
database, with the placement estimate, gave 0.243 ns: the tree stage had
already missed it, and routing moved it by 1 ps. The tree stage's second
round only looks for taps within 200 um of the chain's first buffer, and
every tap there was too late; its chain hung on a leaf net
(clknet_leaf_9_clk_buffered7660).

Fix: chains still more than half of SRAM_LEAD_TOLERANCE off their lead
after that round are rebuilt from any tap, with the chain's delay per um
as measured, and corrected once more. On r14's placed database (a trial
run of the tree stage in a scratch build) frame buffer 3 then read 0.512
ns. In r15 the tree stage rebuilt two chains (FB0 at -0.115 ns off and FB1
at +0.227 ns off), and the eight leads at the placement estimate were
0.451 to 0.612 ns; in l03 it rebuilt FB1 and FB3, and the leads were 0.420
to 0.622 ns. On the extracted final layouts the clock report (slow corner)
passes all eight SRAMs in both revisions:

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock leads over their registers, ns
     - clk mean arrival, ns
   * - r14
     - 0.242 (FB3, FAIL) and 0.426 to 0.653
     - 2.592
   * - r15
     - 0.547 to 0.693
     - 2.668
   * - l03
     - 0.367 to 0.632
     - 2.313

The worst paths between the clocks at the slow corner were clk to axi_clk
setup +2.822 ns and hold +0.451 ns, axi_clk to clk setup +0.307 ns and
hold +0.365 ns in r15 (l03: +3.529, +0.438, +0.202, +0.688 ns).

Capacitance: no margin in the ECO's electrical repair
-----------------------------------------------------

r14s failed one pin, g_fusion_lane[0].u_fusion_lane.map_read_data[86]_reg/Q,
at 301.6 fF against 300 fF, after the second ECO round had repaired the
electrical rules on its own extraction with no margin and rerouted 204
nets. The ECO rounds now repair with a 10% capacitance and slew margin
(ECO_ELECTRICAL_MARGIN). In r15's first round that repair found 16 slew, 4
fanout and 33 capacitance violations and inserted 41 buffers in 49 nets.

Stage figures
-------------

Slow corner, setup and hold as each stage's report gives them:

.. list-table::
   :header-rows: 1

   * - stage
     - r14 (base, flow of f667c54)
     - r15 (base)
     - l02 (final revision)
     - l03 (final revision)
   * - placement, setup
     - -0.090 ns, TNS -1.61
     - -0.093 ns, TNS -0.89
     - -0.183 ns, TNS -3.48
     - -0.634 ns, TNS -8.30 (a run of 28 rebuffer cells on tile_in_valid, removed in the tree stage)
   * - clock tree, setup
     - -0.126 ns, TNS -0.63
     - -0.056 ns, TNS -0.14
     - +0.036 ns
     - +0.022 ns
   * - global route, setup; overflow
     - -0.038 ns; 0
     - +0.018 ns; 0
     - +0.090 ns; 0
     - -0.102 ns; 0
   * - detailed route
     - 3,098 s, 0 markers
     - 3,923 s, 0 markers
     - 4,871 s
     - 4,514 s (7 threads)
   * - routed, extracted
     - -0.701 ns
     - -1.420 ns
     - -1.046 ns
     - -1.312 ns
   * - first ECO round: setup repair, then its reroute extracted
     - -0.228 ns after the round
     - -0.157 ns, then -0.133 ns (4,339 s)
     - -0.233 ns after the round
     - +0.004 ns, then -0.795 ns (2,767 s)
   * - second ECO round: setup repair
     - +0.008 ns
     - -0.135 ns (168 nets rerouted)
     - 
     - -0.297 ns (180 nets rerouted)
   * - flow's final report
     - -0.031 ns
     - -0.099 ns, TNS -0.20; 1 capacitance and 1 fanout pin over
     - -0.127 ns
     - -0.445 ns, TNS -1.11

The first ECO round of l03 had setup at +0.004 ns on its estimates, and its
own reroute took the final revision's worst path back to -0.795 ns
(g_fusion_lane[1].u_fusion_lane.base_elevation_4[9]_reg/D); the second
round's sizing stopped at -0.297 ns on the same endpoint.

Setup: weak cells on long wires
-------------------------------

Both revisions now miss setup on paths whose delay sits in a few stages
where a cell with no larger size drives a long wire. The base's worst
path in sign-off (r15s) ends::

    Fanout  Cap(fF)  Slew   Delay   Time    Description
    1       126.98   1.628  1.2854  10.2422 _144107_/Y (sg13g2_xnor2_1)
                     1.629  0.0391  10.2813 u_solver.u_multiplier.high_product[26]_reg/D
                                    -0.0993 slack (VIOLATED)

and the final revision's worst path at its first ECO round's extraction::

    4   0.224 pF  slew 1.448  1.141 ns  _146612_/Y (sg13g2_nor2_2)
    1   0.099 pF  slew 1.769  1.508 ns  _173876_/Y (sg13g2_nand4_1)
    1   0.105 pF  slew 1.575  1.251 ns  _173919_/Y (sg13g2_o21ai_1)
                                        g_fusion_lane[1].u_fusion_lane.base_elevation_4[9]_reg/D
                                        -0.795 slack (VIOLATED)

The kit has no larger xnor2, nand4 or o21ai, so the ECO's sizing and pin
swaps (its only setup moves, since buffering in r10 strung 45 buffers on
one path) cannot mend them: what they need is a buffer that takes the
long wire from the weak cell, or the cell placed beside its load.

A trial third ECO round, from the final revision's second round (in a
scratch build, not in the flow), was written to
buffer every driver on a failing path whose slow-corner output slew is over
0.6 ns, beside the driver, and then size again. It never reached that step:
OpenROAD stopped with signal 11 in the round's first setup repair, twice,
first in a pin swap and then, with pin
swaps left out, in a resize::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# odb::dbITerm::disconnect()
     4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*)

     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)

The same script's rounds from route and from eco ran through, so the
database that a second ECO round saves is what the repair cannot take; the
base's database was not tried. The buffering belongs earlier, where such nets
are made: the next attempt gives the flow a tighter transition limit for
data nets than the kit's, so that electrical repair after placement, the
tree and global routing buffers these wires, and adds the path-net step to
the first ECO round, which runs.

Capacitance
-----------

The 10% margin did not hold: r15s fails one pin at the slow and typical
corners, g_fusion_lane[1].u_fusion_lane.map_read_data[54]_reg/Q at 354.1 fF
(slow) and 318.1 fF (typical) against 300 fF, which the flow's final report
also gives (0.35 pF). The ECO rounds repair electrical rules before their
reroute, and the reroute of the changed nets (168 in the second round) is
not checked again; a lane's read data register drives its select logic
along the band, so a detour there lands over the limit. The flow's final
report also gives u_registration.factor_left[30]_reg/Q at a fanout of 11
against 8, which sign-off's electrical check does not list. The same
tighter limits before routing, and an electrical check of the rerouted
nets inside the round, are the next attempt.

Sign-off
--------

r15s: SIGNOFF FAIL, 27 checks passed; slack and electrical fail (above).
DRC passes (3 of 3, 6,616 s), with LVS, antennas, IR drop (0.08% on each
rail) and the rest. l03s: SIGNOFF FAIL, 28 passed; slack fails (above),
and equivalence, where the proof left the next states of 2 of 6,098
registers undecided (u_solver.u_multiplier.low_product[32]_reg and
[33]_reg); DRC passes (6,732 s). The project's scripts run by hand on the
same builds: base utilization fails at 51.44%, base and final revision
scan shift pass with their failing demonstrations, and the clock report
passes all SRAMs in both.

Rerunning a script target with the Makefile of 8ff78d4 rebuilt each
revision's tree stage, since the run had started on a Makefile without
SRAM_LEAD_TOLERANCE among the tree's settings; the rebuilt databases were
equal in content, so global routing did not rerun.
