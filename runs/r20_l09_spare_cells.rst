Runs r20 and l09: spare cells and the port register trials
==========================================================

Run r20 (base) and run l09 (final revision) are the first builds with the
40 spare-cell groups (floorplan, section Spare cells), made in this
checkout from synthesis on the commits from bbfaacf to afc48c6. Before
them, three ways of holding the port registers at their pins were tried
at placement (trials r20a to r20c below). None was kept, so the flow of
afc48c6 places both revisions as release 1.0 did, with the spares placed
after global placement.

Spare cells
-----------

flow/spare_cells.txt holds 640 cells in 40 groups: 20 groups of 15 cells
(35.52 um, 134.27 um2) and 20 with a flop and its tie-high (54.24 um,
205.03 um2), 6,785.9 um2 in all. On the placed databases of r20 and l09
the spare check gave::

    PASS 640 spare cells listed in flow/spare_cells.txt
    PASS every listed spare of its master, place and orientation, fixed (0 faults )
    PASS no spare outside the list (0 )
    PASS spare connections, 140 ties and 20 flops (0 faults )
    PASS 40 groups, every band point within 150.3 um of a group (at most 150.5 um; farthest 4.8 457.4 um)
    channel 1578.6 3.8 to 1671.0 195.1 um, outside the band: farthest point 336.8 um from a group
    channel 1578.6 719.6 to 1671.0 911.0 um, outside the band: farthest point 336.8 um from a group

With group g05 removed from a copy (make check-spares-fault) it failed as
it should::

    FAIL every listed spare of its master, place and orientation, fixed (15 faults {spare_g05_tielo_0 missing} ...)
    FAIL 39 groups, every band point within 204.8 um of a group (at most 150.5 um; farthest 895.9 205.1 um)

The distance on other regular grids, computed the same way from the band
(x 4.80 to 3,244.80 um, y 205.12 to 709.64 um) with rows on the 3.78 um
row grid:

.. list-table::
   :header-rows: 1

   * - rows x columns
     - groups
     - farthest band point (um)
   * - 2 x 19
     - 38
     - 152.62
   * - 3 x 13
     - 39
     - 150.83
   * - 2 x 20
     - 40
     - 150.26
   * - 2 x 21
     - 42
     - 148.22
   * - 3 x 14
     - 42
     - 143.58

Two build faults were found on the way. global_connect skips dont_touch
cells (ODB-0383), so the first placement stopped at the supply check with
1,240 open supply pins, and flow/spares.tcl now joins the spares' supply
pins itself. A dont_touch cell cannot be connected (ODB-0369), so the
script sets dont_touch only after the ties are wired.

Port register trials
--------------------

The final revision's worst path at release 1.0 ran from tile_in_valid to
tile_in_ready_reg (run l07). Each trial changed only flow/place.tcl and
ran the whole placement stage on both revisions, THREADS 4.

.. list-table::
   :header-rows: 1

   * - trial
     - held at the pins
     - base after placement repair
     - final revision after placement repair
   * - none (r20, flow of afc48c6)
     - nothing
     - +0.046 ns in repair, -0.412 ns after legalization, overflow 8
     - (l09, below)
   * - r20a
     - every port register's output net gets a fixed buffer load, as the
       lanes have
     - -1.489 ns (from -7.036)
     - -0.105 ns after legalization, but tile_in_ready_reg 669 um from its
       pin (234 um at 1.0)
   * - r20b
     - all 450 port registers fixed in a grid during global placement
     - -4.299 ns (from -11.569); routability not reached, weighted
       congestion 1.867
     - -0.254 ns after legalization
   * - r20c
     - the 34 handshake and count registers fixed in a grid
     - -0.057 ns in repair, -0.215 ns after legalization, overflow 0
     - -1.951 ns in repair (from -9.078), -5.004 ns after legalization

Release 1.0's base placement ended at -0.472 ns with an overflow of 9. The
first three rows of the final revision and the base's r20c row came from
runs of the same netlists, so the spread between them comes from the
placements alone. In r20c the global placer's routability loop in the
final revision stopped after seven iterations with about 200 gcells over,
and electrical repair then took 1,563 s against about 1,000 s in the other
runs.

The control registers came nearer to their pins in r20c's base, measured
by scripts/port_distances.tcl (mean distance in um, x plus y, from each
pin to the registers that it reaches first or that drive it):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (r18)
     - r20c
   * - tile_in control, first
     - 521.8
     - 309.7
   * - tile_out control, first
     - 450.3
     - 290.2
   * - point control, first
     - 485.3
     - 331.8
   * - guidance control, last
     - 99.6
     - 179.6

