R31: sign-off of the 850 MHz grade with spare cells, release 1.2
================================================================

Commit 8672ab9, ``make signoff RELEASE=1 THREADS=8`` in a fresh clone with the lock folder beside it, 121 minutes beside run R32. It rebuilt the release from the RTL to GDS in build/ (the ECO stage again added 446 hold buffers), applied the spare ECO in build/spares/, ran sign-off with signoff/sagaing_cabac_spares.toml under its release bars, and then the reset check, the supply taps, the scan shift on the final netlist, the own checks, the audit and the views on the spare layout, and the spare check. The make log ends ``MAKE_EXIT=0``. In the same clone ``make port-comparison`` then compared each port's timing of the spare layout with the release's, and ``make compare-layouts`` the release layout with a clean build of commit e51fcf3 (``make -j 4 gds route-timing THREADS=8`` in a clone of its own).

Verdict
-------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 82 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  structure    6 of 6 items passed, 107 s
   PASS  design       14 of 14 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 308 s
   PASS  frozen       7 of 7 items passed, 341 s
   PASS  lvs          7 of 7 items passed, 457 s
   PASS  equiv        6 of 6 items passed, 512 s
   PASS  crossings    7 of 7 items passed, 523 s
   PASS  electrical   13 of 13 items passed, 1131 s
   PASS  bench        16 of 16 items passed, 1139 s
   PASS  parasitics   3 of 3 items passed, 1139 s
   PASS  slack        36 of 36 items passed, 1145 s
   PASS  corners      11 of 11 items passed, 1146 s
   PASS  power        4 of 4 items passed, 1844 s
   PASS  exceptions   3 of 3 items passed, 1939 s
   PASS  constrained  19 of 19 items passed, 1939 s
   PASS  clocks       16 of 16 items passed, 1939 s
   PASS  sdc          23 of 23 items passed, 1940 s
   PASS  macros       11 of 11 items passed, 1950 s
   PASS  ir           2 of 2 items passed, 2648 s
   PASS  routing      6 of 6 items passed, 2923 s
   PASS  drc          3 of 3 items passed, 3381 s
   PASS  gatesim      24 of 24 items passed, 3660 s
   PASS  mutants      2 of 2 items passed, 3962 s
   PASS  rtl          7 of 7 items passed, 4862 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sagaing_cabac_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Spare ECO
---------

The placement rounds:

::

   Spares: 1292 cells in 83 clusters, 5 clusters dropped, 36 kinds without room, 0 left out, 1331 fillers and decaps removed
   Spares: 1278 cells in 83 clusters, 5 clusters dropped, 36 kinds without room, 14 left out, 1316 fillers and decaps removed
   Splice: wiring of 166 nets taken from build/spares/spares_scratch.def into build/spares/final.def

The first round left 22 pins of spares without an access point, and those spares were left out in the second, whose route of the tie nets ended with no violation. The spare check:

::

   Spares: 1278 in 83 clusters, 2.22% of 57559 placed cells, target 1.5% to 3.0% PASS
   Spare ties: 166 tie nets, 2762 pins, every input tied and every output open, 0 faults PASS
   Spare distance: 10.62 um from u_ctx/u_greater1/_432_ to cluster c02_02, the largest over 57559 placed cells, target 11.0 um PASS
   Spare utilization: 55.27% with spares, 54.47% without, 0.79 points added, target at most 3.0 PASS
   Spare ECO: 0 released cells moved, 0 removed, 1316 fillers and decaps gave way, 3897 cells added (0 neither spares nor fillers); 0 released nets rerouted, 0 lost, 166 tie nets routed (0 other new nets) PASS
   SPARE CHECK PASS

The spares by kind: 83 each of ``buf2``, ``tiehi`` and ``tielo``, 82 each of ``inv1``, ``nand2`` and ``nor2``, 81 each of ``inv2``, ``aoi22`` and ``xor2``, 80 each of ``aoi21`` and ``oai22``, 79 of ``buf4``, 78 of ``oai21``, 77 of ``nand3``, 76 of ``xnor2`` and 70 flip-flops (``SDFHx1``), the same as in run R27.

Own checks and views
--------------------

