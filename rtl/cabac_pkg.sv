// Shared constants and small functions of the CABAC decoder.
package cabac_pkg;

  // ENGINE OPERATIONS
  localparam logic [2:0] OP_NONE      = 3'd0;
  localparam logic [2:0] OP_REGULAR   = 3'd1;
  localparam logic [2:0] OP_BYPASS    = 3'd2;
  localparam logic [2:0] OP_TERMINATE = 3'd3;
  localparam logic [2:0] OP_INIT      = 3'd4;
  localparam logic [2:0] OP_RAW       = 3'd5;
  localparam logic [2:0] OP_ALIGN     = 3'd6;
  localparam logic [2:0] OP_LOAD      = 3'd7;

  // CONTEXT INDEX MAP
  localparam int CTX_COUNT          = 154;
  localparam int CTX_SAO_MERGE      = 0;
  localparam int CTX_SAO_TYPE       = 1;
  localparam int CTX_SPLIT_CU       = 2;
  localparam int CTX_TQ_BYPASS      = 5;
  localparam int CTX_CU_SKIP        = 6;
  localparam int CTX_PRED_MODE      = 9;
  localparam int CTX_PART_MODE      = 10;
  localparam int CTX_PREV_INTRA     = 14;
  localparam int CTX_CHROMA_PRED    = 15;
  localparam int CTX_RQT_ROOT_CBF   = 16;
  localparam int CTX_MERGE_FLAG     = 17;
  localparam int CTX_MERGE_IDX      = 18;
  localparam int CTX_INTER_PRED     = 19;
  localparam int CTX_REF_IDX        = 24;
  localparam int CTX_MVP_FLAG       = 26;
  localparam int CTX_SPLIT_TRANSFORM = 27;
  localparam int CTX_CBF_LUMA       = 30;
  localparam int CTX_CBF_CHROMA     = 32;
  localparam int CTX_MVD_GREATER0   = 36;
  localparam int CTX_MVD_GREATER1   = 37;
  localparam int CTX_CU_QP_DELTA    = 38;
  localparam int CTX_TRANSFORM_SKIP = 40;
  localparam int CTX_LAST_X_PREFIX  = 42;
  localparam int CTX_LAST_Y_PREFIX  = 60;
  localparam int CTX_CODED_SUB_BLOCK = 78;
  localparam int CTX_SIG_COEFF      = 82;
  localparam int CTX_GREATER1       = 124;
  localparam int CTX_GREATER2       = 148;

  // SYNTAX RECORD TYPES
  localparam logic [5:0] REC_SLICE       = 6'h01;
  localparam logic [5:0] REC_CTU         = 6'h02;
  localparam logic [5:0] REC_SAO         = 6'h03;
  localparam logic [5:0] REC_CU          = 6'h04;
  localparam logic [5:0] REC_PU          = 6'h05;
  localparam logic [5:0] REC_MVD         = 6'h06;
  localparam logic [5:0] REC_INTRA       = 6'h07;
  localparam logic [5:0] REC_PCM         = 6'h08;
  localparam logic [5:0] REC_TU          = 6'h09;
  localparam logic [5:0] REC_END_SUBSET  = 6'h0A;
  localparam logic [5:0] REC_END_SEGMENT = 6'h0B;
  localparam logic [5:0] REC_ERROR       = 6'h3F;

  // PARAMETER WORD KINDS
  localparam logic [3:0] PARAM_SLICE        = 4'd1;
  localparam logic [3:0] PARAM_ADDRESS      = 4'd2;
  localparam logic [3:0] PARAM_SEQUENCE     = 4'd3;
  localparam logic [3:0] PARAM_TILE_COLUMNS = 4'd4;
  localparam logic [3:0] PARAM_TILE_ROWS    = 4'd5;

  // ERROR CAUSES
  localparam int ERR_OVERRUN     = 0;
  localparam int ERR_EARLY_PARAM = 1;
  localparam int ERR_RANGE       = 2;
  localparam int ERR_PARAMETER   = 3;

  // SNAPSHOT SLOTS
  localparam logic SLOT_WPP       = 1'b0;
  localparam logic SLOT_DEPENDENT = 1'b1;

  // First context of a last_sig_coeff_x_prefix for a block size and component
  function automatic logic [7:0] last_prefix_ctx(input logic [2:0] log2_size, input logic chroma, input logic [3:0] bin_index);
    logic [4:0] offset;
    logic [2:0] shift;
    logic [4:0] size_step;
    size_step = {2'b00, log2_size} - 5'd2;
    if (chroma) begin
      offset = 5'd15;
      shift = log2_size - 3'd2;
    end else begin
      offset = size_step + size_step + size_step + (({2'b00, log2_size} - 5'd1) >> 2);
      shift = (log2_size + 3'd1) >> 2;
    end
    return 8'(CTX_LAST_X_PREFIX) + 8'(offset) + 8'(bin_index >> shift);
  endfunction

  // Context of the first bin of residual_coding() for a block
  function automatic logic [7:0] residual_first_ctx(input logic [2:0] log2_size, input logic chroma, input logic ts_enabled, input logic tq_bypass);
    if (ts_enabled && !tq_bypass && log2_size == 3'd2)
      return 8'(CTX_TRANSFORM_SKIP) + 8'(chroma);
    return last_prefix_ctx(log2_size, chroma, 4'd0);
  endfunction

endpackage
