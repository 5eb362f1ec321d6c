// Record queue of the syntax sequencer in front of the syntax FIFO.
module seq_records (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic [2:0]  push_valid,
  input  logic [64:0] push_data0,
  input  logic [64:0] push_data1,
  input  logic [64:0] push_data2,
  output logic [2:0]  free,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_last,
  input  logic [4:0]  rec_space
);

  localparam int DEPTH = 6;

  logic [64:0] entry [DEPTH];
  logic [64:0] entry_next [DEPTH];
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        pop;
  logic [64:0] pushed [3];
  logic [1:0]  push_count;

  // Pushes arrive in order in the low ports; a gap is closed here.
  always_comb begin
    logic [1:0] k;
    pushed[0] = push_data0;
    pushed[1] = push_data1;
    pushed[2] = push_data2;
    k = '0;
    for (int p = 0; p < 3; p++) begin
      if (push_valid[p]) begin
        pushed[k] = p == 0 ? push_data0 : p == 1 ? push_data1 : push_data2;
        k = k + 2'd1;
      end
    end
    push_count = k;
  end

  // The syntax FIFO counts a write in rec_space from the next cycle on, so
  // a nonzero rec_space always has room for this cycle's record.
  assign pop = count != 3'd0 && rec_space != 5'd0;
  assign rec_valid = pop;
  assign rec_data = entry[0][63:0];
  assign rec_last = entry[0][64];

  always_comb begin
    logic [2:0] base;
    base = count - 3'(pop);
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = pop && i < DEPTH - 1 ? entry[i + 1] : entry[i];
      for (int p = 0; p < 3; p++) begin
        if (2'(p) < push_count && 3'(i) == base + 3'(p)) begin
          entry_next[i] = pushed[p];
        end
      end
    end
    count_next = base + 3'(push_count);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      free <= 3'(DEPTH);
    end else begin
      count <= count_next;
      free <= 3'(DEPTH) - count_next;
    end
  end

  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (pop || push_count != 2'd0),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= entry_next[i];
    end
  end

endmodule
