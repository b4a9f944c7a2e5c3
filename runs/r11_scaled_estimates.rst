Run r11: scaled wire estimates in every stage
=============================================

Commit 3ec3be3 from synthesis to the finished database in a build folder
of its own (``make finish``), judged by the flow's report on the extracted
SPEF scaled as sign-off scales it. ``signoff run`` was not run on it.

Every stage now estimates signal wires at 1.3 times the kit's figure at the
slow corner and 1.0 times at the fast one (WIRE_ESTIMATE_SCALE, from the
ratios in run r10), and the ECO keeps that estimate for the nets it
touches and repairs setup by sizing and pin swaps only.

.. list-table::
   :header-rows: 1

   * - stage
     - r08 / r09 (unscaled)
     - r11
   * - placement, setup (ideal clocks)
     - -0.09 ns, TNS -1.6 ns
     - -0.77 ns, TNS -26.2 ns
   * - clock tree, setup
     - +0.005 ns
     - -0.71 ns, TNS -5.3 ns
   * - global route, setup (global-route parasitics, unscaled layers)
     - -0.73 ns
     - -0.26 ns
   * - routed, extracted
     - -2.243 ns
     - -0.747 ns, hold -0.061 ns fast
   * - after eco, extracted
     - -0.638 ns
     - -0.463 ns, hold -0.008 ns fast
   * - after eco2, finished (flow report)
     - -0.576 ns at sign-off (r09)
     - -0.463 ns, TNS -2.69 ns; hold +0.021 ns fast; 10 electrical misses
   * - cell area without fill
     - 1,050,982 um2
     - 1,072,272 um2 (+2.0%)

The routed database now lands within 0.5 ns of the tree's figure, against
2.2 ns before. The second ECO round changed nothing in setup (sizing alone
reached no better than -0.512 ns in its own view), so what remains is
logic depth: the worst path at placement runs some 30 cells from
g_fusion_lane[1].u_fusion_lane.difference_4[6]_reg to fuse_write_data[157]_reg.
Stage times: place 870 s, cts 867 s, grt 204 s, route 2,854 s, eco 2,967 s,
eco2 1,464 s, under load from the runs beside it.

Next: sign-off of this database, and the setup paths in the fusion lanes.
