Mosaicker specification
=======================

The mosaicker registers each frame of a 32x32 Geiger-mode flash lidar against
a local terrain map and then fuses the frame into that map. It estimates a
three-axis offset between the frame and the map by Gauss-Newton iteration,
sends the offset to guidance, and updates the map cells with the registered
points. It is one flat block, ``mosaicker``, in IHP SG13G2, clocked at
115 MHz (8.695 ns). Everything seen at the ports and registers is given in
the interface description (document "Mosaicker interface"). This document
fixes the number formats, the arithmetic of every unit to the bit, the frame
sequence and its cycle budget, the pipelines, and the reset behaviour. The
reference model in ``model/`` implements exactly these rules.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit
   * - point x, y
     - unsigned Q11.5
     - cell (integer part 0 to 2047 is the global cell index)
   * - point elevation, cell elevation
     - signed 16 bit
     - 1/256 m (the elevation LSB)
   * - point range
     - unsigned 16 bit
     - compared with the range limits only
   * - offset x, y
     - signed Q16.16
     - cell
   * - offset z
     - signed Q16.16
     - elevation LSB
   * - slopes gx, gy
     - signed 16 bit
     - elevation LSB per cell
   * - residual r
     - signed 16 bit
     - elevation LSB

In the formulas below ``>>>`` is an arithmetic shift right (rounding toward
minus infinity), ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s`` (rounding to
nearest, halves up), ``clamp16(v)`` limits v to -32768..32767, ``clampq(v)``
limits v to -(2^31 - 1)..2^31 - 1, and ``tdiv(a, b)`` is integer division
truncated toward zero. All other arithmetic is exact.

A point record holds x in bits 15:0, y in bits 31:16, elevation in bits
47:32 and range in bits 63:48.

A map cell is 32 bits: elevation in bits 31:16, weight (unsigned) in bits
15:8, votes (unsigned) in bits 7:4 and flags in bits 3:0. Flag bit 0
(observed) is set by every fusion update of the cell, flag bit 1 (reseeded)
is set when the cell is reseeded, and flag bits 3:2 are kept as loaded. A
cell whose weight is zero is empty.

Map organization
----------------

The map window holds 64x64 cells as four tiles of 32x32 cells, in four
512x64 SRAMs (banks). A cell with global index (cx, cy) lies in

* bank ``2*cy[0] + cx[0]``,
* bank address ``{cy[5:1], cx[5:2]}`` (9 bits),
* half ``cx[1]`` of the 64-bit word (half 0 in bits 31:0),
* tile ``(cx[10:5], cy[10:5])``, held in slot ``2*cy[5] + cx[5]``.

Every 2x2 neighbourhood therefore has exactly one cell in each bank, and a
tile occupies 128 words of each bank. The window scrolls without moving data
because all indices are taken modulo 64.

A four-entry tag table holds, for each slot, the tile coordinates (6 bits
each) and a valid bit. rst_n clears every valid bit. A cell is *mapped* when
0 <= cx <= 2047, 0 <= cy <= 2047, and the tag of its slot is valid and equal
to its tile. A point is used by registration or fusion only if all four cells
of its neighbourhood are mapped.

Frame sequence
--------------

A frame is the sequence of accepted point records up to and including the
record that carries pt_last. The point input writes the records into one
half of the frame buffer while the frame sequencer processes the frame held
in the other half. A frame holds at most 1,024 points. A record is dropped,
and counted in DROPPED_COUNT, when its range lies outside
[range_min, range_max] or when the frame already holds 1,024 points. pt_last
closes the frame whether its own record is kept or dropped, so a frame can
hold no point at all.

The sequencer takes closed frames in arrival order and runs four phases on
each:

1. Registration: up to eight passes, each a registration pass over all
   points of the frame followed by a solve.
2. Offset output: the result is loaded into the guidance output register.
   If that register still holds the previous frame's result, the sequencer
   waits for it to be taken.
3. Fusion: every point of the frame is fused into the map with the final
   offset.
4. Tile exchange: at most one tile of the window is replaced.

