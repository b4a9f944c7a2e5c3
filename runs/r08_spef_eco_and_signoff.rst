Run r08: ECO on scaled parasitics, and sign-off
===============================================

The routed database of r07 was taken through the reworked ECO stage
(commit 41c35b3): the routed wires extracted in a session of their own,
the SPEF scaled to 1.12 times its capacitance for the slow corner and 0.88
for the fast one, electrical and setup repair on it, hold mended with
delay cells, the touched nets rerouted, and antenna rounds until the
router's check is clean. Then finishing, the GDS, the hand-off views, and
``signoff run`` in full except drc and mutants (``build/signoff-r08``),
with the project's scripts beside it.

ECO, from ``eco.log`` (3,013 s on eight threads, most of it in four
detailed-route passes):

.. code-block:: text

   routed: setup -2.243 ns slow, hold -0.033 ns fast, -0.073 ns slow
   setup repaired: setup -0.049 ns slow, hold -0.033 ns fast, -0.073 ns slow
   round 0: 63 pins short of hold, 0 kept for setup
   mended, new nets unrouted: setup -0.049 ns slow, hold 0.030 ns fast, 0.040 ns slow
   3980 nets rerouted

Antenna rounds found 25, then 2, then 0 nets over the ratio. After the
reroute, the flow's report on the scaled SPEF read setup -0.710 ns at the
slow corner, and sign-off read -0.710 ns on the same path, so the flow's
figure now stands for sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - setup WNS, slow corner, sign-off
     - -1.00 ns, 432 endpoints
     - -0.71 ns, 116 endpoints, TNS -20 ns
   * - hold, every mode and corner, sign-off
     - met
     - met
   * - antenna nets over the ratio, sign-off
     - 20
     - 0
   * - slew misses, slow corner
     - 79 (worst 2.88 ns)
     - 40 (worst 2.91 ns)
   * - capacitance misses, slow / typical / fast
     - 81 / 41 / 10
     - 74 / 37 / 9
   * - clock pin slew over 150 ps, typical corner
     - 3 pins, 152.6 ps
     - 3 pins, 155.9 ps
   * - cells / standard-cell area (without fill)
     - 72,814 / 1,046,038 um2
     - 72,911 / 1,048,723 um2

Sign-off results. lock, design, bench, gatesim, structure, size,
crossings, equiv, rtl, placement, macros, grid, routing, antenna, power,
ir, lvs, corners, parasitics, sdc, constrained and exceptions pass. slack
(setup at the slow corner), electrical and clocks fail as listed in
signoff/pending. drc and mutants were not run on r08: mutants read only
the RTL, unchanged since r07, and drc on r07's GDS took 95 minutes under
load. drc passed on r07's GDS, which has the same floorplan and differs
only in the ECO's cells and wires.

The project's scripts on r08 (logs in ``build/r08``):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - scan shift
     - pass, 8 of 8 chains (836 or 837 flops on clk, 102 on axi_clk),
       1,738 cycles, 188 s; its broken netlist fails chains 1 to 6 as built
   * - four-state
     - pass, 1,600 cycles; both broken runs fail
   * - utilization
     - pass, 50.73% against 51%; the check against 55% fails
   * - clock report, slow corner
     - pass; clk registers 2.29 to 3.10 ns (mean 2.62, spread 0.81 ns),
       axi_clk 2.62 to 2.65 ns; SRAM clock pins 0.42 to 0.68 ns ahead of
       the registers within 200 um
   * - clock report, fast corner
     - clk registers 0.98 to 1.30 ns (mean 1.13, spread 0.32 ns); SRAM
       clock pins 0.16 to 0.28 ns ahead

The clock report's first version crashed on a pin lookup and its broken
run passed on that crash; it now finds pins through the timer's instances,
and the broken run must print the SRAM's own failing line.

Next. The setup, slew and capacitance misses sit on long fanout nets into
the map banks that the ECO's reroute lengthened; a second ECO round on the
rerouted database, with repair on its own SPEF, is the next run. drc on r08 and a full
run with ``--record`` follow.
