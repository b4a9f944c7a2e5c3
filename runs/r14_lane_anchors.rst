Run r14: the fusion lanes anchored over their banks
=====================================================

Run r13's worst path was lane 0's bank select into its read data select,
because both fusion lanes were placed at the east end of the band, far from
banks 0 and 1. Two ways to hold the lanes in place had failed at placement
in run r12 (a fence, GPL-0305, and spread registers held in place, -6.93
ns). This run first rebuilt commit 3874163's flow on a new build machine
through the clock tree, which reproduced r12's figures, and then tried
three placements from the same grid database, each in a build folder of
its own at 4 threads.

Where the lanes were
--------------------

Register positions by unit in the placed database (x of the lower left
corner, in um; banks 0 and 1 span x 0 to 1,569, banks 2 and 3 x 1,671 to
3,240):

.. list-table::
   :header-rows: 1

   * - unit
     - flow of 3874163, x p10 / p50 / p90
     - anchored (r14a), x p10 / p50 / p90
   * - g_fusion_lane[0] (447 registers)
     - 1,271 / 2,632 / 2,864
     - 481 / 824 / 1,399
   * - g_fusion_lane[1] (429 registers)
     - 1,987 / 2,711 / 3,028
     - 1,929 / 2,295 / 2,631
   * - lane 0's read data registers
     - 561 / 1,499 / 2,156
     - 
   * - u_registration (1,223 registers)
     - 1,048 / 2,355 / 3,035
     - 

The global placer's log also showed that the placement of 3874163 never
converged: its routability mode inflated cells seven times, and then the
Nesterov loop diverged and fell back to a snapshot at 21.7% overflow
(``GPL-0999 Revert to iter: 2229 overflow: 0.217``), which detailed
placement then legalized.

Trials
------

r14c, timing-driven global placement without the routability mode. The
placer's own repair added 11.9% of area, reported a worst slack of -8.7 ns
on its virtual repair, and placement's timing repair then started from
-23.0 ns (``fuse_write_data[23]_reg/D``). It was stopped there.

r14b, lane anchors without the routability mode. Each lane register's
output net gets one extra load, a fixed buffer in a grid of 10 um centred
over the lane's two banks, 400 um wide, 20 um inside the band above the
map row; the anchors are removed right after global placement. The lanes
came to their banks (lane 0 at x 846 median, lane 1 at 2,291), but the
placer diverged again and fell back to a snapshot at 22.1% overflow.

r14a, lane anchors with the routability mode, as in the flow. The placer
converged without a fallback (``Final placement area: 1022569.77
(+4.21%)``), and the lanes stand beside their banks (table above).

.. list-table::
   :header-rows: 1

   * - slow corner
     - flow of 3874163 (this machine; r12 gave the same)
     - r14b
     - r14a
   * - placement, setup (ideal clocks)
     - -0.373 ns, TNS -7.09 ns
     - -0.196 ns, TNS -2.08 ns
     - -0.090 ns, TNS -1.61 ns
   * - placement, congestion estimate
     - 0 overflow
     - 0 overflow, 47.75%
     - 0 overflow, 47.29%
   * - clock tree, setup
     - -0.287 ns, TNS -1.83 ns
     - not run
     - -0.126 ns, TNS -0.63 ns
   * - clock tree, hold and electrical
     - met, none
     - 
     - met (+0.046 ns fast), none
   * - global route (r14a only)
     - 
     - 
     - setup -0.038 ns, hold -0.085 ns before the ECO, 0 overflow

r14a's placement became the flow (commit 44a3941). Its worst paths after
the tree are no longer in the lanes: they are the AXI4-Lite request's
crossing into the clk domain (``request_reg`` to ``range_max[5]_reg``,
-0.13 ns, through a hold delay cell and five fanout buffers) and, at
placement, the solver's multiplier.

Stage times at 4 threads: placement 813 s (3874163), 703 s (r14a); clock
tree 482 s and 462 s.

ECO on global routes, tried and withdrawn
-----------------------------------------

Commit bca46a0 made the ECO round time the nets it touches on incremental
global routes, with the layer capacitance scaled per corner, instead of
placement estimates. On r14a's global-route database (a trial with no
SPEF) the round ran to its reroute, once each hold cell was made in the
database directly: with the routes incremental, every insert_buffer
legalized the whole block (20 to 40 s a cell). On r14a's routed database
it failed twice. insert_buffer against an SRAM pin crashed the legalizer
(signal 8 in ``dpl::Opendp::pointOffMacro``), and once those buffers came
ahead of the global route, repair_design stopped on a net whose global
route reached only one of its two pins::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_214144_/Y'
   and net '_015783_' at grid (1551600, 406800): found route to 1 pins, expected 2

