R32: sign-off of the 950 MHz grade with spare cells, release 1.2
================================================================

Commit 8672ab9, ``make signoff GRADE=950 RELEASE=1 THREADS=8`` in a fresh clone with the lock folder beside it, 128 minutes beside run R31. It rebuilt the grade from the RTL to GDS in build/950/, with the release's floorplan built first in build/ for its pin table (the ECO stage again added 159 hold buffers), applied the spare ECO in build/950/spares/, ran sign-off with signoff/sagaing_cabac_950_spares.toml under its release bars, and then the reset check, the supply taps, the scan shift on the final netlist, the own checks, the audit and the views on the spare layout, which built the release's layout and abstract in build/ for the comparison, and the spare check. The make log ends ``MAKE_EXIT=0``. In the same clone ``make port-comparison GRADE=950`` then compared each port's timing of the spare layout with the grade's release layout, and ``make compare-layouts GRADE=950`` the grade's release layout with a clean build of commit 91ba7fe (``make -j 4 gds route-timing GRADE=950 THREADS=8`` in a clone of its own).

Verdict
-------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 107 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  structure    6 of 6 items passed, 125 s
   PASS  design       14 of 14 items passed, 216 s
   PASS  frozen       7 of 7 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  crossings    7 of 7 items passed, 459 s
   PASS  lvs          7 of 7 items passed, 490 s
   PASS  coverage     3 of 3 items passed, 929 s
   PASS  macros       11 of 11 items passed, 1327 s
   PASS  electrical   13 of 13 items passed, 1371 s
   PASS  parasitics   3 of 3 items passed, 1373 s
   PASS  slack        36 of 36 items passed, 1376 s
   PASS  corners      11 of 11 items passed, 1376 s
   PASS  exceptions   3 of 3 items passed, 2210 s
   PASS  constrained  19 of 19 items passed, 2211 s
   PASS  clocks       16 of 16 items passed, 2211 s
   PASS  sdc          23 of 23 items passed, 2212 s
   PASS  bench        16 of 16 items passed, 2707 s
   PASS  routing      6 of 6 items passed, 2955 s
   PASS  power        4 of 4 items passed, 3329 s
   PASS  drc          3 of 3 items passed, 3418 s
   PASS  gatesim      24 of 24 items passed, 3788 s
   PASS  ir           2 of 2 items passed, 3964 s
   PASS  mutants      2 of 2 items passed, 4136 s
   PASS  rtl          7 of 7 items passed, 4936 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sagaing_cabac_950_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Spare ECO
---------

The placement rounds:

::

   Spares: 1297 cells in 83 clusters, 5 clusters dropped, 31 kinds without room, 0 left out, 1281 fillers and decaps removed
   Spares: 1287 cells in 83 clusters, 5 clusters dropped, 31 kinds without room, 10 left out, 1274 fillers and decaps removed
   Spares: 1286 cells in 83 clusters, 5 clusters dropped, 31 kinds without room, 11 left out, 1274 fillers and decaps removed
   Splice: wiring of 166 nets taken from build/950/spares/spares_scratch.def into build/950/spares/final.def

As in run R28, the first round left ten spares without pin access, the second one spare (``spare_c06_07_aoi22``) with a violation of its tie wiring, and the third was clean. The spare check:

::

   Spares: 1286 in 83 clusters, 2.23% of 57694 placed cells, target 1.5% to 3.0% PASS
   Spare ties: 166 tie nets, 2785 pins, every input tied and every output open, 0 faults PASS
   Spare distance: 10.55 um from u_ctx/u_last/_495_ to cluster c02_00, the largest over 57694 placed cells, target 11.0 um PASS
   Spare utilization: 55.33% with spares, 54.52% without, 0.80 points added, target at most 3.0 PASS
   Spare ECO: 0 released cells moved, 0 removed, 1274 fillers and decaps gave way, 3919 cells added (0 neither spares nor fillers); 0 released nets rerouted, 0 lost, 166 tie nets routed (0 other new nets) PASS
   SPARE CHECK PASS

The spares by kind: 83 each of ``oai21``, ``tiehi`` and ``tielo``, 82 each of ``buf2``, ``buf4``, ``inv1``, ``inv2``, ``nand2``, ``nand3`` and ``nor2``, 80 each of ``aoi21`` and ``oai22``, 79 of ``aoi22``, 78 of ``xor2``, 74 of ``xnor2`` and 72 flip-flops (``SDFHx1``), the same as in run R28.

