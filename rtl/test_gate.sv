// Gate that passes a signal only in test mode.
module test_gate (
  input  logic test_mode,
  input  logic signal_in,
  output logic signal_out
);

  assign signal_out = test_mode & signal_in;

endmodule
