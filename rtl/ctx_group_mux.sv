// Both read ports of one context group, zero when an index lies outside the group.
module ctx_group_mux #(
  parameter int FIRST = 0,
  parameter int COUNT = 1
) (
  input  logic [7:0]         idx0,
  input  logic [7:0]         idx1,
  input  logic [7*COUNT-1:0] states,
  output logic [6:0]         state0,
  output logic [6:0]         state1
);

  // AND-OR select, so that synthesis sees no priority chain
  always_comb begin
    state0 = 7'd0;
    state1 = 7'd0;
    for (int k = 0; k < COUNT; k++) begin
      state0 = state0 | (states[7*k +: 7] & {7{idx0 == 8'(FIRST + k)}});
      state1 = state1 | (states[7*k +: 7] & {7{idx1 == 8'(FIRST + k)}});
    end
  end

endmodule
