// Proof that the sequencer never takes the outcome of a bin of 1 in WALK_WAIT.
module formal_claim_walk_wait (
  input logic clk,
  input logic reset,
  input logic walk_wait,
  input logic bin_select
);

  // CLOCK
  // clk toggles at every solver step, and the clock gates work from it.
  (* gclk *) logic solver_clock;
  logic clk_before = 1'b0;

  always @(posedge solver_clock) begin
    clk_before <= clk;
    assume (clk != clk_before);
  end

  // CLAIM
  logic armed = 1'b0;   // a reset has been seen

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    if (armed && !reset && walk_wait) begin
      no_bin_in_walk_wait: assert (!bin_select);
    end
  end

endmodule

bind syntax_seq formal_claim_walk_wait u_formal_claim_walk_wait (
  .clk        (clk),
  .reset      (reset),
  .walk_wait  (hot[S_WALK_WAIT]),
  .bin_select (bin_select)
);
