// Luma and chroma intra prediction modes and scan orders of the syntax sequencer.
module seq_intra_mode (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // coding unit, at its header
  input  logic        cu_start,          // intra CU without PCM
  input  logic        dc_fill,           // any other CU
  input  logic [5:0]  cu_x,
  input  logic [5:0]  cu_y,
  input  logic [2:0]  cu_log2,
  input  logic        cu_nxn,
  input  logic        avail_left,        // the CTU to the left is available
  input  logic        abort,             // the segment ended in an error

  // mpm_idx and rem_intra_luma_pred_mode bins, after the run
  input  logic        fields_valid,
  input  logic [3:0]  prev_flags,        // PU 0 in bit 0
  input  logic [7:0]  run_mpm,           // PU 0 in 1:0
  input  logic [19:0] run_rem,           // PU 0 in 4:0
  output logic [7:0]  mpm_idx,           // PU 0 in 1:0
  output logic [19:0] rem_mode,          // PU 0 in 4:0

  // intra_chroma_pred_mode
  input  logic        chroma_valid,
  input  logic [2:0]  chroma_syntax,

  // scan orders of the current transform unit
  input  logic [1:0]  quadrant,
  output logic [1:0]  scan_luma,
  output logic [1:0]  scan_chroma,
  output logic        luma_ready,
  output logic        chroma_ready,
  output logic        busy
);

  localparam logic [5:0] PLANAR     = 6'd0;
  localparam logic [5:0] DC         = 6'd1;
  localparam logic [5:0] HORIZONTAL = 6'd10;
  localparam logic [5:0] VERTICAL   = 6'd26;
  localparam logic [5:0] DIAGONAL   = 6'd34;

  // CU STATE
  logic [5:0] x0;
  logic [5:0] y0;
  logic [2:0] log2_size;
  logic       nxn;
  logic       left_open;
  logic       have_fields;
  logic [3:0] derived;         // modes written, one bit a PU
  logic [5:0] mode [4];
  logic [5:0] chroma_mode;
  logic       chroma_known;
  logic       chroma_done;

  // MODE LINE BUFFERS
  // One 6-bit mode for each 4-sample row (left) and column (top) of the CTU.
  logic [5:0] left_mode [16];
  logic [5:0] top_mode [16];

  // PIPELINE
  // Stage A reads the neighbours of a PU and builds its candidate list, stage
  // B ranks the candidates, stage C gives the mode and writes it back. A PU
  // enters stage A once the modes it reads are written: PU 1 and 2 read PU 0,
  // PU 3 reads PU 1 and 2.
  logic [2:0] pu_count;
  logic [2:0] issued;          // PUs that have entered stage A
  logic       a_valid;
  logic [1:0] a_pu;
  logic       b_valid;
  logic [1:0] b_pu;
  logic       enter_a;
  logic       a_to_b;
  logic       fire_c;
  logic       deps_ok;

  assign pu_count = nxn ? 3'd4 : 3'd1;

  always_comb begin
    case (issued[1:0])
      2'd0: deps_ok = 1'b1;
      2'd1, 2'd2: deps_ok = derived[0];
      default: deps_ok = derived[1] && derived[2];
    endcase
  end

  assign fire_c = b_valid && have_fields;
  assign a_to_b = a_valid && (!b_valid || fire_c);
  assign enter_a = issued < pu_count && deps_ok && (!a_valid || a_to_b);

  // PU POSITIONS
  function automatic logic [5:0] pu_offset(input logic [5:0] base, input logic half, input logic [2:0] size);
    return base | (half ? 6'(6'd1 << (size - 3'd1)) : 6'd0);
  endfunction

  logic [5:0] a_x;             // the PU that enters stage A next
  logic [5:0] a_y;
  logic [5:2] c_x;
  logic [5:2] c_y;
  logic [2:0] pu_log2;
  logic [1:0] next_pu;

  assign pu_log2 = nxn ? log2_size - 3'd1 : log2_size;
  assign next_pu = issued[1:0] + 2'd1;

  always_ff @(posedge clk) begin
    if (cu_start) begin
      a_x <= cu_x;
      a_y <= cu_y;
    end else if (enter_a) begin
      a_x <= pu_offset(x0, next_pu[0] && nxn, log2_size);
      a_y <= pu_offset(y0, next_pu[1] && nxn, log2_size);
    end
  end

  assign c_x = 4'(pu_offset(x0, b_pu[0], log2_size) >> 2);
  assign c_y = 4'(pu_offset(y0, b_pu[1], log2_size) >> 2);

  // STAGE A: CANDIDATES AND LIST (ITU-T H.265, clause 8.4.2)
  // The above neighbour outside the CTU counts as DC.
  logic [5:0] cand_a;
  logic [5:0] cand_b;
  logic [5:0] list_new [3];

  always_comb begin
    cand_a = a_x == 6'd0 && !left_open ? DC : left_mode[a_y[5:2]];
    cand_b = a_y == 6'd0 ? DC : top_mode[a_x[5:2]];
    if (cand_a == cand_b) begin
      if (cand_a < 6'd2) begin
        list_new[0] = PLANAR;
        list_new[1] = DC;
        list_new[2] = VERTICAL;
      end else begin
        list_new[0] = cand_a;
        list_new[1] = 6'd2 + ((cand_a + 6'd29) & 6'd31);
        list_new[2] = 6'd2 + ((cand_a - 6'd1) & 6'd31);
      end
    end else begin
      list_new[0] = cand_a;
      list_new[1] = cand_b;
      if (cand_a != PLANAR && cand_b != PLANAR) begin
        list_new[2] = PLANAR;
      end else if (cand_a != DC && cand_b != DC) begin
        list_new[2] = DC;
      end else begin
        list_new[2] = VERTICAL;
      end
    end
  end

  logic [5:0] list_a [3];

  always_ff @(posedge clk) begin
    if (enter_a) begin
      list_a <= list_new;
      a_pu <= issued[1:0];
    end
  end

  // STAGE B: RANKS
  // rem_intra_luma_pred_mode skips the candidates in ascending order, so the
  // mode is rem plus the count of candidates c with rem >= c - rank(c).
  logic [5:0] limit_new [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [1:0] rank;
      rank = '0;
      for (int j = 0; j < 3; j++) begin
        if (j != i && list_a[j] < list_a[i]) begin
          rank = rank + 2'd1;
        end
      end
      limit_new[i] = list_a[i] - 6'(rank);
    end
  end

  logic [5:0] list_b [3];
  logic [5:0] limit [3];

  always_ff @(posedge clk) begin
    if (a_to_b) begin
      list_b <= list_a;
      limit <= limit_new;
      b_pu <= a_pu;
    end
  end

  // STAGE C: MODE OF THE PU
  logic [3:0] prev_field;
  logic [1:0] pu_mpm;
  logic [4:0] pu_rem;
  logic       pu_prev;
  logic [5:0] mode_new;

  assign pu_prev = prev_field[b_pu];
  assign pu_mpm = mpm_idx[2 * b_pu +: 2];
  assign pu_rem = rem_mode[5 * b_pu +: 5];

  always_comb begin
    logic [1:0] above;
    above = 2'({1'b0, pu_rem} >= limit[0]) + 2'({1'b0, pu_rem} >= limit[1]) + 2'({1'b0, pu_rem} >= limit[2]);
    if (pu_prev) begin
      mode_new = list_b[pu_mpm];
    end else begin
      mode_new = {1'b0, pu_rem} + 6'(above);
    end
  end

  // FIELDS OF THE RUN
  always_ff @(posedge clk) begin
    if (fields_valid) begin
      prev_field <= prev_flags;
      mpm_idx <= run_mpm;
      rem_mode <= run_rem;
    end
  end

  // SEQUENCE
  // An error can cut a CU before its fields arrive, so an abort empties the
  // pipeline as a reset does. Otherwise busy would hold the next CTU start.
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      have_fields <= 1'b0;
      issued <= 3'd4;
      derived <= '0;
    end else if (cu_start) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      have_fields <= 1'b0;
      issued <= '0;
      derived <= '0;
    end else begin
      if (fields_valid) begin
        have_fields <= 1'b1;
      end
      if (enter_a) begin
        a_valid <= 1'b1;
        issued <= issued + 3'd1;
      end else if (a_to_b) begin
        a_valid <= 1'b0;
      end
      if (a_to_b) begin
        b_valid <= 1'b1;
      end else if (fire_c) begin
        b_valid <= 1'b0;
      end
      if (fire_c) begin
        derived[b_pu] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cu_start) begin
      x0 <= cu_x;
      y0 <= cu_y;
      log2_size <= cu_log2;
      nxn <= cu_nxn;
      left_open <= avail_left;
    end
  end

  always_ff @(posedge clk) begin
    if (fire_c) begin
      mode[b_pu] <= mode_new;
    end
  end

  // LINE BUFFER WRITES
  // The rows and columns of a DC fill and of a derived PU are worked out
  // apart, so that the late fill flags only select them.
  function automatic logic [15:0] span(input logic [5:2] first, input logic [2:0] size);
    logic [4:0]  units;
    logic [15:0] mask;
    units = 5'd1 << (size - 3'd2);
    for (int i = 0; i < 16; i++) begin
      mask[i] = 5'(i) >= {1'b0, first} && 5'(i) < {1'b0, first} + units;
    end
    return mask;
  endfunction

  logic [15:0] top_write;
  logic [15:0] left_write;
  logic [5:0]  fill_mode;
  logic        fill;

  assign fill = fire_c || dc_fill;
  assign top_write = ({16{dc_fill}} & span(cu_x[5:2], cu_log2)) | ({16{fire_c}} & span(c_x, pu_log2));
  assign left_write = ({16{dc_fill}} & span(cu_y[5:2], cu_log2)) | ({16{fire_c}} & span(c_y, pu_log2));
  assign fill_mode = dc_fill ? DC : mode_new;

  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (fill),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (top_write[i]) begin
        top_mode[i] <= fill_mode;
      end
      if (left_write[i]) begin
        left_mode[i] <= fill_mode;
      end
    end
  end

  // CHROMA MODE
  // In 4:2:0 the chroma mode follows the luma mode of PU 0.
  logic [5:0] chroma_new;

  logic [2:0] chroma_syntax_q;

  always_ff @(posedge clk) begin
    if (chroma_valid) begin
      chroma_syntax_q <= chroma_syntax;
    end
  end

  always_comb begin
    case (chroma_syntax_q)
      3'd0: chroma_new = PLANAR;
      3'd1: chroma_new = VERTICAL;
      3'd2: chroma_new = HORIZONTAL;
      3'd3: chroma_new = DC;
      default: chroma_new = mode[0];
    endcase
    if (chroma_syntax_q != 3'd4 && chroma_new == mode[0]) begin
      chroma_new = DIAGONAL;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chroma_known <= 1'b0;
      chroma_done <= 1'b0;
    end else if (cu_start) begin
      chroma_known <= 1'b0;
      chroma_done <= 1'b0;
    end else begin
      if (chroma_valid) begin
        chroma_known <= 1'b1;
      end
      if (chroma_known && derived[0] && !chroma_done) begin
        chroma_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_known && derived[0] && !chroma_done) begin
      chroma_mode <= chroma_new;
    end
  end

  // SCAN ORDERS (ITU-T H.265, clause 7.4.9.11)
  function automatic logic [1:0] scan_of(input logic [5:0] value);
    if (value >= 6'd6 && value <= 6'd14) begin
      return 2'd2;
    end
    if (value >= 6'd22 && value <= 6'd30) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  logic [1:0] luma_pu;

  assign luma_pu = nxn ? quadrant : 2'd0;
  assign scan_luma = scan_of(mode[luma_pu]);
  assign scan_chroma = scan_of(chroma_mode);
  assign luma_ready = derived[luma_pu];
  assign chroma_ready = chroma_done;
  assign busy = a_valid || b_valid || issued < pu_count;

endmodule
