// Record queue of the syntax sequencer in front of the syntax FIFO.
module seq_records (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic [2:0]  push_valid,        // in order from push_data0
  input  logic [64:0] push_data0,
  input  logic [64:0] push_data1,
  input  logic [64:0] push_data2,
  output logic        room,              // six entries free after the pushes of this cycle

  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_last,
  input  logic [4:0]  rec_space
);

  // A step registers its records' events, and they are pushed one cycle
  // later, so room must cover the pushes of this cycle and of the next one:
  // three each. The queue holds three more for the records already waiting.
  localparam int DEPTH = 9;

  logic [64:0] entry [DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [3:0]  count;
  logic        pop;
  logic [3:0]  slot [4];

  function automatic logic [3:0] wrap(input logic [4:0] value);
    return 4'(value >= 5'(DEPTH) ? value - 5'(DEPTH) : value);
  endfunction

  // The pushes are packed from push_data0 on, so push_valid is a thermometer
  // code. Every pointer and count it can select is prepared from registers.
  for (genvar k = 0; k < 4; k++) begin : g_slot
    assign slot[k] = wrap({1'b0, write_ptr} + 5'(k));
  end

  // The syntax FIFO counts a write in rec_space from the next cycle on, so
  // a nonzero rec_space always has room for this cycle's record.
  assign pop = count != 4'd0 && rec_space != 5'd0;
  assign rec_valid = pop;
  assign rec_data = entry[read_ptr][63:0];
  assign rec_last = entry[read_ptr][64];

  logic [3:0] count_after [2][4];
  logic [1:0] room_after;
  logic [3:0] write_next;
  logic [3:0] count_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        count_after[p][k] = count - 4'(p) + 4'(k);
      end
    end
    for (int p = 0; p < 2; p++) begin
      room_after[p] = count_after[p][0] <= 4'(DEPTH - 6);
      for (int k = 0; k < 3; k++) begin
        if (push_valid[k]) begin
          room_after[p] = count_after[p][k + 1] <= 4'(DEPTH - 6);
        end
      end
    end
    write_next = slot[0];
    count_next = count_after[pop][0];
    for (int k = 0; k < 3; k++) begin
      if (push_valid[k]) begin
        write_next = slot[k + 1];
        count_next = count_after[pop][k + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      room <= 1'b1;
    end else begin
      write_ptr <= write_next;
      read_ptr <= pop ? wrap({1'b0, read_ptr} + 5'd1) : read_ptr;
      count <= count_next;
      room <= room_after[pop];
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [2:0]  hit;
    logic        entry_clk;
    logic [64:0] stored;

    assign hit[0] = push_valid[0] && slot[0] == 4'(i);
    assign hit[1] = push_valid[1] && slot[1] == 4'(i);
    assign hit[2] = push_valid[2] && slot[2] == 4'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hit != 3'd0),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= hit[0] ? push_data0 : hit[1] ? push_data1 : push_data2;
    end

    assign entry[i] = stored;
  end

endmodule
