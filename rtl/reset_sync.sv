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
  assign reset = scan_mode ? ~rst_n : stage[2];
  assign ports_closed = scan_mode ? ~rst_n : (stage[1] | stage[2]);

endmodule