::

   RTL: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output
   RTL: RESET X-CHECK PASSED
   netlist: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output
   netlist: RESET X-CHECK PASSED
   Supply taps every 20.0 um: VDD 642, VSS 636 points, build/spares/sagaing_cabac.taps.toml
   Supply taps: signoff/sagaing_cabac.taps.toml matches the layout PASS
   scan shift: 22 chains, 9491 flip-flops reported, 1500 shift cycles, 0 failures
   SCAN SHIFT PASSED
   Utilization: 52.23% (53077 cells 7791.4 um2 after scan, 9 macros 2156.9 um2, core 163.296 x 116.640 um), target 52%, accepted 51.04% to 54.96% PASS
   Aspect ratio: 1.4000 (width over height), target 1.4 +- 0.0005 PASS
   SLVT share: 4.1% (2402 SLVT, 5807 LVT, 50628 RVT of 58837 cells in final.def), limit 35% PASS
   Clock skew: 55.9 ps over 9206 core_clk sinks (9197 flip-flops, 7320 of them behind 110 clock gates, and 9 macros), late arrival 229.0 to 284.9 ps, slow corner, final.def, final.spef, limit 80 ps PASS
   Clock trunks: 228 nets, 5986.1 um on M6-M7, 11731 pin-access stubs (228.0 um) within 0.50 um of a pin, 0 faults (0.0 um)
   Padding: 13209 cells with 6 or more signal pins or a clock gate, 0 sides without an empty site
   Reserved tracks: every 3 of 2552 M7 tracks from 0.016 um, 113720 shapes on M7 checked, 0 on a reserved track or within 0.032 um of one
   Audit counts: trunk faults 0, padding faults 0, reserved-track faults 0
   AUDIT PASSED
   Register map: 13 registers from rtl/ring_node.sv written to build/spares/views/sagaing_cabac_registers.csv, 3 RW, 8 RO, 2 WO, other addresses read 0x0
   Register map: 13 registers in the Ring registers table of doc/interface.rst, 0 differences
   Register map: tests/cases/ring_registers.hex matches the RTL
   REGISTER MAP PASS
   Spare map: 1,278 spares in 83 clusters among 137,752 components of build/spares/final.def, written to build/spares/views/sagaing_cabac_spares.csv
   SPARE MAP PASS
   Timing views func: 311 outputs, largest clock-to-output SS 808.0 ps, TT 549.2 ps, FF 402.9 ps, 0 outputs out of corner order
   Timing views shift: 311 outputs, largest clock-to-output SS 808.0 ps, TT 549.2 ps, FF 402.9 ps, 0 outputs out of corner order
   Clock arrival func: core_clk mean SS 193.0 ps, TT 144.6 ps, FF 117.4 ps
   Clock arrival func: ring_clk mean SS 115.3 ps, TT 84.8 ps, FF 67.8 ps
   Clock arrival shift: core_clk mean SS 193.0 ps, TT 144.6 ps, FF 117.4 ps
   Clock arrival shift: ring_clk mean SS 115.3 ps, TT 84.8 ps, FF 67.8 ps
   Abstract: 469 pins, 467 ports in the netlist, 0 missing, 0 extra, supplies missing: none
   Abstract: 851 reserved M7 tracks, 0 under a blockage
   Audit report: trunk, padding and reserved-track faults 0, 0, 0
   Register map: 13 registers
   Spare map: 1,278 spares in 83 clusters compared with build/spares/final.def, 0 differences
   VIEWS PASS

Layouts
-------

::

   Layout comparison: final.def identical, 92400385 bytes, sha256 fa774209a89bd025
   Layout comparison: sagaing_cabac.gds identical with 271 dates set to zero, 102381692 bytes, sha256 9e83455cc14dbe26
   LAYOUT COMPARISON PASS

The release layout that the spare ECO started from is release 1.0's, as run R20 signed it off.

Port comparison
---------------

