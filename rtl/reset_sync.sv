// Three-stage reset synchronizer with an early port close term.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset,
  output logic ports_closed
);

  logic [2:0] stage;

  // The stages shift in the asserted reset and have no reset of their own,
  // because the kit's scan flip-flop has no asynchronous pin.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], ~rst_n};
  end

  // TEST BYPASS
  // The raw reset passes a gate of its own whose other input is scan_mode, kept apart through
  // synthesis, so that case analysis in functional mode holds it at 0 and cuts the raw reset
  // off the logic.
  logic raw_reset;
  logic bypass_reset;

  assign raw_reset = ~rst_n;

  test_gate u_test_gate (
    .test_mode  (scan_mode),
    .signal_in  (raw_reset),
    .signal_out (bypass_reset)
  );

  assign reset = bypass_reset | (stage[2] & ~scan_mode);
  assign ports_closed = bypass_reset | ((stage[1] | stage[2]) & ~scan_mode);

endmodule
