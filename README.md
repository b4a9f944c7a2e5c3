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

The picture is the routed GDS of run r17 (frame-buffer SRAMs along the
north edge, map banks mirrored along the south edge, logic band between
them, the central channels carrying the point and tile ports); the final
revision's is runs/layout_routed_lm.png (run l05).

## Status

The base revision is signed off: r17s2, `signoff run` in full on
signoff/mosaicker.toml on r17's views with the base's setup row removed
from signoff/pending, ended SIGNOFF PASS (29 checks passed, DRC 3 of 3
among them). Release 1.0 is not declared: the final revision misses
setup by 0.026 ns (l05s) and its DRC is not judged.

Runs r17 (base) and l05 (final revision) reran the ECO rounds and the
finishing stages on r16's and l04's routed databases, whose inputs did not
change, by `make views` and `make lm-views` in this checkout on the build
machine (commits 88e7ff7 to fd78dea; which commit made each stage is in
the run record, runs/r17_useful_skew_and_incremental_eco.rst). `signoff
run --record` in full on each configuration (r17s, l05s) was started by
hand as soon as each revision's views were written, and the project's own
scripts were run by hand on both builds. The last single `make -j2
signoff` from synthesis is r15 (runs/r15_release_build.rst).

What r17 fixed, each at its cause (run record of r17):
- Setup of the base. r16s's last miss (-0.097 ns) captured 0.43 ns
  earlier than it launched, on another copy of its lane's clock gate, and
  l04s's (-0.013 ns) 0.38 ns. The ECO rounds now give an endpoint that
  sizing leaves under 0.15 ns a clock buffer of its own where its register
  has the setup and hold to pay for it (useful skew), and the rounds after
  the first start the global router in incremental mode before their
  edits, which mended the OpenROAD crash that had stopped every third
  round (signal 11 in the router's callbacks). The base's third round took
  the routed -0.029 ns to +0.075 ns, and sign-off reads +0.075 ns (r17s).
- The base's clock report. Map bank 1 led its registers by 0.724 ns in
  r16; the ECO now puts a clock buffer in front of an SRAM clock pin that
  leads by more than 0.65 ns, and the report passes all eight (0.541 to
  0.648 ns, r17).

What stays open:
- Setup of the final revision at the slow corner, functional mode:
  -0.026 ns on 1 of 13,104 endpoints (l05s), a tile port path
  (tile_in_valid to tile_in_ready_reg) whose capture clock (2.12 ns) leads
  the mean arrival (2.35 ns) that the port's input delay counts from;
  l04s had -0.013 ns on a lane path. The flow read the same path at
  -0.411 ns: its ECO and report sessions read the constraints before the
  extracted wires, so the input delay's reference register was picked
  with no wires and sat at 2.73 ns. The final revision's second ECO round
  therefore worked against a budget 0.38 ns tighter than sign-off's, and
  the final revision ran two rounds, not three, so that both revisions'
  sign-off fit the session. The row in signoff/pending gives the attempts
  and the next step (constraints read again after the SPEF, and a third
  round as in the base).
- The utilization script fails the base at 51.44% against 51%: the outline
  is frozen at the locked die area, and the fusion lane change of r12 added
  the 0.44 points after it was sized. One more row would take the die over
  the locked 2,972,605 um2. (The floorplan check in CI allows one point.)
- Weakness: should an ECO round's locked legalization fail, the fallback
  moves every cell (seen in a trial on r15's database, where 9 upsized
  flip-flops found no room); it did not happen in r16, r17, l04 or l05.
- Weakness: flow/eco.tcl, which the first round runs, does not start the
  router in incremental mode; the later rounds get it from
  flow/eco_sizing.tcl, which also limits their setup repair to sizing.
  In the incremental rounds the script's count of rerouted nets reads 0,
  since the router itself removes the touched nets' wires; the routed
  checks judge the result.

Sign-off as run (run record of r17, section Sign-off): r17s passed 28
checks, DRC (3 of 3) and LVS among them, and wrote runs/signoff.csv. l05s
passed every check that it reached before the machine's out-of-memory
killer stopped its process (three sign-off runs and CI side by side),
except slack (open, above); the checks it had not reached were run again
alone and pass (gatesim, power, routing, ir, mutants, lvs, rtl), except
goals, which that partial run could not measure. DRC of l05 is not
judged, and runs/signoff.csv holds no l05 figures.

RTL freeze is declared (specification, section RTL freeze), so an RTL
change needs a reason from a report, a review or a failing test. The
outline is die 3,249.60 x 914.76 um (2,972,604 um2), core 3,240.00 x 907.20
um, aspect 3.55, and the locked limits hold it as a goal.

| target (specification) | base: measured | final revision: measured | run |
| --- | --- | --- | --- |
| core clock 115 MHz (8.695 ns), setup met at the slow corner, both modes | func +0.075 ns (met); shift +11.316 ns | func -0.026 ns on 1 endpoint (open); shift +12.021 ns | r17s, l05s (fd78dea) |
| setup at typical and fast | +1.906, +2.898 ns | +1.873, +2.867 ns | r17s, l05s |
| hold met at every corner, both modes | met at all six, worst +0.028 ns (fast) | met at all six, worst +0.029 ns (fast) | r17s, l05s |
| frozen outline and pins (final revision) | | frozen check passes | l05s |
| AXI4-Lite 57.5 MHz, scan shift 25 MHz | timed in func and shift; met | met | r17s, l05s |
| port budgets (points 3.5 ns, tile port 3.9 ns, guidance 4.7 ns, AXI4-Lite 8.7 ns) | every group within its share in the slow Liberty view | same; the view has no uncertainty or derates (integration notes) | r17, l05 views (integration notes, section Port budgets against the Liberty view) |
| slew, capacitance and fanout limits | electrical check passes | electrical check passes | r17s, l05s |
| clock pin slew at most 150 ps at typical; clocks | clocks check passes | clocks check passes | r17s, l05s |
| static IR drop 3% per rail | 0.08% VDD, 0.08% VSS; power passes | 0.08% VDD, 0.08% VSS; power passes | r17s, l05s |
| DRC, LVS, antennas | DRC (3 of 3), LVS and antennas pass | LVS and antennas pass; DRC not judged (l05s stopped before its decks ended, below) | r17s, l05s |
| starting utilization 51%; about 55% for the final revision | 51.44%, utilization script fails (open, above) | 53.25%, within 52.5 to 57.5% | r17, l05, utilization script |
| outline long and narrow, about 4:1 | die 3,249.60 x 914.76 um, 3.55:1 | same outline | r17 |
| about 29,000 cells (58,000 ceiling, 1.5 times that in the netlist) | 80,624 cells after routing; size passes | 81,968; size passes | r17, l05 flow reports; r17s, l05s |
| SRAM clock pins about 0.5 ns ahead of the registers around them | 8 of 8 within 0.3 to 0.7 ns (0.541 to 0.648) | 8 of 8 (0.403 to 0.604) | r17, l05 clock report |
| eight scan chains, one clock each | 8 of 8 shift through on the layout netlist; the broken-chain run fails as it should | 8 of 8 on l05's own layout netlist; the broken-chain run fails as it should | r17, l05 scan shift |
| no control output unknown after reset | pass (RTL, unchanged since r16) | pass (l04, RTL unchanged) | r16, l04 four-state |
| frame time at most 14,375 cycles (8 kHz) | 13,209 cycles | 14,179 cycles; goals not judged in l05s (passed in l03s on the same RTL) | bench, l05s |
| testbench, gate-level runs, equivalence | bench, gatesim, equiv and rtl pass | bench, gatesim, equiv and rtl pass | r17s, l05s |
| mutants 85% caught, 70% in control logic | mutants check passes | passes | r17s, l05s |
| coverage 90% of lines and branches | passes | passes | r17s, l05s |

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
| `make place`, `cts`, `grt`, `route`, `eco`, `eco2`, `eco3`, `finish`, `gds`, `views` | the flow up to one stage into `build/mosaicker/` |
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
