Run r07: first full pass to GDS and sign-off
============================================

The r06b database was taken through global routing, detailed routing, a
first ECO, finishing and the GDS, and ``signoff run`` was run on it in full
(both modes, every corner) as ``build/signoff-r07``, from a copy of the
final database and GDS. Flow commits fe972f9 to the run's working tree;
the stages were reworked during the run, as described below, and the
record of each rework is here.

Stages and times (four threads, eight for detailed routing and the ECO):
global route stage 259 s, detailed route 3,116 s (38 minutes for the first
pass, then one antenna round), ECO 933 s, finishing 53 s, GDS 13 s.

What happened, in order
-----------------------

Global-route repair stalled. Hold repair on global-route parasitics, in an
incremental global route and then outside one, stayed at its first
endpoint for over 15 minutes in two runs (199 endpoints, worst
``u_frame_buffer.u_sram_2.u_macro/A_DIN[47]``, -0.18 ns fast). The stage
now repairs on placement estimates and routes once. Global routing then
reported no overflow on any layer, the channels included (DR10):

.. code-block:: text

   Total          1273255        595875           46.80%             0 /  0 /  0

Detailed routing converged to no violation, and one antenna round left no
violation on the router's count. 1,320 diodes were placed beside the SRAM
pins before global routing.

The flow's own extraction misled. Read in the session that had extracted
it, the routed database showed setup +1.09 ns and hold -0.75 ns at the
slow corner. Written to SPEF and read back in a fresh session, as sign-off
reads parasitics, the same database showed setup -1.57 ns and hold
-0.07 ns. A detailed route started in the extracting session also stopped
on non-orthogonal wires (DRT-1010), since extraction alters the wires.
Extraction now runs in a session of its own and every later step reads
the SPEF.

Hold repair stalled on extracted wires too, so the ECO stage mends hold by
hand: one delay cell in front of each data pin short of hold, per round,
where setup can pay for it. Setup and electrical repair on the SPEF took
under a minute and brought setup from -1.57 to +0.05 ns.

Sign-off of that first ECO (``build/signoff-r07``)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, structure, size, placement, grid, coverage,
       crossings, macros, equiv, rtl, parasitics, corners, exceptions,
       constrained, sdc, power, ir, lvs, routing, gatesim, drc, goals
     - pass
   * - slack
     - setup -1.00 ns at the slow corner (432 endpoints), from
       ``g_fusion_lane[0].u_fusion_lane.enter_tag[10]_reg`` to a map bank's
       A_ADDR[6]; hold met
   * - electrical
     - 79 slew and 81 capacitance misses at the slow corner (worst 2.88 ns
       against 2.51, 348 fF against 300); 41 SRAM read data pins over
       64 fF at the typical corner (worst 80.5 fF)
   * - antenna
     - 20 nets over the ratio of 200 (worst 229) after the ECO's reroute
   * - clocks
     - clock pin slew 152.6 ps against 150 at the typical corner on three
       pins (``cell_address[3]_reg/CLK``)

The setup and slew misses have one cause. Sign-off reads the slow corner's
wires at 1.12 times the nominal capacitance of the kit's extraction rules
(and the fast corner's at 0.88), while the flow read nominal values. The
flow now scales its own SPEF the same way for each corner
(``flow/scale_spef.py``), and the ECO repairs against those. Read so, the
routed database of r07 missed setup by 2.24 ns before the ECO. The
antenna misses came from the ECO's reroute, which had no antenna round;
it now has one.

drc passed (3 of 3 items, 5,729 s on a loaded machine), with the SRAM
treated as the kit's black box and density not checked. The record check
failed, since runs/signoff.csv has no row until a run with ``--record``.
mutants stayed at 25 of 30 (pending). Not checked in this run: the
project's scan shift and clock scripts on the final netlist (run in r08).
