Runs r23 and r24: the base's reset tie cells shared
==================================================

The base filled 52.05% of the frozen outline in r22, against the
specification's 51% within 1.0 point, a miss listed in signoff/pending
(run record of r22 and l11, section Base utilization). Every flop of the
kit has a reset pin, and the 5,858 flops without a reset each had a
tie-high cell of their own on RESET_B (7.2576 um2, 0.0004175 points of
the free area each). r23 shared them at the floorplan and was stopped in
placement; r24 shares them after global placement and was built from
synthesis to views and signed off. The final revision shares none.

r23: sharing at the floorplan
-----------------------------

Commit b4f7edf had the floorplan stage give two flops of one register
(the same name up to its last bit index) one tie-high cell, after
repair_tie_fanout had split the ties to one per load: 2,832 of 6,122
tie-high cells went, and the synthesized cells filled 50.48% of the free
area at the floorplan, against 51.66% with a cell each (floorplan logs
of the r23 build and of a build of the same commit with one load a tie).

Global placement then diverged. The same placement step, run again to
just before electrical repair (the stage script's first 277 lines, then
write_db), gave (HPWL in um, from the placer's log)::

    sharing at the floorplan    iteration 1,570  HPWL 3.592e6  overflow 0.216
                                iteration 1,590  HPWL 8.664e6  overflow 0.387
                                iteration 10,420 HPWL 5.367e7  overflow 0.283 (end)
    one tie per load (r22's)    iteration 1,675  HPWL 3.681e6  overflow 0.098 (end)

In the diverged placement the two flops that shared a tie stood 1,119 um
apart at the median and 2,473 um at the 90th percentile, and
repair_design, run on that database with -verbose, had inserted 118,846
buffers (+96.5% area) after 50,000 of 63,689 drivers. The same
repair with the shared tie nets set dont_touch, or with the ties split
to one per load again on that placement, gave the same counts at that
point, so the placement and not the tie nets made the repair explode. In
the r23 build itself the placement stage was still in electrical repair
66 minutes after global placement, where r22's whole stage took 738 s,
and the run was stopped.

The divergence comes with the changed netlist: the placer sees 2,832
two-pin nets between flops that its wirelength model would otherwise
leave apart. It was not studied further; the sharing was moved to a step
where the placer has already run.

Sharing after global placement
------------------------------

Commit 0db649b moves the sharing into the placement stage
(flow/reset_ties.tcl, sourced after global placement and the spare
cells, before the step that puts each tie cell beside its first load).
Global placement sees r22's netlist. Each flop with a tie-high cell of
its own, in database order, shares its cell with the nearest such flop
that is still alone and within RESET_TIE_SPAN (20 um, Manhattan distance
between the RESET_B pins); the other cell and its net are removed and
their area is taken off the database's floorplan_cell_area, which the
utilization script and the floorplan check read (kept as
reset_tie_area_shared). With RESET_TIE_SPAN 0 the script changes
nothing.

On the converged placement of r22's netlist (the run above, one tie per
load), pairs of flops available by span::

    consecutive bits of one register within 10, 20, 40, 80 um:  171, 753, 1,403, 2,005 pairs
    nearest free flop within 5, 10, 20, 40 um:                   8, 1,256, 2,545, 2,828 pairs

Adjacent bits of a register are not placed together often enough to
pair by name. 20 um gives 2,545 cells fewer, 18,470.6 um2, and 50.99% of
the free area with the spare cells (886,505 of 1,738,509 um2); 40 um would
give 50.87%. A 20 um wire on a constant net needs no repair.

The final revision runs with RESET_TIE_SPAN 0 (LM_MAKE). Its utilization,
54.23% in l11, is within its 52.5 to 57.5% range, and with nothing
shared its placement database is the one that l11 built from, since the
script only reads the database when the span is 0 (tried on the
placement above: floorplan_cell_area unchanged, 6,122 tie-high cells
with one load each). Its place stage's stamp does change (flow/place.tcl
and the new file are among its inputs), so a build of this commit runs
the final revision again from placement; that run, and the record check
of a release against l11's figures, would show the databases equal. It
was not run in this session.

r24: the base from synthesis with the shared ties
-------------------------------------------------

