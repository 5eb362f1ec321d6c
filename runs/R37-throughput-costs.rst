R37: the cycles that the throughput rule left out
=================================================

RTL, bench and cases of commit d912ed1 (the RTL of release 1.3), run from a copy in a scratch folder. Nothing in the repository was changed. The run measured three costs that the throughput rule of the Sagaing-CABAC block specification (section Throughput) did not give: the node after a CU of one bin, the cycles between segments, and the wait of a 4x4 or 8x8 intra TU for its modes.

How it was run
--------------

The probe below was bound into ``sagaing_cabac`` and built with the RTL and the bench files of design.json as the claim checkers' bench is (tools/claims.mk), since the team's simulator fails the bench (Tools, section Notes)::

   verilator --binary --timing --assert --timescale 1ns/1ps -j 8 --build-jobs 8 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
     --x-initial unique --x-assign unique --top-module sagaing_cabac_tb -o probe_bench RTL_FILES BENCH_FILES throughput_probe.sv
   probe_bench +case=NAME +traffic=full +probe_verbose

``+traffic=full`` keeps the input valid and both outputs ready. Every run was also a bench run, and all 22 ended with ``BENCH PASS``: the eleven committed cases (tests/cases) and eleven streams written by the script below into the scratch copy's tests/cases, with the case generator's helpers (model/gen_cases.py). The ``skip`` streams are P slices at 128x64 (384x64 for ``tiles12_x4``) and CTB 32, with every CTU split down to 8x8 CUs and every CU skipped; the ``nxn`` streams have every CU intra NxN, with no coded block or some.

