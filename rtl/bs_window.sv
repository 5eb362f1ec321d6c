// Bit window of the slice data in front of the bin engine.
module bs_window (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        clear,
  input  logic        merge,
  input  logic [63:0] merge_data,
  input  logic [3:0]  merge_bytes,    // 0 to 8
  input  logic        merge_last,
  output logic        room,
  output logic        last_in,        // the segment's last word is in the window

  output logic [31:0] win_bits,
  output logic        win_valid,
  output logic [2:0]  win_phase,
  input  logic [4:0]  win_consume,
  output logic        overrun
);

  localparam int WIDTH = 128;

  logic [WIDTH-1:0]  buffer;           // starts lag bits behind the next bit
  logic [4:0]        lag;              // bits consumed in the last cycle
  logic signed [8:0] fill;             // valid bits in the buffer, negative once read past the end
  logic              buffer_clk;
  logic [WIDTH-1:0]  aligned;
  logic [WIDTH-1:0]  merged;
  logic signed [8:0] fill_aligned;
  logic signed [8:0] fill_merged;
  logic signed [8:0] valid_margin;
  logic signed [8:0] overrun_margin;
  logic [6:0]        merge_bits;
  logic              last_next;

  // ALIGN AND MERGE
  // The buffer catches up with the last cycle's consumption before the new
  // word goes in, so both steps hang on registers only.
  assign aligned = buffer << lag;
  assign fill_aligned = fill - 9'(lag);
  assign room = !last_in && fill_aligned <= 9'sd64;

  assign merge_bits = {merge_bytes, 3'b000};
  assign merged = merge ? (aligned | ({merge_data, 64'b0} >> fill_aligned[6:0])) : aligned;
  assign fill_merged = fill_aligned + (merge ? 9'(merge_bits) : 9'sd0);
  assign last_next = last_in || (merge && merge_last);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (lag != 5'd0 || merge || clear),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (reset || clear)
      buffer <= '0;
    else
      buffer <= merged;
  end

  // WINDOW OUTPUT
  // The engine's consume count arrives late in the cycle. It only selects
  // win_bits out of the merged buffer and settles the flags against margins
  // computed ahead of it.
  assign valid_margin = fill_merged - 9'sd32;
  assign overrun_margin = fill_merged + 9'sd32;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      win_bits <= '0;
      lag <= '0;
      fill <= '0;
      last_in <= 1'b0;
      win_valid <= 1'b0;
      win_phase <= '0;
      overrun <= 1'b0;
    end else begin
      win_bits <= merged[7'(WIDTH - 1) - 7'(win_consume) -: 32];
      lag <= win_consume;
      if (!overrun)
        fill <= fill_merged;
      last_in <= last_next;
      win_valid <= last_next || valid_margin >= $signed({4'b0, win_consume});
      win_phase <= win_phase + win_consume[2:0];
      overrun <= overrun || (last_in && overrun_margin < $signed({4'b0, win_consume}));
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) !win_valid |-> win_consume == 5'd0);
  assert property (@(posedge clk) disable iff (reset) win_consume <= 5'd16);
  assert property (@(posedge clk) disable iff (reset) merge |-> room);

endmodule
