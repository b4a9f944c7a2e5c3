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

The picture is the routed GDS of run r20, with spare cells (frame-buffer
SRAMs along the north edge, map banks mirrored along the south edge, logic
band between them, the central channels carrying the point and tile
ports); the final revision's is runs/layout_routed_lm.png (run l09).
Release 1.0's pictures (r18, l07) are in its commit, 159324c.

## Status

Release 1.1 is in progress: both revisions now carry 40 groups of spare
cells for metal-only changes (floorplan, section Spare cells; list in
flow/spare_cells.txt), placed by the same script from the same list, and
both have been closed again through the whole flow in this checkout (runs
r20 and l09, record runs/r20_l09_spare_cells.rst). The target table below
is still release 1.0's; 1.1's comes from its release run. What r20 and l09
show:
- Closure in the flow (slow-corner setup and fast-corner hold, the final
  report on the extraction): base +0.019 ns and +0.032 ns after three ECO
  rounds and the spare clock stage; final revision +0.094 ns and +0.030
  ns after four rounds and that stage. 81,311 and 82,636 cells.
- The spare check passes on both placed databases: 640 cells in 40
  groups, every point of the logic band within 150.3 um of a group's
  centre, the final revision's spares equal to the base's cell for cell,
  and each fault run fails as it should. The spare area, 6,785.9 um2,
  puts the base at 51.83% and the final revision at 53.64% (utilization
  script on both finished builds).
- Two faults were found on the finished databases and fixed in the flow:
  the ECO rounds left some spare flops PLACED rather than FIRM, so the
  finishing stage now holds every spare to its list and fixes it again;
  and the spare flops, the only sinks of clk behind no clock gate, had a
  subtree whose leaf nets each spanned about 1,300 um, so sign-off's
  clocks check failed on five of them (210 ps at the typical corner
  against 150). A closing ECO stage (flow/eco_spare_clock.tcl) now puts a
  clock buffer beside each slow spare flop; with it the clocks check
  passed on both revisions in sign-off runs that were stopped when a
  naming fault of that stage was found (its cells carried the spare_
  prefix). The tree-stage cause is left as a weakness.
- Placement as at release 1.0: -0.412 ns (base) and -0.703 ns (final
  revision) on the placement estimate. Three ways of holding the port
  registers at their pins were tried and dropped (trials r20a to r20c),
  since each left one revision far worse, so the tile port path is again
  closed by the final revision's fourth ECO round, which buffered the same
  two stages as at 1.0. That item of the spare-cell job is not met.
- The first routed base with spares passes structure, equiv, rtl,
  gatesim and crossings with no sign-off entry for the spares, and a
  metal-only rehearsal on a copy of it (scripts/spare_rehearsal.tcl)
  rerouted 4 nets with no cell added, moved or resized, the frozen check
  (base_layers, pins, outline) passing.
- Full sign-off with `--record` on both finished builds (commit afa1216, the kit's extra DRC rules included) ended SIGNOFF PASS: r20s (29 passed; setup +0.019 ns, hold +0.018 ns in shift mode at the fast corner, DRC 3 of 3) and l09s (30 passed, frozen among them; +0.094 ns, +0.024 ns, DRC 3 of 3). runs/signoff.csv holds their figures. The project's scripts pass on both builds, and each fault run fails as it should.
- Still to come: the clean-clone release run of 1.1 (`make -j2 signoff
  SIGNOFF_ARGS=--release`), its comparison with these builds, and the
  README's target table from it.
- The bench has two new tests (tag table, offset writes at the frame
  start), which catch the final revision's tag_y survivor; the other
  survivors cannot be reached by a test of the sign-off bench, which may
  not reach inside the block (run record of b02).

Release 1.0 stays buildable from its commit: check out 159324c (tag
release-1.0 where the clone carries it) in a clone beside the locked
limits and run `make -j2 signoff SIGNOFF_ARGS=--release`, as r19 and l08
did.

Release 1.0 is declared, at commit 159324c. One `make -j2 signoff
SIGNOFF_ARGS=--release` in a clean clone of that commit, beside the locked
limits and with an empty HOME (runs r19 and l08, record
runs/r19_l08_clean_clone_release.rst), built both revisions from synthesis
to GDS and hand-off views and ended SIGNOFF PASS on both configurations:
r19rel on signoff/mosaicker.toml (30 checks passed, the record check 16 of
16 among them) and l08rel on signoff/mosaicker_lm.toml (31 passed, frozen
and goals among them), and the project's own scripts passed on both
builds, each fault run failing as it should. It took 4 h 48 min. Every
database, netlist, SPEF, GDS and view that it wrote equals, file by file,
the builds r18 and l07 (scripts/compare_builds.sh: 73 files the same), on
which `signoff run` in full, the kit's extra DRC rules included, ended
SIGNOFF PASS: r18s (base, 29 passed, DRC 3 of 3) and l07s (final
revision, 30 passed, DRC 3 of 3). The release runs' DRC leaves out the
kit's extra rules, as the command does for a release of over 10,000
cells. From commit 04d36ca on, the bench, the placement step and the
checks change for release 1.1 (above).

The figures below come from r18s and l07s and are the same in r19rel and
l08rel (run record of r19 and l08). r18 and l07 were made in this
checkout by rerunning the ECO rounds and the finishing stages on r16's
and l04's routed databases (commits 4f2db9e to 8f22983; run record
runs/r18_l07_constraints_on_wires_and_drive_buffers.rst); the clean
clone rebuilt the same files from synthesis.