::

   input hold func FF: 150 compared, largest move -0.98 ps (ring_in_data[26]), 0 over 1.0 ps PASS
   clock to output func SS: 311 compared, largest move +0.79 ps (syn_out_data[62]), 0 over 1.0 ps PASS
   input setup arc func SS: 152 compared, largest move +0.76 ps (ring_in_addr[1]), 0 over 1.0 ps PASS
   input hold arc func SS: 150 compared, largest move -0.06 ps (ring_in_data[10]), 0 over 1.0 ps PASS
   insertion delay func SS: 10 compared, largest move +0.01 ps (core_clk fall least), 0 over 1.0 ps PASS
   clock to output func TT: 311 compared, largest move +0.52 ps (syn_out_data[62]), 0 over 1.0 ps PASS
   insertion delay func TT: 10 compared, largest move +0.10 ps (ring_clk mean), 0 over 1.0 ps PASS
   clock to output func FF: 311 compared, largest move +0.34 ps (syn_out_data[62]), 0 over 1.0 ps PASS
   insertion delay func FF: 10 compared, largest move +0.00 ps (core_clk mean), 0 over 1.0 ps PASS
   input hold shift FF: 150 compared, largest move -0.98 ps (ring_in_data[26]), 0 over 1.0 ps PASS
   PORT COMPARISON PASS

The input arcs at TT and FF (under 0.5 ps) and the shift mode's lines, which equal func's, passed and are left out above. Every input's hold at FF, every output's clock-to-output delay at SS, TT and FF and each clock's insertion delay lie within 1 ps of release 1.1's, so the 850 MHz grade of release 1.2 drops into its place.

Figures beside release 1.1
--------------------------

The 1.1 column is run R20's (R24's for TT, which R20's record leaves out); the figures of 1.2 are this run's sign-off report and own checks.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.2 (R31)
     - 1.1 (R20)
   * - sign-off
     - PASS, 30 checks (frozen now applies)
     - PASS, 29 checks
   * - setup func SS / TT / FF (ps)
     - +32.8 / +140.5 / +198.1
     - +36.9 / +140.5 / +198.2
   * - setup shift SS / TT / FF (ps)
     - +212.3 / +526.2 / +699.2
     - +212.4 / +526.3 / +699.2
   * - hold func and shift SS / TT / FF (ps)
     - +11.7 / +11.0 / +8.7
     - +15.9 / +11.0 / +8.8
   * - worst setup path at SS
     - ``coef_out_ready`` to ``u_res/u_coef_fifo/u_gate_hold_stage/u_icg/ENA``
     - the same
   * - worst hold path at SS and FF
     - ``scan_in[12]`` to ``u_ctx/stage_values[0]`` (SI)
     - the same
   * - cells after synthesis (sign-off), placed (sign-off)
     - 50,734; 58,837 (57,559 and 1,278 spares)
     - 50,734; 57,559
   * - utilization at placement (own check), of the final die (spare check)
     - 52.23%, 55.27%
     - 52.23%, 54.47%
   * - SLVT share (own check)
     - 4.1% (2,402 of 58,837 cells)
     - 4.2% (2,402 of 57,559 cells)
   * - clock skew over 9,206 ``core_clk`` sinks (own check)
     - 55.9 ps
     - 55.9 ps
   * - power at SS on the workload, leakage
     - 36.60 mW, 1.47 mW
     - 36.60 mW, 1.47 mW
   * - static drop at SS, VDD / VSS
     - 1.3225% / 1.2263% (8.33 mV at ``u_ctx/u_snap3/u_macro``, 7.73 mV at ``u_ctx/u_snap1/u_macro``)
     - 1.32% / 1.23%
   * - wire length, vias
     - 309,252 um, 594,238
     - 308,209 um (R24)
   * - audit: trunk, padding, reserved-track faults
     - 0, 0, 0 (228 trunk nets, 13,209 padded cells, 113,720 M7 shapes)
     - 0, 0, 0 (the same counts)
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 1,278, 0, 0, 0; 166 (the tie nets)
     - not run
   * - spares; largest distance from a placed cell to a cluster
     - 1,278 in 83 clusters; 10.62 um
     - none

Every input's hold and setup at SS moved by 4.1 ps, for the reason that run R27 gives: the port budgets count from the register nearest the mean clock arrival, and the spare layout's arrivals, moved by fractions of a picosecond, chose another one.

Worst paths
-----------

