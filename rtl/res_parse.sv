// Bin loop of residual_coding(): operations, candidate contexts and sub-block walk.
module res_parse
  import cabac_pkg::*;
#(
  parameter int BYPASS_LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,
  // sequencer
  input  logic                    res_start,
  input  logic [12:0]             res_x0,
  input  logic [12:0]             res_y0,
  input  logic [2:0]              res_log2_size,
  input  logic [2:0]              res_cbf,
  input  logic                    res_chroma_parent,
  input  logic [1:0]              res_scan_idx_luma,
  input  logic [1:0]              res_scan_idx_chroma,
  input  logic                    res_tq_bypass,
  input  logic                    res_ts_enabled,
  input  logic                    res_sdh_enabled,
  input  logic [7:0]              seq_resume_idx,
  input  logic                    res_abort,
  input  logic                    level_error,
  output logic                    prefix_error,
  // engine
  output logic                    res_owner,
  output logic [2:0]              res_op,
  output logic [7:0]              res_idx0,
  output logic [7:0]              res_idx1,
  output logic [2:0]              res_bypass_used,
  input  logic                    done,
  input  logic                    bin,
  input  logic [BYPASS_LANES-1:0] bypass_bins,
  // record of the current sub-block
  output logic                    rec_full,
  output logic                    rec_first,
  output logic                    rec_header,
  output logic [1:0]              rec_scan_idx,
  output logic [15:0]             rec_sig,
  output logic [7:0]              rec_greater1,
  output logic                    rec_greater2,
  output logic                    rec_sign_hidden,
  output logic [15:0]             rem_mask,
  output logic [15:0]             rec_signs,
  output logic [15:0]             rem_long,
  output logic [15:0]             rem_over,
  output logic [3:0]              rem_count [16],
  output logic [2:0]              rem_rice [16],
  output logic [13:0]             rem_suffix [16],
  output logic                    header_pending,
  output logic                    header_first,
  output logic                    header_behind,   // the header token follows the sealed record
  output logic                    zero_pending,
  input  logic                    take_record,
  input  logic                    take_header,
  input  logic                    take_zero,
  input  logic                    stage_busy,
  // coefficient FIFO
  output logic                    header_load,
  output logic [98:0]             header_payload,
  input  logic                    header_busy,
  output logic                    claim,
  output logic [7:0]              claim_amount,
  output logic                    release_space,
  output logic [7:0]              release_amount,
  input  logic [7:0]              free_count,
  input  logic                    draining
);

  // TABLES
  // Raster index (y * 4 + x) of a 4x4 scan position and back, ITU-T H.265, clause 6.5.3 to 6.5.5
  localparam logic [3:0] SCAN4 [3][16] = '{
    '{4'd0, 4'd4, 4'd1, 4'd8, 4'd5, 4'd2, 4'd12, 4'd9, 4'd6, 4'd3, 4'd13, 4'd10, 4'd7, 4'd14, 4'd11, 4'd15},
    '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15},
    '{4'd0, 4'd4, 4'd8, 4'd12, 4'd1, 4'd5, 4'd9, 4'd13, 4'd2, 4'd6, 4'd10, 4'd14, 4'd3, 4'd7, 4'd11, 4'd15}};
  localparam logic [3:0] INVERSE4 [3][16] = '{
    '{4'd0, 4'd2, 4'd5, 4'd9, 4'd1, 4'd4, 4'd8, 4'd12, 4'd3, 4'd7, 4'd11, 4'd14, 4'd6, 4'd10, 4'd13, 4'd15},
    '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15},
    '{4'd0, 4'd4, 4'd8, 4'd12, 4'd1, 4'd5, 4'd9, 4'd13, 4'd2, 4'd6, 4'd10, 4'd14, 4'd3, 4'd7, 4'd11, 4'd15}};

  // Sub-block {yS, xS} by scan index for 16x16 and 32x32 blocks, and back
  localparam logic [5:0] DIAGONAL4 [16] = '{6'd0, 6'd8, 6'd1, 6'd16, 6'd9, 6'd2, 6'd24, 6'd17,
                                            6'd10, 6'd3, 6'd25, 6'd18, 6'd11, 6'd26, 6'd19, 6'd27};
  localparam logic [5:0] DIAGONAL8 [64] = '{
    6'd0,  6'd8,  6'd1,  6'd16, 6'd9,  6'd2,  6'd24, 6'd17, 6'd10, 6'd3,  6'd32, 6'd25, 6'd18, 6'd11, 6'd4,  6'd40,
    6'd33, 6'd26, 6'd19, 6'd12, 6'd5,  6'd48, 6'd41, 6'd34, 6'd27, 6'd20, 6'd13, 6'd6,  6'd56, 6'd49, 6'd42, 6'd35,
    6'd28, 6'd21, 6'd14, 6'd7,  6'd57, 6'd50, 6'd43, 6'd36, 6'd29, 6'd22, 6'd15, 6'd58, 6'd51, 6'd44, 6'd37, 6'd30,
    6'd23, 6'd59, 6'd52, 6'd45, 6'd38, 6'd31, 6'd60, 6'd53, 6'd46, 6'd39, 6'd61, 6'd54, 6'd47, 6'd62, 6'd55, 6'd63};
  localparam logic [5:0] INVERSE8 [64] = '{
    6'd0,  6'd2,  6'd5,  6'd9,  6'd14, 6'd20, 6'd27, 6'd35, 6'd1,  6'd4,  6'd8,  6'd13, 6'd19, 6'd26, 6'd34, 6'd42,
    6'd3,  6'd7,  6'd12, 6'd18, 6'd25, 6'd33, 6'd41, 6'd48, 6'd6,  6'd11, 6'd17, 6'd24, 6'd32, 6'd40, 6'd47, 6'd53,
    6'd10, 6'd16, 6'd23, 6'd31, 6'd39, 6'd46, 6'd52, 6'd57, 6'd15, 6'd22, 6'd30, 6'd38, 6'd45, 6'd51, 6'd56, 6'd60,
    6'd21, 6'd29, 6'd37, 6'd44, 6'd50, 6'd55, 6'd59, 6'd62, 6'd28, 6'd36, 6'd43, 6'd49, 6'd54, 6'd58, 6'd61, 6'd63};

  // ctxIdxMap of 4x4 blocks by raster index, ITU-T H.265, clause 9.3.4.2.5
  localparam logic [3:0] CTX_IDX_MAP [16] = '{4'd0, 4'd1, 4'd4, 4'd5, 4'd2, 4'd3, 4'd4, 4'd5,
                                              4'd6, 4'd6, 4'd8, 4'd8, 4'd7, 4'd7, 4'd8, 4'd0};

  // PHASES
  typedef enum logic [3:0] {
    PH_IDLE,
    PH_TS,
    PH_LAST_X,
    PH_LAST_Y,
    PH_SUFFIX,
    PH_LOAD,
    PH_CSBF,
    PH_SIG,
    PH_GREATER1,
    PH_GREATER2,
    PH_RUN,
    PH_HALT
  } phase_t;

  // A candidate is a context index, or the sequencer's context when resume is set.
  typedef struct packed {
    logic       resume;
    logic [7:0] idx;
  } cand_t;

  typedef struct packed {
    phase_t     phase;
    logic [3:0] count;          // prefix bin index
    logic [3:0] x_prefix;
    logic [3:0] y_prefix;
    logic [2:0] suffix_left;
    logic [5:0] suffix_bits;
    cand_t      cand0;          // contexts of the next bin for this bin equal to 0 and 1
    cand_t      cand1;
    logic [5:0] cur_idx;        // sub-block scan index i
    logic [5:0] cur_pos;        // {yS, xS}
    logic [1:0] cur_prev;       // csbf of the right and lower sub-blocks
    logic [5:0] pos1;           // sub-blocks i - 1 and i - 2
    logic [5:0] pos2;
    logic [5:0] last_sb;
    logic [5:0] uncoded;
    logic [3:0] n;              // scan position of the sig_coeff_flag
    logic       infer_dc;
    logic       any_sig;
    logic [3:0] top_sig;        // lastSigScanPos
    logic [3:0] low_sig;        // firstSigScanPos
    logic [4:0] num_sig;
    logic [15:0] entry_sig;
    logic       fresh;          // the next record write starts a sub-block
    logic [2:0] g1_rank;
    logic [3:0] g1_total;
    logic [1:0] g1_ctx;         // greater1Ctx, 3 stands for 3 or more
    logic [3:0] g1_pos;
    logic [3:0] g1_count;
    logic [3:0] first_g1;
    logic       g1_seen;        // an earlier sub-block of the block had greater1 flags
    logic       g1_last_any;    // and one of its flags was 1
    logic       hidden;
    logic       claim_a;        // first bin after the last position: header and coded sub-blocks
    logic       claim_b;        // first bin of sub-block 0
    logic [7:0] need;
  } state_t;

  state_t s;
  state_t next [2];

  // TRANSFORM UNIT AND BLOCK
  logic [12:0] tu_x0;
  logic [12:0] tu_y0;
  logic [2:0]  tu_log2;
  logic [2:0]  tu_pending;      // blocks not started yet
  logic        tu_parent;
  logic [1:0]  tu_scan_luma;
  logic [1:0]  tu_scan_chroma;
  logic        tu_tq_bypass;
  logic        tu_ts_enabled;
  logic        tu_sdh_enabled;

  logic [1:0]  blk_cidx;
  logic [2:0]  blk_log2;
  logic [1:0]  blk_scan;
  logic [12:0] blk_x;
  logic [12:0] blk_y;
  logic        blk_ts;
  logic [63:0] coded_map;       // coded_sub_block_flag by {yS, xS}
  logic [63:0] coded_mask;      // coded_sub_block_flag by scan index
  logic        first_record;
  logic        visible;
  logic        owner;

  logic        chroma;
  logic [3:0]  cmax;
  logic        sdh_active;

  assign chroma = blk_cidx != 2'd0;
  assign cmax = {blk_log2, 1'b0} - 4'd1;
  assign sdh_active = tu_sdh_enabled && !tu_tq_bypass;

  // Next block of the transform unit, in the order luma, Cb, Cr
  logic [1:0]  nb_cidx;
  logic        nb_more;
  logic [2:0]  nb_log2;
  logic        nb_ts;

  assign nb_more = tu_pending != 3'd0;
  assign nb_cidx = tu_pending[0] ? 2'd0 : tu_pending[1] ? 2'd1 : 2'd2;
  assign nb_log2 = nb_cidx == 2'd0 ? tu_log2 : tu_parent ? 3'd2 : tu_log2 - 3'd1;
  assign nb_ts = tu_ts_enabled && !tu_tq_bypass && nb_log2 == 3'd2;

  // CONTEXT HELPERS
  function automatic logic [7:0] sig_ctx(input logic [3:0] n, input logic [1:0] prev, input logic sb_zero,
                                         input logic [2:0] log2_size, input logic [1:0] scan, input logic is_chroma);
    logic [3:0] raster;
    logic [1:0] xp;
    logic [1:0] yp;
    logic [1:0] pattern;
    logic [4:0] inc;
    raster = SCAN4[scan][n];
    xp = raster[1:0];
    yp = raster[3:2];
    case (prev)
      2'd0: pattern = ({1'b0, xp} + {1'b0, yp} == 3'd0) ? 2'd2 : ({1'b0, xp} + {1'b0, yp} < 3'd3) ? 2'd1 : 2'd0;
      2'd1: pattern = yp == 2'd0 ? 2'd2 : yp == 2'd1 ? 2'd1 : 2'd0;
      2'd2: pattern = xp == 2'd0 ? 2'd2 : xp == 2'd1 ? 2'd1 : 2'd0;
      default: pattern = 2'd2;
    endcase
    if (log2_size == 3'd2) begin
      inc = {1'b0, CTX_IDX_MAP[raster]};
    end else if (sb_zero && raster == 4'd0) begin
      inc = 5'd0;
    end else begin
      inc = {3'd0, pattern} + ((!is_chroma && !sb_zero) ? 5'd3 : 5'd0)
          + (log2_size == 3'd3 ? (scan == 2'd0 ? 5'd9 : 5'd15) : (is_chroma ? 5'd12 : 5'd21));
    end
    return 8'(CTX_SIG_COEFF) + {3'd0, inc} + (is_chroma ? 8'd27 : 8'd0);
  endfunction

  function automatic logic [7:0] greater1_base(input logic [1:0] set, input logic is_chroma);
    return 8'(CTX_GREATER1) + {4'd0, set, 2'b00} + (is_chroma ? 8'd16 : 8'd0);
  endfunction

  function automatic logic [7:0] greater2_ctx(input logic [1:0] set, input logic is_chroma);
    return 8'(CTX_GREATER2) + {6'd0, set} + (is_chroma ? 8'd4 : 8'd0);
  endfunction

  function automatic cand_t ctx(input logic [7:0] idx);
    return '{resume: 1'b0, idx: idx};
  endfunction

  // Contexts of the first bin after the last position (first) and of the
  // bin after it (second), for the last sub-block at its first processing.
  function automatic logic [15:0] after_last(input logic [3:0] raster, input logic sb_zero,
                                             input logic [2:0] log2_size, input logic [1:0] scan,
                                             input logic is_chroma);
    logic [3:0] n_last;
    logic [1:0] set;
    logic [7:0] first;
    logic [7:0] second;
    n_last = INVERSE4[scan][raster];
    set = (sb_zero || is_chroma) ? 2'd0 : 2'd2;
    if (n_last == 4'd0) begin
      first = greater1_base(set, is_chroma) + 8'd1;
      second = greater2_ctx(set, is_chroma);
    end else begin
      first = sig_ctx(n_last - 4'd1, 2'd0, sb_zero, log2_size, scan, is_chroma);
      second = n_last == 4'd1 ? greater1_base(set, is_chroma) + 8'd1
                              : sig_ctx(n_last - 4'd2, 2'd0, sb_zero, log2_size, scan, is_chroma);
    end
    return {first, second};
  endfunction

  // Raster index in sub-block 0 of a last position without suffix
  function automatic logic [3:0] near_raster(input logic [1:0] x, input logic [1:0] y, input logic [1:0] scan);
    return scan == 2'd2 ? {x, y} : {y, x};
  endfunction

  function automatic logic [5:0] sb_position(input logic [5:0] index, input logic [2:0] log2_size,
                                             input logic [1:0] scan);
    case (log2_size)
      3'd3: return scan == 2'd1 ? {2'b00, index[1], 2'b00, index[0]} : {2'b00, index[0], 2'b00, index[1]};
      3'd4: return DIAGONAL4[index[3:0]];
      3'd5: return DIAGONAL8[index];
      default: return 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] sb_index(input logic [5:0] position, input logic [2:0] log2_size,
                                          input logic [1:0] scan);
    case (log2_size)
      3'd3: return scan == 2'd1 ? {4'd0, position[3], position[0]} : {4'd0, position[0], position[3]};
      3'd4: return {2'b00, INVERSE4[0][{position[4:3], position[1:0]}]};
      3'd5: return INVERSE8[position];
      default: return 6'd0;
    endcase
  endfunction

  function automatic logic [7:0] last_x_ctx(input logic [3:0] k, input logic [2:0] log2_size, input logic is_chroma);
    return last_prefix_ctx(log2_size, is_chroma, k);
  endfunction

  function automatic logic [7:0] last_y_ctx(input logic [3:0] k, input logic [2:0] log2_size, input logic is_chroma);
    return last_prefix_ctx(log2_size, is_chroma, k) + 8'd18;
  endfunction

  // NEIGHBOUR SUB-BLOCKS
  // Sub-blocks i - 1 and i - 2 with the flags known so far. A flag of
  // sub-block i not yet decoded reads 0, which is the case these serve.
  logic [2:0]  sb_width;
  logic [1:0]  prev1;
  logic [7:0]  csbf1;
  logic [7:0]  sig15_1;
  logic [7:0]  sig14_1;
  logic [7:0]  first1;
  logic [7:0]  first2;
  logic        zero1;
  logic        zero2;

  assign sb_width = 3'((4'd1 << (blk_log2 - 3'd2)) - 4'd1);
  assign zero1 = s.cur_idx == 6'd1;
  assign zero2 = s.cur_idx == 6'd2;

  function automatic logic [1:0] neighbours(input logic [5:0] position, input logic [63:0] map, input logic [2:0] last);
    logic right;
    logic below;
    right = position[2:0] != last && map[position + 6'd1];
    below = position[5:3] != last && map[position + 6'd8];
    return {below, right};
  endfunction

  logic [1:0] prev2;

  assign prev1 = neighbours(s.pos1, coded_map, sb_width);
  assign prev2 = neighbours(s.pos2, coded_map, sb_width);
  assign csbf1 = 8'(CTX_CODED_SUB_BLOCK) + {7'd0, prev1 != 2'd0} + (chroma ? 8'd2 : 8'd0);
  assign sig15_1 = sig_ctx(4'd15, prev1, zero1, blk_log2, blk_scan, chroma);
  assign sig14_1 = sig_ctx(4'd14, prev1, zero1, blk_log2, blk_scan, chroma);
  assign first1 = zero1 ? sig15_1 : csbf1;
  assign first2 = zero2 ? sig_ctx(4'd15, prev2, 1'b1, blk_log2, blk_scan, chroma)
                        : 8'(CTX_CODED_SUB_BLOCK) + {7'd0, prev2 != 2'd0} + (chroma ? 8'd2 : 8'd0);

  // Sub-block i - 3, for the walk after a skipped sub-block
  logic [5:0] pos3;

  assign pos3 = sb_position(s.cur_idx - 6'd3, blk_log2, blk_scan);

  // First bins of the next block, and the context after this block
  cand_t end_cand;
  cand_t nb_cand0;
  cand_t nb_cand1;

  always_comb begin
    if (!nb_more) begin
      end_cand = '{resume: 1'b1, idx: 8'd0};
    end else begin
      end_cand = ctx(residual_first_ctx(nb_log2, nb_cidx != 2'd0, tu_ts_enabled, tu_tq_bypass));
    end
    if (nb_ts) begin
      nb_cand0 = ctx(last_x_ctx(4'd0, nb_log2, nb_cidx != 2'd0));
      nb_cand1 = nb_cand0;
    end else begin
      nb_cand0 = ctx(last_y_ctx(4'd0, nb_log2, nb_cidx != 2'd0));
      nb_cand1 = ctx(last_x_ctx(4'd1, nb_log2, nb_cidx != 2'd0));
    end
  end

  // Greater-1 contexts of the current sub-block
  logic [1:0] cur_set;
  logic [7:0] g1_base;
  logic [7:0] g2_ctx;
  cand_t      g1_first;

  assign cur_set = ((s.cur_idx == 6'd0 || chroma) ? 2'd0 : 2'd2) + {1'b0, s.g1_seen && s.g1_last_any};
  assign g1_base = greater1_base(cur_set, chroma);
  assign g2_ctx = greater2_ctx(cur_set, chroma);
  assign g1_first = ctx(g1_base + 8'd1);

  // LAST POSITION AFTER THE SUFFIX
  logic [2:0]  len_x;
  logic [2:0]  len_y;
  logic [4:0]  last_x;
  logic [4:0]  last_y;
  logic [4:0]  pos_x;
  logic [4:0]  pos_y;
  logic [5:0]  load_pos;
  logic [5:0]  load_idx;
  logic [3:0]  load_raster;
  logic        load_zero;
  logic [15:0] load_after;

  assign len_x = s.x_prefix > 4'd3 ? 3'(s.x_prefix[3:1] - 3'd1) : 3'd0;
  assign len_y = s.y_prefix > 4'd3 ? 3'(s.y_prefix[3:1] - 3'd1) : 3'd0;

  always_comb begin
    logic [5:0] suffix_x;
    logic [5:0] suffix_y;
    suffix_x = s.suffix_bits >> len_y;
    suffix_y = s.suffix_bits & ((6'd1 << len_y) - 6'd1);
    last_x = s.x_prefix > 4'd3 ? 5'(({3'd0, 2'b01, s.x_prefix[0]} << len_x) + suffix_x) : {1'b0, s.x_prefix};
    last_y = s.y_prefix > 4'd3 ? 5'(({3'd0, 2'b01, s.y_prefix[0]} << len_y) + suffix_y) : {1'b0, s.y_prefix};
  end

  assign pos_x = blk_scan == 2'd2 ? last_y : last_x;
  assign pos_y = blk_scan == 2'd2 ? last_x : last_y;
  assign load_pos = {pos_y[4:2], pos_x[4:2]};
  assign load_idx = sb_index(load_pos, blk_log2, blk_scan);
  assign load_raster = {pos_y[1:0], pos_x[1:0]};
  assign load_zero = load_pos == 6'd0;
  assign load_after = after_last(load_raster, load_zero, blk_log2, blk_scan, chroma);

  // Lookahead for last positions without suffix
  logic [15:0] near_x0;    // after_last for (x, 0) at the end of the x prefix, bin 0 and 1
  logic [15:0] near_x1;
  logic [15:0] near_y0;    // for (x, k) and (x, k + 1) in the y prefix
  logic [15:0] near_y1;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] near_y2_pair;    // only the first context is needed two bins ahead
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]  near_y2;

  assign near_x0 = after_last(near_raster(s.count[1:0], 2'd0, blk_scan), 1'b1, blk_log2, blk_scan, chroma);
  assign near_x1 = after_last(near_raster(s.count[1:0] + 2'd1, 2'd0, blk_scan), 1'b1, blk_log2, blk_scan, chroma);
  assign near_y0 = after_last(near_raster(s.x_prefix[1:0], s.count[1:0], blk_scan), 1'b1, blk_log2, blk_scan, chroma);
  assign near_y1 = after_last(near_raster(s.x_prefix[1:0], s.count[1:0] + 2'd1, blk_scan), 1'b1, blk_log2, blk_scan, chroma);
  assign near_y2_pair = after_last(near_raster(s.x_prefix[1:0], s.count[1:0] + 2'd2, blk_scan), 1'b1, blk_log2, blk_scan, chroma);

  assign near_y2 = near_y2_pair[15:8];

  // SIGNIFICANCE LOOKAHEAD
  logic [7:0] sig_next2;    // sig_ctx of n - 2
  logic [7:0] sig_cur14;

  assign sig_next2 = sig_ctx(s.n - 4'd2, s.cur_prev, s.cur_idx == 6'd0, blk_log2, blk_scan, chroma);
  assign sig_cur14 = sig_ctx(4'd14, s.cur_prev, s.cur_idx == 6'd0, blk_log2, blk_scan, chroma);

  // Next significant position below the current greater-1 position
  logic [15:0] sig_base;
  logic [15:0] below_g1;

  assign sig_base = s.fresh ? s.entry_sig : rec_sig;

  logic [3:0]  next_g1_pos;

  assign below_g1 = sig_base & ((16'd1 << s.g1_pos) - 16'd1);

  always_comb begin
    next_g1_pos = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (below_g1[k]) begin
        next_g1_pos = 4'(k);
      end
    end
  end

  // BYPASS RUN
  logic       run_start;
  logic       run_step;
  logic [2:0] run_used;
  logic       run_end;
  logic       run_prefix_error;
  logic [4:0] start_signs;
  logic [4:0] start_values;
  logic       start_base3;
  logic [4:0] start_base2_end;

  res_run #(
    .BYPASS_LANES (BYPASS_LANES)
  ) u_run (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .start           (run_start),
    .start_signs     (start_signs),
    .start_values    (start_values),
    .start_base3     (start_base3),
    .start_base2_end (start_base2_end),
    .rem_mask        (rem_mask),
    .step            (run_step),
    .lane_bins       (bypass_bins),
    .used            (run_used),
    .run_end         (run_end),
    .prefix_error    (run_prefix_error),
    .signs           (rec_signs),
    .rem_long        (rem_long),
    .rem_over        (rem_over),
    .rem_count       (rem_count),
    .rem_rice        (rem_rice),
    .rem_suffix      (rem_suffix)
  );

  // OPERATION
  logic [2:0] op;
  logic       stall;
  logic       record_phase;
  logic       issue;
  logic       advance;
  logic       ok_claim_a;
  logic       ok_claim_b;
  logic [2:0] suffix_used;
  logic       prefix_fault;

  always_comb begin
    case (s.phase)
      PH_TS, PH_LAST_X, PH_LAST_Y, PH_CSBF, PH_SIG, PH_GREATER1, PH_GREATER2: op = OP_REGULAR;
      PH_SUFFIX, PH_RUN: op = OP_BYPASS;
      PH_LOAD: op = OP_LOAD;
      default: op = OP_NONE;
    endcase
  end

  // A sealed record that the level pipeline does not take in this cycle
  // must not be overwritten.
  assign record_phase = s.phase == PH_SIG || s.phase == PH_GREATER1 || s.phase == PH_GREATER2 || s.phase == PH_RUN;
  assign stall = res_abort
              || (s.claim_a && !ok_claim_a)
              || (s.claim_b && !ok_claim_b)
              || (record_phase && rec_full && (stage_busy || (header_pending && !header_behind)));
  assign res_op = stall ? OP_NONE : op;
  assign issue = res_op != OP_NONE;
  assign advance = issue && done;
  assign suffix_used = {1'b0, s.suffix_left} > 4'(BYPASS_LANES) ? 3'(BYPASS_LANES) : s.suffix_left;
  assign res_bypass_used = s.phase == PH_RUN ? run_used : suffix_used;
  assign run_step = advance && s.phase == PH_RUN;
  assign prefix_fault = run_step && run_prefix_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefix_error <= 1'b0;
    end else begin
      prefix_error <= prefix_fault;
    end
  end

  // CANDIDATES
  cand_t after_run;      // first context after the current sub-block
  cand_t out0;
  cand_t out1;

  always_ff @(posedge clk) begin
    after_run <= s.cur_idx == 6'd0 ? end_cand : ctx(first1);
  end

  always_comb begin
    if (s.phase == PH_RUN) begin
      out0 = after_run;
    end else if (s.phase == PH_LOAD) begin
      out0 = ctx(load_after[15:8]);
    end else begin
      out0 = s.cand0;
    end
    out1 = s.cand1;
  end

  assign res_idx0 = out0.resume ? seq_resume_idx : out0.idx;
  assign res_idx1 = out1.resume ? seq_resume_idx : out1.idx;

  // NEXT STATE
  // Both outcomes of the bin are prepared from registered state, with the
  // candidates of the bin after next, and the bin selects one of them.
  logic        dc_inferred [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_t t;
      logic   one;
      logic   leave;
      logic [3:0] value;
      logic   any;
      logic [4:0] num;
      logic [3:0] top;
      logic [3:0] low;
      logic [3:0] total;
      logic [1:0] g1c;
      logic [3:0] count;
      logic [15:0] near_pick;

      t = s;
      one = b == 1;
      leave = 1'b0;
      value = 4'd0;
      any = 1'b0;
      num = 5'd0;
      top = 4'd0;
      low = 4'd0;
      total = 4'd0;
      g1c = 2'd0;
      count = 4'd0;
      near_pick = 16'd0;
      dc_inferred[b] = 1'b0;
      t.claim_a = 1'b0;
      t.claim_b = 1'b0;

      case (s.phase)
        PH_TS: begin
          t.phase = PH_LAST_X;
          t.count = 4'd0;
          t.cand0 = ctx(last_y_ctx(4'd0, blk_log2, chroma));
          t.cand1 = ctx(last_x_ctx(4'd1, blk_log2, chroma));
        end

        PH_LAST_X: begin
          if (one && s.count + 4'd1 < cmax) begin
            t.count = s.count + 4'd1;
            t.cand0 = ctx(last_y_ctx(4'd0, blk_log2, chroma));
            t.cand1 = s.count + 4'd2 < cmax ? ctx(last_x_ctx(s.count + 4'd2, blk_log2, chroma))
                                            : ctx(last_y_ctx(4'd0, blk_log2, chroma));
          end else begin
            near_pick = one ? near_x1 : near_x0;
            t.x_prefix = s.count + {3'd0, one};
            t.phase = PH_LAST_Y;
            t.count = 4'd0;
            t.cand0 = ctx(near_pick[15:8]);
            t.cand1 = ctx(last_y_ctx(4'd1, blk_log2, chroma));
          end
        end

        PH_LAST_Y: begin
          if (one && s.count + 4'd1 < cmax) begin
            t.count = s.count + 4'd1;
            t.cand0 = ctx(near_y1[15:8]);
            t.cand1 = s.count + 4'd2 < cmax ? ctx(last_y_ctx(s.count + 4'd2, blk_log2, chroma))
                                            : ctx(near_y2);
          end else begin
            t.y_prefix = s.count + {3'd0, one};
            if (s.x_prefix > 4'd3 || t.y_prefix > 4'd3) begin
              t.phase = PH_SUFFIX;
              t.suffix_left = len_x + (t.y_prefix > 4'd3 ? 3'(t.y_prefix[3:1] - 3'd1) : 3'd0);
              t.suffix_bits = 6'd0;
            end else begin
              // last position in sub-block 0, which is the only coded one
              near_pick = one ? near_y1 : near_y0;
              value = INVERSE4[blk_scan][near_raster(s.x_prefix[1:0], t.y_prefix[1:0], blk_scan)];
              t.cur_idx = 6'd0;
              t.cur_pos = 6'd0;
              t.cur_prev = 2'd0;
              t.last_sb = 6'd0;
              t.claim_a = 1'b1;
              t.need = 8'd3;
              t.entry_sig = 16'd1 << value;
              t.fresh = 1'b1;
              t.any_sig = 1'b1;
              t.infer_dc = 1'b0;
              t.top_sig = value;
              t.low_sig = value;
              t.num_sig = 5'd1;
              t.cand0 = ctx(near_pick[7:0]);
              t.cand1 = t.cand0;
              if (value == 4'd0) begin
                t.phase = PH_GREATER1;
                t.g1_rank = 3'd0;
                t.g1_total = 4'd1;
                t.g1_ctx = 2'd1;
                t.g1_pos = 4'd0;
                t.g1_count = 4'd0;
                t.hidden = 1'b0;
              end else begin
                t.phase = PH_SIG;
                t.n = value - 4'd1;
              end
            end
          end
        end

        PH_SUFFIX: begin
          t.suffix_bits = s.suffix_bits;
          for (int j = 0; j < BYPASS_LANES; j++) begin
            if (j < 32'(suffix_used)) begin
              t.suffix_bits = {t.suffix_bits[4:0], bypass_bins[j]};
            end
          end
          t.suffix_left = s.suffix_left - suffix_used;
          if (t.suffix_left == 3'd0) begin
            t.phase = PH_LOAD;
          end
        end

        PH_LOAD: begin
          value = INVERSE4[blk_scan][load_raster];
          t.cur_idx = load_idx;
          t.cur_pos = load_pos;
          t.cur_prev = 2'd0;
          t.pos1 = sb_position(load_idx - 6'd1, blk_log2, blk_scan);
          t.pos2 = sb_position(load_idx - 6'd2, blk_log2, blk_scan);
          t.last_sb = load_idx;
          t.claim_a = 1'b1;
          t.need = load_idx == 6'd0 ? 8'd3 : {1'b0, load_idx, 1'b1};
          t.entry_sig = 16'd1 << value;
          t.fresh = 1'b1;
          t.any_sig = 1'b1;
          t.infer_dc = 1'b0;
          t.top_sig = value;
          t.low_sig = value;
          t.num_sig = 5'd1;
          t.cand0 = ctx(load_after[7:0]);
          t.cand1 = t.cand0;
          if (value == 4'd0) begin
            t.phase = PH_GREATER1;
            t.g1_rank = 3'd0;
            t.g1_total = 4'd1;
            t.g1_ctx = 2'd1;
            t.g1_pos = 4'd0;
            t.g1_count = 4'd0;
            t.hidden = 1'b0;
          end else begin
            t.phase = PH_SIG;
            t.n = value - 4'd1;
          end
        end

        PH_CSBF: begin
          if (one) begin
            t.phase = PH_SIG;
            t.n = 4'd15;
            t.infer_dc = 1'b1;
            t.any_sig = 1'b0;
            t.num_sig = 5'd0;
            t.entry_sig = 16'd0;
            t.fresh = 1'b1;
            t.cand0 = ctx(sig_cur14);
            t.cand1 = t.cand0;
          end else begin
            t.uncoded = s.uncoded + 6'd1;
            leave = 1'b1;
          end
        end

        PH_SIG: begin
          any = s.any_sig || one;
          num = s.num_sig + {4'd0, one};
          top = (one && !s.any_sig) ? s.n : s.top_sig;
          low = one ? s.n : s.low_sig;
          t.fresh = 1'b0;
          if (s.n == 4'd1 && s.infer_dc && !any) begin
            // inferred DC coefficient
            dc_inferred[b] = 1'b1;
            any = 1'b1;
            num = 5'd1;
            top = 4'd0;
            low = 4'd0;
          end
          t.any_sig = any;
          t.num_sig = num;
          t.top_sig = top;
          t.low_sig = low;
          if (s.n != 4'd0 && !dc_inferred[b]) begin
            t.n = s.n - 4'd1;
            if (t.n == 4'd0) begin
              t.cand1 = g1_first;
              t.cand0 = any ? g1_first : end_cand;
            end else if (t.n == 4'd1 && s.infer_dc && !any) begin
              t.cand1 = ctx(sig_next2);
              t.cand0 = g1_first;
            end else begin
              t.cand0 = ctx(sig_next2);
              t.cand1 = t.cand0;
            end
          end else if (!any) begin
            // sub-block 0 without coefficients
            leave = 1'b1;
          end else begin
            total = num > 5'd8 ? 4'd8 : num[3:0];
            t.phase = PH_GREATER1;
            t.g1_rank = 3'd0;
            t.g1_total = total;
            t.g1_ctx = 2'd1;
            t.g1_pos = top;
            t.g1_count = 4'd0;
            t.hidden = sdh_active && top - low > 4'd3;
            if (total == 4'd1) begin
              t.cand0 = ctx(g2_ctx);
            end else begin
              t.cand0 = ctx(g1_base + 8'd2);
            end
            t.cand1 = total == 4'd1 ? ctx(g2_ctx) : ctx(g1_base);
          end
        end

        PH_GREATER1: begin
          count = s.g1_count + {3'd0, one};
          g1c = one ? 2'd0 : (s.g1_ctx == 2'd0 ? 2'd0 : (s.g1_ctx == 2'd3 ? 2'd3 : s.g1_ctx + 2'd1));
          t.g1_count = count;
          t.g1_ctx = g1c;
          t.fresh = 1'b0;
          if (one && s.g1_count == 4'd0) begin
            t.first_g1 = s.g1_pos;
          end
          if ({1'b0, s.g1_rank} + 4'd1 < s.g1_total) begin
            t.g1_rank = s.g1_rank + 3'd1;
            t.g1_pos = next_g1_pos;
            if ({1'b0, s.g1_rank} + 4'd2 < s.g1_total) begin
              t.cand1 = ctx(g1_base);
              t.cand0 = ctx(g1_base + (g1c == 2'd0 ? 8'd0 : g1c == 2'd3 ? 8'd3 : {6'd0, g1c + 2'd1}));
            end else begin
              t.cand0 = ctx(g2_ctx);
              t.cand1 = t.cand0;
            end
          end else begin
            t.g1_seen = 1'b1;
            t.g1_last_any = count != 4'd0;
            t.phase = count != 4'd0 ? PH_GREATER2 : PH_RUN;
          end
        end

        PH_GREATER2: begin
          t.phase = PH_RUN;
        end

        PH_RUN: begin
          if (run_end) begin
            leave = 1'b1;
          end
        end

        default: ;
      endcase

      // Leave the sub-block for the next one, the next block or the sequencer
      if (leave) begin
        if (s.cur_idx == 6'd0) begin
          if (nb_more) begin
            t.phase = nb_ts ? PH_TS : PH_LAST_X;
            t.count = 4'd0;
            t.g1_seen = 1'b0;
            t.g1_last_any = 1'b0;
            t.uncoded = 6'd0;
            t.need = 8'd3;
            t.cand0 = nb_cand0;
            t.cand1 = nb_cand1;
          end else begin
            t.phase = PH_IDLE;
          end
        end else if (s.cur_idx == 6'd1) begin
          t.phase = PH_SIG;
          t.cur_idx = 6'd0;
          t.cur_pos = 6'd0;
          t.cur_prev = prev1;
          t.n = 4'd15;
          t.infer_dc = 1'b0;
          t.any_sig = 1'b0;
          t.num_sig = 5'd0;
          t.entry_sig = 16'd0;
          t.fresh = 1'b1;
          t.claim_b = 1'b1;
          t.cand0 = ctx(sig14_1);
          t.cand1 = t.cand0;
        end else begin
          t.phase = PH_CSBF;
          t.cur_idx = s.cur_idx - 6'd1;
          t.cur_pos = s.pos1;
          t.cur_prev = prev1;
          t.pos1 = s.pos2;
          t.pos2 = pos3;
          t.cand1 = ctx(sig15_1);
          t.cand0 = ctx(first2);
        end
      end

      next[b] = t;
    end
  end

  // STATE REGISTER
  logic   select;
  state_t chosen;

  assign select = op == OP_REGULAR && bin;
  assign chosen = next[select];

  // Block of a new transform unit
  logic [1:0] start_cidx;
  logic [2:0] start_log2;
  logic       start_ts;
  state_t     start_value;

  assign start_cidx = res_cbf[0] ? 2'd0 : res_cbf[1] ? 2'd1 : 2'd2;
  assign start_log2 = start_cidx == 2'd0 ? res_log2_size : res_chroma_parent ? 3'd2 : res_log2_size - 3'd1;
  assign start_ts = res_ts_enabled && !res_tq_bypass && start_log2 == 3'd2;

  always_comb begin
    start_value = '0;
    start_value.phase = start_ts ? PH_TS : PH_LAST_X;
    if (start_ts) begin
      start_value.cand0 = ctx(last_x_ctx(4'd0, start_log2, start_cidx != 2'd0));
      start_value.cand1 = start_value.cand0;
    end else begin
      start_value.cand0 = ctx(last_y_ctx(4'd0, start_log2, start_cidx != 2'd0));
      start_value.cand1 = ctx(last_x_ctx(4'd1, start_log2, start_cidx != 2'd0));
    end
    start_value.need = 8'd3;
  end

  logic halt;
  logic block_start;

  assign halt = (prefix_fault || level_error) && owner;
  assign block_start = advance && (chosen.phase == PH_TS || chosen.phase == PH_LAST_X)
                    && s.phase != PH_TS && s.phase != PH_LAST_X;

  always_ff @(posedge clk) begin
    if (reset) begin
      s <= '0;
      owner <= 1'b0;
    end else if (res_abort) begin
      s.phase <= PH_IDLE;
      s.claim_a <= 1'b0;
      s.claim_b <= 1'b0;
      owner <= 1'b0;
    end else if (res_start) begin
      s <= start_value;
      owner <= 1'b1;
    end else if (halt) begin
      s.phase <= PH_HALT;
    end else if (advance) begin
      s <= chosen;
      if (chosen.phase == PH_IDLE) begin
        owner <= 1'b0;
      end
    end
  end

  assign res_owner = owner;

  // TRANSFORM UNIT AND BLOCK REGISTERS
  always_ff @(posedge clk) begin
    if (res_start) begin
      tu_x0 <= res_x0;
      tu_y0 <= res_y0;
      tu_log2 <= res_log2_size;
      tu_parent <= res_chroma_parent;
      tu_scan_luma <= res_scan_idx_luma;
      tu_scan_chroma <= res_scan_idx_chroma;
      tu_tq_bypass <= res_tq_bypass;
      tu_ts_enabled <= res_ts_enabled;
      tu_sdh_enabled <= res_sdh_enabled;
    end
  end

  logic [1:0]  load_cidx;
  logic [12:0] load_x;
  logic [12:0] load_y;

  always_comb begin
    logic [12:0] x0;
    logic [12:0] y0;
    logic        parent;
    x0 = res_start ? res_x0 : tu_x0;
    y0 = res_start ? res_y0 : tu_y0;
    parent = res_start ? res_chroma_parent : tu_parent;
    load_cidx = res_start ? start_cidx : nb_cidx;
    if (load_cidx == 2'd0) begin
      load_x = x0;
      load_y = y0;
    end else if (parent) begin
      load_x = {1'b0, x0[12:3], 2'b00};
      load_y = {1'b0, y0[12:3], 2'b00};
    end else begin
      load_x = {1'b0, x0[12:1]};
      load_y = {1'b0, y0[12:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tu_pending <= 3'd0;
    end else if (res_abort) begin
      tu_pending <= 3'd0;
    end else if (res_start) begin
      tu_pending <= res_cbf & ~(3'd1 << start_cidx);
    end else if (block_start) begin
      tu_pending <= tu_pending & ~(3'd1 << nb_cidx);
    end
  end

  always_ff @(posedge clk) begin
    if (res_start || block_start) begin
      blk_cidx <= load_cidx;
      blk_log2 <= res_start ? start_log2 : nb_log2;
      blk_scan <= load_cidx == 2'd0 ? (res_start ? res_scan_idx_luma : tu_scan_luma)
                                    : (res_start ? res_scan_idx_chroma : tu_scan_chroma);
      blk_x <= load_x;
      blk_y <= load_y;
      blk_ts <= 1'b0;
    end else if (advance && s.phase == PH_TS) begin
      blk_ts <= bin;
    end
  end

  // CODED SUB-BLOCK FLAGS
  logic entering_last;

  assign entering_last = advance && ((s.phase == PH_LOAD)
                      || (s.phase == PH_LAST_Y && chosen.phase != PH_LAST_Y && chosen.phase != PH_SUFFIX));

  always_ff @(posedge clk) begin
    if (entering_last) begin
      coded_map <= 64'd1 << chosen.cur_pos;
      coded_mask <= 64'd1 << chosen.cur_idx;
    end else if (advance && s.phase == PH_CSBF && bin) begin
      coded_map[s.cur_pos] <= 1'b1;
      coded_mask[s.cur_idx] <= 1'b1;
    end else if (advance && chosen.claim_b) begin
      coded_map[0] <= 1'b1;
      coded_mask[0] <= 1'b1;
    end
  end

  // RECORD
  logic        seal;
  logic        seal_header;

  always_ff @(posedge clk) begin
    if (advance && record_phase) begin
      rec_sig <= sig_base;
      if (s.phase == PH_SIG) begin
        rec_sig <= sig_base | ({15'd0, bin} << s.n) | {15'd0, dc_inferred[select]};
      end
      if (s.phase == PH_GREATER1) begin
        rec_greater1[s.g1_rank] <= bin;
        if (s.g1_rank == 3'd0) begin
          rec_greater2 <= 1'b0;
        end
      end
      if (s.phase == PH_GREATER2) begin
        rec_greater2 <= bin;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [15:0] mask;
    if (advance && s.phase == PH_GREATER1) begin
      mask = s.g1_rank == 3'd0 ? 16'd0 : rem_mask;
      if (bin && s.g1_count != 4'd0) begin
        mask[s.g1_pos] = 1'b1;
      end
      if ({1'b0, s.g1_rank} + 4'd1 == s.g1_total) begin
        mask = mask | below_g1;
      end
      rem_mask <= mask;
    end else if (advance && s.phase == PH_GREATER2) begin
      rem_mask[s.first_g1] <= bin;
    end
  end

  // Run of signs and remaining values
  logic [3:0] extra_count;
  logic [4:0] beyond_eight;

  assign extra_count = chosen.g1_count == 4'd0 ? 4'd0 : chosen.g1_count - 4'd1;
  assign beyond_eight = s.num_sig - {1'b0, s.g1_total};
  assign run_start = advance && chosen.phase == PH_RUN && s.phase != PH_RUN;
  assign start_signs = s.num_sig - {4'd0, s.hidden};
  assign start_base3 = s.phase == PH_GREATER2 && bin;
  assign start_base2_end = {1'b0, extra_count} + {4'd0, start_base3};
  assign start_values = beyond_eight + start_base2_end;

  // Sealing, header tokens and the end of a visible block
  assign seal = advance && ((s.phase == PH_RUN && run_end) || (s.phase == PH_SIG && next[select].phase != PH_SIG
                && next[select].phase != PH_GREATER1));
  assign seal_header = s.cur_idx == 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      rec_full <= 1'b0;
      rec_first <= 1'b0;
      rec_header <= 1'b0;
      header_pending <= 1'b0;
      header_first <= 1'b0;
      header_behind <= 1'b0;
      zero_pending <= 1'b0;
      first_record <= 1'b0;
      visible <= 1'b0;
    end else begin
      if (seal) begin
        rec_full <= 1'b1;
        rec_first <= first_record;
        rec_header <= seal_header;
        first_record <= 1'b0;
      end else if (take_record) begin
        rec_full <= 1'b0;
      end

      if (advance && s.claim_a) begin
        first_record <= s.last_sb != 6'd0;
      end

      if (header_load && !(seal && seal_header)) begin
        header_pending <= 1'b1;
        header_first <= s.claim_a;
        header_behind <= rec_full && !take_record;
      end else begin
        if (take_header) begin
          header_pending <= 1'b0;
        end
        if (take_record) begin
          header_behind <= 1'b0;
        end
      end

      if (header_load) begin
        visible <= 1'b1;
      end else if (res_abort || (seal && s.cur_idx == 6'd0)) begin
        visible <= 1'b0;
      end

      if (res_abort && visible && !(seal && s.cur_idx == 6'd0)) begin
        zero_pending <= 1'b1;
      end else if (take_zero) begin
        zero_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seal) begin
      rec_scan_idx <= blk_scan;
      rec_sign_hidden <= s.hidden;
    end
  end

  // The header goes out when sub-block 0 starts: with the claim for a block
  // whose last position lies in sub-block 0, else on the way into sub-block 0.
  assign header_load = advance && !res_abort
                    && ((s.claim_a && s.last_sb == 6'd0) || (chosen.claim_b && s.cur_idx == 6'd1));
  assign header_payload = {coded_mask | 64'd1, tu_tq_bypass, blk_ts, blk_scan, blk_y, blk_x, blk_log2, blk_cidx};

  // SPACE
  always_ff @(posedge clk) begin
    if (reset) begin
      ok_claim_a <= 1'b0;
      ok_claim_b <= 1'b0;
    end else begin
      ok_claim_a <= !claim && !header_busy && !draining
                 && free_count >= (s.phase == PH_LOAD ? (load_idx == 6'd0 ? 8'd3 : {1'b0, load_idx, 1'b1}) : s.need);
      ok_claim_b <= !claim && free_count >= 8'd2;
    end
  end

  assign claim = advance && (s.claim_a || s.claim_b);
  assign claim_amount = s.claim_a ? s.need : 8'd2;
  assign release_space = advance && chosen.claim_b && s.cur_idx == 6'd1;
  assign release_amount = {1'b0, chosen.uncoded, 1'b0};

endmodule