The global route of the routed database had left about a thousand pins
without a route (``EST-0026 Missing route to pin``). The ECO went back to
the placement estimate of 44a3941, and the second round repairs what the
first round's reroute leaves, on its own extraction.

Routing and the first ECO round
-------------------------------

r14a's global route database was routed (3,098 s at 8 threads, no
violation left, antennas clean after the router's own repair rounds) and
extracted. The worst path was no longer in the lanes but a long wire
behind a small cell:

.. code-block:: text

     5    0.261    1.652    1.219    4.661 ^ fanout12722/X (sg13g2_buf_1)
     1    0.194    1.253    1.049   10.272 ^ _226286_/Y (sg13g2_nor2_2)
                   0.207    0.011   10.931 ^ u_map_store.u_bank_3.u_macro/A_REN
                                    -0.701   slack (VIOLATED)

The first ECO round (commit f667c54, 3,262 s) resized 55 cells, buffered
two SRAM inputs and split two clock leaf nets; its own view read -0.062
ns after setup repair and +0.030 ns of hold after 85 delay cells. It
rerouted 1,060 nets. Its result, extracted, read -0.228 ns (TNS -0.64 ns),
hold -0.003 ns at the fast corner and +0.004 ns at the slow one. The worst
path then lay inside lane 1, again behind small cells on long wires:

.. code-block:: text

     2    0.181    1.170    0.935    4.168 ^ _145471_/Y (sg13g2_nor2_2)
     1    0.111    1.456    1.427    7.368 ^ _145685_/Y (sg13g2_xnor2_1)
                                    10.795   data arrival time
                                    -0.228   slack (VIOLATED)

Against run r13 (routed -0.823 ns, -0.673 ns after the first round), the
anchored lanes left 0.445 ns less to repair after the round.

Second ECO round, finish and sign-off (r14s)
--------------------------------------------

The second round (1,131 s) read -0.228 ns on the first round's
extraction, repaired it to +0.008 ns in its own view with 6 delay cells
for hold, and rerouted 204 nets. The finished database's own report read
setup -0.031 ns on one endpoint (tile_out_ready into tile_out_data[2]_reg,
an input port path), hold +0.078 ns slow and +0.030 ns fast, and one
capacitance miss.

r14s is ``signoff run signoff/mosaicker.toml -j 8 --record`` on that
build, in the checkout beside the locked limits, started while the views
were written. Its slack, read from its own timing tables:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, ns
     - hold, ns
   * - func
     - slow
     - +0.022
     - +0.078
   * - func
     - typical
     - +1.918
     - +0.047
   * - func
     - fast
     - +2.934
     - +0.004
   * - shift
     - slow, typical, fast
     - +10.920, +14.510, +16.454
     - +0.078, +0.047, +0.004

.. code-block:: text

   FAIL  electrical   17 of 20 items passed, 221 s
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
       g_fusion_lane[0].u_fusion_lane.map_read_data[86]_reg/Q 301.6 fF (at most 300)
   FAIL  slack        30 of 37 items passed, 226 s
     fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
       mosaicker:slack:setup/func/slow_1p08V_125C: remove the row
   PASS  ir           2 of 2 items passed (0.08% VDD, 0.09% VSS)
   PASS  lvs          10 of 10 items passed, 1358 s

The slack check's misses are the r13s pending rows, under which nothing
failed any more; the rows were removed after the run. The remaining
capacitance pin is 1.6 fF over on a net that the second round rerouted
after repairing the electrical rules with no margin. Power, routing,
antennas, grid, macros, crossings, clocks, constraints, equivalence,
gate-level runs, mutants and coverage passed. DRC had not finished when
this record was written: one of sign-off's deck runs (extra0) was still
going after 77 minutes. The deck runs that had ended had written their
marker files, which were read before the check's verdict: back.lyrdb holds
804 markers of rule M1.b and wells.lyrdb 8 of NW.b1, and the other six
hold none. A likely cause, not yet shown: each ECO round places the filler
cells after its detailed route, where the global route stage places them
before it (the closing notes of the sign-off command say fillers placed
before detailed routing are clean).

The project's scripts on the same build: scan shift passed (8 chains, and
the broken-chain run failed chains 1 to 6 as it should); the utilization
script failed at 51.44% against 51%; the clock report failed on
u_frame_buffer.u_sram_3, clocked 0.242 ns ahead of its 111 registers
(0.3 to 0.7 ns wanted), with the other seven SRAMs 0.426 to 0.653 ns
ahead, and found the worst paths between the clocks at the slow corner at
+0.468 ns (clk to axi_clk, hold) and +0.678 ns (axi_clk to clk, setup).
The four-state and SRAM activity runs passed on this RTL earlier in the
session, with their failing demonstrations.
