R25: sign-off of the 950 MHz grade, release 1.1
================================================

Commit 91ba7fe, ``make signoff GRADE=950 RELEASE=1 THREADS=8`` in a fresh clone with the lock folder beside it, 97 minutes beside other runs. It rebuilt the grade from the RTL to GDS in build/950/, with the release's floorplan built first in build/ for its pin table, ran sign-off with the grade's configuration under its release bars, then every own check and ``make views GRADE=950``, which built the release's layout and abstract in the same checkout for the comparison. The final DEF and GDS were equal byte for byte (the GDS's dates aside) to run R23's, which ``make compare-layouts`` confirmed, and the ECO again added 159 hold buffers. The make log ends ``EXIT=0``.

Verdict
-------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 78 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 98 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  crossings    7 of 7 items passed, 305 s
   PASS  lvs          7 of 7 items passed, 562 s
   PASS  coverage     3 of 3 items passed, 629 s
   PASS  parasitics   3 of 3 items passed, 1280 s
   PASS  electrical   13 of 13 items passed, 1280 s
   PASS  slack        36 of 36 items passed, 1283 s
   PASS  corners      11 of 11 items passed, 1283 s
   PASS  placement    4 of 4 items passed, 1327 s
   PASS  macros       11 of 11 items passed, 1722 s
   PASS  exceptions   3 of 3 items passed, 1976 s
   PASS  constrained  19 of 19 items passed, 1977 s
   PASS  clocks       16 of 16 items passed, 1977 s
   PASS  sdc          23 of 23 items passed, 1978 s
   PASS  power        4 of 4 items passed, 1994 s
   PASS  bench        16 of 16 items passed, 2035 s
   PASS  routing      6 of 6 items passed, 2847 s
   PASS  ir           2 of 2 items passed, 3549 s
   PASS  drc          3 of 3 items passed, 3623 s
   PASS  gatesim      24 of 24 items passed, 3815 s
   PASS  mutants      2 of 2 items passed, 4114 s
   PASS  rtl          7 of 7 items passed, 4376 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sagaing_cabac_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks and views
--------------------

::

   Supply taps every 20.0 um: VDD 642, VSS 636 points, build/950/sagaing_cabac.taps.toml
   Supply taps: signoff/sagaing_cabac.taps.toml matches the layout PASS
   scan shift: 22 chains, 9491 flip-flops reported, 1500 shift cycles, 0 failures
   SCAN SHIFT PASSED
   RTL: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output
   RTL: RESET X-CHECK PASSED
   netlist: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output
   netlist: RESET X-CHECK PASSED
   Utilization: 52.30% (53399 cells 7804.1 um2 after scan, 9 macros 2156.9 um2, core 163.296 x 116.640 um), target 52%, accepted 51.04% to 54.96% PASS
   Aspect ratio: 1.4000 (width over height), target 1.4 +- 0.0005 PASS
   SLVT share: 8.3% (4795 SLVT, 8654 LVT, 44245 RVT of 57694 cells in final.def), limit 35% PASS
   Clock skew: 50.3 ps over 9206 core_clk sinks (9197 flip-flops, 7320 of them behind 110 clock gates, and 9 macros), late arrival 227.4 to 277.7 ps, slow corner, final.def, final.spef, limit 80 ps PASS
   Clock trunks: 224 nets, 6673.3 um on M6-M7, 11913 pin-access stubs (235.6 um) within 0.50 um of a pin, 0 faults (0.0 um)
   Padding: 13237 cells with 6 or more signal pins or a clock gate, 0 sides without an empty site
   Reserved tracks: every 3 of 2552 M7 tracks from 0.016 um, 123045 shapes on M7 checked, 0 on a reserved track or within 0.032 um of one
   Audit counts: trunk faults 0, padding faults 0, reserved-track faults 0
   AUDIT PASSED
   Register map: 13 registers from rtl/ring_node.sv written to build/950/views/sagaing_cabac_registers.csv, 3 RW, 8 RO, 2 WO, other addresses read 0x0
   Register map: 13 registers in the Ring registers table of doc/interface.rst, 0 differences
   Register map: tests/cases/ring_registers.hex matches the RTL
   REGISTER MAP PASS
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
   VIEWS PASS

Timing of record
----------------