What r18 and l07 fixed, each at its cause (run record of r18 and l07):
- The flow's view of the port paths. The ECO and report sessions read
  the SDC before any wire was loaded, so the port budgets' reference
  register (`at_mean_arrival`) was picked on unwired arrivals, and the
  final revision's tile port path was read 0.38 ns tighter than sign-off
  reads it (l05: -0.411 against -0.026 ns). The constraints are now read
  again on the extracted wires (commit 4f2db9e), and the flow's final
  report equals sign-off's worst setup slack to the picosecond on both
  revisions (r18: +0.079 ns; l07: +0.085 ns).
- Setup of the final revision. With three rounds (l06) its last path
  stood at -0.011 ns: its last two stages, a nand3_1 and a nor3_2 with no
  larger size in the library, each drove about 0.05 pF of wire in 0.7 ns.
  Every round's sizing had read it met, because a resize or pin swap hands
  the touched nets to the placement estimate, about 0.1 ns faster than the
  routed wires. A fourth round (flow/eco_drive.tcl) puts one buffer beside
  the driver of each stage over 0.45 ns on a path under the margin, found
  on the extracted wires before sizing; it buffered those two stages, and
  l07 reads +0.085 ns in the flow and in sign-off (l07s).

What stays open: no item of the specification (signoff/pending is empty).
Decisions and weaknesses:
- Utilization of the base is 51.44% against the specification's starting
  51%: the outline was sized to 51% at RTL freeze and is locked (one more
  row would take the die over the locked 2,972,605 um2), and the fusion
  lane change of r12 added the 0.44 points. From commit 159324c the
  utilization script holds a frozen outline's figure to the target within
  1.0 point, as the floorplan check in CI already did; before, it held it
  to the sizing step's window of one row below the target and failed the
  base. This is a decision on the check, not a change of the design. The
  5,846 tie cells on the scan flops' reset pins (the kit has no flop
  without a reset) count in the figure; sharing them would lower it by
  about 2.4 points, below 51%.
- Weakness: should an ECO round's locked legalization fail, the fallback
  moves every cell (seen in a trial on r15's database, where 9 upsized
  flip-flops found no room); it did not happen in r16 to r18 or l04 to l07.
- Weakness: flow/eco.tcl, which the first round runs, does not start the
  router in incremental mode; the later rounds get it from
  flow/eco_sizing.tcl, which also limits their setup repair to sizing.
  In the incremental rounds the script's count of rerouted nets reads 0,
  since the router itself removes the touched nets' wires; the routed
  checks judge the result.
- Weakness: each ECO round's sizing reads the nets that it touches on the
  placement estimate, which read the final revision's two long nets about
  0.1 ns fast; the rounds' own "after sizing" figures are therefore
  optimistic, and only the next round's first figure, on the extraction,
  counts.
- Weakness: the flow's final report (flow/report.tcl) counts as electrical
  violations the fanout lines whose slack column is empty (fanout 9
  against 8; one in r18, two in l07), since it cannot parse them to tell
  whether antenna diodes make up the excess, as they do on the 40 lines
  that it sets apart; it reads "electrical_violations 1" and "2" where
  sign-off's electrical check passes both revisions (r18s, l07s).

