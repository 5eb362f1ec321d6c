// Level arithmetic of a sub-block: baseLevel plus remaining, signs, sign hiding, raster order.
module res_levels (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  // sealed record of the bin loop
  input  logic         rec_full,
  input  logic         rec_first,
  input  logic         rec_header,
  input  logic [1:0]   rec_scan_idx,
  input  logic [15:0]  rec_sig,        // sig_coeff_flag by scan position, inferred ones included
  input  logic [7:0]   rec_greater1,   // coeff_abs_level_greater1_flag by rank
  input  logic         rec_greater2,
  input  logic         rec_sign_hidden,
  input  logic [15:0]  rec_signs,      // coeff_sign_flag by rank
  input  logic [15:0]  rem_mask,
  input  logic [15:0]  rem_long,
  input  logic [3:0]   rem_count [16],
  input  logic [2:0]   rem_rice [16],
  input  logic [13:0]  rem_suffix [16],
  input  logic         header_pending,
  input  logic         header_first,
  input  logic         header_behind,
  input  logic         zero_pending,
  output logic         take_record,
  output logic         take_header,
  output logic         take_zero,
  output logic         stage_busy,
  output logic         pipe_empty,
  // coefficient FIFO
  output logic         wr_valid,
  output logic         wr_data_valid,
  output logic         wr_first,
  output logic         wr_header,
  output logic [255:0] wr_data,
  input  logic         wr_done
);

  // 4x4 scan position to raster index (y * 4 + x), ITU-T H.265, clause 6.5.3 to 6.5.5
  localparam logic [3:0] SCAN_DIAGONAL [16] = '{4'd0, 4'd4, 4'd1, 4'd8, 4'd5, 4'd2, 4'd12, 4'd9,
                                                4'd6, 4'd3, 4'd13, 4'd10, 4'd7, 4'd14, 4'd11, 4'd15};
  localparam logic [3:0] SCAN_VERTICAL [16] = '{4'd0, 4'd4, 4'd8, 4'd12, 4'd1, 4'd5, 4'd9, 4'd13,
                                                4'd2, 4'd6, 4'd10, 4'd14, 4'd3, 4'd7, 4'd11, 4'd15};

  // STAGE A: BASE LEVELS AND REMAINING VALUES
  logic        a_valid;
  logic        a_data_valid;
  logic        a_first;
  logic        a_header;
  logic [1:0]  a_scan_idx;
  logic [1:0]  a_base [16];
  logic [14:0] a_remaining [16];
  logic [15:0] a_sign;
  logic [15:0] a_hide;

  logic        a_take;
  logic        a_load;
  logic        w_valid;
  logic        w_load;

  assign a_take = !a_valid || w_load;
  assign take_header = a_take && header_pending && !(rec_full && header_behind);
  assign take_record = a_take && rec_full && !take_header;
  assign take_zero = a_take && !rec_full && !header_pending && zero_pending;
  assign a_load = take_record || take_header || take_zero;
  assign stage_busy = a_valid;

  logic [1:0]  base [16];
  logic [14:0] remaining [16];
  logic [15:0] sign;
  logic [15:0] hide;
  logic [15:0] greater1;
  logic [15:0] first_greater1;

  // Flags and signs by position, from each position's rank among the
  // significant ones, counted for every position at once.
  always_comb begin
    logic [4:0] rank;
    for (int n = 0; n < 16; n++) begin
      rank = 5'($countones(rec_sig & ~((16'd2 << n) - 16'd1)));
      greater1[n] = rec_sig[n] && rank < 5'd8 && rec_greater1[rank[2:0]];
      sign[n] = rec_sig[n] && rec_signs[rank[3:0]];
    end
    for (int n = 0; n < 16; n++) begin
      first_greater1[n] = greater1[n] && (greater1 & ~((16'd2 << n) - 16'd1)) == 16'd0;
      base[n] = !rec_sig[n] ? 2'd0 : 2'd1 + {1'b0, greater1[n]} + {1'b0, first_greater1[n] && rec_greater2};
    end
  end

  // The hidden sign belongs to firstSigScanPos, the lowest significant position.
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      hide[n] = rec_sign_hidden && rec_sig[n] && (rec_sig & ((16'd1 << n) - 16'd1)) == 16'd0;
    end
  end

  // A level reaches the pipeline only when it fits in 16 bits, so that a
  // remaining value fits in 15.
  for (genvar n = 0; n < 16; n++) begin : g_remaining
    logic [14:0] long_value;
    logic [14:0] short_value;

    assign long_value = (15'd1 << rem_count[n]) + (15'd2 << rem_rice[n]) + {1'b0, rem_suffix[n]};
    assign short_value = ({11'd0, rem_count[n]} << rem_rice[n]) | {1'b0, rem_suffix[n]};
    assign remaining[n] = !(rem_mask[n] && rec_sig[n]) ? 15'd0 : rem_long[n] ? long_value : short_value;
  end

  logic a_clk;

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (a_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_data_valid <= !take_header;
    a_first <= take_header ? header_first : take_record && rec_first;
    a_header <= take_header || (take_record && rec_header);
    a_scan_idx <= rec_scan_idx;
    a_sign <= sign & ~hide;
    a_hide <= hide;

    // A zero token ends a visible block whose sub-block 0 was cut short.
    for (int n = 0; n < 16; n++) begin
      a_base[n] <= take_zero ? 2'd0 : base[n];
      a_remaining[n] <= take_zero ? 15'd0 : remaining[n];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else if (a_take) begin
      a_valid <= a_load;
    end
  end

  // STAGE W: SIGNED LEVELS IN RASTER ORDER
  // The parity of the sum of absolute levels is the XOR of their LSBs.
  logic        parity;
  logic [15:0] value [16];

  always_comb begin
    parity = 1'b0;
    for (int n = 0; n < 16; n++) begin
      parity = parity ^ a_base[n][0] ^ a_remaining[n][0];
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_value
    logic [15:0] level;
    logic        negative;

    assign negative = a_hide[n] ? parity : a_sign[n];
    assign level = {14'd0, a_base[n]} + {1'b0, a_remaining[n]};
    assign value[n] = negative ? 16'd0 - level : level;
  end

  logic [255:0] raster;

  always_comb begin
    raster = 256'd0;
    for (int n = 0; n < 16; n++) begin
      case (a_scan_idx)
        2'd1: raster[16*n +: 16] = value[n];
        2'd2: raster[16*SCAN_VERTICAL[n] +: 16] = value[n];
        default: raster[16*SCAN_DIAGONAL[n] +: 16] = value[n];
      endcase
    end
  end

  assign w_load = a_valid && (!w_valid || wr_done);

  logic w_clk;

  clock_gate u_gate_w (
    .clk         (clk),
    .enable      (w_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    wr_data <= raster;
    wr_data_valid <= a_data_valid;
    wr_first <= a_first;
    wr_header <= a_header;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid <= 1'b0;
    end else begin
      if (w_load) begin
        w_valid <= 1'b1;
      end else if (wr_done) begin
        w_valid <= 1'b0;
      end
    end
  end

  assign wr_valid = w_valid;
  assign pipe_empty = !a_valid && !w_valid;

endmodule
