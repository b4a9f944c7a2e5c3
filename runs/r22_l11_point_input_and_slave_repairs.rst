Runs r22 and l11: point input and AXI4-Lite slave repairs, both revisions laid out again
=======================================================================================

Four faults at the ports of both revisions were mended in the RTL and in
the final revision's patch (commit 012124f), each with a test in the
bench, and both revisions were then built again from synthesis to GDS
and views in the locked outline and pins: r22 (base) and l11 (final
revision), one ``make views`` and one ``make lm-views`` side by side on
commit 012124f, in an empty build folder, THREADS 4 and ROUTE_THREADS 8
and 7. No stage script changed, so the flow is the one that closed r20
and l09. Sign-off ran on the finished builds as r22s and l11s.

Faults and repairs
------------------

Point input. The skid buffer's allow term saw a pt_last record only when
it left the skid buffer, one cycle after its handshake, so pt_ready stayed
high for one more cycle after the record that closed the second
frame-buffer half. The record taken in that cycle waited at the skid
output until a half was released and was then kept or dropped by the
RANGE in force at that moment. pt_ready now also falls on the handshake
of a pt_last record whose frame leaves no free half, so no record waits
behind a full frame buffer.

One access at a time. The slave lowered s_axi_awready and s_axi_wready
only for a write's own accepted parts and s_axi_arready only for a read's,
so the other kind's ready stayed high for one more axi_clk edge after an
acceptance. An accepted part of either kind now closes the other kind's
channels until the access is answered. A write and a read that wait
together at an idle slave are still accepted at one edge, the write
served first.

Accesses waiting across a core reset. An accepted access was held in the
slave's address and data flags, which only the AXI4-Lite reset clears, and
started once the slave was idle, which could be after the core had left
reset. An access that still waits when the core enters reset is now
marked, never passed to the core, and answered SLVERR with read data 0.

OFFSET byte strobes. The register file marked an axis as written on every
write to its address, whatever WSTRB was, and filled the bytes not
selected with the running offset of that moment, which the next frame
start then loaded. It now marks each written byte, the pending value keeps
the bytes of earlier writes, and a frame start takes only the marked
bytes. The final revision's patch was rebased onto the repaired files
(its rejected-pass restore is unchanged).

Tests
-----

Each test is in the project's bench and was run on the RTL of e04c909
(before the repairs) with the new bench, in both revisions, and failed;
on 012124f it passes. The messages below are the first of each test on
the old RTL, with ``+max_errors=100000`` so that the monitors' errors did
not hide them.

.. list-table::
   :header-rows: 1

   * - test (run)
     - on the RTL of e04c909
   * - pt_ready monitor (every run): low while two frames closed at the
       port have no offset word out
     - ``pt_ready high with both frame-buffer halves held: 2 frames
       closed, 0 offset words out``, in all 12 runs of both revisions
   * - full frame buffer (frames): frames of 1,024, 20 and 5 records
       against RANGE 100 to 900, widened to 100 to 1,000 while the first
       is processed
     - ``record of range 950 accepted 6.0 clk cycles before the RANGE
       write's acceptance: POINT_COUNT 5, DROPPED_COUNT +0, expected 4
       and +1``
   * - one access at a time (axi): a write and a read of PIVOT_FLOOR in
       both orders, the first response held 0 to 9 axi_clk cycles
     - ``read of PIVOT_FLOOR accepted 2 axi_clk cycles before the write
       response was taken (held 0 cycles after its acceptance)``, and the
       monitor's ``read accepted while 1 writes and 0 reads are served``
   * - rst_n with an access waiting (resets): a write and a read accepted
       together, bready held 24 cycles, rst_n at 14 spacings; a read of
       STATUS followed by a write
     - ``write of 0x030 and read of 0x030, rst_n falling 0.2 clk cycles
       after the first acceptance: read accepted before rst_n rose
       answered OKAY with 0x00000200, expected SLVERR with 0 or OKAY with
       the value before the reset, 0x00000707``, at every spacing
   * - OFFSET byte strobes (frames): four rounds on all three axes around
       an eight-pass frame
     - ``register 0x014 OFFSET_Y at the frame start after writes with
       strobe 1100 during the frame (0x00004000 when written) and 0001
       after it (0x000002d4): read 0x1234402b, expected 0x1234022b``, and
       five more on OFFSET_X, Y and Z

Two figures of the fault descriptions do not hold once pt_ready and the
slave's readies are right, and the tests follow the interface rules
instead. Frame C's first record (range 950) is now accepted only after
frame A's half is released, which is after the RANGE write's response,
so the new limits keep it: POINT_COUNT 5 and DROPPED_COUNT unchanged,
where the description expected 4 and one more, the outcome of an
acceptance at the edge after B's last record. The test derives the
expected counts from the moment that the port accepted the record. In
the STATUS-read case, the write presented one axi_clk cycle after the
read is now accepted only after rst_n rises, as an ordinary access, so
GATE_THRESHOLD reads 0x707 and CONTROL 1 afterwards; the test holds a
write accepted after the pin rose to its written value and one accepted
before to the reset value.

