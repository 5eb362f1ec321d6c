R01: first synthesis and placement of the whole RTL
===================================================

Commit 85f01be, ``make place picture THREADS=8``, 1 minute 32 seconds.

This was the first run with every unit at full size. It fixed the cell count, the scan chain count and the outline, and it showed where the clock is hardest to meet.

.. list-table:: Cells by unit after synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - ``u_frontend``
     - 5,344
     - 1,263
     - 1,116.4
   * - ``u_engine``
     - 1,132
     - 33
     - 124.7
   * - ``u_ctx``
     - 8,704
     - 1,249
     - 1,486.6
   * - ``u_seq``
     - 16,171
     - 2,052
     - 2,688.2
   * - ``u_res``
     - 15,911
     - 2,195
     - 2,640.5
   * - ``u_syn_fifo``
     - 2,056
     - 1,190
     - 446.4
   * - ``u_ring``
     - 1,979
     - 669
     - 302.0
   * - total
     - 51,378
     - 8,657
     - 8,811.2 (macros included)

The count lands at 51,378 against the planned 50,000, with four bypass lanes. Standard cells take 6,654 um2 after synthesis and 7,421 um2 after the scan swap, so the plan's 6,000 um2 estimate was low by a quarter. At 52% the floorplan became 160.92 by 114.48 um (51.99% utilization, aspect 1.406).

Scan: 8,363 core_clk and 294 ring_clk flip-flops need 19 core chains of at most 500 with 10% to spare plus one ring chain, so ``SCAN_CHAINS`` was set to 20 after this run.

Timing. Synthesis estimated a miss of 325 ps on the path from the sequencer's state register to the engine's context state (``u_seq/ctrl`` to ``u_engine/cur_state``), that is the sequencer's candidate logic inside the one-cycle loop. After placement and repair the worst slack was -0.9 ps with ideal clocks:

::

   u_seq/u_bypass/group[142]$_SDFF_PP0_/D   required 1099.64  actual 1100.51  slack -0.87 (VIOLATED)
   u_engine/cur_state[5]$_DFF_P_/D          required 1111.62  actual 1110.58  slack  1.04 (MET)

The sequencer's bypass group logic and its candidates were restructured next. The cell mix was 70.7% RVT, 12.7% LVT and 16.6% SLVT.

Not run: clock tree, routing, hold. The bench did not pass at this commit (the sequencer's SAO and MVD records differed from the model).
