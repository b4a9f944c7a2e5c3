Runs r16 and l04: the flow's own transition limit, sram diodes after repair, locked ECO legalization
==================================================================================================

Run r16 (base) and run l04 (final revision) are one ``make -j2 views
lm-views`` on commit 6179989, from the grid stage (synthesis unchanged) to
GDS and hand-off views, in this checkout on the build machine. Sign-off
of each was started by hand as soon as its views were written, with
``signoff run signoff/NAME.toml --record`` (r16s, l04s), so that the final
revision's run, which finished first, did not wait for the base's. The
project's scripts were then run by hand on both builds. The final
revision started from r16's grid database, as the flow has it.

The cause: what routing did to r15
----------------------------------

r15 met setup within 0.1 ns after the tree and missed it by 1.420 ns once
routed (l03: 1.312 ns). Before changing anything, the worst routed path of
r15 and the base's worst sign-off path were timed on r15's own stage
databases (the tree's placement estimate, the global routes and the routed
extraction at sign-off's 1.12 capacitance) with a script outside the flow.

The routed worst path ran from ``owner[1]_reg`` to the bit mask inputs of
map bank 0 (``u_map_store.u_bank_0.u_macro/A_BM[36]``). At the tree stage
the same path met by +0.379 ns and ended::

    8    0.046    0.300    0.316   10.274 ^ fanout14923/X (sg13g2_buf_1)
    8    0.051    0.110    0.328   10.602 ^ load_slew10220/X (sg13g2_buf_4)
    5    0.028    0.069    0.215   10.816 ^ split_314938/X (sg13g2_buf_4)

Routed, it had six more single buffers (``fanout15531``, ``15537``,
``15542``, ``15543``, ``15551``, ``15573``, 0.22 to 0.30 ns each)::

    8    0.035    0.229    0.257   12.448 ^ fanout15531/X (sg13g2_buf_1)
                                    -1.420   slack (VIOLATED)

Those buffers were made by the global-route stage's electrical repair,
whose log of r15 read ``RSZ-0035 Found 36 fanout violations`` right after
``1320 antenna diodes at the srams``; the tree stage had found none. The
stage put a diode beside every sram input before its repair, and
repair_design counts a diode as a load, so every net that drove five to
eight sram pins went over the kit's fanout of 8 and was split. Sign-off
does not count diodes as fanout ("antenna diodes count as capacitance, and
not as fanout", its electrical note). The global routes' own estimate hid
this: they gave the path's nand2_1 69 fF, where the scaled placement
estimate gave 155 fF and the extraction 181 fF, so the stage's report read
+0.018 ns.

The base's worst sign-off path (r15s) ended on an xnor2_1, which has no
larger size, driving a long wire: 116 fF at 1.50 ns of slew after the tree
and 129 fF at 1.66 ns routed. At the tree stage 1,612 driver pins had
more than 0.8 ns of slew, 919 more than 1.0 ns; repair stops at the kit's
2.5 ns less the 20% margin, so none of them was touched.

Fixes in commit 6179989
-----------------------

- The stages before routing (placement, tree, global route) and the ECO
  rounds hold every net to FLOW_MAX_TRANSITION = 1.0 ns, set in the flow's
  session only (the SDC keeps the kit's limit): 0.8 ns with the 20% margin
  before routing, 0.9 ns with the ECO's 10%.
- The global-route stage puts the sram antenna diodes in after its
  electrical and hold repair.
- The ECO rounds keep nets that are over the fanout limit only by diodes,
  and whose driver is inside the slew limit, away from repair_design and
  repair_timing (``set_dont_touch``), and lift that before the hold step.
- The ECO rounds legalize with every cell that the round neither added nor
  resized locked, so that only the round's own cells and their nets move;
  should that legalization fail, every cell may move.
- The global-route stage also prints its timing on the scaled placement
  estimate, the one to judge by. The final report gives fanout that is
  over only by diodes apart (``fanout_over_by_diodes``).

A trial of the changed ECO script, cut short before its detailed route, on
r15's routed database (a scratch build; not in the flow) read setup at
+0.055 ns before the reroute, against -0.157 ns in r15's own first round.
Its locked legalization failed on 9 upsized flip-flops (``DPL-0036``) and
the fallback moved every cell, which would have rerouted 3,576 nets: the
fallback is coarse, and a failure there is listed as a weakness. In r16
and l04 the locked legalization succeeded in all four rounds.

Stage figures
-------------

Slow corner, as each stage's log gives it (placement estimate before
routing, extraction at 1.12 after):

.. list-table::
   :header-rows: 1

   * - stage
     - r15 (base)
     - r16 (base)
     - l03 (final revision)
     - l04 (final revision)
   * - placement: electrical repair
     - 
     - 2,702 slew, 716 fanout, 310 capacitance; 10,882 buffers in 2,737 nets (900 s)
     - 
     - 
   * - placement, setup
     - -0.093 ns, TNS -0.89
     - -0.472 ns, TNS -1.27
     - -0.634 ns, TNS -8.30
     - -0.703 ns, TNS -5.81
   * - clock tree, setup
     - -0.056 ns, TNS -0.14
     - -0.075 ns, TNS -0.08
     - +0.022 ns
     - +0.031 ns
   * - global route: fanout repairs; setup on the global routes; on the placement estimate; overflow
     - 36; +0.018 ns; not printed; 0
     - 0; -0.133 ns; -0.082 ns; 0
     - not recorded; -0.102 ns; not printed; 0
     - 0; -0.058 ns; +0.031 ns; 0
   * - detailed route
     - 3,923 s (8 threads)
     - 5,071 s (8 threads)
     - 4,514 s (7 threads)
     - 4,541 s (7 threads)
   * - routed, extracted
     - -1.420 ns
     - -0.444 ns
     - -1.312 ns
     - -0.503 ns
   * - first ECO round: before its reroute; nets rerouted; after it; stage time
     - -0.157 ns; 2,062; -0.133 ns; 4,339 s
     - -0.014 ns; 397; -0.304 ns; 2,370 s
     - +0.004 ns; 1,209; -0.795 ns; 2,767 s
     - +0.017 ns; 299; -0.552 ns; 2,468 s
   * - second ECO round: before its reroute; nets rerouted
     - -0.135 ns; 168
     - +0.042 ns; 113
     - -0.297 ns; 180
     - +0.051 ns; 41
   * - flow's final report
     - -0.099 ns, TNS -0.20
     - -0.097 ns, TNS -0.21
     - -0.445 ns, TNS -1.11
     - -0.013 ns, TNS -0.013
   * - cells after routing
     - 76,847
     - 80,591
     - 78,262
     - 81,906

The diodes after repair and the transition limit took the routed figure
from -1.420 to -0.444 ns in the base and from -1.312 to -0.503 ns in the
final revision, and the locked legalization cut the first round's reroute
from 2,062 to 397 nets and 1,209 to 299. r16 ends with 3,744 more cells
(4.9%) and 57,560 um2 more cell area than r15.

What the reroute still costs
----------------------------

Each ECO round's estimate still reads better than its reroute gives:
-0.014 to -0.304 ns and +0.042 to -0.097 ns in the base, +0.017 to -0.552
and +0.051 to -0.013 ns in the final revision. The first round of l04 then
missed on ``tile_in_ready_reg/D`` (a tile port path whose capture clock is
0.62 ns ahead of the mean), and the final revision's last miss in sign-off
(l04s, -0.013 ns on 1 of 13,104 endpoints) is a lane path of about 40
cells whose launch register hangs on a later copy of the lane clock gate
than its capture register (2.512 against 2.134 ns of clock arrival)::

    g_fusion_lane[1].u_fusion_lane.current[16]_reg/CLK   2.5124
    ...
    g_fusion_lane[1].u_fusion_lane.base_elevation_4[5]_reg/CLK  10.8291 (2.134 after the edge)
                                       -0.0135   slack (VIOLATED)

The base's last flow-report path (r16, -0.097 ns) is of the same kind:
``g_fusion_lane[1].u_fusion_lane.elevation_3[9]_reg`` to ``weighted_4[20]``,
launched at 2.75 ns and captured at 2.32 ns, through five wire buffers
along the band.

Final revision equivalence
--------------------------

l03s had left two registers of the solver's multiplier undecided
(``u_solver.u_multiplier.low_product[32]_reg`` and ``[33]_reg``). The
equivalence check alone, on l03's saved stage databases in a configuration
of its own outside the repository (``--only equiv``), passed on the tree,
routed and first ECO databases and left the same two registers undecided
on the second ECO database: the second round's sizing and pin swaps made
the proof hard, not the RTL or the synthesis. The check's ABC script uses
a fixed conflict limit (``&sat -a -z -C 50000``), and the configuration's
patience of 12 in place of 4 did not change it. l04's final netlist passes
the check in full (l04s), and the pending row is removed.

Final revision scan shift: the base's netlist was being shifted
----------------------------------------------------------------

The chain lengths that ``make lm-scan-shift`` printed in r16 (820 and 821
flops) were the base's, where the final revision's placement had stitched
856 and 857. The Makefile exports its variables, and ``SCAN_NETLIST`` and
``SCAN_CHAIN_FILE`` were set with ``?=`` from ``$(BUILD)``: the sub-make of
the final revision took the base's paths from its environment. Every
earlier final revision scan shift figure (l02, l03) therefore rests on the
base's netlist and is withdrawn. Both are now set with ``=``. On l04's
layout netlist the scan shift passes 8 of 8 chains (6,098 flops, 1,778
cycles), and its broken-chain run fails chains 1 to 6 and passes 0 and 7,
as it should.

A third ECO round, tried again
------------------------------

A third round of the flow's ECO script on l04's final database (a scratch
build, not in the flow) stopped in its first setup repair, as the trials
on l03 had::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# odb::dbITerm::disconnect()
     4# rsz::SwapPinsMove::swapPins(sta::Instance*, sta::LibertyPort*, sta::LibertyPort*)

It stopped the same way with every net's routing guides cleared first
(80,617 nets), so stale guides are not the cause. The second round on a
database of one round runs; a database of two rounds is what the repair
cannot take.

Sign-off
--------

r16s and l04s passed every check that had ended at landing except slack
(setup at the slow corner, functional mode; above) and, only because the
run read the pending rows as they stood at its start, electrical (base)
and equiv (final revision), whose rows said nothing failed under them.
Hold is met at all six corner and mode pairs: worst +0.028 ns (r16s) and
+0.030 ns (l04s), both at the fast corner. IR drop is 0.08% and 0.08%
(r16s) and 0.07% and 0.08% (l04s) on VDD and VSS. The DRC decks had not
ended at landing, nor had the checks after them (levels, goals, faults,
record), so DRC of r16 and l04 is not judged here and runs/signoff.csv
was not written by these runs.

The project's scripts on r16: utilization fails (51.44% against 51%, as
in r15), the clock report fails map bank 1 (0.724 ns ahead of its 198
registers, 0.3 to 0.7 ns wanted; the tree stage had 0.568 ns at the
placement estimate), and scan shift, four-state and SRAM activity pass,
each fault run failing as it should. On l04: utilization 53.25% (passes),
the clock report passes all eight SRAMs (0.393 to 0.700 ns), scan shift
passes on l04's own netlist, four-state and SRAM activity pass. The worst
paths between the clocks at the slow corner: clk to axi_clk setup +3.049
and hold +0.462 ns, axi_clk to clk setup +0.482 and hold +0.370 ns (r16);
+3.734, +0.441, +0.165 and +0.675 ns (l04).
