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

The picture is the routed GDS of run r14 (frame-buffer SRAMs along the
north edge, map banks mirrored along the south edge, logic band between
them, the central channels carrying the point and tile ports).

## Status

The design is **not signed off**, and release 1.0 is not declared.

Base revision. Run r14 built the base with the flow of commit f667c54 on a
new build machine, stage by stage with make from synthesis to GDS and
views (the lane anchors of r14a, two ECO rounds), and its sign-off, r14s,
was one full `signoff run signoff/mosaicker.toml --record` on that build
in this checkout, beside the locked limits. r14s gave SIGNOFF FAIL. Setup
and hold are met at every corner in both modes, and power, IR drop,
routing, antennas, grid, LVS, equivalence, gate-level runs, mutants and
coverage pass. What fails is one capacitance pin, 1.6 fF over 300 fF on a
register output that the second ECO round's reroute lengthened (it stands
in signoff/pending), and the pending rows of r13s, which r14s found met
(the check fails a pending row under which nothing fails, and the rows
are now removed). DRC had not finished when this status was written; the deck runs that had
ended had written 804 markers of rule M1.b and 8 of NW.b1, so DRC is
expected to fail (run record of r14; open). The project's own scripts were run
after r14s on the same build. Scan shift, four-state and SRAM activity pass
with their failing demonstrations. The clock report fails: one SRAM clock
pin is outside its lead (u_frame_buffer.u_sram_3 at 0.242 ns ahead of its
registers, 0.3 to 0.7 ns wanted), and the utilization script fails at
51.44% against 51%; both are open. A one-piece `make signoff` from a clean clone has
not run on this flow.

The fusion lanes are now anchored over their banks during global placement
(floorplan notes, section Lane placement), which moved lane 0 from a
median x of 2,632 um to 824 um and took setup after the tree from -0.287 ns
to -0.126 ns (run r14a against the flow of 3874163).

Final revision. `mosaicker_lm` passes sign-off's design, bench, coverage
and mutant checks on its own configuration (CI), and its frozen floorplan
equals the base's. Run l02 took it with the anchored placement through the
tree (setup +0.036 ns), global routing (with its own layer adjustments,
after 35 gcells overflowed with the base's), detailed routing, two ECO
rounds and its GDS. A partial sign-off of its timing and frozen floorplan
(l02s, `--only timing,frozen`) passed the frozen outline, pins and pin
order, the electrical rules and clocks, and missed setup by 0.127 ns on
one endpoint inside fusion lane 1 (open); hold is met (+0.030 ns). Its
utilization is 53.25%. Its full sign-off, views and own scripts have not
run.

RTL freeze is declared (specification, section RTL freeze), so an RTL
change needs a reason from a report, a review or a failing test. The
outline is die 3,249.60 x 914.76 um (2,972,604 um2), core 3,240.00 x 907.20
um, aspect 3.55, and the locked limits hold it as a goal.

| target (specification) | measured | run, commit |
| --- | --- | --- |
| core clock 115 MHz (8.695 ns), setup met at the slow corner, both modes | met in sign-off (+0.022 ns at the slow corner, func); the flow's own report read -0.031 ns on one endpoint | r14s, f667c54 |
| hold met at every corner, both modes | met in sign-off at all six (worst +0.004 ns at the fast corner) | r14s |
| final revision: setup and hold as above, frozen outline and pins | setup -0.127 ns on one endpoint (open), hold +0.030 ns, electrical and frozen checks pass (partial sign-off) | l02s, f667c54 flow with c907b59 adjustments |
| AXI4-Lite 57.5 MHz, scan shift 25 MHz | timed in func and shift; met | r14s |
| port budgets (points 3.5 ns, tile port 3.9 ns, guidance 4.7 ns, AXI4-Lite 8.7 ns) | in the SDC from the mean clock arrival; every group within its share in the slow Liberty view (integration notes, section Port budgets against the Liberty view) | r14s; r14 views |
| slew, capacitance and fanout limits | 1 capacitance miss, 301.6 fF against 300 fF at the slow corner (open) | r14s |
| clock pin slew at most 150 ps at typical; clocks | clocks check passes | r14s |
| static IR drop 3% per rail | 0.08% VDD, 0.09% VSS; power check passes | r14s |
| DRC, LVS, antennas | DRC not finished in r14s at this writing, with 804 M1.b and 8 NW.b1 markers in the deck runs that had ended (open); LVS and antennas pass | r14s |
| starting utilization 51% (synthesized cells with scan over core less SRAMs); about 55% for the final revision | 51.44% in the frozen outline, which fails the utilization script (target 51%, allowed only to fall below it by a row's share; open: the fusion lane change of r12 added the 0.44 points after the outline was frozen, and the floorplan check allows 1 point); 53.25% for the final revision at its floorplan | r14, utilization script; l01 |
| outline long and narrow, about 4:1 | die 3,249.60 x 914.76 um (2,972,604 um2), core 3,240.00 x 907.20 um, 3.55:1 | r14 |
| about 29,000 cells (58,000 ceiling, 1.5 times that in the netlist) | 76,371 placed cells after routing; sign-off size passes | r14, r14s |
| SRAM clock pins about 0.5 ns ahead of the registers around them | 7 of 8 within 0.3 to 0.7 ns (0.426 to 0.653 ns); u_frame_buffer.u_sram_3 0.242 ns (open) | r14, clock report |
| eight scan chains, one clock each | 8 of 8 shift through on the layout netlist, and the broken-chain run fails 6 of them as it should | r14, scan shift |
| no control output unknown after reset | pass | r14, four-state |
| frame time at most 14,375 cycles (8 kHz) | 13,209 cycles; final revision 14,179 cycles | bench on main (CI); final revision's bench |
| testbench, gate-level runs, equivalence | bench, gatesim, equiv and rtl pass | r14s |
| mutants 85% caught, 70% in control logic | mutants check passes in r14s; 26 of 30, 17 of 20 in control logic in CI on main; the four survivors that only touch SRAM pins are caught by the SRAM activity run | r14s, CI |
| coverage 90% of lines and branches (in CI) | coverage passes | r14s |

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
