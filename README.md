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

The picture is the routed GDS of run r16 (frame-buffer SRAMs along the
north edge, map banks mirrored along the south edge, logic band between
them, the central channels carrying the point and tile ports); the final
revision's is runs/layout_routed_lm.png.

## Status

The design is **not signed off**, and release 1.0 is not declared.

Runs r16 (base) and l04 (final revision) are one `make -j2 views
lm-views` on commit 6179989, in this checkout on the build machine, from
the grid stage (synthesis unchanged) to GDS and hand-off views. `signoff
run --record` in full on each configuration (r16s, l04s) was started by
hand as soon as each revision's views were written, beside the locked
limits, and the project's own scripts were run by hand on both builds.
The run record is runs/r16_transition_limit_and_diodes.rst; the last
single `make -j2 signoff` from synthesis is r15 (runs/r15_release_build.rst).

What r16 fixed, each at its cause (run record of r16):
- Routed slack. r15 met setup within 0.1 ns after the tree and missed it
  by 1.420 ns once routed. The global-route stage had put the SRAM antenna
  diodes in before its repair, which counted them as fanout and split 36
  SRAM input nets into chains of single buffers; and no repair touched
  weak cells on long wires (an xnor2_1 at 1.66 ns of slew ended the base's
  worst sign-off path). The diodes now go in after the repair, the flow
  holds nets to its own 1.0 ns transition limit before routing, and the
  ECO rounds legalize with unchanged cells locked. Routed setup went from
  -1.420 to -0.444 ns (base) and from -1.312 to -0.503 ns (final revision).
- Capacitance. The base's lane read data pin over 300 fF in r15s is gone:
  the electrical check passes in both revisions (r16s, l04s).
- Final revision equivalence. The proof passes in full on l04's netlist
  (l04s). On l03 the check passed on the tree, routed and first ECO
  databases and left the same two multiplier registers undecided on the
  second ECO round's: a netlist-dependent hard proof, not an RTL fault.

What stays open (signoff/pending, and the record of r16):
- Setup at the slow corner, functional mode: -0.097 ns on 3 of 12,600
  endpoints in the base (fusion lane 1, elevation_3[9] to weighted_4[20],
  TNS -0.209 ns), -0.013 ns on 1 of 13,104 in the final revision (fusion
  lane 1, current[16] to base_elevation_4[5]). Both paths cross between
  copies of a lane clock gate whose arrivals differ by 0.38 to 0.43 ns
  against the path, and each ECO round's reroute still costs 0.06 to 0.5
  ns against its estimate.
- The clock report fails the base's map bank 1: its clock pin is 0.724 ns
  ahead of its registers at the slow corner (0.3 to 0.7 ns wanted; the
  tree stage had it at 0.568 ns on the placement estimate). The final
  revision's eight SRAMs pass (0.393 to 0.700 ns).
- The utilization script fails the base at 51.44% against 51%: the outline
  is frozen at the locked die area, and the fusion lane change of r12 added
  the 0.44 points after it was sized. One more row would take the die over
  the locked 2,972,605 um2. (The floorplan check in CI allows one point.)
- Weakness: should an ECO round's locked legalization fail, the fallback
  moves every cell (seen in a trial on r15's database, where 9 upsized
  flip-flops found no room); it did not happen in r16 or l04.

Sign-off as run: r16s and l04s read the pending list as it stood when
they started, with the rows of r15s's capacitance pin and l03s's
undecided proof, so their electrical (base) and equiv (final revision)
checks failed only on "nothing fails under the pending row"; both rows are
now removed. Every other check that had ended when this was written
passes in both revisions except slack (open, above): lock, design, bench,
coverage, mutants, gate-level runs, size, structure, equivalence, RTL
match, crossings, the frozen floorplan (final revision), placement, macros,
grid, routing, antennas, power, IR drop, LVS, corners, parasitics, clocks,
SDC, constraints and exceptions; hold is met at all six corner and mode
pairs in both. The DRC decks of both had not ended when this was landed, so DRC of this layout is not judged (r15s and l03s passed DRC on the same floorplan). Neither revision is signed off.

RTL freeze is declared (specification, section RTL freeze), so an RTL
change needs a reason from a report, a review or a failing test. The
outline is die 3,249.60 x 914.76 um (2,972,604 um2), core 3,240.00 x 907.20
um, aspect 3.55, and the locked limits hold it as a goal.

| target (specification) | base: measured | final revision: measured | run |
| --- | --- | --- | --- |
| core clock 115 MHz (8.695 ns), setup met at the slow corner, both modes | func -0.097 ns on 3 endpoints (open); shift +11.318 ns | func -0.013 ns on 1 endpoint (open); shift +12.020 ns | r16s, l04s (6179989) |
| setup at typical and fast | +1.902, +2.883 ns | +2.090, +2.987 ns | r16s, l04s |
| hold met at every corner, both modes | met at all six, worst +0.028 ns (fast) | met at all six, worst +0.030 ns (fast) | r16s, l04s |
| frozen outline and pins (final revision) | | frozen check passes | l04s |
| AXI4-Lite 57.5 MHz, scan shift 25 MHz | timed in func and shift; met | met | r16s, l04s |
| port budgets (points 3.5 ns, tile port 3.9 ns, guidance 4.7 ns, AXI4-Lite 8.7 ns) | every group within its share in the slow Liberty view | same | r16, l04 views (integration notes, section Port budgets against the Liberty view) |
| slew, capacitance and fanout limits | electrical check's items pass | electrical check passes | r16s, l04s |
| clock pin slew at most 150 ps at typical; clocks | clocks check passes | passes | r16s, l04s |
| static IR drop 3% per rail | 0.08% VDD, 0.08% VSS; power passes | 0.07% VDD, 0.08% VSS; power passes | r16s, l04s |
| DRC, LVS, antennas | LVS and antennas pass; DRC had not ended when this was landed, and is not judged | LVS and antennas pass; DRC had not ended when this was landed, and is not judged | r16s, l04s |
| starting utilization 51%; about 55% for the final revision | 51.44%, utilization script fails (open, above) | 53.25%, within 52.5 to 57.5% | r16, l04, utilization script |
| outline long and narrow, about 4:1 | die 3,249.60 x 914.76 um, 3.55:1 | same outline | r16 |
| about 29,000 cells (58,000 ceiling, 1.5 times that in the netlist) | 80,591 cells after routing; size passes | 81,906; size passes | r16, l04 flow reports; r16s, l04s |
| SRAM clock pins about 0.5 ns ahead of the registers around them | 7 of 8 within 0.3 to 0.7 ns; map bank 1 at 0.724 ns (open, above) | 8 of 8 (0.393 to 0.700) | r16, l04 clock report |
| eight scan chains, one clock each | 8 of 8 shift through on the layout netlist; the broken-chain run fails as it should | 8 of 8 (6,098 flops) on l04's own layout netlist; broken-chain run fails as it should | r16, l04 scan shift |
| no control output unknown after reset | pass | pass | r16, l04 four-state |
| frame time at most 14,375 cycles (8 kHz) | 13,209 cycles | 14,179 cycles; goals not yet judged (they come after DRC in l04s); goal passed in l03s on the same RTL | bench, l04s |
| testbench, gate-level runs, equivalence | bench, gatesim, equiv and rtl pass | pass | r16s, l04s |
| mutants 85% caught, 70% in control logic | mutants check passes | passes | r16s, l04s |
| coverage 90% of lines and branches | passes | passes | r16s, l04s |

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