The half is then released to the point input and FRAME_COUNT is
incremented.

The configuration registers used by a frame (GATE_THRESHOLD,
OUTLIER_THRESHOLD, PIVOT_FLOOR, STEP_LIMIT, MIN_POINTS, TARGET) are copied
when the sequencer starts the frame, so a write during a frame takes effect
from the next frame. If an OFFSET register has been written since the last
frame start, the running offset takes the written bytes at the next frame
start, and every byte that no write has selected keeps its running value.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - phase
     - cycles, four lanes
     - cycles, two lanes
   * - registration pass, n points
     - n + 30 at most
     - n + 30 at most
   * - solve
     - 110 at most
     - 110 at most
   * - fusion, n points
     - 2n + 20 at most
     - 4n + 20 at most
   * - tile exchange, controller never waiting
     - 540 at most
     - 540 at most
   * - frame of 1,024 points, eight passes
     - 8 x 1,164 + 2,068 + 540 = 11,920
     - 8 x 1,164 + 4,116 + 540 = 13,968

The frame period at 8 kHz is 14,375 cycles, so a full frame with eight
passes fits with either lane count.

Schedule
~~~~~~~~

The sequencer starts a frame at the second clk edge after the handshake of
the frame's last record, or, if that is later, at the edge after the one at
which the previous frame ends and FRAME_COUNT is incremented. This is the
edge at which the configuration is copied. Registration and the solves then follow a fixed schedule, counted
in clk cycles from edge to edge:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - frame start
     - start of the first pass
     - 1
   * - start of a pass over n points, n at least 1
     - end of the pass
     - n + 16
   * - start of a pass over no point
     - end of the pass
     - 2
   * - end of a pass
     - start of its solve
     - 1
   * - start of a solve
     - end of the solve
     - 95, or 1 for an insufficient pass
   * - end of a solve
     - start of the next pass
     - 1
   * - end of the last solve
     - rise of gd_valid, guidance register empty
     - 2

A pass therefore ends 16 cycles after its last frame-buffer read. A solve
takes 95 cycles whatever its operands, and the insufficient test alone
takes 1. For a frame of n points taken while the sequencer is idle and the
guidance register is empty, gd_valid rises

.. code-block:: text

   4 + p * (P + 2) + 95 * (p - i) + i

cycles after the edge at which the last record is taken, where p is the
number of passes, P the length of one pass (n + 16, or 2 with no point),
and i is 1 when the last pass was insufficient and 0 otherwise.

Point input
-----------

The point input holds pt_ready low while the core is in reset, while
CONTROL.enable is 0, and while no frame-buffer half is free. Each accepted
record is either written to the next free word of the filling half or
dropped, as above. When the record with pt_last is accepted, the half is
closed with its point count, and the next record goes to the other half once
that half is free. The halves are used alternately, starting with half 0
after reset.

Registration
------------

A registration pass reads every point of the frame in order, with the
running offset (tx, ty, tz), and accumulates the normal equations over the
points that it accepts. For each point (x, y, e):

.. code-block:: text

   X  = x + rnd(tx, 11)            signed, in 1/32 cell
   Y  = y + rnd(ty, 11)
   ix = X >>> 5,  fx = X & 31
   iy = Y >>> 5,  fy = Y & 31
   cells (ix, iy), (ix+1, iy), (ix, iy+1), (ix+1, iy+1)
   e'  = clamp16(e + rnd(tz, 16))

The point is gated when any of its four cells is not mapped, when any of the
four cells is empty, or when ``|r| > GATE_THRESHOLD`` below. With the four
cell elevations e00, e10, e01, e11 (first index x):

