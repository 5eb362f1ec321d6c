// Split depth and skip history of the syntax sequencer: above-row words and CTU line buffers.
module seq_history (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic [2:0]  log2_ctb,

  // coding unit header
  input  logic        cu_write,
  input  logic [5:3]  cu_x,
  input  logic [5:3]  cu_y,
  input  logic [2:0]  cu_log2,
  input  logic [1:0]  cu_depth,
  input  logic        cu_skip,

  // current CTU
  input  logic        ctu_adopt,         // the next CTU becomes the current one
  input  logic        ctu_store,         // the current CTU ends
  input  logic [12:6] ctb_word,          // above-row word of the current CTU
  input  logic [5:3]  ctb_unit,          // first 8-column unit of the current CTU in its word
  input  logic        row_parity,
  input  logic        word_last,         // no later CTU of this row writes the word

  // next CTU, read ahead
  input  logic        next_valid,
  input  logic [12:6] next_word,
  input  logic [5:3]  next_unit,
  input  logic        next_row_parity,
  output logic        next_ready,

  // above-row macros
  output logic [1:0]  above_ce,
  output logic        above_we,
  output logic [6:0]  above_addr0,
  output logic [6:0]  above_addr1,
  output logic [63:0] above_wdata,
  input  logic [63:0] above_rdata0,
  input  logic [63:0] above_rdata1,

  // depth (1:0) and skip flag (2) of each 8-sample unit
  output logic [23:0] top_units,         // the row above the next node, unit 0 in 2:0
  output logic [23:0] left_units,        // the column left of it
  output logic [2:0]  next_top_first     // unit 0 of the row above the next CTU
);

  logic [2:0] top_unit [8];
  logic [2:0] left_unit [8];
  logic [2:0] next_unit_info [8];
  logic [3:0] unit_count;

  assign unit_count = 4'd1 << (log2_ctb - 3'd3);

  // WORD ACCUMULATOR
  // The macro has no bit mask, so the units of the CTUs of one word are
  // collected here and written as a whole word after the last of them.
  logic [63:0] word;
  logic [63:0] word_merged;

  // Constant positions only. A part-select written at a variable position
  // comes out of synthesis as a partly out-of-range select, which the
  // simulator reads as zero.
  always_comb begin
    word_merged = word;
    for (int u = 0; u < 8; u++) begin
      for (int p = 0; p < 8; p++) begin
        if (4'(u) < unit_count && 4'(u) + {1'b0, ctb_unit} == 4'(p)) begin
          word_merged[8 * p +: 8] = {5'd0, top_unit[u]};
        end
      end
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (ctu_store),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= word_merged;
  end

  // ABOVE-ROW MACROS
  // Row r writes macro r mod 2 and reads the other one, which holds row r - 1.
  // A CTU that starts a row reads the macro of the row before, and the word
  // still in the accumulator is taken from it directly.
  logic       write_pending;
  logic       write_select;
  logic [6:0] write_addr;
  logic       fetched;
  logic       stored;
  logic       same_word;
  logic       read_pending;
  logic       read_select;
  logic       read_want;
  logic       read_now;
  logic       forward;

  assign same_word = next_row_parity != row_parity && next_word == ctb_word;
  assign forward = ctu_store && next_valid && !fetched && same_word;
  assign read_want = next_valid && !fetched && !read_pending && !(same_word && !stored) && !ctu_store;
  assign read_now = read_want && !(write_pending && write_select == !next_row_parity) && !ctu_adopt;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      fetched <= 1'b0;
      stored <= 1'b0;
    end else begin
      write_pending <= ctu_store && word_last;
      read_pending <= read_now;
      if (ctu_adopt) begin
        fetched <= 1'b0;
        stored <= 1'b0;
      end else begin
        if (read_now || forward) begin
          fetched <= 1'b1;
        end
        if (ctu_store) begin
          stored <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctu_store) begin
      write_select <= row_parity;
      write_addr <= ctb_word;
    end
    if (read_now) begin
      read_select <= !next_row_parity;
    end
  end

  assign above_we = write_pending;
  assign above_ce[0] = (write_pending && !write_select) || (read_now && next_row_parity);
  assign above_ce[1] = (write_pending && write_select) || (read_now && !next_row_parity);
  assign above_addr0 = write_pending && !write_select ? write_addr : next_word;
  assign above_addr1 = write_pending && write_select ? write_addr : next_word;
  assign above_wdata = word;

  // READ-AHEAD REGISTER
  logic [63:0] read_word;
  logic        prefetch_load;

  assign read_word = forward ? word_merged : read_select ? above_rdata1 : above_rdata0;
  assign prefetch_load = read_pending || forward;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_ready <= 1'b0;
    end else if (ctu_adopt) begin
      next_ready <= 1'b0;
    end else if (prefetch_load) begin
      next_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_load) begin
      for (int u = 0; u < 8; u++) begin
        next_unit_info[u] <= read_word[8 * (3'(u) + next_unit) +: 3];
      end
    end
  end

  // LINE BUFFERS
  logic [3:0] cu_units;
  logic [2:0] cu_info;

  assign cu_units = 4'd1 << (cu_log2 - 3'd3);
  assign cu_info = {cu_skip, cu_depth};

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (ctu_adopt) begin
        top_unit[u] <= next_unit_info[u];
      end else if (cu_write && 4'(u) >= {1'b0, cu_x} && 4'(u) < {1'b0, cu_x} + cu_units) begin
        top_unit[u] <= cu_info;
      end
      if (cu_write && 4'(u) >= {1'b0, cu_y} && 4'(u) < {1'b0, cu_y} + cu_units) begin
        left_unit[u] <= cu_info;
      end
    end
  end

  assign next_top_first = next_unit_info[0];

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      top_units[3 * u +: 3] = top_unit[u];
      left_units[3 * u +: 3] = left_unit[u];
    end
  end

endmodule