Each mode at SS and FF ran on sign-off's timer in a session of its own (``flow/final_timing.tcl``), and sign-off's own items read the same to 0.1 ps:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Worst slack (ps)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup, final timing
     - +15.1
     - +164.6
     - +190.8
     - +610.6
   * - setup, sign-off
     - +15.1
     - +164.6
     - +190.8
     - +610.6
   * - hold, final timing
     - +33.1
     - +9.0
     - +33.1
     - +9.0
   * - hold, sign-off
     - +33.1
     - +9.0
     - +33.1
     - +9.0

At TT sign-off read setup +112.1 ps (func) and +463.6 ps (shift), hold +18.5 ps in both modes. The router's timer, which the ECO stage uses, read +15.0 ps at SS and +9.1 ps at FF after the ECO. Sign-off's worst hold is above the ECO's 8 ps margin at both corners.

Worst paths
-----------

From ``build/950/reports/final_paths.rst``. Setup is at SS in ``func``, hold at FF.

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
     - ``u_res/u_parse/blk_scan[0]``
     - ``u_res/u_parse/s[109]``
     - +22.2
     - 26
     - 950.5
     - 5.7
   * - input to register
     - ``coef_out_ready``
     - ``u_res/u_coef_fifo/coef_out_valid``
     - +65.0
     - 7
     - 195.0
     - 0.7
   * - register to output
     - ``u_res/u_coef_fifo/coef_out_data[37]``
     - ``coef_out_data[37]``
     - +160.2
     - 3
     - 173.6
     - 1.5
   * - SRAM to register
     - ``u_res/u_coef_fifo/u_ram_hi/u_macro``
     - ``u_res/u_coef_fifo/mask[47]``
     - +50.4
     - 25
     - 883.5
     - 10.1
   * - register to SRAM
     - ``u_ctx/issue_group[3]``
     - ``u_ctx/u_snap0/u_macro``
     - +129.7
     - 16
     - 825.0
     - 41.6
   * - context loop, next context state
     - ``u_seq/ctrl[32]``
     - ``u_engine/cur_state[0]``
     - +34.7
     - 26
     - 904.8
     - 35.2
   * - context loop, write-back
     - ``u_ctx/stage_qp_times5[1]``
     - ``u_ctx/g_group[2].g_ctx[9].state[2]``
     - +43.1
     - 25
     - 922.5
     - 6.1
   * - context loop, range and offset
     - ``u_frontend/u_window/win_bits[31]``
     - ``u_engine/offset[6]``
     - +29.6
     - 34
     - 936.8
     - 8.3
   * - ``coef_out_ready`` to the output stage's clock gate
     - ``coef_out_ready``
     - ``u_res/u_coef_fifo/u_gate_out/u_icg``
     - +15.1
     - 4
     - 131.3
     - 1.1
   * - shift, worst setup
     - ``core_rst_n``
     - ``u_seq/ctrl[37]``
     - +190.8
     - 14
     - 768.2
     - 56.6
   * - hold at FF
     - ``u_res/u_parse/coded_mask[48]``
     - ``u_res/u_coef_fifo/header_hold[4]``
     - +9.0
     - 1
     - 36.3
     - 0.1

What limits the grade's clock is the same input as at 850 MHz. ``coef_out_ready`` reaches the output stage's clock gate through four cells in 132 ps, and the gate's clock pin arrives well before the mean arrival from which the 685 ps budget counts, so the gate's setup is checked against an early edge. Delaying that gate's clock would delay the output registers behind it and change their hold at the coefficient pins, which is part of what the parent builds to, so it was left as it is at +15.1 ps. Next come the residual decoder's parse path (+22.2 ps) and the engine's offset (+29.6 ps), both of synthesis's depth (26 and 34 cells, under 10 ps of wire). The context loop's next-state path has +34.7 ps, 35 ps of it wire across the block's centre.

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - R25
   * - SLVT share
     - 8.3% (4,795 SLVT and 8,654 LVT cells of 57,694)
   * - power at SS on the workload at 1,052.63 ps
     - 41.0 mW, of which the nine macros 35.3 mW and leakage 1.6 mW (estimates on abstract SRAM models)
   * - static drop at SS, taps every 20 um
     - 1.12% on VDD (7.04 mV at ``u_ctx/u_snap3/u_macro``), 1.14% on VSS (7.19 mV at ``u_ctx/u_snap1/u_macro``), limit 1.5%
   * - ECO hold buffers
     - 159
   * - least hold at an input at FF
     - +10.3 ps (``ring_in_node[5]``); the integration notes list each interface