In the grid of r20c the registers filled the slots from the west end (the
south end on the west edge), so a small group such as the point input's
five registers stood west of its channel. No trial was kept, since each
harmed one revision, and the tile port path is left to the ECO rounds as
at release 1.0.

The base's placement stage of r20 is the output of the flow of afc48c6
run at 16:14 in a scratch folder on the same grid stage (the trial
without port registers); flow/place.tcl of afc48c6 is that script, and
the stage's files were copied into the build, which then ran on from the
clock tree.

Sign-off of the first routed base with spares
---------------------------------------------

Before closure, the sign-off command ran on r20's routed database (stage
route) from a scratch copy of signoff/mosaicker.toml whose files.odb names
that stage, ``signoff run build/scratch-configs/mosaicker_route.toml --only
structure,equiv,rtl,gatesim,crossings -j 4`` with its own --out, on commit
e561ed9. The spares needed no entry in the configuration::

    PASS  structure    7 of 7 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  crossings    6 of 6 items passed, 84 s
    PASS  rtl          7 of 7 items passed, 347 s
            note: not a full proof: 2 of 20197 compare points rest on 20000 random cycles (u_registration.g_product[0].partial_high[23], u_registration.g_product[2].partial_high[23])
    PASS  gatesim      24 of 24 items passed, 373 s
    SIGNOFF PARTIAL mosaicker_route (not signed off): 5 passed

The rtl note is the one that release 1.0's runs carried as well.

A metal-only change on the spares
---------------------------------

scripts/spare_rehearsal.tcl ran on a scratch copy of r20's routed
database (build/rehearsal/start.odb), with REHEARSAL_GROUP g07 and
REHEARSAL_SLACK 2.0. It put group g07's two inverters in series into the
data input of the nearest register with 2 ns of setup slack, whose net
has no other load, by wiring alone: the inverters' inputs came off their
tie net, the register's old net drives the first inverter, and two new
nets (spare_g07_eco_0, spare_g07_eco_1) join the second to the register.
The function is unchanged, so the change exercises the spares without
altering the design. Global routing in incremental mode rerouted the four
touched nets and detailed routing ended with no violation::

    target g_fusion_lane\[0\].u_fusion_lane.enter_tag\[10\]_reg/D on _024347_, 4.350 ns of setup slack, 8.0 um from the group
    2 nets unrouted, 2 new nets
    [INFO GRT-0009] rerouting 4 nets.
    [INFO DRT-0199]   Number of violations = 0.
      1    0.01    0.05    0.08    6.61 ^ spare_g07_inv_0/Y (sg13g2_inv_2)
      1    0.00    0.03    0.04    6.66 v spare_g07_inv_1/Y (sg13g2_inv_2)
                                    4.22   slack (MET)

A scratch configuration (signoff/mosaicker.toml with files.odb on the
changed copy and a [frozen] table whose start is the routed copy and whose
keep is base_layers, pins and outline) gave, with ``--only frozen``::

    PASS  frozen       3 of 3 items passed, 143 s
    base_layers 0 changes, pins 0 changes, outline 0 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

The rehearsal took 33 minutes, of which the detailed router's two sweeps
of the whole block, for four nets, took about 12. The rehearsal database was not carried
further. Nothing else was run on it: no timing, DRC or LVS sign-off.

Closure
-------

Both revisions ran on from their placement with the flow of afc48c6 to
e561ed9 (no stage script changed after placement), ``make -j2 views
lm-views``, ROUTE_THREADS 8 and 7, THREADS 4. The rounds that were running
when the earlier work landed were stopped there and run again from their
inputs in a later session (base: the third round; final revision: from
the first round on). The flow is deterministic at a fixed thread count, so
a round run again from the same inputs gives the same database. Slow
corner, as each stage's log gives it (placement estimate before routing,
extraction at 1.12 after; "after" is the next round's first reading, on
the extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - r16/r18 (base, 1.0 flow)
     - r20 (base)
     - l04/l07 (final, 1.0 flow)
     - l09 (final)
   * - placement
     - -0.472 ns
     - -0.412 ns
     - -0.703 ns
     - -0.703 ns
   * - clock tree
     - -0.075 ns
     - -0.119 ns
     - +0.031 ns
     - +0.026 ns
   * - global route (on the global routes)
     - -0.133 ns
     - -0.243 ns
     - -0.058 ns
     - -0.046 ns
   * - detailed route
     - 5,071 s
     - 4,222 s
     - 4,541 s
     - 4,591 s
   * - routed, extracted
     - -0.444 ns
     - -0.701 ns
     - -0.503 ns
     - -0.286 ns
   * - first ECO round: nets rerouted; after it; stage time
     - 397; -0.304 ns; 2,370 s
     - 466; -0.380 ns; 2,595 s
     - 299; -0.552 ns; 2,468 s
     - 333; -0.077 ns; 3,451 s
   * - second round
     - 
     - 70; -0.056 ns; 1,897 s
     - 
     - 18; -0.078 ns; 1,206 s
   * - third round
     - 
     - 19; +0.019 ns; 2,107 s
     - 
     - 14; +0.007 ns; 1,085 s
   * - fourth round (flow/eco_drive.tcl)
     - 
     - 
     - 
     - 5; +0.094 ns; 957 s
   * - hold after the last round, fast corner
     - +0.031 ns
     - +0.029 ns
     - +0.031 ns
     - +0.031 ns

