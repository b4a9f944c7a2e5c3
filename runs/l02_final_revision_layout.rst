Run l02: the final revision through the tree, global and detailed routing
=========================================================================

The final revision was built with the lane anchors of run r14a (commit
44a3941 and on), in the base build's frozen floorplan and grid, with
``make lm-place`` and the later stages at 4 threads (8 for routing).

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - l01 (without anchors)
     - l02
   * - placement, setup (ideal clocks)
     - -0.214 ns, TNS -7.42 ns
     - -0.183 ns, TNS -3.48 ns
   * - lane registers, median x
     - lane 0 at 2,564 um, lane 1 at 2,662 um
     - lane 0 at 774 um, lane 1 at 2,302 um
   * - clock tree
     - -0.405 ns, TNS -1.96 ns (this session, before the anchors)
     - setup +0.036 ns, hold +0.051 ns fast, no electrical miss
   * - global route, with the base's adjustments
     - 
     - stopped: 35 gcells over (GRT-0116)
   * - global route, Metal3 0.40 and Metal5 0.05
     - 
     - setup +0.090 ns, hold -0.020 ns before the ECO, no overflow

The placer diverged in this run and fell back to a snapshot (``GPL-0999
Revert to iter: 1035 overflow: 0.215``), as it did for the base without
anchors; the final revision's placement was not made to converge.

With the base's layer adjustments (0.45 on Metal3, 0.1 on Metal5), global
routing left 35 gcells one track over, 7 on Metal3 and 28 on Metal5,
nearly all in the gcell column x 1,339.2 to 1,346.4 um from y 245 to 698
um:

.. code-block:: text

   Metal3          297770        214019           71.87%             1 /  0 /  7
   Metal5          494640        283923           57.40%             1 /  0 / 28
   [ERROR GRT-0116] Global routing finished with congestion.

That column holds the VDD strap at x 1,340.4 to 1,342.4 um, whose via
stack puts a pad on Metal5 (1.93 x 0.62 um) at every rail, every 7.56 um,
in the middle of the band where the east-west traffic between the lanes,
the solver and registration crosses. The final revision holds back 0.05
less on Metal3 and Metal5 (LM_LAYER_ADJUSTMENTS in the Makefile, commit
c907b59), which freed about one track in those gcells; the base keeps its
own adjustments, with which its global route had no overflow.

Detailed routing took 4,871 s at 8 threads, with three antenna repair
rounds (13, then 1 violation after the first two).

The first ECO round (3,013 s) started from -1.046 ns on the routed and
extracted database (hold -0.027 ns fast), repaired to +0.042 ns in its
own view with 77 delay cells, and rerouted 1,296 nets. Its result,
extracted, read -0.233 ns, hold +0.028 ns fast and +0.098 ns slow. The
second round repaired to -0.084 ns in its own view, added 3 delay cells
and rerouted 125 nets. The finished database's report read setup -0.127
ns (TNS -0.235 ns), hold +0.098 ns slow and +0.030 ns fast, no electrical
miss, 78,264 cells and 1,103,514 um2, and its GDS was written. Its
utilization is 53.25% (utilization script with the range 52.5% to 57.5%,
PASS).

l02s is ``signoff run signoff/mosaicker_lm.toml --only timing,frozen``
on that build (a partial run, no sign-off; the layout, deck, power and
function checks of the final revision's layout have not run):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 72 s
   PASS  electrical   19 of 19 items passed, 142 s
   FAIL  slack        29 of 30 items passed, 143 s
     fail setup/func/slow_1p08V_125C: -0.12703 ns (at least 0),
       g_fusion_lane[1].u_fusion_lane.current[16]_reg/Q to
       g_fusion_lane[1].u_fusion_lane.base_elevation_4[8]_reg/D;
       1 of 13106 endpoints miss, by 0.127 ns in all
   PASS  clocks       16 of 16 items passed, 315 s
   figures: period_ns=8.695 setup_slack_ns=-0.12703 hold_slack_ns=0.030085

The flow's report and sign-off agree on the worst path to the
picosecond. It is a path inside lane 1, as after the base's first ECO
round; the final revision's views and hand-off Liberty have not been
built.
