Runs r17 and l05: useful skew and sram clock leads in the ECO, the router in incremental mode for later rounds
================================================================================================================

Run r17 (base) and run l05 (final revision) start from r16's and l04's
routed databases, whose inputs did not change: only the ECO rounds and the
finishing stages were run again, by ``make views`` and ``make lm-views`` in
this checkout on the build machine. The flow changed three times while
they ran (commits 88e7ff7, 701adba, fd78dea), as the rounds showed what
they needed; which commit made each stage is in the table below. Sign-off
of each revision (r17s, l05s) was started by hand with ``signoff run
signoff/NAME.toml --record`` as soon as its views were written.

The cause: clock arrival, not logic
-----------------------------------

r16s's and l04s's last misses were read on r16's and l04's final
databases with the slow extraction (a script outside the flow). Both
paths cross between copies of a lane clock gate (flow/place.tcl clones a
unit's gate for every 400 um of its registers), and the capture register
hangs on the earlier copy::

    r16: elevation_3[9]_reg/CLK   2.755 (gate copy u_cell_1, behind two delaybuf cells)
         weighted_4[20]_reg/CLK   2.317 (gate copy u_cell_2)      -0.097   slack (VIOLATED)
    l04: current[16]_reg/CLK      2.512 (u_cell_1)
         base_elevation_4[5]_reg/CLK  2.134 (u_cell_2)            -0.013   slack (VIOLATED)

The capture registers had room on their other side: the paths that
``weighted_4[20]_reg`` launches met by 1.00 ns or more and its hold met
by 0.79 ns (fast corner); ``base_elevation_4[5]_reg`` launched with 4.73
ns to spare and held with 0.45 ns. Sizing alone had stopped short of
these paths in both rounds of r16 and l04.

r16's map bank 1 clock pin led its 198 registers by 0.724 ns (0.3 to 0.7
wanted); the tree stage had placed it at 0.568 ns on the placement
estimate, and the routed tree moved it.

Fixes
-----

Commit 88e7ff7 (flow/eco.tcl, every round):

- Useful skew. After setup repair, each endpoint still under
  USEFUL_SKEW_TARGET = 0.15 ns whose register launches with
  USEFUL_SKEW_SETUP_RESERVE = 0.35 ns and holds (scan_en free, so shift
  paths count) with USEFUL_SKEW_HOLD_RESERVE = 0.2 ns goes behind a clock
  buffer of its own, with the other such registers of its leaf net; up to
  two stages, at most 40 buffers a round; sizing then runs again and the
  hold mending follows. On r16's final database one buffer took
  ``weighted_4[15]_reg/D`` from -0.060 to +0.035 ns.
- SRAM clock leads. An SRAM clock pin that leads its neighbours by more
  than the tolerance less ECO_LEAD_GUARD = 0.05 ns gets a clock buffer
  against the pin, while its read data keep 0.3 ns of setup slack. On
  r16's final database map bank 1 went from 0.724 to 0.608 ns.
- After insert_buffer on a clock net with the SPEF loaded, the worst slack
  that repair reads went stale: ``sta::worst_slack`` gave -5.833 ns on
  l04's final database while ``report_checks -slack_max -0.1`` found no
  path. ``sta::arrivals_invalid`` after the clock edits mends it, and the
  round calls it.

Commit 701adba added a third round (eco3) and fd78dea the way it runs,
after two crashes described below: flow/eco_sizing.tcl starts the global
router in incremental mode once the fillers are out, ends that mode with
the round's own global_route, and sizes only. The final revision's second
round runs it too, and the final revision stops after two rounds
(FINAL_FROM = eco2), so that both revisions' sign-off fit this session.

The crash in later rounds, found
--------------------------------

With useful skew in the first round, the crash that r16's record gave for
databases of two rounds reached the final revision's second round, on a
database of one::

    eco2 (l05, flow/eco.tcl)
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# odb::dbITerm::disconnect()
     4# rsz::SwapPinsMove::swapPins(...)

and with pin swaps left out, the base's third round stopped in a resize::

    eco3 (r17, 701adba)
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     5# rsz::BaseMove::replaceCell(...)

Both are the global router's database callbacks, reached while the router
had never been started in that session. In a scratch session on r17's
second round database, ``global_route -start_incremental`` ahead of the
repairs let the same sizing run through (-0.029 to +0.063 ns), and on
l05's first round database sizing with pin swaps ran through as well
(-0.435 to -0.215 ns), so the crash is the router's state, not the move.
This is the round that sign-off's own ECO advice describes
('signoff help closing', ECOs: global_route -start_incremental ahead of the
edits). flow/eco.tcl, which the first two rounds of r17 ran, does not
start it; the next change to that file should, and then every round can
run one script.

