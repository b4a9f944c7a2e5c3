Runs r18, l06 and l07: constraints read on the extracted wires, a third and a fourth ECO round for the final revision
===================================================================================================================

Run r18 (base) and runs l06 and l07 (final revision) start from r16's and
l04's routed databases, whose inputs did not change: only the ECO rounds
and the finishing stages were run again, by ``make views`` and ``make
lm-views`` in this checkout on the build machine. Which commit made each
stage is in the table below.

Cause
-----

l05's record showed that the flow read the final revision's last path,
``tile_in_valid`` to ``tile_in_ready_reg/D``, 0.38 ns tighter than sign-off
(-0.411 against -0.026 ns): flow/eco.tcl and flow/report.tcl read the SDC
before any wire was loaded, and the port budgets' reference register
(``at_mean_arrival``) was picked on unwired clock arrivals. Commit 4f2db9e
reads the constraints again in each ECO round once the extraction is in,
and reads them in the final report after the SPEF; it also gives the final
revision the base's third round.

l06, the final revision's three rounds on that commit, ended at -0.011 ns in
the flow's final report, on the same path. Its last two stages are a
nand3_1 and a nor3_2, neither with a larger size in the library, each
driving about 0.05 pF of wire (the cells stand 184 um apart, the nor3_2
about 190 um from the register)::

     1    0.05    0.75    0.71    9.36 v _232156_/Y (sg13g2_nand3_1)
     1    0.05    0.55    0.69   10.06 ^ _232160_/Y (sg13g2_nor3_2)
                  0.55    0.01   10.07 ^ tile_in_ready_reg/D (sg13g2_sdfrbpq_1)
                                 -0.01   slack (VIOLATED)

No other stage of the path takes more than 0.29 ns. Useful skew had kept the
register (its scan input held with 0.073 ns with scan_en free, under the
0.2 ns reserve); its functional input holds with 0.41 ns at the fast
corner.

Each round's sizing had read the path as met before its reroute: l06's
third round sized it to +0.069 ns (two resizes and a pin swap) and the
reroute gave -0.011 ns. A resize or a pin swap hands the nets of the cell
that it touches from the extraction to the placement estimate, which reads
these two long nets about 0.1 ns faster than the routed wires. The first
run of the fourth round (flow/eco_drive.tcl at commit e0a21ef), which
buffered slow stages after sizing, therefore found no path under the margin
(+0.085 ns on the estimate, -0.011 ns extracted) and was stopped before its
reroute. Its second run crashed (signal 11 in ``sta::Path::vertex``): the
script queried pin properties between the paths that find_timing_paths had
returned, and the timer freed them. Commit 8f22983 takes the paths' pins by
name first and looks for the slow stages before sizing, on the extracted
wires; in a scratch session on l06's third round database it buffered the
two stages and the endpoint read +0.785 ns on the estimate.

Stage figures
-------------

Slow corner, worst setup slack, with the constraints read on the
extraction at 1.12 ("after sizing" and "after useful skew" are on the
placement estimate of the touched nets; "after reroute" is the next
round's first figure, on its input's extraction). Commits: 4f2db9e for
r18's rounds and finishing and for l06's; e0a21ef to 8f22983 for l07's
fourth round (two stopped runs, above) and 8f22983 for its finishing.

