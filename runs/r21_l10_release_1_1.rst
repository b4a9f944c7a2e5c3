Runs r21 and l10: one make signoff from a clean clone, release 1.1
=================================================================

Run r21 (base) and run l10 (final revision) are one ``make -j2 signoff
SIGNOFF_ARGS=--release`` in a fresh clone of commit 508197c, beside the
locked limits as CI has them, with an empty HOME and an empty build
folder (a new folder under /var/cache). It built both revisions from
synthesis to GDS and hand-off views, ran ``signoff run --release`` on
signoff/mosaicker.toml (r21rel) and signoff/mosaicker_lm.toml (l10rel)
side by side, and then the project's own scripts on each build. It
started at 05:00 and ended at 10:29 on 2026-12-26, 5 h 29 min in all, and
make exited with status 0.

Commit 508197c is the commit that recorded r20s and l09s. Its flow and
checks are those of afa1216, on which r20s and l09s ran; the commits after
afa1216 change documents, the layout pictures and runs/signoff.csv only.

Stage times
-----------

From build/*/times.txt of the clean clone, in seconds (ROUTE_THREADS 8 for
the base, 7 for the final revision, THREADS 4 elsewhere; the final
revision's stages ran beside the base's from its grid stage on)::

    base            synth 89, floorplan 20, pdn 9, place 1,338, cts 604, grt 500,
                    route 3,790, eco 2,626, eco2 2,379, eco3 2,383, spare_clock 1,074,
                    final 155, views 188
    final revision  synth 108, floorplan 23, place 1,307, cts 585, grt 258,
                    route 4,193, eco 4,005, eco2 1,518, eco3 1,434, eco4 1,225,
                    spare_clock 1,147, final 178, views 195

(Each ECO stage's time is its round's; each also wrote a short setup
step of 41 to 59 s, left out here. The final and views times add the
stage's steps.) Both revisions' views were written by 09:36 (4 h 36 min);
the final revision's chain bound the run, as at release 1.0. Its first ECO
round took 4,005 s here against 3,451 s in l09, and the base's second and
third rounds 2,379 and 2,383 s against 1,897 and 2,107 s in r20, since the
two revisions' rounds ran side by side on the 15 cores.

The same databases as r20 and l09
---------------------------------

scripts/compare_builds.sh compared the clean clone's build with this
checkout's r20 and l09 builds, file by file: every stage database,
netlist, SPEF (without its ``*DATE`` line), GDS (by KLayout's strmcmp) and
hand-off view of both revisions, the spare_clock stage included. It
ended::

    PASS 81 files the same

(run from this checkout as ``scripts/compare_builds.sh
/work/rel11/build /work/main/build``, 60 s). So the GDS, the views and every
database on the way equal those that r20s and l09s signed off in full (DRC
3 of 3 with the kit's extra rules, run record of r20 and l09). The spare_clock
stage's database of each revision is among the 81 files (release 1.0's
comparison held 73).

Sign-off
--------

r21rel, on the base (``signoff run signoff/mosaicker.toml -j 8
--release``), ended::

    SIGNOFF PASS mosaicker: 30 passed; not applicable: frozen, rebuilt, levels, faults

l10rel, on the final revision (``-j 7``, side by side with r21rel), ended::

    SIGNOFF PASS mosaicker_lm: 31 passed; not applicable: rebuilt, levels, faults

Each record check compared 16 of 16 figures with runs/signoff.csv (from
r20s and l09s). Each DRC passed 3 of 3 and left out the kit's extra rules
("the kit's extra rules were not run: this is a release of over 10,000
cells"), in 1,652 and 1,499 s; r20s and l09s had run them on the same GDS
and passed. The final revision's frozen check passed 4 of 4 (ports, pins,
pin order, outline against the base) and its goals 3 of 3. The rtl check
of both again notes that 2 of its 20,197 compare points
(``u_registration.g_product[0].partial_high[23]`` and
``g_product[2].partial_high[23]``) rest on 20,000 random cycles rather
than a proof; the check passes with that note, as at release 1.0.

Worst slack by mode and corner, setup and hold (ns), from each run's
timing/MODE/CORNER/setup.rpt and hold.rpt::

    r21rel  func  slow +0.019, +0.056   typ +1.879, +0.042   fast +2.871, +0.032
    r21rel  shift slow +11.490, +0.056  typ +14.787, +0.042  fast +16.595, +0.018
    l10rel  func  slow +0.094, +0.079   typ +1.934, +0.038   fast +2.944, +0.030
    l10rel  shift slow +12.023, +0.079  typ +15.053, +0.038  fast +16.707, +0.024

These equal r20s's and l09s's to the picosecond. IR drop: 0.092% on VDD
and 0.085% on VSS (r21rel); 0.070% on VDD and 0.087% on VSS (l10rel).
Clocks: 16 of 16 each, the slowest clock pin 103.4 and 88.4 ps at the
typical corner against 150. Goals: frame time 13,209 and 14,179 cycles
against 14,375, die area at the locked 2,972,605 um2. Power on the
workload runs 69.2 and 73.4 mW. Cell area 1,150,300 and 1,167,700 um2.

The project's scripts
---------------------

From the make log of the clean clone (every line below is the script's
own):

- base: utilization passes, 51.83% against 51% within 1.0 point in the
  frozen outline, and judged against 55% it fails as it should. The clock
  report passes all eight SRAMs (0.470 to 0.609 ns ahead of their
  registers), and its fault run fails as it should (frame-buffer SRAM 0
  at -0.327 ns). The worst paths between the clocks at the slow corner:
  clk to axi_clk setup +3.033 and hold +0.440 ns, axi_clk to clk +0.487
  and +0.578 ns. Four-state passes (1,600 cycles) and both fault runs
  fail (noreset, xinput). Scan shift passes 8 of 8 chains (1,712 cycles),
  and the broken-chain run fails chains 1 to 6 as it should. SRAM
  activity passes 12 runs and its fault run fails 12 of 12. The spare
  check passes (640 cells, 140 ties and 20 flops, 40 groups, every band
  point within 150.3 um), and with group g05 removed it fails (39 groups,
  204.8 um).
- final revision: utilization 53.64%, within 52.5 to 57.5%; judged
  against the base's 51% it fails as it should. The clock report passes
  all eight (0.369 to 0.595 ns), and its fault run fails as it should;
  clk to axi_clk setup +3.562 and hold +0.488 ns, axi_clk to clk +0.177
  and +0.613 ns. Four-state passes. Scan shift passes 8 of 8 chains
  (1,784 cycles) and the broken-chain run fails chains 1 to 6. SRAM
  activity passes 12 runs. The spare check passes, its 640 spares equal
  the base's, and with group g21 moved the comparison fails on 34 lines.

make exited with status 0, so no script and no fault run ended otherwise.

Hold in shift mode on the AXI reset input
-----------------------------------------

r20s and l09s read their worst hold in shift mode at the fast corner, on
axi_rst_n into the first stage of the AXI reset synchronizer (+0.018 and
+0.024 ns), under the flow's 0.03 ns hold margin; the run record of r20
and l09 left the cause untraced. It was traced here by reading the
constraints and the ECO round's hold step, with no run:

- The ECO rounds' hold step (flow/eco.tcl) reads the functional SDC
  (constraints/func.sdc) and takes shift mode as that SDC with test_mode
  at 1. The functional SDC sets ``set_false_path -hold -from`` both reset
  inputs, rst_n and axi_rst_n, since each meets a two-flop synchronizer.
- Sign-off times shift mode with constraints/shift.sdc, which puts rst_n
  and axi_rst_n among the inputs of their clocks with a minimum input
  delay of 0 and no false path, so their paths are timed for hold in shift
  mode at sign-off and in no session of the flow.

The flow therefore never searched that path for hold. It passes at
sign-off with less margin than the flow keeps elsewhere. Mending it means
reading shift.sdc in the hold step, which changes every ECO round's
database; that was not done for release 1.1 and is listed as a weakness.

What stays open
---------------

- The run took 5 h 29 min against release 1.0's 4 h 48 min: the views
  were ready after 4 h 36 min, the two sign-off runs took 28 min and the
  scripts 25 min. The final revision's ECO rounds, side by side with the
  base's, bind it. It fits in an eight-hour session with about 2.5 hours
  left, less margin than at 1.0.
- The tile port path's fix at its cause, the mutant survivors and the
  weaknesses of the flow are as the README lists them.