Own checks and views
--------------------

::

   RTL: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output
   RTL: RESET X-CHECK PASSED
   netlist: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output
   netlist: RESET X-CHECK PASSED
   Supply taps every 20.0 um: VDD 642, VSS 636 points, build/950/spares/sagaing_cabac.taps.toml
   Supply taps: signoff/sagaing_cabac.taps.toml matches the layout PASS
   scan shift: 22 chains, 9491 flip-flops reported, 1500 shift cycles, 0 failures
   SCAN SHIFT PASSED
   Utilization: 52.30% (53399 cells 7804.1 um2 after scan, 9 macros 2156.9 um2, core 163.296 x 116.640 um), target 52%, accepted 51.04% to 54.96% PASS
   Aspect ratio: 1.4000 (width over height), target 1.4 +- 0.0005 PASS
   SLVT share: 8.1% (4795 SLVT, 8654 LVT, 45531 RVT of 58980 cells in final.def), limit 35% PASS
   Clock skew: 50.3 ps over 9206 core_clk sinks (9197 flip-flops, 7320 of them behind 110 clock gates, and 9 macros), late arrival 227.4 to 277.7 ps, slow corner, final.def, final.spef, limit 80 ps PASS
   Clock trunks: 224 nets, 6673.3 um on M6-M7, 11913 pin-access stubs (235.6 um) within 0.50 um of a pin, 0 faults (0.0 um)
   Padding: 13237 cells with 6 or more signal pins or a clock gate, 0 sides without an empty site
   Reserved tracks: every 3 of 2552 M7 tracks from 0.016 um, 123045 shapes on M7 checked, 0 on a reserved track or within 0.032 um of one
   Audit counts: trunk faults 0, padding faults 0, reserved-track faults 0
   AUDIT PASSED
   Register map: 13 registers from rtl/ring_node.sv written to build/950/spares/views/sagaing_cabac_registers.csv, 3 RW, 8 RO, 2 WO, other addresses read 0x0
   Register map: 13 registers in the Ring registers table of doc/interface.rst, 0 differences
   Register map: tests/cases/ring_registers.hex matches the RTL
   REGISTER MAP PASS
   Spare map: 1,286 spares in 83 clusters among 137,720 components of build/950/spares/final.def, written to build/950/spares/views/sagaing_cabac_spares.csv
   SPARE MAP PASS
   Timing views func: 311 outputs, largest clock-to-output SS 790.9 ps, TT 529.6 ps, FF 386.9 ps, 0 outputs out of corner order
   Timing views shift: 311 outputs, largest clock-to-output SS 790.9 ps, TT 529.6 ps, FF 386.9 ps, 0 outputs out of corner order
   Clock arrival func: core_clk mean SS 192.2 ps, TT 144.2 ps, FF 117.2 ps
   Clock arrival func: ring_clk mean SS 114.4 ps, TT 84.3 ps, FF 67.6 ps
   Clock arrival shift: core_clk mean SS 192.2 ps, TT 144.2 ps, FF 117.2 ps
   Clock arrival shift: ring_clk mean SS 114.4 ps, TT 84.3 ps, FF 67.6 ps
   Abstract: 469 pins, 467 ports in the netlist, 0 missing, 0 extra, supplies missing: none
   Abstract: 851 reserved M7 tracks, 0 under a blockage
   Other grade: 469 pins and 851 reserved tracks compared with build/views/sagaing_cabac.lef, 0 differences
   Audit report: trunk, padding and reserved-track faults 0, 0, 0
   Register map: 13 registers
   Spare map: 1,286 spares in 83 clusters compared with build/950/spares/final.def, 0 differences
   VIEWS PASS

Layouts
-------

::

   Layout comparison: final.def identical, 93904981 bytes, sha256 800b7b1d1699b35f
   Layout comparison: sagaing_cabac.gds identical with 272 dates set to zero, 103759746 bytes, sha256 e7a345c0b8430c9b
   LAYOUT COMPARISON PASS

The grade's release layout that the spare ECO started from is release 1.1's, as run R25 signed it off.

Port comparison
---------------

The comparison fails on one measure, the inputs' hold at FF, as in run R28:

::

   input hold func FF: 150 compared, largest move +1.34 ps (coef_out_ready), 94 over 1.0 ps FAIL
   clock to output func SS: 311 compared, largest move +0.61 ps (coef_out_valid), 0 over 1.0 ps PASS
   input setup arc func SS: 152 compared, largest move +0.48 ps (coef_out_ready), 0 over 1.0 ps PASS
   input hold arc func SS: 150 compared, largest move -0.31 ps (coef_out_ready), 0 over 1.0 ps PASS
   insertion delay func SS: 10 compared, largest move +0.04 ps (core_clk rise largest), 0 over 1.0 ps PASS
   clock to output func TT: 311 compared, largest move +0.38 ps (coef_out_valid), 0 over 1.0 ps PASS
   insertion delay func TT: 10 compared, largest move +0.01 ps (core_clk rise least), 0 over 1.0 ps PASS
   clock to output func FF: 311 compared, largest move +0.24 ps (coef_out_valid), 0 over 1.0 ps PASS
   insertion delay func FF: 10 compared, largest move +0.01 ps (core_clk rise least), 0 over 1.0 ps PASS
   input hold shift FF: 150 compared, largest move +1.34 ps (coef_out_ready), 94 over 1.0 ps FAIL
   PORT COMPARISON FAIL

Every ``core_clk`` input's hold slack at FF grew by about the same amount, to more margin, because the register that the port budgets count from changed (``u_res/u_parse/s[115]`` in place of ``u_seq/u_intra/left_mode[9][3]``), which run R28 describes. Clock-to-output delays, the timing models' input arcs and the insertion delays stay within 1 ps; the input arcs at TT and FF and the shift mode's lines, which equal func's, are left out above. The release notes therefore say that the 950 MHz grade of 1.2 is not a drop-in for 1.1 by its input hold figures, and the integration notes give the new ones. ``make signoff`` does not run the port comparison, so this failure does not enter the make log's exit.

Figures beside release 1.1
--------------------------

The 1.1 column is run R25's; the figures of 1.2 are this run's sign-off report and own checks.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.2 (R32)
     - 1.1 (R25)
   * - sign-off
     - PASS, 30 checks (frozen now applies)
     - PASS, 29 checks
   * - setup func SS / TT / FF (ps)
     - +14.4 / +113.2 / +165.5
     - +15.1 / +112.1 / +164.6
   * - setup shift SS / TT / FF (ps)
     - +190.7 / +463.5 / +610.6
     - +190.8 / +463.6 / +610.6
   * - hold func and shift SS / TT / FF (ps)
     - +33.1 / +18.5 / +9.0
     - +33.1 / +18.5 / +9.0
   * - worst setup path at SS
     - ``coef_out_ready`` to ``u_res/u_coef_fifo/u_gate_out/u_icg/ENA``
     - the same
   * - worst hold path at FF
     - ``u_res/u_coef_fifo/hold_data[110]`` to ``u_res/u_coef_fifo/coef_out_data[49]`` (SI)
     - ``u_res/u_parse/coded_mask[48]`` to ``u_res/u_coef_fifo/header_hold[4]``, within 0.1 ps of this one
   * - cells after synthesis (sign-off), placed (sign-off)
     - 50,709; 58,980 (57,694 and 1,286 spares)
     - 50,709; 57,694
   * - utilization at placement (own check), of the final die (spare check)
     - 52.30%, 55.33%
     - 52.30%, 54.52%
   * - SLVT share (own check)
     - 8.1% (4,795 of 58,980 cells)
     - 8.3% (4,795 of 57,694 cells)
   * - clock skew over 9,206 ``core_clk`` sinks (own check)
     - 50.3 ps
     - 50.3 ps
   * - power at SS on the workload, leakage
     - 41.02 mW, 1.64 mW
     - 41.0 mW, 1.6 mW
   * - static drop at SS, VDD / VSS
     - 1.1179% / 1.1417% (7.04 mV at ``u_ctx/u_snap3/u_macro``, 7.19 mV at ``u_ctx/u_snap1/u_macro``)
     - 1.12% / 1.14%
   * - wire length, vias
     - 308,084 um, 596,996
     - 307,079 um
   * - audit: trunk, padding, reserved-track faults
     - 0, 0, 0 (224 trunk nets, 13,237 padded cells, 123,045 M7 shapes)
     - 0, 0, 0 (the same counts)
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 1,286, 0, 0, 0; 166 (the tie nets)
     - not run
   * - spares; largest distance from a placed cell to a cluster
     - 1,286 in 83 clusters; 10.55 um
     - none

Worst paths
-----------