.. code-block:: text

   z  = rnd((32-fx)(32-fy) e00 + fx(32-fy) e10 + (32-fx) fy e01 + fx fy e11, 10)
   gx = clamp16(((32-fy)(e10 - e00) + fy (e11 - e01)) >>> 5)
   gy = clamp16(((32-fx)(e01 - e00) + fx (e11 - e10)) >>> 5)
   r  = clamp16(z - e')

An accepted point adds to the sums

.. code-block:: text

   n   += 1          sx  += gx        sy  += gy        sr  += r
   sxx += gx*gx      sxy += gx*gy     syy += gy*gy
   sxr += gx*r       syr += gy*r

n is 11 bits, sx, sy and sr are 32-bit signed, and the five products are
48-bit signed; none can overflow with 1,024 points. The number of gated
points of the last pass of a frame is reported in GATED_COUNT.

Pipeline
~~~~~~~~

The pass streams one point per cycle. The frame-buffer word is read in
cycle 0 and registered at the SRAM in cycle 1. The offset is applied and the
four cell addresses, halves and tag checks are formed and registered. The
map read follows the same three steps as every SRAM read: address at the
bank (cycle 0), access and DOUT register at the macro (cycle 1), long-axis
wire, half select at the bank and bank mux into neighbour positions
(cycle 2). Bank b holds neighbour ``(b[0] ^ ix[0], b[1] ^ iy[0])``. The
interpolation, residual, gating, products and accumulation follow in stages
of at most one 16x16 multiply or one 48-bit add each. The pass ends when the
last point has been accumulated.

Solver
------

The solver works on the sums of one pass and the running offset. Let
``F = PIVOT_FLOOR * n``.

If ``n < max(MIN_POINTS, 1)`` the pass is *insufficient*: the offset is
unchanged, all three axes are marked not measured, and registration ends for
this frame. Otherwise, with elevation eliminated first:

.. code-block:: text

   dxx = n*sxx - sx*sx      dxy = n*sxy - sx*sy      dyy = n*syy - sy*sy
   dxr = n*sxr - sx*sr      dyr = n*syr - sy*sr

   k = smallest k >= 0 with max(dxx, dyy) >> k < 2^30
   a = dxx >>> k    b = dxy >>> k    c = dyy >>> k
   u = clampq(-(dxr >>> k))          v = clampq(-(dyr >>> k))
   Fk = F >> k

   x_ok = dxx > F and a >= 1
   if x_ok:  y_ok = a*c - b*b > Fk*a
   else:     y_ok = dyy > F and c >= 1
   if x_ok and not y_ok and |dxy| > F:  x_ok = false

dxx and dyy are never negative, since they are n times the variance of the
slopes, and ``|dxy|`` never exceeds ``max(dxx, dyy)``. The last rule handles
terrain that constrains only a combination of x and y (a ridge whose height
depends on x + y): the lateral axes are then both reported as not measured
instead of attributing the whole shift to x. Eliminating elevation first
attributes a shift that only a combination of x and z can explain (a plane)
to z.

An axis that is not measured contributes nothing to the solve:

.. code-block:: text

   a' = x_ok ? a : 1        c' = y_ok ? c : 1        b' = x_ok and y_ok ? b : 0
   u' = x_ok ? u : 0        v' = y_ok ? v : 0
   det = a'*c' - b'*b'
   dx  = clampq(tdiv((u'*c' - b'*v') * 2^16, det))
   dy  = clampq(tdiv((a'*v' - b'*u') * 2^16, det))
   dz  = clampq(tdiv(sr * 2^16 + sx*dx + sy*dy, n))

det is always at least 1. The running offset becomes
``(clampq(tx + dx), clampq(ty + dy), clampq(tz + dz))``. The pass has
*converged* when ``|dx|``, ``|dy|`` and ``|dz|`` are all at most
STEP_LIMIT. Registration ends after a converged pass, an insufficient pass,
or the eighth pass.

The result of the frame is the running offset with the flags of its last
pass. On the guidance port an axis that is not measured is sent as
0x8000_0000, which no measured value can take: x when x_ok is false, y when
y_ok is false, and all three after an insufficient pass. STATUS gives the
same flags, the iteration count and whether the last pass converged.

The solver uses one sequential multiplier and one iterative divider. All
intermediate products fit in 64 bits signed, and the dividends of dx and dy
in 80 bits.

Fusion
------

Fusion reads every point of the frame again with the final offset, forms X,
Y, ix, iy, fx, fy and e' as registration does, and skips (and counts in
SKIPPED_COUNT) a point whose four cells are not all mapped. The cells of a
used point get the weights

