R20: release run of 1.0
=======================

Commit e51fcf3, ``make signoff RELEASE=1 THREADS=8`` in a fresh clone with the lock folder beside it, 74 minutes. It rebuilt the design from the RTL to GDS, with the ECO stage and the changes of run R18, ran sign-off with ``--release``, then every own check and ``make views``. The ECO again added 446 hold buffers, and the final timing gave run R18's figures. The make log ends ``EXIT=0``.

Verdict
-------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 52 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  design       14 of 14 items passed, 171 s
   PASS  crossings    7 of 7 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 386 s
   PASS  equiv        6 of 6 items passed, 1102 s
   PASS  coverage     3 of 3 items passed, 1133 s
   PASS  parasitics   3 of 3 items passed, 1172 s
   PASS  electrical   13 of 13 items passed, 1173 s
   PASS  slack        36 of 36 items passed, 1174 s
   PASS  corners      11 of 11 items passed, 1175 s
   PASS  macros       11 of 11 items passed, 1214 s
   PASS  power        4 of 4 items passed, 1335 s
   PASS  routing      6 of 6 items passed, 1642 s
   PASS  bench        16 of 16 items passed, 1998 s
   PASS  ir           2 of 2 items passed, 2400 s
   PASS  exceptions   3 of 3 items passed, 2488 s
   PASS  constrained  19 of 19 items passed, 2488 s
   PASS  clocks       16 of 16 items passed, 2489 s
   PASS  sdc          23 of 23 items passed, 2490 s
   PASS  drc          3 of 3 items passed, 2828 s
   PASS  gatesim      24 of 24 items passed, 3114 s
   PASS  rtl          7 of 7 items passed, 3466 s
   PASS  mutants      2 of 2 items passed, 3468 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sagaing_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks and views
--------------------

::

   Supply taps: signoff/sagaing_cabac.taps.toml matches the layout PASS
   scan shift: 22 chains, 9491 flip-flops reported, 1500 shift cycles, 0 failures
   SCAN SHIFT PASSED
   RTL: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output
   RTL: RESET X-CHECK PASSED
   netlist: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output
   netlist: RESET X-CHECK PASSED
   Utilization: 52.23% (53077 cells 7791.4 um2 after scan, 9 macros 2156.9 um2, core 163.296 x 116.640 um), target 52%, accepted 51.04% to 54.96% PASS
   Aspect ratio: 1.4000 (width over height), target 1.4 +- 0.0005 PASS
   SLVT share: 4.2% (2402 SLVT, 5807 LVT, 49350 RVT of 57559 cells in final.def), limit 35% PASS
   Clock skew: 55.9 ps over 9206 core_clk sinks (9197 flip-flops, 7320 of them behind 110 clock gates, and 9 macros), late arrival 229.0 to 284.9 ps, slow corner, final.def, final.spef, limit 80 ps PASS
   Clock trunks: 228 nets, 5986.1 um on M6-M7, 11731 pin-access stubs (228.0 um) within 0.50 um of a pin, 0 faults (0.0 um)
   Padding: 13209 cells with 6 or more signal pins or a clock gate, 0 sides without an empty site
   Reserved tracks: every 3 of 2552 M7 tracks from 0.016 um, 113720 shapes on M7 checked, 0 on a reserved track or within 0.032 um of one
   Audit counts: trunk faults 0, padding faults 0, reserved-track faults 0
   AUDIT PASSED
   Register map: 13 registers from rtl/ring_node.sv written to build/views/sagaing_cabac_registers.csv, 3 RW, 8 RO, 2 WO, other addresses read 0x0
   Register map: 13 registers in the Ring registers table of doc/interface.rst, 0 differences
   Register map: tests/cases/ring_registers.hex matches the RTL
   REGISTER MAP PASS
   Timing views func: 311 outputs, largest clock-to-output SS 808.0 ps, TT 549.2 ps, FF 402.9 ps, 0 outputs out of corner order
   Timing views shift: 311 outputs, largest clock-to-output SS 808.0 ps, TT 549.2 ps, FF 402.9 ps, 0 outputs out of corner order
   Clock arrival func: core_clk mean SS 193.0 ps, TT 144.6 ps, FF 117.4 ps
   Clock arrival func: ring_clk mean SS 115.3 ps, TT 84.7 ps, FF 67.8 ps
   Abstract: 469 pins, 467 ports in the netlist, 0 missing, 0 extra, supplies missing: none
   Abstract: 851 reserved M7 tracks, 0 under a blockage
   Audit report: trunk, padding and reserved-track faults 0, 0, 0
   Register map: 13 registers
   VIEWS PASS

