Run r06: clock gate copies, scan chains and buffer runs
=======================================================

Placement and clock tree with four threads, in two steps. r06a (commit
0b41ed5) adds two edits to placement, after global placement. Each of the
eleven unit clock gates is copied once for every 400 um of its registers'
x range (32 copies), and each copy sits at the centre of its own registers.
The eight scan chains are stitched by location: the clk flops in seven x
ranges, in 20 um columns taken up and down in turn, and the axi_clk flops
in chain 7. r06b (commit 1948878) adds one edit to the clock-tree stage.
After setup repair, every run of four or more ``rebuffer`` cells in a row
is removed, and the path is repaired again by sizing and pin swaps alone.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (5b57047)
     - r06a (0b41ed5)
     - r06b (1948878)
   * - placed setup WNS / TNS, slow corner
     - -0.13 / -2.29 ns
     - -0.09 / -1.57 ns
     - same placement
   * - setup WNS after the tree, slow corner
     - -1.39 ns
     - -0.43 ns
     - +0.005 ns
   * - hold WNS after the tree, fast / slow corner
     - +0.050 / +0.062 ns
     - +0.050 / +0.059 ns
     - +0.050 / +0.059 ns
   * - mean clk arrival at the registers, slow / fast
     - 4.03 / 1.96 ns
     - 2.44 / 1.17 ns
     - 2.44 / 1.17 ns
   * - SRAM clock pins ahead of the mean, slow
     - 0.44 to 0.52 ns
     - 0.43 to 0.48 ns
     - 0.43 to 0.48 ns
   * - cells / standard-cell area
     - 70,614 / 1,021,632 um2
     - 71,222 / 1,035,391 um2
     - 71,189 / 1,035,151 um2
   * - electrical violations
     - 
     - 2
     - 2

Chain lengths from ``place.log`` are 836, 836, 836, 837, 836, 836 and 837
flops on clk and 102 on axi_clk, 5,956 in all. The floorplan check traces
every chain from its scan_in to its scan_out buffer and passes; its broken
copy, with an axi_clk flop moved to the head of chain 0, fails on that
chain.

Diagnosis of r06a. The worst path ran from ``u_solver.step[1]_reg`` to
``u_solver.u_divider.divisor_triple[11]_reg`` and carried 33 ``sg13g2_buf_1``
cells named ``rebuffer14379`` to ``rebuffer14414`` one after another, 3.5 ns
of the 10.6 ns arrival:

.. code-block:: text

     1    0.00    0.04    0.10    9.65 ^ rebuffer14388/X (sg13g2_buf_1)
     1    0.00    0.04    0.11    9.75 ^ rebuffer14387/X (sg13g2_buf_1)
     ...
                                 -0.43   slack (VIOLATED)

Removing that one run, in a session on the r06a database, gave +0.005 ns
before any other change, and the stage now does it itself.

Open after r06b. The tree's copies leave two electrical violations that
the clock-tree stage does not repair: a 943 um net between two small gates
at its slew limit (2.51 ns), and ``u_map_store.u_bank_0.u_macro/A_DOUT[6]``
at 0.07 pF against 0.064. The next run repairs both (placement buffers a
read data net over its limit at the pin, and the routing stage runs
electrical repair after global routing). Not checked in r06: routing,
extraction and sign-off.
