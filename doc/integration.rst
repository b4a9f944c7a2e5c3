Integration notes
=================

The mosaicker sits between the sensor front end, north of it, and the map
memory controller, south of it. Its configuration port and its guidance port
leave from the west edge. These notes list what the chip must provide and
what it can rely on.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - requirement
   * - clk
     - 115 MHz, entering at the north edge over the frame-buffer row's gap
   * - axi_clk
     - clk divided by two outside the block, rising edges aligned with every
       other rising edge of clk, entering at the west edge
   * - skew between the clk and axi_clk pins
     - at most 100 ps in either direction, at every corner

The paths between clk and axi_clk are direct synchronous paths with no
synchronizer. The block's constraints add the 100 ps pin-to-pin skew to the
setup and hold uncertainty between the two clocks, so the chip must hold the
skew at the pins to that figure. A larger skew cannot be recovered by
lowering the frequency, because the hold checks between the clocks do not
depend on it.

In shift mode both clocks run at 25 MHz.

Resets
------

rst_n and axi_rst_n are asynchronous and may be asserted in any order. Each
is sampled by a two-flop synchronizer inside the block. rst_n must be held
low for at least 8 clk cycles and axi_rst_n for at least 4 axi_clk cycles.

The tile port of the map memory controller must be reset together with
rst_n. A core reset in mid exchange abandons the exchange, and a controller
that is not reset would take the next header as tile data.

Tile port
---------

The controller must accept every outgoing tile word without waiting for its
incoming words to be accepted. The block writes incoming word k only after
outgoing word k has left the map, so a controller that holds back
tile_out_ready until it has sent the new tile deadlocks the port.

Guidance port
-------------

One offset is sent per frame. If guidance has not taken an offset when the
next one is ready, the block waits, and the point input back-pressures once
both frame-buffer halves are full.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north, over the frame-buffer gap
     - pt_valid, pt_ready, pt_data, pt_last, clk, rst_n
   * - south, under the map gap
     - tile_out_*, tile_in_*
   * - west
     - s_axi_*, gd_*, axi_clk, axi_rst_n, scan_en, test_mode, scan_in,
       scan_out

Every input is expected from an sg13g2_buf_4 or weaker, and every output
drives at most 15 fF. Input and output delays are those of the
specification's targets (point input 3.5 ns, tile port 3.9 ns, guidance
4.7 ns, AXI4-Lite 8.7 ns on axi_clk).

Port budgets against the Liberty view
-------------------------------------

The table gives each port group's worst figure in each revision's
slow-corner Liberty view (``scripts/port_figures.py``, which reads
handoff/mosaicker_slow.lib): the base of run r24 and the final revision of
run l11. The view counts from the clock pin, and the budgets from the mean
clock arrival at the registers, so the figures are moved by the mean
arrival that the clock report gave at the slow corner: 2.906 ns for clk
and 2.804 ns for axi_clk in r24, 3.062 ns and 3.097 ns in l11. The block's
share is the period less the budget outside it. An input's setup figure
is the latest that its data may arrive after the mean clock arrival, less
the share; an output's figure is its latest clock-to-output delay after
the mean arrival. Every group of both revisions is within its share in
the view. The view carries neither the clock uncertainty nor the derates
of sign-off: the final revision's tile_in_valid, 4.202 ns against its
share of 4.795 ns here, is its slowest input.

.. list-table::
   :header-rows: 1

   * - group
     - clock, budget outside, share
     - base (r24), slow view: input setup or latest output, ns
     - final revision (l11), same
   * - pt_data, pt_valid, pt_last (in)
     - clk, 3.5, 5.195
     - setup 2.682, 4.347, 1.761
     - setup 3.929, 4.100, 1.941
   * - pt_ready (out)
     - clk, 3.5, 5.195
     - 2.009
     - 1.962
   * - tile_in_data, tile_in_valid, tile_in_last, tile_out_ready (in)
     - clk, 3.9, 4.795
     - setup 2.737, 4.182, 1.773, 4.177
     - setup 2.359, 4.202, 1.398, 4.199
   * - tile_out_data, tile_out_valid, tile_out_last, tile_in_ready (out)
     - clk, 3.9, 4.795
     - 2.292, 2.037, 2.348, 2.147
     - 2.237, 2.085, 2.141, 2.254
   * - gd_ready (in)
     - clk, 4.7, 3.995
     - setup 1.235
     - setup 1.778
   * - gd_data, gd_valid (out)
     - clk, 4.7, 3.995
     - 1.936, 1.779
     - 1.855, 1.710
   * - s_axi_* inputs
     - axi_clk, 8.7, 8.690
     - setup 2.517 at most (s_axi_wvalid)
     - setup 2.391 at most (s_axi_wvalid)
   * - s_axi_* outputs
     - axi_clk, 8.7, 8.690
     - 2.047 at most (s_axi_rdata)
     - 1.953 at most (s_axi_rdata)

Power
-----

The supply pins are the TopMetal1 straps of VDD and VSS that run north to
south over the whole die, 2.2 um wide at a 75.6 um pitch. TopMetal2 is left
to the chip, which must feed every strap from its TopMetal2 grid along the
north and south edges or across the block. The chip's budget is 3% of static
IR drop per rail from its pads to the cells. The block's own share, with
every strap fed at its pin shapes, was at most 0.16% on either rail in
the base revision's sign-off of run r24 (r24s: 0.086% VDD and 0.107% VSS)
and in the final revision's (l11s: 0.152% and 0.146%), so nearly the whole
budget is left to the chip's grid.

Revisions
---------

Two revisions share the outline, the pins, the power grid and the
constraints. The final revision adds Levenberg-Marquardt damping to the
solver (specification, section Final revision) and nothing else at the
ports. Software tells them apart by the ID register: bits 7:0 read 1 in the
base revision and 2 in the final one. The damping registers (DAMPING,
DAMPING_STATUS, RESIDUAL_SUM_LOW, RESIDUAL_SUM_HIGH) exist only in the final
revision, whose DAMPING resets to 0, so that it behaves as the base until
software enables the damping. In the base revision their addresses answer
with SLVERR.

Spare cells
-----------

Both revisions carry the same 40 groups of spare cells over the logic
band, for changes made in metal and vias alone. Their places, masters and
names are listed in flow/spare_cells.txt, and every spare instance and net
starts with spare_. The combinational spares have open outputs and tied
inputs. The 20 spare flops are on clk, on scan_en and on the scan chains,
so the chain lengths in the scan description include them. The spares add
no port and no timing arc to the views.

Views
-----

make writes the hand-off views of the base revision into build/mosaicker/
and those of the final revision into build/mosaicker_lm/.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - final/mosaicker.gds, final/mosaicker.def, final/mosaicker.odb
   * - netlist, without and with supplies
     - final/mosaicker.v, final/mosaicker_power.v
   * - parasitics at the typical, slow and fast corners
     - final/mosaicker.spef, final/mosaicker_slow.spef, final/mosaicker_fast.spef
   * - abstract
     - handoff/mosaicker.lef
   * - timing at the slow, typical and fast corners
     - handoff/mosaicker_slow.lib, handoff/mosaicker_typ.lib, handoff/mosaicker_fast.lib
   * - constraints of the functional and shift modes
     - handoff/mosaicker_func.sdc, handoff/mosaicker_shift.sdc

The Liberty views and the SDC carry no driving cell on clk and axi_clk, so
the chip's own clock buffers are not counted twice.