Timing of record
----------------

Each mode at SS and FF ran on sign-off's timer in a session of its own (``flow/final_timing.tcl``), and sign-off's own timing items read the same to 0.1 ps:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Worst slack (ps)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup, final timing
     - +36.9
     - +198.2
     - +212.4
     - +699.2
   * - setup, sign-off
     - +36.9
     - +198.2
     - +212.4
     - +699.2
   * - hold, final timing
     - +15.9
     - +8.8
     - +15.9
     - +8.8
   * - hold, sign-off
     - +15.9
     - +8.8
     - +15.9
     - +8.8

The router's timer, which the ECO stage uses, read +13.5 ps at SS and +9.1 ps at FF after the ECO. Sign-off's worst hold of +8.8 ps is above the ECO's 8 ps margin at both corners.

Worst paths
-----------

From ``build/reports/final_paths.rst``, which ``scripts/path_table.py`` writes from the final timing's reports. Cells count every cell of the data path, the launching register included, and wire delay is the sum of the delays into the cells' inputs. Setup is at SS in ``func`` unless marked, hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 20 24 24 8 6 9 9

   * - Group
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
     - Cell delay (ps)
     - Wire delay (ps)
   * - register to register
     - ``u_res/u_parse/blk_scan[1]``
     - ``u_res/u_parse/s[118]``
     - +43.2
     - 27
     - 1,040.5
     - 8.2
   * - input to register
     - ``coef_out_ready``
     - ``u_res/u_coef_fifo/coef_out_valid``
     - +130.0
     - 5
     - 182.3
     - 0.7
   * - register to output
     - ``u_res/u_coef_fifo/coef_out_info[17]``
     - ``coef_out_info[17]``
     - +188.0
     - 3
     - 187.7
     - 1.5
   * - SRAM to register
     - ``u_res/u_coef_fifo/u_ram_hi/u_macro``
     - ``u_res/u_coef_fifo/mask[60]``
     - +129.8
     - 21
     - 966.0
     - 4.5
   * - register to SRAM
     - ``u_ctx/issue_group[1]``
     - ``u_ctx/u_snap0/u_macro``
     - +139.4
     - 19
     - 923.4
     - 27.3
   * - context loop, next context state
     - ``u_seq/tdepth_hot[3]``
     - ``u_engine/cur_state[0]``
     - +51.3
     - 25
     - 1,016.1
     - 20.7
   * - context loop, write-back
     - ``u_ctx/stage_qp_times5[2]``
     - ``u_ctx/g_group[9].g_ctx[5].state[3]``
     - +70.5
     - 26
     - 1,008.6
     - 16.4
   * - context loop, range and offset
     - ``u_frontend/u_window/win_bits[31]``
     - ``u_engine/offset[6]``
     - +58.8
     - 44
     - 997.8
     - 14.0
   * - ``coef_out_ready`` to the output stage's clock gate
     - ``coef_out_ready``
     - ``u_res/u_coef_fifo/u_gate_hold_stage/u_icg``
     - +36.9
     - 5
     - 136.4
     - 1.0
   * - ``shift``, all ends
     - ``core_rst_n``
     - ``u_seq/ctrl[11]``
     - +212.4
     - 16
     - 871.8
     - 53.6
   * - hold, ``func`` and ``shift``
     - ``scan_in[12]``
     - ``u_ctx/stage_values[0]`` (SI)
     - +8.8
     - 1
     - 20.8
     - 13.4
   * - hold, next
     - ``bs_in_data[58]``
     - ``u_frontend/skid_data[58]``
     - +8.9
     - 4
     - 46.7
     - 0.2
   * - hold, register to register
     - ``u_seq/pcm_samples[7]``
     - ``u_seq/u_records/g_entry[4].stored[21]``
     - +9.1
     - 1
     - 38.5
     - 0.1
   * - hold, ``ring_clk``
     - ``u_ring/snap_ring[8]``
     - ``u_ring/pic_height[12]``
     - +9.9
     - 1
     - 36.1
     - 0.1

