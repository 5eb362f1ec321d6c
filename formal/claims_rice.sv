// Proof that cRiceParam of the bypass run never passes 4.
module formal_claim_rice (
  input logic       clk,
  input logic       reset,
  input logic [2:0] rice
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
    if (armed && !reset) begin
      rice_at_most_4: assert (rice <= 3'd4);
    end
  end

endmodule

bind res_run formal_claim_rice u_formal_claim_rice (
  .clk   (clk),
  .reset (reset),
  .rice  (rice)
);