The first CI rehearsal on these commits failed the final revision's
mutant check::

    FAIL  mutants      1 of 2 items passed, 171 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivor 23 (all): build/mosaicker_lm/src/rtl/frame_sequencer.sv:313: u_frame_sequencer.written_mask_x[16] stuck at 0 in 'offset_write_x & written_mask_x', in the logic of u_frame_sequencer.offset_x

The strobe test then wrote only OFFSET_Y. It now writes all three axes,
each byte with a value and its complement over the rounds and once after
the frame with the complement of the value the frame left (commit
a61d663), and catches the mutant: 26 of 30 and 17 of 20 in both
revisions. A mask bit stuck at 1 shows only in a byte where the pending
value and the running offset differ at the frame start, so it can still
go unseen: a hand-made one on bit 8 of OFFSET_Z's mask did. No such
mutant is in the draw.

Stage times and closure
-----------------------

From build/*/times.txt, in seconds (each ECO stage's time is its round's;
each also wrote an extraction step of 21 to 32 s, left out here)::

    base            synth 61, floorplan 14, pdn 4, place 738, cts 322, grt 708,
                    route 1,941, eco 1,096, eco2 927, eco3 881, spare_clock 520,
                    final 97, views 128
    final revision  synth 68, floorplan 16, place 791, cts 447, grt 187,
                    route 2,308, eco 1,789, eco2 588, eco3 1,147, eco4 627,
                    spare_clock 537, port_clock 400, final 83, views 98

The base's views were ready 2 h 9 min after the start, the final
revision's first views (without port_clock) after 2 h 30 min, against
4 h 36 min for both in the release run r21 and l10 on the earlier
machine. port_clock was added after the first sign-off of l11 (below), and
the final revision's views were written again from it. Slow-corner setup as each stage's log gives it
(placement estimate through the clock tree, the global routes at global
route, extraction at 1.12 after; "after" is the next stage's first
reading):

.. list-table::
   :header-rows: 1

   * - stage
     - r20 (base, release 1.1)
     - r22 (base)
     - l09 (final, release 1.1)
     - l11 (final)
   * - placement
     - -0.412 ns
     - -0.126 ns
     - -0.703 ns
     - -0.184 ns
   * - clock tree
     - -0.119 ns
     - +0.031 ns
     - +0.026 ns
     - -0.096 ns
   * - global route
     - -0.243 ns
     - -0.361 ns
     - -0.046 ns
     - -0.087 ns
   * - routed, extracted
     - -0.701 ns
     - -0.390 ns
     - -0.286 ns
     - -0.374 ns
   * - first ECO round: nets rerouted; after it
     - 466; -0.380 ns
     - 356; -0.042 ns
     - 333; -0.077 ns
     - 441; -0.062 ns
   * - second round
     - 70; -0.056 ns
     - 37; +0.023 ns
     - 18; -0.078 ns
     - 29; -0.049 ns
   * - third round
     - 19; +0.019 ns
     - 7; +0.070 ns
     - 14; +0.007 ns
     - 6; +0.071 ns
   * - fourth round (flow/eco_drive.tcl)
     - 
     - 
     - 5; +0.094 ns
     - 5; +0.071 ns, no drive buffer
   * - spare_clock: spare flops buffered
     - 12
     - 4, and 4 delay cells for hold
     - 4
     - 4
   * - hold after the last stage, fast corner (flow)
     - +0.029 ns
     - +0.030 ns
     - +0.031 ns
     - +0.031 ns

Routing left 0 violations and 0 antenna violations in every stage. The
final revision's fourth round found no stage for a drive buffer, where
l09's buffered two stages of the path from tile_in_valid.

A port register behind useful skew
----------------------------------

The first sign-off of l11 (on the spare_clock stage, before port_clock
existed) failed one item and passed the others that had run when it was
stopped (DRC had not ended)::

    FAIL  clocks       15 of 16 items passed, 275 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.53743 ns (at most 0.5), u_tile_engine.u_skid_buffer.skid_data[45]_reg/CLK at 3.453, mean 2.916; 1 of 460 port registers over

Its clock path ends on eco3_skew_020422, the one buffer that the third
round's useful skew added (``u_tile_engine.u_skid_buffer.skid_data[45]_reg/D
0.148 ns: launch setup 6.048 ns, hold 0.246 ns``), on the path from
tile_in_valid. The rounds choose useful skew by setup and hold reserves
alone and do not look at the limit that sign-off puts on registers on
port paths. The new closing stage port_clock (flow/eco_port_clock.tcl)
runs for the final revision after spare_clock. It finds the registers on
port paths from the timing paths to and from the ports, takes each one
later than PORT_SKEW_TARGET (0.45 ns) after the mean off its useful-skew
buffers, and fails if one stays over. On l11::

    422 registers on port paths, worst 0.537 ns from the mean (u_tile_engine.u_skid_buffer.skid_data[45]_reg at slow)
      u_tile_engine.u_skid_buffer.skid_data[45]_reg/CLK off eco3_skew_020422, 0.5374310310380563 0.22923755200208912
    1 clock pins moved, 1 useful-skew buffers removed
    worst port register 0.403 ns from the mean (u_tile_engine.u_skid_buffer.skid_data[36]_reg at slow)
    0 pins short of hold, 0 delay cells added

The stage's set of registers (422) is smaller than sign-off's (460),
since it leaves out the scan and test inputs. Its first run stopped at its
last step on a variable name that it shared with the setup script, and was
run again (commit 058f8a5). The base needs no such stage: r22s passed the
clocks check with every port register within 0.228 ns of the mean at the
slow corner.

Sign-off
--------

``signoff run signoff/mosaicker.toml -j 8 --record`` (r22s, on commit
012124f) and ``signoff run signoff/mosaicker_lm.toml -j 12 --record``
(l11s, on commit 058f8a5, after port_clock) ran in full, the kit's extra
DRC rules included, and rewrote runs/signoff.csv::

    SIGNOFF PASS mosaicker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mosaicker_lm: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - r22s (base)
     - l11s (final revision)
   * - setup, func, slow
     - +0.070 ns
     - +0.071 ns
   * - setup, func, typical and fast
     - +1.924, +2.912 ns
     - +1.901, +2.913 ns
   * - setup, shift, slow
     - +11.358 ns
     - +11.384 ns
   * - hold, worst of six (shift, fast)
     - +0.008 ns, axi_rst_n to u_reset_sync_axi.stage[0]_reg
     - +0.003 ns, the same path
   * - hold, func, fast
     - +0.030 ns
     - +0.031 ns
   * - clocks; clock pin slew at typical
     - 16 of 16; 109.8 ps
     - 16 of 16; 114.6 ps
   * - frozen (outline, pins and pin order, against the base)
     - not applicable
     - 4 of 4
   * - mutants
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - DRC with the extra rules; its time
     - 3 of 3; 3,012 s
     - 3 of 3; 2,907 s
   * - static IR drop, VDD and VSS
     - 0.088%, 0.109%
     - 0.152%, 0.146%
   * - power
     - 65.2 mW
     - 75.1 mW
   * - cells after routing; logic cells
     - 80,590; 57,409
     - 84,502; 59,897

The worst hold in both is again the shift-mode path from axi_rst_n into
the AXI reset synchronizer, now +0.008 and +0.003 ns. It passes, but the
ECO rounds' hold step cannot see it (it takes shift mode as the functional
SDC with test_mode at 1, which waives hold from the reset inputs), so its
margin is whatever placement and the tree leave.

Project scripts
---------------

On the r22 and l11 builds, every script passed and every fault run
failed as it should, but for the base utilization:

- utilization: r22 52.05% against 51% within 1.0 point (listed as
  pending, below), l11 54.23% within 52.5 to 57.5%;
- clock report: 8 of 8 SRAMs each, leads 0.403 to 0.569 ns (r22) and
  0.441 to 0.630 ns (l11);
- scan shift: 8 of 8 chains each, 1,714 and 1,786 cycles;
- four-state, SRAM activity (12 runs each) and the spare checks (40
  groups, every band point within 150.3 um; the final revision's spares
  equal the base's).

Base utilization
----------------

The floorplan check in the first CI rehearsal on these commits failed::

    FAIL utilization at the floorplan 52.05%, target 51% within 1.0 points in the frozen outline

At release 1.1 the figure was 51.83%. The repaired RTL adds 12 flops
(about 0.04 points with their scan muxes and tie cells); the rest comes
from ABC's mapping of the flat netlist. Synthesized with one repair each
on the RTL of e04c909, the netlist after buffer removal, scan and tie
cells took 51.51% (point input), 51.69% (AXI4-Lite slave) and 51.55%
(OFFSET strobes) of the free area (the core less the SRAMs), against
51.44% before and 51.66% with all four. The spare cells add 0.39
points. The outline is locked, so the
miss stands in signoff/pending under the project's own key utilization.
The floorplan check and the utilization script report it as PENDING only
at exactly the listed figure and fail on a row whose item is met, and the
floorplan fault run shows a row of another figure failing. Sharing the
5,858 reset-pin tie cells would take about 2.4 points off, but changes
the netlist of both revisions and needs both layouts again. It was not
tried.

CI and what was not run
-----------------------

``make ci`` in a clean clone of c52652f with an empty HOME passed, with
the floorplan check's utilization reported as PENDING. The later commits
add the port_clock stage after routing, documents and records, and
``make ci`` in that clone, pulled to fd0153e, passed again.

Not run on these commits: the clean-clone ``make -j2 signoff
SIGNOFF_ARGS=--release``, so no release is declared; scripts/compare_builds.sh
(no second build to compare). The port_clock stage repeats about 65 lines
of flow/eco_spare_clock.tcl (hold mending, legalization, reroute) and the
stage preamble of flow/eco.tcl; a shared file would change the inputs of
every ECO stage, and so both builds, and is left for the next layout run.
