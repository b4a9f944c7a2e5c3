Run b02: SRAM checks and survivor tests
=======================================

At release 1.0 (r19rel and l08rel, on commit 159324c) both revisions passed
their mutant checks with survivors. In each revision four of the 30
mutants drawn over all modules only add SRAM enables, reads or output-row
clocks. In control logic three of 20 survived in the base and three in the
final revision, and only two of them were the same. The final revision's
bench leaves the moves case to the base, and that case is the one that
catches the tile engine's tag_y write. This run adds two tests to the
sign-off bench and looks at every survivor again. The RTL and the mutant
draw are unchanged, and rtl/ is the same at commit 8e44ac4 as at 159324c.

SRAM enables and clocking
-------------------------

The checks of SRAM enables and clocking were not added to the sign-off
bench. The sign-off command's function rules state that the bench does not
reach inside dut. Its gatesim check also runs the same bench on the
synthesized and final netlists, where the RTL hierarchy that such checks
would name does not exist. The checks stay in the SRAM activity run, which
wraps the bench from outside and compares the macro pins and output-row
clocks with the specification's counts (Verification plan, SRAM activity).

To show where these mutants are caught, each was applied by hand to a copy
of rtl/ under /var/cache/mosaicker/tb-work/mut. On each copy the sign-off
bench passes all 12 runs, and the SRAM activity run (the build of
scripts/sram_activity.sh with 4 Verilator jobs, test=frames) fails:

.. list-table::
   :header-rows: 1

   * - mutant, applied by hand
     - sign-off bench
     - first error of the SRAM activity run
   * - tile_engine.sv:239, read term of the bank enable stuck at 1
     - 12 of 12 pass
     - ``bank 0: 391 reads and 128 writes in the tile exchange phase, a
       tile exchanged without write-back``
   * - fusion_lane.sv:299, bank bit of the bank 0 compare stuck at 0 (in
       both lanes)
     - 12 of 12 pass
     - ``bank 0: no write 5 cycles after the fusion read of address 219``
   * - map_store.sv:117, bit 0 of ``~bank_write`` stuck at 1
     - 12 of 12 pass
     - ``map output row clocked at the last edge with no read in the cycle
       before``
   * - clock_gate.sv:8 in the frame buffer, its enable (frame_buffer.sv:91)
       stuck at 1
     - 12 of 12 pass
     - ``frame-buffer output row clocked at the last edge with no read in
       the cycle before``

These four remain survivors of the mutant check. The all-modules draw
still meets its bar, 26 of 30, with no margin.

New tests
---------

The tag table test ends the axi run, which both revisions run. After both
resets it fills the window at TARGET (31, 31) and moves it to (32, 32), one
exchange for each frame of one point. Tile indices 31 and 32 differ in
every bit. After each exchange the header must name the lowest stale slot,
its old tile and its wanted tile, and all four TAG registers must read the
bench's copy of the table. The survivor writes bit 3 of slot 1's tile y at
the end of every exchange, so the exchange of slot 2 (tile y 31) turns slot
1's y of 32 into 40.

The offset test follows the schedule frames in the frames run of both
revisions. With MIN_POINTS 2047 every frame is insufficient and keeps the
offset it took. Before each of 24 frames of one point the bench writes one
OFFSET register and sends the record 0 to 23 cycles after the write
begins. The register must read the written value after that frame or,
when the write was left pending, after the next one. The values alternate
between -1,024 cells in x or y, which moves the point off the map, and
less than half of 1/32 cell. SKIPPED_COUNT, and GATED_COUNT off the map,
must follow the offset that the frame took. On the correct design the run
prints ``offset writes: 19 taken at the frame start that followed, 5 at
the next`` in both revisions.

Each check was seen to fail on a copy of the RTL with a fault applied by
hand. The copies were built the way the sign-off bench is built (its
Verilator command with the copy's files, and ``-DMOSAICKER_LM`` with the
patched bench for the final revision) and run from a copy of the project
root, for example ``/var/cache/mosaicker/tb-work/obj/lm281b/bench
+test=axi +seed=37 +period_ns=8.695``.

