// Neighbour history of the syntax sequencer: above-row words and CTU line buffers.
module seq_history (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic [2:0]  log2_ctb,
  input  logic [12:3] ctb_x,
  input  logic        row_parity,
  input  logic        avail_left,
  input  logic        ctu_load,
  input  logic        ctu_store,
  input  logic        word_last,
  output logic        load_busy,

  // above-row macros
  output logic [1:0]  above_ce,
  output logic        above_we,
  output logic [6:0]  above_addr,
  output logic [63:0] above_wdata,
  input  logic [63:0] above_rdata0,
  input  logic [63:0] above_rdata1,

  // coding unit
  input  logic        cu_write,
  input  logic [5:0]  cu_x,
  input  logic [5:0]  cu_y,
  input  logic [2:0]  cu_log2,
  input  logic [1:0]  cu_depth,
  input  logic        cu_skip,
  input  logic        cu_intra,

  // luma intra modes
  input  logic        mode_write,
  input  logic        mode_nxn,
  input  logic [5:0]  mode_pu0,
  input  logic [5:0]  mode_pu1,
  input  logic [5:0]  mode_pu2,
  input  logic [5:0]  mode_pu3,

  // neighbours of a quadtree node
  input  logic [5:3]  query_x,
  input  logic [5:3]  query_y,
  output logic [1:0]  depth_left,
  output logic [1:0]  depth_above,
  output logic        skip_left,
  output logic        skip_above,

  // MPM candidates of a coding unit (cu_x, cu_y, cu_log2)
  output logic [5:0]  cand_left0,
  output logic [5:0]  cand_left2,
  output logic [5:0]  cand_above0,
  output logic [5:0]  cand_above1
);

  localparam logic [5:0] INTRA_DC = 6'd1;

  logic [3:0] top_unit [8];    // depth, skip, intra of each 8-column unit
  logic [3:0] left_unit [8];   // the same for each 8-row unit
  logic [5:0] top_mode [16];
  logic [5:0] left_mode [16];
  logic [2:0] first_unit;
  logic [3:0] unit_count;
  logic       read_pending;
  logic       write_pending;
  logic       write_select;
  logic [6:0] write_addr;
  logic [63:0] word;
  logic [63:0] word_merged;
  logic [63:0] read_word;

  assign first_unit = ctb_x[5:3];
  assign unit_count = 4'd1 << (log2_ctb - 3'd3);
  assign load_busy = read_pending;

  // ABOVE-ROW MACROS
  // Row r writes macro r mod 2 and reads the other one, which holds row r-1.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_pending <= ctu_load;
      write_pending <= ctu_store && word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (ctu_store) begin
      write_select <= row_parity;
      write_addr <= ctb_x[12:6];
    end
  end

  assign above_ce[0] = write_pending ? !write_select : ctu_load && row_parity;
  assign above_ce[1] = write_pending ? write_select : ctu_load && !row_parity;
  assign above_we = write_pending;
  assign above_addr = write_pending ? write_addr : ctb_x[12:6];
  assign above_wdata = word;
  assign read_word = row_parity ? above_rdata0 : above_rdata1;

  // WORD ACCUMULATOR
  always_comb begin
    word_merged = word;
    for (int u = 0; u < 8; u++) begin
      if (4'(u) < unit_count) begin
        word_merged[8 * (3'(u) + first_unit) +: 8] = {4'd0, top_unit[u]};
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

  // SPLIT DEPTH, SKIP AND MODE LINE BUFFERS
  logic [3:0] cu_units;
  logic [3:0] cu_info;

  assign cu_units = 4'd1 << (cu_log2 - 3'd3);
  assign cu_info = {cu_intra, cu_skip, cu_depth};

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      if (read_pending) begin
        top_unit[u] <= read_word[8 * (3'(u) + first_unit) +: 4];
      end else if (cu_write && 4'(u) >= {1'b0, cu_x[5:3]} && 4'(u) < {1'b0, cu_x[5:3]} + cu_units) begin
        top_unit[u] <= cu_info;
      end
      if (cu_write && 4'(u) >= {1'b0, cu_y[5:3]} && 4'(u) < {1'b0, cu_y[5:3]} + cu_units) begin
        left_unit[u] <= cu_info;
      end
    end
  end

  // INTRA MODE LINE BUFFERS
  // Only the left column crosses a CTU edge; the above neighbour outside the
  // CTU is never used by the MPM derivation.
  logic [4:0] mode_units;
  logic [4:0] mode_half;

  assign mode_units = 5'd1 << (cu_log2 - 3'd2);
  assign mode_half = mode_units >> 1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (mode_write && 5'(i) >= {1'b0, cu_x[5:2]} && 5'(i) < {1'b0, cu_x[5:2]} + mode_units) begin
        if (!mode_nxn) begin
          top_mode[i] <= mode_pu0;
        end else if (5'(i) < {1'b0, cu_x[5:2]} + mode_half) begin
          top_mode[i] <= mode_pu2;
        end else begin
          top_mode[i] <= mode_pu3;
        end
      end
      if (mode_write && 5'(i) >= {1'b0, cu_y[5:2]} && 5'(i) < {1'b0, cu_y[5:2]} + mode_units) begin
        if (!mode_nxn) begin
          left_mode[i] <= mode_pu0;
        end else if (5'(i) < {1'b0, cu_y[5:2]} + mode_half) begin
          left_mode[i] <= mode_pu1;
        end else begin
          left_mode[i] <= mode_pu3;
        end
      end
    end
  end

  // NODE NEIGHBOURS
  assign depth_left = left_unit[query_y][1:0];
  assign skip_left = left_unit[query_y][2];
  assign depth_above = top_unit[query_x][1:0];
  assign skip_above = top_unit[query_x][2];

  // MPM CANDIDATES
  logic [5:2] half_size;

  assign half_size = 4'(5'd1 << (cu_log2 - 3'd3));

  always_comb begin
    logic [5:2] lower_y;
    logic [5:2] right_x;
    lower_y = cu_y[5:2] + half_size;
    right_x = cu_x[5:2] + half_size;
    cand_left0 = cu_x == 6'd0 && !avail_left ? INTRA_DC : left_mode[cu_y[5:2]];
    cand_left2 = cu_x == 6'd0 && !avail_left ? INTRA_DC : left_mode[lower_y];
    cand_above0 = cu_y == 6'd0 ? INTRA_DC : top_mode[cu_x[5:2]];
    cand_above1 = cu_y == 6'd0 ? INTRA_DC : top_mode[right_x];
  end

endmodule