r24 is ``make views`` in a clone of commit 0db649b, in an empty build
folder, THREADS 4 and ROUTE_THREADS 8, from synthesis to GDS and views
(7,344 s), then ``signoff run signoff/mosaicker.toml -j 8 --record``
(r24s) and the project's scripts on its build, side by side. Stage times
from build/mosaicker/times.txt, in seconds (each ECO stage's time is its
round's; each also wrote an extraction step of 22 to 30 s, left out)::

    synth 78, floorplan 16, pdn 7, place 869, cts 362, grt 317, route 2,037,
    eco 1,200, eco2 615, eco3 926, spare_clock 553, final 101, views 109

The placement log reads::

    global placement done at 128 s
    reset ties: 5858 flops with a tie-high cell of their own, 2545 cells removed within 20 um, 18470.6 um2

so global placement converged on r22's netlist and the sharing removed
the cells that the study above counted. Slow-corner setup and fast-corner
hold as each stage's log gives it (as in the run record of r22 and l11)::

    stage                  r22 (one tie per load)     r24 (shared)
    placement              -0.126 ns                   -0.131 ns
    clock tree             +0.031 ns                   +0.009 ns
    global route           -0.361 ns                   -0.292 ns, overflow 0
    routed, extracted      -0.390 ns                   -0.364 ns, 0 DRC violations
    first ECO round        356 nets; -0.042 ns         326 nets, 82 delay cells; +0.038 ns
    second round           37 nets; +0.023 ns          24 nets, 6 delay cells; +0.055 ns
    third round            7 nets; +0.070 ns           3 nets; +0.055 ns
    spare_clock            4 flops buffered            4 flops buffered, 3 delay cells
    final (flow report)    +0.070 ns; hold +0.030 ns   +0.055 ns; hold +0.018 ns

The flow's last hold reading, +0.018 ns at the fast corner, is under its
0.03 ns margin: the third round left one pin short of that margin to keep
its setup slack (u_tile_engine.u_skid_buffer.skid_data[41]_reg/D, 0.239
ns of setup, under the 0.3 ns that a hold buffer needs).

Project scripts on the r24 build, each with its fault run failing as it
should:

- utilization: 50.99% (886,505.0 um2 with 6,785.9 um2 of spare cells),
  target 51% within 1.0 point; the fault run against 55% fails;
- floorplan check: clean; utilization of the netlist 50.99%, after
  placement 59.16% (74,026 cells); 5,878 scan flops on 8 chains;
- clock report: 8 of 8 SRAM clock pins 0.408 to 0.645 ns ahead of their
  registers at the slow corner; clk to axi_clk hold 0.346 ns slow, 0.033
  ns fast;
- scan shift: 8 of 8 chains, 1,714 cycles;
- spare check: 40 groups, clean.

The four-state and SRAM activity runs read only the RTL, which did not
change; they passed with their fault runs in ``make ci`` on a clean clone
of 0db649b with an empty HOME (2,537 s), which also ran the final
revision's placement with RESET_TIE_SPAN 0 and its spare comparison.

Sign-off
--------

``signoff run signoff/mosaicker.toml -j 8 --record`` (r24s) ran in full on
the r24 build, the kit's extra DRC rules included, and rewrote the base's
rows of runs/signoff.csv (the final revision's rows are l11s')::

    SIGNOFF PASS mosaicker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r22s (one tie per load)
     - r24s (shared)
   * - setup, func, slow
     - +0.070 ns
     - +0.055 ns, u_tile_engine.out_count[1]_reg to tile_address[23]_reg
   * - setup, func, typical and fast
     - +1.924, +2.912 ns
     - +1.927, +2.906 ns
   * - setup, shift, slow
     - +11.358 ns
     - +11.282 ns
   * - hold, worst of six (shift, fast)
     - +0.008 ns, axi_rst_n to u_reset_sync_axi.stage[0]_reg
     - +0.016 ns, the same path
   * - hold, func, fast
     - +0.030 ns
     - +0.018 ns, tile_in_data[41] to u_tile_engine.u_skid_buffer.skid_data[41]_reg
   * - clocks; clock pin slew at typical
     - 16 of 16; 109.8 ps
     - 16 of 16; 114.8 ps
   * - mutants
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - DRC with the extra rules; its time
     - 3 of 3; 3,012 s
     - 3 of 3 (862 KLayout rules); 3,062 s
   * - static IR drop, VDD and VSS
     - 0.088%, 0.109%
     - 0.086%, 0.107%
   * - power
     - 65.2 mW
     - 65.1 mW
   * - sign-off cell area; logic cells
     - 1.13905e6 um2; 57,409
     - 1.11968e6 um2; 57,409

The base's port groups are all within their shares in r24's slow Liberty
view (scripts/port_figures.py with the clock report's mean arrivals,
2.906 ns for clk and 2.804 ns for axi_clk; integration notes, section
Port budgets against the Liberty view).

Not run
-------

The final revision was not built on these commits (see above), and no
release run was made, so scripts/compare_builds.sh had no second build
to compare. The four-state and SRAM activity runs were not repeated on
the r24 build; they read only the RTL, and ran in CI on 0db649b.
