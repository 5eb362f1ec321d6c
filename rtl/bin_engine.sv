// Arithmetic decoding engine of the CABAC decoder, one context-coded bin a cycle.
module bin_engine
  import cabac_pkg::*;
#(
  parameter int BYPASS_LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,
  input  logic                    res_owner,
  input  logic [2:0]              seq_op,
  input  logic [2:0]              res_op,
  input  logic [4:0]              seq_raw_len,
  input  logic [4:0]              res_raw_len,
  input  logic [7:0]              seq_idx0,
  input  logic [7:0]              seq_idx1,
  input  logic [7:0]              res_idx0,
  input  logic [7:0]              res_idx1,
  input  logic [2:0]              seq_bypass_used,
  input  logic [2:0]              res_bypass_used,
  output logic                    done,
  output logic                    bin,
  output logic [BYPASS_LANES-1:0] bypass_bins,
  output logic [15:0]             raw_value,
  output logic [2:0]              bins_decoded,
  output logic [7:0]              rd_idx0,
  output logic [7:0]              rd_idx1,
  input  logic [6:0]              rd_state0,
  input  logic [6:0]              rd_state1,
  output logic                    wr_en,
  output logic [7:0]              wr_idx,
  output logic [6:0]              wr_state,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]             win_bits,    // bits 15:0 are never needed in one cycle
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    win_valid,
  input  logic [2:0]              win_phase,
  output logic [4:0]              win_consume
);

  // rangeTabLps[pStateIdx][qRangeIdx], ITU-T H.265, clause 9.3.4.3.2
  localparam logic [7:0] RANGE_TAB_LPS [64][4] = '{
    '{8'd128, 8'd176, 8'd208, 8'd240},
    '{8'd128, 8'd167, 8'd197, 8'd227},
    '{8'd128, 8'd158, 8'd187, 8'd216},
    '{8'd123, 8'd150, 8'd178, 8'd205},
    '{8'd116, 8'd142, 8'd169, 8'd195},
    '{8'd111, 8'd135, 8'd160, 8'd185},
    '{8'd105, 8'd128, 8'd152, 8'd175},
    '{8'd100, 8'd122, 8'd144, 8'd166},
    '{8'd95,  8'd116, 8'd137, 8'd158},
    '{8'd90,  8'd110, 8'd130, 8'd150},
    '{8'd85,  8'd104, 8'd123, 8'd142},
    '{8'd81,  8'd99,  8'd117, 8'd135},
    '{8'd77,  8'd94,  8'd111, 8'd128},
    '{8'd73,  8'd89,  8'd105, 8'd122},
    '{8'd69,  8'd85,  8'd100, 8'd116},
    '{8'd66,  8'd80,  8'd95,  8'd110},
    '{8'd62,  8'd76,  8'd90,  8'd104},
    '{8'd59,  8'd72,  8'd86,  8'd99},
    '{8'd56,  8'd69,  8'd81,  8'd94},
    '{8'd53,  8'd65,  8'd77,  8'd89},
    '{8'd51,  8'd62,  8'd73,  8'd85},
    '{8'd48,  8'd59,  8'd69,  8'd80},
    '{8'd46,  8'd56,  8'd66,  8'd76},
    '{8'd43,  8'd53,  8'd63,  8'd72},
    '{8'd41,  8'd50,  8'd59,  8'd69},
    '{8'd39,  8'd48,  8'd56,  8'd65},
    '{8'd37,  8'd45,  8'd54,  8'd62},
    '{8'd35,  8'd43,  8'd51,  8'd59},
    '{8'd33,  8'd41,  8'd48,  8'd56},
    '{8'd32,  8'd39,  8'd46,  8'd53},
    '{8'd30,  8'd37,  8'd43,  8'd50},
    '{8'd29,  8'd35,  8'd41,  8'd48},
    '{8'd27,  8'd33,  8'd39,  8'd45},
    '{8'd26,  8'd31,  8'd37,  8'd43},
    '{8'd24,  8'd30,  8'd35,  8'd41},
    '{8'd23,  8'd28,  8'd33,  8'd39},
    '{8'd22,  8'd27,  8'd32,  8'd37},
    '{8'd21,  8'd26,  8'd30,  8'd35},
    '{8'd20,  8'd24,  8'd29,  8'd33},
    '{8'd19,  8'd23,  8'd27,  8'd31},
    '{8'd18,  8'd22,  8'd26,  8'd30},
    '{8'd17,  8'd21,  8'd25,  8'd28},
    '{8'd16,  8'd20,  8'd23,  8'd27},
    '{8'd15,  8'd19,  8'd22,  8'd25},
    '{8'd14,  8'd18,  8'd21,  8'd24},
    '{8'd14,  8'd17,  8'd20,  8'd23},
    '{8'd13,  8'd16,  8'd19,  8'd22},
    '{8'd12,  8'd15,  8'd18,  8'd21},
    '{8'd12,  8'd14,  8'd17,  8'd20},
    '{8'd11,  8'd14,  8'd16,  8'd19},
    '{8'd11,  8'd13,  8'd15,  8'd18},
    '{8'd10,  8'd12,  8'd15,  8'd17},
    '{8'd10,  8'd12,  8'd14,  8'd16},
    '{8'd9,   8'd11,  8'd13,  8'd15},
    '{8'd9,   8'd11,  8'd12,  8'd14},
    '{8'd8,   8'd10,  8'd12,  8'd14},
    '{8'd8,   8'd9,   8'd11,  8'd13},
    '{8'd7,   8'd9,   8'd11,  8'd12},
    '{8'd7,   8'd9,   8'd10,  8'd12},
    '{8'd7,   8'd8,   8'd10,  8'd11},
    '{8'd6,   8'd8,   8'd9,   8'd11},
    '{8'd6,   8'd7,   8'd9,   8'd10},
    '{8'd6,   8'd7,   8'd8,   8'd9},
    '{8'd2,   8'd2,   8'd2,   8'd2}
  };

  // transIdxLps, ITU-T H.265, clause 9.3.4.3.2
  localparam logic [5:0] TRANS_IDX_LPS [64] = '{
    6'd0,  6'd0,  6'd1,  6'd2,  6'd2,  6'd4,  6'd4,  6'd5,
    6'd6,  6'd7,  6'd8,  6'd9,  6'd9,  6'd11, 6'd11, 6'd12,
    6'd13, 6'd13, 6'd15, 6'd15, 6'd16, 6'd16, 6'd18, 6'd18,
    6'd19, 6'd19, 6'd21, 6'd21, 6'd22, 6'd22, 6'd23, 6'd24,
    6'd24, 6'd25, 6'd26, 6'd26, 6'd27, 6'd27, 6'd28, 6'd29,
    6'd29, 6'd30, 6'd30, 6'd30, 6'd31, 6'd32, 6'd32, 6'd33,
    6'd33, 6'd33, 6'd34, 6'd34, 6'd35, 6'd35, 6'd35, 6'd36,
    6'd36, 6'd36, 6'd37, 6'd37, 6'd37, 6'd38, 6'd38, 6'd63
  };

  // ENGINE STATE
  logic [8:0] curr_range;   // ivlCurrRange
  logic [8:0] offset;       // ivlOffset
  logic [6:0] cur_state;    // pStateIdx in 6:1, valMps in 0
  logic [7:0] cur_idx;

  logic [8:0] next_range;
  logic [8:0] next_offset;
  logic [6:0] next_state;
  logic [7:0] next_idx;

  // CONSUMER SELECT
  logic [2:0] op;
  logic [4:0] raw_len;
  logic [2:0] bypass_used;

  assign op = res_owner ? res_op : seq_op;
  assign raw_len = res_owner ? res_raw_len : seq_raw_len;
  assign bypass_used = res_owner ? res_bypass_used : seq_bypass_used;
  assign rd_idx0 = res_owner ? res_idx0 : seq_idx0;
  assign rd_idx1 = res_owner ? res_idx1 : seq_idx1;

  logic is_regular;
  logic is_bypass;
  logic is_terminate;
  logic advance;

  assign is_regular = op == OP_REGULAR;
  assign is_bypass = op == OP_BYPASS;
  assign is_terminate = op == OP_TERMINATE;
  assign done = win_valid || op == OP_NONE || op == OP_LOAD;
  assign advance = done && op != OP_NONE;

  // REGULAR BIN
  // The LPS decision is taken on offset - range + rLPS, so that only one
  // carry chain follows the table look-up.
  logic [5:0] p_state;
  logic       val_mps;
  logic [7:0] range_lps;
  logic [9:0] offset_minus_range;
  logic [9:0] offset_minus_mps;
  logic       lps;
  logic       mps_renorm;
  logic [8:0] range_mps;

  assign p_state = cur_state[6:1];
  assign val_mps = cur_state[0];
  assign range_lps = RANGE_TAB_LPS[p_state][curr_range[7:6]];
  assign offset_minus_range = {1'b0, offset} - {1'b0, curr_range};
  assign offset_minus_mps = offset_minus_range + {2'b00, range_lps};
  assign lps = !offset_minus_mps[9];
  assign mps_renorm = range_lps > curr_range[7:0];
  assign range_mps = curr_range - {1'b0, range_lps};

  // LPS renormalization, one to seven bits from the leading zeros of rLPS
  logic [2:0] lps_shift;
  logic [8:0] lps_range;
  logic [8:0] lps_offset;

  always_comb begin
    lps_shift = 3'd7;
    for (int k = 1; k <= 7; k++) begin
      if (range_lps[k]) begin
        lps_shift = 3'(8 - k);
      end
    end
  end

  assign lps_range = {1'b0, range_lps} << lps_shift;
  assign lps_offset = 9'(({offset_minus_mps[8:0], win_bits[31:25]} << lps_shift) >> 7);

  // State update and write-back
  logic [6:0] mps_state;
  logic [6:0] lps_state;

  assign mps_state = {(p_state < 6'd62) ? p_state + 6'd1 : p_state, val_mps};
  assign lps_state = {TRANS_IDX_LPS[p_state], val_mps ^ (p_state == 6'd0)};

  assign wr_en = win_valid && is_regular;
  assign wr_idx = cur_idx;
  assign wr_state = lps ? lps_state : mps_state;

  // TERMINATE BIN
  logic       term_bin;
  logic       term_renorm;
  logic [8:0] range_term;

  assign range_term = curr_range - 9'd2;
  assign term_bin = &offset_minus_range[9:1];
  assign term_renorm = curr_range[8:1] == 8'h80;

  // BYPASS LANES
  logic [8:0] lane_offset [BYPASS_LANES+1];
  logic [8:0] bypass_offset;

  assign lane_offset[0] = offset;

  for (genvar k = 0; k < BYPASS_LANES; k++) begin : g_lane
    logic [9:0] difference;

    assign difference = {lane_offset[k], win_bits[31-k]} - {1'b0, curr_range};
    assign bypass_bins[k] = !difference[9];
    assign lane_offset[k+1] = bypass_bins[k] ? difference[8:0] : {lane_offset[k][7:0], win_bits[31-k]};
  end

  always_comb begin
    bypass_offset = lane_offset[1];
    for (int k = 2; k <= BYPASS_LANES; k++) begin
      if (bypass_used == 3'(k)) begin
        bypass_offset = lane_offset[k];
      end
    end
  end

  // RAW READ
  logic [3:0] raw_shift;

  assign raw_shift = 4'(5'd16 - raw_len);
  assign raw_value = win_bits[31:16] >> raw_shift;

  // RESULTS
  assign bin = is_terminate ? term_bin : val_mps ^ lps;

  always_comb begin
    win_consume = 5'd0;
    bins_decoded = 3'd0;
    if (win_valid) begin
      case (op)
        OP_REGULAR: begin
          win_consume = lps ? {2'b00, lps_shift} : {4'd0, mps_renorm};
          bins_decoded = 3'd1;
        end
        OP_BYPASS: begin
          win_consume = {2'b00, bypass_used};
          bins_decoded = bypass_used;
        end
        OP_TERMINATE: begin
          win_consume = {4'd0, !term_bin && term_renorm};
          bins_decoded = 3'd1;
        end
        OP_INIT: win_consume = 5'd9;
        OP_RAW: win_consume = raw_len;
        OP_ALIGN: win_consume = {2'b00, 3'd0 - win_phase};
        default: ;
      endcase
    end
  end

  // NEXT RANGE AND OFFSET
  always_comb begin
    next_range = curr_range;
    next_offset = offset;
    case (op)
      OP_REGULAR: begin
        if (lps) begin
          next_range = lps_range;
          next_offset = lps_offset;
        end else if (mps_renorm) begin
          next_range = {range_mps[7:0], 1'b0};
          next_offset = {offset[7:0], win_bits[31]};
        end else begin
          next_range = range_mps;
        end
      end
      OP_BYPASS: next_offset = bypass_offset;
      OP_TERMINATE: begin
        if (term_renorm && !term_bin) begin
          next_range = {range_term[7:0], 1'b0};
          next_offset = {offset[7:0], win_bits[31]};
        end else begin
          next_range = range_term;
        end
      end
      OP_INIT: begin
        next_range = 9'd510;
        next_offset = win_bits[31:23];
      end
      default: ;
    endcase
  end

  // NEXT CONTEXT
  // Both outcomes of the regular bin are prepared from the candidates before
  // the LPS decision, which then drives a single 2:1 select. A candidate equal
  // to cur_idx takes the updated state, because the store still holds the old one.
  logic       forward0;
  logic       forward1;
  logic [6:0] state_after_mps;
  logic [6:0] state_after_lps;
  logic [7:0] idx_after_mps;
  logic [7:0] idx_after_lps;

  assign forward0 = rd_idx0 == cur_idx;
  assign forward1 = rd_idx1 == cur_idx;

  always_comb begin
    if (val_mps) begin
      state_after_mps = forward1 ? mps_state : rd_state1;
      state_after_lps = forward0 ? lps_state : rd_state0;
      idx_after_mps = rd_idx1;
      idx_after_lps = rd_idx0;
    end else begin
      state_after_mps = forward0 ? mps_state : rd_state0;
      state_after_lps = forward1 ? lps_state : rd_state1;
      idx_after_mps = rd_idx0;
      idx_after_lps = rd_idx1;
    end
  end

  always_comb begin
    if (is_regular) begin
      next_state = lps ? state_after_lps : state_after_mps;
      next_idx = lps ? idx_after_lps : idx_after_mps;
    end else if (is_terminate && term_bin) begin
      next_state = rd_state1;
      next_idx = rd_idx1;
    end else begin
      next_state = rd_state0;
      next_idx = rd_idx0;
    end
  end

  // REGISTERS
  // Range, offset and the current context need no reset: INIT and LOAD
  // write them before any bin is decoded.
  logic engine_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    curr_range <= next_range;
    offset <= next_offset;
    cur_state <= next_state;
    cur_idx <= next_idx;
  end

  // CONSUMER CHECKS
  assert property (@(posedge clk) disable iff (reset) is_bypass && win_valid |-> bypass_used >= 3'd1 && 32'(bypass_used) <= BYPASS_LANES);
  assert property (@(posedge clk) disable iff (reset) op == OP_RAW && win_valid |-> raw_len >= 5'd1 && raw_len <= 5'd16);

endmodule