Wire delay is small on every path: the block's nets are short, and their capacitance shows in the cells' delays.

The context loop (context state, range, bin, renormalization and the next context's select) closes with +51.3 ps. Its worst path starts at the sequencer's registered state (``tdepth_hot``), which gives the two candidate contexts of the next bin, runs through the significance group's read multiplexer in the context store and the engine's select, and ends at the engine's context state. It is 25 cells deep, and its launching register takes its clock 49 ps after the engine's register, which costs the path that much. The engine's range and offset, through the bypass lanes, hold +58.8 ps, and the write-back of the updated state +70.5 ps.

``coef_out_ready`` reaches the enables of the two-beat output stage, the hold stage's clock gate and ``coef_out_valid``, and nothing else. Its worst path holds +36.9 ps, the block's worst setup: the specification's 765 ps input budget counts from the clock arrival of the register nearest the mean, which the path takes late at 238.2 ps at SS, while the clock gate, near the root of the tree, takes its clock at 106.6 ps and needs 66.3 ps of setup. Five cells inside the block take 141.6 ps, of the roughly 400 ps that the specification left for this path.

What limits the clock now is that input: the 765 ps budget, the early clock at the output stage's gate and its setup leave 36.9 ps, while the worst internal path, the residual parser's state update, has +43.2 ps and the context loop +51.3 ps.

drc coverage
------------

Sign-off's drc checks 41 of the die's 204 windows of 9.606 by 9.720 um, drawn by a seed. We ran samples with other seeds on the release GDS (``signoff run ... --only drc --seed N``, each with its own ``--out``), chosen with a trial of which windows each seed draws, until every macro, every macro's pin edge and every die edge with pins lay in at least one checked window. The windows of a sample are those of its clipped GDS files (``drc/window*.gds``). Every sample passed with no marker.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 72

   * - Sample
     - Windows
     - New
     - Windows checked (column.row, from the south-west)
   * - default
     - 41
     - 41
     - 0.3 0.5 0.8 1.1 1.5 1.7 2.2 2.10 2.11 3.0 3.1 3.2 3.7 3.8 4.1 4.4 4.5 4.7 5.1 5.5 5.6 7.1 7.10 8.6 8.7 8.10 9.6 9.8 9.10 10.2 10.6 10.10 11.1 12.6 12.9 13.5 13.6 14.1 14.6 16.4 16.11
   * - seed7
     - 41
     - 34
     - 0.3 1.8 2.5 2.6 2.11 3.3 3.6 3.7 3.10 4.0 4.2 4.11 5.1 5.2 5.4 5.10 6.0 7.6 7.7 7.10 8.3 8.4 8.8 9.3 9.5 9.9 10.3 10.4 11.2 11.3 11.4 11.7 12.4 12.10 13.1 13.6 13.9 14.0 14.5 14.6 15.3
   * - seed2
     - 41
     - 21
     - 0.3 0.6 0.7 0.8 1.3 2.5 2.10 3.5 3.7 4.1 4.4 4.9 5.2 5.3 5.5 5.8 5.10 6.9 7.0 7.3 7.4 8.3 8.6 8.10 9.0 9.11 10.2 10.8 11.6 11.8 11.9 12.4 12.5 12.7 13.1 13.5 14.1 14.6 15.7 15.8 16.4
   * - seed6
     - 41
     - 18
     - 0.6 0.7 0.9 1.2 1.10 2.3 2.4 3.2 3.7 4.1 4.2 4.3 4.7 5.1 5.2 5.3 5.5 6.6 7.2 7.4 7.6 7.7 7.9 8.7 8.10 8.11 9.3 9.8 10.0 10.5 10.6 10.8 11.1 12.3 12.8 12.10 13.2 13.3 15.4 15.10 16.4
   * - seed9
     - 41
     - 10
     - 0.3 1.1 1.8 2.2 2.3 2.4 2.8 2.10 3.3 3.5 3.7 3.10 4.1 4.4 4.8 4.9 4.11 5.2 5.8 6.9 6.10 7.1 7.5 7.7 8.9 9.9 9.10 10.1 10.3 10.4 10.8 10.9 11.1 12.7 13.3 13.5 13.7 14.5 15.2 15.3 16.8
   * - union
     - 124 of 204
     -
     -

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Object
     - Windows checked
     - Pin edge windows checked
   * - macro ``u_ctx/u_snap0/u_macro``
     - 2 of 3
     - 1 of 1
   * - macro ``u_ctx/u_snap1/u_macro``
     - 3 of 6
     - 2 of 2
   * - macro ``u_ctx/u_snap2/u_macro``
     - 1 of 3
     - 1 of 1
   * - macro ``u_ctx/u_snap3/u_macro``
     - 1 of 3
     - 1 of 1
   * - macro ``u_frontend/u_in_fifo/u_macro``
     - 2 of 6
     - 2 of 3
   * - macro ``u_res/u_coef_fifo/u_ram_hi/u_macro``
     - 1 of 6
     - 1 of 3
   * - macro ``u_res/u_coef_fifo/u_ram_lo/u_macro``
     - 4 of 6
     - 3 of 3
   * - macro ``u_seq/u_above0/u_macro``
     - 1 of 6
     - 1 of 3
   * - macro ``u_seq/u_above1/u_macro``
     - 2 of 6
     - 2 of 3
   * - die edge east, windows with pins
     - 2 of 6
     -
   * - die edge north, windows with pins
     - 1 of 3
     -
   * - die edge south, windows with pins
     - 6 of 10
     -
   * - die edge west, windows with pins
     - 2 of 4
     -

::

   . . # . # . . . # # . . . . . . #
   . # # # . # # # # # # . # . . # .
   # . . . # . # # # # # # # # . . .
   # # # # # # . . # # # # # . . # #
   # # . # # . . # # . . # # # . # .
   # . # # . # # # # # # # # # # . .
   # # # # # # . # . # # . # # # . .
   . . # . # # . # # . # # # . . # #
   # # # # # # . # # # # # # # . # .
   . # # # # # . # . . # # . # . # .
   . # . # # # . # . . # # . # # . .
   . . . # # . # # . # # . . . # . .

Every macro, macro pin edge and die pin edge lay in a checked window.

Throughput by picture type
--------------------------

From sign-off's bench run of the workload (``case=workload,traffic=full``):

::

   workload picture 0 (I): 91816 bits, 101404 bins in 64216 cycles, 1.5791 bins per cycle, 1.1044 bins per bit; 800 Mbit/s needs 1.0395 bins per cycle at 850.0 MHz, covered 1.519 times; ideal at 4 lanes 63604, bubbles 612
   workload picture 1 (P): 26008 bits, 31458 bins in 25759 cycles, 1.2212 bins per cycle, 1.2096 bins per bit; 800 Mbit/s needs 1.1384 bins per cycle at 850.0 MHz, covered 1.073 times; ideal at 4 lanes 25187, bubbles 572
   workload picture 2 (B): 19144 bits, 21989 bins in 17566 cycles, 1.2518 bins per cycle, 1.1486 bins per bit; 800 Mbit/s needs 1.0810 bins per cycle at 850.0 MHz, covered 1.158 times; ideal at 4 lanes 16991, bubbles 575
   workload picture 3 (B): 10096 bits, 12002 bins in 10277 cycles, 1.1679 bins per cycle, 1.1888 bins per bit; 800 Mbit/s needs 1.1189 bins per cycle at 850.0 MHz, covered 1.044 times; ideal at 4 lanes 9791, bubbles 486
   workload picture 4 (B): 10936 bits, 12683 bins in 11238 cycles, 1.1286 bins per cycle, 1.1597 bins per bit; 800 Mbit/s needs 1.0915 bins per cycle at 850.0 MHz, covered 1.034 times; ideal at 4 lanes 10708, bubbles 530
   workload picture 5 (P): 20080 bits, 22754 bins in 19183 cycles, 1.1862 bins per cycle, 1.1332 bins per bit; 800 Mbit/s needs 1.0665 bins per cycle at 850.0 MHz, covered 1.112 times; ideal at 4 lanes 18585, bubbles 598
   workload picture 6 (B): 7264 bits, 7931 bins in 6993 cycles, 1.1341 bins per cycle, 1.0918 bins per bit; 800 Mbit/s needs 1.0276 bins per cycle at 850.0 MHz, covered 1.104 times; ideal at 4 lanes 6591, bubbles 402
   workload picture 7 (B): 9992 bits, 11634 bins in 10524 cycles, 1.1055 bins per cycle, 1.1643 bins per bit; 800 Mbit/s needs 1.0958 bins per cycle at 850.0 MHz, covered 1.009 times; ideal at 4 lanes 10013, bubbles 511
   workload I pictures (1): 91816 bits, 101404 bins in 64216 cycles, 1.5791 bins per cycle, 1.1044 bins per bit; 800 Mbit/s needs 1.0395 bins per cycle at 850.0 MHz, covered 1.519 times; ideal at 4 lanes 63604, bubbles 612
   workload P pictures (2): 46088 bits, 54212 bins in 44942 cycles, 1.2063 bins per cycle, 1.1763 bins per bit; 800 Mbit/s needs 1.1071 bins per cycle at 850.0 MHz, covered 1.090 times; ideal at 4 lanes 43772, bubbles 1170
   workload B pictures (5): 57432 bits, 66239 bins in 56598 cycles, 1.1703 bins per cycle, 1.1533 bins per bit; 800 Mbit/s needs 1.0855 bins per cycle at 850.0 MHz, covered 1.078 times; ideal at 4 lanes 54094, bubbles 2504
   workload all pictures (8): 195336 bits, 221855 bins in 165756 cycles, 1.3384 bins per cycle, 1.1358 bins per bit; 800 Mbit/s needs 1.0690 bins per cycle at 850.0 MHz, covered 1.252 times; ideal at 4 lanes 161470, bubbles 4286

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R17
     - R20
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (with --release)
   * - setup / hold at SS, sign-off (ps)
     - +34.6 / +11.5
     - +36.9 / +15.9
   * - hold at FF, flow / sign-off (ps)
     - +8.1 / +3.5
     - +8.8 / +8.8
   * - hold buffers added by the ECO
     - 83
     - 446
   * - cells placed and routed
     - 57,196
     - 57,559
   * - clock skew, flow / own check (ps)
     - 50.4 / 60.8 (pin loads only)
     - 51.4 / 55.9
   * - static drop, taps every 20 um (VDD / VSS)
     - 1.32% / 1.23%
     - 1.32% / 1.23%
   * - power (mW)
     - 36.6
     - 36.6
   * - drc windows checked (union of samples)
     - 68 of 204
     - 124 of 204

Integration notes against the views
-----------------------------------

We read the integration notes against R20's views. The LEF has 72 signal pins on M4 on the west edge, 241 on M4 on the east edge, 106 on M5 on the north edge and 48 on M5 on the south edge, as the notes' table says, and the views check found all 851 reserved M7 tracks open. The insertion delays and the input hold margins in the notes are R20's (latency reports and ``final_port_hold_*`` reports). The notes and the specification had said that the per-mode SDC gives the budgets as numbers. It gives the specification's numbers with ``-reference_pin`` on one register's clock pin, so the documents now say that and give the budgets against an ideal edge at the pin for each corner.

Not run or not checked
----------------------

- Sign-off runs one drc sample a run. The union above covers 124 of 204 windows, not the whole die.
- The IR drop at other tap pitches was not run again (``make ir-taps``); the figures for 10 and 40 um are run R16's.
- The four-state bench difference under the team's simulator (README, known weaknesses) was not traced.
