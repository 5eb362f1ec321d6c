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
  input  logic                    overrun,
  output logic                    range_error,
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
  // Raster index (y * 4 + x) of a 4x4 scan position and back, ITU-T H.265,
  // clause 6.5.3 to 6.5.5. scanIdx 3 does not occur; its row repeats the
  // diagonal so that every index reads a defined entry.
  localparam logic [3:0] SCAN4 [4][16] = '{
    '{4'd0, 4'd4, 4'd1, 4'd8, 4'd5, 4'd2, 4'd12, 4'd9, 4'd6, 4'd3, 4'd13, 4'd10, 4'd7, 4'd14, 4'd11, 4'd15},
    '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15},
    '{4'd0, 4'd4, 4'd8, 4'd12, 4'd1, 4'd5, 4'd9, 4'd13, 4'd2, 4'd6, 4'd10, 4'd14, 4'd3, 4'd7, 4'd11, 4'd15},
    '{4'd0, 4'd4, 4'd1, 4'd8, 4'd5, 4'd2, 4'd12, 4'd9, 4'd6, 4'd3, 4'd13, 4'd10, 4'd7, 4'd14, 4'd11, 4'd15}};
  localparam logic [3:0] INVERSE4 [4][16] = '{
    '{4'd0, 4'd2, 4'd5, 4'd9, 4'd1, 4'd4, 4'd8, 4'd12, 4'd3, 4'd7, 4'd11, 4'd14, 4'd6, 4'd10, 4'd13, 4'd15},
    '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15},
    '{4'd0, 4'd4, 4'd8, 4'd12, 4'd1, 4'd5, 4'd9, 4'd13, 4'd2, 4'd6, 4'd10, 4'd14, 4'd3, 4'd7, 4'd11, 4'd15},
    '{4'd0, 4'd2, 4'd5, 4'd9, 4'd1, 4'd4, 4'd8, 4'd12, 4'd3, 4'd7, 4'd11, 4'd14, 4'd6, 4'd10, 4'd13, 4'd15}};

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
    PH_RUN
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
    logic [4:0] last_x;         // LastSignificantCoeffX, completed by the suffix bins
    logic [4:0] last_y;
    logic [1:0] load_pick;      // first context after a suffixed last position, of load_option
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

  logic        chroma;          // blk_cidx is not 0, kept apart for its fan-out
  logic [3:0]  cmax;
  logic        sdh_active;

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
  // The context is a base, chosen from block-level flags alone, plus a small
  // position-dependent increment, so that only one short adder follows the
  // position decode.
  function automatic logic [7:0] sig_ctx(input logic [3:0] n, input logic [1:0] prev, input logic sb_zero,
                                         input logic [2:0] log2_size, input logic [1:0] scan, input logic is_chroma);
    logic [3:0] raster;
    logic [1:0] xp;
    logic [1:0] yp;
    logic [1:0] pattern;
    logic       eight;
    logic [7:0] region;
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
      return (is_chroma ? 8'(CTX_SIG_COEFF + 27) : 8'(CTX_SIG_COEFF)) + {4'd0, CTX_IDX_MAP[raster]};
    end
    if (sb_zero && raster == 4'd0) begin
      return is_chroma ? 8'(CTX_SIG_COEFF + 27) : 8'(CTX_SIG_COEFF);
    end
    eight = log2_size == 3'd3;
    if (is_chroma) begin
      region = eight ? (scan == 2'd0 ? 8'(CTX_SIG_COEFF + 27 + 9) : 8'(CTX_SIG_COEFF + 27 + 15)) : 8'(CTX_SIG_COEFF + 27 + 12);
    end else if (sb_zero) begin
      region = eight ? (scan == 2'd0 ? 8'(CTX_SIG_COEFF + 9) : 8'(CTX_SIG_COEFF + 15)) : 8'(CTX_SIG_COEFF + 21);
    end else begin
      region = eight ? (scan == 2'd0 ? 8'(CTX_SIG_COEFF + 12) : 8'(CTX_SIG_COEFF + 18)) : 8'(CTX_SIG_COEFF + 24);
    end
    return region + {6'd0, pattern};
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

  // Contexts of the first bin after the last position and of the bin after
  // it, for the last sub-block at its first processing
  function automatic logic [7:0] first_after(input logic [3:0] raster, input logic sb_zero,
                                             input logic [2:0] log2_size, input logic [1:0] scan,
                                             input logic is_chroma);
    logic [3:0] n_last;
    n_last = INVERSE4[scan][raster];
    if (n_last == 4'd0) begin
      return greater1_base((sb_zero || is_chroma) ? 2'd0 : 2'd2, is_chroma) + 8'd1;
    end
    return sig_ctx(n_last - 4'd1, 2'd0, sb_zero, log2_size, scan, is_chroma);
  endfunction

  function automatic logic [7:0] second_after(input logic [3:0] raster, input logic sb_zero,
                                              input logic [2:0] log2_size, input logic [1:0] scan,
                                              input logic is_chroma);
    logic [3:0] n_last;
    logic [1:0] set;
    n_last = INVERSE4[scan][raster];
    set = (sb_zero || is_chroma) ? 2'd0 : 2'd2;
    if (n_last == 4'd0) begin
      return greater2_ctx(set, is_chroma);
    end
    if (n_last == 4'd1) begin
      return greater1_base(set, is_chroma) + 8'd1;
    end
    return sig_ctx(n_last - 4'd2, 2'd0, sb_zero, log2_size, scan, is_chroma);
  endfunction

  function automatic logic [15:0] after_last(input logic [3:0] raster, input logic sb_zero,
                                             input logic [2:0] log2_size, input logic [1:0] scan,
                                             input logic is_chroma);
    return {first_after(raster, sb_zero, log2_size, scan, is_chroma),
            second_after(raster, sb_zero, log2_size, scan, is_chroma)};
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
  logic [4:0]  pos_x;
  logic [4:0]  pos_y;
  logic [5:0]  load_pos;
  logic [5:0]  load_idx;
  logic [3:0]  load_raster;
  logic        load_zero;
  logic [7:0]  load_second;

  assign len_x = s.x_prefix > 4'd3 ? 3'(s.x_prefix[3:1] - 3'd1) : 3'd0;
  assign len_y = s.y_prefix > 4'd3 ? 3'(s.y_prefix[3:1] - 3'd1) : 3'd0;

  // Position of a last_sig_coeff prefix with its suffix bits still zero
  function automatic logic [4:0] prefix_base(input logic [3:0] prefix);
    logic [2:0] length;
    length = prefix > 4'd3 ? 3'(prefix[3:1] - 3'd1) : 3'd0;
    return prefix > 4'd3 ? 5'({3'd0, 2'b01, prefix[0]} << length) : {1'b0, prefix};
  endfunction

  assign pos_x = blk_scan == 2'd2 ? s.last_y : s.last_x;
  assign pos_y = blk_scan == 2'd2 ? s.last_x : s.last_y;
  assign load_pos = {pos_y[4:2], pos_x[4:2]};
  assign load_idx = sb_index(load_pos, blk_log2, blk_scan);
  assign load_raster = {pos_y[1:0], pos_x[1:0]};
  assign load_zero = load_pos == 6'd0;
  assign load_second = second_after(load_raster, load_zero, blk_log2, blk_scan, chroma);

  // First context after a last position with a suffix, from registers alone
  // because it goes straight to the engine in the LOAD cycle. Such a position
  // never lies in sub-block 0 and the block is 8x8 or larger.
  function automatic logic [1:0] pattern_before(input logic [3:0] raster, input logic [1:0] scan);
    logic [3:0] previous;
    logic [2:0] sum;
    previous = SCAN4[scan][INVERSE4[scan][raster] - 4'd1];
    sum = {1'b0, previous[1:0]} + {1'b0, previous[3:2]};
    return sum == 3'd0 ? 2'd2 : sum < 3'd3 ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [1:0] load_choice(input logic [1:0] x, input logic [1:0] y, input logic [1:0] scan);
    logic [3:0] raster;
    raster = scan == 2'd2 ? {x, y} : {y, x};
    return raster == 4'd0 ? 2'd0 : 2'd1 + pattern_before(raster, scan);
  endfunction

  logic [7:0] load_sig_base;
  logic [7:0] load_option [4];  // greater-1 context, then significance for patterns 0 to 2

  assign load_sig_base = 8'(CTX_SIG_COEFF) + (chroma ? 8'd27 : 8'd3)
                       + (blk_log2 == 3'd3 ? (blk_scan == 2'd0 ? 8'd9 : 8'd15) : (chroma ? 8'd12 : 8'd21));
  assign load_option[0] = 8'(CTX_GREATER1) + (chroma ? 8'd17 : 8'd9);
  assign load_option[1] = load_sig_base;
  assign load_option[2] = load_sig_base + 8'd1;
  assign load_option[3] = load_sig_base + 8'd2;

  // Lookahead for last positions without suffix
  logic [15:0] near_x0;    // after_last for (x, 0) at the end of the x prefix, bin 0 and 1
  logic [15:0] near_x1;
  logic [15:0] near_y0;    // for (x, k) and (x, k + 1) in the y prefix
  logic [15:0] near_y1;
  logic [7:0]  near_y2;         // only the first context is needed two bins ahead

  assign near_x0 = after_last(near_raster(s.count[1:0], 2'd0, blk_scan), 1'b1, blk_log2, blk_scan, chroma);
  assign near_x1 = after_last(near_raster(s.count[1:0] + 2'd1, 2'd0, blk_scan), 1'b1, blk_log2, blk_scan, chroma);
  assign near_y0 = after_last(near_raster(s.x_prefix[1:0], s.count[1:0], blk_scan), 1'b1, blk_log2, blk_scan, chroma);
  assign near_y1 = after_last(near_raster(s.x_prefix[1:0], s.count[1:0] + 2'd1, blk_scan), 1'b1, blk_log2, blk_scan, chroma);
  assign near_y2 = first_after(near_raster(s.x_prefix[1:0], s.count[1:0] + 2'd2, blk_scan), 1'b1, blk_log2, blk_scan, chroma);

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
  logic       run_fault;
  logic [4:0] start_signs;
  logic [4:0] start_values;
  logic       start_base3;
  logic [4:0] start_base2_end;
  logic       start_parity;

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
    .start_parity    (start_parity),
    .start_hidden    (s.hidden),
    .greater1_flags  (rec_greater1),
    .greater1_total  (s.g1_total),
    .greater2_flag   (rec_greater2),
    .rem_mask        (rem_mask),
    .step            (run_step),
    .lane_bins       (bypass_bins),
    .used            (run_used),
    .run_end         (run_end),
    .fault           (run_fault),
    .signs           (rec_signs),
    .rem_long        (rem_long),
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
  logic       fault;
  logic       halted;

  always_comb begin
    case (s.phase)
      PH_TS, PH_LAST_X, PH_LAST_Y, PH_CSBF, PH_SIG, PH_GREATER1, PH_GREATER2: op = OP_REGULAR;
      PH_SUFFIX, PH_RUN: op = OP_BYPASS;
      PH_LOAD: op = OP_LOAD;
      default: op = OP_NONE;
    endcase
  end

  // A sealed record that the level pipeline does not take in this cycle
  // must not be overwritten. After an overrun no operation may run, since
  // the sequencer reports the error before the next one and aborts.
  assign record_phase = s.phase == PH_SIG || s.phase == PH_GREATER1 || s.phase == PH_GREATER2 || s.phase == PH_RUN;
  assign stall = res_abort || halted || overrun
              || (s.claim_a && !ok_claim_a)
              || (s.claim_b && !ok_claim_b)
              || (record_phase && rec_full && (stage_busy || (header_pending && !header_behind)));
  assign res_op = stall ? OP_NONE : op;
  assign issue = res_op != OP_NONE;
  assign advance = issue && done;
  assign suffix_used = {1'b0, s.suffix_left} > 4'(BYPASS_LANES) ? 3'(BYPASS_LANES) : s.suffix_left;
  assign res_bypass_used = s.phase == PH_RUN ? run_used : suffix_used;
  assign run_step = advance && s.phase == PH_RUN;

  // A level or prefix out of range stops the bin loop at the edge of the bin
  // that completed it: the sub-block is not sealed and no block becomes
  // visible. The fault only feeds flip-flops, so the lane logic to
  // res_bypass_used stays as short as without it.
  assign fault = run_step && run_fault;

  always_ff @(posedge clk) begin
    if (reset) begin
      range_error <= 1'b0;
    end else begin
      range_error <= fault;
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
      out0 = ctx(load_option[s.load_pick]);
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
      logic [2:0]  bit_index;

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
      bit_index = 3'd0;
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
              t.last_x = prefix_base(s.x_prefix);
              t.last_y = prefix_base(t.y_prefix);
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

        // The x suffix comes first, most significant bit first, then the y suffix.
        PH_SUFFIX: begin
          for (int j = 0; j < BYPASS_LANES; j++) begin
            if (j < 32'(suffix_used)) begin
              bit_index = s.suffix_left - 3'(j + 1);
              if (bit_index >= len_y) begin
                t.last_x[bit_index - len_y] = bypass_bins[j];
              end else begin
                t.last_y[bit_index] = bypass_bins[j];
              end
            end
          end
          t.load_pick = load_choice(t.last_x[1:0], t.last_y[1:0], blk_scan);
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
          t.cand0 = ctx(load_second);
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

  // Decisions that follow the bin are made for both outcomes from registered
  // state, so that the bin, which comes late from the engine, only selects.
  logic [1:0]  to_block;        // the next block starts
  logic [1:0]  to_idle;
  logic [1:0]  to_last;         // the last sub-block of the block is entered
  logic [1:0]  to_run;
  logic [1:0]  to_zero;         // sub-block 0 is entered from sub-block 1
  logic [1:0]  ends_sig;        // a sub-block ends in its significance pass
  logic [63:0] last_map [2];
  logic [63:0] last_mask [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      to_block[b] = (next[b].phase == PH_TS || next[b].phase == PH_LAST_X)
                 && s.phase != PH_TS && s.phase != PH_LAST_X;
      to_idle[b] = next[b].phase == PH_IDLE;
      to_last[b] = s.phase == PH_LOAD
                || (s.phase == PH_LAST_Y && next[b].phase != PH_LAST_Y && next[b].phase != PH_SUFFIX);
      to_run[b] = next[b].phase == PH_RUN && s.phase != PH_RUN;
      to_zero[b] = next[b].claim_b;
      ends_sig[b] = s.phase == PH_SIG && next[b].phase != PH_SIG && next[b].phase != PH_GREATER1;
      last_map[b] = 64'd1 << next[b].cur_pos;
      last_mask[b] = 64'd1 << next[b].cur_idx;
    end
  end

  // Block of a new transform unit
  // res_start and res_cbf come late in the sequencer's cycle, so both the
  // luma and the chroma start are prepared and res_cbf only selects.
  logic [1:0] start_cidx;
  logic [2:0] start_chroma_log2;
  state_t     start_luma;
  state_t     start_chroma;
  state_t     start_value;

  assign start_cidx = res_cbf[0] ? 2'd0 : res_cbf[1] ? 2'd1 : 2'd2;
  assign start_chroma_log2 = res_chroma_parent ? 3'd2 : res_log2_size - 3'd1;

  function automatic state_t block_entry(input logic [2:0] log2_size, input logic is_chroma, input logic ts_enabled,
                                         input logic tq_bypass);
    state_t value;
    logic   ts;
    ts = ts_enabled && !tq_bypass && log2_size == 3'd2;
    value = '0;
    value.phase = ts ? PH_TS : PH_LAST_X;
    if (ts) begin
      value.cand0 = ctx(last_x_ctx(4'd0, log2_size, is_chroma));
      value.cand1 = value.cand0;
    end else begin
      value.cand0 = ctx(last_y_ctx(4'd0, log2_size, is_chroma));
      value.cand1 = ctx(last_x_ctx(4'd1, log2_size, is_chroma));
    end
    value.need = 8'd3;
    return value;
  endfunction

  assign start_luma = block_entry(res_log2_size, 1'b0, res_ts_enabled, res_tq_bypass);
  assign start_chroma = block_entry(start_chroma_log2, 1'b1, res_ts_enabled, res_tq_bypass);
  assign start_value = res_cbf[0] ? start_luma : start_chroma;

  logic block_start;

  assign block_start = advance && to_block[select];

  logic state_clk;

  clock_gate u_gate_state (
    .clk         (clk),
    .enable      (res_abort || res_start || advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset) begin
      s <= '0;
    end else if (res_abort) begin
      s <= '{phase: PH_IDLE, claim_a: 1'b0, claim_b: 1'b0, default: '0};
    end else if (res_start) begin
      s <= start_value;
    end else begin
      s <= chosen;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owner <= 1'b0;
    end else if (res_abort) begin
      owner <= 1'b0;
    end else if (res_start) begin
      owner <= 1'b1;
    end else if (advance && to_idle[select]) begin
      owner <= 1'b0;
    end
  end

  // After a fault the loop issues NONE until the sequencer aborts, or until
  // the next transform unit if the faulting bin was the last one.
  always_ff @(posedge clk) begin
    if (reset) begin
      halted <= 1'b0;
    end else if (res_abort || res_start) begin
      halted <= 1'b0;
    end else if (fault) begin
      halted <= 1'b1;
    end
  end

  assign res_owner = owner;

  // TRANSFORM UNIT AND BLOCK REGISTERS
  logic tu_clk;

  clock_gate u_gate_tu (
    .clk         (clk),
    .enable      (res_start),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (tu_clk)
  );

  always_ff @(posedge tu_clk) begin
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

  // Position of a block in its own component's samples
  function automatic logic [12:0] block_coordinate(input logic [12:0] luma, input logic is_chroma, input logic parent);
    if (!is_chroma) begin
      return luma;
    end
    return parent ? {1'b0, luma[12:3], 2'b00} : {1'b0, luma[12:1]};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      tu_pending <= 3'd0;
    end else if (res_abort) begin
      tu_pending <= 3'd0;
    end else if (res_start) begin
      tu_pending <= {res_cbf[2] && res_cbf[1:0] != 2'd0, res_cbf[1] && res_cbf[0], 1'b0};
    end else if (block_start) begin
      tu_pending <= tu_pending & ~(3'd1 << nb_cidx);
    end
  end

  logic block_clk;

  clock_gate u_gate_block (
    .clk         (clk),
    .enable      (res_start || block_start),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (res_start) begin
      blk_cidx <= start_cidx;
      chroma <= !res_cbf[0];
      blk_log2 <= res_cbf[0] ? res_log2_size : start_chroma_log2;
      blk_scan <= res_cbf[0] ? res_scan_idx_luma : res_scan_idx_chroma;
      blk_x <= res_cbf[0] ? res_x0 : block_coordinate(res_x0, 1'b1, res_chroma_parent);
      blk_y <= res_cbf[0] ? res_y0 : block_coordinate(res_y0, 1'b1, res_chroma_parent);
    end else begin
      blk_cidx <= nb_cidx;
      chroma <= nb_cidx != 2'd0;
      blk_log2 <= nb_log2;
      blk_scan <= nb_cidx == 2'd0 ? tu_scan_luma : tu_scan_chroma;
      blk_x <= block_coordinate(tu_x0, nb_cidx != 2'd0, tu_parent);
      blk_y <= block_coordinate(tu_y0, nb_cidx != 2'd0, tu_parent);
    end
  end

  always_ff @(posedge clk) begin
    if (res_start || block_start) begin
      blk_ts <= 1'b0;
    end else if (advance && s.phase == PH_TS) begin
      blk_ts <= bin;
    end
  end

  // CODED SUB-BLOCK FLAGS
  logic entering_last;

  assign entering_last = advance && to_last[select];

  logic coded_clk;

  clock_gate u_gate_coded (
    .clk         (clk),
    .enable      (advance && (to_last[select] || (s.phase == PH_CSBF && bin) || to_zero[select])),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (coded_clk)
  );

  always_ff @(posedge coded_clk) begin
    if (entering_last) begin
      coded_map <= last_map[select];
      coded_mask <= last_mask[select];
    end else if (s.phase == PH_CSBF) begin
      coded_map <= coded_map | (64'd1 << s.cur_pos);
      coded_mask <= coded_mask | (64'd1 << s.cur_idx);
    end else begin
      coded_map <= coded_map | 64'd1;
      coded_mask <= coded_mask | 64'd1;
    end
  end

  // RECORD
  logic        seal;
  logic        seal_header;

  logic record_clk;

  clock_gate u_gate_record (
    .clk         (clk),
    .enable      (advance && record_phase),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    logic [7:0] greater1;
    logic       greater2;
    greater1 = rec_greater1;
    greater2 = rec_greater2;
    if (s.phase == PH_GREATER1) begin
      greater1[s.g1_rank] = bin;
      if (s.g1_rank == 3'd0) begin
        greater2 = 1'b0;
      end
    end
    if (s.phase == PH_GREATER2) begin
      greater2 = bin;
    end
    rec_sig <= s.phase == PH_SIG ? sig_base | ({15'd0, bin} << s.n) | {15'd0, dc_inferred[select]} : sig_base;
    rec_greater1 <= greater1;
    rec_greater2 <= greater2;
  end

  logic mask_clk;

  clock_gate u_gate_mask (
    .clk         (clk),
    .enable      (advance && (s.phase == PH_GREATER1 || s.phase == PH_GREATER2)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    logic [15:0] mask;
    if (s.phase == PH_GREATER1) begin
      mask = s.g1_rank == 3'd0 ? 16'd0 : rem_mask;
      if (bin && s.g1_count != 4'd0) begin
        mask[s.g1_pos] = 1'b1;
      end
      if ({1'b0, s.g1_rank} + 4'd1 == s.g1_total) begin
        mask = mask | below_g1;
      end
    end else begin
      mask = rem_mask;
      mask[s.first_g1] = bin;
    end
    rem_mask <= mask;
  end

  // Run of signs and remaining values
  logic [3:0] extra_count;
  logic [4:0] beyond_eight;

  // The run follows the last greater-1 flag, whose bin counts among the
  // flags equal to 1, or the greater-2 flag.
  assign extra_count = (s.phase == PH_GREATER1 && bin) ? s.g1_count : s.g1_count == 4'd0 ? 4'd0 : s.g1_count - 4'd1;
  assign beyond_eight = s.num_sig - {1'b0, s.g1_total};
  assign run_start = advance && to_run[select];
  assign start_signs = s.num_sig - {4'd0, s.hidden};
  assign start_base3 = s.phase == PH_GREATER2 && bin;
  assign start_base2_end = {1'b0, extra_count} + {4'd0, start_base3};
  assign start_values = beyond_eight + start_base2_end;
  assign start_parity = s.num_sig[0] ^ s.g1_count[0] ^ (s.phase == PH_GREATER1 && bin) ^ start_base3;

  // Sealing, header tokens and the end of a visible block
  assign seal = advance && !fault && ((s.phase == PH_RUN && run_end) || ends_sig[select]);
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

      // A block cut short after it became visible ends with sub-block 0 as zeros.
      if (header_load) begin
        visible <= 1'b1;
      end else if (res_abort || range_error || (seal && s.cur_idx == 6'd0)) begin
        visible <= 1'b0;
      end

      if ((res_abort || range_error) && visible && !(seal && s.cur_idx == 6'd0)) begin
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
  assign header_load = advance && !res_abort && !fault
                    && ((s.claim_a && s.last_sb == 6'd0) || (to_zero[select] && s.cur_idx == 6'd1));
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

  // The uncoded sub-blocks of a block are given back with the claim of its
  // sub-block 0, from registered state.
  assign claim = advance && (s.claim_a || s.claim_b);
  assign claim_amount = s.claim_a ? s.need : 8'd2;
  assign release_space = claim && s.claim_b;
  assign release_amount = {1'b0, s.uncoded, 1'b0};

endmodule