In the incremental rounds the script's count of rerouted nets reads 0: the
router removes the wires of the nets that the round touches, so none is
left for the script to destroy, and the detailed router routes them
again. The routed checks that follow (the router's DRC report, antennas,
and sign-off's routing, LVS and DRC checks) judge the result.

The base's second round was run twice. Its first run reached the end of
its reroute (1,905 s) and then stopped with ``invalid command name
"cement"`` at the last lines of flow/eco.tcl, because that file had been
rewritten in the checkout while the stage ran; make deleted its database.
The second run, on the same inputs, gave the same figures.

Stage figures
-------------

Slow corner, extraction at 1.12 (placement estimate for the "before
reroute" figures):

.. list-table::
   :header-rows: 1

   * - stage
     - r16 (base)
     - r17 (base)
     - l04 (final revision)
     - l05 (final revision)
   * - routed, extracted (unchanged)
     - -0.444 ns
     - -0.444 ns
     - -0.503 ns
     - -0.503 ns
   * - first round (88e7ff7): sram clock buffers; after sizing; useful skew buffers; before reroute; delay cells; nets rerouted; after reroute; stage time
     - not in that flow; -0.014 ns; not in that flow; -0.014 ns; not recorded; 397; -0.304 ns; 2,370 s
     - 1 (map bank 1, 0.711 to 0.594 ns); -0.014 ns; 17; +0.063 ns; 113; 412; -0.204 ns; 3,058 s
     - not in that flow; +0.017 ns; not in that flow; +0.017 ns; not recorded; 299; -0.552 ns; 2,468 s
     - 3 (frame buffers 1 and 3, map bank 1); +0.017 ns; 19; +0.052 ns; 85; 344; -0.435 ns; 3,179 s
   * - second round: script; after sizing; useful skew; before reroute; nets rerouted; after reroute; stage time
     - flow/eco.tcl; +0.042 ns; none; +0.042 ns; 113; -0.097 ns; 2,230 s
     - flow/eco.tcl (88e7ff7); +0.056 ns; 5 groups; +0.063 ns; 48; -0.029 ns; 1,847 s
     - flow/eco.tcl; +0.051 ns; none; +0.051 ns; 41; -0.013 ns; 1,367 s
     - first run: flow/eco.tcl, crashed (above); second: flow/eco_sizing.tcl (fd78dea); -0.215 ns; 17 buffers; -0.210 ns; 0 counted (the incremental router removed the wires itself); -0.411 ns; 2,710 s
   * - third round (fd78dea, flow/eco_sizing.tcl): after sizing; useful skew; before reroute; stage time
     - 
     - +0.063 ns (4 cells); 1 buffer; +0.063 ns; 1,326 s
     - 
     - 
   * - flow's final report: setup slow; hold fast; cells
     - -0.097 ns; +0.028 ns; 80,591
     - +0.075 ns; +0.031 ns; 80,624
     - -0.013 ns; +0.030 ns; 81,906
     - -0.411 ns (sign-off -0.026 ns, below); +0.029 ns; 81,968

The useful skew and the second round's smaller reroute cut the first
round's loss in the reroute from 0.290 to 0.267 ns (base) and from 0.569
to 0.487 ns (final revision); the second round's, from 0.139 to 0.092 ns.
The base's third round took -0.029 ns to +0.075 ns.

The final revision's figures from its first round on are the flow's view
of one port path, and that view was 0.385 ns too tight (below). The
final revision's second round stopped at -0.215 ns on
``tile_in_ready_reg/D``, a tile port path whose capture clock leads the
mean (l04's first round missed on the same endpoint). Useful skew kept it:
its data input held with 0.073 ns (scan_en free), under the 0.2 ns
reserve. Sizing with pin swaps reached the same -0.215 ns in the scratch
session above.

The flow against sign-off on the final revision's port path
-----------------------------------------------------------

l05's final report read -0.411 ns on ``tile_in_valid`` to
``tile_in_ready_reg/D``; l05s reads -0.026 ns on the same path. The
difference is all in the input delay's reference::

    flow (final report)      2.73    6.63 ^ input external delay   ... -0.41   slack (VIOLATED)
    sign-off (l05s)        2.3465  6.2465 ^ input external delay   ... -0.0263 slack (VIOLATED)

The SDC counts port budgets from the register whose clock arrival is
nearest the mean (``at_mean_arrival``, from sign-off's sdc.tcl), and picks
that register when it is read. flow/eco.tcl and flow/report.tcl read the
SDC before any wire is loaded, so their register was picked on unwired
clock arrivals and sat at 2.73 ns (near the 2.733 ns maximum) on the
extraction, where sign-off, which reads the SDC with the wires in, picks
one at the 2.346 ns mean. Every input port path was judged 0.38 ns tighter
in the flow than in sign-off; on the base no port path was near the
worst, and its flow report and sign-off agree (+0.075 ns both). The
final revision's first ECO round, whose worst path after its reroute was
the same port path, was judged the same way. The fix, for the next run,
is to read the constraints again once the SPEF is in, in both scripts. A
session on l05's final database outside the flow (flow/report.tcl's
reading order, then the SDC read a second time) gave::

    constraints read before the wires: setup -0.411 ns slow
    constraints read again after the wires: setup -0.028 ns slow
       2.348    2.348   clock network delay (propagated)
       3.900    6.248 ^ input external delay

within 2 ps of sign-off.

Sign-off
--------

r17s is ``signoff run signoff/mosaicker.toml -j 8 --record`` on r17's
views, started as soon as they were written, while the base's setup row
was still in signoff/pending. It passed 28 checks, DRC among them (3 of 3
decks, 7,132 s), and its verdict is SIGNOFF FAIL for one item only: slack
failed on "nothing fails under the pending row", since every setup item
passes. Its figures are in runs/signoff.csv. The row then came out
(commit 684c088), and a second run on the same views (r17s2, ``--out
build/signoff/mosaicker-r17s``) passed every check, slack (30 of 30 items) and DRC
(3 of 3, 6,746 s) among them, and ended::

    SIGNOFF PASS mosaicker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Timing in r17s, worst slack by mode and corner (ns)::

    func  slow +0.075 setup, +0.054 hold   typ +1.906, +0.041   fast +2.898, +0.028
    shift slow +11.316,      +0.054        typ +14.660, +0.040  fast +16.509, +0.028

IR drop is 0.08% on VDD and on VSS.

l05s (``signoff run signoff/mosaicker_lm.toml -j 7 --record``) passed
lock, design, bench, placement, size, antenna, structure, grid,
crossings, macros, equiv, coverage, parasitics, electrical, corners,
frozen, constrained, clocks, exceptions and sdc, and left slack open
(-0.026 ns on 1 of 13,104 endpoints, above); hold is met at all six
corner and mode pairs, worst +0.029 ns at the fast corner. About ten
minutes in, the machine's out-of-memory killer stopped the run's own
process (three sign-off runs, the CI rehearsal and the project's scripts side
by side on 48 GB); its DRC decks were left running without it and were
stopped. The checks that it had not reached were run again alone
(``--only gatesim,power,routing,ir,mutants,lvs,rtl,goals,levels,faults
--out build/signoff/mosaicker_lm-rest``): gatesim, power, routing, ir
(0.08% on each rail), mutants, lvs and rtl pass, levels and faults are
not applicable, and goals failed only because a run of those checks
measures neither the bench's frame time nor the die area ("this run
measured no figure bench_frame_cycles"). DRC of l05 was not run to its
end and is not judged, and runs/signoff.csv holds no figures of l05.

The project's scripts on r17: the clock report passes all eight SRAMs
(0.541 to 0.648 ns) and its fault run fails as it should; scan shift
passes 8 of 8 chains and its broken-chain run fails as it should;
utilization fails (51.44% against 51%, unchanged, README). The worst
paths between the clocks at the slow corner: clk to axi_clk setup +3.049
and hold +0.462 ns, axi_clk to clk setup +0.482 and hold +0.370 ns. On
l05: utilization 53.25% (passes), the clock report passes all eight
(0.403 to 0.604 ns), scan shift passes 8 of 8 chains (6,098 flops, 1,778
cycles) on l05's own netlist, each fault run failing as it should. The
four-state and SRAM activity runs, which read the RTL, were not run again
by hand; the CI rehearsal below ran the base's.

CI rehearsal: ``.ci/run`` in a clean clone of fd78dea with an empty HOME,
niced beside the sign-off runs, passed in 4,896 s.

