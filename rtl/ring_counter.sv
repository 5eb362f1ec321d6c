// Wrapping 32-bit event counter of the ring node's core half.
module ring_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           count
);

  logic [STEP_WIDTH-1:0] step_q;
  logic                  count_clk;

  // The step is registered first to keep the decoder's late signals off the
  // gate enable and the adder.
  always_ff @(posedge clk) begin
    if (reset)
      step_q <= '0;
    else
      step_q <= step;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (step_q != '0),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset)
      count <= '0;
    else
      count <= count + 32'(step_q);
  end

endmodule
