# Tongariro-MOS lidar terrain mosaicker

`mosaicker` is the terrain mosaicker of a lander hazard-detection processor.
It takes the 1,024-point frames of a 32x32 Geiger-mode flash lidar at 8 kHz,
registers each frame against a 64x64-cell local terrain map by up to eight
Gauss-Newton iterations of a three-axis offset, sends the offset to guidance,
and fuses the frame into the map. The map is four 512x64 SRAM banks that
exchange 32x32-cell tiles with the map memory controller; a ping-pong frame
buffer of four more SRAMs holds the incoming points. The block is one flat
design in IHP SG13G2 at 115 MHz, with AXI4-Lite configuration on a clock of
half that rate.

![Routed layout](runs/layout_routed.png)

The picture is the routed GDS of run r20 (the same GDS as the release run r21), with spare cells (frame-buffer
SRAMs along the north edge, map banks mirrored along the south edge, logic
band between them, the central channels carrying the point and tile
ports); the final revision's is runs/layout_routed_lm.png (run l09).
Release 1.0's pictures (r18, l07) are in its commit, 159324c.

## Status

Release 1.1 is declared, at commit 508197c. One `make -j2 signoff
SIGNOFF_ARGS=--release` in a clean clone of that commit, beside the locked
limits, with an empty HOME and an empty build folder (runs r21 and l10,
record runs/r21_l10_release_1_1.rst), built both revisions from synthesis
to GDS and hand-off views and ended SIGNOFF PASS on both configurations:
r21rel on signoff/mosaicker.toml (30 checks passed, the record check 16 of
16 among them) and l10rel on signoff/mosaicker_lm.toml (31 passed, frozen
4 of 4 and goals among them), and the project's own scripts passed on
both builds, each fault run failing as it should. It took 5 h 29 min
(release 1.0's took 4 h 48 min), and make exited with status 0.
Every database, netlist, SPEF, GDS and view that it wrote equals, file by
file, the closing builds r20 and l09 (scripts/compare_builds.sh: 81
files the same), on which `signoff run --record` in full, the kit's extra
DRC rules included, ended SIGNOFF PASS: r20s (base, 29 passed, DRC 3 of 3
in 6,094 s) and l09s (final revision, 30 passed, frozen 4 of 4 and DRC 3
of 3 in 6,002 s), on commit afa1216, whose flow and checks 508197c
carries unchanged. The release runs' DRC leaves out the kit's extra rules,
as the command does for a release of over 10,000 cells. The figures in
the table below come from r20s and l09s and are the same in r21rel and
l10rel.

What release 1.1 adds to release 1.0 (run record of r20 and l09):
- Spare cells for metal-only changes: 40 groups, 640 cells, 6,785.9 um2
  (floorplan, section Spare cells; list in flow/spare_cells.txt), placed
  after global placement by one script from one list in both revisions,
  fixed in place, their inputs on tie cells of their group, their 20 scan
  flops on clk and scan_en and in the chains. Every point of the logic
  band lies within 150.3 um of a group. The spare check passes on both
  revisions, and the final revision's spares equal the base's cell for
  cell; each of its fault runs fails as it should.
- Both revisions closed again through the whole flow with the spares:
  three ECO rounds for the base and four for the final revision, then a
  closing ECO stage (spare_clock, flow/eco_spare_clock.tcl) that buffers
  the clock of each spare flop over 0.16 ns at the slow corner (12 and 4
  flops), since the spare flops' own clock subtree had leaf nets of about
  1,300 um and failed sign-off's clocks check at the typical corner
  (210 ps against 150).
- The finishing stage holds every spare to its list, fixes it again (the
  ECO rounds had left some spare flops PLACED) and stops on a spare that
  moved or changed master.
- The first routed base with spares passed structure, equiv, rtl, gatesim
  and crossings with no sign-off entry for the spares, and a metal-only
  rehearsal on a scratch copy of it (scripts/spare_rehearsal.tcl)
  rerouted 4 nets with no cell added, moved or resized, the frozen check
  (base_layers, pins, outline) passing.
- The bench has two new tests (tag table, offset writes at the frame
  start), which catch the final revision's tag_y survivor (run record of
  b02).

