Mosaicker interface
===================

This document gives everything that can be seen at the ports and registers
of ``mosaicker``. The arithmetic behind the results is in the specification
(document "Mosaicker specification").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - clk
     - in
     - core clock, 115 MHz (8.695 ns)
   * - axi_clk
     - in
     - AXI4-Lite clock, clk divided by two outside the block, its rising
       edges aligned with every other rising edge of clk
   * - rst_n
     - in
     - core reset, active low, asynchronous, at least 8 clk cycles
   * - axi_rst_n
     - in
     - AXI4-Lite reset, active low, asynchronous, at least 4 axi_clk cycles

All ports other than the AXI4-Lite ports are synchronous to clk. A reset
takes effect at most 6 clk cycles after its pin falls and ends at most 6
clk cycles after its pin rises. No port accepts a transfer while the logic behind
it is in reset: pt_ready, tile_in_ready, tile_out_valid and gd_valid are low
while the core is in reset, and s_axi_awready, s_axi_wready and
s_axi_arready are low while either domain is in reset. An access presented
while a reset ends is accepted at most 9 clk cycles after the last reset pin
to be released rises.

Data ports
----------

Every valid/ready port follows the AXI4-Stream rule: a word moves in a cycle
in which valid and ready are both high at the rising edge of clk; once valid
is high, the data and last bits hold until the word moves.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - pt_valid, pt_ready
     - in, out
     - 1, 1
     - point record handshake
   * - pt_data
     - in
     - 64
     - x (15:0), y (31:16), elevation (47:32), range (63:48)
   * - pt_last
     - in
     - 1
     - last record of a frame
   * - tile_out_valid, tile_out_ready
     - out, in
     - 1, 1
     - tile words to the map memory controller
   * - tile_out_data
     - out
     - 64
     - header word, then the old tile's words
   * - tile_out_last
     - out
     - 1
     - last word of an outgoing exchange
   * - tile_in_valid, tile_in_ready
     - in, out
     - 1, 1
     - tile words from the map memory controller
   * - tile_in_data
     - in
     - 64
     - the new tile's words
   * - tile_in_last
     - in
     - 1
     - expected on the 512th word
   * - gd_valid, gd_ready
     - out, in
     - 1, 1
     - offset handshake
   * - gd_data
     - out
     - 96
     - offset x (31:0), y (63:32), z (95:64)

Point input
~~~~~~~~~~~

A frame is the records up to and including the one with pt_last. Records
that arrive when the frame already holds 1,024 points, and records whose
range lies outside RANGE.min to RANGE.max inclusive, are dropped and counted
in DROPPED_COUNT; pt_last on a dropped record still closes the frame.
pt_ready is low while CONTROL.enable is 0, during reset, and while both
frame-buffer halves hold frames not yet processed. Otherwise pt_ready is
high. It rises no later than the response of the write that sets
CONTROL.enable, and at most 2 clk cycles after the end of the frame that
frees a half. Records that arrive during reset are not accepted. A change of
RANGE applies to records accepted after the write's response.

Guidance port
~~~~~~~~~~~~~

One offset word is sent per frame, in frame order. An axis that was not
measured carries 0x8000_0000. The offsets are signed Q16.16, x and y in
cells and z in elevation LSB (1/256 m). gd_valid stays high, with the word
unchanged, until gd_ready is high; the word is taken exactly once. If the
next frame's offset is ready before the word is taken, the block waits,
and gd_valid rises again 2 clk cycles after the word is taken.

Tile port
~~~~~~~~~

A tile exchange starts after the fusion of a frame, at most one per frame,
when a slot of the window does not hold its wanted tile. The first word out
is the header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - new tile x
   * - 13:8
     - new tile y
   * - 21:16
     - old tile x (0 if the slot was empty)
   * - 29:24
     - old tile y (0 if the slot was empty)
   * - 33:32
     - slot
   * - 34
     - write-back: 1 if the 512 words of the old tile follow
   * - all others
     - 0

