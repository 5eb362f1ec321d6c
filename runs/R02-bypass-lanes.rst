R02: cell count at two, three and four bypass lanes
===================================================

Commit 3b700c3 with ``BYPASS_LANES`` set to 2, 3 and 4 in scratch copies of the top, ``make synth THREADS=4`` each.

The plan sets the lane count from the first synthesis: it stays at 4 unless a lower count both comes nearer the planned 50,000 cells and still clears 1.25 bins a cycle on the workload.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Engine
     - Sequencer
     - Residual decoder
     - Area (um2, macros included)
     - Workload ideal (bins a cycle)
   * - 2
     - 48,918
     - 983
     - 14,534
     - 15,158
     - 8,569.0
     - 1.223
   * - 3
     - 50,544
     - 1,127
     - 15,529
     - 15,462
     - 8,718.3
     - 1.320
   * - 4
     - 51,600
     - 1,140
     - 16,336
     - 15,859
     - 8,828.5
     - 1.374

Two lanes are out: even without a bubble the workload needs 181,429 cycles for 221,855 bins, 1.223 bins a cycle. Three lanes come nearer the planned size (544 cells over, against 1,600 at four) and leave 9,469 cycles for bubbles at 1.25 bins a cycle, against 16,014 at four. The choice between three and four therefore rested on the measured workload figure at three lanes, which needed the bench to pass first.

Decision, after the sequencer was reworked (commit c5a776e). The bench then passed on the workload at both counts, and the counts were taken again:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Distance from 50,000
     - Workload (bins a cycle)
   * - 3
     - 49,475
     - 525
     - 1.2902
   * - 4
     - 50,262
     - 262
     - 1.3390

Three lanes still clear 1.25, but they no longer come nearer the planned size, because the reworked sequencer's bypass logic shrank more at four lanes than at three. ``BYPASS_LANES`` therefore stays at 4, which also keeps 7% of throughput margin against 3% at three lanes. The sequencer's one-hot state raised the flip-flop count from 8,657 to 9,427, so ``SCAN_CHAINS`` went from 20 to 22.

Note that the lane count moves the sequencer by about 800 cells a lane, more than the engine, because the sequencer's bypass groups decode across element boundaries in every lane.