From ``build/spares/reports/final_paths.rst`` of this run, beside ``build/reports/final_paths.rst`` of the clean build at e51fcf3 that the layout comparison used, whose layout is R20's. Setup is at SS in ``func`` unless marked, hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 9 9

   * - Group
     - Path in 1.2 (cells; cell, wire delay in ps)
     - Path in 1.1, where it differs
     - 1.2 (ps)
     - 1.1 (ps)
   * - register to register (path delay)
     - ``u_ring_reset/stage[2]`` to ``u_ring/u_ring_reset_sync/meta`` (6; 444.9, 12.8)
     - the same
     - +685.9
     - +686.3
   * - register to register (core_clk)
     - ``u_res/u_parse/blk_scan[1]`` to ``u_res/u_parse/s[118]`` (27; 1040.7, 8.2)
     - the same
     - +43.0
     - +43.2
   * - register to register (ring_clk)
     - ``u_ring_reset/stage[2]`` to ``u_ring/ring_out_data[27]`` (12; 668.8, 14.6)
     - the same
     - +9241.4
     - +9241.6
   * - input to register (path delay)
     - ``core_rst_n`` to ``u_core_reset/stage[0]`` (2; 110.1, 8.9)
     - the same
     - +998.2
     - +998.2
   * - input to register (core_clk)
     - ``coef_out_ready`` to ``u_res/u_coef_fifo/coef_out_valid`` (5; 182.3, 0.7)
     - the same
     - +125.9
     - +130.0
   * - input to register (ring_clk)
     - ``scan_in[0]`` to ``u_ring/u_snap_ack_sync/meta`` (2; 90.8, 13.6)
     - the same
     - +4811.6
     - +4809.4
   * - register to output (core_clk)
     - ``u_res/u_coef_fifo/coef_out_info[17]`` to ``coef_out_info[17]`` (3; 187.7, 1.5)
     - the same
     - +192.1
     - +188.0
   * - register to output (ring_clk)
     - ``u_ring/u_cfg_req_sync/q`` to ``scan_out[0]`` (4; 253.4, 14.9)
     - the same
     - +4697.2
     - +4699.4
   * - SRAM to register (core_clk)
     - ``u_res/u_coef_fifo/u_ram_hi/u_macro`` to ``u_res/u_coef_fifo/mask[60]`` (21; 965.0, 5.6)
     - the same
     - +129.8
     - +129.8
   * - register to SRAM (core_clk)
     - ``u_ctx/issue_group[1]`` to ``u_ctx/u_snap0/u_macro`` (19; 923.5, 27.3)
     - the same
     - +139.2
     - +139.4
   * - next context state (core_clk)
     - ``u_seq/tdepth_hot[3]`` to ``u_engine/cur_state[0]`` (25; 1016.1, 20.7)
     - the same
     - +51.3
     - +51.3
   * - context write-back (core_clk)
     - ``u_ctx/stage_qp_times5[2]`` to ``u_ctx/g_group[9].g_ctx[5].state[3]`` (26; 1008.6, 16.4)
     - the same
     - +70.5
     - +70.5
   * - engine range and offset (core_clk)
     - ``u_frontend/u_window/win_bits[31]`` to ``u_engine/offset[6]`` (44; 997.8, 14.0)
     - the same
     - +58.8
     - +58.8
   * - coef_out_ready (core_clk)
     - ``coef_out_ready`` to ``u_res/u_coef_fifo/u_gate_hold_stage/u_icg`` (5; 136.4, 1.0)
     - the same
     - +32.8
     - +36.9
   * - hold at FF (core_clk)
     - ``scan_in[12]`` to ``u_ctx/stage_values[0]`` (1; 20.8, 13.4)
     - the same
     - +8.7
     - +8.8
   * - hold at FF (ring_clk)
     - ``u_ring/snap_ring[8]`` to ``u_ring/pic_height[12]`` (1; 36.1, 0.1)
     - the same
     - +9.9
     - +9.9
   * - shift, all ends (path delay)
     - ``core_rst_n`` to ``u_seq/ctrl[11]`` (16; 871.8, 53.6)
     - the same
     - +212.3
     - +212.4


No path changed but those at the ports, whose budgets count from the new reference register (inputs 4.1 ps worse, outputs 4.1 ps better at SS), and the order of the hold paths at the ring inputs, which moved by up to 1 ps.
