// Checkers of states that the RTL must never reach, bound into its units.

// RICE PARAMETER
// cRiceParam of the bypass run never passes 4, so rice_raised is never 0 and
// end_raised never takes its rice 0 branch.
module tb_claim_rice (
  input logic       clk,
  input logic       reset,
  input logic [2:0] rice
);

  bit         armed = 1'b0;           // a reset has been seen
  longint     cycle = 0;
  longint     checked = 0;
  logic [2:0] highest = 3'd0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      armed <= 1'b1;
    end else if (armed) begin
      checked <= checked + 1;
      if (rice > highest) begin
        highest <= rice;
      end
    end
  end

  rice_at_most_4: assert property (@(posedge clk) disable iff (reset || !armed) rice <= 3'd4)
    else $error("CLAIM FAIL rice: cycle %0d, time %0t: u_res.u_parse.u_run.rice = %0d", cycle, $time, rice);

  final $display("CLAIM rice: %0d cycles checked, highest rice %0d", checked, highest);

endmodule

// DRAIN OF THE COEFFICIENT FIFO
// While the FIFO drains after an abort, its drain never sees the level
// pipeline empty with a sealed record still waiting and no header or zero
// token pending.
module tb_claim_drain (
  input logic clk,
  input logic reset,
  input logic res_abort,
  input logic draining,
  input logic levels_empty,
  input logic wr_valid,
  input logic rec_full,
  input logic header_pending,
  input logic zero_pending
);

  bit     armed = 1'b0;
  longint cycle = 0;
  longint drain_cycles = 0;
  longint waiting_cycles = 0;         // draining with a sealed record

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      armed <= 1'b1;
    end else if (armed && draining) begin
      drain_cycles <= drain_cycles + 1;
      if (rec_full) begin
        waiting_cycles <= waiting_cycles + 1;
      end
    end
  end

  no_drain_past_record: assert property (@(posedge clk) disable iff (reset || !armed)
      !(draining && levels_empty && !wr_valid && rec_full && !header_pending && !zero_pending))
    else $error("CLAIM FAIL drain: cycle %0d, time %0t: u_res draining %b, u_levels.pipe_empty %b, wr_valid %b, rec_full %b, header_pending %b, zero_pending %b, res_abort %b",
                cycle, $time, draining, levels_empty, wr_valid, rec_full, header_pending, zero_pending, res_abort);

  final $display("CLAIM drain: %0d cycles draining, %0d of them with a sealed record", drain_cycles, waiting_cycles);

endmodule

// SEQUENCER IN WALK_WAIT
// WALK_WAIT issues no regular or terminate bin, so the bin never selects the
// outcome for a bin of 1 there.
module tb_claim_walk_wait (
  input logic       clk,
  input logic       reset,
  input logic       walk_wait,
  input logic       walk_ready,
  input logic       bin_select,
  input logic       bin,
  input logic [2:0] op_state,
  input logic [5:0] state
);

  bit     armed = 1'b0;
  longint cycle = 0;
  longint wait_cycles = 0;
  longint ready_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      armed <= 1'b1;
    end else if (armed && walk_wait) begin
      wait_cycles <= wait_cycles + 1;
      if (walk_ready) begin
        ready_cycles <= ready_cycles + 1;
      end
    end
  end

  no_bin_in_walk_wait: assert property (@(posedge clk) disable iff (reset || !armed) walk_wait |-> !bin_select)
    else $error("CLAIM FAIL walk_wait: cycle %0d, time %0t: u_seq hot[S_WALK_WAIT] %b, ctrl.st %0d, op_state %0d, bin %b, bin_select %b, walk_ready %b",
                cycle, $time, walk_wait, state, op_state, bin, bin_select, walk_ready);

  final $display("CLAIM walk_wait: %0d cycles in WALK_WAIT, %0d of them with walk_ready", wait_cycles, ready_cycles);

endmodule

// BINDINGS
bind res_run tb_claim_rice u_claim_rice (
  .clk   (clk),
  .reset (reset),
  .rice  (rice)
);

bind residual_dec tb_claim_drain u_claim_drain (
  .clk            (clk),
  .reset          (reset),
  .res_abort      (res_abort),
  .draining       (draining),
  .levels_empty   (pipe_empty),
  .wr_valid       (wr_valid),
  .rec_full       (rec_full),
  .header_pending (header_pending),
  .zero_pending   (zero_pending)
);

bind syntax_seq tb_claim_walk_wait u_claim_walk_wait (
  .clk        (clk),
  .reset      (reset),
  .walk_wait  (hot[S_WALK_WAIT]),
  .walk_ready (walk_ready),
  .bin_select (bin_select),
  .bin        (bin),
  .op_state   (op_state),
  .state      (ctrl.st)
);