What stays open at release 1.1 (no item of the specification:
signoff/pending is empty):
- Not met: the spare-cell job's fix of the tile port path at its cause.
  Three ways of holding the port registers at their pins were tried at
  placement (trials r20a to r20c, run record of r20 and l09) and dropped,
  since each left one revision far worse. The final revision's fourth ECO
  round again buffers the same two stages of tile_in_valid to
  tile_in_ready_reg as at 1.0.
- The mutant checks pass with the survivors of 1.0 but for the final
  revision's tag_y write: the four that add SRAM enables, reads or output
  row clocks are caught only by the SRAM activity run, since the sign-off
  bench may not reach inside the block, and the three control survivors
  change no port under any input that the specification allows (run
  record of b02).
- Hold margin: the worst hold, +0.018 ns (base) and +0.024 ns (final
  revision) in shift mode at the fast corner on axi_rst_n into the AXI
  reset synchronizer, is under the flow's 0.03 ns margin, because the ECO
  rounds' hold step takes shift mode as the functional SDC with test_mode
  at 1, which waives hold from the reset inputs, while sign-off's shift
  SDC times them (run record of r21 and l10).
- Weaknesses: the tree stage gives the spare flops a subtree of long
  leaves, and the rounds' clock split puts a buffer at the centroid of a
  leaf's slow sinks; the spare clock buffers stand 3.8 to 99.8 um from
  their flops, since the rows around the groups are full; the first ECO
  round is not incremental; should a round's locked legalization fail,
  its fallback moves every cell (no round of r20 or l09 needed it); the
  ECO rounds' sizing reads the nets it touches on the placement estimate;
  the flow's final report counts as violations the fanout lines it cannot
  parse (sign-off's electrical check passes both revisions).

Release 1.0 stays buildable from its commit: check out 159324c (tag
release-1.0 where the clone carries it) in a clone beside the locked
limits and run `make -j2 signoff SIGNOFF_ARGS=--release`, as r19 and l08
did (run record runs/r19_l08_clean_clone_release.rst: 4 h 48 min, every
file equal to r18's and l07's).

Utilization: the base fills 51.83% of the outline that was sized to 51%
at RTL freeze, within the 1.0 point that the utilization script allows in
a frozen outline, and the final revision 53.64%, within 52.5 to 57.5%.
Release 1.0's 51.44% and 53.25% rose by the spare area. The outline is
locked (die area goal 2,972,605 um2). The 5,846 tie cells on the scan
flops' reset pins (the kit has no flop without a reset) count in the
figure (decision recorded in the run record of r19 and l08).

RTL freeze is declared (specification, section RTL freeze), so an RTL
change needs a reason from a report, a review or a failing test. The
outline is die 3,249.60 x 914.76 um (2,972,604 um2), core 3,240.00 x 907.20
um, aspect 3.55, and the locked limits hold it as a goal.

| target (specification) | base: measured | final revision: measured | run |
| --- | --- | --- | --- |
| core clock 115 MHz (8.695 ns), setup met at the slow corner, both modes | func +0.019 ns (met); shift +11.490 ns | func +0.094 ns (met); shift +12.023 ns | r20s, l09s (afa1216); the same in r21rel and l10rel (508197c) |
| setup at typical and fast | +1.879, +2.871 ns | +1.934, +2.944 ns | r20s, l09s |
| hold met at every corner, both modes | met at all six, worst +0.018 ns (shift, fast; +0.032 ns func, fast) | met at all six, worst +0.024 ns (shift, fast; +0.030 ns func, fast) | r20s, l09s |
| frozen outline and pins (final revision) | | frozen check passes (4 of 4) | l09s, l10rel |
| AXI4-Lite 57.5 MHz, scan shift 25 MHz | timed in func and shift; met | met | r20s, l09s |
| port budgets (points 3.5 ns, tile port 3.9 ns, guidance 4.7 ns, AXI4-Lite 8.7 ns) | every group within its share in the slow Liberty view | same; the view has no uncertainty or derates (integration notes) | r20, l09 views (integration notes, section Port budgets against the Liberty view) |
| slew, capacitance and fanout limits | electrical check passes | electrical check passes | r20s, l09s |
| clock pin slew at most 150 ps at typical; clocks | clocks check passes (16 of 16; 103.4 ps) | clocks check passes (16 of 16; 88.4 ps) | r20s, l09s |
| static IR drop 3% per rail | 0.092% VDD, 0.085% VSS; power passes (69.2 mW) | 0.070% VDD, 0.087% VSS; power passes (73.4 mW) | r20s, l09s |
| DRC, LVS, antennas | DRC (3 of 3 with the kit's extra rules), LVS and antennas pass | DRC (3 of 3 with the extra rules), LVS and antennas pass | r20s, l09s |
| starting utilization 51%; about 55% for the final revision | 51.83%, within 1.0 point in the frozen outline (above) | 53.64%, within 52.5 to 57.5% | r21, l10, utilization script (508197c) |
| outline long and narrow, about 4:1 | die 3,249.60 x 914.76 um, 3.55:1 | same outline | r20 |
| about 29,000 cells (58,000 ceiling, 1.5 times that in the netlist) | 81,311 cells after routing; size passes (57,495 logic cells) | 82,636; size passes (59,061) | r20, l09 flow reports; r20s, l09s |
| SRAM clock pins about 0.5 ns ahead of the registers around them | 8 of 8 within 0.3 to 0.7 ns (0.470 to 0.609) | 8 of 8 (0.369 to 0.595) | r21, l10 clock report |
| eight scan chains, one clock each | 8 of 8 shift through on the layout netlist, spare flops included (1,712 cycles); the broken-chain run fails as it should | 8 of 8 on l10's own layout netlist (1,784 cycles); the broken-chain run fails as it should | r21, l10 scan shift |
| no control output unknown after reset | pass (RTL), and its two fault runs fail as they should | pass (its own copy of the bench) | four-state, r21 and l10 |
| frame time at most 14,375 cycles (8 kHz) | 13,209 cycles | 14,179 cycles; goals pass (3 of 3) | bench, l09s |
| testbench, gate-level runs, equivalence | bench, gatesim, equiv and rtl pass | bench, gatesim, equiv and rtl pass | r20s, l09s |
| mutants 85% caught, 70% in control logic | mutants check passes (26 of 30, 17 of 20) | passes (26 of 30, 18 of 20) | r20s, l09s |
| coverage 90% of lines and branches | passes | passes | r20s, l09s |
| spare cells for metal-only changes | 640 in 40 groups, every band point within 150.3 um; spare check passes, its fault run fails | the base's spares cell for cell; spare check and comparison pass, fault runs fail | r21, l10 spare check |

In r09 the lock check had no locked limits beside the clone and compared
nothing (not applicable); signoff/mosaicker.limits.toml equals the locked
file, with the outline goal, and `signoff run --only lock` passes.

The block is flat, so the timing of a hierarchy across levels does not
apply and no script of the project measures it.

## Building and testing

The tools are those installed on the build machine: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
IHP SG13G2 kit under `$PDK_ROOT` and its OpenROAD platform under
`$FLOW_HOME`, Python 3, and the `signoff` command, which is the project's
sign-off and is required.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the model's self-check, sign-off of lock, design, bench, coverage and mutants, the four-state reset run and the SRAM activity run, each with its failing demonstration, the flow through placement, early sign-off of the placed database, the floorplan and scan chain check with its broken-floorplan demonstration, and the spare checks on both revisions' placed databases with their failing demonstrations |
| `make signoff` | both revisions from a clean checkout to GDS and hand-off views (`make -j2 signoff` builds the final revision beside the base once the base's grid exists), then `signoff run` in full on signoff/mosaicker.toml and signoff/mosaicker_lm.toml side by side, and the project's own scripts on each build (utilization, clock report with the worst paths between clk and axi_clk, four-state, scan shift, SRAM activity, spare check and the comparison of the two revisions' spares), each with its failing demonstration |
| `make signoff SIGNOFF_ARGS=--release` | the same with `signoff run --release` (record check against runs/signoff.csv; DRC without the kit's extra rules): the release runs of r19 and l08 (1.0) and r21 and l10 (1.1) |
| `scripts/compare_builds.sh A B` | compares two build folders file by file (stage databases, netlists, SPEF without its date, GDS by strmcmp, views) |
| `make signoff SIGNOFF_ARGS=--record` | the same, writing the run's figures to runs/signoff.csv for the record check (commit the file) |
| `make place`, `cts`, `grt`, `route`, `eco`, `eco2`, `eco3`, `spare-clock`, `finish`, `gds`, `views` | the flow up to one stage into `build/mosaicker/`: three ECO rounds for the base, then the spare flops' clock buffers on the last round (stage spare_clock, flow/eco_spare_clock.tcl), which the finishing stage reads (FINAL_FROM) |
| `make lm-source` | the final revision's sources in `build/mosaicker_lm/src/`: the tracked files with the patches in eco/ applied |
| `make lm-place`, `lm-cts` and the other stages | the final revision's flow into `build/mosaicker_lm/`, starting from the base's pdn stage, with the final revision's own global-route adjustments (LM_LAYER_ADJUSTMENTS) and a fourth ECO round (`lm-eco4`, flow/eco_drive.tcl), on which its spare_clock stage runs (LAST_ECO) |
| `make lm-check-frozen` | the final revision's floorplan against the base's, with its failing demonstration in `lm-check-frozen-fault` |
| `make check-spares` | the spare cells of the base's final database (SPARE_STAGE=place for the placed one) against flow/spare_cells.txt, their connections and their reach over the band, with its failing demonstration in `check-spares-fault` (a group removed) |
| `make lm-check-spares` | the same on the final revision's build, and its spares compared cell for cell with the base's, with its failing demonstration in `lm-check-spares-fault` (a group moved) |
| `make spare-list` | rewrites flow/spare_cells.txt from the base's grid stage (scripts/spare_list.tcl) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's own checks |

The hand-off views are in `build/mosaicker/final/` (database, DEF, GDS,
netlists with and without supplies, SPEF at nominal, slow and fast
capacitance) and `build/mosaicker/handoff/` (abstract LEF, Liberty at the
slow, typical and fast corners, and the SDC of the functional and shift
modes). The views' Liberty and SDC put no driving cell on clk and
axi_clk, so the chip's own clock drivers are not counted twice. The
command `signoff` is required: it is the project's sign-off, and no
project file repeats its checks.

Each flow stage saves its database and reruns only when the content of
its inputs or settings changes. `THREADS` (default 4) pins the thread
count.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | the SystemVerilog RTL, one module per file |
| model/ | the bit-exact reference model and the generator of the test cases |
| tb/ | the self-checking top-level testbench and the map controller model |
| tests/cases/ | generated stimulus and expected outputs, one folder per run |
| constraints/ | func.sdc and shift.sdc |
| flow/ | synthesis, floorplan, power grid, placement, clock tree, routing, ECO and finishing scripts and their settings |
| scripts/ | the floorplan and scan chain check, the spare check and its list generator, the utilization and clock scripts, the port distance report, the four-state, scan shift and SRAM activity simulations, the layout picture, the comparison of two builds, the metal-only rehearsal |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, floorplan, integration notes, verification plan, design review |
| runs/ | the table of runs and the records of the runs that decided something |
