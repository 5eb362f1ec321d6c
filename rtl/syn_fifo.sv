// Syntax record FIFO in flip-flops with its output stage at the pins.
module syn_fifo
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        ports_closed,
  input  logic        test_enable,

  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic        rec_last,
  output logic [4:0]  rec_space,

  output logic        syn_out_valid,
  output logic [63:0] syn_out_data,
  output logic        syn_out_last,
  input  logic        syn_out_ready
);

  localparam int DEPTH = 16;

  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  count;
  logic [64:0] entries [DEPTH];
  logic [64:0] head;
  logic        pop;
  logic [64:0] spare;
  logic        spare_valid;
  logic        out_load;
  logic        out_clk;
  logic        spare_clk;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rec_valid && write_ptr == 4'(i)),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {rec_last, rec_data};
    end

    assign entries[i] = entry;
  end

  assign head = entries[read_ptr];

  // POINTERS AND FREE COUNT
  // The pop is decided from registered state only. The output stage holds
  // two records, so a pop is allowed whenever its spare slot is empty.
  assign pop = count != 5'd0 && !spare_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      rec_space <= 5'(DEPTH);
    end else begin
      if (rec_valid)
        write_ptr <= write_ptr + 4'd1;
      if (pop)
        read_ptr <= read_ptr + 4'd1;
      count <= count + 5'(rec_valid) - 5'(pop);
      rec_space <= rec_space - 5'(rec_valid) + 5'(pop);
    end
  end

  // OUTPUT STAGE
  // syn_out_ready arrives late in the cycle, so it only enables the loads of
  // the pin register and the two valid bits.
  assign out_load = (pop || spare_valid) && (!syn_out_valid || syn_out_ready);

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (pop),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= head;
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {syn_out_last, syn_out_data} <= spare_valid ? spare : head;
  end

  always_ff @(posedge clk) begin
    if (reset || ports_closed)
      syn_out_valid <= 1'b0;
    else
      syn_out_valid <= spare_valid || pop || (syn_out_valid && !syn_out_ready);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else begin
      if (spare_valid && syn_out_ready)
        spare_valid <= 1'b0;
      else if (pop && syn_out_valid && !syn_out_ready)
        spare_valid <= 1'b1;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) rec_valid |-> count != 5'(DEPTH));

endmodule
