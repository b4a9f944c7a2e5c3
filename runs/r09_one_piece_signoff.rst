Run r09: make signoff in one piece from a clean checkout
=======================================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit f34bcc5,
with an empty build folder and an empty HOME: synthesis to GDS, the two ECO
rounds (eco from route, eco2 from eco), the hand-off views, ``signoff run``
in full (every check, drc and mutants included) and the project's scripts.
It wrote runs/signoff.csv, committed beside this record.

Stage times (seconds, four threads, eight in route and ECO): synth 106,
floorplan 22, pdn 9, place 633, cts 549, grt 281, route 2,634, eco 2,985
with extraction, eco2 1,905, final 46 + 50, gds 11, views 37 + 27; sign-off
4,978 s (drc the longest check).

The route stage reproduced r08's routed database: both ECO logs start from
``routed: setup -2.243 ns slow``. The ECO code of f34bcc5 still timed the
nets it touched with no wire (run r10 explains), so its own figures were
again no prediction:

.. code-block:: text

   eco : routed -2.243, repaired -0.049, 55 read data buffers, 4 clock leaves split, 63 delay cells
   eco2: routed -0.638, repaired -0.031, 5 read data buffers, 1 clock leaf split, 9 delay cells

Sign-off (SIGNOFF FAIL, not signed off): 24 checks pass; slack, clocks and
record fail; electrical and mutants stay open; lock, frozen, rebuilt,
levels and faults are not applicable. The lock check found no locked
limits beside a clone outside the project's workplace, so it compared
nothing in this run; the limits file equals the locked one (checked by
rsync at the start of the session), and the record of that is this line,
not a sign-off item.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup WNS, slow corner
     - -0.71 ns, 116 endpoints, TNS -20.1 ns
     - -0.576 ns, 81 endpoints, TNS -12.7 ns
   * - hold WNS
     - met
     - -0.026 ns fast, -0.004 ns typical, one endpoint
       (fb_write_data[29]_reg to u_frame_buffer.u_sram_2.u_macro/A_DIN[29])
   * - slew misses, slow corner
     - 40
     - 27 (worst 2.80 ns against 2.51)
   * - capacitance misses, slow / typical / fast
     - 74 / 37 / 9
     - 4 / 2 / 2 (fanout15209/X and fanout15208/X; no SRAM read data pin)
   * - clock pin slew at typical, worst
     - 155.9 ps, 3 pins over 150
     - 109.6 ps, none over
   * - IR drop, power
     - 0.09%, 64.1 mW
     - 0.086% (1.03 mV), 64.2 mW
   * - DRC, LVS, antennas
     - DRC not run
     - drc 3 of 3, lvs 10 of 10, antenna pass
   * - placed cells / cell area
     - 72,911 / 1,048,723 um2
     - 73,086 / 1,050,982 um2

The clocks check failed only because its pending row had nothing left to
excuse, and record because its row (no run recorded yet) was made true by
this run; both rows are removed.

The project's scripts, in the same make run: utilization 50.73% against
51% (its check against 55% fails as built); clock report at the slow
corner, SRAM clock pins 0.43 to 0.69 ns ahead of the registers within
200 um, its broken run fails on sram_0; four-state passes and both broken
runs fail; scan shift passes 8 of 8 chains on the layout netlist and the
broken netlist fails chains 1 to 6 as built.

The routed picture in runs/layout_routed.png is this run's GDS.
