R21: first build of the 950 MHz grade
=====================================

The working checkout that became commit 186f585, ``make -j 2 GRADE=950 THREADS=4 gds route-timing`` in the working checkout, then sign-off's power, ir and timing checks alone on its layout (``signoff run signoff/sagaing_cabac_950.toml --only power,ir`` and ``--only parasitics,slack,corners,clocks,electrical,sdc,constrained,exceptions``, each with its own ``--out``). The flow took 9 minutes to the final timing.

This is the release's flow with nothing changed but the grade's constraints: synthesis now maps for 1,052.63 ps, and placement, the tree, the repairs and the ECO time against that period and the grade's port budgets.

Paths at placement
------------------

Placement read +12.4 ps at SS with ideal clocks, with scan flip-flops, clock gates, 5% derates and 35 ps of uncertainty in, and no negative slack anywhere (53,413 cells: RVT 79.3%, LVT 14.0%, SLVT 6.7%). That is within the 5% of the period (52.6 ps) that we allow before routing, so routing went ahead unchanged. After the tree the flow read +12.4 ps, at global route +8.2 ps before repair and +12.0 ps after it.

Synthesis at the grade's clock did most of the work. It took the bin engine's range and offset logic and the residual decoder's parse paths into SLVT and LVT cells (7,463 LVT and 3,586 SLVT cells at placement, against 2,402 SLVT cells in the whole release), for 50,718 cells against the release's 50,743.

Routed timing
-------------

The final timing on sign-off's timer, each mode and corner in a session of its own, and sign-off's own slack items agree:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst slack (ps)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup
     - +28.5
     - +174.6
     - +190.1
     - +629.6
   * - hold
     - +32.2
     - +9.1
     - +32.2
     - +9.1

The ECO added 168 hold buffers (446 in the release).

.. list-table:: Worst setup path of each group, func at SS
   :header-rows: 1
   :widths: 22 30 30 9 9

   * - Group
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cells
   * - register to register
     - ``u_engine/curr_range[1]``
     - ``u_frontend/u_window/win_bits[17]``
     - +33.8
     - 35
   * - ``coef_out_ready`` to the output stage's clock gate
     - ``coef_out_ready``
     - ``u_res/u_coef_fifo/u_gate_out/u_icg``
     - +28.5
     - 4
   * - engine range and offset
     - ``u_frontend/u_window/win_bits[31]``
     - ``u_engine/offset[8]``
     - +35.8
     - 33
   * - next context state
     - ``u_seq/tdepth_hot[4]``
     - ``u_engine/cur_state[1]``
     - +51.4
     - 24
   * - context write-back
     - ``u_ctx/stage_qp_times5[1]``
     - ``u_ctx/g_group[0].g_ctx[3].state[3]``
     - +54.1
     - 26
   * - SRAM to register
     - ``u_res/u_coef_fifo/u_ram_hi/u_macro``
     - ``u_res/u_coef_fifo/mask[23]``
     - +62.9
     - 24
   * - input to register
     - ``coef_out_ready``
     - ``u_res/u_coef_fifo/coef_out_valid``
     - +77.7
     - 7
   * - register to SRAM
     - ``u_ctx/issue_group[2]``
     - ``u_ctx/u_snap0/u_macro``
     - +127.4
     - 12
   * - register to output
     - ``u_res/u_coef_fifo/coef_out_info[13]``
     - ``coef_out_info[13]``
     - +150.6
     - 3

The ``coef_out_ready`` path to the output stage's clock gate is again the block's worst, as in the release (+36.9 ps there), for the same reason: the gate's clock pin arrives early, and the path's budget is counted from the mean arrival at the registers. The context loop's next-state path has 51.4 ps, about what it had at 850 MHz, because synthesis now builds it from faster cells. Sign-off's sdc, exceptions, constrained, clocks, electrical and corners items all passed at the grade's limits.

Supply drop
-----------

Power on the workload at 1,052.63 ps (the bench reads the period from the grade's power settings, and sign-off confirmed core_clk at 1.052 ns in that run) was 40.97 mW, against 36.6 mW at 850 MHz.

::

   pass drop/VDD: 1.4716 % (at most 1.5), 9.27 mV at u_ctx/u_snap3/u_macro (81.667, 22.56)
   pass drop/VSS: 1.3644 % (at most 1.5), 8.6 mV at u_ctx/u_snap1/u_macro (81.667, 9.216)

The drop passed, but with 0.03 points to spare, and again at the snapshot banks. Each 64x28 bank draws 2.7 mW in the report (4.3 mA), taken from the centre of each of its eight M4 stripes of a net. The report's branch currents over ``u_snap3`` showed where it goes: 136 single-cut stacks from V4 to V8 carried 5.3 mA into the bank's stripes, the most loaded 88 uA through about 40 ohm to M8, and along each stripe the current ran 0.7 um from the stack under the nearest finger and 1.6 um from the next, at about 5 ohm an um of M4 stripe. The stacks and the stripes between them and the drawing point held most of the 9.3 mV; the M9 straps from the row of taps above held about 1.5 mV. The 128x64 macros, with about four times the stripe length, read under 3 mV. Run R22 puts stacks along the banks' whole stripes.

Cells, skew
-----------

57,559 cells placed and routed in the release against about 57,600 here, the same die and utilization within 0.1 point. Skew and the SLVT share are in run R22, whose layout replaced this one.