.. code-block:: python

   """Streams for the throughput probe, written with the case generator's helpers."""
   import os
   import sys
   from dataclasses import replace

   sys.path.insert(0, os.path.join(os.getcwd(), "model"))
   import gen_cases as g
   import vectors
   from encoder import Generator
   from params import SLICE_I, SLICE_P, SequenceParams

   out = sys.argv[1]
   seq = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=5, max_depth_inter=1, max_depth_intra=1)
   skip_knobs = dict(split_cu=1.0, skip=1.0)


   def skipped(name, sequence, merge, width, count, seed=7):
       layout = [(first, count, 0, g.slice_params(SLICE_P, 30, max_num_merge_cand=merge))
                 for first in range(0, width // 32 * 2, count)]
       return name, g.picture(Generator(seed, skip_knobs), width, 64, 5, sequence, layout)


   nxn = dict(split_cu=1.0, intra_nxn=1.0, pcm=0.0, tq_bypass=0.0, cbf_luma=0.0, cbf_chroma=0.0)
   seq_nxn = replace(seq, max_depth_intra=0)
   streams = [
       skipped("skip1", seq, 1, 128, 8),
       skipped("skip5", seq, 5, 128, 8),
       skipped("skip1x4", seq, 1, 128, 2),
       skipped("skip5x4", seq, 5, 128, 2),
       skipped("dep_x4", replace(seq, dependent_slice_segments_enabled_flag=1), 5, 128, 2),
       skipped("tiles_x4", replace(seq, tiles_enabled_flag=1, column_starts=[0, 2], row_starts=[0, 1]), 5, 128, 2),
       skipped("tiles12_x4", replace(seq, tiles_enabled_flag=1, column_starts=list(range(12)), row_starts=[0, 1]),
               5, 384, 6),
       ("nxn_zero", g.picture(Generator(11, nxn), 128, 64, 5, seq_nxn, [(0, 8, 0, g.slice_params(SLICE_I, 30))])),
       ("nxn_some", g.picture(Generator(12, dict(nxn, cbf_luma=0.3, cbf_chroma=0.3, dc_only=1.0)), 128, 64, 5, seq_nxn,
                              [(0, 8, 0, g.slice_params(SLICE_I, 30))])),
       ("nxn16_zero", g.picture(Generator(13, nxn), 128, 64, 5, replace(seq_nxn, log2_min_cb=4),
                                [(0, 8, 0, g.slice_params(SLICE_I, 30))])),
       ("nxn_p", g.picture(Generator(14, dict(nxn, skip=0.0, intra=1.0)), 128, 64, 5, seq_nxn,
                           [(0, 8, 0, g.slice_params(SLICE_P, 30))])),
   ]
   for name, segments in streams:
       results, statistics = vectors.write_case(os.path.join(out, name), segments)
       print(f"{name}: {statistics.segments} segments, {statistics.cus} CUs, {statistics.total} bins, "
             f"{len(segments[0].words)} parameter words a segment")

.. code-block:: systemverilog

   // Throughput probe: bound into sagaing_cabac, it counts bubbles by sequencer state, the node
   // loads that wait for the neighbour history, the intra hand-over waits a TU and a CU, and the
   // cycles outside BUSY_COUNT between the first input word taken and the last record.
   module throughput_probe (
     input logic       clk,
     input logic       reset,
     input logic       busy,           // cnt_busy
     input logic       bubble,         // cnt_bubble
     input logic       in_take,
     input logic       in_param,
     input logic       param_take,     // the sequencer takes a parameter word
     input logic       out_take,       // a syntax record leaves
     input logic [5:0] st,             // u_seq.ctrl.st
     input logic       nxn,            // current CU is intra NxN
     input logic       handover_wait,
     input logic       look_valid,
     input logic [2:0] op_state
   );
     localparam logic [5:0] S_CTU_START = 6'd7, S_NODE_LOAD = 6'd11, S_END_SLICE = 6'd15;
     longint cyc = 0, first_in = -1, first_busy = -1, last_busy = -1, last_out = -1;
     longint idle = 0, gaps = 0, gap_hist [64], bub_state [64];
     longint look_wait = 0, loads = 0;
     longint wait_tu = 0, wait_cu = 0, max_tu = 0, max_cu = 0, wait_total = 0, wait_not_nxn = 0;
     longint words = 0;
     logic busy_q = 1'b0;
     bit verbose;
     initial begin
       verbose = $test$plusargs("probe_verbose");
       foreach (gap_hist[i]) gap_hist[i] = 0;
       foreach (bub_state[i]) bub_state[i] = 0;
     end
     always @(posedge clk) begin
       cyc <= cyc + 1;
       if (!reset) begin
         if (in_take && first_in < 0) first_in = cyc;
         if (in_take && in_param) words++;
         if (param_take && verbose) $display("PROBE parameter word taken by the sequencer in cycle %0d", cyc);
         if (!busy && busy_q && verbose) $display("PROBE busy ends in cycle %0d", cyc);
         if (out_take) last_out = cyc;
         if (busy) begin
           if (first_busy < 0) first_busy = cyc;
           if (!busy_q && last_busy >= 0) begin
             gaps++;
             gap_hist[idle > 63 ? 63 : idle]++;
             if (verbose) $display("PROBE gap of %0d cycles before cycle %0d, %0d parameter words taken at the input since the last gap", idle, cyc, words);
             words = 0;
           end
           last_busy = cyc;
           idle = 0;
         end else if (first_in >= 0) begin
           idle++;
         end
         busy_q = busy;
         if (bubble) bub_state[st]++;
         if (st == S_NODE_LOAD && !look_valid) look_wait++;
         if (bubble && st == S_NODE_LOAD && look_valid && op_state == 3'd7) loads++;
         if (handover_wait) begin
           wait_tu++; wait_cu++; wait_total++;
           if (!nxn) wait_not_nxn++;
         end else begin
           if (wait_tu > max_tu) max_tu = wait_tu;
           wait_tu = 0;
           if (st == S_NODE_LOAD || st == S_CTU_START || st == S_END_SLICE) begin
             if (wait_cu > max_cu) max_cu = wait_cu;
             wait_cu = 0;
           end
         end
       end
     end
     final begin
       $display("PROBE first word taken %0d, first busy %0d, last busy %0d, last record %0d: %0d before, %0d after, %0d in all",
                first_in, first_busy, last_busy, last_out, first_busy - first_in, last_out - last_busy, last_out - first_in);
       $display("PROBE %0d gaps between busy periods", gaps);
       for (int i = 0; i < 63; i++) if (gap_hist[i] != 0) $display("PROBE gaps of %0d cycles: %0d", i, gap_hist[i]);
       if (gap_hist[63] != 0) $display("PROBE gaps of 63 cycles or more: %0d", gap_hist[63]);
       for (int i = 0; i < 64; i++) if (bub_state[i] != 0) $display("PROBE bubbles in state %0d: %0d", i, bub_state[i]);
       $display("PROBE node loads: %0d cycles waiting for the history, %0d loads", look_wait, loads);
       $display("PROBE intra hand-over: %0d cycles waiting, at most %0d a TU and %0d a CU, %0d outside NxN CUs", wait_total, max_tu, max_cu, wait_not_nxn);
     end
   endmodule

   bind sagaing_cabac throughput_probe u_throughput_probe (
     .clk           (core_clk),
     .reset         (core_reset),
     .busy          (cnt_busy),
     .bubble        (cnt_bubble),
     .in_take       (bs_in_valid && bs_in_ready),
     .in_param      (bs_in_param),
     .param_take    (u_seq.param_valid && u_seq.param_ready),
     .out_take      (syn_out_valid && syn_out_ready),
     .st            (u_seq.ctrl.st),
     .nxn           (u_seq.ctrl.intra && u_seq.ctrl.part == 3'd3),
     .handover_wait (u_seq.handover_wait),
     .look_valid    (u_seq.look_valid),
     .op_state      (u_seq.op_state)
   );

Results
-------

"Before" runs from the first word taken to the first busy cycle, "after" from the last busy cycle to the last record; the span, last record less first word, is BUSY_COUNT plus the gaps plus before plus after less one in every run. A gap is a run of cycles outside BUSY_COUNT between two busy ones, given as count x length. "History" counts the cycles in which a node waits for the neighbour history. "Intra" gives the cycles of intra hand-over wait in all, and the most a TU and a CU.

.. list-table::
   :header-rows: 1
   :widths: 14 6 9 9 8 8 6 9 18 8 14

   * - Stream
     - Words a segment
     - BIN_COUNT
     - BUSY_COUNT
     - BUBBLE_COUNT
     - Before
     - After
     - Span
     - Gaps
     - History
     - Intra (TU, CU)
   * - ``skip1``
     - 3
     - 176
     - 498
     - 322
     - 12
     - 3
     - 512
     - none
     - 128
     - 0 (0, 0)
   * - ``skip5``
     - 3
     - 535
     - 601
     - 194
     - 12
     - 3
     - 615
     - none
     - 0
     - 0 (0, 0)
   * - ``skip1x4``
     - 3
     - 176
     - 576
     - 400
     - 12
     - 3
     - 611
     - 3 x 7
     - 128
     - 0 (0, 0)
   * - ``skip5x4``
     - 3
     - 535
     - 679
     - 272
     - 12
     - 3
     - 714
     - 3 x 7
     - 0
     - 0 (0, 0)
   * - ``dep_x4``
     - 3
     - 535
     - 683
     - 276
     - 12
     - 2
     - 714
     - 3 x 6
     - 0
     - 0 (0, 0)
   * - ``tiles_x4``
     - 5
     - 535
     - 686
     - 279
     - 16
     - 3
     - 734
     - 3 x 10
     - 0
     - 0 (0, 0)
   * - ``tiles12_x4``
     - 7
     - 1,606
     - 2,130
     - 893
     - 20
     - 3
     - 2,191
     - 3 x 13
     - 0
     - 0 (0, 0)
   * - ``nxn_zero``
     - 3
     - 3,526
     - 2,935
     - 473
     - 12
     - 3
     - 2,949
     - none
     - 0
     - 279 (2, 3)
   * - ``nxn_some``
     - 3
     - 4,863
     - 3,778
     - 244
     - 12
     - 3
     - 3,792
     - none
     - 0
     - 153 (2, 3)
   * - ``nxn16_zero``
     - 3
     - 880
     - 784
     - 165
     - 12
     - 3
     - 798
     - none
     - 0
     - 67 (2, 3)
   * - ``nxn_p``
     - 3
     - 3,799
     - 3,197
     - 472
     - 12
     - 3
     - 3,211
     - none
     - 0
     - 278 (2, 3)
   * - ``workload``
     - 3
     - 221,855
     - 165,693
     - 2,878
     - 12
     - 3
     - 165,756
     - 7 x 7
     - 0
     - 37 (1, 1)
   * - ``intra``
     - 3
     - 34,270
     - 26,762
     - 1,979
     - 12
     - 3
     - 26,818
     - 6 x 7
     - 0
     - 27 (2, 3)
   * - ``inter``
     - 3
     - 41,617
     - 32,109
     - 1,030
     - 12
     - 3
     - 32,221
     - 14 x 7
     - 15
     - 12 (2, 2)
   * - ``wpp_dependent``
     - 3
     - 10,044
     - 8,129
     - 670
     - 12
     - 3
     - 8,197
     - 9 x 6
     - 0
     - 4 (2, 2)
   * - ``tiles``
     - 5
     - 35,776
     - 27,814
     - 1,200
     - 16
     - 2
     - 27,948
     - 13 x 9
     - 0
     - 16 (2, 3)
   * - ``main10_pcm``
     - 3
     - 12,249
     - 21,856
     - 13,099
     - 12
     - 3
     - 21,884
     - 2 x 7
     - 0
     - 6 (2, 2)
   * - ``errors``
     - 2 to 5
     - 94,686
     - 76,140
     - 5,007
     - 12
     - 3
     - 86,010
     - 2 x 4, 1 x 5, 3 x 6, 39 x 7, 2 x 8, 1 x 9, 1 x 11, 1 x 22, 37 x 63 or more
     - 0
     - 58 (2, 3)
   * - ``dc32``
     - 3
     - 18,698
     - 15,263
     - 983
     - 12
     - 3
     - 15,291
     - 2 x 7
     - 0
     - 0 (0, 0)
   * - ``last_suffix``
     - 3
     - 9,475
     - 8,316
     - 159
     - 12
     - 3
     - 8,330
     - none
     - 0
     - 0 (0, 0)
   * - ``resolution``
     - 3
     - 24,217
     - 23,455
     - 4,600
     - 12
     - 3
     - 23,497
     - 4 x 7
     - 1,110
     - 6 (2, 2)
   * - ``short``
     - 3
     - 2,064
     - 1,729
     - 152
     - 12
     - 3
     - 1,757
     - 2 x 7
     - 0
     - 5 (2, 3)

What it shows
-------------

Traces of the sequencer came from a second build with the trace probe below in place of the first, run with ``+trace_from=N +trace_to=M``. States are those of ``rtl/syntax_seq.sv`` (7 CTU start, 11 node load, 15 end_of_slice_segment_flag, 25 bypass run, 28 cu_skip_flag, 35 intra_chroma_pred_mode, 45 and 46 cbf_cb and cbf_cr, 47 cbf_luma), and operation 7 is a context load.

.. code-block:: systemverilog

   // Cycle trace of the sequencer between +trace_from and +trace_to.
   module trace_probe (
     input logic       clk,
     input logic       reset,
     input logic [5:0] st,
     input logic [2:0] op_state,
     input logic [2:0] nbins,
     input logic       bubble,
     input logic       look_valid,
     input logic [5:0] nx,
     input logic [5:0] ny,
     input logic [2:0] nlog2,
     input logic       handover_wait,
     input logic       intra_busy
   );
     longint cyc = 0, from, to;
     initial begin
       if (!$value$plusargs("trace_from=%d", from)) from = -1;
       if (!$value$plusargs("trace_to=%d", to)) to = -1;
     end
     always @(posedge clk) begin
       cyc <= cyc + 1;
       if (!reset && cyc >= from && cyc <= to)
         $display("TRACE %0d state %0d op %0d bins %0d bubble %b look_valid %b node %0d,%0d log2 %0d handover_wait %b intra_busy %b",
                  cyc, st, op_state, nbins, bubble, look_valid, nx, ny, nlog2, handover_wait, intra_busy);
     end
   endmodule

   bind sagaing_cabac trace_probe u_trace_probe (
     .clk           (core_clk),
     .reset         (core_reset),
     .st            (u_seq.ctrl.st),
     .op_state      (u_seq.op_state),
     .nbins         (bins_decoded),
     .bubble        (cnt_bubble),
     .look_valid    (u_seq.look_valid),
     .nx            (u_seq.ctrl.nx),
     .ny            (u_seq.ctrl.ny),
     .nlog2         (u_seq.ctrl.nlog2),
     .handover_wait (u_seq.handover_wait),
     .intra_busy    (u_seq.intra_busy)
   );

The node after a CU of one bin. ``skip1`` and ``skip5`` differ only in MaxNumMergeCand, so that each CU of ``skip1`` is its cu_skip_flag alone. ``skip1`` has 128 more bubbles (322 against 194), and its probe counts 128 cycles in which a node waits for the neighbour history, one after each of the 128 CUs. After the last CU of a CTU, end_of_slice_segment_flag waits the same cycle. In the trace of ``skip1``, each cu_skip_flag is followed by a cycle in the node load with ``look_valid`` low, then the load, then the next bin::

   TRACE 1126 state 28 op 1 bins 1 bubble 0 look_valid 0 node 0,0 log2 3 handover_wait 0 intra_busy 0
   TRACE 1127 state 11 op 7 bins 0 bubble 1 look_valid 0 node 0,0 log2 3 handover_wait 0 intra_busy 0
   TRACE 1128 state 11 op 7 bins 0 bubble 1 look_valid 1 node 0,0 log2 3 handover_wait 0 intra_busy 0
   TRACE 1129 state 28 op 1 bins 1 bubble 0 look_valid 0 node 8,0 log2 3 handover_wait 0 intra_busy 0
   ...
   TRACE 1174 state 28 op 1 bins 1 bubble 0 look_valid 0 node 24,24 log2 3 handover_wait 0 intra_busy 0
   TRACE 1175 state 11 op 7 bins 0 bubble 1 look_valid 0 node 24,24 log2 3 handover_wait 0 intra_busy 0
   TRACE 1176 state 11 op 7 bins 0 bubble 1 look_valid 1 node 24,24 log2 3 handover_wait 0 intra_busy 0
   TRACE 1177 state 15 op 3 bins 1 bubble 0 look_valid 0 node 24,24 log2 3 handover_wait 0 intra_busy 0

The look-up of the next node holds only while the skip flag that it took equals the current CU's (``look_skip == ctrl.skip`` in ``rtl/syntax_seq.sv``), and a CU of one bin changes that flag in the cycle before the node. ``skip5``, whose CUs also code merge_idx, has none of these cycles. Of the bench cases, those with MaxNumMergeCand 1 show the same wait (``inter`` 15 cycles, ``resolution`` 1,110), and no other case has any.

The cycles between segments. Outside BUSY_COUNT the sequencer waits in ``S_IDLE`` while it takes the next segment's parameter words, which the input took long before. It takes them two in three cycles between segments, and one in two at the start of the stream (``skip5x4``, its start and its first gap)::

   PROBE parameter word taken by the sequencer in cycle 1067
   PROBE parameter word taken by the sequencer in cycle 1069
   PROBE parameter word taken by the sequencer in cycle 1071
   PROBE busy ends in cycle 1258
   PROBE parameter word taken by the sequencer in cycle 1259
   PROBE parameter word taken by the sequencer in cycle 1260
   PROBE parameter word taken by the sequencer in cycle 1262
   PROBE gap of 7 cycles before cycle 1265, 12 parameter words taken at the input since the last gap

With three, five and seven words a segment the gaps are 7, 10 and 13 cycles, that is 3 + w + floor((w - 1) / 2). With dependent slice segments enabled, the segment's context save adds a busy cycle at its end and the gap is one cycle shorter: 6 in ``dep_x4`` and ``wpp_dependent``, 9 in ``tiles`` (five words). The first busy cycle comes 12, 16 and 20 cycles after the first word (6 + 2w), and the last record 3 cycles after the last busy one, 2 with dependent slice segments enabled. The workload's 165,756 cycles are its BUSY_COUNT 165,693, 7 gaps of 7, 12 before and 3 after, less one. The ``errors`` case has 10 other gaps of 4 to 22 cycles, which were not traced, and 37 gaps of 147 to 351 cycles, where the bench holds its input after an error until every output has arrived and it has read and cleared ERROR_STATUS (the error gates of tb/sagaing_cabac_tb.sv).

The intra TU. In every run the hand-over waits came only in NxN CUs; a 2Nx2N CU's one mode was always ready before its first TU reached the hand-over. The intra mode pipeline (``rtl/seq_intra_mode.sv``) derives the four modes of an NxN CU in turn, since PUs 1 and 2 read PU 0's mode and PU 3 reads those of PUs 1 and 2. Read from its stages, PU 1's mode is ready 3 cycles after PU 0's, PU 2's 4 and PU 3's 7. The trace of ``nxn_zero`` shows the worst case, intra_chroma_pred_mode of one bin, cbf_cb, cbf_cr and four cbf_luma of 0 one a cycle: the second TU waits 1 cycle and the fourth 2, so the CU waits 3::

   TRACE 1204 state 35 op 1 bins 1 bubble 0 look_valid 1 node 8,8 log2 3 handover_wait 0 intra_busy 1
   TRACE 1205 state 45 op 1 bins 1 bubble 0 look_valid 1 node 8,8 log2 3 handover_wait 0 intra_busy 1
   TRACE 1206 state 46 op 1 bins 1 bubble 0 look_valid 1 node 8,8 log2 3 handover_wait 0 intra_busy 1
   TRACE 1207 state 47 op 1 bins 1 bubble 0 look_valid 1 node 8,8 log2 3 handover_wait 0 intra_busy 1
   TRACE 1208 state 47 op 1 bins 0 bubble 1 look_valid 1 node 8,8 log2 3 handover_wait 1 intra_busy 1
   TRACE 1209 state 47 op 1 bins 1 bubble 0 look_valid 1 node 8,8 log2 3 handover_wait 0 intra_busy 1
   TRACE 1210 state 47 op 1 bins 1 bubble 0 look_valid 1 node 8,8 log2 3 handover_wait 0 intra_busy 1
   TRACE 1211 state 47 op 1 bins 0 bubble 1 look_valid 1 node 8,8 log2 3 handover_wait 1 intra_busy 1
   TRACE 1212 state 47 op 1 bins 0 bubble 1 look_valid 1 node 8,8 log2 3 handover_wait 1 intra_busy 1
   TRACE 1213 state 47 op 1 bins 1 bubble 0 look_valid 1 node 8,8 log2 3 handover_wait 0 intra_busy 0

The streams made for it (every CU NxN, no coded block or some, at minimum CU sizes 8 and 16, in I and P slices) give at most 2 cycles a TU and 3 a CU, as do all bench cases; the workload gives 1 and 1. The figures are measured on these streams, with the pipeline's fixed order as the reason that they don't grow; no proof was run.

Not run: streams with gaps at the input or with back-pressure, where a gap between segments also holds the wait for the words.
