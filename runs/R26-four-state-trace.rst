R26: the bench in four states from X
====================================

RTL and bench of commit 86accb4, run from copies in a scratch folder. Nothing in the repository was changed.

Under the team's simulator in four states with no initial values (tools/README.rst), the bench had failed ``last_suffix`` on coefficient beat 8 and ``short`` on the assertion at line 94 of ``rtl/bs_window.sv``, while Verilator passed both. We ran the bench files of design.json with each run's plusargs and ``+period_ns=1.17647``, with a probe module bound into ``sagaing_cabac_tb`` that prints internal signals. We dumped waveforms of both cases up to the first failure, once from X and once with every register started at 0, and compared them signal by signal after the core reset ends. For contrast the same files and probe were built in Verilator as the claim checkers' bench is, with ``--no-assert-case`` in place of ``--assert``::

   verilator --binary --timing --no-assert-case --timescale 1ns/1ps -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
     --x-initial unique --x-assign unique --top-module sagaing_cabac_tb -o bench FILES
   bench +verilator+rand+reset+2 +verilator+seed+N +case=short +traffic=coef_stall +reset=core +scan=capture +seed=11 +period_ns=1.17647

Cause
-----

Both failures start at the same register, ``nxn`` of the intra mode pipeline (``rtl/seq_intra_mode.sv``, line 48, written at line 262 only on ``cu_start``, with no reset). The pipeline's ``busy`` (line 383) is ``a_valid || b_valid || issued < pu_count`` with ``pu_count = nxn ? 3'd4 : 3'd1`` (line 78). After reset ``issued`` is 4, so ``busy`` is 0 whether ``nxn`` is 0 or 1. In four states the conditional operator with an unknown select merges 4 and 1 into ``x0x``, and the comparison ``4 < x0x`` is unknown, so ``busy`` is X until the first CU starts. The sequencer's ``ready_state`` reads ``intra_busy`` in S_CTU_START and S_NODE_LOAD, so ``advance`` is X at the first CTU start and again at the first node load.

The unknown enable is then resolved two ways. Registers with the enable in an ``if`` keep their value, because an unknown condition takes the else branch: the CTU walk's phase stays in PHASE_READY (``rtl/seq_ctu_walk.sv``, line 159), ``ctu_phase`` does not toggle (``rtl/syntax_seq.sv``, line 1028), the CTU record is not pushed, and ``nb_node_ctx`` and ``nb_cu_ctx`` keep their power-up X (line 1047). Registers behind a clock gate with the same enable load, because the gate's latch passes the X and a rise from 0 to X counts as a clock edge: the state register ``ctrl`` moves on, and the walk's ``column`` steps to 1.

::

   PROBE 1153068 reset released: nxn=x issued=4 pu_count=x0x busy=x
   PROBE 1304772 advance=x ready_state=x intra_busy=x state=7 adopt_ctu=x adopt_node=0 walk phase=0 column=0 ctu_phase=0
   PROBE 1304872 after that edge: state=8 walk phase=0 column=1 ctu_phase=0 nb_node_ctx[0]=xx

In ``last_suffix`` the walk never passes PHASE_OFFSET for the second CTU, so ``ctb_x`` stays 0 and the second block starts at x 0 instead of 32. Bits 10:8 of ``coef_out_info`` (x 5:3) read 0 from beat 8 on, and the CTU record that was not pushed shows later as ``syn_out record 1 differs``.

::

   PROBE 1331820 res_start: res_x0=0 ctb_x=0
   PROBE 1428252 res_start: res_x0=0 ctb_x=0
   coef_out beat 8: expected info 48000000414 data 00000000ffffffff0000000000000000, got info 48000000014 data 00000000ffffffff0000000000000000

In ``short`` the first node load takes its context index from ``nb_node_ctx``, which is still X. The engine loads an unknown context state, its range and LPS decision go unknown, and ``win_consume`` becomes ``00xxx``. Every value of ``00xxx`` is at most 7, but the comparison ``win_consume <= 5'd16`` of the assertion at line 94 is unknown, and the simulator reports it as failed at 1,327,116 ps.

::

   PROBE 1324764 advance=x ready_state=x intra_busy=x state=11 adopt_ctu=0 adopt_node=x walk phase=0 column=1 ctu_phase=0
   PROBE 1327116 win_consume=00xxx rd_idx0=00001110 cur_state=xxxxxxx

Evidence
--------

