// Proof that the coefficient FIFO's drain never ends past a sealed record.
module formal_claim_drain (
  input logic clk,
  input logic reset,
  input logic test_enable,
  input logic draining,
  input logic levels_empty,
  input logic wr_valid,
  input logic rec_full,
  input logic header_pending,
  input logic zero_pending
);

  // CLOCK
  // clk toggles at every solver step, and the clock gates work from it.
  (* gclk *) logic solver_clock;
  logic clk_before = 1'b0;

  always @(posedge solver_clock) begin
    clk_before <= clk;
    assume (clk != clk_before);
  end

  // MODE
  // Scan shift opens every clock gate, so test_enable is held at 0.
  always_comb begin
    assume (!test_enable);
  end

  // CLAIM
  logic armed = 1'b0;   // a reset has been seen

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    if (armed && !reset) begin
      no_drain_past_record: assert (!(draining && levels_empty && !wr_valid && rec_full && !header_pending && !zero_pending));
    end
  end

endmodule

bind residual_dec formal_claim_drain u_formal_claim_drain (
  .clk            (clk),
  .reset          (reset),
  .test_enable    (test_enable),
  .draining       (draining),
  .levels_empty   (pipe_empty),
  .wr_valid       (wr_valid),
  .rec_full       (rec_full),
  .header_pending (header_pending),
  .zero_pending   (zero_pending)
);

// Helper invariants of the residual parser. The abort returns the parser to
// IDLE, and the first bin of a block's first record phase carries the claim,
// which a drain refuses, so no record is sealed while the FIFO drains.
module formal_drain_parse (
  input logic clk,
  input logic reset,
  input logic draining,
  input logic before_claim,   // IDLE, TS, LAST_X, LAST_Y, SUFFIX or LOAD
  input logic claim_a,
  input logic ok_claim_a
);

  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    if (armed && !reset && draining) begin
      drain_before_claim: assert (before_claim || claim_a);
      drain_refuses_claim: assert (!(claim_a && ok_claim_a));
    end
  end

endmodule

bind res_parse formal_drain_parse u_formal_drain_parse (
  .clk          (clk),
  .reset        (reset),
  .draining     (draining),
  .before_claim (s.phase <= PH_LOAD),
  .claim_a      (s.claim_a),
  .ok_claim_a   (ok_claim_a)
);