The earlier version of this record gave the final revision's first round
as -0.151 ns after it and 2,729 s. Both figures were read while that round
was still running, before its reroute and antenna passes had ended, and
they are withdrawn: the round, run in full, ends at -0.077 ns after 3,451 s.

The final revision's last path is again the tile port path of release
1.0: the fourth round put one buffer after each of _232160_ (nor3_2,
0.653 ns) and _232156_ (nand3_1, 0.704 ns) on the path to
tile_in_ready_reg/D, as l07's did, and a third after _135448_ on a fusion
lane path. The base's third round resized three cells, delayed two leaf
groups for useful skew and put three delay cells in for hold.

In every round the locked legalization held (the fallback that moves every
cell never ran), so that weakness did not show and is left as it is. The
first round, which is not incremental, rerouted 466 and 333 nets in 2,595
and 3,451 s; the later, incremental rounds took 957 to 2,107 s each, most of
it the router's sweeps of the whole block, so an incremental first round
would save little, and it too is left as it is.

Spare flops after the ECO rounds
--------------------------------

The spare check on r20's first finished database failed on two items::

    FAIL every listed spare of its master, place and orientation, fixed (8 faults {spare_g04_sdfrbpq_0 is sg13g2_sdfrbpq_1 at 744.0 328.86 R0 PLACED} ...)
    FAIL 40 groups, every band point within 154.1 um of a group (at most 150.5 um; farthest 3244.8 709.6 um)

Eight of the 20 spare flops had left FIRM for PLACED in the ECO rounds
(six in the first round, one in each of the two others), each at its
listed place and of its listed master; the group report leaves out a cell
that fails, so those groups' centres shifted and the distance figure rose.
Which call in the rounds sets the status was not traced. The finishing
stage (flow/finish.tcl, commit b245d4f) now holds every listed spare to
flow/spare_cells.txt and sets it FIRM again, and stops on one that moved
or changed master. It fixed 8 spares again in r20 and 2 in l09. On a copy
of r20's third round database with spare_g07_nand2_0 moved by 0.48 um it
stopped as it should::

    Error: spare spare_g07_nand2_0 is sg13g2_nand2_1 at 1216.8 328.86 R0, listed as sg13g2_nand2_1 at 1216.32 328.86 R0

Spare flop clocks
-----------------

The first full sign-off of r20 (the finished database above, with the
spares fixed again; stopped once this was found) failed one check::

    FAIL  clocks       14 of 16 items passed, 519 s
            fail slew/func/typ_1p20V_25C: 210.34 ps (at most 150), spare_g10_sdfrbpq_0/CLK; 5 of 5866 pins over
            fail slew/shift/typ_1p20V_25C: 210.34 ps (at most 150), spare_g10_sdfrbpq_0/CLK; 5 of 5866 pins over

Every other check that had ended by then passed: lock, design, bench,
placement, size, antenna, coverage, structure, grid, crossings, macros,
equiv, parasitics, electrical, slack, corners, constrained, exceptions,
sdc, gatesim, power, routing, mutants, ir, rtl and lvs.

The spare flops are the only sinks of clk behind no clock gate, so the
tree builder gave them a subtree of their own (net clk_regs, behind
clkbuf_regs_0_clk). Its four leaf nets each reach five flops along one
spare row: clknet_2_0__leaf_clk_regs, from a buffer at (851, 419) um, runs
to flops from x 96 to 1,392 um. The ECO rounds' clock split (flow/eco.tcl)
then put the slow ones behind one buffer at their centroid in each round,
which leaves the same long wire. The cause lies in the tree stage, but
mending it there would rebuild both revisions from the tree on, so the
violation is fixed by a closing ECO stage on the routed database instead
(flow/eco_spare_clock.tcl, stage spare_clock after the last round): each
spare flop whose clock pin is slower than CLOCK_SLEW_SLOW (0.16 ns) at the
slow corner gets a clock buffer (CTS_BUFFERS) against it, hold is mended
as the rounds mend it, the new cells are legalized with every other cell
locked, and only the changed nets are routed again, incrementally.

