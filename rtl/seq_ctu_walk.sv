// CTU walk in tile scan with neighbour availability of the syntax sequencer.
module seq_ctu_walk (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  input  logic [13:0]   pic_width,
  input  logic [12:0]   pic_height,
  input  logic [2:0]    log2_ctb,
  input  logic          tiles_enabled,
  input  logic [4:0]    tile_columns_minus1,
  input  logic [4:0]    tile_rows_minus1,
  input  logic [20*9-1:0] column_starts,
  input  logic [22*9-1:0] row_starts,
  input  logic [8:0]    segment_column,
  input  logic [8:0]    segment_row,
  input  logic [17:0]   segment_ts,
  input  logic [17:0]   slice_ts,

  input  logic          start,
  input  logic          advance,
  output logic          ready,
  output logic          error,

  output logic [8:0]    column,
  output logic [8:0]    row,
  output logic [17:0]   address_ts,
  output logic [12:0]   ctb_x,
  output logic [12:0]   ctb_y,
  output logic [6:0]    rem_width,
  output logic [6:0]    rem_height,
  output logic          avail_left,
  output logic          avail_up,
  output logic          avail_upright,
  output logic          first_in_tile,
  output logic          row_start,
  output logic          second_in_row,
  output logic          last_in_row,
  output logic          last_in_tile,
  output logic          last_in_picture,
  output logic          word_last
);

  localparam logic [2:0] PHASE_READY  = 3'd0;
  localparam logic [2:0] PHASE_SIZE   = 3'd1;
  localparam logic [2:0] PHASE_CHECK  = 3'd2;
  localparam logic [2:0] PHASE_SEARCH = 3'd3;
  localparam logic [2:0] PHASE_BOUNDS = 3'd4;
  localparam logic [2:0] PHASE_OFFSET = 3'd5;
  localparam logic [2:0] PHASE_FLAGS  = 3'd6;
  localparam logic [2:0] PHASE_HALT   = 3'd7;

  logic [2:0]  phase;
  logic [9:0]  width_ctbs;
  logic [8:0]  height_ctbs;
  logic [17:0] slice_address;
  logic [4:0]  column_tile;
  logic [4:0]  row_tile;
  logic [4:0]  columns_minus1;
  logic [4:0]  rows_minus1;
  logic [9:0]  tile_column_first;
  logic [9:0]  tile_column_end;
  logic [8:0]  tile_row_first;
  logic [8:0]  tile_row_end;
  logic [17:0] above_ts;
  logic [9:0]  tile_width;
  logic [8:0]  column_start_next;
  logic [8:0]  column_start_here;
  logic [8:0]  row_start_next;
  logic [8:0]  row_start_here;
  logic [8:0]  column_start_last;
  logic [8:0]  row_start_last;
  logic        step_column;
  logic        step_row;

  assign columns_minus1 = tiles_enabled ? tile_columns_minus1 : 5'd0;
  assign rows_minus1 = tiles_enabled ? tile_rows_minus1 : 5'd0;
  assign ready = phase == PHASE_READY;

  // TILE START LOOKUP
  always_comb begin
    column_start_here = '0;
    column_start_next = '0;
    column_start_last = '0;
    row_start_here = '0;
    row_start_next = '0;
    row_start_last = '0;
    for (int k = 0; k < 20; k++) begin
      if (5'(k) == column_tile) begin
        column_start_here = column_starts[9 * k +: 9];
      end
      if (5'(k) == column_tile + 5'd1) begin
        column_start_next = column_starts[9 * k +: 9];
      end
      if (5'(k) == columns_minus1) begin
        column_start_last = column_starts[9 * k +: 9];
      end
    end
    for (int k = 0; k < 22; k++) begin
      if (5'(k) == row_tile) begin
        row_start_here = row_starts[9 * k +: 9];
      end
      if (5'(k) == row_tile + 5'd1) begin
        row_start_next = row_starts[9 * k +: 9];
      end
      if (5'(k) == rows_minus1) begin
        row_start_last = row_starts[9 * k +: 9];
      end
    end
    if (!tiles_enabled) begin
      column_start_here = '0;
      row_start_here = '0;
      column_start_last = '0;
      row_start_last = '0;
    end
  end

  assign step_column = column_tile < columns_minus1 && column_start_next <= column;
  assign step_row = row_tile < rows_minus1 && row_start_next <= row;

  // WALK
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_HALT;
      error <= 1'b0;
    end else begin
      error <= 1'b0;
      case (phase)
        PHASE_SIZE: begin
          phase <= PHASE_CHECK;
        end
        PHASE_CHECK: begin
          if (log2_ctb < 3'd4 || log2_ctb > 3'd6
              || pic_width == 14'd0 || pic_width > 14'd8192
              || pic_height == 13'd0 || pic_height > 13'd4352
              || {1'b0, column} >= width_ctbs || row >= height_ctbs
              || {1'b0, column_start_last} >= width_ctbs || row_start_last >= height_ctbs) begin
            error <= 1'b1;
            phase <= PHASE_HALT;
          end else begin
            phase <= PHASE_SEARCH;
          end
        end
        PHASE_SEARCH: begin
          if (!step_column && !step_row) begin
            phase <= PHASE_BOUNDS;
          end
        end
        PHASE_BOUNDS: begin
          phase <= PHASE_OFFSET;
        end
        PHASE_OFFSET: begin
          phase <= PHASE_FLAGS;
        end
        PHASE_FLAGS: begin
          phase <= PHASE_READY;
        end
        PHASE_READY: begin
          if (advance) begin
            phase <= last_in_row ? PHASE_BOUNDS : PHASE_OFFSET;
          end
        end
        default: begin
        end
      endcase
      if (start) begin
        phase <= PHASE_SIZE;
      end
    end
  end

  // POSITION
  logic position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (start || (phase == PHASE_READY && advance) || phase == PHASE_SEARCH),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (start) begin
      column <= segment_column;
      row <= segment_row;
      address_ts <= segment_ts;
      slice_address <= slice_ts;
      column_tile <= '0;
      row_tile <= '0;
    end else if (phase == PHASE_SEARCH) begin
      column_tile <= step_column ? column_tile + 5'd1 : column_tile;
      row_tile <= step_row ? row_tile + 5'd1 : row_tile;
    end else begin
      address_ts <= address_ts + 18'd1;
      if (!last_in_row) begin
        column <= column + 9'd1;
      end else if (!last_in_tile) begin
        column <= tile_column_first[8:0];
        row <= row + 9'd1;
      end else if (column_tile != columns_minus1) begin
        column_tile <= column_tile + 5'd1;
        column <= column_start_next;
        row <= tile_row_first;
      end else begin
        column_tile <= '0;
        row_tile <= row_tile + 5'd1;
        column <= '0;
        row <= row_start_next;
      end
    end
  end

  // PICTURE SIZE IN CTBS
  // Rounded up per CTB size in parallel, because an adder ahead of a
  // variable shift is too deep from the ring node's registers.
  logic [9:0] width_ctbs_next;
  logic [8:0] height_ctbs_next;

  always_comb begin
    case (log2_ctb)
      3'd4: begin
        width_ctbs_next = 10'(pic_width[13:4]) + 10'(|pic_width[3:0]);
        height_ctbs_next = 9'(pic_height[12:4]) + 9'(|pic_height[3:0]);
      end
      3'd5: begin
        width_ctbs_next = 10'(pic_width[13:5]) + 10'(|pic_width[4:0]);
        height_ctbs_next = 9'(pic_height[12:5]) + 9'(|pic_height[4:0]);
      end
      default: begin
        width_ctbs_next = 10'(pic_width[13:6]) + 10'(|pic_width[5:0]);
        height_ctbs_next = 9'(pic_height[12:6]) + 9'(|pic_height[5:0]);
      end
    endcase
  end

  logic size_clk;

  clock_gate u_size_gate (
    .clk         (clk),
    .enable      (phase == PHASE_SIZE),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge size_clk) begin
    width_ctbs <= width_ctbs_next;
    height_ctbs <= height_ctbs_next;
  end

  // TILE BOUNDS
  logic bounds_clk;

  clock_gate u_bounds_gate (
    .clk         (clk),
    .enable      (phase == PHASE_BOUNDS),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    tile_column_first <= {1'b0, column_start_here};
    tile_column_end <= column_tile == columns_minus1 ? width_ctbs : {1'b0, column_start_next};
    tile_row_first <= row_start_here;
    tile_row_end <= row_tile == rows_minus1 ? height_ctbs : row_start_next;
    tile_width <= (column_tile == columns_minus1 ? width_ctbs : {1'b0, column_start_next}) - {1'b0, column_start_here};
  end

  // CTU OFFSET
  logic [13:0] width_left;
  logic [12:0] height_left;

  assign width_left = pic_width - {1'b0, ctb_x};
  assign height_left = pic_height - ctb_y;

  logic offset_clk;

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (phase == PHASE_OFFSET),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    ctb_x <= 13'({4'd0, column} << log2_ctb);
    ctb_y <= 13'({4'd0, row} << log2_ctb);
    above_ts <= address_ts - 18'(tile_width);
  end

  // AVAILABILITY AND POSITION FLAGS
  // A neighbour CTU precedes the current one in tile scan, so it lies in the
  // slice exactly when its tile-scan address is not below the slice start.
  logic flags_clk;

  clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (phase == PHASE_FLAGS),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    avail_left <= {1'b0, column} > tile_column_first && address_ts > slice_address;
    avail_up <= row > tile_row_first && above_ts >= slice_address;
    avail_upright <= row > tile_row_first && {1'b0, column} + 10'd1 < tile_column_end
                  && above_ts + 18'd1 >= slice_address;
    first_in_tile <= {1'b0, column} == tile_column_first && row == tile_row_first;
    row_start <= {1'b0, column} == tile_column_first;
    second_in_row <= {1'b0, column} == tile_column_first + 10'd1;
    last_in_row <= {1'b0, column} + 10'd1 == tile_column_end;
    last_in_tile <= {1'b0, column} + 10'd1 == tile_column_end && row + 9'd1 == tile_row_end;
    last_in_picture <= {1'b0, column} + 10'd1 == tile_column_end && row + 9'd1 == tile_row_end
                    && column_tile == columns_minus1 && row_tile == rows_minus1;
    word_last <= {1'b0, column} + 10'd1 == tile_column_end
              || (13'({4'd0, column} + 13'd1) << log2_ctb) % 13'd64 == 13'd0;
    rem_width <= width_left >= 14'd64 ? 7'd64 : width_left[6:0];
    rem_height <= height_left >= 13'd64 ? 7'd64 : height_left[6:0];
  end

endmodule