From ``build/950/spares/reports/final_paths.rst`` of this run, beside ``build/950/reports/final_paths.rst`` of the clean build at 91ba7fe that the layout comparison used, whose layout is R25's. Setup is at SS in ``func`` unless marked, hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 9 9

   * - Group
     - Path in 1.2 (cells; cell, wire delay in ps)
     - Path in 1.1, where it differs
     - 1.2 (ps)
     - 1.1 (ps)
   * - register to register (path delay)
     - ``u_ring_reset/stage[2]`` to ``u_ring/u_ring_reset_sync/meta`` (4; 310.3, 11.4)
     - the same
     - +697.5
     - +697.5
   * - register to register (core_clk)
     - ``u_res/u_parse/blk_scan[0]`` to ``u_res/u_parse/s[109]`` (26; 950.7, 5.7)
     - the same
     - +22.1
     - +22.2
   * - register to register (ring_clk)
     - ``u_ring_reset/stage[2]`` to ``u_ring/ring_out_data[20]`` (8; 477.9, 13.2)
     - the same
     - +9423.6
     - +9423.7
   * - input to register (path delay)
     - ``core_rst_n`` to ``u_core_reset/stage[0]`` (2; 102.9, 14.1)
     - the same
     - +890.6
     - +890.6
   * - input to register (core_clk)
     - ``coef_out_ready`` to ``u_res/u_coef_fifo/coef_out_valid`` (7; 195.3, 0.7)
     - the same
     - +64.4
     - +65.0
   * - input to register (ring_clk)
     - ``scan_in[0]`` to ``u_ring/snap_ring[1]`` (2; 91.8, 13.8)
     - the same
     - +4805.3
     - +4805.3
   * - register to output (core_clk)
     - ``u_res/u_coef_fifo/coef_out_data[37]`` to ``coef_out_data[37]`` (3; 173.7, 1.5)
     - the same
     - +160.6
     - +160.2
   * - register to output (ring_clk)
     - ``u_ring/cfg_hold[15]`` to ``scan_out[0]`` (4; 363.2, 12.4)
     - the same
     - +4591.0
     - +4591.0
   * - SRAM to register (core_clk)
     - ``u_res/u_coef_fifo/u_ram_hi/u_macro`` to ``u_res/u_coef_fifo/mask[47]`` (25; 883.5, 10.1)
     - the same
     - +50.4
     - +50.4
   * - register to SRAM (core_clk)
     - ``u_ctx/issue_group[3]`` to ``u_ctx/u_snap0/u_macro`` (16; 825.1, 41.6)
     - the same
     - +129.6
     - +129.7
   * - next context state (core_clk)
     - ``u_seq/ctrl[32]`` to ``u_engine/cur_state[0]`` (26; 904.8, 35.2)
     - the same
     - +34.8
     - +34.7
   * - context write-back (core_clk)
     - ``u_ctx/stage_qp_times5[1]`` to ``u_ctx/g_group[2].g_ctx[9].state[2]`` (25; 922.5, 6.1)
     - the same
     - +43.1
     - +43.1
   * - engine range and offset (core_clk)
     - ``u_frontend/u_window/win_bits[31]`` to ``u_engine/offset[6]`` (34; 936.9, 8.3)
     - the same
     - +29.7
     - +29.6
   * - coef_out_ready (core_clk)
     - ``coef_out_ready`` to ``u_res/u_coef_fifo/u_gate_out/u_icg`` (4; 131.7, 1.1)
     - the same
     - +14.4
     - +15.2
   * - hold at FF (core_clk)
     - ``u_res/u_coef_fifo/hold_data[110]`` to ``u_res/u_coef_fifo/coef_out_data[49]`` (1; 37.5, 0.1)
     - the same
     - +9.0
     - +9.1
   * - hold at FF (ring_clk)
     - ``ring_in_node[5]`` to ``u_ring/ring_out_node[5]`` (2; 31.4, 0.3)
     - ``u_ring/ring_out_data[31]`` to ``u_ring/snap_ring[95]``
     - +9.4
     - +10.2
   * - shift, all ends (path delay)
     - ``core_rst_n`` to ``u_seq/ctrl[37]`` (14; 768.4, 56.6)
     - the same
     - +190.7
     - +190.8


The paths are those of release 1.1. The input path into the output stage's clock gate lost 0.8 ps and stays the grade's worst setup path; the others moved by less than 1 ps.
