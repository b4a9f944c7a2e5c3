Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through later. A third review worked
through cases of the final revision's damping (rows R3-1 to R3-9), and a
fourth the spare-cell change (rows SC1 to SC5). Each row gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. A run named in the last column is a run of the top-level
testbench unless it names a flow stage or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - high
     - A one-tile window move replaced one slot per frame, and the next
       frame fused old cells under new coordinates; a point at x = 63.5
       wrapped to cell 0.
     - Four-entry tag table cleared by reset; a point is used only when all
       four cells are mapped; one exchange per frame; an empty slot is
       loaded without write-back.
     - runs moves (straight and diagonal moves, edge points, first frames
       after reset) and workload
   * - DR2
     - high
     - Word-level interleave put two cells of a neighbourhood in one bank,
       doubling the fusion time.
     - Interleave by cell parity, bank {y[0], x[0]}, half x[1], address
       {y[5:1], x[5:2]}.
     - run parity, FIGURE frame_cycles in workload
   * - DR3
     - high
     - With two lanes, forwarding on word and half alone copied a cell of
       bank 1 over a cell of bank 0.
     - Forwarding compares bank, word and half.
     - run parity (shared words without shared cells), in the built lane
       count
   * - DR4
     - high
     - A registered ready input of an output port acted one cycle late,
       losing or repeating words.
     - The ready input drives only the load enable of its output register.
     - run stalls (random ready every cycle, every word counted once);
       func timing of those port paths
   * - DR5
     - medium
     - pt_last on a dropped record did not close the frame.
     - pt_last closes the frame whether its record is kept or not; empty
       frames run and report.
     - run frames
   * - DR6
     - high
     - Resets asserted asynchronously in both domains could corrupt a
       register write crossing between them.
     - A two-flop synchronizer without asynchronous clear in each domain;
       each side abandons the request on the other's reset.
     - run resets (each reset alone and both, at minimum length, swept over
       the cycles of a crossing access); sign-off crossings and func timing
   * - DR7
     - high
     - A degenerate solve was sent as a valid offset.
     - Axes below their pivot floor are sent as 0x8000_0000; a pass with
       too few points changes nothing and is not converged.
     - runs degenerate, flat, plane, ridge; model self-test
   * - DR8
     - medium
     - A core reset in mid exchange left the controller expecting the rest
       of the old tile.
     - The controller's tile port is reset with rst_n (integration notes);
       tile_in is accepted only after a header.
     - run resets (rst_n in mid exchange, controller reset with it, then a
       clean exchange checked word by word)
   * - DR9
     - low
     - The scan-enable network was never timed.
     - In shift mode only test_mode is held; scan_en is a timed input.
     - shift-mode sign-off timing in runs r07 and r08: scan_en has an
       input delay of half the shift period, setup and hold are met in
       shift mode at every corner, and the constrained check finds no
       unconstrained endpoint
   * - DR10
     - medium
     - 134 tile pins did not fit a 60 um gap in the map row.
     - Map-row gap at least 80 um, frame-buffer gap at least 60 um.
     - floorplan check script (gap widths, pin sides); global-route overflow
       0 on every layer in runs r04 (estimate) and r07 (the routing stage)
   * - DR11
     - medium
     - A uniform Metal5 strap pitch could miss every SRAM VDD! pin; stock
       global connections missed VDD!, VDDARRAY! and VSS!.
     - A Metal5 grid for each SRAM row with a pair over the VDD! band;
       explicit global connections.
     - CI flow run (check_supplies, check_power_grid, check_macros at
       placement); sign-off grid (7 of 7) and macros (7 of 7, every supply
       pin on the grid) pass in runs r07 and r08
   * - DR12
     - medium
     - SRAM inputs need about 1.0 ns of hold at the slow corner.
     - SRAM clock pins about 0.5 ns ahead of the flops around them; hold
       buffers cover the rest.
     - post-CTS and sign-off hold at both corners on SRAM input pins, and
       the clock report script's SRAM lead. Hold is met at sign-off in
       runs r07 and r08, and on the routed database of r08 each SRAM clock
       pin is 0.42 to 0.68 ns ahead of the registers within 200 um of it
       at the slow corner
   * - R2-1
     - high
     - On a plane rising in x with a pure elevation error, eliminating x
       first reported a false x offset as measured; on a ridge, x took the
       whole shift.
     - Elevation is eliminated first; when the y pivot fails while the
       cross term exceeds the floor, both lateral axes are not measured.
     - runs plane and ridge; model self-test
   * - R2-2
     - high
     - A core reset left an accepted AXI4-Lite access without a response,
       and a ready could accept an access in the clk cycle after the core
       entered reset.
     - An accepted access abandoned by rst_n completes with SLVERR; the
       core's reset asserts three clk cycles after the slave sees it.
     - run resets
   * - R2-3
     - high
     - Damping in the final revision would lift level-terrain pivots above
       the floor and report x and y as measured.
     - The final revision applies the pivot tests to the undamped matrix
       and uses the damped one only for the step.
     - final revision's bench, run lm_flat, which passes in the final
       revision's sign-off bench
   * - R2-4
     - high
     - The tile exchange order was contradictory, and a controller that
       sends the new tile first could deadlock the port.
     - Incoming word k is written only after outgoing word k is read; the
       controller must take outgoing words without waiting (integration
       notes).
     - run tile_protocol
   * - R2-5
     - medium
     - Skew between the clk and axi_clk pins was not in the hold
       constraints.
     - At most 100 ps of pin-to-pin skew (integration notes), added to the
       inter-clock uncertainty in the constraints.
     - clock report on run r11's extracted layout, worst path each way
       between the clocks: clk to axi_clk setup +1.419 ns and hold
       +0.322 ns at slow, hold +0.052 ns at fast; axi_clk to clk setup
       +0.570 ns at slow, hold +0.141 ns at fast (run r11s)
   * - R3-1
     - high
     - On tilted terrain (elevation 60 cx + 150 cy with small bumps, weight
       20, DAMPING 0x102, truth (-12, -4, -48)/32 cell) a damped step could
       raise S at every p, because dz was damped as a whole. The frame
       ended unconverged at (-0.065, -0.010, -3.16) where the base revision
       converged.
     - Only the free part of dz is damped: dz = clampq(tdiv(sr * 2^16 +
       (sx*dx + sy*dy) * 2^p, n * 2^p)). The same frame now ends within
       0.01 cell of the truth in x and y.
     - model self-tests "damped steps descend" (none of 2,100 damped steps
       raises the predicted sum) and "coupled step, shift 2"; final
       revision's bench, runs lm_raise, lm_bounds and lm_workload (every
       damped frame; passes in the final
       revision's sign-off bench)
   * - R3-2
     - high
     - Convergence was tested on the damped step. On rough terrain with
       DAMPING 0x107 and a truth of 0.5 cell in x, the frame converged
       after one pass at x = 0.0027 cell.
     - A pass converges when each of ``|dx|``, ``|dy|`` and ``|dz|``
       times 2^p is at most STEP_LIMIT. The same frame now runs eight
       passes and ends at x = 0.46 cell, not converged.
     - model self-tests "not converged scaled" and "converged scaled";
       final revision's bench, run lm_raise (the same frame first, and a
       frame that converges at p = 2; passes in the final
       revision's sign-off bench)
   * - R3-3
     - high
     - DAMPING reset to 0x0000_0100, which turned damping on after every
       reset.
     - DAMPING resets to 0, and the final revision gives the base results
       until software enables damping. The lm cases write DAMPING where
       they want damping.
     - model self-tests "damping reset" and "reset word as base"; final
       revision's bench, run lm_workload (its first six frames, with
       DAMPING at reset, must give the workload run's words; passes in the final
       revision's sign-off bench)
   * - R3-4
     - medium
     - With enable at 0 the text gave DAMPING_STATUS the start value, while
       the model and the cases gave 0.
     - p = enable ? DAMPING.start : 0 at the frame start.
     - model self-test "disabled status"; final revision's bench, run
       lm_bounds (last frame, DAMPING 0x007; passes in the final
       revision's sign-off bench)
   * - R3-5
     - medium
     - At p = 7 a rejection could not raise p, so the rejected step was
       taken again and could become the frame's result (passes A7 A6 R7
       A7 R7 A7 R7 A7).
     - A rejection at p = 7 ends registration with tref as the result, the
       x and y flags of the pass that set it, converged and insufficient
       0, and the rejected pass counted in STATUS.
     - model self-tests "limit pattern", "limit status" and "limit
       result"; final revision's bench, run lm_bounds (the same frame
       first: five passes, STATUS 0x50, DAMPING_STATUS 0x27; passes in the final
       revision's sign-off bench)
   * - R3-6
     - medium
     - S left out points gated by the window, so a step that moved points
       off the window lowered S. In trial 370 of the edge cases a pass was
       accepted that worsened the fit of the remaining points and moved
       one point off, and a step moving every point off gave S = 0.
     - A point with a cell that is not mapped adds T*T, and a point on an
       empty cell is still left out. Over the 400 edge cases no pass is
       rejected for a point reaching an empty cell alone. Near the window
       edge more steps are rejected (367 passes against 189), while on 300
       grid frames inside the window the mean lateral error stays at 0.89
       cell.
     - model self-tests "off the window at the gate" and "empty cell left
       out"; final revision's bench, runs lm_bounds (trial 370, its fifth
       pass now rejected) and lm_raise (last frame; passes in the final
       revision's sign-off bench)
   * - R3-7
     - medium
     - The final revision had no exact cycle schedule.
     - Schedule of the final revision: passes of n + 19 cycles, one
       comparison cycle per pass, one cycle to restore tref, solves of 95
       cycles at p = 0 and 103 otherwise. gd_valid rises 4 + m(P + 3) +
       95(m - j - i) + 8q + i cycles after the last record, at most 9,196
       for 1,024 points, and the frame takes at most 13,852 of 14,375
       cycles.
     - model self-tests "longest registration", "schedule formula" and
       "longest frame fits"; final revision's bench, runs lm_raise and
       lm_bounds (gd_valid of each frame to the cycle; passes in the final
       revision's sign-off bench)
   * - R3-8
     - low
     - The two halves of the residual sum could be read from different
       frames.
     - A read of RESIDUAL_SUM_LOW copies bits 41:32 into
       RESIDUAL_SUM_HIGH, and DAMPING_STATUS is loaded at the same edge as
       the sum.
     - model self-tests "low then high" and "high held over a frame";
       final revision's bench, run lm_raise (last sum above 2^32; passes in the final
       revision's sign-off bench)
   * - R3-9
     - low
     - A reserve of 4,300 cells was kept for the final revision, but the
       section gave no cost of its own.
     - The section counts about 1,500 cells and 30,000 um2 with repair
       buffers, about half the reserve. The count is not a synthesis
       result.
     - synthesis of the final revision: 1,569 more logic cells than the
       base (excluding buffers), 25,942 um2, and 1,773 more synthesis
       buffers
   * - SC1
     - high
     - Spares placed in the base's floorplan database would never reach
       the final revision, whose frozen floorplan keeps only macros and
       special nets, and no frozen check compares a standard cell.
     - Both revisions insert the spares with flow/spares.tcl after global
       placement, from the one list flow/spare_cells.txt, and a check
       compares every spare (master, place, orientation) between the two
       builds.
     - make lm-check-spares on both placed databases (r20 and l09: 640 of
       640 the same), and lm-check-spares-fault, which moves group g21 and
       must fail the comparison
   * - SC2
     - high
     - A spare flop with every input tied would stop the placement step's
       clock lookup at a tie cell, fail the every-scan-flop-on-a-chain
       check off the chains, capture its data while shifting with its
       enable tied, and need a ninth sink on a full leaf when clocked
       later.
     - Clock on clk before the tree is built, free of dont_touch
       (ODB-0370), scan enable on scan_en, stitched like every other flop
       with its output net prefixed, data input tied low and reset tied
       high.
     - check-floorplan (every scan flop on a chain) and the spare check on
       both builds; the scan shift run on each layout netlist; sign-off's
       clocks check, which failed on five spare flops whose leaf nets
       spanned about 1,300 um until the spare_clock stage buffered them
       (run record of r20 and l09)
   * - SC3
     - medium
     - The placement step moves every tie cell beside its first load and
       would stop on a fixed spare tie, and one tie per group would drive
       about 27 inputs against the fanout limit of 8, which repair splits
       with buffers outside the prefix.
     - At most eight inputs per tie cell (three tie-low cells a group),
       the ties carry the prefix, are dont_touch and count in the spare
       area, and the tie-moving step skips them.
     - the spare check (each tie drives one to eight inputs of its own
       group, no other cell on a spare net) and the electrical check of
       sign-off
   * - SC4
     - medium
     - 45 groups with a flop each and ties at fanout 8 would come to about
       10,000 um2 and put the base at the 52.00% edge of its window.
     - 6,785.9 um2 computed before building (a flop in every other group,
       one buffer size, AND and OR from NAND or NOR and an inverter), and
       the fewest groups on a regular grid that reach every band point
       within about 150 um.
     - utilization script on both builds
   * - SC5
     - medium
     - A kept spare module in the synthesized netlist would need an RTL or
       synthesis change, its buffers would fall to the netlist step's
       buffer removal, and the placer would scatter the rest.
     - Spares made at layout with tied inputs, which need no sign-off
       entry; structure, equivalence, RTL match, gate-level simulation and
       crossings run on the first routed base with spares, before closure.
     - signoff run --only structure,equiv,rtl,gatesim,crossings on r20's
       routed database (run record of r20)