.. list-table::
   :header-rows: 1

   * - stage
     - r17 (base, before)
     - r18 (base)
     - l05 (final revision, before)
     - l06, l07 (final revision)
   * - routed, extracted (unchanged)
     - -0.444 ns
     - -0.444 ns
     - -0.503 ns
     - -0.503 ns
   * - first round (flow/eco.tcl): sram clock buffers; after sizing; useful skew buffers; after useful skew; delay cells; nets rerouted; after reroute; stage time
     - 1; -0.014 ns; 17; +0.063 ns; 113; 412; -0.204 ns; 3,058 s
     - 1 (map bank 1, 0.711 to 0.594 ns); -0.014 ns; 16; +0.080 ns; 114; 412; -0.034 ns; 2,649 s
     - 3; +0.017 ns; 19; +0.052 ns; 85; 344; -0.435 ns (read 0.38 ns tight); 3,179 s
     - 3; +0.017 ns; 19; +0.052 ns; 84; 343; -0.151 ns; 2,729 s
   * - second round (base flow/eco.tcl, final revision flow/eco_sizing.tcl): after sizing; useful skew buffers; delay cells; nets rerouted; after reroute; stage time
     - +0.056 ns; 5 groups; not recorded; 48; -0.029 ns; 1,847 s
     - +0.059 ns; 8; 1; 42; +0.005 ns; 1,221 s
     - -0.215 ns (read 0.38 ns tight); 17; not recorded; 0 counted; -0.411 ns (read 0.38 ns tight); 2,710 s
     - +0.073 ns; 8; 7; 0 counted (the incremental router removes the wires itself); -0.043 ns; 2,535 s
   * - third round (flow/eco_sizing.tcl): after sizing; useful skew buffers; after reroute; stage time
     - +0.063 ns; 1; +0.075 ns; 1,326 s
     - +0.046 ns; 0; +0.079 ns (final report); 1,188 s
     - not run
     - +0.069 ns (2 resizes, 1 pin swap); 1; -0.011 ns (l06's final report); 1,263 s
   * - fourth round (final revision, flow/eco_drive.tcl): drive buffers; after sizing; after reroute; stage time
     - 
     - 
     - 
     - 2 (eco4_drive_0 after the nor3_2, 0.685 ns; eco4_drive_1 after the nand3_1, 0.705 ns); +0.085 ns; +0.085 ns (l07's final report); 1,217 s
   * - flow's final report: setup slow; hold fast; cells; cell area
     - +0.075 ns; +0.031 ns; 80,624; 1,141,080 um2
     - +0.079 ns; +0.031 ns; 80,623; 1,141,118 um2
     - -0.411 ns; +0.029 ns; 81,968; 1,159,937 um2
     - +0.085 ns; +0.031 ns; 81,961; 1,159,605 um2

With the constraints read on the wires, each round's first figure is the
previous round's result as sign-off would read it, and the flow's final
report equals sign-off's worst setup slack to the picosecond on both
revisions (below). The base's first round lost 0.114 ns in its reroute
(r17: 0.267 ns), and the final revision's 0.203 ns (l05: 0.487 ns as the
flow read it).

Sign-off
--------

r18s is ``signoff run signoff/mosaicker.toml -j 8 --record --out
build/signoff/mosaicker-r18s`` on r18's views, and l07s is ``signoff run
signoff/mosaicker_lm.toml -j 7 --record --out
build/signoff/mosaicker_lm-l07s`` on l07's, each started as soon as its
views were written; the final revision's setup row was taken out of
signoff/pending before l07s started, since l07's final report read
+0.085 ns. The two ran side by side and nothing else heavy ran beside
them except the project's scripts, one at a time.

r18s passed every check, slack (30 of 30 items) and DRC (3 of 3 decks,
6,698 s) among them, and ended::

    SIGNOFF PASS mosaicker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

l07s passed every check, slack (30 of 30), frozen (4 of 4), goals (3 of
3) and DRC (3 of 3 decks, 7,079 s) among them, and ended::

    SIGNOFF PASS mosaicker_lm: 30 passed; not applicable: rebuilt, levels, faults, record

Worst slack by mode and corner, setup and hold (ns), from each run's
timing reports (the least slack in timing/MODE/CORNER/setup.rpt and
hold.rpt)::

    r18s  func  slow +0.079, +0.053   typ +1.907, +0.040   fast +2.898, +0.031
    r18s  shift slow +11.310, +0.053  typ +14.657, +0.040  fast +16.507, +0.031
    l07s  func  slow +0.085, +0.079   typ +1.901, +0.057   fast +2.920, +0.031
    l07s  shift slow +12.021, +0.101  typ +15.037, +0.057  fast +16.673, +0.031

The flow's final reports read +0.0786 and +0.0850 ns at the slow corner,
the same figures as sign-off's to the 0.1 ps that the reports print.
IR drop: 0.08% on VDD and on VSS (r18s); 0.07% on VDD and 0.08% on VSS
(l07s). Frame time in the bench: 13,209 cycles (base) and 14,179 cycles
(final revision).

The project's scripts, each make target that ``make signoff`` runs, run by
hand one at a time beside the two sign-off runs (``make -o lm-source``,
so that the final revision's source copy, which l07s was reading, was not
rewritten):

- base: utilization fails, 51.44% against 51% (unchanged; README); its
  fault run fails as it should. The clock report passes all eight SRAMs
  (0.541 to 0.648 ns ahead); its fault run fails as it should. Four-state
  passes (1,600 cycles) and both fault runs fail as they should. Scan
  shift passes 8 of 8 chains (5,846 flops, 1,706 cycles) and the
  broken-chain run fails chains 1 to 6 as it should. SRAM activity passes
  12 runs and its fault run fails as it should.
- final revision: utilization 53.25% (within 52.5 to 57.5%); judged
  against the base's 51% it fails as it should. The clock report passes
  all eight (0.402 to 0.604 ns); its fault run fails as it should.
  Four-state passes on its own copy of the bench. Scan shift passes 8 of 8
  chains (6,098 flops, 1,778 cycles) on l07's own netlist, and the
  broken-chain run fails as it should. SRAM activity passes 12 runs.

The worst paths between the clocks at the slow corner (clock report):
base, clk to axi_clk setup +3.049 and hold +0.463 ns, axi_clk to clk setup
+0.482 and hold +0.370 ns; final revision, clk to axi_clk +3.731 and
+0.443 ns, axi_clk to clk +0.165 and +0.672 ns. These include the 100 ps
of pin skew between the clocks that the SDC adds to the uncertainty.

CI rehearsal: ``.ci/run`` in a clean clone of 4f2db9e with an empty HOME,
niced beside the ECO rounds, passed in 5,037 s. The commits after it
change flow/eco_drive.tcl, the Makefile's ECO rounds and the final
revision's FINAL_FROM, flow/config.mk, signoff/pending and documents.

Release runs
------------

With r18s passed and signoff/pending empty, ``signoff run
signoff/mosaicker.toml -j 8 --release --out build/signoff/mosaicker-r18rel``
ran on the same views beside l07s. It ended::

    SIGNOFF PASS mosaicker: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the 16 figures of runs/signoff.csv that r18s had
just written (16 of 16). Its DRC (3 of 3, 1,679 s) left out the kit's extra
rules ("the kit's extra rules were not run: this is a release of over
10,000 cells"); r18s ran them and passed.

``signoff run signoff/mosaicker_lm.toml -j 8 --release --out
build/signoff/mosaicker_lm-l07rel`` was started when l07s ended, on the
same views, and ended::

    SIGNOFF PASS mosaicker_lm: 31 passed; not applicable: rebuilt, levels, faults

Its DRC too left out the kit's extra rules; l07s ran them and passed.
