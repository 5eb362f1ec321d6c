R05: first whole sign-off run
=============================

Commit 90439c4 (the layout of R04), ``signoff run signoff/sagaing_cabac.toml -j 4`` in a scratch copy without the lock folder beside it. The run was stopped after 50 minutes, with every check reported but rtl, goals and record.

This run decided the fixes that followed. Its checks at a glance:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - size, placement, structure, design, grid, equiv, lvs, parasitics, slack (36 of 36: setup and hold in func and shift at SS and FF), corners, routing, macros, power, exceptions, constrained, clocks, sdc, ir
   * - fail
     - crossings, electrical, bench, gatesim, drc; coverage and mutants could not run
   * - not applicable
     - lock (no lock folder in the scratch copy), rebuilt, frozen, antenna (ASAP7 has no antenna rules)

Failures, cause and fix:

- crossings: 1621 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_syn_fifo.write_ptr[3] (core_clk) .... No crossing was listed, and the test bypass of the reset synchronizer, written as a multiplexer, had been folded by synthesis into complex gates that case analysis on scan_mode cannot cut. Fix: a kept kit AND gate on scan_mode in the bypass, and [[crossing]] entries for the resets, the handshake levels and the two held data sets (commits after this run).
- electrical: port_buffers: 28 ports meet logic with no buffer or pad between: bs_in_valid, coef_out_ready, core_rst_n, ring_in_addr[0] .... Fix: buffer_ports after global placement.
- bench, coverage, gatesim on the synthesis netlist: the errors case failed at syntax record 218, the range error that arrived after the residual decoder had released the engine. Fixed in the residual decoder (range checked as each remainder completes) and the model (the interface's rule for a block that an error ends).
- gatesim on the final netlist: from one of the three random starts (seed1) ten runs fail at the first record (expected 04000044c0000000, got 038704abae44342e at 2 us, a record of random content). Not diagnosed in this session.
- mutants: the bench fails on the RTL as Yosys reads it (syn_out record 2 differs on the workload, with no mutant on), while it passes on the RTL in Verilator. Under investigation.
- drc: M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (16.70, 11.53) ... in 41 of 204 windows, all at the pins of the input FIFO macro, which is mirrored against the west edge. Not fixed in this session.

The IR check passed with the supply fed over the M9 pins, which is the default and understates the drop that bumps would give; no bump pattern is set yet.