drc coverage
------------

Sign-off's drc checks 41 of the die's 204 windows of 9.606 by 9.720 um, drawn by a seed. On the grade's GDS (the working checkout's copy of this layout, equal to the release run's) we ran the same four further seeds as for release 1.0 (``signoff run signoff/sagaing_cabac_950.toml --only drc --seed N``, each with its own ``--out``). Every sample passed with no marker in a judged rule. ``scripts/drc_windows.py`` tabulated the windows of the five samples:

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
     - 0.3 0.5 0.8 1.1 1.5 1.7 2.2 2.10 2.11 3.0 3.1 3.2 3.7 3.8 4.1 4.4 4.5 4.7 4.9 5.1 5.5 5.6 7.1 7.10 8.6 8.7 8.10 9.3 9.5 9.6 9.8 9.10 10.2 10.6 10.10 12.9 13.5 13.6 14.1 16.4 16.11
   * - seed7
     - 41
     - 33
     - 0.3 1.8 2.5 2.6 2.11 3.3 3.7 3.10 4.0 4.2 4.11 5.1 5.2 5.4 6.0 6.5 6.7 7.6 7.7 7.10 8.3 8.4 8.8 9.3 9.5 9.9 10.3 10.4 11.2 11.3 11.4 12.4 12.10 13.1 13.6 13.9 14.5 14.6 15.3 15.9 16.10
   * - seed2
     - 41
     - 23
     - 0.3 0.6 0.7 0.8 1.3 2.5 2.9 2.10 3.2 3.5 4.1 4.9 5.3 5.5 5.8 5.10 6.5 6.7 6.9 7.0 7.3 7.4 7.5 8.3 8.6 8.10 9.0 9.11 10.2 10.8 11.6 11.8 11.9 12.0 12.5 12.7 13.1 13.5 14.1 15.7 16.4
   * - seed6
     - 41
     - 16
     - 0.6 0.7 0.9 1.2 2.3 3.2 3.7 4.1 4.2 4.3 4.7 5.1 5.2 5.3 5.5 6.5 6.6 7.2 7.4 7.6 7.7 8.7 8.10 8.11 9.3 9.8 10.0 10.5 10.6 10.8 11.1 12.3 12.8 12.10 13.2 13.3 15.4 15.10 16.4 16.10 16.11
   * - seed9
     - 41
     - 12
     - 0.3 1.8 2.1 2.2 2.3 2.4 2.8 2.10 3.3 3.5 3.7 3.10 4.1 4.4 4.8 4.9 4.11 5.2 5.8 6.9 6.10 7.1 7.5 7.7 8.9 9.4 9.9 9.10 9.11 10.1 10.4 10.8 10.9 11.1 13.3 13.5 13.10 14.5 15.2 15.3 16.8
   * - union
     - 125 of 204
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
     - 2 of 6
     - 2 of 3
   * - macro ``u_seq/u_above1/u_macro``
     - 1 of 6
     - 1 of 3
   * - die edge east, windows with pins
     - 3 of 6
     -
   * - die edge north, windows with pins
     - 1 of 3
     -
   * - die edge south, windows with pins
     - 5 of 10
     -
   * - die edge west, windows with pins
     - 2 of 4
     -

::

   . . # . # . . . # # . . . . . . #
   . . # # . # # # # # # . # # . # #
   # . # . # . # . # # # # # # . # .
   # # # # # # . . # # # # # . . . #
   # # . # # . # # # . . . # . . # .
   # . # . . # # # # # # # . # # . .
   # # # # # # # # . # # . # # # . .
   . . # . # # . # # # # # # . . # #
   # # # # # # . # # # # # # # . # .
   . # # # # # . # . . # # . # . # .
   . # # # # # . # . . # # . # # . .
   . . . # # . # # . # # . # . . . .

Every macro, macro pin edge and die pin edge lay in a checked window.

Early sign-off of the grade
---------------------------

CI runs the grade's early sign-off on the grade's placed layout. With the reset inputs' bound written back as the literal 1176.47 ps in a scratch copy of the constraints, the grade's early sign-off on its placed DEF failed:

::

   FAIL  sdc          21 of 23 items passed, 658 s
           fail limits/func: set_max_delay: 1.17647 (at most 1.05263)
           fail limits/shift: set_max_delay: 1.17647 (at most 1.05263)
