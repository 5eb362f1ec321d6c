// Slice parameter word intake and checks of the syntax sequencer.
module seq_param
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        skip_mode,
  input  logic        picture_wait,
  input  logic        param_valid,
  input  logic [63:0] param_data,
  output logic        param_ready,
  input  logic        data_start,        // a data word came, so no parameter word follows
  output logic        complete,
  output logic        error,
  output logic        skipped,

  // SLICE
  output logic        first_slice,
  output logic        dependent,
  output logic [1:0]  slice_type,
  output logic [6:0]  slice_qp,
  output logic        cabac_init,
  output logic        sao_luma,
  output logic        sao_chroma,
  output logic [3:0]  num_ref_l0_minus1,
  output logic [3:0]  num_ref_l1_minus1,
  output logic        mvd_l1_zero,
  output logic [2:0]  max_merge_cand,

  // ADDRESS
  output logic [17:0] segment_ts,
  output logic [17:0] slice_ts,
  output logic [9:0]  segment_column,
  output logic [8:0]  segment_row,

  // SEQUENCE
  output logic [2:0]  log2_min_cb,
  output logic [2:0]  log2_min_tb,
  output logic [2:0]  log2_max_tb,
  output logic [2:0]  max_depth_inter,
  output logic [2:0]  max_depth_intra,
  output logic        amp_enabled,
  output logic        pcm_enabled,
  output logic [2:0]  log2_min_pcm,
  output logic [2:0]  log2_max_pcm,
  output logic [3:0]  pcm_depth_luma,
  output logic [3:0]  pcm_depth_chroma,
  output logic [3:0]  depth_luma,
  output logic [3:0]  depth_chroma,
  output logic        sdh_enabled,
  output logic        qp_delta_enabled,
  output logic [1:0]  qp_delta_depth,
  output logic        ts_enabled,
  output logic        tq_bypass_enabled,
  output logic        wpp_enabled,
  output logic        tiles_enabled,
  output logic        dependent_enabled,

  // TILES
  output logic [4:0]  tile_columns_minus1,
  output logic [4:0]  tile_rows_minus1,
  output logic [20*9-1:0] column_starts,
  output logic [22*9-1:0] row_starts
);

  localparam logic [2:0] EXPECT_SLICE    = 3'd0;
  localparam logic [2:0] EXPECT_ADDRESS  = 3'd1;
  localparam logic [2:0] EXPECT_SEQUENCE = 3'd2;
  localparam logic [2:0] EXPECT_COLUMNS  = 3'd3;
  localparam logic [2:0] EXPECT_ROWS     = 3'd4;

  logic [2:0]  expect_kind;
  logic [4:0]  next_index;
  logic [3:0]  kind;
  logic        take;
  logic        slice_ok;
  logic        slice_drop;
  logic        sequence_ok;
  logic        tile_ok;
  logic        tile_last;
  logic [4:0]  tile_count_minus1;
  logic [4:0]  tile_limit_minus1;
  logic [4:0]  word_index;
  logic [8:0]  field [5];
  logic [8:0]  previous_start;
  logic        load_slice;
  logic        load_address;
  logic        load_sequence;
  logic        load_columns;
  logic        load_rows;

  assign param_ready = enable && !reset;
  assign take = enable && param_valid;
  assign kind = param_data[63:60];
  assign word_index = param_data[54:50];
  assign tile_count_minus1 = param_data[59:55];

  // WORD CHECKS
  always_comb begin
    logic signed [6:0] qp;
    qp = param_data[55:49];
    slice_ok = param_data[57:56] != 2'd3
            && qp >= -7'sd12 && qp <= 7'sd51
            && param_data[36:34] >= 3'd1 && param_data[36:34] <= 3'd5
            && param_data[45:42] != 4'd15 && param_data[41:38] != 4'd15;
  end

  always_comb begin
    logic [2:0] min_cb;
    logic [2:0] min_tb;
    logic [2:0] max_tb;
    logic [3:0] bit_depth_y;
    logic [3:0] bit_depth_c;
    logic       pcm_ok;
    min_cb = param_data[59:57];
    min_tb = param_data[56:54];
    max_tb = param_data[53:51];
    bit_depth_y = param_data[28:25];
    bit_depth_c = param_data[24:21];
    pcm_ok = !param_data[43]
          || (param_data[36:33] != 4'd0 && param_data[36:33] <= bit_depth_y
              && param_data[32:29] != 4'd0 && param_data[32:29] <= bit_depth_c
              && param_data[42:40] >= 3'd3 && param_data[39:37] <= 3'd5
              && param_data[42:40] <= param_data[39:37]);
    sequence_ok = bit_depth_y >= 4'd8 && bit_depth_y <= 4'd10
               && bit_depth_c >= 4'd8 && bit_depth_c <= 4'd10
               && min_cb >= 3'd3 && min_cb <= 3'd6
               && min_tb >= 3'd2 && min_tb < min_cb
               && max_tb <= 3'd5 && max_tb >= min_tb
               && pcm_ok;
  end

  // SEGMENTS TO DROP
  // After an error, dependent segments are dropped up to the next independent
  // one, because the snapshot and above-row history they rely on were never
  // written. After a reset, segments are dropped up to a picture start, where
  // the picture size copy is taken.
  assign slice_drop = (skip_mode && param_data[58]) || (picture_wait && !param_data[59]);

  // Tile starts must rise from zero; a word covers tiles i to i+4.
  assign tile_limit_minus1 = expect_kind == EXPECT_COLUMNS ? 5'd19 : 5'd21;

  // The starts of one word form a prefix of its five fields, so each field
  // is compared with the one before it in parallel.
  always_comb begin
    logic [8:0] prior;
    tile_ok = word_index == next_index && tile_count_minus1 <= tile_limit_minus1;
    if (next_index != 5'd0 && tile_count_minus1 != (expect_kind == EXPECT_COLUMNS ? tile_columns_minus1 : tile_rows_minus1)) begin
      tile_ok = 1'b0;
    end
    for (int k = 0; k < 5; k++) begin
      field[k] = param_data[40 - 10 * k +: 9];
    end
    for (int k = 0; k < 5; k++) begin
      prior = k == 0 ? previous_start : field[k == 0 ? 0 : k - 1];
      if (5'(k) + word_index <= tile_count_minus1) begin
        if (param_data[49 - 10 * k] != 1'b0) begin
          tile_ok = 1'b0;
        end
        if (k == 0 && word_index == 5'd0) begin
          if (field[k] != 9'd0) begin
            tile_ok = 1'b0;
          end
        end else if (field[k] <= prior) begin
          tile_ok = 1'b0;
        end
      end
    end
    tile_last = word_index + 5'd5 > tile_count_minus1;
  end

  // INTAKE SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      expect_kind <= EXPECT_SLICE;
      next_index <= '0;
      complete <= 1'b0;
      error <= 1'b0;
      skipped <= 1'b0;
    end else begin
      complete <= 1'b0;
      error <= 1'b0;
      skipped <= 1'b0;
      if (enable && data_start && expect_kind != EXPECT_SLICE) begin
        expect_kind <= EXPECT_SLICE;
        error <= 1'b1;
      end
      if (take) begin
        case (expect_kind)
          EXPECT_SLICE: begin
            if (kind == PARAM_SLICE && slice_drop) begin
              skipped <= 1'b1;
            end else if (kind == PARAM_SLICE && slice_ok) begin
              expect_kind <= EXPECT_ADDRESS;
            end else if (kind == PARAM_SLICE || !(skip_mode || picture_wait)) begin
              error <= 1'b1;
            end else begin
              skipped <= 1'b1;
            end
          end
          EXPECT_ADDRESS: begin
            expect_kind <= kind == PARAM_ADDRESS ? EXPECT_SEQUENCE : EXPECT_SLICE;
            error <= kind != PARAM_ADDRESS;
          end
          EXPECT_SEQUENCE: begin
            next_index <= '0;
            if (kind != PARAM_SEQUENCE || !sequence_ok) begin
              expect_kind <= EXPECT_SLICE;
              error <= 1'b1;
            end else if (param_data[13]) begin
              expect_kind <= EXPECT_COLUMNS;
            end else begin
              expect_kind <= EXPECT_SLICE;
              complete <= 1'b1;
            end
          end
          EXPECT_COLUMNS: begin
            if (kind != PARAM_TILE_COLUMNS || !tile_ok) begin
              expect_kind <= EXPECT_SLICE;
              error <= 1'b1;
            end else if (tile_last) begin
              expect_kind <= EXPECT_ROWS;
              next_index <= '0;
            end else begin
              next_index <= next_index + 5'd5;
            end
          end
          default: begin
            if (kind != PARAM_TILE_ROWS || !tile_ok) begin
              expect_kind <= EXPECT_SLICE;
              error <= 1'b1;
            end else if (tile_last) begin
              expect_kind <= EXPECT_SLICE;
              complete <= 1'b1;
            end else begin
              next_index <= next_index + 5'd5;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && (expect_kind == EXPECT_COLUMNS || expect_kind == EXPECT_ROWS)) begin
      previous_start <= field[4];
    end
  end

  assign load_slice = take && expect_kind == EXPECT_SLICE && kind == PARAM_SLICE && !slice_drop;
  assign load_address = take && expect_kind == EXPECT_ADDRESS;
  assign load_sequence = take && expect_kind == EXPECT_SEQUENCE;
  assign load_columns = take && expect_kind == EXPECT_COLUMNS;
  assign load_rows = take && expect_kind == EXPECT_ROWS;

  // SLICE WORD
  logic slice_clk;

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (load_slice),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      first_slice <= 1'b0;
      dependent <= 1'b0;
      slice_type <= 2'd2;
      slice_qp <= '0;
      cabac_init <= 1'b0;
      sao_luma <= 1'b0;
      sao_chroma <= 1'b0;
      num_ref_l0_minus1 <= '0;
      num_ref_l1_minus1 <= '0;
      mvd_l1_zero <= 1'b0;
      max_merge_cand <= 3'd1;
    end else begin
      first_slice <= param_data[59];
      dependent <= param_data[58];
      slice_type <= param_data[57:56];
      slice_qp <= param_data[55:49];
      cabac_init <= param_data[48];
      sao_luma <= param_data[47];
      sao_chroma <= param_data[46];
      num_ref_l0_minus1 <= param_data[45:42];
      num_ref_l1_minus1 <= param_data[41:38];
      mvd_l1_zero <= param_data[37];
      max_merge_cand <= param_data[36:34];
    end
  end

  // ADDRESS WORD
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (load_address),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    segment_ts <= param_data[55:38];
    slice_ts <= param_data[37:20];
    segment_column <= param_data[19:10];
    segment_row <= param_data[8:0];
  end

  // SEQUENCE WORD
  logic sequence_clk;

  clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (load_sequence),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      tiles_enabled <= 1'b0;
      wpp_enabled <= 1'b0;
      dependent_enabled <= 1'b0;
    end else begin
      tiles_enabled <= param_data[13];
      wpp_enabled <= param_data[14];
      dependent_enabled <= param_data[12];
    end
  end

  always_ff @(posedge sequence_clk) begin
    log2_min_cb <= param_data[59:57];
    log2_min_tb <= param_data[56:54];
    log2_max_tb <= param_data[53:51];
    max_depth_inter <= param_data[50:48];
    max_depth_intra <= param_data[47:45];
    amp_enabled <= param_data[44];
    pcm_enabled <= param_data[43];
    log2_min_pcm <= param_data[42:40];
    log2_max_pcm <= param_data[39:37];
    pcm_depth_luma <= param_data[36:33];
    pcm_depth_chroma <= param_data[32:29];
    depth_luma <= param_data[28:25];
    depth_chroma <= param_data[24:21];
    sdh_enabled <= param_data[20];
    qp_delta_enabled <= param_data[19];
    qp_delta_depth <= param_data[18:17];
    ts_enabled <= param_data[16];
    tq_bypass_enabled <= param_data[15];
  end

  // TILE COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_columns_minus1 <= '0;
      tile_rows_minus1 <= '0;
    end else if (load_sequence) begin
      tile_columns_minus1 <= '0;
      tile_rows_minus1 <= '0;
    end else if (load_columns && next_index == 5'd0) begin
      tile_columns_minus1 <= tile_count_minus1;
    end else if (load_rows && next_index == 5'd0) begin
      tile_rows_minus1 <= tile_count_minus1;
    end
  end

  // TILE STARTS
  // Each word fills five starts, so each group of five has its own gate.
  for (genvar w = 0; w < 4; w++) begin : g_column_word
    logic word_clk;
    logic [44:0] starts;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_columns && next_index == 5'(5 * w)),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int k = 0; k < 5; k++) begin
        starts[9 * k +: 9] <= field[k];
      end
    end

    assign column_starts[45 * w +: 45] = starts;
  end

  for (genvar w = 0; w < 5; w++) begin : g_row_word
    localparam int COUNT = w == 4 ? 2 : 5;
    logic word_clk;
    logic [9 * COUNT - 1:0] starts;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_rows && next_index == 5'(5 * w)),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int k = 0; k < COUNT; k++) begin
        starts[9 * k +: 9] <= field[k];
      end
    end

    assign row_starts[45 * w +: 9 * COUNT] = starts;
  end

endmodule
