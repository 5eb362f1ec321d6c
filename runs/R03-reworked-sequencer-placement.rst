R03: placement with the reworked sequencer
==========================================

Commit 7effad5, ``make place picture THREADS=6``, 1 minute 28 seconds.

The sequencer was reworked after R01 (one bypass field a cycle, one-hot state, candidates from registers, pipelined neighbour and intra mode look-ups). This run checks that the block meets the period after placement at the slow corner with scan flip-flops, clock gates, 5% derates and the specification's 35 ps setup uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - R01
     - R03
   * - cells after synthesis
     - 51,378
     - 50,262
   * - flip-flops
     - 8,657
     - 9,427
   * - standard-cell area after scan (um2)
     - 7,421
     - 7,522
   * - core (um)
     - 160.92 x 114.48
     - 162.59 x 114.48
   * - utilization at the floorplan
     - 51.99%
     - 52.00%
   * - setup WNS / TNS after placement (ps)
     - -0.9 / -0.9
     - +46.9 / 0.0
   * - SLVT share
     - 16.6%
     - 10.3%

The worst endpoints now lie in the residual decoder's Rice parameter and the coefficient FIFO's free count:

::

   u_res/u_parse/u_run/rice[0]$_SDFFE_PP0P_/D        required 1100.46  actual 1053.51  slack 46.95 (MET)
   u_res/u_coef_fifo/free_count[7]$_SDFF_PP1_/D      required 1099.88  actual 1050.66  slack 49.21 (MET)

Synthesis alone still estimates a miss (it relaxes the whole clock when one path misses, so its netlist varies between runs); placement repair closes it. The scan stitcher found 9,133 core_clk and 294 ring_clk flip-flops, which need 22 chains.

Not run: clock tree, routing, hold, parasitic extraction. The residual decoder's changes for RANGE timing were not in this commit.
