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

The picture is the routed GDS of run r24, with spare cells (frame-buffer
SRAMs along the north edge, map banks mirrored along the south edge, logic
band between them, the central channels carrying the point and tile
ports); the final revision's is runs/layout_routed_lm.png (run l11).
The pictures of release 1.0 (r18, l07) and 1.1 (r20, l09) are in their
commits, 159324c and 508197c.

## Status

The base is signed off on commit 0db649b (r24s). The final revision was
signed off on commit 058f8a5 (l11s); a build of the current commit lays
it out again from placement, which should give l11's databases and has
not been run. No release is declared on these commits.

- Base: run r24, synthesis to views, then `signoff run --record` in full
  (r24s): SIGNOFF PASS, 29 passed, DRC 3 of 3 with the kit's extra rules
  in 3,062 s. The project's own scripts pass on its build and each fault
  run fails as it should. Its reset tie cells are shared by neighbouring
  flops after global placement (flow/reset_ties.tcl), which brings its
  utilization to 50.99% of the frozen outline (run record of r23 and
  r24).
- Final revision: run l11, signed off as l11s (SIGNOFF PASS, 30 passed,
  frozen 4 of 4 against the base, DRC 3 of 3 with the extra rules). It
  shares no reset tie (RESET_TIE_SPAN 0), and the tie script then leaves
  its placement database unchanged, but the script is among its
  placement stage's inputs, so its stages from placement on run again.
- Release 1.1 (commit 508197c, record runs/r21_l10_release_1_1.rst) is
  the last release. It carries four faults at the ports that commit
  012124f mends (run record of r22 and l11). A release of the current
  commits needs the clean-clone `make -j2 signoff SIGNOFF_ARGS=--release`
  of both revisions, about five hours, which has not been run.

What stays open:
- The release above, and with it the final revision's rebuild.
- Not met: the fix of the tile port path at its cause. Three ways of
  holding the port registers at their pins were tried at placement
  (trials r20a to r20c, run record of r20 and l09) and dropped; the
  final revision's tile_in_valid is still its slowest input in its
  Liberty view (integration notes).
- The mutant checks pass with seven survivors: four that add SRAM
  enables, reads or output row clocks are caught only by the SRAM
  activity run, and three control survivors change no port under any
  input that the specification allows (run record of b02).
- Hold margin: the worst hold, +0.016 ns (base, r24s) and +0.003 ns
  (final revision, l11s) in shift mode at the fast corner on axi_rst_n
  into the AXI reset synchronizer, is under the flow's 0.03 ns margin,
  because the ECO rounds' hold step takes shift mode as the functional
  SDC with test_mode at 1, which waives hold from the reset inputs, while
  sign-off's shift SDC times them. The base's worst functional hold,
  +0.018 ns at the fast corner from tile_in_data[41], is under that
  margin too: the third ECO round kept the pin for its setup slack.
