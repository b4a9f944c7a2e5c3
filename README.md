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

The picture is the routed GDS of run r15 (frame-buffer SRAMs along the
north edge, map banks mirrored along the south edge, logic band between
them, the central channels carrying the point and tile ports); the final
revision's is runs/layout_routed_lm.png.

## Status

The design is **not signed off**, and release 1.0 is not declared.

Runs r15 (base) and l03 (final revision) are one `make -j2 signoff
SIGNOFF_ARGS=--record` on commit 8ff78d4, in this checkout on the build
machine: both revisions from synthesis to GDS and hand-off views, then
`signoff run` in full on each configuration (r15s, l03s), beside the
locked limits, and the project's own scripts. The run record is
runs/r15_release_build.rst.

What r15 fixed, each at its cause (run records of r14 and r15):
- DRC. Every marker of r14s (804 M1.b, 8 NW.b1) lay on the seams of the
  abutted SRAM pairs; the SRAMs of a pair now stand 4.80 um apart
  (floorplan notes, section Macro rows). DRC now passes in both revisions (r15s, l03s).
- SRAM clock lead. Frame buffer 3 was 0.242 ns ahead of its registers in
  r14; the tree stage now rebuilds a chain that its correction leaves off,
  and all eight SRAMs pass the clock report in both revisions (r15 0.547
  to 0.693 ns, l03 0.367 to 0.632 ns).

What stays open (signoff/pending, and the record of r15):
- Setup at the slow corner, functional mode: -0.099 ns on 3 endpoints in
  the base (u_solver.u_multiplier.factor_a[18] to high_product[26]), -0.445
  ns on 5 endpoints in the final revision (fusion lane 1, elevation_3 to
  base_elevation_4). In both, the delay sits in cells with no larger size
  (xnor2_1, nand4_1, o21ai_1) driving 100 to 220 fF of wire. A third ECO
  round to buffer them crashed OpenROAD (signal 11 in the global router's
  callback during repair) on the second round's database.
- Capacitance: one lane read data register output at 354.1 fF (slow) and
  318.1 fF (typical) against 300 fF in the base, after the ECO's reroute.
- The utilization script fails the base at 51.44% against 51%: the outline
  is frozen at the locked die area, and the fusion lane change of r12 added
  the 0.44 points after it was sized. One more row would take the die over
  the locked 2,972,605 um2. (The floorplan check in CI allows one point.)

Everything else that sign-off judges passes in both revisions: lock,
design, bench, coverage, mutants, gate-level runs, size, structure,
equivalence, RTL match, crossings, the frozen floorplan (final revision),
placement, macros, grid, routing, antennas, power, IR drop, corners,
parasitics, clocks, SDC, constraints and exceptions; hold is met at all
six corner and mode pairs in both. Sign-off's verdict is SIGNOFF FAIL for both: the base fails slack and electrical (above), the final revision slack and equivalence, where the proof left 2 of 6,098 registers (u_solver.u_multiplier.low_product[32] and [33]) undecided (open; the l02 netlist of the same RTL passed).

RTL freeze is declared (specification, section RTL freeze), so an RTL
change needs a reason from a report, a review or a failing test. The
outline is die 3,249.60 x 914.76 um (2,972,604 um2), core 3,240.00 x 907.20
um, aspect 3.55, and the locked limits hold it as a goal.