.. code-block:: text

   w00 = ((32-fx)(32-fy)) >> 6     w10 = (fx(32-fy)) >> 6
   w01 = ((32-fx) fy) >> 6         w11 = (fx fy) >> 6

each 0 to 16. A cell whose weight is zero is left unchanged. Otherwise, with
the cell (elevation E, weight W, votes V, flags G) and the threshold
T = OUTLIER_THRESHOLD:

.. code-block:: text

   if W == 0:                      seed
       E = e', W = w, V = 0, G = G | 1
   else:
       d = e' - E                  (17-bit signed)
       if |d| > T:                 outlier vote
           if V + 1 >= 15:         reseed
               E = e', W = w, V = 0, G = G | 3
           else:
               V = V + 1, G = G | 1
       else:                       weighted running average
           W' = min(W + w, 255)
           E  = clamp16(E + rnd(d * w * R[W'], 12))
           W  = W', V = max(V - 1, 0), G = G | 1

   R[m] = floor(4096 / m), m = 1..255

The interpolated elevation, the applied offset and the fusion step are
rounded to nearest. With truncation each of them pulls the map down by a
fraction of an LSB on every frame, and the z offset follows the map, so the
map would sink steadily over a descent.

Points are fused in frame order, so a cell that several points touch sees
their updates in that order. Cells of different banks are independent.

Lanes
~~~~~

FUSION_LANES is 4 or 2. With four lanes, lane k serves bank k and the
frontend issues one point every two cycles. With two lanes, lane 0 serves
banks 0 and 1, lane 1 banks 2 and 3, each lane updates its two cells two
cycles apart, and the frontend issues one point every four cycles.

A lane reads the cell's word in cycle 0 and writes it back in cycle 5:
SRAM access, DOUT register and hazard compare (1), half select and forward
of the older update (2), difference, weighted difference d·w, outlier test
and reciprocal lookup R[W'] (3), one sum of the base elevation, the product
with the reciprocal and the rounding constant, vote and reseed (4), masked
write of the 32-bit cell (5). Cycles 3 and 4 form the two-cycle loop of the
cell update. Reads happen in even cycles and writes in odd cycles, so the
single-port bank is never asked twice in one cycle.

When a cell is read, the updates of the two cells issued before it on the
same lane are still in flight. Both are forwarded by bank, word address and
half, and the newer of two matches wins. A match on word and half in
another bank is not a hazard. The update issued four cycles earlier is
complete when the cell is in cycle 2 and is taken there. The one issued two
cycles earlier is complete only in cycle 3 and is taken there. With two
lanes that cell is always in the other bank, so a two-lane lane has no
forward in cycle 3.

Tile exchange
-------------

The window's target origin (tile coordinates x0, y0) is set in TARGET. The
wanted tile of slot s (bit 0 = x parity, bit 1 = y parity) is

.. code-block:: text

   wx = (x0[0] == s[0]) ? x0 : x0 + 1        (6-bit, wrapping)
   wy = (y0[0] == s[1]) ? y0 : y0 + 1

At the tile-exchange phase the engine takes the lowest slot whose tag is not
valid or differs from its wanted tile. If there is none, the phase ends at
once and nothing appears on the tile port. Otherwise the engine sends a
header word, then, if the slot's tag was valid, the 512 words of the old
tile; it then receives the 512 words of the new tile. The slot's tag is
invalid from the header on, and becomes valid with the new tile once the
512th word is written. A one-tile move therefore completes in two frames, a
diagonal move in three, and the window fills in four frames after reset.

Word k (0 to 511) of a tile holds, in half h, the cell with tile-relative
coordinates ``x = {k[4:2], h, k[0]}`` and ``y = {k[8:5], k[1]}``. It lies in
bank ``k[1:0]`` at address ``{s[1], k[8:5], s[0], k[4:2]}``.

Incoming word k is written to the map only after outgoing word k has been
read from it, so the exchange needs no tile buffer. The map memory
controller must accept every outgoing word without waiting for its own
incoming words to be taken; a controller that does otherwise can deadlock
the port, and the integration notes require this.

The engine accepts tile_in words only after the header has been sent, and
counts exactly 512. tile_in_last is expected on the 512th word. If it comes
on another word, or not on the 512th, STATUS.tile_framing_error is set and
the exchange still ends after 512 words.

Offset output
-------------

The result is one 96-bit word, x in bits 31:0, y in bits 63:32 and z in bits
95:64. The output register is loaded once per frame and holds the word with
gd_valid high until gd_ready is high in a cycle. gd_ready drives only the
load enable of that register.

SRAM activity
-------------

Each SRAM is enabled only for the accesses listed here, once per access, and
in no other cycle. While the sequencer is idle, solves or waits for the
guidance register, no map bank is enabled and no frame-buffer SRAM is read.

Point i of frame-buffer half h is held in SRAM 2h + i[9] at address
i[8:0]. The frame-buffer SRAMs are accessed as follows:

.. list-table::
   :header-rows: 1

   * - unit
     - accesses
   * - point input
     - one write for each kept record, to the word of its point; a dropped
       record enables no SRAM
   * - registration
     - one read of every point of the frame in each pass, in point order,
       one point per cycle
   * - fusion
     - one read of every point of the frame, skipped points included

For a frame of n points and p passes in half h, SRAM 2h is therefore read
(p + 1) * min(n, 512) times and SRAM 2h + 1 (p + 1) * max(n - 512, 0)
times, and the SRAMs of the other half are not read.

The map banks are accessed as follows:

.. list-table::
   :header-rows: 1

   * - unit
     - accesses of each bank
   * - registration
     - one read per point and pass, made in the same cycle in all four
       banks, for gated points as well
   * - fusion
     - for each used point whose cell in the bank has a nonzero weight, one
       read and, five cycles later, one write to the same address; a
       skipped point, or a cell of weight zero, enables no bank
   * - tile exchange
     - 128 reads of the old tile when it is written back, and 128 writes
       of the new tile

A bank therefore sees p * n + u + 128 * w reads and u + 128 * e writes in a
frame, where u is the number of used points whose cell in that bank has a
nonzero weight, w is 1 when the frame's exchange writes a tile back, and e
is 1 when the frame exchanges a tile.

The read words of each memory are registered in an output row, one 64-bit
word per SRAM, next to the macros. A row is loaded, all of its words at
once, at the clk edge that ends the cycle after a read of any of its SRAMs.
Its clock is gated off in every other cycle, so neither a write nor an
idle cycle loads it.

Registers and the AXI4-Lite slave
---------------------------------

The register map and the access rules are in the interface description. The
slave runs on axi_clk. The registers live in the clk domain and are reached
by a synchronous four-phase request: the slave raises ``request`` with the
access held stable, the register file performs the access in the first clk
cycle in which it sees the request and raises ``acknowledge`` with the
response, the slave lowers the request on the next axi_clk edge that sees
the acknowledge, and the register file lowers the acknowledge when it sees
the request low. Because axi_clk is clk divided by two with aligned edges,
every path between the domains is timed and no synchronizer is used.

Resets
------

Each reset pin is sampled by a two-flop synchronizer of its own domain with
no asynchronous clear, so both assertion and release fall on that domain's
clock edge.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - rst_n low
     - clears the datapath, the frame buffer state, the tag table, the
       running offset, the configuration, status and counters, and every
       core-side handshake. pt_ready, tile_in_ready, tile_out_valid and
       gd_valid are low while the core is in reset. The AXI4-Lite slave
       holds its ready signals low while the core is in reset and completes
       with SLVERR an access of which it had taken any handshake but that
       the core had not acknowledged.
   * - axi_rst_n low
     - returns the slave to idle and abandons an access that has not reached
       the core, with no partial register write. The core keeps running.
   * - both
     - both of the above.

The core's internal reset asserts three clk cycles after its synchronizer
output, and the slave sees the synchronizer output directly. The slave
therefore lowers its ready signals on an axi_clk edge before the core enters
reset, and raises them only once the core has left reset.

Minimum reset lengths: rst_n low for at least 8 clk cycles (4 axi_clk
cycles), axi_rst_n low for at least 4 axi_clk cycles. A reset of either
domain takes effect at most 6 clk cycles after the pin falls (two
synchronizer stages, three delay stages and the port register for rst_n;
two synchronizer stages and the port register on axi_clk for axi_rst_n) and
ends at most 6 clk cycles after the pin rises. The tile port of the map memory controller
must be reset together with rst_n.

Test
----

Full scan in eight chains, stitched by the flow. scan_en is the shift
enable, test_mode holds the SRAMs idle and bypasses the reset synchronizers.
Clock gates (``clock_gate`` wrapper, sg13g2_slgcp_1) sit at unit level and
pass the clock while scan_en is high.

Final revision
--------------

The final revision adds Levenberg-Marquardt damping to the solver. Every
pass also forms a sum of squared residuals S. A pass whose sum has risen
above that of the last accepted pass is rejected, and the running offset
returns to the offset tref at which that accepted pass ran. A damping
shift p sets how strongly each step is damped, and a rule raises it after
a rejection and lowers it again as steps are accepted. The final
revision adds no port and is built in the base outline with every pin
unmoved. ID bits 7:0 read 2, and the registers DAMPING, DAMPING_STATUS,
RESIDUAL_SUM_LOW and RESIDUAL_SUM_HIGH are added (interface description,
register map). DAMPING is a configuration register and is copied at the
frame start with the others. It resets to 0, which leaves damping off.

Sum of squared residuals
~~~~~~~~~~~~~~~~~~~~~~~~

A pass sums over every point of the frame, with T = GATE_THRESHOLD:

.. code-block:: text

   S += r*r        accepted point, |r| <= T
   S += T*T        point gated by its residual, |r| > T
   S += T*T        point with a cell that is not mapped
   S += 0          point whose four cells are mapped, one of them empty

A point gated by its residual or by the window counts as if its residual
lay at the gate, so that a step can lower S neither by pushing residuals
past the gate nor by moving points off the window. A point on an empty
cell is left out, because the empty cells scattered over a map would
otherwise make S jump by T*T without any change in the fit. S is unsigned
and below 1,024 x 65,535^2 < 2^42, and is held exactly in 42 bits with no
rounding or saturation. It is accumulated by the solver's multiplier,
which is otherwise idle during a pass, with ``|r|`` or T as both operands.

Damped step
~~~~~~~~~~~

The damping multiplies the diagonal entries of the normal equations by
2^p, which adds lambda times the diagonal with lambda = 2^p - 1 (0 to 127
for p from 0 to 7). For the two lateral entries of the reduced matrix the
cross term and the right-hand side are divided by 2^p instead, so that a
and c keep their range and their products fit the multiplier:

.. code-block:: text

   bd = b >>> p
   ud = clampq(-(dxr >>> (k + p)))      vd = clampq(-(dyr >>> (k + p)))
   dz = clampq(tdiv(sr * 2^16 + (sx*dx + sy*dy) * 2^p, n * 2^p))

a', c', det, dx and dy are formed as in the base revision, with bd, ud and
vd in place of b, u and v. ``|bd|`` never exceeds ``|b|``, so det is still
at least 1. With p = 0 the step equals the base revision's step bit for
bit.

Of dz only the part sr * 2^16 / n, which does not depend on the lateral
step, is damped. The part (sx*dx + sy*dy) / n keeps the elevation on the
mean slope as x and y move, and when it was damped as well a damped step
on tilted terrain could raise S at every p. The dividend of dz takes at
most 66 bits. The free part of elevation is damped because the pass rounds
tz to a whole LSB, so near the optimum an undamped dz of about half an LSB
can raise S on every attempt and a rejection would then repeat until the
eighth pass.

k, F, the pivot tests x_ok and y_ok and the cross-term rule use the
undamped a, b and c, in both revisions. The damped values enter only the
step, so a frame over level terrain reports x and y as not measured in both
revisions (design review, R2-3).

The pass has converged when ``|dx| * 2^p``, ``|dy| * 2^p`` and
``|dz| * 2^p`` are all at most STEP_LIMIT, which at p = 0 is the base
revision's test. Scaled back in this way the damped step stands for the
undamped one. A heavily damped step on its own falls below the limit far
from the answer.

Damping rule
~~~~~~~~~~~~

.. code-block:: text

   at the frame start:  p = DAMPING.enable ? DAMPING.start : 0, no reference sum

   after pass i, run at offset t, with sum S:
   1. if DAMPING.enable and i > 1 and S > Sref:         rejected
          running offset = tref, no solve
          if p == 7:  registration ends
          else:       p = min(p + 2, 7)
   2. otherwise:                                          accepted
          if DAMPING.enable and i > 1 and pass i-1 was accepted:
              p = max(p - 1, 0)
          Sref = S, tref = t
          solve with p
   3. registration ends after a converged pass, an insufficient pass or
      the eighth pass, rejected passes included

A rejection therefore multiplies 1 + lambda by 4, and an accepted pass
that follows an accepted pass divides it by 2. A rejected pass counts
toward the eight passes and in STATUS, and never converges. The pass after
it runs at tref again and finds exactly the sums and the S of the pass
that set tref, so it is accepted, keeps the raised p, and takes a step
damped by it. At p = 7 that step would be the one just rejected, so a
rejection at p = 7 ends registration instead. At most four passes of a
frame can be rejected. An accepted pass whose S equals Sref still lowers
p, because a heavily damped step is often too small to move the rounded
offset, and p would otherwise never come down.

The rejection test comes before the test for too few points. A pass with
too few accepted points ends registration as insufficient only when it is
accepted, and the running offset then stays at t as in the base revision.

The result of the frame is the running offset with the flags of the last
accepted pass. When registration ends with a rejected pass, on the eighth
pass or at p = 7, the running offset and the result are tref with the x
and y flags of the pass that set it. STATUS then reads converged 0,
insufficient 0, those x and y flags, and the number of passes run with
the rejected one included, and GATED_COUNT and the residual sum are those
of the rejected pass.

DAMPING_STATUS holds p after the rule of the last pass and the number of
rejected passes of the last frame. It is loaded at the clk edge at which
registration ends, together with a 42-bit register that takes S of the
last pass. RESIDUAL_SUM_LOW reads bits 31:0 of that register, and a read
of it copies bits 41:32 into RESIDUAL_SUM_HIGH. The copy is made when the
register file performs the read, whether or not the response reaches the
master. Software that reads LOW and then HIGH therefore gets both halves
of one sum even when a frame ends between the two reads.

After a reset the final revision gives the base revision's guidance words,
running offset and STATUS until software sets DAMPING.enable. It still
reports S, and its passes follow the schedule below. With DAMPING.enable
at 1 and DAMPING.start at 0 it also gives the base results for every frame
whose sum never rises from one pass to the next, since p then stays 0.

.. list-table:: Cycle budget of the final revision
   :header-rows: 1

   * - phase
     - cycles, four lanes
     - cycles, two lanes
   * - registration pass, n points
     - n + 33 at most
     - n + 33 at most
   * - comparison of S with Sref
     - 1
     - 1
   * - solve
     - 118 at most
     - 118 at most
   * - fusion, n points
     - 2n + 20 at most
     - 4n + 20 at most
   * - tile exchange, controller never waiting
     - 540 at most
     - 540 at most
   * - frame of 1,024 points, eight passes
     - 8 x 1,176 + 2,068 + 540 = 12,016
     - 8 x 1,176 + 4,116 + 540 = 14,064

A pass takes 3 cycles more than in the base revision, because the square
of the last point reaches S through the multiplier's three pipeline
stages. A solve at p of 1 or more takes 8 cycles more: four multiplier
issues for a*c - bd*bd, which can no longer share the pivot test's
products, their three cycles of latency, and one cycle of the shifter for
bd. At p = 0, bd equals b and the solve takes the base revision's 95
cycles. The shifts by p of the dividend and divisor of dz and of the
convergence test add no cycle. A rejected pass has no solve, so the
longest frame has eight accepted passes.

Schedule of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame starts as in the base revision, and registration then follows this
schedule, counted in clk cycles from edge to edge:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - frame start
     - start of the first pass
     - 1
   * - start of a pass over n points, n at least 1
     - end of the pass
     - n + 19
   * - start of a pass over no point
     - end of the pass
     - 2
   * - end of a pass
     - end of its comparison
     - 1
   * - end of the comparison, pass accepted
     - start of its solve
     - 1
   * - end of the comparison, pass rejected
     - end of the cycle that restores tref
     - 1
   * - start of a solve
     - end of the solve
     - 95 at p = 0, 103 at p of 1 or more, 1 for an insufficient pass
   * - end of a solve, or of the restoring cycle
     - start of the next pass
     - 1
   * - end of the last solve, or of the last restoring cycle
     - rise of gd_valid, guidance register empty
     - 2

Every pass has its comparison, the first pass and passes with damping off
included, so the schedule depends on DAMPING only through p. Registration
ends at the end of the last solve or of the last restoring cycle. For a
frame of n points taken while the sequencer is idle and the guidance
register is empty, gd_valid rises

.. code-block:: text

   4 + m * (P + 3) + 95 * (m - j - i) + 8 * q + i

cycles after the edge at which the last record is taken, where m is the
number of passes, P the length of one pass (n + 19, or 2 with no point), j
the number of rejected passes, q the number of passes solved at p of 1 or
more (an insufficient pass not counted), and i is 1 when the last pass was
insufficient and 0 otherwise.

The longest registration has eight accepted passes over 1,024 points, all
solved at p of 1 or more, and takes 4 + 8 x 1,046 + 95 x 8 + 64 = 9,196
cycles to gd_valid, 96 more than in the base revision. With two-lane
fusion and the exchange the frame then takes at most 9,196 + 4,116 + 540 =
13,852 of the 14,375 cycles.

Cost
~~~~

The logic that the final revision adds is estimated by counting it, not
by synthesis:

.. list-table::
   :header-rows: 1

   * - logic
     - cells
   * - S, the reported sum and Sref (3 x 42 flops), tref (96), the
       RESIDUAL_SUM_HIGH copy (10), DAMPING, p, the rejected count and the
       flags of the reference pass (about 30)
     - 262
   * - adder of S and comparison with Sref, 42 bits
     - 160
   * - operand select of the multiplier for ``|r|`` or T
     - 80
   * - restoring tref into the running offset
     - 100
   * - shifts by p of b, the dividend and divisor of dz and the
       convergence test, and k + p
     - 450
   * - damping rule and sequencer states
     - 60
   * - register decode and read multiplexer
     - 110
   * - total before repair buffers
     - about 1,220

With repair and hold buffers this comes to about 1,500 cells and about
30,000 um2, of which about 17,000 um2 are scan flops. The reserve beside
the solver (document "Mosaicker floorplan", Blockages) was sized as 8% of
the netlist rather than from this count. It holds 4,300 cells of the
netlist's mean size, about 61,600 um2, so the estimate needs about half of
it.

RTL freeze
----------

The base revision's RTL is frozen. From here on an RTL change needs a
reason from a report, a review or a failing test, and its commit names
that reason. The outline is fixed from the measured cell area: 882,027 um2
of synthesized cells with scan flops (run r08) at 51% utilization, with
the SRAMs' 1,200,819 um2, needs a core of 3,240.00 x 904.41 um, which
whole rows of 3.78 um make 3,240.00 x 907.20 um (240 rows). With a margin
of 4.80 um east and west and 3.78 um north and south, the die is 3,249.60
x 914.76 um, 2,972,604 um2, with an aspect ratio of 3.55. The final
revision is built in this outline.