- Weaknesses: sharing the reset ties at the floorplan made global
  placement diverge, and the cause was not studied (run r23); a shared
  tie stands beside its first flop, up to 20 um from the second; the
  port_clock stage repeats the hold, legalization and reroute steps of
  the spare_clock stage (a shared file would change the inputs of every
  ECO stage, and so both builds); the rounds' useful skew does not look
  at the 500 ps that sign-off allows a port register from the mean clock
  arrival (the final revision's port_clock stage takes it back; the base
  needs none); the tree stage gives the spare flops a subtree of long
  leaves, and the rounds' clock split puts a buffer at the centroid of a
  leaf's slow sinks; a spare clock buffer can stand far from its flop
  where the rows around the group are full (up to 99.8 um in r20); the
  first ECO round is not incremental; should a round's locked
  legalization fail, its fallback moves every cell; the ECO rounds'
  sizing reads the nets it touches on the placement estimate; the flow's
  final report counts as violations the fanout lines it cannot parse
  (sign-off's electrical check passes both revisions).

Releases 1.0 and 1.1 stay buildable from their commits: check out 159324c
(tag release-1.0 where the clone carries it) or 508197c in a clone
beside the locked limits and run `make -j2 signoff SIGNOFF_ARGS=--release`,
as r19 and l08, and r21 and l10, did. scripts/spare_rehearsal.tcl, the
metal-only rehearsal, ran on r20's routed database at commit afa1216 and
is outside the build and CI.

The outline is locked (die area goal 2,972,605 um2): die 3,249.60 x
914.76 um, core 3,240.00 x 907.20 um, aspect 3.55. The tie cells on the
scan flops' reset pins (the kit has no flop without a reset) count in
the utilization: 3,313 in the base after sharing, 6,110 in the final
revision. RTL freeze is declared (specification, section RTL freeze), so
an RTL change needs a reason from a report, a review or a failing test.

| target (specification) | base: measured | final revision: measured | run |
| --- | --- | --- | --- |
| core clock 115 MHz (8.695 ns), setup met at the slow corner, both modes | func +0.055 ns (met); shift +11.282 ns | func +0.071 ns (met); shift +11.384 ns | r24s, l11s |
| setup at typical and fast | +1.927, +2.906 ns | +1.901, +2.913 ns | r24s, l11s |
| hold met at every corner, both modes | met at all six, worst +0.016 ns (shift, fast; +0.018 ns func, fast) | met at all six, worst +0.003 ns (shift, fast; +0.031 ns func, fast) | r24s, l11s |
| frozen outline and pins (final revision) | | frozen check passes (4 of 4) | l11s |
| AXI4-Lite 57.5 MHz, scan shift 25 MHz | timed in func and shift; met | met | r24s, l11s |
| port budgets (points 3.5 ns, tile port 3.9 ns, guidance 4.7 ns, AXI4-Lite 8.7 ns) | every group within its share in the slow Liberty view (r24) | same (l11); the view has no uncertainty or derates (integration notes) | r24, l11 views (integration notes, section Port budgets against the Liberty view) |
| slew, capacitance and fanout limits | electrical check passes | electrical check passes | r24s, l11s |
| clock pin slew at most 150 ps at typical; clocks | clocks check passes (16 of 16; 114.8 ps) | clocks check passes (16 of 16; 114.6 ps) | r24s, l11s |
| static IR drop 3% per rail | 0.086% VDD, 0.107% VSS; power passes (65.1 mW) | 0.152% VDD, 0.146% VSS; power passes (75.1 mW) | r24s, l11s |
| DRC, LVS, antennas | DRC (3 of 3 with the kit's extra rules), LVS and antennas pass | DRC (3 of 3 with the extra rules), LVS and antennas pass | r24s, l11s |
| starting utilization 51%; about 55% for the final revision | 50.99%, within 1.0 point of 51% in the frozen outline | 54.23%, within 52.5 to 57.5% | r24, l11, utilization script |
| outline long and narrow, about 4:1 | die 3,249.60 x 914.76 um, 3.55:1 | same outline | r24 |
| about 29,000 cells (58,000 ceiling, 1.5 times that in the netlist) | 77,994 cells after routing; size passes (57,409 logic cells) | 84,502; size passes (59,897) | r24s, l11s |
| SRAM clock pins about 0.5 ns ahead of the registers around them | 8 of 8 within 0.3 to 0.7 ns (0.408 to 0.645) | 8 of 8 (0.441 to 0.630) | r24, l11 clock report |
| eight scan chains, one clock each | 8 of 8 shift through on the layout netlist, spare flops included (1,714 cycles); the broken-chain run fails as it should | 8 of 8 on l11's own layout netlist (1,786 cycles); the broken-chain run fails as it should | r24, l11 scan shift |
| no control output unknown after reset | pass (RTL), and its two fault runs fail as they should | pass (its own copy of the bench) | four-state, CI on 0db649b; l11 |
| frame time at most 14,375 cycles (8 kHz) | 13,209 cycles | 14,180 cycles; goals pass (3 of 3) | bench, r24s and l11s |
| testbench, gate-level runs, equivalence | bench, gatesim, equiv and rtl pass | bench, gatesim, equiv and rtl pass | r24s, l11s |
| mutants 85% caught, 70% in control logic | mutants check passes (26 of 30, 17 of 20) | passes (26 of 30, 17 of 20) | r24s, l11s |
| coverage 90% of lines and branches | passes | passes | r24s, l11s |
| spare cells for metal-only changes | 640 in 40 groups, every band point within 150.3 um; spare check passes, its fault run fails | the base's spares cell for cell; spare check and comparison pass, fault runs fail | r24, l11 spare check |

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
| `make lm-place`, `lm-cts` and the other stages | the final revision's flow into `build/mosaicker_lm/`, starting from the base's pdn stage, with the final revision's own global-route adjustments (LM_LAYER_ADJUSTMENTS) and a fourth ECO round (`lm-eco4`, flow/eco_drive.tcl), on which its spare_clock stage runs (LAST_ECO), then `lm-port-clock` (flow/eco_port_clock.tcl: port registers off useful-skew buffers that put them over the port skew target), which its finishing stage reads (FINAL_FROM) |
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
| signoff/ | the sign-off configuration and the locked limits; an open item would stand in signoff/pending, which no item needs now |
| doc/ | specification, interface, floorplan, integration notes, verification plan, design review |
| runs/ | the table of runs and the records of the runs that decided something |