| target (specification) | base: measured | final revision: measured | run |
| --- | --- | --- | --- |
| core clock 115 MHz (8.695 ns), setup met at the slow corner, both modes | func -0.099 ns on 3 endpoints (open); shift +9.869 ns | func -0.445 ns on 5 endpoints (open); shift +10.336 ns | r15s, l03s (8ff78d4) |
| setup at typical and fast | +1.880, +2.861 ns | +1.939, +2.903 ns | r15s, l03s |
| hold met at every corner, both modes | met at all six, worst +0.024 ns (fast) | met at all six, worst +0.031 ns (fast) | r15s, l03s |
| frozen outline and pins (final revision) | | frozen check passes | l03s |
| AXI4-Lite 57.5 MHz, scan shift 25 MHz | timed in func and shift; met | met | r15s, l03s |
| port budgets (points 3.5 ns, tile port 3.9 ns, guidance 4.7 ns, AXI4-Lite 8.7 ns) | every group within its share in the slow Liberty view | same | r15, l03 views (integration notes, section Port budgets against the Liberty view) |
| slew, capacitance and fanout limits | 1 capacitance pin over, 354.1 fF slow and 318.1 fF typical against 300 fF (open) | electrical check passes | r15s, l03s |
| clock pin slew at most 150 ps at typical; clocks | clocks check passes | passes | r15s, l03s |
| static IR drop 3% per rail | 0.08% VDD, 0.08% VSS; power passes | 0.07% VDD, 0.07% VSS; power passes | r15s, l03s |
| DRC, LVS, antennas | DRC, LVS and antennas pass | DRC, LVS and antennas pass | r15s, l03s |
| starting utilization 51%; about 55% for the final revision | 51.44%, utilization script fails (open, above) | 53.25%, within 52.5 to 57.5% | r15, l03, utilization script |
| outline long and narrow, about 4:1 | die 3,249.60 x 914.76 um, 3.55:1 | same outline | r15 |
| about 29,000 cells (58,000 ceiling, 1.5 times that in the netlist) | 76,847 cells after routing; size passes | 78,262; size passes | r15, l03 flow reports; r15s, l03s |
| SRAM clock pins about 0.5 ns ahead of the registers around them | 8 of 8 within 0.3 to 0.7 ns (0.547 to 0.693) | 8 of 8 (0.367 to 0.632) | r15, l03 clock report |
| eight scan chains, one clock each | 8 of 8 shift through on the layout netlist; the broken-chain run fails as it should | 8 of 8 shift through; broken-chain run fails as it should | r15, l03 scan shift |
| no control output unknown after reset | pass (CI, same RTL) | pass (run l02 session, same RTL) | r15, l03 four-state |
| frame time at most 14,375 cycles (8 kHz) | 13,209 cycles | 14,179 cycles; goal passes | bench (CI), l03s |
| testbench, gate-level runs, equivalence | bench, gatesim, equiv and rtl pass | pass | r15s, l03s |
| mutants 85% caught, 70% in control logic | mutants check passes | passes | r15s, l03s |
| coverage 90% of lines and branches | passes | passes | r15s, l03s |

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
| `make ci` | the test command: the model's self-check, sign-off of lock, design, bench, coverage and mutants, the four-state reset run and the SRAM activity run, each with its failing demonstration, the flow through placement, early sign-off of the placed database, and the floorplan and scan chain check with its broken-floorplan demonstration |
| `make signoff` | both revisions from a clean checkout to GDS and hand-off views (`make -j2 signoff` builds the final revision beside the base once the base's grid exists), then `signoff run` in full on signoff/mosaicker.toml and signoff/mosaicker_lm.toml side by side, and the project's own scripts on each build (utilization, clock report with the worst paths between clk and axi_clk, four-state, scan shift, SRAM activity), each with its failing demonstration |
| `make signoff SIGNOFF_ARGS=--record` | the same, writing the run's figures to runs/signoff.csv for the record check (commit the file) |
| `make place`, `cts`, `grt`, `route`, `eco`, `eco2`, `finish`, `gds`, `views` | the flow up to one stage into `build/mosaicker/` |
| `make lm-source` | the final revision's sources in `build/mosaicker_lm/src/`: the tracked files with the patches in eco/ applied |
| `make lm-place`, `lm-cts` and the other stages | the final revision's flow into `build/mosaicker_lm/`, starting from the base's pdn stage, with the final revision's own global-route adjustments (LM_LAYER_ADJUSTMENTS) |
| `make lm-check-frozen` | the final revision's floorplan against the base's, with its failing demonstration in `lm-check-frozen-fault` |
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
| scripts/ | the floorplan and scan chain check, the utilization and clock scripts, the four-state, scan shift and SRAM activity simulations, the layout picture |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, floorplan, integration notes, verification plan, design review |
| runs/ | the table of runs and the records of the runs that decided something |
