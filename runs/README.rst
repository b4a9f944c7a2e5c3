Runs
====

Each run that decided something has a record beside this table. Slack is
at the slow corner for setup and the fast corner for hold, with 5% derates,
at the stage reached (ideal clocks through r04).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS, ns
     - setup TNS, ns
     - hold WNS, ns
     - overflow
     - DRC
     - cell area, um2
   * - r01
     - 6ee356c
     - synthesis, four and two lanes
     - 
     - 
     - 
     - 
     - 
     - 1,645,000 and 1,411,000 (with ABC buffers)
   * - r02, four lanes
     - 6ee356c
     - placement
     - -1.76
     - -21.56
     - -0.21
     - 0
     - not run
     - 1,015,605
   * - r02, two lanes
     - 8f0f574
     - placement
     - -0.51
     - -10.30
     - -0.20
     - 0
     - not run
     - 903,664
   * - r03
     - d315a8a
     - placement
     - -1.51
     - -16.6
     - -0.23
     - 0
     - not run
     - 928,067
   * - r03a
     - 3da9b5e
     - placement, no rebuffering
     - -2.06
     - -86.5
     - -0.23
     - 0
     - not run
     - 926,596
   * - r04
     - 5b57047
     - placement
     - -0.13
     - -2.29
     - -0.22
     - 0
     - not run
     - 946,661
   * - r05
     - 5b57047
     - clock tree, setup and hold repair
     - -1.39
     - -8.18
     - +0.050
     - not run
     - not run
     - 1,021,632

   * - r06a
     - 0b41ed5
     - clock tree, gate copies and scan chains
     - -0.43
     - 
     - +0.050
     - 0 (placement estimate)
     - not run
     - 1,035,391
   * - r06b
     - 1948878
     - clock tree, buffer runs removed
     - +0.005
     - 0
     - +0.050
     - 0 (placement estimate)
     - not run
     - 1,035,151
   * - r07
     - fe972f9 to 41c35b3
     - routed, first ECO, full sign-off
     - -1.00 (sign-off)
     - 
     - met (sign-off)
     - 0 (global route)
     - 0 (router and sign-off drc)
     - 1,046,038
   * - r08
     - 41c35b3
     - ECO on scaled parasitics, sign-off without drc and mutants
     - -0.71 (sign-off)
     - -20.06
     - met (sign-off)
     - 0 (global route)
     - 0 router markers; drc not run
     - 1,048,723
   * - r09
     - f34bcc5
     - make signoff in one piece from a clean clone, full sign-off
     - -0.576 (sign-off)
     - -12.73
     - -0.026 (sign-off, one endpoint)
     - 0 (global route)
     - 0 (sign-off drc)
     - 1,050,982
   * - r10
     - f34bcc5 to 3ec3be3
     - ECO trials on r08's database, flow report only
     - -0.473 and -2.218
     - -13.1 and -5.1
     - met
     - 0 (global route)
     - not run
     - 1,050,407 and 1,054,952
   * - r11
     - 3ec3be3
     - scaled wire estimates in every stage, to both ECO rounds, flow report only
     - -0.463
     - -2.69
     - +0.021
     - 0 (global route)
     - not run
     - 1,072,272
   * - r11s
     - 48314db (flow of 3ec3be3)
     - sign-off of r11's database, --only timing,layout
     - -0.463 (sign-off)
     - -2.69
     - -0.008 (sign-off, shift mode, one endpoint)
     - 0 (global route)
     - not run
     - 1,072,272
   * - r12
     - 90a0f02 to 1c2f78b
     - closing flow to global routing, three attempts stopped there
     - -0.287 (tree), -1.143 (global route)
     - -1.83 (tree)
     - met (tree)
     - 9, then 0 with the new adjustments
     - not run
     - 1,073,120
   * - r13, r13s
     - 1c2f78b
     - r12's tree to the first ECO round; sign-off --only timing,layout
     - -0.673 (sign-off)
     - -2.52
     - -0.020 (sign-off, slow corner, one endpoint)
     - 0 (global route)
     - not run
     - 1,083,800
   * - l01
     - 478b36d
     - final revision placed in the base floorplan
     - -0.214 (placement)
     - -7.42
     - 
     - 1 (estimate)
     - not run
     - 1,016,412 (placed)
   * - r14c
     - 3874163 with a trial change
     - timing-driven global placement, stopped at placement's repair
     - -23.0 (repair's start)
     - 
     - 
     - 
     - not run
     - 
   * - r14b
     - 3874163 with a trial change
     - lane anchors without the routability mode, placement
     - -0.196 (placement)
     - -2.08
     - -0.124
     - 0 (estimate)
     - not run
     - 980,197
   * - r14a
     - 44a3941
     - lane anchors with the routability mode, to global route
     - -0.090 (placement), -0.126 (tree), -0.038 (global route)
     - -1.61 (placement), -0.63 (tree)
     - +0.046 (tree)
     - 0
     - not run
     - 1,062,418 (tree)
   * - r14
     - 44a3941 (route), f667c54 (ECO)
     - r14a's global route, detailed route and the first ECO round
     - -0.701 (routed, extracted), -0.228 (after the first ECO round)
     - -0.64 (after the first ECO round)
     - -0.003 (after the first ECO round)
     - 0
     - 0 (router)
     - 
   * - r14, r14s
     - f667c54
     - second ECO round, finish, GDS and views; full sign-off (r14s)
     - +0.022 (sign-off); -0.031 (flow report)
     - 0 (sign-off)
     - +0.004 (sign-off, fast corner)
     - 0
     - not finished
     - 1,072,909
   * - l02
     - c907b59
     - final revision: anchored placement to GDS; partial sign-off of timing and the frozen floorplan (l02s)
     - -0.183 (placement), +0.036 (tree), +0.090 (global route), -1.046 (routed), -0.127 (sign-off, 1 endpoint)
     - -3.48 (placement), 0 (tree)
     - +0.051 (tree)
     - 35 with the base's adjustments, then 0
     - 0 (router)
     - 1,093,381 (tree)
   * - r15, r15s
     - 8ff78d4
     - SRAM pairs 4.80 um apart, SRAM chains rebuilt, ECO electrical margin; one make -j2 signoff from synthesis to views and full sign-off (r15s)
     - -0.093 (placement), -0.056 (tree), +0.018 (global route), -1.420 (routed), -0.099 (sign-off, 3 endpoints)
     - -0.89 (placement), -0.14 (tree), -0.20 (sign-off)
     - met (sign-off)
     - 0
     - 0 (router and sign-off drc)
     - 1,082,368
   * - l03, l03s
     - 8ff78d4
     - final revision in the same make run, from r15's grid database; full sign-off (l03s)
     - -0.634 (placement), +0.022 (tree), -0.102 (global route), -1.312 (routed), -0.445 (sign-off, 5 endpoints)
     - -8.30 (placement), 0 (tree), -1.11 (sign-off)
     - met (sign-off)
     - 0
     - 0 (router and sign-off drc)
     - 1,101,876
   * - r16, r16s
     - 6179989
     - flow transition limit of 1.0 ns, sram diodes after the global-route stage's repair, locked ECO legalization; make -j2 views lm-views from the grid stage, sign-off started by hand on the views (r16s)
     - -0.472 (placement), -0.075 (tree), -0.082 (global route, placement estimate), -0.444 (routed), -0.097 (sign-off, 3 endpoints)
     - -1.27 (placement), -0.08 (tree), -0.21 (sign-off)
     - met (sign-off)
     - 0
     - 0 (router); sign-off drc had not ended at landing
     - 1,139,928
   * - l04, l04s
     - 6179989
     - final revision in the same make run, from r16's grid database; sign-off started by hand (l04s)
     - -0.703 (placement), +0.031 (tree), +0.031 (global route, placement estimate), -0.503 (routed), -0.013 (sign-off, 1 endpoint)
     - -5.81 (placement), 0 (tree), -0.013 (sign-off)
     - met (sign-off)
     - 0
     - 0 (router); sign-off drc had not ended at landing
     - 1,157,770
   * - r17, r17s, r17s2 (SIGNOFF PASS)
     - 88e7ff7 (first two ECO rounds), fd78dea (third round, finishing)
     - ECO rounds rerun on r16's routed database: useful skew, sram clock leads, a third round with the router in incremental mode; sign-off started by hand on the views (r17s)
     - -0.444 (routed), -0.204 (first round), -0.029 (second round), +0.075 (third round, flow report and sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.028 at the fast corner
     - 0
     - 0 (router); sign-off drc passes (r17s, 3 of 3)
     - 1,141,080
   * - l05, l05s
     - 88e7ff7 (first ECO round), fd78dea (second round, finishing)
     - ECO rounds rerun on l04's routed database as r17's, two rounds; the first run of the second round crashed in a pin swap; sign-off started by hand (l05s)
     - -0.503 (routed), -0.435 (first round), -0.411 (second round, flow report, input delay referred to a register at 2.73 ns), -0.026 (sign-off, 1 endpoint)
     - -0.026 (sign-off)
     - met (sign-off), +0.029 at the fast corner
     - 0
     - 0 (router); sign-off drc not judged (l05s stopped by the out-of-memory killer)
     - 1,159,937
   * - r18, r18s, r18rel (SIGNOFF PASS)
     - 4f2db9e
     - ECO rounds rerun on r16's routed database with the constraints read again on the extracted wires; sign-off started by hand on the views (r18s)
     - -0.444 (routed), -0.034 (first round), +0.005 (second round), +0.079 (third round, flow report and sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.031 at the fast corner
     - 0
     - 0 (router); sign-off drc passes (r18s, 3 of 3); r18rel (--release) passes
     - 1,141,118
   * - l06
     - 4f2db9e
     - ECO rounds rerun on l04's routed database as r18's, with a third round
     - -0.503 (routed), -0.151 (first round), -0.043 (second round), -0.011 (third round, flow report; a nand3_1 and a nor3_2 each driving 0.05 pF)
     - -0.011 (flow)
     - +0.031 (flow)
     - 0
     - 0 (router); sign-off not run
     - not kept (81,959 cells; l07 rewrote the final report)
   * - l07, l07s, l07rel (SIGNOFF PASS)
     - 8f22983 (fourth round and finishing; its first two runs, at e0a21ef and 8f22983's parent, were stopped or crashed)
     - a fourth ECO round on l06's third-round database (flow/eco_drive.tcl): one buffer beside each of the two slow stages; sign-off started by hand (l07s)
     - +0.085 (fourth round, flow report and sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.031 at the fast corner
     - 0
     - 0 (router); sign-off drc passes (l07s, 3 of 3); l07rel (--release) passes
     - 1,159,605
   * - r19, r19rel (SIGNOFF PASS, release 1.0)
     - 159324c
     - make -j2 signoff SIGNOFF_ARGS=--release from a clean clone, synthesis to views and sign-off (4 h 48 min for both revisions); every database and view equals r18's
     - +0.079 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.031 at the fast corner
     - 0
     - sign-off drc passes (3 of 3, without the kit's extra rules, which r18s ran on the same GDS)
     - 1,141,118
   * - l08, l08rel (SIGNOFF PASS, release 1.0)
     - 159324c
     - the final revision in the same make run, beside the base from its grid stage; every database and view equals l07's
     - +0.085 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.031 at the fast corner
     - 0
     - sign-off drc passes (3 of 3, without the kit's extra rules, which l07s ran on the same GDS)
     - 1,159,605
   * - r20a, r20b, r20c (trials)
     - bbfaacf and working trees on it
     - placement only, port registers held at their pins three ways; none kept
     - -1.489, -4.299, -0.057 (base, placement repair)
     - 
     - 
     - 
     - 
     - 
   * - r20, r20s
     - afc48c6 to e561ed9 (through the ECO rounds), b245d4f (finishing: spares fixed again), afa1216 (spare_clock stage)
     - spare cells placed after global placement; three ECO rounds, the spare clock stage (12 spare flops buffered) and views; early sign-off of the routed stage and a metal-only rehearsal on a copy of it; full sign-off with --record (r20s)
     - +0.019 (flow report and sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.018 (shift, fast)
     - 0
     - 0 (router); sign-off r20s: SIGNOFF PASS, DRC 3 of 3 with the extra rules
     - 1,150,300 (sign-off)
   * - l09, l09s
     - as r20
     - the final revision with the same spares; four ECO rounds, the spare clock stage (4 spare flops buffered) and views; full sign-off with --record (l09s)
     - +0.094 (flow report and sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.024 (shift, fast)
     - 0
     - 0 (router); sign-off l09s: SIGNOFF PASS, DRC 3 of 3 with the extra rules, frozen 4 of 4
     - 1,167,700 (sign-off)
   * - r21, r21rel (SIGNOFF PASS, release 1.1)
     - 508197c
     - make -j2 signoff SIGNOFF_ARGS=--release from a clean clone, synthesis to views and sign-off (5 h 29 min for both revisions); every database and view equals r20's
     - +0.019 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.018 (shift, fast)
     - 0
     - sign-off drc passes (3 of 3, without the kit's extra rules, which r20s ran on the same GDS)
     - 1,150,300 (sign-off)
   * - l10, l10rel (SIGNOFF PASS, release 1.1)
     - 508197c
     - the final revision in the same make run, beside the base from its grid stage; every database and view equals l09's
     - +0.094 (sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.024 (shift, fast)
     - 0
     - sign-off drc passes (3 of 3, without the kit's extra rules, which l09s ran on the same GDS); frozen 4 of 4
     - 1,167,700 (sign-off)
   * - r22, r22s (SIGNOFF PASS)
     - 012124f
     - the RTL with the point input, one-access, waiting-access and OFFSET strobe repairs, synthesis to views with the flow of release 1.1 (three ECO rounds, spare_clock with 4 flops buffered); full sign-off with --record (r22s)
     - +0.070 (flow report and sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.008 (shift, fast)
     - 0
     - 0 (router); sign-off r22s: SIGNOFF PASS, DRC 3 of 3 with the extra rules
     - 1,139,000 (sign-off)
   * - l11, l11s (SIGNOFF PASS)
     - 012124f, and 058f8a5 for the port_clock stage
     - the final revision beside r22; four ECO rounds (the fourth buffered no stage), spare_clock (4 flops), then port_clock, added after the first sign-off failed the clocks check on one port register at 0.537 ns from the mean (one clock pin off a useful-skew buffer); full sign-off with --record (l11s)
     - +0.071 (flow report and sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.003 (shift, fast)
     - 0
     - 0 (router); sign-off l11s: SIGNOFF PASS, DRC 3 of 3 with the extra rules, frozen 4 of 4
     - 1,198,900 (sign-off)
   * - r23
     - b4f7edf
     - the base with reset tie cells shared by two bits of a register at the floorplan; global placement diverged (HPWL 3.6e6 to 5.4e7 um over 10,420 iterations) and electrical repair ran over an hour; stopped in placement
     - 
     - 
     - 
     - 
     - not run
     - 
   * - r24, r24s (SIGNOFF PASS)
     - 0db649b
     - the base with reset tie cells shared by flops within 20 um after global placement (2,545 cells fewer, utilization 50.99%), synthesis to views with the flow of r22; full sign-off with --record (r24s)
     - +0.055 (flow report and sign-off)
     - 0 (sign-off)
     - met (sign-off), +0.016 (shift, fast)
     - 0
     - 0 (router); sign-off r24s: SIGNOFF PASS, DRC 3 of 3 with the extra rules
     - 1,119,680 (sign-off)

The testbench and mutant results are in b01 and b02. Runs named l01 and on are the final revision's. From r05 on, slack is
measured with the built tree.