tile_out_last is high on the header when no write-back follows, else on the
512th old word. The old words and the new words use one order: word k holds
in bits 31:0 the cell at tile-relative (x, y) = ({k[4:2], 0, k[0]},
{k[8:5], k[1]}) and in bits 63:32 the cell at ({k[4:2], 1, k[0]},
{k[8:5], k[1]}). A cell is elevation (31:16), weight (15:8), votes (7:4)
and flags (3:0).

tile_in_ready rises only after the header has been sent. Incoming word k is
accepted only after outgoing word k has been read from the map, so the
controller must take outgoing words without waiting for its incoming words
to be accepted. The block takes exactly 512 incoming words per exchange;
tile_in_last on any other word, or missing on the 512th, sets
STATUS.tile_framing_error. The frame ends, and FRAME_COUNT is incremented, at
most 3 clk cycles after the later of the handshakes of the last outgoing word
and the 512th incoming word. The slot's tag is valid, and a framing error is
set in STATUS, by then.

The controller's tile port must be reset with rst_n. A core reset in mid
exchange abandons it: the slot stays empty and the next exchange starts with
a new header.

AXI4-Lite
---------

The slave has 12-bit byte addresses and 32-bit data, runs on axi_clk, and
serves one access at a time. Address bits 1:0 are ignored. AWPROT and ARPROT
are not provided. When a write (address and data both presented) and a read
are waiting in the same cycle, the write is served first. A write and a read
that wait together at an idle slave can be accepted at the same edge; the
write is served first. Accesses are served in the order in which
they were accepted. WSTRB selects the bytes that are written. An access to
an address outside the map returns SLVERR with read data 0, and a write to
it changes nothing. A write to a read-only register changes nothing and
returns OKAY, except STATUS, whose bit 8 is cleared by writing 1.

An access of which the slave has taken any handshake when the core enters
reset, and which the core has not acknowledged, completes with SLVERR,
writes nothing and, for a read, returns data 0. An access is accepted when
its address handshake (and, for a write, its data handshake) has
completed.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4D4F_5301, final revision 0x4D4F_5302
     - identifier; bits 7:0 are the revision (1 for the base, 2 for the
       final revision)
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bit 0 enable: the point input accepts records
   * - 0x008
     - STATUS
     - RO, bit 8 W1C
     - 0
     - bit 0 converged, bit 1 insufficient, bit 2 x not measured, bit 3 y
       not measured, bits 7:4 passes of the last frame (0 to 8), bit 8
       tile framing error (sticky), bit 16 busy (a frame is being
       processed), bit 17 gd_valid
   * - 0x00C
     - FRAME_COUNT
     - RO
     - 0
     - bits 31:0, unsigned, frames completed, wrapping
   * - 0x010
     - OFFSET_X
     - RW
     - 0
     - read: running offset x; write: offset x at the next frame start
   * - 0x014
     - OFFSET_Y
     - RW
     - 0
     - as OFFSET_X for y
   * - 0x018
     - OFFSET_Z
     - RW
     - 0
     - as OFFSET_X for z
   * - 0x01C
     - TARGET
     - RW
     - 0
     - bits 5:0 window origin tile x, bits 13:8 tile y
   * - 0x020 to 0x02C
     - TAG0 to TAG3
     - RO
     - 0
     - bits 5:0 tile x, bits 13:8 tile y, bit 16 valid, of slots 0 to 3
   * - 0x030
     - GATE_THRESHOLD
     - RW
     - 0x0000_0200
     - bits 15:0, residual gate of registration, elevation LSB
   * - 0x034
     - OUTLIER_THRESHOLD
     - RW
     - 0x0000_0100
     - bits 15:0, outlier test of fusion, elevation LSB
   * - 0x038
     - PIVOT_FLOOR
     - RW
     - 0x0000_0010
     - bits 31:0, unsigned, per-point pivot floor of the solver
   * - 0x03C
     - STEP_LIMIT
     - RW
     - 0x0000_0800
     - bits 31:0, unsigned, convergence limit on each step, Q16.16
   * - 0x040
     - MIN_POINTS
     - RW
     - 0x0000_0020
     - bits 10:0, fewest accepted points for a solve
   * - 0x044
     - RANGE
     - RW
     - 0xFFFF_0000
     - bits 15:0 minimum, bits 31:16 maximum accepted range
   * - 0x048
     - DROPPED_COUNT
     - RO
     - 0
     - bits 31:0, unsigned, records dropped since reset, wrapping
   * - 0x04C
     - GATED_COUNT
     - RO
     - 0
     - bits 10:0, points gated in the last pass of the last frame
   * - 0x050
     - SKIPPED_COUNT
     - RO
     - 0
     - bits 10:0, points that fusion skipped in the last frame
   * - 0x054
     - POINT_COUNT
     - RO
     - 0
     - bits 10:0, points held by the frame most recently started
   * - 0x058
     - DAMPING
     - RW
     - 0
     - final revision. Bits 2:0 start (damping shift at each frame
       start while enabled), bit 8 enable
   * - 0x05C
     - DAMPING_STATUS
     - RO
     - 0
     - final revision. Bits 2:0 damping shift after the last pass of the
       last frame (0 while damping is off), bits 6:4 passes of the last
       frame that were rejected (0 to 4)
   * - 0x060
     - RESIDUAL_SUM_LOW
     - RO
     - 0
     - final revision. Bits 31:0 of the sum of squared residuals of the
       last pass of the last frame. A read copies bits 41:32 of the sum
       into RESIDUAL_SUM_HIGH
   * - 0x064
     - RESIDUAL_SUM_HIGH
     - RO
     - 0
     - final revision. Bits 9:0 are bits 41:32 of the sum as it was at
       the last read of RESIDUAL_SUM_LOW