- With only ``nxn`` forced to 0 from time 0 and released when the core reset ends, both cases pass from X, and so do they with ``nxn`` forced to 1. The simulator's option that runs one module in two states gave the same with ``seq_intra_mode`` alone in two states (both cases from 0 and from 1, and each from one random draw). With ``seq_ctu_walk`` in two states instead, ``last_suffix`` still fails, and with ``bs_window`` or ``bin_engine`` in two states, ``short`` still fails.
- All twelve runs of design.json fail from X, not only these two. The first failure is the line 94 assertion in seven of them and a wrong syntax record or coefficient beat in the others. With ``nxn`` forced to 0, or to 1, all twelve pass, with the workload's 1.3384 bins a cycle and 165,756 cycles. With every register started at 0 all twelve also pass.
- Verilator with ``--x-initial unique --x-assign unique`` and ``+verilator+rand+reset+2`` passes both cases with seeds 1 to 8, and with ``+verilator+rand+reset+1`` (all ones). Its probe line shows ``busy=0`` with either start of ``nxn``, for example ``nxn=1 pu_count=4 issued=4 busy=0`` and ``nxn=0 pu_count=1 issued=4 busy=0``. In that build the line 94 assertion was seen to fire when ``win_consume`` was forced to 20 for one cycle.
- A module and top of 70 lines with the same three parts (an unreset ``nxn``, ``busy = issued < (nxn ? 4 : 1)`` with ``issued`` reset to 4, and one counter enabled in an ``if`` beside one behind a latch clock gate) shows the split. From X the simulator prints ``nxn=x pu_count=x0x busy=x phase=0 count=1`` and fails the check that the two counters are equal, and ``(5'b00xxx <= 16) = x``. Icarus Verilog 13 prints the same lines. With its registers started at 0, with the module in two states, and in Verilator from random starts, the counters agree.

The small case follows. From X the simulator prints ``nxn=x pu_count=x0x busy=x phase=0 count=1`` and fails the check on every cycle.

.. code-block:: systemverilog

   // An unreset mode bit that cannot change busy splits a gated register from an if-enabled one in four states.
   module xsplit (
     input  logic       clk,
     input  logic       reset,
     input  logic       cu_start,
     input  logic       cu_nxn,
     output logic [3:0] phase,
     output logic [3:0] count,
     output logic       busy
   );

     logic       nxn;               // unreset, as in seq_intra_mode
     logic [2:0] issued;
     logic [2:0] pu_count;
     logic       advance;
     logic       enable_latch;
     logic       gated_clk;

     always_ff @(posedge clk)
       if (cu_start) nxn <= cu_nxn;

     always_ff @(posedge clk)
       if (reset) issued <= 3'd4;

     // 4 < 4 and 4 < 1 are both false, so busy is 0 for either value of nxn
     assign pu_count = nxn ? 3'd4 : 3'd1;
     assign busy = issued < pu_count;
     assign advance = !busy;

     // Enable in an if
     always_ff @(posedge clk)
       if (reset) phase <= '0;
       else if (advance) phase <= phase + 4'd1;

     // Enable in a clock gate, as clock_gate.sv and the ICG model build it
     always_latch
       if (!clk) enable_latch = advance | reset;
     assign gated_clk = clk & enable_latch;

     always_ff @(posedge gated_clk)
       if (reset) count <= '0;
       else count <= count + 4'd1;

   endmodule

   module xsplit_top;
     logic       clk = 0;
     logic       reset = 1;
     logic [3:0] phase;
     logic [3:0] count;
     logic       busy;
     logic [4:0] consume;

     xsplit dut (.clk, .reset, .cu_start(1'b0), .cu_nxn(1'b0), .phase, .count, .busy);

     always #5 clk = ~clk;

     initial begin
       repeat (3) @(posedge clk);
       reset <= 0;
       repeat (4) begin
         @(posedge clk);
         #1 $display("nxn=%b pu_count=%b busy=%b phase=%0d count=%0d", dut.nxn, dut.pu_count, busy, phase, count);
         if (phase !== count) $error("phase %0d and count %0d differ", phase, count);
       end
       consume = 5'b00xxx;          // 0 to 7, always within 16
       $display("(5'b00xxx <= 16) = %b", consume <= 5'd16);
       $finish;
     end
   endmodule

Verdict
-------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Case
     - First register
     - Verdict
   * - ``last_suffix``
     - ``u_seq.u_intra.nxn`` (``rtl/seq_intra_mode.sv``, line 48, written at line 262 without reset)
     - the simulator's X handling, not a defect: a conditional with an unknown select that feeds a ``<`` gives X where both values give 0, and the unknown enable then holds the ``if``-enabled walk phase while the gated registers load
   * - ``short``
     - the same register
     - the same, with the unknown context index reaching ``win_consume`` and the ``<=`` of the assertion at line 94 evaluating to X

In silicon ``nxn`` powers up 0 or 1 and ``busy`` is 0 either way until the first CU loads it, so its value never reaches an output and no change of the netlist is needed. The four-state result follows the language's rules for unknown operands (Icarus gives the same), so it is X pessimism in the comparison and X optimism in the ``if`` and at the clock gate, not a fault of the simulator. The four-state reset check does not see it because it sends no segment and never reaches a CTU start.

Not run
-------

- The bench in four states on the synthesized or routed netlist.
- The whole bench in Icarus. Only the small example ran there.
- The Verilator runs had the unique case checks off (``--no-assert-case``) and the concurrent assertions held off until the core reset ended. With ``--assert`` and a random start Verilator stops at time 0 on the unique case of ``rtl/syntax_seq.sv`` (line 1542), before reset, because ``hot`` is random there.
- No other unreset register was traced. With ``nxn`` defined, all twelve runs pass from X, so none other changes an output in them.
- The claim checkers were not bound in the four-state runs.