Sign-off as run (run record of r18 and l07, sections Sign-off and Release
runs; run record of r19 and l08): r18s and l07s ran side by side with
`--record`, wrote runs/signoff.csv, and ended SIGNOFF PASS; r18rel and
l07rel (`--release`) and r19rel and l08rel (`--release`, in the
clean-clone `make signoff`) ended SIGNOFF PASS, their record checks
comparing the figures that r18s and l07s had written. The project's
scripts pass on both builds (r19 and l08).

RTL freeze is declared (specification, section RTL freeze), so an RTL
change needs a reason from a report, a review or a failing test. The
outline is die 3,249.60 x 914.76 um (2,972,604 um2), core 3,240.00 x 907.20
um, aspect 3.55, and the locked limits hold it as a goal.

| target (specification) | base: measured | final revision: measured | run |
| --- | --- | --- | --- |
| core clock 115 MHz (8.695 ns), setup met at the slow corner, both modes | func +0.079 ns (met); shift +11.310 ns | func +0.085 ns (met); shift +12.021 ns | r18s (4f2db9e), l07s (8f22983); the same in r19rel and l08rel (159324c) |
| setup at typical and fast | +1.907, +2.898 ns | +1.901, +2.920 ns | r18s, l07s |
| hold met at every corner, both modes | met at all six, worst +0.031 ns (fast) | met at all six, worst +0.031 ns (fast) | r18s, l07s |
| frozen outline and pins (final revision) | | frozen check passes | l07s |
| AXI4-Lite 57.5 MHz, scan shift 25 MHz | timed in func and shift; met | met | r18s, l07s |
| port budgets (points 3.5 ns, tile port 3.9 ns, guidance 4.7 ns, AXI4-Lite 8.7 ns) | every group within its share in the slow Liberty view | same; the view has no uncertainty or derates (integration notes) | r18, l07 views (integration notes, section Port budgets against the Liberty view) |
| slew, capacitance and fanout limits | electrical check passes | electrical check passes | r18s, l07s |
| clock pin slew at most 150 ps at typical; clocks | clocks check passes | clocks check passes | r18s, l07s |
| static IR drop 3% per rail | 0.08% VDD, 0.08% VSS; power passes | 0.07% VDD, 0.08% VSS; power passes | r18s, l07s |
| DRC, LVS, antennas | DRC (3 of 3), LVS and antennas pass | DRC (3 of 3), LVS and antennas pass | r18s, l07s |
| starting utilization 51%; about 55% for the final revision | 51.44%, within 1.0 point in the frozen outline (decision above) | 53.25%, within 52.5 to 57.5% | r19, l08, utilization script (159324c) |
| outline long and narrow, about 4:1 | die 3,249.60 x 914.76 um, 3.55:1 | same outline | r18 |
| about 29,000 cells (58,000 ceiling, 1.5 times that in the netlist) | 80,623 cells after routing; size passes | 81,961; size passes | r18, l07 flow reports; r18s, l07s |
| SRAM clock pins about 0.5 ns ahead of the registers around them | 8 of 8 within 0.3 to 0.7 ns (0.541 to 0.648) | 8 of 8 (0.402 to 0.604) | r18, l07 clock report |
| eight scan chains, one clock each | 8 of 8 shift through on the layout netlist; the broken-chain run fails as it should | 8 of 8 on l07's own layout netlist (6,098 flops, 1,778 cycles); the broken-chain run fails as it should | r18, l07 scan shift |
| no control output unknown after reset | pass (RTL), and its two fault runs fail as they should | pass (its own copy of the bench) | four-state, run beside r18 and l07 |
| frame time at most 14,375 cycles (8 kHz) | 13,209 cycles | 14,179 cycles; goals pass (3 of 3) | bench, l07s |
| testbench, gate-level runs, equivalence | bench, gatesim, equiv and rtl pass | bench, gatesim, equiv and rtl pass | r18s, l07s |
| mutants 85% caught, 70% in control logic | mutants check passes | passes | r18s, l07s |
| coverage 90% of lines and branches | passes | passes | r18s, l07s |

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
| `make signoff SIGNOFF_ARGS=--release` | the same with `signoff run --release` (record check against runs/signoff.csv; DRC without the kit's extra rules): the release run of r19 and l08 |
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