POINT_COUNT is loaded when a frame starts, STATUS bits 7:0 and GATED_COUNT
when its registration ends, SKIPPED_COUNT when its fusion ends, and
FRAME_COUNT at its end. STATUS bit 16 is high from a frame's start to its
end. A read returns each value as it was at one clk edge between the read's
acceptance and its response. Bits 13:0 of TAG0 to TAG3 are free while bit 16
is 0.

Unused bits read 0. Bits that a register does not hold are ignored on
write. In the base revision the addresses 0x058 to 0x064 lie outside the
map. The residual sum and DAMPING_STATUS are loaded at the same clk edge,
when the registration of a frame ends. Reading RESIDUAL_SUM_LOW and then
RESIDUAL_SUM_HIGH returns both halves of one sum, even when a frame ends
between the two reads.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and read of one register waiting together
     - both can be accepted at the same edge at an idle slave; the write is
       served first, and the read returns the new value
   * - write of a configuration register during a frame
     - the frame in progress keeps the value it copied at its start; the
       next frame uses the new value. Reads return the new value at once
   * - write of OFFSET_X, Y or Z during a frame
     - the running offset is not changed until the next frame start; reads
       return the running offset, not the written value. At that start the
       bytes that no write since the last frame start has selected keep
       their running value; a write with no strobe set writes nothing
   * - write of RANGE while points arrive
     - records accepted after the write's response use the new limits;
       records accepted before it use the old ones, and one accepted while
       the write is in flight may use either
   * - tile exchange and fusion on one bank
     - never together: the exchange starts after fusion of the frame ends
   * - tile exchange and the next frame's registration
     - never together: a frame starts after the previous exchange ends
   * - points arriving during reset
     - not accepted (pt_ready low)
   * - tile_out_ready or gd_ready low in mid burst
     - the word is held; every word is sent exactly once and in order
   * - s_axi_bready or s_axi_rready low
     - the response is held; the slave accepts no further access until the
       response is taken
   * - rst_n alone during an AXI4-Lite access
     - an access of which the slave has taken any handshake and that the
       core has not acknowledged completes with SLVERR and writes nothing
   * - axi_rst_n alone during an access
     - the access is abandoned; a register write is done whole or not at
       all, and no response is sent
