Run r10: ECO rounds on run r08's database, and why the ECO misjudged
===================================================================

Trials of a second ECO round, each started from r08's ECO database (the
database that r08 signed off from) and judged by the flow's own report on
the extracted and scaled SPEF (``flow/report.tcl``), which read the same
setup figure as sign-off on r08. None of these trials went through
``signoff run``.

Why the r08 ECO read -0.05 ns and sign-off -0.71 ns
---------------------------------------------------

The ECO reads the extracted SPEF and repairs on it. A net that a repair
creates or changes loses its extracted parasitics; with no estimate in
place, the timer then gave that net no wire at all. The ECO log says so
twice: ``[WARNING EST-0027] no estimated parasitics. Using wire load
models.`` (no wire load model is defined). Every buffer that repair_design
inserted, and every net that a resize or pin swap touched, was timed as if
it had no wire, so the ECO's -0.05 ns after repair was no prediction of the
routed result. r08's record put the gap down to the reroute lengthening the
nets; the extracted capacitance of the nets common to the routed and the
ECO database did not support that (the summed capacitance fell from 792.8
to 786.0 pF, and 31 nets grew by more than 20 fF).

The placement estimate itself is low against extraction. On r08's final
database (placement estimate written with ``estimate_parasitics
-placement -spef_file``, compared net by net with the extracted SPEF):

.. list-table::
   :header-rows: 1

   * - estimated wire capacitance
     - nets
     - extracted / estimated, median
     - 90th percentile
   * - under 10 fF
     - 57,103
     - 0.96
     - 1.31
   * - 10 to 30 fF
     - 8,123
     - 1.02
     - 1.23
   * - 30 to 100 fF
     - 5,209
     - 1.09
     - 1.40
   * - 100 to 200 fF
     - 875
     - 1.22
     - 1.47
   * - 200 fF and over
     - 157
     - 1.18
     - 1.36

Sign-off scales the extraction by 1.12 at the slow corner, so the long
nets that set the slow paths read about 1.2 to 1.4 times the estimate
there. The SRAM read data nets show it most: u_frame_buffer.u_sram_0's
A_DOUT[9] was estimated at 53 fF of wire, extracted at 75.6 fF (a 150 um
run along the macro's edge beside the other read data wires), and read
89.4 fF at the slow corner against the pin's 64 fF.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - ECO code
     - after repair (ECO's view)
     - routed, extracted (flow report)
   * - r10a
     - commit f34bcc5: second round, SRAM read data buffers at the pin,
       clock leaves split, estimates still missing
     - setup +0.005 ns
     - setup -0.473 ns (TNS -13.1 ns), hold +0.030 ns fast,
       38 electrical misses (119 in r08)
   * - r10b
     - commit b5ff65f: placement estimate (scaled 1.3 at the slow corner)
       made before the SPEF is read
     - setup -0.423 ns
     - setup -2.218 ns (TNS -5.1 ns), 26 electrical misses

r10a bought 0.24 ns on the same database, and its read data buffers and
clock leaf splits took the SRAM read data misses and the slow clock pins
away (run r09 confirms both at sign-off). Its repair figure was again no
prediction.

r10b's repair figure was honest, and its buffering strung 45 single
rebuffer cells along one side path (into
g_fusion_lane[0].u_fusion_lane.merged_weight_4[3]_reg), which routed to a
2.2 ns miss on that one path; the rest of the design improved (TNS -5.1 ns
against -13.1 in r10a). A scripted test on r10b's final database removed
the 138 buffers that stood in runs of four or more (slack -0.650 ns on the
extraction) and then crashed in repair_timing's pin swap
(``grt::GlobalRouter::addDirtyNet``, signal 11), so the ECO now repairs
setup by sizing and pin swaps only (commit 3ec3be3), and removing runs
stays in the clock-tree stage, where it works on placement estimates.

r10b also had to move ``remove_fillers`` ahead of the estimate: removed
after it, the first ``insert_buffer`` stopped with EST-0104 (inconsistent
parasitics state).

What this leaves. On honest estimates the ECO reaches about -0.42 ns from
r08's database; the misses are set before routing, where placement and the
clock tree repaired against the unscaled estimate and so closed paths that
extraction reopened by 2.2 ns (r08: +0.005 ns after the tree, -0.73 ns on
global-route parasitics, -2.24 ns extracted). Run r11 scales the estimate in
every stage.