.. list-table::
   :header-rows: 1

   * - check
     - fault in the copy
     - run
     - first failing line
   * - tag table
     - survivor tile_engine.sv:281: ``tag_y[1][3] <= new_y[3];`` beside
       the slot's tag write, final revision
     - test=axi, seed=37
     - ``[axi, tag table]: register 0x024 after the exchange of slot 2:
       read 0x0001281f, expected 0x0001201f``
   * - offset taken at a frame start
     - register_file.sv: the clear on offset_taken given priority over a
       write in the same cycle
     - test=frames
     - ``[frames, offset writes at the frame start]: OFFSET axis 1 reads
       0xfc000001 one frame after a write of 0x00000004 left pending
       (delay 4)``
   * - offset used by the frame
     - fusion_frontend.sv:116: the offset copies taken at ``done``
       instead of ``start``
     - test=frames
     - ``[frames, offset writes at the frame start]: register 0x050 frame
       after the pending write (delay 0): read 0x00000000, expected
       0x00000001``

The register_file.sv fault fails only the new test, and fails it the same
way in the final revision (the same line at 766422.0 ns). The
fusion_frontend.sv fault also fails the frames case, with 9 of its 17
errors there. The same tile_engine.sv:281 copy in
the base fails the moves run, as at release, and now the axi run as well.

Bench
-----

With the working tree on top of 8e44ac4 (tb/mosaicker_tb.sv and
eco/mosaicker_lm_tb.patch changed), ``signoff run signoff/mosaicker.toml
--only design,bench --out /var/cache/mosaicker/tb-work/bench -j 4``
gave::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 18 s
    figures: bench_frame_cycles=13209

After ``make lm-source`` the patch applied with no offset or fuzz, and
``signoff run signoff/mosaicker_lm.toml --only design,bench --out
/var/cache/mosaicker/tb-work/bench-lm -j 4`` gave::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 19 s
    figures: bench_frame_cycles=14179

Both figures equal runs/signoff.csv. The SRAM activity run's build with 4
jobs passed all 12 runs of each revision on the new bench.

Mutants
-------

``--only mutants -j 6`` on the same working tree, out to
/var/cache/mosaicker/tb-work/mutants (base, 212 s) and mutants-lm (final
revision, 205 s)::

    base   all      pass  86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
           control  pass  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    final  all      pass  86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
           control  pass  90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

Both revisions drew the same mutants as at release. In the base list they
are numbered in another order from 103 on.

.. list-table::
   :header-rows: 1

   * - survivor at release 1.0
     - base, r19rel
     - base, b02
     - final, l08rel
     - final, b02
   * - tile_engine.sv:239, bank enable
     - survived
     - survived
     - survived
     - survived
   * - fusion_lane.sv:299, bank compare bit
     - survived
     - survived
     - survived
     - survived
   * - map_store.sv:117, read_pending
     - survived
     - survived
     - survived
     - survived
   * - clock_gate.sv:8, frame-buffer clock gate
     - survived
     - survived
     - survived
     - survived
   * - frame_sequencer.sv:235, ``!insufficient``
     - survived
     - survived
     - not drawn
     - not drawn
   * - tile_engine.sv:186, buffer load condition
     - survived
     - survived
     - survived
     - survived
   * - fusion_frontend.sv:116, z offset copy
     - survived
     - survived
     - survived
     - survived
   * - tile_engine.sv:281, tag_y write
     - caught, test=moves
     - caught, test=axi
     - survived
     - caught, test=axi
   * - control, caught of 20
     - 17
     - 17
     - 17
     - 18

Survivors left
--------------

The three control survivors below change no port under any input that the
specification allows, so no test can reach them. Each was applied by hand
and passed all 12 runs of the new bench, in the final revision as well for
the last two. Sixteen seeds of the stalls run passed on each of them in
the base.

frame_sequencer.sv:235 loads the running offset from the solver after an
insufficient pass too. The solver loads its next offset from the running
offset in the cycle the solve starts, and an insufficient solve ends one
cycle later, in which nothing else can change the running offset. The
loaded value is therefore the one held, whenever OFFSET is written.

tile_engine.sv:186 loads each word of the buffer from its bank's word of
the output row in every cycle of an exchange. A bank's row changes only
when that bank is read again, since a macro keeps its output through
writes. The engine
reads old word k + 4, in the same bank as word k, only once word k has
moved to tile_out_data (``reads < out_count + 3``). Each buffer word is
therefore sent before the row under it changes.

fusion_frontend.sv:116 copies the z offset in every cycle except the one
in which fusion starts. The running offset changes only at a frame start
and at the end of a solve. The start pulse comes at least one cycle after
the last solve has loaded the offset, and the next frame cannot start
before the exchange ends, so every copy holds the same value.

The four SRAM survivors are caught only by the SRAM activity run, as
above.

Not run
-------

Gatesim and coverage were not run on the new bench.
scripts/sram_activity.sh itself was not run. Its build was repeated with 4
Verilator jobs instead of 8 to stay within the thread budget. The runs
table of this folder has no row for this run.