The stage's first run (commit ccb5f1a) named its cells after the stage
(spare_clock_clock_0, spare_clock_hold_0 and so on), so they carried the
spare_ prefix, and the spare check failed on them::

    FAIL no spare outside the list (22 spare_clock_hold_919500 spare_clock_hold_819499 spare_clock_hold_719498)

The stage now names them sclk_ (commit afa1216) and was run again;
the figures below are that run's, from each revision's last round:

.. list-table::
   :header-rows: 1

   * - 
     - r20 (base, from the third round)
     - l09 (final revision, from the fourth round)
   * - spare flops over 0.16 ns at the slow corner, buffered
     - 12 of 20 (0.190 to 0.412 ns; spare_g29 slowest)
     - 4 of 20 (0.196 to 0.269 ns)
   * - hold at the fast corner after the buffers, before mending
     - -0.119 ns
     - -0.021 ns
   * - delay cells for hold
     - 10
     - 1
   * - cells legalized; largest move
     - 22; 99.8 um
     - 5; 66.3 um
   * - buffer to its flop, x plus y
     - 3.8 to 99.8 um
     - 9.1 to 66.3 um
   * - nets routed again; router violations at the end
     - 35; 0
     - 7; 0
   * - stage time (the first run: 1,265 and 1,358 s, beside a sign-off)
     - 1,090 s
     - 1,125 s
   * - flow's final report: setup (slow), hold (fast)
     - +0.019 ns, +0.032 ns
     - +0.094 ns, +0.030 ns
   * - cells
     - 81,311
     - 82,636

The buffers (sg13g2_buf_16, the tree's buffer) found room only up to
99.8 um from their flops, since the rows around a spare group are full;
that wire is driven by the buffer, so the flop's clock pin stays sharp, but
a smaller buffer would likely stand nearer. The leaf nets themselves still
run about 1,300 um and now end on buffer inputs (0.19 to 0.41 ns at the
slow corner, against the 1.0 ns transition limit). Weaknesses that stay:
the tree stage still gives the spare flops that subtree, and the rounds'
clock split still puts one buffer at the centroid of a leaf's slow sinks
however far apart they lie, which left a chain of such buffers on the
spare leaves (eco_clock_2 and eco2_clock_2 among them). Mending either
means building both revisions again from the tree stage.

Sign-off of the closing builds
------------------------------

``signoff run signoff/mosaicker.toml -j 8 --record`` (r20s) and
``signoff run signoff/mosaicker_lm.toml -j 7 --record`` (l09s) ran side by
side on the finished builds of commit afa1216, the kit's extra DRC rules
included, and wrote runs/signoff.csv. Both ended SIGNOFF PASS::

    SIGNOFF PASS mosaicker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mosaicker_lm: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r20s (base)
     - l09s (final revision)
   * - setup, func, slow
     - +0.019 ns, u_tile_engine.out_count[0]_reg to tile_address[22]_reg
     - +0.094 ns, u_solver.step[4]_reg to the solver
   * - setup, func, typical and fast
     - +1.879, +2.871 ns
     - +1.934, +2.944 ns
   * - setup, shift, slow
     - +11.490 ns
     - +12.023 ns
   * - hold, worst of six (shift, fast)
     - +0.018 ns, axi_rst_n to u_reset_sync_axi
     - +0.024 ns, axi_rst_n to u_reset_sync_axi
   * - hold, func, fast
     - +0.032 ns
     - +0.030 ns
   * - clocks
     - 16 of 16
     - 16 of 16
   * - frozen (outline, pins and pin order, against the base)
     - not applicable
     - 4 of 4
   * - DRC with the extra rules; its time
     - 3 of 3; 6,094 s
     - 3 of 3; 6,002 s
   * - static IR drop, the two rails' items
     - 0.085%, 0.092%
     - 0.087%, 0.070%
   * - power
     - 69.2 mW
     - 73.4 mW
   * - cell area
     - 1,150,300 um2
     - 1,167,700 um2

The worst hold is now in shift mode at the fast corner on the AXI reset
synchronizer's input (+0.018 and +0.024 ns). The ECO hold step searches
both modes at the slow and fast corners with a 0.03 ns margin, yet left
this path under it; why the flow read it above its margin was not traced.
At release 1.0 the worst hold was +0.031 ns at the functional fast corner.
It passes, with less margin than at 1.0.

The project's scripts on both finished builds passed, and each fault run
failed as it should: utilization 51.83% and 53.64%; SRAM clock leads 8 of
8 in each; four-state; scan shift 8 chains each (1,712 and 1,784 cycles);
SRAM activity 12 runs each; the spare check and the final revision's
comparison (640 of 640 the same, 34 differing lines with g21 moved).
