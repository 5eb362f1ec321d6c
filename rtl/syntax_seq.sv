// Syntax sequencer: slice, CTU, quadtree, CU, PU and TU parsing of the CABAC decoder.
module syntax_seq
  import cabac_pkg::*;
#(
  parameter int BYPASS_LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // front end
  input  logic        param_valid,
  input  logic [63:0] param_data,
  output logic        param_ready,
  input  logic        early_param,
  input  logic        overrun,
  output logic        seg_drop,

  // ring node picture size
  input  logic        cfg_ready,
  input  logic [13:0] cfg_pic_width,
  input  logic [12:0] cfg_pic_height,
  input  logic [2:0]  cfg_log2_ctb,
  output logic        cfg_take,

  // bin engine
  output logic [2:0]  seq_op,
  output logic [4:0]  seq_raw_len,
  output logic [7:0]  seq_idx0,
  output logic [7:0]  seq_idx1,
  output logic [2:0]  seq_bypass_used,
  input  logic        done,
  input  logic        bin,
  input  logic [BYPASS_LANES-1:0] bypass_bins,
  input  logic [15:0] raw_value,
  input  logic        res_owner,

  // context store
  output logic        init_start,
  output logic [6:0]  init_qp,
  output logic [1:0]  init_type,
  output logic        save_start,
  output logic        restore_start,
  output logic        slot,
  input  logic        ctx_busy,

  // residual decoder
  output logic        res_start,
  output logic [12:0] res_x0,
  output logic [12:0] res_y0,
  output logic [2:0]  res_log2_size,
  output logic [2:0]  res_cbf,
  output logic        res_chroma_parent,
  output logic [1:0]  res_scan_idx_luma,
  output logic [1:0]  res_scan_idx_chroma,
  output logic        res_tq_bypass,
  output logic        res_ts_enabled,
  output logic        res_sdh_enabled,
  output logic [7:0]  seq_resume_idx,
  output logic        res_abort,
  input  logic        res_range_error,

  // syntax records
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        rec_last,
  input  logic [4:0]  rec_space,

  // status and counters
  output logic [3:0]  err_set,
  output logic        cnt_busy,
  output logic        cnt_bubble,
  output logic        cnt_segment,
  output logic        cnt_ctu
);

  // STATES
  localparam logic [5:0] S_IDLE           = 6'd0;
  localparam logic [5:0] S_CFG_TAKE       = 6'd1;
  localparam logic [5:0] S_CFG_HOLD       = 6'd2;
  localparam logic [5:0] S_CFG_WAIT       = 6'd3;
  localparam logic [5:0] S_WALK_START     = 6'd4;
  localparam logic [5:0] S_WALK_WAIT      = 6'd5;
  localparam logic [5:0] S_SLICE_REC      = 6'd6;
  localparam logic [5:0] S_CTU_SETUP      = 6'd7;
  localparam logic [5:0] S_CTU_READ       = 6'd8;
  localparam logic [5:0] S_CTX_START      = 6'd9;
  localparam logic [5:0] S_CTX_HOLD       = 6'd10;
  localparam logic [5:0] S_CTX_WAIT       = 6'd11;
  localparam logic [5:0] S_NODE_EVAL      = 6'd12;
  localparam logic [5:0] S_NODE_LOAD      = 6'd13;
  localparam logic [5:0] S_NODE_NEXT      = 6'd14;
  localparam logic [5:0] S_CTU_END        = 6'd15;
  localparam logic [5:0] S_SAVE_START     = 6'd16;
  localparam logic [5:0] S_SAVE_HOLD      = 6'd17;
  localparam logic [5:0] S_SAVE_WAIT      = 6'd18;
  localparam logic [5:0] S_END_SLICE      = 6'd19;
  localparam logic [5:0] S_END_SUBSET     = 6'd20;
  localparam logic [5:0] S_SUBSET_ALIGN   = 6'd21;
  localparam logic [5:0] S_CTU_ADVANCE    = 6'd22;
  localparam logic [5:0] S_SEG_END        = 6'd23;
  localparam logic [5:0] S_SEG_SAVE       = 6'd24;
  localparam logic [5:0] S_ERROR          = 6'd25;
  localparam logic [5:0] S_ERROR_REC      = 6'd26;
  localparam logic [5:0] S_SAO_MERGE_LEFT = 6'd27;
  localparam logic [5:0] S_SAO_MERGE_UP   = 6'd28;
  localparam logic [5:0] S_SAO_TYPE       = 6'd29;
  localparam logic [5:0] S_BYPASS         = 6'd30;
  localparam logic [5:0] S_SPLIT_CU       = 6'd31;
  localparam logic [5:0] S_TQ_BYPASS      = 6'd32;
  localparam logic [5:0] S_SKIP           = 6'd33;
  localparam logic [5:0] S_PRED_MODE      = 6'd34;
  localparam logic [5:0] S_PART_MODE      = 6'd35;
  localparam logic [5:0] S_PCM_FLAG       = 6'd36;
  localparam logic [5:0] S_PCM_ALIGN      = 6'd37;
  localparam logic [5:0] S_PCM_RAW        = 6'd38;
  localparam logic [5:0] S_PCM_INIT       = 6'd39;
  localparam logic [5:0] S_PREV_INTRA     = 6'd40;
  localparam logic [5:0] S_CHROMA         = 6'd41;
  localparam logic [5:0] S_MERGE_FLAG     = 6'd42;
  localparam logic [5:0] S_MERGE_IDX      = 6'd43;
  localparam logic [5:0] S_INTER_PRED     = 6'd44;
  localparam logic [5:0] S_REF_IDX        = 6'd45;
  localparam logic [5:0] S_MVD_G0         = 6'd46;
  localparam logic [5:0] S_MVD_G1         = 6'd47;
  localparam logic [5:0] S_MVP            = 6'd48;
  localparam logic [5:0] S_RQT_ROOT       = 6'd49;
  localparam logic [5:0] S_SPLIT_TF       = 6'd50;
  localparam logic [5:0] S_CBF_CB         = 6'd51;
  localparam logic [5:0] S_CBF_CR         = 6'd52;
  localparam logic [5:0] S_CBF_LUMA       = 6'd53;
  localparam logic [5:0] S_QPD            = 6'd54;

  // BYPASS GROUP KINDS AND FIELDS
  localparam logic [2:0] KIND_SAO    = 3'd0;
  localparam logic [2:0] KIND_INTRA  = 3'd1;
  localparam logic [2:0] KIND_CHROMA = 3'd2;
  localparam logic [2:0] KIND_PART   = 3'd3;
  localparam logic [2:0] KIND_UNARY  = 3'd4;
  localparam logic [2:0] KIND_MVD    = 3'd5;
  localparam logic [2:0] KIND_QPD    = 3'd6;
  localparam logic [2:0] FIELD_TYPE   = 3'd0;
  localparam logic [2:0] FIELD_OFFSET = 3'd1;
  localparam logic [2:0] FIELD_SIGN   = 3'd2;
  localparam logic [2:0] FIELD_PREFIX = 3'd5;

  // CONTEXT STORE TASKS
  localparam logic [1:0] TASK_NONE     = 2'd0;
  localparam logic [1:0] TASK_INIT     = 2'd1;
  localparam logic [1:0] TASK_RESTORE0 = 2'd2;
  localparam logic [1:0] TASK_RESTORE1 = 2'd3;

  // CTU KINDS
  localparam logic [1:0] CTU_NEXT    = 2'd0;
  localparam logic [1:0] CTU_SEGMENT = 2'd1;
  localparam logic [1:0] CTU_SUBSET  = 2'd2;

  localparam logic [1:0] PRED_L0 = 2'd0;
  localparam logic [1:0] PRED_L1 = 2'd1;
  localparam logic [1:0] PRED_BI = 2'd2;

  typedef struct packed {
    logic [5:0]  st;
    logic [1:0]  ctu_kind;
    logic        need_init;
    logic        sao_pending;
    logic        sao_comp;
    logic [2:0]  bkind;
    logic [1:0]  bcomp;
    logic [5:0]  nx;
    logic [5:0]  ny;
    logic [2:0]  nlog2;
    logic [5:0]  cx;
    logic [5:0]  cy;
    logic [2:0]  clog2;
    logic        tqb;
    logic        skip;
    logic        intra;
    logic        pcm;
    logic [2:0]  part;
    logic        amp_part;
    logic [1:0]  pbin;
    logic        pbit1;
    logic [1:0]  pu;
    logic [2:0]  npu;
    logic        merge;
    logic        merge0;
    logic [1:0]  ipred;
    logic        ibin;
    logic        list;
    logic        rbin;
    logic        mcomp;
    logic [1:0]  g0;
    logic [1:0]  g1;
    logic [3:0]  prev;
    logic [5:0]  tx;
    logic [5:0]  ty;
    logic [2:0]  tlog2;
    logic [2:0]  tdepth;
    logic        tsplit;
    logic [4:0]  cb;
    logic [4:0]  cr;
    logic        cbf_luma;
    logic        qpd_coded;
    logic [2:0]  qcnt;
    logic [10:0] pcm_count;
  } ctrl_t;

  typedef struct packed {
    logic        slice_rec;
    logic        ctu_start;
    logic        cu_entry;
    logic        cu_header;
    logic        pu_end;
    logic        pu_begin;
    logic [1:0]  pu_index;
    logic        pu_merge;
    logic [1:0]  pu_ipred;
    logic        merge_group;
    logic        ref_group;
    logic        mvp;
    logic        intra_end;
    logic        chroma4;
    logic        tu_end;
    logic [5:0]  tu_x;
    logic [5:0]  tu_y;
    logic [2:0]  tu_log2;
    logic [2:0]  tu_depth;
    logic        tu_luma;
    logic        tu_cb;
    logic        tu_cr;
    logic        tu_qpd;
    logic        qpd_end;
    logic        qpd_group;
    logic [2:0]  qpd_abs;
    logic        qg_reset;
    logic        sao_merge;
    logic        sao_merge_left;
    logic        sao_zero;
    logic        sao_group;
    logic [1:0]  sao_comp;
    logic        pcm_sample;
    logic        pcm_last;
    logic        end_subset;
    logic        end_segment;
    logic        error_rec;
  } event_t;

  typedef struct packed {
    ctrl_t       c;
    event_t      e;
    logic        res_go;
    logic [2:0]  res_cbf;
    logic        bp_load;
    logic [2:0]  bp_kind;
    logic [2:0]  bp_field;
    logic [1:0]  bp_index;
    logic [4:0]  bp_limit;
    logic [1:0]  ctx_task;
    logic        save_slot0;
    logic        save_slot1;
    logic        take_cfg;
  } step_t;

  ctrl_t  ctrl;
  ctrl_t  ctrl_next;
  step_t  next_step [2];
  step_t  chosen;

  // PARAMETERS
  logic        param_enable;
  logic        param_complete;
  logic        param_error;
  logic        skip_mode;
  logic        first_slice;
  logic        dependent;
  logic [1:0]  slice_type;
  logic [6:0]  slice_qp;
  logic        cabac_init;
  logic        sao_luma;
  logic        sao_chroma;
  logic [3:0]  num_ref_l0_minus1;
  logic [3:0]  num_ref_l1_minus1;
  logic        mvd_l1_zero;
  logic [2:0]  max_merge_cand;
  logic [17:0] segment_ts;
  logic [17:0] slice_ts;
  logic [9:0]  segment_column;
  logic [8:0]  segment_row;
  logic [2:0]  log2_min_cb;
  logic [2:0]  log2_min_tb;
  logic [2:0]  log2_max_tb;
  logic [2:0]  max_depth_inter;
  logic [2:0]  max_depth_intra;
  logic        amp_enabled;
  logic        pcm_enabled;
  logic [2:0]  log2_min_pcm;
  logic [2:0]  log2_max_pcm;
  logic [3:0]  pcm_depth_luma;
  logic [3:0]  pcm_depth_chroma;
  logic [3:0]  depth_luma;
  logic [3:0]  depth_chroma;
  logic        sdh_enabled;
  logic        qp_delta_enabled;
  logic [1:0]  qp_delta_depth;
  logic        ts_enabled;
  logic        tq_bypass_enabled;
  logic        wpp_enabled;
  logic        tiles_enabled;
  logic        dependent_enabled;
  logic [4:0]  tile_columns_minus1;
  logic [4:0]  tile_rows_minus1;
  logic [20*9-1:0] column_starts;
  logic [22*9-1:0] row_starts;

  seq_param u_param (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .enable              (param_enable),
    .skip_mode           (skip_mode),
    .param_valid         (param_valid),
    .param_data          (param_data),
    .param_ready         (param_ready),
    .complete            (param_complete),
    .error               (param_error),
    .first_slice         (first_slice),
    .dependent           (dependent),
    .slice_type          (slice_type),
    .slice_qp            (slice_qp),
    .cabac_init          (cabac_init),
    .sao_luma            (sao_luma),
    .sao_chroma          (sao_chroma),
    .num_ref_l0_minus1   (num_ref_l0_minus1),
    .num_ref_l1_minus1   (num_ref_l1_minus1),
    .mvd_l1_zero         (mvd_l1_zero),
    .max_merge_cand      (max_merge_cand),
    .segment_ts          (segment_ts),
    .slice_ts            (slice_ts),
    .segment_column      (segment_column),
    .segment_row         (segment_row),
    .log2_min_cb         (log2_min_cb),
    .log2_min_tb         (log2_min_tb),
    .log2_max_tb         (log2_max_tb),
    .max_depth_inter     (max_depth_inter),
    .max_depth_intra     (max_depth_intra),
    .amp_enabled         (amp_enabled),
    .pcm_enabled         (pcm_enabled),
    .log2_min_pcm        (log2_min_pcm),
    .log2_max_pcm        (log2_max_pcm),
    .pcm_depth_luma      (pcm_depth_luma),
    .pcm_depth_chroma    (pcm_depth_chroma),
    .depth_luma          (depth_luma),
    .depth_chroma        (depth_chroma),
    .sdh_enabled         (sdh_enabled),
    .qp_delta_enabled    (qp_delta_enabled),
    .qp_delta_depth      (qp_delta_depth),
    .ts_enabled          (ts_enabled),
    .tq_bypass_enabled   (tq_bypass_enabled),
    .wpp_enabled         (wpp_enabled),
    .tiles_enabled       (tiles_enabled),
    .dependent_enabled   (dependent_enabled),
    .tile_columns_minus1 (tile_columns_minus1),
    .tile_rows_minus1    (tile_rows_minus1),
    .column_starts       (column_starts),
    .row_starts          (row_starts)
  );

  // CTU WALK
  logic        walk_start;
  logic        walk_advance;
  logic        walk_ready;
  logic        walk_error;
  logic [8:0]  ctb_column;
  logic [8:0]  ctb_row;
  logic [17:0] ctb_ts;
  logic [12:0] ctb_x;
  logic [12:0] ctb_y;
  logic [6:0]  rem_width;
  logic [6:0]  rem_height;
  logic        ctu_avail_left;
  logic        ctu_avail_up;
  logic        ctu_avail_upright;
  logic        first_in_tile;
  logic        row_start;
  logic        second_in_row;
  logic        last_in_row;
  logic        last_in_tile;
  logic        last_in_picture;
  logic        word_last;

  seq_ctu_walk u_walk (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .pic_width           (cfg_pic_width),
    .pic_height          (cfg_pic_height),
    .log2_ctb            (cfg_log2_ctb),
    .tiles_enabled       (tiles_enabled),
    .tile_columns_minus1 (tile_columns_minus1),
    .tile_rows_minus1    (tile_rows_minus1),
    .column_starts       (column_starts),
    .row_starts          (row_starts),
    .segment_column      (segment_column[8:0]),
    .segment_row         (segment_row),
    .segment_ts          (segment_ts),
    .slice_ts            (slice_ts),
    .start               (walk_start),
    .advance             (walk_advance),
    .ready               (walk_ready),
    .error               (walk_error),
    .column              (ctb_column),
    .row                 (ctb_row),
    .address_ts          (ctb_ts),
    .ctb_x               (ctb_x),
    .ctb_y               (ctb_y),
    .rem_width           (rem_width),
    .rem_height          (rem_height),
    .avail_left          (ctu_avail_left),
    .avail_up            (ctu_avail_up),
    .avail_upright       (ctu_avail_upright),
    .first_in_tile       (first_in_tile),
    .row_start           (row_start),
    .second_in_row       (second_in_row),
    .last_in_row         (last_in_row),
    .last_in_tile        (last_in_tile),
    .last_in_picture     (last_in_picture),
    .word_last           (word_last)
  );

  // HISTORY
  logic        hist_load;
  logic        hist_store;
  logic        hist_busy;
  logic [1:0]  above_ce;
  logic        above_we;
  logic [6:0]  above_addr;
  logic [63:0] above_wdata;
  logic [63:0] above_rdata0;
  logic [63:0] above_rdata1;
  logic        cu_write;
  logic [1:0]  cu_depth;
  logic [1:0]  depth_left;
  logic [1:0]  depth_above;
  logic        skip_left;
  logic        skip_above;
  logic [5:0]  cand_left0;
  logic [5:0]  cand_left2;
  logic [5:0]  cand_above0;
  logic [5:0]  cand_above1;
  logic        mode_write;
  logic [5:0]  mode_pu0;
  logic [5:0]  mode_pu1;
  logic [5:0]  mode_pu2;
  logic [5:0]  mode_pu3;

  seq_history u_history (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .log2_ctb     (cfg_log2_ctb),
    .ctb_x        (ctb_x[12:3]),
    .row_parity   (ctb_row[0]),
    .avail_left   (ctu_avail_left),
    .ctu_load     (hist_load),
    .ctu_store    (hist_store),
    .word_last    (word_last),
    .load_busy    (hist_busy),
    .above_ce     (above_ce),
    .above_we     (above_we),
    .above_addr   (above_addr),
    .above_wdata  (above_wdata),
    .above_rdata0 (above_rdata0),
    .above_rdata1 (above_rdata1),
    .cu_write     (cu_write),
    .cu_x         (ctrl.cx),
    .cu_y         (ctrl.cy),
    .cu_log2      (ctrl.clog2),
    .cu_depth     (cu_depth),
    .cu_skip      (ctrl.skip),
    .cu_intra     (ctrl.intra),
    .mode_write   (mode_write),
    .mode_nxn     (ctrl.part == 3'd3 && ctrl.intra),
    .mode_pu0     (mode_pu0),
    .mode_pu1     (mode_pu1),
    .mode_pu2     (mode_pu2),
    .mode_pu3     (mode_pu3),
    .query_x      (ctrl.nx[5:3]),
    .query_y      (ctrl.ny[5:3]),
    .depth_left   (depth_left),
    .depth_above  (depth_above),
    .skip_left    (skip_left),
    .skip_above   (skip_above),
    .cand_left0   (cand_left0),
    .cand_left2   (cand_left2),
    .cand_above0  (cand_above0),
    .cand_above1  (cand_above1)
  );

  sram_128x64 u_above0 (
    .clk   (clk),
    .ce    (above_ce[0]),
    .we    (above_we),
    .addr  (above_addr),
    .wdata (above_wdata),
    .rdata (above_rdata0)
  );

  sram_128x64 u_above1 (
    .clk   (clk),
    .ce    (above_ce[1]),
    .we    (above_we),
    .addr  (above_addr),
    .wdata (above_wdata),
    .rdata (above_rdata1)
  );

  // BYPASS GROUPS
  logic        bp_load;
  logic        bp_step;
  logic [2:0]  bp_used;
  logic        bp_ended;
  logic [19:0] sao_abs;
  logic [3:0]  sao_sign;
  logic [4:0]  sao_band;
  logic [1:0]  sao_eo;
  logic        sao_is_band;
  logic [7:0]  intra_mpm;
  logic [19:0] intra_rem;
  logic [2:0]  intra_count;
  logic [1:0]  chroma_value;
  logic        part_bit;
  logic [3:0]  ones;
  logic [9:0]  mvd_prefix;
  logic [31:0] mvd_suffix;
  logic [1:0]  mvd_sign;
  logic        mvd_overflow;
  logic [3:0]  qpd_prefix;
  logic [7:0]  qpd_suffix;
  logic        qpd_sign;
  logic        qpd_overflow;

  seq_bypass #(
    .BYPASS_LANES (BYPASS_LANES)
  ) u_bypass (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .load         (bp_load),
    .load_kind    (chosen.bp_kind),
    .load_field   (chosen.bp_field),
    .load_index   (chosen.bp_index),
    .load_limit   (chosen.bp_limit),
    .step         (bp_step),
    .lane_bins    (bypass_bins),
    .used         (bp_used),
    .ended        (bp_ended),
    .pu_count     (ctrl.npu),
    .prev_flags   (ctrl.prev),
    .greater0     (ctrl.g0[1]),
    .greater1     (ctrl.g1[1]),
    .start_greater0 (chosen.c.g0[0]),
    .start_greater1 (chosen.c.g1),
    .sao_abs      (sao_abs),
    .sao_sign     (sao_sign),
    .sao_band     (sao_band),
    .sao_eo       (sao_eo),
    .sao_is_band  (sao_is_band),
    .intra_mpm    (intra_mpm),
    .intra_rem    (intra_rem),
    .intra_count  (intra_count),
    .chroma_value (chroma_value),
    .part_bit     (part_bit),
    .ones         (ones),
    .mvd_prefix   (mvd_prefix),
    .mvd_suffix   (mvd_suffix),
    .mvd_sign     (mvd_sign),
    .mvd_overflow (mvd_overflow),
    .qpd_prefix   (qpd_prefix),
    .qpd_suffix   (qpd_suffix),
    .qpd_sign     (qpd_sign),
    .qpd_overflow (qpd_overflow)
  );

  // INTRA MODES
  logic        intra_cu_start;
  logic        intra_dc_write;
  logic        chroma_known;
  logic        intra_started;
  logic [2:0]  chroma_syntax;
  logic [1:0]  scan_luma;
  logic [1:0]  scan_chroma;
  logic        modes_ready;
  logic        modes_busy;

  seq_intra_mode u_intra (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .cu_start      (intra_cu_start),
    .cand_left0    (cand_left0),
    .cand_left2    (cand_left2),
    .cand_above0   (cand_above0),
    .cand_above1   (cand_above1),
    .dc_write      (intra_dc_write),
    .intra         (ctrl.intra),
    .nxn           (ctrl.part == 3'd3),
    .prev_flags    (ctrl.prev),
    .mpm_idx       (intra_mpm),
    .rem_mode      (intra_rem),
    .syntax_count  (intra_started ? intra_count : 3'd0),
    .chroma_valid  (chroma_known),
    .chroma_syntax (chroma_syntax),
    .quadrant      ({ctrl.ty[ctrl.clog2 - 3'd1], ctrl.tx[ctrl.clog2 - 3'd1]}),
    .scan_luma     (scan_luma),
    .scan_chroma   (scan_chroma),
    .ready         (modes_ready),
    .busy          (modes_busy),
    .mode_write    (mode_write),
    .mode_pu0      (mode_pu0),
    .mode_pu1      (mode_pu1),
    .mode_pu2      (mode_pu2),
    .mode_pu3      (mode_pu3)
  );

  // RECORDS
  logic [2:0]  push_valid;
  logic [64:0] push_data [3];
  logic [2:0]  queue_free;
  logic [1:0]  push_count;
  logic        credit_ok;

  seq_records u_records (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push_valid  (push_valid),
    .push_data0  (push_data[0]),
    .push_data1  (push_data[1]),
    .push_data2  (push_data[2]),
    .free        (queue_free),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .rec_space   (rec_space)
  );

  // Every engine operation and every record state needs room for the three
  // records that one step can produce, counting the pushes of this cycle.
  assign credit_ok = queue_free >= 3'd3 + 3'(push_count);

  // DERIVED SLICE VALUES
  logic        slice_i;
  logic        slice_b;
  logic [2:0]  qg_log2;
  logic [4:0]  sao_max_luma;
  logic [4:0]  sao_max_chroma;
  logic [2:0]  max_trafo_depth;
  logic        intra_split;
  logic        inter_split;
  logic [4:0]  tt_split_present;
  logic [4:0]  tt_split_inferred;
  logic        nb_avail_left;
  logic        nb_avail_above;
  logic [1:0]  nb_depth_left;
  logic [1:0]  nb_depth_above;
  logic        nb_skip_left;
  logic        nb_skip_above;

  assign slice_i = slice_type == 2'd2;
  assign slice_b = slice_type == 2'd0;
  assign qg_log2 = cfg_log2_ctb - {1'b0, qp_delta_depth};
  assign sao_max_luma = depth_luma == 4'd8 ? 5'd7 : depth_luma == 4'd9 ? 5'd15 : 5'd31;
  assign sao_max_chroma = depth_chroma == 4'd8 ? 5'd7 : depth_chroma == 4'd9 ? 5'd15 : 5'd31;
  assign intra_split = ctrl.intra && ctrl.part == 3'd3;
  assign inter_split = max_depth_inter == 3'd0 && !ctrl.intra && ctrl.part != 3'd0;
  assign max_trafo_depth = ctrl.intra ? max_depth_intra + 3'(intra_split) : max_depth_inter;

  always_comb begin
    for (int d = 0; d < 5; d++) begin
      logic [2:0] size;
      size = ctrl.clog2 - 3'(d);
      tt_split_present[d] = size <= log2_max_tb && size > log2_min_tb && 3'(d) < max_trafo_depth
                         && !(intra_split && d == 0) && ctrl.clog2 > 3'(d);
      tt_split_inferred[d] = size > log2_max_tb || (d == 0 && (intra_split || inter_split));
    end
  end

  function automatic logic pcm_possible(input logic [2:0] size);
    return pcm_enabled && size >= log2_min_pcm && size <= log2_max_pcm;
  endfunction

  function automatic logic [1:0] cqt_depth(input logic [2:0] size);
    return 2'(cfg_log2_ctb - size);
  endfunction

  // CONTEXT OF THE BIN OF A STATE
  typedef struct packed {
    logic [5:0] st;
    logic [2:0] nlog2;
    logic [2:0] clog2;
    logic [2:0] part;
    logic [1:0] pbin;
    logic       ibin;
    logic       rbin;
    logic [2:0] tlog2;
    logic [2:0] tdepth;
    logic [2:0] qcnt;
  } ctx_key_t;


  function automatic logic [7:0] ctx_of(input ctx_key_t c);
    logic [1:0] depth;
    logic [1:0] increment;
    logic       small_pu;
    depth = cqt_depth(c.nlog2);
    increment = 2'(nb_avail_left && nb_depth_left > depth) + 2'(nb_avail_above && nb_depth_above > depth);
    small_pu = c.clog2 == 3'd3 && (c.part == 3'd1 || c.part == 3'd2);
    case (c.st)
      S_SAO_MERGE_LEFT: return 8'(CTX_SAO_MERGE);
      S_SAO_MERGE_UP:   return 8'(CTX_SAO_MERGE);
      S_SAO_TYPE:       return 8'(CTX_SAO_TYPE);
      S_SPLIT_CU:       return 8'(CTX_SPLIT_CU) + 8'(increment);
      S_TQ_BYPASS:      return 8'(CTX_TQ_BYPASS);
      S_SKIP:           return 8'(CTX_CU_SKIP) + 8'(nb_avail_left && nb_skip_left) + 8'(nb_avail_above && nb_skip_above);
      S_PRED_MODE:      return 8'(CTX_PRED_MODE);
      S_PART_MODE: begin
        if (c.pbin == 2'd2) begin
          return 8'(CTX_PART_MODE) + (c.clog2 == log2_min_cb ? 8'd2 : 8'd3);
        end
        return 8'(CTX_PART_MODE) + 8'(c.pbin);
      end
      S_PREV_INTRA:     return 8'(CTX_PREV_INTRA);
      S_CHROMA:         return 8'(CTX_CHROMA_PRED);
      S_RQT_ROOT:       return 8'(CTX_RQT_ROOT_CBF);
      S_MERGE_FLAG:     return 8'(CTX_MERGE_FLAG);
      S_MERGE_IDX:      return 8'(CTX_MERGE_IDX);
      S_INTER_PRED: begin
        if (!c.ibin && !small_pu) begin
          return 8'(CTX_INTER_PRED) + 8'(cqt_depth(c.clog2));
        end
        return 8'(CTX_INTER_PRED) + 8'd4;
      end
      S_REF_IDX:        return 8'(CTX_REF_IDX) + 8'(c.rbin);
      S_MVP:            return 8'(CTX_MVP_FLAG);
      S_SPLIT_TF:       return 8'(CTX_SPLIT_TRANSFORM) + 8'd5 - 8'(c.tlog2);
      S_CBF_LUMA:       return 8'(CTX_CBF_LUMA) + 8'(c.tdepth == 3'd0);
      S_CBF_CB:         return 8'(CTX_CBF_CHROMA) + 8'(c.tdepth);
      S_CBF_CR:         return 8'(CTX_CBF_CHROMA) + 8'(c.tdepth);
      S_MVD_G0:         return 8'(CTX_MVD_GREATER0);
      S_MVD_G1:         return 8'(CTX_MVD_GREATER1);
      S_QPD:            return 8'(CTX_CU_QP_DELTA) + 8'(c.qcnt != 3'd0);
      default:          return 8'd0;
    endcase
  endfunction

  // QUADTREE AND CODING UNIT STEPS
  function automatic step_t intra_first(input step_t s);
    s.c.intra = 1'b1;
    if (s.c.clog2 == log2_min_cb) begin
      s.c.st = S_PART_MODE;
      s.c.pbin = 2'd0;
    end else begin
      s.c.part = 3'd0;
      s.c.npu = 3'd1;
      s.c.pu = 2'd0;
      if (pcm_possible(s.c.clog2)) begin
        s.c.st = S_PCM_FLAG;
      end else begin
        s.e.cu_header = 1'b1;
        s.c.st = S_PREV_INTRA;
      end
    end
    return s;
  endfunction

  function automatic step_t cu_enter(input step_t s);
    s.e.cu_entry = 1'b1;
    s.c.cx = s.c.nx;
    s.c.cy = s.c.ny;
    s.c.clog2 = s.c.nlog2;
    s.c.tqb = 1'b0;
    s.c.skip = 1'b0;
    s.c.intra = slice_i;
    s.c.pcm = 1'b0;
    s.c.part = 3'd0;
    s.c.amp_part = 1'b0;
    s.c.pbin = 2'd0;
    s.c.pu = 2'd0;
    s.c.npu = 3'd1;
    s.c.merge0 = 1'b0;
    s.c.prev = 4'd0;
    if (tq_bypass_enabled) begin
      s.c.st = S_TQ_BYPASS;
    end else if (!slice_i) begin
      s.c.st = S_SKIP;
    end else begin
      s = intra_first(s);
    end
    return s;
  endfunction

  function automatic step_t node_first(input step_t s);
    if (s.c.nlog2 > log2_min_cb) begin
      s.c.st = S_SPLIT_CU;
    end else begin
      s = cu_enter(s);
    end
    return s;
  endfunction

  function automatic step_t sao_type_first(input step_t s);
    s.c.st = S_SAO_TYPE;
    s.c.sao_comp = !sao_luma;
    return s;
  endfunction

  // TRANSFORM TREE STEPS
  function automatic step_t tt_enter(input step_t s, input logic [5:0] x, input logic [5:0] y, input logic [2:0] depth);
    logic [2:0] size;
    logic       parent_cb;
    logic       parent_cr;
    size = s.c.clog2 - depth;
    parent_cb = depth == 3'd0 || s.c.cb[depth - 3'd1];
    parent_cr = depth == 3'd0 || s.c.cr[depth - 3'd1];
    s.c.tx = x;
    s.c.ty = y;
    s.c.tdepth = depth;
    s.c.tlog2 = size;
    s.c.tsplit = tt_split_inferred[depth];
    s.c.cb[depth] = 1'b0;
    s.c.cr[depth] = 1'b0;
    s.c.cbf_luma = 1'b0;
    if (tt_split_present[depth]) begin
      s.c.st = S_SPLIT_TF;
    end else if (size > 3'd2 && parent_cb) begin
      s.c.st = S_CBF_CB;
    end else if (size > 3'd2 && parent_cr) begin
      s.c.st = S_CBF_CR;
    end else begin
      s.c.st = S_CBF_LUMA;
    end
    return s;
  endfunction

  function automatic step_t tu_next(input step_t s);
    logic       found;
    logic [2:0] level;
    logic [2:0] size;
    logic [5:0] mask;
    logic [5:0] x;
    logic [5:0] y;
    logic       x_bit;
    logic       y_bit;
    found = 1'b0;
    level = 3'd0;
    x = s.c.tx;
    y = s.c.ty;
    for (int e = 1; e <= 4; e++) begin
      size = s.c.clog2 - 3'(e);
      if (3'(e) <= s.c.tdepth && !(s.c.tx[size] && s.c.ty[size])) begin
        found = 1'b1;
        level = 3'(e);
      end
    end
    if (!found) begin
      s.c.st = S_NODE_NEXT;
    end else begin
      size = s.c.clog2 - level;
      mask = 6'((7'd2 << size) - 7'd1);
      x_bit = s.c.tx[size];
      y_bit = s.c.ty[size];
      x = (s.c.tx & ~mask) | (6'(!x_bit || y_bit) << size);
      y = (s.c.ty & ~mask) | (6'(x_bit || y_bit) << size);
      s = tt_enter(s, x, y, level);
    end
    return s;
  endfunction

  function automatic step_t tu_finish(input step_t s, input logic qpd_here);
    logic       chroma_cb;
    logic       chroma_cr;
    logic       last_block;
    logic       decode_cb;
    logic       decode_cr;
    if (s.c.tlog2 == 3'd2) begin
      chroma_cb = s.c.cb[s.c.tdepth - 3'd1];
      chroma_cr = s.c.cr[s.c.tdepth - 3'd1];
    end else begin
      chroma_cb = s.c.cb[s.c.tdepth];
      chroma_cr = s.c.cr[s.c.tdepth];
    end
    last_block = s.c.tx[2] && s.c.ty[2];
    decode_cb = chroma_cb && (s.c.tlog2 != 3'd2 || last_block);
    decode_cr = chroma_cr && (s.c.tlog2 != 3'd2 || last_block);
    s.e.tu_end = 1'b1;
    s.e.tu_x = s.c.tx;
    s.e.tu_y = s.c.ty;
    s.e.tu_log2 = s.c.tlog2;
    s.e.tu_depth = s.c.tdepth;
    s.e.tu_luma = s.c.cbf_luma;
    s.e.tu_cb = decode_cb;
    s.e.tu_cr = decode_cr;
    s.e.tu_qpd = qpd_here;
    s.res_cbf = {decode_cr, decode_cb, s.c.cbf_luma};
    s.res_go = s.c.cbf_luma || decode_cb || decode_cr;
    s = tu_next(s);
    return s;
  endfunction

  function automatic step_t tu_enter(input step_t s, input logic luma);
    logic chroma_any;
    if (s.c.tlog2 == 3'd2) begin
      chroma_any = s.c.cb[s.c.tdepth - 3'd1] || s.c.cr[s.c.tdepth - 3'd1];
    end else begin
      chroma_any = s.c.cb[s.c.tdepth] || s.c.cr[s.c.tdepth];
    end
    s.c.cbf_luma = luma;
    if ((luma || chroma_any) && qp_delta_enabled && !s.c.qpd_coded) begin
      s.c.st = S_QPD;
      s.c.qcnt = 3'd0;
      s.c.qpd_coded = 1'b1;
    end else begin
      s = tu_finish(s, 1'b0);
    end
    return s;
  endfunction

  function automatic step_t tt_leaf(input step_t s);
    if (s.c.intra || s.c.tdepth != 3'd0 || s.c.cb[s.c.tdepth] || s.c.cr[s.c.tdepth]) begin
      s.c.st = S_CBF_LUMA;
    end else begin
      s = tu_enter(s, 1'b1);
    end
    return s;
  endfunction

  function automatic step_t tt_after_chroma(input step_t s);
    if (s.c.tsplit) begin
      s = tt_enter(s, s.c.tx, s.c.ty, s.c.tdepth + 3'd1);
    end else begin
      s = tt_leaf(s);
    end
    return s;
  endfunction

  // PREDICTION UNIT STEPS
  function automatic step_t after_ref(input step_t s);
    s.c.g0 = 2'd0;
    s.c.g1 = 2'd0;
    s.c.mcomp = 1'b0;
    if (s.c.list && mvd_l1_zero && s.c.ipred == PRED_BI) begin
      s.c.st = S_MVP;
    end else begin
      s.c.st = S_MVD_G0;
    end
    return s;
  endfunction

  function automatic step_t list_begin(input step_t s, input logic list);
    s.c.list = list;
    s.c.rbin = 1'b0;
    if ((list ? num_ref_l1_minus1 : num_ref_l0_minus1) != 4'd0) begin
      s.c.st = S_REF_IDX;
    end else begin
      s = after_ref(s);
    end
    return s;
  endfunction

  function automatic step_t pu_clear(input step_t s);
    s.e.pu_begin = 1'b1;
    s.c.merge = 1'b0;
    s.c.ipred = PRED_L0;
    s.c.ibin = 1'b0;
    s.c.list = 1'b0;
    s.c.rbin = 1'b0;
    s.c.mcomp = 1'b0;
    s.c.g0 = 2'd0;
    s.c.g1 = 2'd0;
    return s;
  endfunction

  function automatic step_t tt_start(input step_t s);
    return tt_enter(s, s.c.cx, s.c.cy, 3'd0);
  endfunction

  function automatic step_t pu_finish(input step_t s);
    s.e.pu_end = 1'b1;
    s.e.pu_index = s.c.pu;
    s.e.pu_merge = s.c.merge || s.c.skip;
    s.e.pu_ipred = s.c.ipred;
    if (3'(s.c.pu) + 3'd1 < s.c.npu) begin
      s.c.pu = s.c.pu + 2'd1;
      s = pu_clear(s);
      s.c.st = S_MERGE_FLAG;
    end else if (s.c.skip) begin
      s.c.st = S_NODE_NEXT;
    end else if (!(s.c.part == 3'd0 && s.c.merge0)) begin
      s.c.st = S_RQT_ROOT;
    end else begin
      s = tt_start(s);
    end
    return s;
  endfunction

  function automatic step_t pu_begin(input step_t s);
    s = pu_clear(s);
    if (!s.c.skip) begin
      s.c.st = S_MERGE_FLAG;
    end else if (max_merge_cand > 3'd1) begin
      s.c.st = S_MERGE_IDX;
    end else begin
      s.e.pu_end = 1'b1;
      s.e.pu_index = 2'd0;
      s.e.pu_merge = 1'b1;
      s.e.pu_ipred = PRED_L0;
      s.c.st = S_NODE_NEXT;
    end
    return s;
  endfunction

  function automatic step_t part_final(input step_t s, input logic [2:0] part, input logic [2:0] count);
    s.c.part = part;
    s.c.npu = count;
    s.e.cu_header = 1'b1;
    return pu_begin(s);
  endfunction

  function automatic step_t bypass_start(input step_t s, input logic [2:0] kind, input logic [2:0] field,
                                         input logic [1:0] index, input logic [4:0] limit);
    s.c.st = S_BYPASS;
    s.c.bkind = kind;
    s.c.bcomp = index;
    s.bp_load = 1'b1;
    s.bp_kind = kind;
    s.bp_field = field;
    s.bp_index = index;
    s.bp_limit = limit;
    return s;
  endfunction

  // STEP
  // Both outcomes of the current bin are worked out from registered state;
  // the bin only selects one of them at the end of the cycle.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      step_t       s;
      logic        value;
      logic        found;
      logic [2:0]  level;
      logic [5:0]  mask;
      logic        x_bit;
      logic        y_bit;
      logic [11:0] total;
      logic [3:0]  ref_max;
      value = b[0];
      found = 1'b0;
      level = ctrl.nlog2;
      mask = 6'd0;
      x_bit = 1'b0;
      y_bit = 1'b0;
      total = 12'd3 << (2 * ctrl.clog2 - 3'd1);
      ref_max = ctrl.list ? num_ref_l1_minus1 : num_ref_l0_minus1;
      s = '0;
      s.c = ctrl;
      case (ctrl.st)
        S_IDLE: begin
          if (param_complete) begin
            s.c.st = first_slice ? S_CFG_TAKE : S_CFG_WAIT;
          end
        end
        S_CFG_TAKE: begin
          s.take_cfg = 1'b1;
          s.c.st = S_CFG_HOLD;
        end
        S_CFG_HOLD: begin
          s.c.st = S_CFG_WAIT;
        end
        S_CFG_WAIT: begin
          if (cfg_ready) begin
            s.c.st = S_WALK_START;
          end
        end
        S_WALK_START: begin
          s.c.st = S_WALK_WAIT;
        end
        S_WALK_WAIT: begin
          if (walk_ready) begin
            s.c.st = S_SLICE_REC;
          end
        end
        S_SLICE_REC: begin
          if (credit_ok) begin
            s.e.slice_rec = 1'b1;
            s.c.st = S_CTU_SETUP;
            s.c.ctu_kind = CTU_SEGMENT;
          end
        end
        S_CTU_SETUP: begin
          if (walk_ready && credit_ok) begin
            s.e.ctu_start = 1'b1;
            s.c.st = S_CTU_READ;
          end
        end
        S_CTU_READ: begin
          if (!hist_busy) begin
            s.c.st = s.c.ctu_kind == CTU_NEXT ? S_NODE_EVAL : S_CTX_START;
            s.c.need_init = s.c.ctu_kind != CTU_NEXT;
            s.c.sao_pending = sao_luma || sao_chroma;
            s.c.nx = 6'd0;
            s.c.ny = 6'd0;
            s.c.nlog2 = cfg_log2_ctb;
          end
        end
        S_CTX_START: begin
          if (!ctx_busy && !res_owner) begin
            s.c.st = S_CTX_HOLD;
            if (first_in_tile) begin
              s.ctx_task = TASK_INIT;
            end else if ((ctrl.ctu_kind == CTU_SUBSET || wpp_enabled) && row_start) begin
              s.ctx_task = ctu_avail_upright ? TASK_RESTORE0 : TASK_INIT;
            end else if (dependent) begin
              s.ctx_task = TASK_RESTORE1;
            end else begin
              s.ctx_task = TASK_INIT;
            end
          end
        end
        S_CTX_HOLD: begin
          s.c.st = S_CTX_WAIT;
        end
        S_CTX_WAIT: begin
          if (!ctx_busy) begin
            s.c.st = S_NODE_EVAL;
          end
        end
        S_NODE_EVAL: begin
          if (!modes_busy) begin
            if (ctrl.nlog2 >= qg_log2) begin
              s.e.qg_reset = 1'b1;
              s.c.qpd_coded = 1'b0;
            end
            if ({1'b0, ctrl.nx} >= rem_width || {1'b0, ctrl.ny} >= rem_height) begin
              s.c.st = S_NODE_NEXT;
            end else if ((7'({1'b0, ctrl.nx}) + (7'd1 << ctrl.nlog2) > rem_width
                          || 7'({1'b0, ctrl.ny}) + (7'd1 << ctrl.nlog2) > rem_height)
                         && ctrl.nlog2 > log2_min_cb) begin
              s.c.nlog2 = ctrl.nlog2 - 3'd1;
            end else begin
              s.c.st = S_NODE_LOAD;
            end
          end
        end
        S_NODE_LOAD: begin
          s.c.need_init = 1'b0;
          s.c.sao_pending = 1'b0;
          if (!ctrl.sao_pending) begin
            s = node_first(s);
          end else if (ctu_avail_left) begin
            s.c.st = S_SAO_MERGE_LEFT;
          end else if (ctu_avail_up) begin
            s.c.st = S_SAO_MERGE_UP;
          end else begin
            s = sao_type_first(s);
          end
        end
        S_NODE_NEXT: begin
          for (int l = 5; l >= 3; l--) begin
            if (3'(l) >= ctrl.nlog2 && 3'(l) < cfg_log2_ctb && !(ctrl.nx[l] && ctrl.ny[l])) begin
              found = 1'b1;
              level = 3'(l);
            end
          end
          mask = 6'((7'd2 << level) - 7'd1);
          x_bit = ctrl.nx[level];
          y_bit = ctrl.ny[level];
          if (!found) begin
            s.c.st = S_CTU_END;
          end else begin
            s.c.nx = (ctrl.nx & ~mask) | (6'(!x_bit || y_bit) << level);
            s.c.ny = (ctrl.ny & ~mask) | (6'(x_bit || y_bit) << level);
            s.c.nlog2 = level;
            s.c.st = S_NODE_EVAL;
          end
        end
        S_CTU_END: begin
          s.c.st = wpp_enabled && second_in_row ? S_SAVE_START : S_END_SLICE;
        end
        S_SAVE_START: begin
          if (!ctx_busy && !res_owner) begin
            s.save_slot0 = 1'b1;
            s.c.st = S_SAVE_HOLD;
          end
        end
        S_SAVE_HOLD: begin
          s.c.st = S_SAVE_WAIT;
        end
        S_SAVE_WAIT: begin
          if (!ctx_busy) begin
            s.c.st = S_END_SLICE;
          end
        end
        S_END_SLICE: begin
          if (value) begin
            s.c.st = S_SEG_END;
          end else if ((tiles_enabled && last_in_tile) || (wpp_enabled && last_in_row)) begin
            s.c.st = S_END_SUBSET;
          end else begin
            s.c.st = S_CTU_ADVANCE;
            s.c.ctu_kind = CTU_NEXT;
          end
        end
        S_END_SUBSET: begin
          s.e.end_subset = 1'b1;
          s.c.st = S_SUBSET_ALIGN;
        end
        S_SUBSET_ALIGN: begin
          s.c.st = S_CTU_ADVANCE;
          s.c.ctu_kind = CTU_SUBSET;
        end
        S_CTU_ADVANCE: begin
          s.c.st = S_CTU_SETUP;
        end
        S_SEG_END: begin
          if (credit_ok) begin
            s.e.end_segment = 1'b1;
            s.c.st = dependent_enabled ? S_SEG_SAVE : S_IDLE;
          end
        end
        S_SEG_SAVE: begin
          if (!ctx_busy && !res_owner) begin
            s.save_slot1 = 1'b1;
            s.c.st = S_IDLE;
          end
        end
        S_ERROR: begin
          s.c.st = S_ERROR_REC;
        end
        S_ERROR_REC: begin
          if (credit_ok && !res_owner) begin
            s.e.error_rec = 1'b1;
            s.c.st = S_IDLE;
          end
        end

        // SAO
        S_SAO_MERGE_LEFT: begin
          if (value) begin
            s.e.sao_merge = 1'b1;
            s.e.sao_merge_left = 1'b1;
            s = node_first(s);
          end else if (ctu_avail_up) begin
            s.c.st = S_SAO_MERGE_UP;
          end else begin
            s = sao_type_first(s);
          end
        end
        S_SAO_MERGE_UP: begin
          if (value) begin
            s.e.sao_merge = 1'b1;
            s = node_first(s);
          end else begin
            s = sao_type_first(s);
          end
        end
        S_SAO_TYPE: begin
          if (value) begin
            s = bypass_start(s, KIND_SAO, FIELD_TYPE, {1'b0, ctrl.sao_comp},
                             ctrl.sao_comp ? sao_max_chroma : sao_max_luma);
          end else begin
            s.e.sao_zero = 1'b1;
            s.e.sao_comp = {1'b0, ctrl.sao_comp};
            if (!ctrl.sao_comp && sao_chroma) begin
              s.c.sao_comp = 1'b1;
            end else begin
              s = node_first(s);
            end
          end
        end

        // BYPASS GROUP END
        S_BYPASS: begin
          case (ctrl.bkind)
            KIND_SAO: begin
              s.e.sao_group = 1'b1;
              s.e.sao_comp = ctrl.bcomp;
              if (ctrl.bcomp == 2'd0 && sao_chroma) begin
                s.c.st = S_SAO_TYPE;
                s.c.sao_comp = 1'b1;
              end else if (ctrl.bcomp == 2'd1) begin
                s = bypass_start(s, KIND_SAO, FIELD_OFFSET, 2'd2, sao_max_chroma);
              end else begin
                s = node_first(s);
              end
            end
            KIND_INTRA: begin
              s.c.st = S_CHROMA;
            end
            KIND_CHROMA: begin
              s.e.intra_end = 1'b1;
              s = tt_start(s);
            end
            KIND_PART: begin
              s.c.amp_part = 1'b1;
              s = part_final(s, ctrl.pbit1 ? 3'd4 : 3'd6, 3'd2);
            end
            KIND_UNARY: begin
              if (ctrl.bcomp == 2'd0) begin
                s.e.merge_group = 1'b1;
                s = pu_finish(s);
              end else begin
                s.e.ref_group = 1'b1;
                s = after_ref(s);
              end
            end
            KIND_MVD: begin
              s.c.st = S_MVP;
            end
            default: begin
              s.e.qpd_end = 1'b1;
              s.e.qpd_group = 1'b1;
              s.e.qpd_abs = ctrl.qcnt;
              s = tu_finish(s, 1'b1);
            end
          endcase
        end

        // CODING QUADTREE AND CODING UNIT
        S_SPLIT_CU: begin
          if (value) begin
            s.c.nlog2 = ctrl.nlog2 - 3'd1;
            if (ctrl.nlog2 - 3'd1 >= qg_log2) begin
              s.e.qg_reset = 1'b1;
              s.c.qpd_coded = 1'b0;
            end
            s = node_first(s);
          end else begin
            s = cu_enter(s);
          end
        end
        S_TQ_BYPASS: begin
          s.c.tqb = value;
          if (!slice_i) begin
            s.c.st = S_SKIP;
          end else begin
            s = intra_first(s);
          end
        end
        S_SKIP: begin
          if (value) begin
            s.c.skip = 1'b1;
            s = part_final(s, 3'd0, 3'd1);
          end else begin
            s.c.st = S_PRED_MODE;
          end
        end
        S_PRED_MODE: begin
          if (value) begin
            s = intra_first(s);
          end else begin
            s.c.intra = 1'b0;
            s.c.st = S_PART_MODE;
            s.c.pbin = 2'd0;
          end
        end
        S_PART_MODE: begin
          if (ctrl.intra) begin
            if (value) begin
              s.c.part = 3'd0;
              s.c.npu = 3'd1;
              if (pcm_possible(ctrl.clog2)) begin
                s.c.st = S_PCM_FLAG;
              end else begin
                s.e.cu_header = 1'b1;
                s.c.st = S_PREV_INTRA;
              end
            end else begin
              s.c.part = 3'd3;
              s.c.npu = 3'd4;
              s.e.cu_header = 1'b1;
              s.c.st = S_PREV_INTRA;
            end
            s.c.pu = 2'd0;
          end else begin
            case (ctrl.pbin)
              2'd0: begin
                if (value) begin
                  s = part_final(s, 3'd0, 3'd1);
                end else begin
                  s.c.pbin = 2'd1;
                end
              end
              2'd1: begin
                if (ctrl.clog2 > log2_min_cb && amp_enabled) begin
                  s.c.pbin = 2'd2;
                  s.c.pbit1 = value;
                end else if (value) begin
                  s = part_final(s, 3'd1, 3'd2);
                end else if (ctrl.clog2 == log2_min_cb && ctrl.clog2 > 3'd3) begin
                  s.c.pbin = 2'd2;
                end else begin
                  s = part_final(s, 3'd2, 3'd2);
                end
              end
              default: begin
                if (ctrl.clog2 > log2_min_cb) begin
                  if (value) begin
                    s = part_final(s, ctrl.pbit1 ? 3'd1 : 3'd2, 3'd2);
                  end else begin
                    s = bypass_start(s, KIND_PART, FIELD_TYPE, 2'd0, 5'd0);
                  end
                end else if (value) begin
                  s = part_final(s, 3'd2, 3'd2);
                end else begin
                  s = part_final(s, 3'd3, 3'd4);
                end
              end
            endcase
          end
        end
        S_PCM_FLAG: begin
          s.e.cu_header = 1'b1;
          if (value) begin
            s.c.pcm = 1'b1;
            s.c.st = S_PCM_ALIGN;
          end else begin
            s.c.st = S_PREV_INTRA;
          end
        end
        S_PCM_ALIGN: begin
          s.c.pcm_count = 11'd0;
          s.c.st = S_PCM_RAW;
        end
        S_PCM_RAW: begin
          s.e.pcm_sample = 1'b1;
          s.c.pcm_count = ctrl.pcm_count + 11'd1;
          if (12'(ctrl.pcm_count) + 12'd1 == total) begin
            s.e.pcm_last = 1'b1;
            s.c.st = S_PCM_INIT;
          end
        end
        S_PCM_INIT: begin
          s.c.st = S_NODE_NEXT;
        end
        S_PREV_INTRA: begin
          s.c.prev[3 - ctrl.pu] = value;
          if (3'(ctrl.pu) + 3'd1 < ctrl.npu) begin
            s.c.pu = ctrl.pu + 2'd1;
          end else begin
            s = bypass_start(s, KIND_INTRA, FIELD_TYPE, 2'd0, 5'd0);
          end
        end
        S_CHROMA: begin
          if (value) begin
            s = bypass_start(s, KIND_CHROMA, FIELD_TYPE, 2'd0, 5'd0);
          end else begin
            s.e.intra_end = 1'b1;
            s.e.chroma4 = 1'b1;
            s = tt_start(s);
          end
        end

        // PREDICTION UNIT
        S_MERGE_FLAG: begin
          s.c.merge = value;
          if (ctrl.pu == 2'd0) begin
            s.c.merge0 = value;
          end
          if (value) begin
            if (max_merge_cand > 3'd1) begin
              s.c.st = S_MERGE_IDX;
            end else begin
              s = pu_finish(s);
            end
          end else if (slice_b) begin
            s.c.st = S_INTER_PRED;
            s.c.ibin = 1'b0;
          end else begin
            s.c.ipred = PRED_L0;
            s = list_begin(s, 1'b0);
          end
        end
        S_MERGE_IDX: begin
          if (value && max_merge_cand > 3'd2) begin
            s = bypass_start(s, KIND_UNARY, FIELD_TYPE, 2'd0, 5'(max_merge_cand - 3'd2));
          end else begin
            s = pu_finish(s);
          end
        end
        S_INTER_PRED: begin
          if (!ctrl.ibin && !(ctrl.clog2 == 3'd3 && (ctrl.part == 3'd1 || ctrl.part == 3'd2))) begin
            if (value) begin
              s.c.ipred = PRED_BI;
              s = list_begin(s, 1'b0);
            end else begin
              s.c.ibin = 1'b1;
            end
          end else begin
            s.c.ipred = value ? PRED_L1 : PRED_L0;
            s = list_begin(s, value);
          end
        end
        S_REF_IDX: begin
          if (!value) begin
            s = after_ref(s);
          end else if (!ctrl.rbin) begin
            if (ref_max > 4'd1) begin
              s.c.rbin = 1'b1;
            end else begin
              s = after_ref(s);
            end
          end else if (ref_max > 4'd2) begin
            s = bypass_start(s, KIND_UNARY, FIELD_TYPE, 2'd1, 5'(ref_max - 4'd2));
          end else begin
            s = after_ref(s);
          end
        end
        S_MVD_G0: begin
          s.c.g0[ctrl.mcomp] = value;
          if (!ctrl.mcomp) begin
            s.c.mcomp = 1'b1;
          end else if (ctrl.g0[0]) begin
            s.c.st = S_MVD_G1;
            s.c.mcomp = 1'b0;
          end else if (value) begin
            s.c.st = S_MVD_G1;
          end else begin
            s.c.st = S_MVP;
          end
        end
        S_MVD_G1: begin
          s.c.g1[ctrl.mcomp] = value;
          if (!ctrl.mcomp && ctrl.g0[1]) begin
            s.c.mcomp = 1'b1;
          end else begin
            s = bypass_start(s, KIND_MVD, FIELD_PREFIX, 2'd0, 5'd0);
          end
        end
        S_MVP: begin
          s.e.mvp = 1'b1;
          if (!ctrl.list && ctrl.ipred == PRED_BI) begin
            s = list_begin(s, 1'b1);
          end else begin
            s = pu_finish(s);
          end
        end
        S_RQT_ROOT: begin
          if (value) begin
            s = tt_start(s);
          end else begin
            s.c.st = S_NODE_NEXT;
          end
        end

        // TRANSFORM TREE
        S_SPLIT_TF: begin
          s.c.tsplit = value;
          if (ctrl.tlog2 > 3'd2 && (ctrl.tdepth == 3'd0 || ctrl.cb[ctrl.tdepth - 3'd1])) begin
            s.c.st = S_CBF_CB;
          end else if (ctrl.tlog2 > 3'd2 && (ctrl.tdepth == 3'd0 || ctrl.cr[ctrl.tdepth - 3'd1])) begin
            s.c.st = S_CBF_CR;
          end else begin
            s = tt_after_chroma(s);
          end
        end
        S_CBF_CB: begin
          s.c.cb[ctrl.tdepth] = value;
          if (ctrl.tdepth == 3'd0 || ctrl.cr[ctrl.tdepth - 3'd1]) begin
            s.c.st = S_CBF_CR;
          end else begin
            s = tt_after_chroma(s);
          end
        end
        S_CBF_CR: begin
          s.c.cr[ctrl.tdepth] = value;
          s = tt_after_chroma(s);
        end
        S_CBF_LUMA: begin
          s = tu_enter(s, value);
        end
        S_QPD: begin
          if (!value) begin
            if (ctrl.qcnt == 3'd0) begin
              s.e.qpd_end = 1'b1;
              s.e.qpd_abs = 3'd0;
              s = tu_finish(s, 1'b1);
            end else begin
              s = bypass_start(s, KIND_QPD, FIELD_SIGN, 2'd0, 5'd0);
            end
          end else if (ctrl.qcnt == 3'd4) begin
            s.c.qcnt = 3'd5;
            s = bypass_start(s, KIND_QPD, FIELD_PREFIX, 2'd0, 5'd0);
          end else begin
            s.c.qcnt = ctrl.qcnt + 3'd1;
          end
        end
        default: begin
        end
      endcase
      next_step[b] = s;
    end
  end

  // OPERATION OF THE CYCLE
  logic [2:0] op_state;
  logic       stall;
  logic       issue;
  logic       advance;
  logic       taken;
  logic       load_skip;
  logic       bin_select;
  logic       handover_state;
  logic       segment_active;
  logic       error_now;
  logic [3:0] error_cause;

  always_comb begin
    case (ctrl.st)
      S_NODE_LOAD: op_state = ctrl.need_init ? OP_INIT : OP_LOAD;
      S_END_SLICE, S_END_SUBSET, S_PCM_FLAG: op_state = OP_TERMINATE;
      S_SUBSET_ALIGN, S_PCM_ALIGN: op_state = OP_ALIGN;
      S_PCM_RAW: op_state = OP_RAW;
      S_PCM_INIT: op_state = OP_INIT;
      S_BYPASS: op_state = OP_BYPASS;
      S_SAO_MERGE_LEFT, S_SAO_MERGE_UP, S_SAO_TYPE, S_SPLIT_CU, S_TQ_BYPASS, S_SKIP, S_PRED_MODE,
      S_PART_MODE, S_PREV_INTRA, S_CHROMA, S_MERGE_FLAG, S_MERGE_IDX, S_INTER_PRED, S_REF_IDX,
      S_MVD_G0, S_MVD_G1, S_MVP, S_RQT_ROOT, S_SPLIT_TF, S_CBF_CB, S_CBF_CR, S_CBF_LUMA,
      S_QPD: op_state = OP_REGULAR;
      default: op_state = OP_NONE;
    endcase
  end

  // The scan order of an intra TU needs its modes, so the bins that can hand
  // over to the residual decoder wait for the derivation.
  assign handover_state = ctrl.st == S_CBF_LUMA || ctrl.st == S_CBF_CR || ctrl.st == S_QPD
                       || (ctrl.st == S_BYPASS && ctrl.bkind == KIND_QPD);
  assign stall = res_owner || !credit_ok || (handover_state && ctrl.intra && !modes_ready);
  assign issue = op_state != OP_NONE && !stall && !overrun;
  // While the residual decoder still runs, the first context of the next
  // node goes out as seq_resume_idx, so the LOAD of that node is skipped.
  assign load_skip = ctrl.st == S_NODE_LOAD && res_owner && !ctrl.need_init;
  assign advance = op_state == OP_NONE || (issue && done) || load_skip;
  assign bin_select = op_state == OP_BYPASS ? 1'b0 : (op_state == OP_REGULAR || op_state == OP_TERMINATE) && bin;
  assign chosen = next_step[bin_select];
  assign taken = advance && (op_state != OP_BYPASS || bp_ended);
  assign bp_load = taken && chosen.bp_load;
  assign bp_step = issue && done && op_state == OP_BYPASS;

  // ERRORS
  logic       range_error;
  logic [3:0] cause;

  assign segment_active = ctrl.st != S_IDLE && ctrl.st != S_ERROR && ctrl.st != S_ERROR_REC
                       && ctrl.st != S_SEG_END && ctrl.st != S_SEG_SAVE;

  always_comb begin
    cause = 4'd0;
    cause[ERR_OVERRUN] = segment_active && op_state != OP_NONE && overrun;
    cause[ERR_EARLY_PARAM] = segment_active && early_param;
    cause[ERR_RANGE] = segment_active && (range_error || res_range_error);
    cause[ERR_PARAMETER] = param_error || walk_error || (ctrl.st == S_WALK_WAIT && segment_column[9])
                        || (ctrl.st == S_WALK_WAIT && walk_ready
                            && (log2_min_cb > cfg_log2_ctb || log2_max_tb > cfg_log2_ctb
                                || {1'b0, qp_delta_depth} > cfg_log2_ctb - log2_min_cb))
                        || (ctrl.st == S_END_SLICE && issue && done && !bin && last_in_picture);
    error_now = cause != 4'd0;
    error_cause = cause;
  end

  // STATE REGISTER
  logic ctrl_clk;

  always_comb begin
    ctrl_next = chosen.c;
    if (error_now) begin
      ctrl_next = ctrl;
      ctrl_next.st = S_ERROR;
    end
  end

  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (taken || error_now),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (reset) begin
      ctrl <= '0;
    end else begin
      ctrl <= ctrl_next;
    end
  end

  // ENGINE PORTS
  // A hand-over always concerns the TU held in ctrl, luma first if coded.
  function automatic logic [7:0] residual_ctx(input logic luma);
    if (luma) begin
      return residual_first_ctx(ctrl.tlog2, 1'b0, ts_enabled, ctrl.tqb);
    end
    return residual_first_ctx(ctrl.tlog2 == 3'd2 ? 3'd2 : ctrl.tlog2 - 3'd1, 1'b1, ts_enabled, ctrl.tqb);
  endfunction

  logic [7:0] candidate [2];
  ctx_key_t   key [2];
  ctx_key_t   key_now;

  assign key_now = '{st: ctrl.st, nlog2: ctrl.nlog2, clog2: ctrl.clog2, part: ctrl.part, pbin: ctrl.pbin,
                     ibin: ctrl.ibin, rbin: ctrl.rbin, tlog2: ctrl.tlog2, tdepth: ctrl.tdepth, qcnt: ctrl.qcnt};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      key[b] = '{st: next_step[b].c.st, nlog2: next_step[b].c.nlog2, clog2: next_step[b].c.clog2,
                 part: next_step[b].c.part, pbin: next_step[b].c.pbin, ibin: next_step[b].c.ibin,
                 rbin: next_step[b].c.rbin, tlog2: next_step[b].c.tlog2, tdepth: next_step[b].c.tdepth,
                 qcnt: next_step[b].c.qcnt};
      candidate[b] = next_step[b].res_go ? residual_ctx(next_step[b].res_cbf[0]) : ctx_of(key[b]);
    end
  end

  assign seq_op = issue ? op_state : OP_NONE;
  assign seq_idx0 = candidate[0];
  assign seq_idx1 = op_state == OP_REGULAR || op_state == OP_TERMINATE ? candidate[1] : candidate[0];
  assign seq_bypass_used = bp_used;
  assign seq_raw_len = 5'(ctrl.pcm_count < (11'd1 << (2 * ctrl.clog2)) ? pcm_depth_luma : pcm_depth_chroma);
  assign seq_resume_idx = ctrl.st == S_NODE_LOAD ? candidate[0] : ctx_of(key_now);

  // RESIDUAL HAND-OVER
  assign res_start = !error_now && taken && op_state != OP_NONE && chosen.res_go;
  assign res_x0 = ctb_x + {7'd0, ctrl.tx};
  assign res_y0 = ctb_y + {7'd0, ctrl.ty};
  assign res_log2_size = ctrl.tlog2;
  assign res_cbf = chosen.res_cbf;
  assign res_chroma_parent = ctrl.tlog2 == 3'd2;
  assign res_scan_idx_luma = ctrl.intra && ctrl.tlog2 <= 3'd3 ? scan_luma : 2'd0;
  assign res_scan_idx_chroma = ctrl.intra && ctrl.tlog2 <= 3'd3 ? scan_chroma : 2'd0;
  assign res_tq_bypass = ctrl.tqb;
  assign res_ts_enabled = ts_enabled;
  assign res_sdh_enabled = sdh_enabled;

  // SIDE EFFECTS OF THE STEP
  event_t events;
  logic   decoded;

  assign walk_start = ctrl.st == S_WALK_START;
  assign walk_advance = ctrl.st == S_CTU_ADVANCE;
  assign hist_load = ctrl.st == S_CTU_SETUP && walk_ready && credit_ok && !error_now;
  assign hist_store = ctrl.st == S_CTU_END;
  assign param_enable = ctrl.st == S_IDLE;
  assign decoded = res_owner ? done : issue && done
                   && (op_state == OP_REGULAR || op_state == OP_BYPASS || op_state == OP_TERMINATE);

  always_ff @(posedge clk) begin
    if (reset) begin
      events <= '0;
      skip_mode <= 1'b0;
      cfg_take <= 1'b0;
      init_start <= 1'b0;
      restore_start <= 1'b0;
      save_start <= 1'b0;
      err_set <= 4'd0;
      res_abort <= 1'b0;
      cnt_busy <= 1'b0;
      cnt_bubble <= 1'b0;
    end else begin
      events <= !error_now && taken ? chosen.e : '0;
      if (param_complete) begin
        skip_mode <= 1'b0;
      end else if (error_now) begin
        skip_mode <= 1'b1;
      end
      cfg_take <= !error_now && taken && chosen.take_cfg;
      init_start <= !error_now && taken && chosen.ctx_task == TASK_INIT;
      restore_start <= !error_now && advance
                    && (chosen.ctx_task == TASK_RESTORE0 || chosen.ctx_task == TASK_RESTORE1);
      save_start <= !error_now && taken && (chosen.save_slot0 || chosen.save_slot1);
      err_set <= error_now ? error_cause : 4'd0;
      res_abort <= error_now && res_owner;
      cnt_busy <= ctrl.st != S_IDLE;
      cnt_bubble <= ctrl.st != S_IDLE && !decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (taken && chosen.ctx_task != TASK_NONE) begin
      slot <= chosen.ctx_task == TASK_RESTORE1;
      init_qp <= slice_qp;
      init_type <= slice_i ? 2'd0 : (slice_type == 2'd1) == cabac_init ? 2'd2 : 2'd1;
    end else if (taken && (chosen.save_slot0 || chosen.save_slot1)) begin
      slot <= chosen.save_slot1;
    end
  end

  // NEIGHBOURS OF THE NODE
  always_ff @(posedge clk) begin
    if (ctrl.st == S_NODE_EVAL) begin
      nb_avail_left <= ctrl.nx != 6'd0 || ctu_avail_left;
      nb_avail_above <= ctrl.ny != 6'd0 || ctu_avail_up;
      nb_depth_left <= depth_left;
      nb_depth_above <= depth_above;
      nb_skip_left <= skip_left;
      nb_skip_above <= skip_above;
    end
  end

  // VALUE STAGE
  // Bins reach the values and records one cycle after they are decoded.
  logic        bin_q;
  logic [5:0]  state_q;
  logic        list_q;
  logic        rbin_q;
  logic        decoded_q;
  logic [9:0]  raw_q;
  logic [2:0]  merge_idx_value;
  logic [1:0][3:0] ref_value;
  logic [1:0]  mvp_value;
  logic [1:0][1:0][15:0] mvd_value;
  logic [6:0]  qp_delta;
  logic [2:0]  pcm_fill;
  logic [49:0] pcm_samples;

  always_ff @(posedge clk) begin
    if (reset) begin
      decoded_q <= 1'b0;
    end else begin
      decoded_q <= taken && !error_now && op_state != OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    bin_q <= bin;
    state_q <= ctrl.st;
    list_q <= ctrl.list;
    rbin_q <= ctrl.rbin;
    if (ctrl.st == S_PCM_RAW && issue && done) begin
      raw_q <= raw_value[9:0];
    end
  end

  // PREDICTION UNIT VALUES
  logic [2:0]  merge_idx_now;
  logic [1:0][3:0] ref_now;
  logic [1:0]  mvp_now;
  logic [1:0][1:0][15:0] mvd_now;
  logic        mvd_range;

  always_comb begin
    logic [16:0] magnitude;
    logic [4:0]  prefix;
    magnitude = 17'd0;
    prefix = 5'd0;
    merge_idx_now = merge_idx_value;
    ref_now = ref_value;
    mvp_now = mvp_value;
    mvd_now = mvd_value;
    mvd_range = 1'b0;
    if (decoded_q && state_q == S_MERGE_IDX) begin
      merge_idx_now = {2'd0, bin_q};
    end
    if (events.merge_group) begin
      merge_idx_now = 3'd1 + 3'(ones);
    end
    if (decoded_q && state_q == S_REF_IDX) begin
      ref_now[list_q] = {3'd0, bin_q} + {3'd0, rbin_q};
    end
    if (events.ref_group) begin
      ref_now[list_q] = 4'd2 + 4'(ones);
    end
    if (events.mvp) begin
      mvp_now[list_q] = bin_q;
      for (int k = 0; k < 2; k++) begin
        prefix = mvd_prefix[5 * k +: 5];
        if (!ctrl.g0[k]) begin
          magnitude = 17'd0;
        end else if (!ctrl.g1[k]) begin
          magnitude = 17'd1;
        end else begin
          magnitude = (17'd1 << (prefix + 5'd1)) + {1'b0, mvd_suffix[16 * k +: 16]};
        end
        if (magnitude > (mvd_sign[k] ? 17'd32768 : 17'd32767) || mvd_overflow) begin
          mvd_range = 1'b1;
        end
        mvd_now[list_q][k] = mvd_sign[k] ? 16'(17'd0 - magnitude) : magnitude[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (events.pu_begin) begin
      merge_idx_value <= 3'd0;
      ref_value <= '0;
      mvp_value <= 2'd0;
    end else begin
      merge_idx_value <= merge_idx_now;
      ref_value <= ref_now;
      mvp_value <= mvp_now;
    end
  end

  logic mvd_clk;

  clock_gate u_mvd_gate (
    .clk         (clk),
    .enable      (events.mvp || events.pu_begin),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (mvd_clk)
  );

  always_ff @(posedge mvd_clk) begin
    if (events.pu_begin && !events.mvp) begin
      mvd_value <= '0;
    end else begin
      mvd_value <= mvd_now;
    end
  end

  // CU_QP_DELTA VALUE
  logic [6:0] qp_now;
  logic       qp_range;
  logic [6:0] qp_limit;

  assign qp_limit = 7'd26 + 7'd3 * 7'(depth_luma - 4'd8);

  always_comb begin
    logic [8:0] magnitude;
    magnitude = 9'd0;
    qp_now = qp_delta;
    qp_range = 1'b0;
    if (events.qpd_end) begin
      if (!events.qpd_group) begin
        magnitude = 9'(events.qpd_abs);
      end else if (events.qpd_abs == 3'd5) begin
        magnitude = 9'd4 + (9'd1 << qpd_prefix) + {1'b0, qpd_suffix};
      end else begin
        magnitude = 9'(events.qpd_abs);
      end
      if (qpd_overflow || (qpd_sign ? magnitude > {2'd0, qp_limit} : magnitude > {2'd0, qp_limit} - 9'd1)) begin
        qp_range = 1'b1;
      end
      qp_now = events.qpd_group && qpd_sign ? 7'(9'd0 - magnitude) : magnitude[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      qp_delta <= 7'd0;
    end else if (events.qg_reset) begin
      qp_delta <= 7'd0;
    end else begin
      qp_delta <= qp_now;
    end
  end

  assign range_error = mvd_range || qp_range;

  // HISTORY AND MODE UPDATES
  assign cu_write = events.cu_header;
  assign cu_depth = cqt_depth(ctrl.clog2);
  assign intra_cu_start = events.cu_entry;
  assign intra_dc_write = events.cu_header && (!ctrl.intra || ctrl.pcm);

  always_ff @(posedge clk) begin
    if (reset) begin
      chroma_known <= 1'b0;
    end else if (events.cu_entry) begin
      chroma_known <= 1'b0;
    end else if (events.intra_end) begin
      chroma_known <= 1'b1;
    end
  end

  // The group counter still holds the previous CU until this CU's group starts.
  always_ff @(posedge clk) begin
    if (reset) begin
      intra_started <= 1'b0;
    end else if (bp_load && chosen.bp_kind == KIND_INTRA) begin
      intra_started <= 1'b1;
    end else if (events.cu_entry) begin
      intra_started <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (events.intra_end) begin
      chroma_syntax <= events.chroma4 ? 3'd4 : {1'b0, chroma_value};
    end
  end

  // PCM SAMPLES
  logic [2:0]  pcm_fill_now;
  logic [49:0] pcm_samples_now;
  logic        pcm_emit;

  always_comb begin
    pcm_samples_now = pcm_samples;
    pcm_fill_now = pcm_fill;
    pcm_emit = 1'b0;
    if (events.pcm_sample) begin
      pcm_samples_now[49 - 10 * pcm_fill -: 10] = raw_q;
      pcm_fill_now = pcm_fill + 3'd1;
      pcm_emit = pcm_fill_now == 3'd5 || events.pcm_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pcm_fill <= 3'd0;
    end else if (pcm_emit) begin
      pcm_fill <= 3'd0;
    end else begin
      pcm_fill <= pcm_fill_now;
    end
  end

  logic pcm_clk;

  clock_gate u_pcm_gate (
    .clk         (clk),
    .enable      (events.pcm_sample),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (pcm_clk)
  );

  always_ff @(posedge pcm_clk) begin
    pcm_samples <= pcm_emit ? 50'd0 : pcm_samples_now;
  end

  // ERROR RECORD FIELDS
  logic [3:0]  error_latched;
  logic [17:0] error_address;

  logic error_clk;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_now),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_latched <= error_cause;
    error_address <= walk_ready || ctrl.st > S_WALK_WAIT ? ctb_ts : segment_ts;
  end

  // RECORD ASSEMBLY
  function automatic logic [5:0] sao_field(input logic [4:0] magnitude, input logic negative);
    return negative ? 6'(6'd0 - {1'b0, magnitude}) : {1'b0, magnitude};
  endfunction

  always_comb begin
    logic [63:0] record [4];
    logic [3:0]  valid;
    logic [64:0] slot_data [3];
    logic [2:0]  slot_valid;
    logic [1:0]  k;
    logic [63:0] sao_record;
    record = '{default: '0};
    valid = 4'd0;

    sao_record = {REC_SAO, 2'(events.sao_comp), 1'b0, 1'b0, 2'd0, 5'd0, 2'd0, 21'd0, 24'd0};
    if (events.sao_group) begin
      sao_record[53:52] = sao_is_band ? 2'd1 : 2'd2;
      if (sao_is_band) begin
        sao_record[51:47] = sao_band;
      end else begin
        sao_record[46:45] = sao_eo;
      end
      for (int i = 0; i < 4; i++) begin
        sao_record[23 - 6 * i -: 6] = sao_field(sao_abs[19 - 5 * i -: 5],
                                                sao_is_band ? sao_sign[3 - i] : i >= 2);
      end
    end

    // Up to three records of one step, in bitstream order
    if (events.slice_rec) begin
      record[0] = {REC_SLICE, segment_ts, dependent, slice_type, slice_qp, 30'd0};
      valid[0] = 1'b1;
    end
    if (events.ctu_start) begin
      record[0] = {REC_CTU, 1'b0, ctb_column, ctb_row, ctb_ts, 21'd0};
      valid[0] = 1'b1;
    end
    if (events.sao_merge) begin
      for (int c = 0; c < 3; c++) begin
        record[c] = {REC_SAO, 2'(c), events.sao_merge_left, !events.sao_merge_left, 54'd0};
      end
      valid[0] = sao_luma;
      valid[1] = sao_chroma;
      valid[2] = sao_chroma;
      if (!sao_luma) begin
        record[0] = record[1];
        record[1] = record[2];
        valid[0] = 1'b1;
        valid[2] = 1'b0;
      end
    end
    if (events.sao_zero) begin
      record[0] = {REC_SAO, events.sao_comp, 56'd0};
      record[1] = {REC_SAO, 2'd2, 56'd0};
      valid[0] = 1'b1;
      valid[1] = events.sao_comp != 2'd0;
    end
    if (events.sao_group) begin
      record[0] = sao_record;
      valid[0] = 1'b1;
    end
    if (events.cu_header) begin
      record[0] = {REC_CU, ctb_x + {7'd0, ctrl.cx}, ctb_y + {7'd0, ctrl.cy}, ctrl.clog2, ctrl.tqb, ctrl.skip,
                   ctrl.intra, ctrl.amp_part ? ctrl.part | {2'd0, part_bit} : ctrl.part, ctrl.pcm, 22'd0};
      valid[0] = 1'b1;
    end
    if (events.pu_end) begin
      k = events.cu_header ? 2'd1 : 2'd0;
      record[k] = {REC_PU, events.pu_index, events.pu_merge, events.pu_merge ? merge_idx_now : 3'd0,
                   events.pu_merge || !slice_b ? PRED_L0 : events.pu_ipred,
                   events.pu_merge ? 4'd0 : ref_now[0], events.pu_merge ? 4'd0 : ref_now[1],
                   !events.pu_merge && mvp_now[0], !events.pu_merge && mvp_now[1], 40'd0};
      valid[k] = 1'b1;
      if (!events.pu_merge) begin
        record[k + 2'd1] = {REC_MVD, 1'b0, mvd_now[0][0], mvd_now[0][1], 25'd0};
        record[k + 2'd2] = {REC_MVD, 1'b1, mvd_now[1][0], mvd_now[1][1], 25'd0};
        valid[k + 2'd1] = events.pu_ipred != PRED_L1;
        valid[k + 2'd2] = events.pu_ipred != PRED_L0 && !(mvd_l1_zero && events.pu_ipred == PRED_BI);
        if (events.pu_ipred == PRED_L1) begin
          record[k + 2'd1] = record[k + 2'd2];
          valid[k + 2'd1] = 1'b1;
          valid[k + 2'd2] = 1'b0;
        end
      end
    end
    if (events.intra_end) begin
      record[0] = {REC_INTRA, ctrl.prev, intra_mpm, intra_rem, events.chroma4 ? 3'd4 : {1'b0, chroma_value}, 23'd0};
      valid[0] = 1'b1;
    end
    if (pcm_emit) begin
      record[0] = {REC_PCM, pcm_fill_now, 5'd0, pcm_samples_now};
      valid[0] = 1'b1;
    end
    if (events.tu_end) begin
      record[0] = {REC_TU, ctb_x + {7'd0, events.tu_x}, ctb_y + {7'd0, events.tu_y}, events.tu_log2,
                   events.tu_depth, events.tu_luma, events.tu_cb, events.tu_cr, events.tu_qpd, qp_now, 15'd0};
      valid[0] = 1'b1;
    end
    if (events.end_subset) begin
      record[0] = {REC_END_SUBSET, ctb_ts, 40'd0};
      valid[0] = 1'b1;
    end

    k = 2'd0;
    slot_data = '{default: '0};
    slot_valid = 3'd0;
    for (int r = 0; r < 3; r++) begin
      if (valid[r]) begin
        slot_data[k] = {1'b0, record[r]};
        slot_valid[k] = 1'b1;
        k = k + 2'd1;
      end
    end
    if (events.end_segment) begin
      slot_data[0] = {1'b1, REC_END_SEGMENT, ctb_ts, 40'd0};
      slot_valid = 3'd1;
      k = 2'd1;
    end
    if (events.error_rec) begin
      slot_data[0] = {1'b1, REC_ERROR, error_latched, error_address, 36'd0};
      slot_valid = 3'd1;
      k = 2'd1;
    end
    push_data = slot_data;
    push_valid = slot_valid;
    push_count = k;
  end

  // COUNTERS AND DROP
  always_ff @(posedge clk) begin
    if (reset) begin
      cnt_segment <= 1'b0;
      cnt_ctu <= 1'b0;
      seg_drop <= 1'b0;
    end else begin
      cnt_segment <= events.end_segment || events.error_rec;
      cnt_ctu <= events.ctu_start;
      seg_drop <= events.end_segment || events.error_rec;
    end
  end

endmodule
