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
  input  logic        data_start,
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] raw_value,         // PCM samples use bits 9:0
  // verilator lint_on UNUSEDSIGNAL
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
  localparam logic [5:0] S_CTU_START      = 6'd7;
  localparam logic [5:0] S_CTX_START      = 6'd8;
  localparam logic [5:0] S_CTX_HOLD       = 6'd9;
  localparam logic [5:0] S_CTX_WAIT       = 6'd10;
  localparam logic [5:0] S_NODE_LOAD      = 6'd11;
  localparam logic [5:0] S_SAVE_START     = 6'd12;
  localparam logic [5:0] S_SAVE_HOLD      = 6'd13;
  localparam logic [5:0] S_SAVE_WAIT      = 6'd14;
  localparam logic [5:0] S_END_SLICE      = 6'd15;
  localparam logic [5:0] S_END_SUBSET     = 6'd16;
  localparam logic [5:0] S_SUBSET_ALIGN   = 6'd17;
  localparam logic [5:0] S_SEG_END        = 6'd18;
  localparam logic [5:0] S_SEG_SAVE       = 6'd19;
  localparam logic [5:0] S_ERROR          = 6'd20;
  localparam logic [5:0] S_ERROR_REC      = 6'd21;
  localparam logic [5:0] S_SAO_MERGE_LEFT = 6'd22;
  localparam logic [5:0] S_SAO_MERGE_UP   = 6'd23;
  localparam logic [5:0] S_SAO_TYPE       = 6'd24;
  localparam logic [5:0] S_BYPASS         = 6'd25;
  localparam logic [5:0] S_SPLIT_CU       = 6'd26;
  localparam logic [5:0] S_TQ_BYPASS      = 6'd27;
  localparam logic [5:0] S_SKIP           = 6'd28;
  localparam logic [5:0] S_PRED_MODE      = 6'd29;
  localparam logic [5:0] S_PART_MODE      = 6'd30;
  localparam logic [5:0] S_PCM_FLAG       = 6'd31;
  localparam logic [5:0] S_PCM_ALIGN      = 6'd32;
  localparam logic [5:0] S_PCM_RAW        = 6'd33;
  localparam logic [5:0] S_PREV_INTRA     = 6'd34;
  localparam logic [5:0] S_CHROMA         = 6'd35;
  localparam logic [5:0] S_MERGE_FLAG     = 6'd36;
  localparam logic [5:0] S_MERGE_IDX      = 6'd37;
  localparam logic [5:0] S_INTER_PRED     = 6'd38;
  localparam logic [5:0] S_REF_IDX        = 6'd39;
  localparam logic [5:0] S_MVD_G0         = 6'd40;
  localparam logic [5:0] S_MVD_G1         = 6'd41;
  localparam logic [5:0] S_MVP            = 6'd42;
  localparam logic [5:0] S_RQT_ROOT       = 6'd43;
  localparam logic [5:0] S_SPLIT_TF       = 6'd44;
  localparam logic [5:0] S_CBF_CB         = 6'd45;
  localparam logic [5:0] S_CBF_CR         = 6'd46;
  localparam logic [5:0] S_CBF_LUMA       = 6'd47;
  localparam logic [5:0] S_QPD            = 6'd48;
  localparam logic [5:0] S_INIT           = 6'd49;
  localparam int         STATES           = 50;

  // BYPASS RUN KINDS, as in seq_bypass
  localparam logic [2:0] K_FIXED = 3'd0;
  localparam logic [2:0] K_TU    = 3'd1;
  localparam logic [2:0] K_SAO   = 3'd2;
  localparam logic [2:0] K_QPD   = 3'd3;
  localparam logic [2:0] K_INTRA = 3'd4;
  localparam logic [2:0] K_MVD   = 3'd5;

  // Purpose of a FIXED run (chroma mode or AMP position) and of a TU run (merge_idx or ref_idx)
  localparam logic P_CHROMA = 1'b0;
  localparam logic P_AMP    = 1'b1;
  localparam logic P_MERGE  = 1'b0;
  localparam logic P_REF    = 1'b1;

  // CONTEXT STORE TASKS
  localparam logic [1:0] TASK_NONE     = 2'd0;
  localparam logic [1:0] TASK_INIT     = 2'd1;
  localparam logic [1:0] TASK_RESTORE0 = 2'd2;
  localparam logic [1:0] TASK_RESTORE1 = 2'd3;

  // TARGETS OF THE NEXT-NODE LOOK-UP
  localparam logic [1:0] TARGET_SUCCESSOR = 2'd0;   // the node after the current leaf
  localparam logic [1:0] TARGET_CURRENT   = 2'd1;   // the current node, not yet started
  localparam logic [1:0] TARGET_NEXT_CTU  = 2'd2;   // the first node of the next CTU

  localparam logic [1:0] PRED_L0 = 2'd0;
  localparam logic [1:0] PRED_L1 = 2'd1;
  localparam logic [1:0] PRED_BI = 2'd2;

  typedef struct packed {
    logic [5:0]  st;
    logic        node_fresh;    // NODE_LOAD starts the current node rather than the next one
    logic        ctu_first;     // the CTU starts a substream
    logic        sao_pending;   // SAO comes before the current node
    logic [1:0]  sao_comp;
    logic [2:0]  bkind;
    logic        bpurpose;
    logic [5:0]  nx;            // node, and the coding unit once it is a leaf
    logic [5:0]  ny;
    logic [2:0]  nlog2;
    logic        tqb;
    logic        skip;
    logic        intra;
    logic        pcm;
    logic [2:0]  part;
    logic        amp;
    logic [1:0]  pbin;
    logic        pbit1;
    logic [1:0]  pu;
    logic [2:0]  npu;
    logic        pu_more;       // a PU follows the current one
    logic        merge;
    logic        merge0;
    logic [1:0]  ipred;
    logic        ibin;
    logic        list;
    logic        rbin;
    logic        mcomp;
    logic [1:0]  g0;
    logic [1:0]  g1;
    logic [3:0]  prev;          // PU 0 in bit 0
    logic [5:0]  tx;
    logic [5:0]  ty;
    logic [2:0]  tlog2;
    logic [2:0]  tdepth;
    logic [1:0]  quad;          // quarter of the CU that holds the TU
    logic [7:0]  tpath;         // index of the node at depths 1 to 4 on the way to the TU, depth 1 in 1:0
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
    logic        ctu_end;
    logic        cu_header;
    logic        pu_end;
    logic        pu_begin;
    logic [1:0]  pu_index;
    logic        pu_merge;
    logic [1:0]  pu_ipred;
    logic        merge_bin;
    logic        merge_run;
    logic        ref_bin;
    logic        ref_run;
    logic        mvp;
    logic        list;
    logic [1:0]  g0;
    logic [1:0]  g1;
    logic        intra_run;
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
    logic        qpd_run;
    logic [2:0]  qpd_abs;
    logic        qg_reset;
    logic        sao_merge;
    logic        sao_merge_left;
    logic        sao_zero;
    logic        sao_run;
    logic [1:0]  sao_comp;
    logic        pcm_sample;
    logic        pcm_last;
    logic        end_subset;
    logic        end_fault;     // end_of_slice_segment_flag or end_of_subset_one_bit is 0 where it must be 1
    logic        end_segment;
    logic        error_rec;
  } event_t;

  typedef struct packed {
    ctrl_t       c;
    event_t      e;
    logic        res_go;
    logic [2:0]  res_cbf;
    logic        bp_load;
  } step_t;

  ctrl_t  ctrl;
  ctrl_t  ctrl_next;

  // Decoded copies registered with ctrl
  logic [2:0]        op_state;
  logic [STATES-1:0] hot;
  logic [3:0]        depth_hot;  // quadtree depth of the current node
  logic [4:0]        tdepth_hot; // transform tree depth of the current TU node
  logic [6:2]        tsize_hot;  // size of the current TU node
  step_t  next_step [2];
  step_t  chosen;

  // PARAMETERS
  logic        param_enable;
  logic        param_complete;
  logic        param_error;
  logic        skip_mode;
  logic        picture_wait;
  logic        param_skipped;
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
    .picture_wait        (picture_wait),
    .param_valid         (param_valid),
    .param_data          (param_data),
    .param_ready         (param_ready),
    .data_start          (data_start),
    .complete            (param_complete),
    .error               (param_error),
    .skipped             (param_skipped),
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
  // The walk always describes the CTU after the current one, so its address,
  // availability and above-row word are ready when that CTU starts.
  logic        walk_start;
  logic        walk_advance;
  logic        walk_ready;
  logic        walk_error;
  logic [8:0]  next_column;
  logic [8:0]  next_row;
  logic [17:0] next_ts;
  logic [12:0] next_ctb_x;
  logic [12:0] next_ctb_y;
  logic [6:0]  next_rem_width;
  logic [6:0]  next_rem_height;
  logic        next_avail_left;
  logic        next_avail_up;
  logic        next_avail_upright;
  logic        next_first_in_tile;
  logic        next_row_start;
  logic        next_second_in_row;
  logic        next_last_in_row;
  logic        next_last_in_tile;
  logic        next_last_in_picture;
  logic        next_word_last;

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
    .column              (next_column),
    .row                 (next_row),
    .address_ts          (next_ts),
    .ctb_x               (next_ctb_x),
    .ctb_y               (next_ctb_y),
    .rem_width           (next_rem_width),
    .rem_height          (next_rem_height),
    .avail_left          (next_avail_left),
    .avail_up            (next_avail_up),
    .avail_upright       (next_avail_upright),
    .first_in_tile       (next_first_in_tile),
    .row_start           (next_row_start),
    .second_in_row       (next_second_in_row),
    .last_in_row         (next_last_in_row),
    .last_in_tile        (next_last_in_tile),
    .last_in_picture     (next_last_in_picture),
    .word_last           (next_word_last)
  );

  // CURRENT CTU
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
  logic        ctu_clk;
  logic        adopt_ctu;

  clock_gate u_ctu_gate (
    .clk         (clk),
    .enable      (adopt_ctu),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (ctu_clk)
  );

  always_ff @(posedge ctu_clk) begin
    ctb_column <= next_column;
    ctb_row <= next_row;
    ctb_ts <= next_ts;
    ctb_x <= next_ctb_x;
    ctb_y <= next_ctb_y;
    rem_width <= next_rem_width;
    rem_height <= next_rem_height;
    ctu_avail_left <= next_avail_left;
    ctu_avail_up <= next_avail_up;
    ctu_avail_upright <= next_avail_upright;
    first_in_tile <= next_first_in_tile;
    row_start <= next_row_start;
    second_in_row <= next_second_in_row;
    last_in_row <= next_last_in_row;
    last_in_tile <= next_last_in_tile;
    last_in_picture <= next_last_in_picture;
    word_last <= next_word_last;
  end

  // HISTORY
  logic        hist_write;
  logic        ctu_store;
  logic        next_above_ready;
  logic [1:0]  above_ce;
  logic        above_we;
  logic [6:0]  above_addr0;
  logic [6:0]  above_addr1;
  logic [63:0] above_wdata;
  logic [63:0] above_rdata0;
  logic [63:0] above_rdata1;
  logic [23:0] top_units;
  logic [23:0] left_units;
  logic [2:0]  next_top_first;

  seq_history u_history (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .log2_ctb       (cfg_log2_ctb),
    .cu_write       (hist_write),
    .cu_x           (ctrl.nx[5:3]),
    .cu_y           (ctrl.ny[5:3]),
    .cu_log2        (ctrl.nlog2),
    .cu_depth       (2'(cfg_log2_ctb - ctrl.nlog2)),
    .cu_skip        (ctrl.skip),
    .ctu_adopt      (adopt_ctu),
    .ctu_store      (ctu_store),
    .ctb_word       (ctb_x[12:6]),
    .ctb_unit       (ctb_x[5:3]),
    .row_parity     (ctb_row[0]),
    .word_last      (word_last),
    .next_valid     (walk_ready),
    .next_word      (next_ctb_x[12:6]),
    .next_unit      (next_ctb_x[5:3]),
    .next_row_parity (next_row[0]),
    .next_ready     (next_above_ready),
    .above_ce       (above_ce),
    .above_we       (above_we),
    .above_addr0    (above_addr0),
    .above_addr1    (above_addr1),
    .above_wdata    (above_wdata),
    .above_rdata0   (above_rdata0),
    .above_rdata1   (above_rdata1),
    .top_units      (top_units),
    .left_units     (left_units),
    .next_top_first (next_top_first)
  );

  sram_128x64 u_above0 (
    .clk   (clk),
    .ce    (above_ce[0]),
    .we    (above_we),
    .addr  (above_addr0),
    .wdata (above_wdata),
    .rdata (above_rdata0)
  );

  sram_128x64 u_above1 (
    .clk   (clk),
    .ce    (above_ce[1]),
    .we    (above_we),
    .addr  (above_addr1),
    .wdata (above_wdata),
    .rdata (above_rdata1)
  );

  // BYPASS RUNS
  // A run's length comes from the registered state in its first cycle.
  logic [4:0]  bp_length;
  logic        bp_load;
  logic        bp_step;
  logic [2:0]  bp_used;
  logic        bp_ended;
  logic [1:0]  fixed_bits;
  logic [3:0]  tu_value;
  logic        sao_is_band;
  logic [19:0] sao_abs;
  logic [8:0]  sao_tail;
  logic [1:0]  sao_eo;
  logic        sao_switch;
  logic [7:0]  run_mpm;
  logic [19:0] run_rem;
  logic [16:0] mvd_abs0;
  logic [16:0] mvd_abs1;
  logic [1:0]  mvd_sign;
  logic        mvd_out;
  logic [6:0]  qpd_value;
  logic        qpd_out;
  logic [6:0]  qp_limit;

  assign qp_limit = 7'd26 + 7'd3 * 7'(depth_luma - 4'd8);

  always_comb begin
    case (ctrl.bkind)
      K_FIXED: bp_length = ctrl.bpurpose == P_CHROMA ? 5'd2 : 5'd1;
      K_TU: bp_length = ctrl.bpurpose == P_MERGE ? {2'd0, max_merge_cand - 3'd2}
                      : {1'b0, (ctrl.list ? num_ref_l1_minus1 : num_ref_l0_minus1) - 4'd2};
      K_SAO: bp_length = ctrl.sao_comp == 2'd0 ? sao_max_luma : sao_max_chroma;
      default: bp_length = 5'(ctrl.qcnt);
    endcase
  end

  seq_bypass #(
    .BYPASS_LANES (BYPASS_LANES)
  ) u_bypass (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .start           (bp_load),
    .start_kind      (ctrl.bkind),
    .start_length    (bp_length),
    .start_component (ctrl.sao_comp),
    .start_prev      (ctrl.prev),
    .start_pu_count  (ctrl.npu),
    .start_greater0  (ctrl.g0),
    .start_greater1  (ctrl.g1),
    .qp_limit        (qp_limit),
    .step            (bp_step),
    .lane_bins       (bypass_bins),
    .used            (bp_used),
    .ended           (bp_ended),
    .fixed_bits      (fixed_bits),
    .tu_value        (tu_value),
    .sao_is_band     (sao_is_band),
    .sao_abs         (sao_abs),
    .sao_tail        (sao_tail),
    .sao_eo          (sao_eo),
    .sao_switch      (sao_switch),
    .intra_mpm       (run_mpm),
    .intra_rem       (run_rem),
    .mvd_abs0        (mvd_abs0),
    .mvd_abs1        (mvd_abs1),
    .mvd_sign        (mvd_sign),
    .mvd_range       (mvd_out),
    .qpd_value       (qpd_value),
    .qpd_range       (qpd_out)
  );

  // INTRA MODES
  logic        intra_cu_start;
  logic        intra_dc_fill;
  logic        intra_abort;
  logic        intra_fields;
  logic        intra_chroma;
  logic [2:0]  chroma_syntax;
  logic [7:0]  intra_mpm;
  logic [19:0] intra_rem;
  logic [1:0]  scan_luma;
  logic [1:0]  scan_chroma;
  logic        luma_ready;
  logic        chroma_ready;
  logic        intra_busy;
  logic [1:0]  quadrant;

  seq_intra_mode u_intra (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .cu_start      (intra_cu_start),
    .dc_fill       (intra_dc_fill),
    .cu_x          (ctrl.nx),
    .cu_y          (ctrl.ny),
    .cu_log2       (ctrl.nlog2),
    .cu_nxn        (ctrl.part == 3'd3),
    .avail_left    (ctu_avail_left),
    .abort         (intra_abort),
    .fields_valid  (intra_fields),
    .prev_flags    (ctrl.prev),
    .run_mpm       (run_mpm),
    .run_rem       (run_rem),
    .mpm_idx       (intra_mpm),
    .rem_mode      (intra_rem),
    .chroma_valid  (intra_chroma),
    .chroma_syntax (chroma_syntax),
    .quadrant      (quadrant),
    .scan_luma     (scan_luma),
    .scan_chroma   (scan_chroma),
    .luma_ready    (luma_ready),
    .chroma_ready  (chroma_ready),
    .busy          (intra_busy)
  );

  // RECORDS
  logic [2:0]  push_valid;
  logic [64:0] push_data [3];
  logic        credit_ok;

  seq_records u_records (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push_valid  (push_valid),
    .push_data0  (push_data[0]),
    .push_data1  (push_data[1]),
    .push_data2  (push_data[2]),
    .room        (credit_ok),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .rec_space   (rec_space)
  );

  // Every engine operation and every record state needs room for the three
  // records that one step can produce (credit_ok).

  logic        taken;

  function automatic logic ctu_gap(input logic [5:0] state);
    return state == S_SAVE_START || state == S_SAVE_HOLD || state == S_SAVE_WAIT || state == S_END_SLICE
        || state == S_CTU_START;
  endfunction

  // DERIVED SLICE VALUES
  logic        slice_i;
  logic        slice_b;
  logic [2:0]  qg_log2;
  logic [4:0]  sao_max_luma;
  logic [4:0]  sao_max_chroma;

  assign slice_i = slice_type == 2'd2;
  assign slice_b = slice_type == 2'd0;
  assign qg_log2 = cfg_log2_ctb - {1'b0, qp_delta_depth};
  assign sao_max_luma = depth_luma == 4'd8 ? 5'd7 : depth_luma == 4'd9 ? 5'd15 : 5'd31;
  assign sao_max_chroma = depth_chroma == 4'd8 ? 5'd7 : depth_chroma == 4'd9 ? 5'd15 : 5'd31;


  function automatic logic pcm_possible(input logic [2:0] size);
    return pcm_enabled && size >= log2_min_pcm && size <= log2_max_pcm;
  endfunction

  // Largest block size that fits in the rest of the CTU from a position
  function automatic logic [2:0] fit_log2(input logic [6:4] room);
    if (room[6]) begin
      return 3'd6;
    end
    if (room[5]) begin
      return 3'd5;
    end
    if (room[4]) begin
      return 3'd4;
    end
    return 3'd3;
  endfunction

  function automatic logic [2:0] smallest(input logic [2:0] a, input logic [2:0] b);
    return a < b ? a : b;
  endfunction

  // Properties of a node at each quadtree depth, registered so that the
  // steps and the candidates select them with the one-hot depth
  logic [3:0] min_cb_depth;     // the smallest CU size
  logic [3:0] split_depth;      // split_cu_flag is coded
  logic [3:0] pcm_depth;        // pcm_flag is coded for a 2Nx2N intra CU
  logic [3:0] qg_depth;         // a quantization group starts
  logic       at_min_cb;        // the current node has the smallest CU size

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      min_cb_depth[d] <= cfg_log2_ctb - 3'(d) == log2_min_cb;
      split_depth[d] <= cfg_log2_ctb - 3'(d) > log2_min_cb;
      pcm_depth[d] <= pcm_possible(cfg_log2_ctb - 3'(d));
      qg_depth[d] <= cfg_log2_ctb - 3'(d) >= qg_log2;
    end
  end

  assign at_min_cb = (depth_hot & min_cb_depth) != 4'd0;

  // An 8x4 or 4x8 PU, which has no bi-prediction
  logic small_pu;

  assign small_pu = ctrl.nlog2 == 3'd3 && (ctrl.part == 3'd1 || ctrl.part == 3'd2);

  // NEXT NODE
  // The node that follows the current leaf in z-scan, skipping nodes that lie
  // outside the picture and taking the implicit splits of nodes that cross
  // its edge. It is worked out every cycle from the current node, along with
  // the history of its neighbours and the context of its first bin.
  // Each level above the leaf gives a candidate, worked out in parallel
  // with its size after the implicit splits; the deepest one found wins.
  logic       succ_found;
  logic [5:0] succ_x;
  logic [5:0] succ_y;
  logic [2:0] succ_level;
  logic [2:0] succ_log2;

  always_comb begin
    succ_found = 1'b0;
    succ_x = '0;
    succ_y = '0;
    succ_level = '0;
    succ_log2 = '0;
    for (int level = 5; level >= 3; level--) begin
      logic [5:0] px;
      logic [5:0] py;
      logic [5:0] half;
      logic       x_ok;
      logic       y_ok;
      logic       found;
      logic [5:0] cx;
      logic [5:0] cy;
      logic [6:4] room_x;
      logic [6:4] room_y;
      half = 6'd1 << level;
      px = ctrl.nx & ~6'((7'd2 << level) - 7'd1);
      py = ctrl.ny & ~6'((7'd2 << level) - 7'd1);
      x_ok = {1'b0, px | half} < rem_width;
      y_ok = {1'b0, py | half} < rem_height;
      found = 1'b0;
      cx = px;
      cy = py;
      case ({ctrl.ny[level], ctrl.nx[level]})
        2'b00: begin
          found = x_ok || y_ok;
          cx = x_ok ? px | half : px;
          cy = x_ok ? py : py | half;
        end
        2'b01: begin
          found = y_ok;
          cy = py | half;
        end
        2'b10: begin
          found = x_ok;
          cx = px | half;
          cy = py | half;
        end
        default: begin
        end
      endcase
      room_x = 3'((rem_width - {1'b0, cx}) >> 4);
      room_y = 3'((rem_height - {1'b0, cy}) >> 4);
      if (3'(level) >= ctrl.nlog2 && 3'(level) < cfg_log2_ctb && found) begin
        succ_found = 1'b1;
        succ_x = cx;
        succ_y = cy;
        succ_level = 3'(level);
        succ_log2 = smallest(smallest(3'(level), fit_log2(room_x)), fit_log2(room_y));
      end
    end
  end

  // LOOK-UP TARGET, FIRST STAGE
  // The target node and whether its neighbours lie in the current CU, whose
  // depth and skip flag are taken from the control state because its history
  // write may still be on its way.
  logic [1:0] look_target;
  logic [1:0] target_state;
  logic [2:0] first_log2;
  logic [5:0] target_x;
  logic [5:0] target_y;
  logic [2:0] target_log2;
  logic       target_qg;
  logic       target_done;
  logic       target_ok;
  logic       left_in_cu;
  logic       above_in_cu;

  assign look_target = target_state;
  assign first_log2 = smallest(smallest(cfg_log2_ctb, fit_log2(next_rem_width[6:4])), fit_log2(next_rem_height[6:4]));

  always_comb begin
    logic [3:0] cu_first;
    logic [3:0] cu_end;
    case (look_target)
      TARGET_NEXT_CTU: begin
        target_x = '0;
        target_y = '0;
        target_log2 = first_log2;
        target_qg = 1'b1;
        target_done = 1'b0;
        target_ok = walk_ready && next_above_ready;
      end
      TARGET_CURRENT: begin
        target_x = ctrl.nx;
        target_y = ctrl.ny;
        target_log2 = ctrl.nlog2;
        target_qg = 1'b1;
        target_done = 1'b0;
        target_ok = 1'b1;
      end
      default: begin
        target_x = succ_x;
        target_y = succ_y;
        target_log2 = succ_log2;
        target_qg = succ_level >= qg_log2;
        target_done = !succ_found;
        target_ok = 1'b1;
      end
    endcase
    // 8-sample units of the current CU, which lies before the target in z-scan
    cu_first = {1'b0, ctrl.nx[5:3]};
    cu_end = cu_first + (4'd1 << (ctrl.nlog2 - 3'd3));
    left_in_cu = look_target == TARGET_SUCCESSOR && {1'b0, target_x[5:3]} == cu_end
              && {1'b0, target_y[5:3]} >= {1'b0, ctrl.ny[5:3]}
              && {1'b0, target_y[5:3]} < {1'b0, ctrl.ny[5:3]} + (4'd1 << (ctrl.nlog2 - 3'd3));
    above_in_cu = look_target == TARGET_SUCCESSOR
               && {1'b0, target_y[5:3]} == {1'b0, ctrl.ny[5:3]} + (4'd1 << (ctrl.nlog2 - 3'd3))
               && {1'b0, target_x[5:3]} >= cu_first && {1'b0, target_x[5:3]} < cu_end;
  end

  logic [5:0] stage_x;
  logic [5:0] stage_y;
  logic [2:0] stage_log2;
  logic       stage_qg;
  logic       stage_done;
  logic [1:0] stage_target;
  logic       stage_left_in_cu;
  logic       stage_above_in_cu;

  always_ff @(posedge clk) begin
    stage_x <= target_x;
    stage_y <= target_y;
    stage_log2 <= target_log2;
    stage_qg <= target_qg;
    stage_done <= target_done;
    stage_target <= look_target;
    stage_left_in_cu <= left_in_cu;
    stage_above_in_cu <= above_in_cu;
  end

  // LOOK-UP, SECOND STAGE: NEIGHBOURS AND FIRST CONTEXT OF THE TARGET
  logic [2:0] cu_info;
  logic [2:0] left_info;
  logic [2:0] above_info;
  logic       left_open;
  logic       above_open;
  logic [1:0] split_inc [4];
  logic [1:0] skip_inc;
  logic [7:0] target_ctx;
  logic       target_sao;
  logic [5:0] target_first;
  logic       target_header;

  assign cu_info = {ctrl.skip, 2'(cfg_log2_ctb - ctrl.nlog2)};

  always_comb begin
    if (stage_target == TARGET_NEXT_CTU) begin
      left_info = left_units[2:0];
      above_info = next_top_first;
      left_open = next_avail_left;
      above_open = next_avail_up;
    end else begin
      left_info = stage_left_in_cu ? cu_info : left_units[3 * stage_y[5:3] +: 3];
      above_info = stage_above_in_cu ? cu_info : top_units[3 * stage_x[5:3] +: 3];
      left_open = stage_x != 6'd0 || ctu_avail_left;
      above_open = stage_y != 6'd0 || ctu_avail_up;
    end
    for (int d = 0; d < 4; d++) begin
      split_inc[d] = 2'(left_open && left_info[1:0] > 2'(d)) + 2'(above_open && above_info[1:0] > 2'(d));
    end
    skip_inc = 2'(left_open && left_info[2]) + 2'(above_open && above_info[2]);
    if (stage_log2 > log2_min_cb) begin
      target_ctx = 8'(CTX_SPLIT_CU) + 8'(split_inc[2'(cfg_log2_ctb - stage_log2)]);
    end else if (tq_bypass_enabled) begin
      target_ctx = 8'(CTX_TQ_BYPASS);
    end else if (!slice_i) begin
      target_ctx = 8'(CTX_CU_SKIP) + 8'(skip_inc);
    end else begin
      target_ctx = 8'(CTX_PART_MODE);
    end

    // First state of the node once adopted
    target_sao = stage_target == TARGET_NEXT_CTU ? sao_luma || sao_chroma
               : stage_target == TARGET_CURRENT && ctrl.sao_pending;
    target_header = 1'b0;
    if (target_sao) begin
      target_first = (stage_target == TARGET_NEXT_CTU ? next_avail_left : ctu_avail_left) ? S_SAO_MERGE_LEFT
                   : (stage_target == TARGET_NEXT_CTU ? next_avail_up : ctu_avail_up) ? S_SAO_MERGE_UP
                   : S_SAO_TYPE;
    end else if (stage_log2 > log2_min_cb) begin
      target_first = S_SPLIT_CU;
    end else if (tq_bypass_enabled) begin
      target_first = S_TQ_BYPASS;
    end else if (!slice_i) begin
      target_first = S_SKIP;
    end else if (stage_log2 == log2_min_cb) begin
      target_first = S_PART_MODE;
    end else if (pcm_possible(stage_log2)) begin
      target_first = S_PCM_FLAG;
    end else begin
      target_first = S_PREV_INTRA;
      target_header = 1'b1;
    end
  end

  logic [5:0] look_x;
  logic [5:0] look_y;
  logic [2:0] look_log2;
  logic       look_qg;
  logic       look_done;
  logic [1:0] look_split_inc [4];
  logic [1:0] look_skip_inc;
  logic [7:0] look_ctx;      // first context of the adopted node
  logic       look_sao;
  logic [5:0] look_first;
  logic       look_header;

  always_ff @(posedge clk) begin
    look_x <= stage_x;
    look_y <= stage_y;
    look_log2 <= stage_log2;
    look_qg <= stage_qg;
    look_done <= stage_done;
    look_split_inc <= split_inc;
    look_skip_inc <= skip_inc;
    look_ctx <= !target_sao ? target_ctx : target_first == S_SAO_TYPE ? 8'(CTX_SAO_TYPE) : 8'(CTX_SAO_MERGE);
    look_sao <= target_sao;
    look_first <= target_first;
    look_header <= target_header;
  end

  // VALIDITY
  // Each stage keeps the node, target and CTU it was worked out for; the
  // look-up holds for the current state when they still match, along with
  // the skip flag of the current CU that it took.
  logic        ctu_phase;      // toggles at each CTU
  logic [17:0] node_key;
  logic [17:0] stage_key;
  logic [17:0] look_key;
  logic        stage_ok;
  logic        look_ok;
  logic        look_skip;
  logic        look_valid;

  assign node_key = {ctu_phase, ctrl.nx, ctrl.ny, ctrl.nlog2, look_target};

  always_ff @(posedge clk) begin
    stage_key <= node_key;
    look_key <= stage_key;
    look_skip <= ctrl.skip;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctu_phase <= 1'b0;
      stage_ok <= 1'b0;
      look_ok <= 1'b0;
    end else begin
      if (adopt_ctu) begin
        ctu_phase <= !ctu_phase;
      end
      stage_ok <= target_ok;
      look_ok <= stage_ok;
    end
  end

  assign look_valid = look_ok && look_key == node_key && look_skip == ctrl.skip;

  // NEIGHBOURS OF THE CURRENT NODE
  // The first context of a node at each quadtree depth below the adopted one
  // (its split flag, or the first bin of a CU), and that of a CU there; all
  // these nodes share the neighbours of the adopted node's corner.
  logic [7:0] nb_node_ctx [4];
  logic [7:0] nb_cu_ctx [4];
  logic [1:0] nb_skip_inc;

  always_ff @(posedge clk) begin
    if (adopt_node) begin
      for (int d = 0; d < 4; d++) begin
        logic [7:0] cu_ctx;
        if (tq_bypass_enabled) begin
          cu_ctx = 8'(CTX_TQ_BYPASS);
        end else if (!slice_i) begin
          cu_ctx = 8'(CTX_CU_SKIP) + 8'(look_skip_inc);
        end else begin
          cu_ctx = cfg_log2_ctb - 3'(d) == log2_min_cb ? 8'(CTX_PART_MODE) : 8'(CTX_PREV_INTRA);
        end
        nb_cu_ctx[d] <= cu_ctx;
        nb_node_ctx[d] <= cfg_log2_ctb - 3'(d) > log2_min_cb ? 8'(CTX_SPLIT_CU) + 8'(look_split_inc[d]) : cu_ctx;
      end
      nb_skip_inc <= look_skip_inc;
    end
  end

  // CU HEADER EVENT
  function automatic step_t header(input step_t s);
    s.e.cu_header = 1'b1;
    return s;
  endfunction

  // TRANSFORM TREE OF THE CODING UNIT
  logic [4:0] tt_present;    // split_transform_flag is coded at each depth
  logic [4:0] tt_inferred;   // and inferred to 1
  logic [2:0] tt_floor;      // first depth below 0 whose split is not inferred

  always_comb begin
    logic       intra_split;
    logic       inter_split;
    logic [2:0] max_depth;
    logic [2:0] size;
    intra_split = ctrl.intra && ctrl.part == 3'd3;
    inter_split = max_depth_inter == 3'd0 && !ctrl.intra && ctrl.part != 3'd0;
    max_depth = ctrl.intra ? max_depth_intra + 3'(intra_split) : max_depth_inter;
    for (int d = 0; d < 5; d++) begin
      size = ctrl.nlog2 - 3'(d);
      tt_present[d] = size <= log2_max_tb && size > log2_min_tb && 3'(d) < max_depth
                   && !(intra_split && d == 0) && ctrl.nlog2 > 3'(d);
      tt_inferred[d] = size > log2_max_tb || (d == 0 && (intra_split || inter_split));
    end
    tt_floor = 3'd4;
    for (int d = 4; d >= 1; d--) begin
      if (!tt_inferred[d]) begin
        tt_floor = 3'(d);
      end
    end
  end

  // The transform tree starts at least two steps after the step that decides
  // the partitioning, so the steps and the candidates take registered copies.
  logic [4:0] tt_split_coded;
  logic [4:0] tt_split_inferred;
  logic [2:0] floor_depth;
  logic       floor_coded;
  logic [7:0] floor_ctx;

  always_ff @(posedge clk) begin
    tt_split_coded <= tt_present;
    tt_split_inferred <= tt_inferred;
    floor_depth <= tt_floor;
    floor_coded <= tt_present[tt_floor];
    floor_ctx <= tt_present[tt_floor] ? 8'(CTX_SPLIT_TRANSFORM) + 8'd5 - 8'(log2_max_tb) : 8'(CTX_CBF_LUMA);
  end

  // CHROMA FLAGS OF THE CURRENT TU
  logic chroma_any;
  logic chroma_here;
  logic tu_cb_coded;
  logic tu_cr_coded;
  logic parent_cb;     // chroma flags of the parent node, 1 at the root
  logic parent_cr;
  logic own_cb;
  logic own_cr;

  // chroma_any decides cu_qp_delta_abs, chroma_here the chroma blocks of this TU
  always_comb begin
    logic parent_chroma;
    logic own_chroma;
    parent_cb = tdepth_hot[0];
    parent_cr = tdepth_hot[0];
    own_cb = 1'b0;
    own_cr = 1'b0;
    for (int d = 0; d <= 4; d++) begin
      own_cb = own_cb || (tdepth_hot[d] && ctrl.cb[d]);
      own_cr = own_cr || (tdepth_hot[d] && ctrl.cr[d]);
      if (d > 0) begin
        parent_cb = parent_cb || (tdepth_hot[d] && ctrl.cb[d - 1]);
        parent_cr = parent_cr || (tdepth_hot[d] && ctrl.cr[d - 1]);
      end
    end
    parent_chroma = parent_cb || parent_cr;
    own_chroma = own_cb || own_cr;
    if (tsize_hot[2]) begin
      chroma_any = parent_chroma;
      chroma_here = chroma_any && ctrl.tx[2] && ctrl.ty[2];
      tu_cb_coded = parent_cb && ctrl.tx[2] && ctrl.ty[2];
      tu_cr_coded = parent_cr && ctrl.tx[2] && ctrl.ty[2];
    end else begin
      chroma_any = own_chroma;
      chroma_here = chroma_any;
      tu_cb_coded = own_cb;
      tu_cr_coded = own_cr;
    end
  end

  // END OF A CODING UNIT
  // The next node, or the end of the CTU, is started by NODE_LOAD. Deciding
  // the end of the CTU there keeps the look-up's key compare out of the
  // step, for one cycle a CTU.
  function automatic step_t ctu_end(input step_t s);
    s.e.ctu_end = 1'b1;
    s.c.st = wpp_enabled && second_in_row ? S_SAVE_START : S_END_SLICE;
    return s;
  endfunction

  function automatic step_t cu_done(input step_t s);
    s.c.st = S_NODE_LOAD;
    return s;
  endfunction

  // QUADTREE AND CODING UNIT STEPS
  // depth_sel is the node's quadtree depth as one-hot
  function automatic step_t intra_first(input step_t s, input logic [3:0] depth_sel);
    s.c.intra = 1'b1;
    if ((depth_sel & min_cb_depth) != 4'd0) begin
      s.c.st = S_PART_MODE;
      s.c.pbin = 2'd0;
    end else begin
      s.c.part = 3'd0;
      s.c.npu = 3'd1;
      s.c.pu = 2'd0;
      if ((depth_sel & pcm_depth) != 4'd0) begin
        s.c.st = S_PCM_FLAG;
      end else begin
        s = header(s);
        s.c.st = S_PREV_INTRA;
      end
    end
    return s;
  endfunction

  function automatic step_t cu_enter(input step_t s, input logic [3:0] depth_sel);
    s.c.tqb = 1'b0;
    s.c.skip = 1'b0;
    s.c.intra = slice_i;
    s.c.pcm = 1'b0;
    s.c.part = 3'd0;
    s.c.amp = 1'b0;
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
      s = intra_first(s, depth_sel);
    end
    return s;
  endfunction

  function automatic step_t node_first(input step_t s, input logic [3:0] depth_sel);
    s.c.sao_pending = 1'b0;
    if ((depth_sel & split_depth) != 4'd0) begin
      s.c.st = S_SPLIT_CU;
    end else begin
      s = cu_enter(s, depth_sel);
    end
    return s;
  endfunction

  function automatic step_t sao_type_first(input step_t s);
    s.c.st = S_SAO_TYPE;
    s.c.sao_comp = sao_luma ? 2'd0 : 2'd1;
    return s;
  endfunction

  function automatic step_t sao_first(input step_t s, input logic open_left, input logic open_up);
    if (open_left) begin
      s.c.st = S_SAO_MERGE_LEFT;
    end else if (open_up) begin
      s.c.st = S_SAO_MERGE_UP;
    end else begin
      s = sao_type_first(s);
    end
    return s;
  endfunction

  // Start of an adopted node, with its first state worked out by the look-up:
  // SAO, its split flag, or the first bin of a CU (ahead of which the CU's
  // fields take their start values).
  function automatic step_t node_adopt(input step_t s);
    s.c.node_fresh = 1'b0;
    s.c.sao_pending = look_sao;
    s.c.sao_comp = sao_luma ? 2'd0 : 2'd1;
    s.c.tqb = 1'b0;
    s.c.skip = 1'b0;
    s.c.intra = slice_i;
    s.c.pcm = 1'b0;
    s.c.part = 3'd0;
    s.c.amp = 1'b0;
    s.c.pbin = 2'd0;
    s.c.pu = 2'd0;
    s.c.npu = 3'd1;
    s.c.merge0 = 1'b0;
    s.c.prev = 4'd0;
    s.c.st = look_first;
    if (look_header) begin
      s = header(s);
    end
    return s;
  endfunction

  function automatic step_t bypass_start(input step_t s, input logic [2:0] kind, input logic purpose);
    s.c.st = S_BYPASS;
    s.c.bkind = kind;
    s.c.bpurpose = purpose;
    s.bp_load = 1'b1;
    return s;
  endfunction

  // NEXT TU
  // After a leaf, the deepest node on its path that is not the last child of
  // its parent is followed by its next sibling. The sizes at each depth are
  // registered like the transform tree flags.
  logic [2:0] node_log2 [1:4];
  logic [7:0] succ_split_ctx [1:4];
  logic [4:1] node_large;       // a node at this depth is larger than 4x4
  logic [4:1] succ_pick;        // depth of the next sibling, one-hot
  logic       succ_any;

  always_ff @(posedge clk) begin
    for (int e = 1; e <= 4; e++) begin
      node_log2[e] <= ctrl.nlog2 - 3'(e);
      succ_split_ctx[e] <= 8'(CTX_SPLIT_TRANSFORM) + 8'd5 + 8'(e) - 8'(ctrl.nlog2);
      node_large[e] <= ctrl.nlog2 > 3'(e + 2);
    end
  end

  always_comb begin
    logic [4:1] reach;       // depths up to that of the leaf
    logic [4:1] open;        // the node at this depth has a next sibling
    reach[4] = tdepth_hot[4];
    reach[3] = tdepth_hot[4] || tdepth_hot[3];
    reach[2] = tdepth_hot[4] || tdepth_hot[3] || tdepth_hot[2];
    reach[1] = !tdepth_hot[0];
    succ_any = 1'b0;
    for (int e = 4; e >= 1; e--) begin
      open[e] = reach[e] && ctrl.tpath[2 * e - 1 -: 2] != 2'd3;
      succ_pick[e] = open[e] && !succ_any;
      succ_any = succ_any || open[e];
    end
  end

  // TRANSFORM TREE STEPS
  // depth_sel is depth as one-hot; the sizes below the root come from the
  // registered sizes of the CU.
  function automatic step_t tt_enter(input step_t s, input logic [5:0] x, input logic [5:0] y, input logic [2:0] depth,
                                     input logic [4:0] depth_sel, input logic [1:0] index);
    logic chroma_size;
    logic split_coded;
    logic cb_above;
    logic cr_above;
    chroma_size = depth_sel[0];
    cb_above = depth_sel[0];
    cr_above = depth_sel[0];
    split_coded = 1'b0;
    s.c.tsplit = 1'b0;
    s.c.tlog2 = depth_sel[0] ? s.c.nlog2 : 3'd0;
    for (int d = 0; d <= 4; d++) begin
      if (d > 0) begin
        chroma_size = chroma_size || (depth_sel[d] && node_large[d]);
        cb_above = cb_above || (depth_sel[d] && s.c.cb[d - 1]);
        cr_above = cr_above || (depth_sel[d] && s.c.cr[d - 1]);
        s.c.tlog2 = s.c.tlog2 | ({3{depth_sel[d]}} & node_log2[d]);
      end
      split_coded = split_coded || (depth_sel[d] && tt_split_coded[d]);
      s.c.tsplit = s.c.tsplit || (depth_sel[d] && tt_split_inferred[d]);
    end
    for (int d = 0; d <= 4; d++) begin
      if (depth_sel[d]) begin
        s.c.cb[d] = 1'b0;
        s.c.cr[d] = 1'b0;
        if (d > 0) begin
          s.c.tpath[2 * d - 1 -: 2] = index;
        end
      end
    end
    s.c.tx = x;
    s.c.ty = y;
    s.c.quad = depth_sel[0] ? 2'd0 : s.c.tpath[1:0];
    s.c.tdepth = depth;
    s.c.cbf_luma = 1'b0;
    if (split_coded) begin
      s.c.st = S_SPLIT_TF;
    end else if (chroma_size && cb_above) begin
      s.c.st = S_CBF_CB;
    end else if (chroma_size && cr_above) begin
      s.c.st = S_CBF_CR;
    end else if (s.c.tsplit) begin
      // A node below depth 0 without chroma flags whose split is inferred
      // codes nothing, and neither do its first descendants down to the
      // largest transform size, so the step goes straight to that node.
      for (int d = 1; d <= 4; d++) begin
        if ((depth_sel & 5'((5'd1 << d) - 5'd1)) != 5'd0) begin
          s.c.cb[d] = 1'b0;
          s.c.cr[d] = 1'b0;
          s.c.tpath[2 * d - 1 -: 2] = 2'd0;
        end
      end
      s.c.tsplit = 1'b0;
      s.c.tdepth = floor_depth;
      s.c.tlog2 = log2_max_tb;
      s.c.st = floor_coded ? S_SPLIT_TF : S_CBF_LUMA;
    end else begin
      s.c.st = S_CBF_LUMA;
    end
    return s;
  endfunction

  // The next sibling of the registered leaf
  function automatic step_t tu_next(input step_t s);
    logic [2:0] level;
    logic [1:0] index;
    logic [5:0] x;
    logic [5:0] y;
    level = 3'd0;
    index = '0;
    x = '0;
    y = '0;
    for (int e = 1; e <= 4; e++) begin
      logic [1:0] next;
      logic [5:0] step;
      logic [5:0] keep;     // position bits above the node's size
      next = ctrl.tpath[2 * e - 1 -: 2] + 2'd1;
      step = 6'(6'd1 << node_log2[e]);
      for (int b = 0; b < 6; b++) begin
        keep[b] = 1'b0;
        for (int c = 0; c < b; c++) begin
          keep[b] = keep[b] || step[c];
        end
      end
      if (succ_pick[e]) begin
        level = 3'(e);
        index = next;
        x = (ctrl.tx & keep) | (next[0] ? step : 6'd0);
        y = (ctrl.ty & keep) | (next[1] ? step : 6'd0);
      end
    end
    if (!succ_any) begin
      s = cu_done(s);
    end else begin
      s = tt_enter(s, x, y, level, {succ_pick, 1'b0}, index);
    end
    return s;
  endfunction

  // End of a TU. Its chroma flags come from the registered state: in the
  // steps that end a TU they are not changed, but for the root TU whose
  // cbf_luma is inferred, where both are 0 and no other TU follows.
  function automatic step_t tu_finish(input step_t s, input logic qpd_here, input logic root);
    logic decode_cb;
    logic decode_cr;
    decode_cb = !root && tu_cb_coded;
    decode_cr = !root && tu_cr_coded;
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
    if (root) begin
      s = cu_done(s);
    end else begin
      s = tu_next(s);
    end
    return s;
  endfunction

  function automatic step_t tu_enter(input step_t s, input logic luma, input logic root);
    s.c.cbf_luma = luma;
    if ((luma || (!root && chroma_any)) && qp_delta_enabled && !s.c.qpd_coded) begin
      s.c.st = S_QPD;
      s.c.qcnt = 3'd0;
      s.c.qpd_coded = 1'b1;
    end else begin
      s = tu_finish(s, 1'b0, root);
    end
    return s;
  endfunction

  // A leaf whose cbf_luma is inferred is the root of an inter CU without
  // coded chroma, so nothing follows it in the tree.
  function automatic step_t tt_leaf(input step_t s);
    if (s.c.intra || !tdepth_hot[0] || s.c.cb[0] || s.c.cr[0]) begin
      s.c.st = S_CBF_LUMA;
    end else begin
      s = tu_enter(s, 1'b1, 1'b1);
    end
    return s;
  endfunction

  function automatic step_t tt_after_chroma(input step_t s);
    if (s.c.tsplit) begin
      s = tt_enter(s, s.c.tx, s.c.ty, s.c.tdepth + 3'd1, {tdepth_hot[3:0], 1'b0}, 2'd0);
    end else begin
      s = tt_leaf(s);
    end
    return s;
  endfunction

  function automatic step_t tt_start(input step_t s);
    return tt_enter(s, s.c.nx, s.c.ny, 3'd0, 5'd1, 2'd0);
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

  function automatic step_t pu_finish(input step_t s);
    s.e.pu_end = 1'b1;
    s.e.pu_index = s.c.pu;
    s.e.pu_merge = s.c.merge || s.c.skip;
    s.e.pu_ipred = s.c.ipred;
    if (ctrl.pu_more) begin
      s.c.pu = s.c.pu + 2'd1;
      s = pu_clear(s);
      s.c.st = S_MERGE_FLAG;
    end else if (s.c.skip) begin
      s = cu_done(s);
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
      s = cu_done(s);
    end
    return s;
  endfunction

  function automatic step_t part_final(input step_t s, input logic [2:0] part, input logic [2:0] count);
    s.c.part = part;
    s.c.npu = count;
    s = header(s);
    return pu_begin(s);
  endfunction

  // Index of the last PCM sample of the CU, registered: the CU size is
  // known two steps before the first sample.
  logic [10:0] pcm_last;

  always_ff @(posedge clk) begin
    pcm_last <= 11'((12'd3 << (2 * ctrl.nlog2 - 3'd1)) - 12'd1);
  end

  // STEP
  // Both outcomes of the current bin are worked out from registered state;
  // the bin only selects one of them at the end of the cycle.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      step_t       s;
      logic        value;
      logic [3:0]  ref_max;
      value = b[0];
      ref_max = ctrl.list ? num_ref_l1_minus1 : num_ref_l0_minus1;
      s = '0;
      s.c = ctrl;
      unique case (1'b1)
        hot[S_IDLE]: begin
          if (param_complete) begin
            s.c.st = first_slice ? S_CFG_TAKE : S_CFG_WAIT;
          end
        end
        hot[S_CFG_TAKE]: begin
          s.c.st = S_CFG_HOLD;
        end
        hot[S_CFG_HOLD]: begin
          s.c.st = S_CFG_WAIT;
        end
        hot[S_CFG_WAIT]: begin
          if (cfg_ready) begin
            s.c.st = S_WALK_START;
          end
        end
        hot[S_WALK_START]: begin
          s.c.st = S_WALK_WAIT;
        end
        hot[S_WALK_WAIT]: begin
          if (walk_ready) begin
            s.c.st = S_SLICE_REC;
          end
        end
        hot[S_SLICE_REC]: begin
          s.e.slice_rec = 1'b1;
          s.c.st = S_CTU_START;
          s.c.ctu_first = 1'b1;
        end

        // CTU START
        hot[S_CTU_START]: begin
          s.e.ctu_start = 1'b1;
          s.e.qg_reset = 1'b1;
          s.c.qpd_coded = 1'b0;
          s.c.nx = '0;
          s.c.ny = '0;
          s.c.nlog2 = ctrl.ctu_first ? first_log2 : look_log2;
          s.c.node_fresh = 1'b1;
          s.c.sao_pending = sao_luma || sao_chroma;
          if (ctrl.ctu_first) begin
            s.c.st = S_CTX_START;
          end else begin
            s = node_adopt(s);
          end
          s.c.ctu_first = 1'b0;
        end
        hot[S_CTX_START]: begin
          s.c.st = S_CTX_HOLD;
        end
        hot[S_CTX_HOLD]: begin
          s.c.st = S_CTX_WAIT;
        end
        hot[S_CTX_WAIT]: begin
          s.c.st = S_INIT;
        end
        hot[S_INIT]: begin
          s.c.st = S_NODE_LOAD;
        end

        // NEXT NODE
        hot[S_NODE_LOAD]: begin
          if (!ctrl.node_fresh && look_done) begin
            s = ctu_end(s);
          end else begin
            s.c.nx = look_x;
            s.c.ny = look_y;
            s.c.nlog2 = look_log2;
            if (look_qg) begin
              s.e.qg_reset = 1'b1;
              s.c.qpd_coded = 1'b0;
            end
            s = node_adopt(s);
          end
        end

        // END OF CTU, SUBSET AND SEGMENT
        hot[S_SAVE_START]: begin
          s.c.st = S_SAVE_HOLD;
        end
        hot[S_SAVE_HOLD]: begin
          s.c.st = S_SAVE_WAIT;
        end
        hot[S_SAVE_WAIT]: begin
          s.c.st = S_END_SLICE;
        end
        hot[S_END_SLICE]: begin
          if (value) begin
            s.c.st = S_SEG_END;
          end else if (last_in_picture) begin
            s.e.end_fault = 1'b1;
            s.c.st = S_ERROR;
          end else if ((tiles_enabled && last_in_tile) || (wpp_enabled && last_in_row)) begin
            s.c.st = S_END_SUBSET;
          end else begin
            s.c.st = S_CTU_START;
          end
        end
        hot[S_END_SUBSET]: begin
          if (value) begin
            s.e.end_subset = 1'b1;
            s.c.st = S_SUBSET_ALIGN;
          end else begin
            s.e.end_fault = 1'b1;
            s.c.st = S_ERROR;
          end
        end
        hot[S_SUBSET_ALIGN]: begin
          s.c.st = S_CTU_START;
          s.c.ctu_first = 1'b1;
        end
        hot[S_SEG_END]: begin
          s.e.end_segment = 1'b1;
          s.c.st = dependent_enabled ? S_SEG_SAVE : S_IDLE;
        end
        hot[S_SEG_SAVE]: begin
          s.c.st = S_IDLE;
        end
        hot[S_ERROR]: begin
          s.c.st = S_ERROR_REC;
        end
        hot[S_ERROR_REC]: begin
          s.e.error_rec = 1'b1;
          s.c.st = S_IDLE;
        end

        // SAO
        hot[S_SAO_MERGE_LEFT]: begin
          if (value) begin
            s.e.sao_merge = 1'b1;
            s.e.sao_merge_left = 1'b1;
            s = node_first(s, depth_hot);
          end else if (ctu_avail_up) begin
            s.c.st = S_SAO_MERGE_UP;
          end else begin
            s = sao_type_first(s);
          end
        end
        hot[S_SAO_MERGE_UP]: begin
          if (value) begin
            s.e.sao_merge = 1'b1;
            s = node_first(s, depth_hot);
          end else begin
            s = sao_type_first(s);
          end
        end
        hot[S_SAO_TYPE]: begin
          if (value) begin
            s = bypass_start(s, K_SAO, 1'b0);
          end else begin
            s.e.sao_zero = 1'b1;
            s.e.sao_comp = ctrl.sao_comp;
            if (ctrl.sao_comp == 2'd0 && sao_chroma) begin
              s.c.sao_comp = 2'd1;
            end else begin
              s = node_first(s, depth_hot);
            end
          end
        end

        // BYPASS RUN END
        hot[S_BYPASS]: begin
          case (ctrl.bkind)
            K_SAO: begin
              // A Cb run goes on with Cr, so it ends with the Cr record.
              s.e.sao_run = 1'b1;
              s.e.sao_comp = ctrl.sao_comp == 2'd0 ? 2'd0 : 2'd2;
              if (ctrl.sao_comp == 2'd0 && sao_chroma) begin
                s.c.st = S_SAO_TYPE;
                s.c.sao_comp = 2'd1;
              end else begin
                s = node_first(s, depth_hot);
              end
            end
            K_INTRA: begin
              s.e.intra_run = 1'b1;
              s.c.st = S_CHROMA;
            end
            K_FIXED: begin
              if (ctrl.bpurpose == P_CHROMA) begin
                s.e.intra_end = 1'b1;
                s = tt_start(s);
              end else begin
                s.c.amp = 1'b1;
                s = part_final(s, ctrl.pbit1 ? 3'd4 : 3'd6, 3'd2);
              end
            end
            K_TU: begin
              if (ctrl.bpurpose == P_MERGE) begin
                s.e.merge_run = 1'b1;
                s = pu_finish(s);
              end else begin
                s.e.ref_run = 1'b1;
                s.e.list = ctrl.list;
                s = after_ref(s);
              end
            end
            K_MVD: begin
              s.c.st = S_MVP;
            end
            default: begin
              s.e.qpd_end = 1'b1;
              s.e.qpd_run = 1'b1;
              s.e.qpd_abs = ctrl.qcnt;
              s = tu_finish(s, 1'b1, 1'b0);
            end
          endcase
        end

        // CODING QUADTREE AND CODING UNIT
        hot[S_SPLIT_CU]: begin
          if (value) begin
            s.c.nlog2 = ctrl.nlog2 - 3'd1;
            if (({depth_hot[2:0], 1'b0} & qg_depth) != 4'd0) begin
              s.e.qg_reset = 1'b1;
              s.c.qpd_coded = 1'b0;
            end
            s = node_first(s, {depth_hot[2:0], 1'b0});
          end else begin
            s = cu_enter(s, depth_hot);
          end
        end
        hot[S_TQ_BYPASS]: begin
          s.c.tqb = value;
          if (!slice_i) begin
            s.c.st = S_SKIP;
          end else begin
            s = intra_first(s, depth_hot);
          end
        end
        hot[S_SKIP]: begin
          if (value) begin
            s.c.skip = 1'b1;
            s = part_final(s, 3'd0, 3'd1);
          end else begin
            s.c.st = S_PRED_MODE;
          end
        end
        hot[S_PRED_MODE]: begin
          if (value) begin
            s = intra_first(s, depth_hot);
          end else begin
            s.c.intra = 1'b0;
            s.c.st = S_PART_MODE;
            s.c.pbin = 2'd0;
          end
        end
        hot[S_PART_MODE]: begin
          if (ctrl.intra) begin
            s.c.pu = 2'd0;
            if (value) begin
              s.c.part = 3'd0;
              s.c.npu = 3'd1;
              if ((depth_hot & pcm_depth) != 4'd0) begin
                s.c.st = S_PCM_FLAG;
              end else begin
                s = header(s);
                s.c.st = S_PREV_INTRA;
              end
            end else begin
              s.c.part = 3'd3;
              s.c.npu = 3'd4;
              s = header(s);
              s.c.st = S_PREV_INTRA;
            end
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
                if (!at_min_cb && amp_enabled) begin
                  s.c.pbin = 2'd2;
                  s.c.pbit1 = value;
                end else if (value) begin
                  s = part_final(s, 3'd1, 3'd2);
                end else if (at_min_cb && log2_min_cb > 3'd3) begin
                  s.c.pbin = 2'd2;
                end else begin
                  s = part_final(s, 3'd2, 3'd2);
                end
              end
              default: begin
                if (!at_min_cb) begin
                  if (value) begin
                    s = part_final(s, ctrl.pbit1 ? 3'd1 : 3'd2, 3'd2);
                  end else begin
                    s = bypass_start(s, K_FIXED, P_AMP);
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
        hot[S_PCM_FLAG]: begin
          s.c.pcm = value;
          s = header(s);
          if (value) begin
            s.c.st = S_PCM_ALIGN;
          end else begin
            s.c.st = S_PREV_INTRA;
          end
        end
        hot[S_PCM_ALIGN]: begin
          s.c.pcm_count = 11'd0;
          s.c.st = S_PCM_RAW;
        end
        hot[S_PCM_RAW]: begin
          s.e.pcm_sample = 1'b1;
          s.c.pcm_count = ctrl.pcm_count + 11'd1;
          if (ctrl.pcm_count == pcm_last) begin
            s.e.pcm_last = 1'b1;
            s.c.st = S_INIT;
          end
        end
        hot[S_PREV_INTRA]: begin
          s.c.prev[ctrl.pu] = value;
          if (3'(ctrl.pu) + 3'd1 < ctrl.npu) begin
            s.c.pu = ctrl.pu + 2'd1;
          end else begin
            s = bypass_start(s, K_INTRA, 1'b0);
          end
        end
        hot[S_CHROMA]: begin
          if (value) begin
            s = bypass_start(s, K_FIXED, P_CHROMA);
          end else begin
            s.e.intra_end = 1'b1;
            s.e.chroma4 = 1'b1;
            s = tt_start(s);
          end
        end

        // PREDICTION UNIT
        hot[S_MERGE_FLAG]: begin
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
        hot[S_MERGE_IDX]: begin
          s.e.merge_bin = 1'b1;
          if (value && max_merge_cand > 3'd2) begin
            s = bypass_start(s, K_TU, P_MERGE);
          end else begin
            s = pu_finish(s);
          end
        end
        hot[S_INTER_PRED]: begin
          if (!ctrl.ibin && !small_pu) begin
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
        hot[S_REF_IDX]: begin
          s.e.ref_bin = 1'b1;
          s.e.list = ctrl.list;
          if (!value) begin
            s = after_ref(s);
          end else if (!ctrl.rbin) begin
            if (ref_max > 4'd1) begin
              s.c.rbin = 1'b1;
            end else begin
              s = after_ref(s);
            end
          end else if (ref_max > 4'd2) begin
            s = bypass_start(s, K_TU, P_REF);
          end else begin
            s = after_ref(s);
          end
        end
        hot[S_MVD_G0]: begin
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
        hot[S_MVD_G1]: begin
          s.c.g1[ctrl.mcomp] = value;
          if (!ctrl.mcomp && ctrl.g0[1]) begin
            s.c.mcomp = 1'b1;
          end else begin
            s = bypass_start(s, K_MVD, 1'b0);
          end
        end
        hot[S_MVP]: begin
          s.e.mvp = 1'b1;
          s.e.list = ctrl.list;
          s.e.g0 = ctrl.g0;
          s.e.g1 = ctrl.g1;
          if (!ctrl.list && ctrl.ipred == PRED_BI) begin
            s = list_begin(s, 1'b1);
          end else begin
            s = pu_finish(s);
          end
        end
        hot[S_RQT_ROOT]: begin
          if (value) begin
            s = tt_start(s);
          end else begin
            s = cu_done(s);
          end
        end

        // TRANSFORM TREE
        hot[S_SPLIT_TF]: begin
          s.c.tsplit = value;
          if (!tsize_hot[2] && parent_cb) begin
            s.c.st = S_CBF_CB;
          end else if (!tsize_hot[2] && parent_cr) begin
            s.c.st = S_CBF_CR;
          end else begin
            s = tt_after_chroma(s);
          end
        end
        hot[S_CBF_CB]: begin
          s.c.cb[ctrl.tdepth] = value;
          if (parent_cr) begin
            s.c.st = S_CBF_CR;
          end else begin
            s = tt_after_chroma(s);
          end
        end
        hot[S_CBF_CR]: begin
          s.c.cr[ctrl.tdepth] = value;
          s = tt_after_chroma(s);
        end
        hot[S_CBF_LUMA]: begin
          s = tu_enter(s, value, 1'b0);
        end
        hot[S_QPD]: begin
          if (!value) begin
            if (ctrl.qcnt == 3'd0) begin
              s.e.qpd_end = 1'b1;
              s.e.qpd_abs = 3'd0;
              s = tu_finish(s, 1'b1, 1'b0);
            end else begin
              s = bypass_start(s, K_QPD, 1'b0);
            end
          end else if (ctrl.qcnt == 3'd4) begin
            s.c.qcnt = 3'd5;
            s = bypass_start(s, K_QPD, 1'b0);
          end else begin
            s.c.qcnt = ctrl.qcnt + 3'd1;
          end
        end
        default: begin
        end
      endcase
      s.c.pu_more = 3'(s.c.pu) + 3'd1 < s.c.npu;
      next_step[b] = s;
    end
  end

  // CANDIDATE CONTEXTS
  // The contexts of the next bin for a current bin of 0 and of 1 come from
  // registered state through a few multiplexers: the deep decisions of the
  // step are repeated here only as far as they change the next element.
  // Outcomes that lead to a bypass run, a terminating bin, a PCM sample or
  // NODE_LOAD need no context and give whatever is cheapest.

  // First context of the residual data for each TU size, so that only
  // constants are selected by the registered size.
  function automatic logic [7:0] residual_ctx(input logic luma);
    logic [7:0] value;
    value = '0;
    for (int size = 2; size <= 5; size++) begin
      value = value | ({8{tsize_hot[size]}}
                       & (luma ? residual_first_ctx(3'(size), 1'b0, ts_enabled, ctrl.tqb)
                               : residual_first_ctx(3'(size == 2 ? 2 : size - 1), 1'b1, ts_enabled, ctrl.tqb)));
    end
    return value;
  endfunction

  // The root's first context, registered like the transform tree flags. The
  // root context of an inter CU does not depend on its partitioning.
  logic [7:0] ctx_root_q;

  always_ff @(posedge clk) begin
    ctx_root_q <= tt_present[0] ? 8'(CTX_SPLIT_TRANSFORM) + 8'd5 - 8'(ctrl.nlog2) : 8'(CTX_CBF_CHROMA);
  end

  logic [7:0] ctx_cu_here;
  logic [7:0] ctx_node_here;
  logic [7:0] ctx_intra_first;
  logic [7:0] ctx_tt_root;
  logic [7:0] ctx_inter_pred;
  logic [7:0] ctx_after_ref;
  logic [7:0] ctx_list0;
  logic [7:0] ctx_list1;
  logic [7:0] ctx_pu_next;
  logic [7:0] ctx_pu_next_merged0;
  logic [7:0] ctx_sao_next;
  logic [7:0] ctx_res_luma;
  logic [7:0] ctx_res_chroma;
  logic [7:0] ctx_qpd;
  logic [7:0] ctx_tu_succ;
  logic [7:0] ctx_child;
  logic       qpd_due;
  logic [7:0] ctx_after_qpd;


  always_comb begin
    // quadtree node and coding unit
    ctx_intra_first = at_min_cb ? 8'(CTX_PART_MODE) : 8'(CTX_PREV_INTRA);
    ctx_node_here = '0;
    ctx_cu_here = '0;
    ctx_child = '0;
    for (int d = 0; d < 4; d++) begin
      ctx_node_here = ctx_node_here | ({8{depth_hot[d]}} & nb_node_ctx[d]);
      ctx_cu_here = ctx_cu_here | ({8{depth_hot[d]}} & nb_cu_ctx[d]);
      if (d < 3) begin
        ctx_child = ctx_child | ({8{depth_hot[d]}} & nb_node_ctx[d + 1]);
      end
    end

    // SAO
    ctx_sao_next = ctrl.sao_comp == 2'd0 && sao_chroma ? 8'(CTX_SAO_TYPE) : ctx_node_here;

    // prediction units
    ctx_tt_root = ctx_root_q;
    ctx_inter_pred = 8'(CTX_INTER_PRED) + 8'd4;
    if (!small_pu) begin
      ctx_inter_pred = '0;
      for (int d = 0; d < 4; d++) begin
        ctx_inter_pred = ctx_inter_pred | ({8{depth_hot[d]}} & 8'(CTX_INTER_PRED + d));
      end
    end
    ctx_after_ref = ctrl.list && mvd_l1_zero && ctrl.ipred == PRED_BI ? 8'(CTX_MVP_FLAG) : 8'(CTX_MVD_GREATER0);
    ctx_list0 = num_ref_l0_minus1 != 4'd0 ? 8'(CTX_REF_IDX) : 8'(CTX_MVD_GREATER0);
    ctx_list1 = num_ref_l1_minus1 != 4'd0 ? 8'(CTX_REF_IDX) : 8'(CTX_MVD_GREATER0);
    if (ctrl.pu_more) begin
      ctx_pu_next = 8'(CTX_MERGE_FLAG);
      ctx_pu_next_merged0 = 8'(CTX_MERGE_FLAG);
    end else begin
      ctx_pu_next = ctrl.part == 3'd0 && ctrl.merge0 ? ctx_tt_root : 8'(CTX_RQT_ROOT_CBF);
      ctx_pu_next_merged0 = ctrl.part == 3'd0 ? ctx_tt_root : 8'(CTX_RQT_ROOT_CBF);
    end

    // transform tree
    ctx_res_luma = residual_ctx(1'b1);
    ctx_res_chroma = residual_ctx(1'b0);
    ctx_qpd = 8'(CTX_CU_QP_DELTA);
  end

  // Child node of the transform tree and the leaf of the current node, after
  // the chroma flags of this depth; cb_now and cr_now are those flags.
  logic       child_split;     // split_transform_flag is coded in the child node
  logic       child_inferred;  // or inferred to 1
  logic [7:0] ctx_child_split;
  logic [7:0] ctx_child_chroma;
  logic [7:0] ctx_chroma_here;   // chroma flag of the current node

  always_comb begin
    child_split = 1'b0;
    child_inferred = 1'b0;
    ctx_child_chroma = '0;
    ctx_chroma_here = '0;
    ctx_child_split = '0;
    for (int d = 0; d < 5; d++) begin
      ctx_chroma_here = ctx_chroma_here | ({8{tdepth_hot[d]}} & 8'(CTX_CBF_CHROMA + d));
      if (d < 4) begin
        child_split = child_split || (tdepth_hot[d] && tt_split_coded[d + 1]);
        child_inferred = child_inferred || (tdepth_hot[d] && tt_split_inferred[d + 1]);
        ctx_child_chroma = ctx_child_chroma | ({8{tdepth_hot[d]}} & 8'(CTX_CBF_CHROMA + d + 1));
      end
    end
    for (int size = 3; size <= 6; size++) begin
      ctx_child_split = ctx_child_split | ({8{tsize_hot[size]}} & 8'(CTX_SPLIT_TRANSFORM + 6 - size));
    end
  end

  function automatic logic [7:0] child_ctx(input logic cb_now, input logic cr_now);
    if (child_split) begin
      return ctx_child_split;
    end
    if (!tsize_hot[2] && !tsize_hot[3] && (cb_now || cr_now)) begin
      return ctx_child_chroma;
    end
    if (child_inferred) begin
      return floor_ctx;
    end
    return 8'(CTX_CBF_LUMA);
  endfunction

  function automatic logic [7:0] leaf_ctx(input logic cb_now, input logic cr_now);
    if (ctrl.intra || !tdepth_hot[0] || cb_now || cr_now) begin
      return 8'(CTX_CBF_LUMA) + 8'(tdepth_hot[0]);
    end
    if (qp_delta_enabled && !ctrl.qpd_coded) begin
      return 8'(CTX_CU_QP_DELTA);
    end
    return residual_ctx(1'b1);
  endfunction

  function automatic logic [7:0] after_chroma_ctx(input logic split, input logic cb_now, input logic cr_now);
    return split ? child_ctx(cb_now, cr_now) : leaf_ctx(cb_now, cr_now);
  endfunction

  // Next TU after the current leaf: the deepest level whose node is not the
  // last of its parent gives the next sibling, whose first bin is a split
  // flag, a chroma flag of its parent's coded chroma, or cbf_luma.
  always_comb begin
    logic [7:0] succ_ctx;
    ctx_tu_succ = succ_any ? 8'd0 : 8'(CTX_CBF_LUMA);
    for (int e = 1; e <= 4; e++) begin
      if (tt_split_coded[e]) begin
        succ_ctx = succ_split_ctx[e];
      end else if (node_large[e] && (ctrl.cb[e - 1] || ctrl.cr[e - 1])) begin
        succ_ctx = 8'(CTX_CBF_CHROMA) + 8'(e);
      end else if (tt_split_inferred[e]) begin
        succ_ctx = floor_ctx;
      end else begin
        succ_ctx = 8'(CTX_CBF_LUMA);
      end
      ctx_tu_succ = ctx_tu_succ | ({8{succ_pick[e]}} & succ_ctx);
    end
  end

  // cu_qp_delta_abs follows when a block is coded and it is still due
  assign qpd_due = qp_delta_enabled && !ctrl.qpd_coded;

  always_comb begin
    if (ctrl.cbf_luma) begin
      ctx_after_qpd = ctx_res_luma;
    end else if (chroma_here) begin
      ctx_after_qpd = ctx_res_chroma;
    end else begin
      ctx_after_qpd = ctx_tu_succ;
    end
  end

  logic [7:0] candidate [2];
  logic [7:0] load_ctx;

  assign load_ctx = look_ctx;

  // The state is one-hot here, so the candidates are an AND-OR of the
  // states' own choices.
  always_comb begin
    logic [7:0] c0;
    logic [7:0] c1;
    candidate[0] = '0;
    candidate[1] = '0;

    // S_CTU_START
    c0 = load_ctx;
    c1 = c0;
    candidate[0] = candidate[0] | ({8{hot[S_CTU_START]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_CTU_START]}} & c1);

    // S_NODE_LOAD
    c0 = load_ctx;
    c1 = c0;
    candidate[0] = candidate[0] | ({8{hot[S_NODE_LOAD]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_NODE_LOAD]}} & c1);

    // S_SAO_MERGE_LEFT
    c0 = ctu_avail_up ? 8'(CTX_SAO_MERGE) : 8'(CTX_SAO_TYPE);
    c1 = ctx_node_here;
    candidate[0] = candidate[0] | ({8{hot[S_SAO_MERGE_LEFT]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_SAO_MERGE_LEFT]}} & c1);

    // S_SAO_MERGE_UP
    c0 = 8'(CTX_SAO_TYPE);
    c1 = ctx_node_here;
    candidate[0] = candidate[0] | ({8{hot[S_SAO_MERGE_UP]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_SAO_MERGE_UP]}} & c1);

    // S_SAO_TYPE
    c0 = ctx_sao_next;
    c1 = ctx_sao_next;
    candidate[0] = candidate[0] | ({8{hot[S_SAO_TYPE]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_SAO_TYPE]}} & c1);

    // S_BYPASS
    case (ctrl.bkind)
      K_SAO: c0 = ctx_sao_next;
      K_INTRA: c0 = 8'(CTX_CHROMA_PRED);
      K_FIXED: c0 = ctrl.bpurpose == P_CHROMA ? ctx_tt_root : 8'(CTX_MERGE_FLAG);
      K_TU: c0 = ctrl.bpurpose == P_MERGE ? ctx_pu_next : ctx_after_ref;
      K_MVD: c0 = 8'(CTX_MVP_FLAG);
      default: c0 = ctx_after_qpd;
    endcase
    c1 = c0;
    candidate[0] = candidate[0] | ({8{hot[S_BYPASS]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_BYPASS]}} & c1);

    // S_SPLIT_CU
    c0 = ctx_cu_here;
    c1 = ctx_child;
    candidate[0] = candidate[0] | ({8{hot[S_SPLIT_CU]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_SPLIT_CU]}} & c1);

    // S_TQ_BYPASS
    c0 = slice_i ? ctx_intra_first : 8'(CTX_CU_SKIP) + 8'(nb_skip_inc);
    c1 = c0;
    candidate[0] = candidate[0] | ({8{hot[S_TQ_BYPASS]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_TQ_BYPASS]}} & c1);

    // S_SKIP
    c0 = 8'(CTX_PRED_MODE);
    c1 = 8'(CTX_MERGE_IDX);
    candidate[0] = candidate[0] | ({8{hot[S_SKIP]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_SKIP]}} & c1);

    // S_PRED_MODE
    c0 = 8'(CTX_PART_MODE);
    c1 = ctx_intra_first;
    candidate[0] = candidate[0] | ({8{hot[S_PRED_MODE]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_PRED_MODE]}} & c1);

    // S_PART_MODE
    if (ctrl.intra) begin
      c0 = 8'(CTX_PREV_INTRA);
      c1 = 8'(CTX_PREV_INTRA);
    end else begin
      case (ctrl.pbin)
        2'd0: begin
          c0 = 8'(CTX_PART_MODE) + 8'd1;
          c1 = 8'(CTX_MERGE_FLAG);
        end
        2'd1: begin
          if (!at_min_cb && amp_enabled) begin
            c0 = 8'(CTX_PART_MODE) + 8'd3;
            c1 = 8'(CTX_PART_MODE) + 8'd3;
          end else begin
            c0 = at_min_cb && log2_min_cb > 3'd3 ? 8'(CTX_PART_MODE) + 8'd2
                                                                          : 8'(CTX_MERGE_FLAG);
            c1 = 8'(CTX_MERGE_FLAG);
          end
        end
        default: begin
          c0 = 8'(CTX_MERGE_FLAG);
          c1 = 8'(CTX_MERGE_FLAG);
        end
      endcase
    end
    candidate[0] = candidate[0] | ({8{hot[S_PART_MODE]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_PART_MODE]}} & c1);

    // S_PCM_FLAG
    c0 = 8'(CTX_PREV_INTRA);
    c1 = 8'(CTX_PREV_INTRA);
    candidate[0] = candidate[0] | ({8{hot[S_PCM_FLAG]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_PCM_FLAG]}} & c1);

    // S_PREV_INTRA
    c0 = 8'(CTX_PREV_INTRA);
    c1 = 8'(CTX_PREV_INTRA);
    candidate[0] = candidate[0] | ({8{hot[S_PREV_INTRA]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_PREV_INTRA]}} & c1);

    // S_CHROMA
    c0 = ctx_tt_root;
    c1 = ctx_tt_root;
    candidate[0] = candidate[0] | ({8{hot[S_CHROMA]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_CHROMA]}} & c1);

    // S_MERGE_FLAG
    c0 = slice_b ? ctx_inter_pred : ctx_list0;
    c1 = max_merge_cand > 3'd1 ? 8'(CTX_MERGE_IDX)
                 : ctrl.pu == 2'd0 ? ctx_pu_next_merged0 : ctx_pu_next;
    candidate[0] = candidate[0] | ({8{hot[S_MERGE_FLAG]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_MERGE_FLAG]}} & c1);

    // S_MERGE_IDX
    c0 = ctx_pu_next;
    c1 = ctx_pu_next;
    candidate[0] = candidate[0] | ({8{hot[S_MERGE_IDX]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_MERGE_IDX]}} & c1);

    // S_INTER_PRED
    if (!ctrl.ibin && !small_pu) begin
      c0 = 8'(CTX_INTER_PRED) + 8'd4;
      c1 = ctx_list0;
    end else begin
      c0 = ctx_list0;
      c1 = ctx_list1;
    end
    candidate[0] = candidate[0] | ({8{hot[S_INTER_PRED]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_INTER_PRED]}} & c1);

    // S_REF_IDX
    c0 = ctx_after_ref;
    c1 = !ctrl.rbin && (ctrl.list ? num_ref_l1_minus1 : num_ref_l0_minus1) > 4'd1
                 ? 8'(CTX_REF_IDX) + 8'd1 : ctx_after_ref;
    candidate[0] = candidate[0] | ({8{hot[S_REF_IDX]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_REF_IDX]}} & c1);

    // S_MVD_G0
    if (!ctrl.mcomp) begin
      c0 = 8'(CTX_MVD_GREATER0);
      c1 = 8'(CTX_MVD_GREATER0);
    end else begin
      c0 = ctrl.g0[0] ? 8'(CTX_MVD_GREATER1) : 8'(CTX_MVP_FLAG);
      c1 = 8'(CTX_MVD_GREATER1);
    end
    candidate[0] = candidate[0] | ({8{hot[S_MVD_G0]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_MVD_G0]}} & c1);

    // S_MVD_G1
    c0 = 8'(CTX_MVD_GREATER1);
    c1 = 8'(CTX_MVD_GREATER1);
    candidate[0] = candidate[0] | ({8{hot[S_MVD_G1]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_MVD_G1]}} & c1);

    // S_MVP
    if (!ctrl.list && ctrl.ipred == PRED_BI) begin
      c0 = num_ref_l1_minus1 != 4'd0 ? 8'(CTX_REF_IDX)
                   : mvd_l1_zero ? 8'(CTX_MVP_FLAG) : 8'(CTX_MVD_GREATER0);
    end else begin
      c0 = ctx_pu_next;
    end
    c1 = c0;
    candidate[0] = candidate[0] | ({8{hot[S_MVP]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_MVP]}} & c1);

    // S_RQT_ROOT
    c0 = ctx_tt_root;
    c1 = ctx_tt_root;
    candidate[0] = candidate[0] | ({8{hot[S_RQT_ROOT]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_RQT_ROOT]}} & c1);

    // S_SPLIT_TF
    if (!tsize_hot[2] && (parent_cb || parent_cr)) begin
      c0 = ctx_chroma_here;
      c1 = c0;
    end else begin
      c0 = leaf_ctx(1'b0, 1'b0);
      c1 = child_ctx(1'b0, 1'b0);
    end
    candidate[0] = candidate[0] | ({8{hot[S_SPLIT_TF]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_SPLIT_TF]}} & c1);

    // S_CBF_CB
    if (parent_cr) begin
      c0 = ctx_chroma_here;
      c1 = c0;
    end else begin
      c0 = after_chroma_ctx(ctrl.tsplit, 1'b0, 1'b0);
      c1 = after_chroma_ctx(ctrl.tsplit, 1'b1, 1'b0);
    end
    candidate[0] = candidate[0] | ({8{hot[S_CBF_CB]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_CBF_CB]}} & c1);

    // S_CBF_CR
    c0 = after_chroma_ctx(ctrl.tsplit, own_cb, 1'b0);
    c1 = after_chroma_ctx(ctrl.tsplit, own_cb, 1'b1);
    candidate[0] = candidate[0] | ({8{hot[S_CBF_CR]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_CBF_CR]}} & c1);

    // S_CBF_LUMA
    c1 = qpd_due ? ctx_qpd : ctx_res_luma;
    if (chroma_any && qpd_due) begin
      c0 = ctx_qpd;
    end else if (chroma_here) begin
      c0 = ctx_res_chroma;
    end else begin
      c0 = ctx_tu_succ;
    end
    candidate[0] = candidate[0] | ({8{hot[S_CBF_LUMA]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_CBF_LUMA]}} & c1);

    // S_QPD
    c0 = ctx_after_qpd;
    c1 = ctx_qpd + 8'd1;
    candidate[0] = candidate[0] | ({8{hot[S_QPD]}} & c0);
    candidate[1] = candidate[1] | ({8{hot[S_QPD]}} & c1);
  end

  // OPERATION OF THE CYCLE
  // The operation, a one-hot copy of the state and the hand-over flag are
  // registered with the state, so that the engine's operation comes from
  // registers through a few gates. A LOAD goes out even while its state
  // waits, which is harmless: the LOAD of the cycle that proceeds overwrites
  // the engine's context.
  function automatic logic [2:0] op_of(input logic [5:0] state, input logic ctu_first);
    case (state)
      S_CTU_START: return ctu_first ? OP_NONE : OP_LOAD;
      S_NODE_LOAD: return OP_LOAD;
      S_INIT: return OP_INIT;
      S_END_SLICE, S_END_SUBSET, S_PCM_FLAG: return OP_TERMINATE;
      S_SUBSET_ALIGN, S_PCM_ALIGN: return OP_ALIGN;
      S_PCM_RAW: return OP_RAW;
      S_BYPASS: return OP_BYPASS;
      S_SAO_MERGE_LEFT, S_SAO_MERGE_UP, S_SAO_TYPE, S_SPLIT_CU, S_TQ_BYPASS, S_SKIP, S_PRED_MODE,
      S_PART_MODE, S_PREV_INTRA, S_CHROMA, S_MERGE_FLAG, S_MERGE_IDX, S_INTER_PRED, S_REF_IDX,
      S_MVD_G0, S_MVD_G1, S_MVP, S_RQT_ROOT, S_SPLIT_TF, S_CBF_CB, S_CBF_CR, S_CBF_LUMA,
      S_QPD: return OP_REGULAR;
      default: return OP_NONE;
    endcase
  endfunction

  // The scan order of a 4x4 or 8x8 intra TU needs its modes at the hand-over.
  function automatic logic handover_of(input logic [5:0] state, input logic intra, input logic [2:0] size,
                                        input logic [2:0] kind);
    return intra && size <= 3'd3 && (state == S_CBF_LUMA || state == S_QPD || (state == S_BYPASS && kind == K_QPD));
  endfunction

  logic              handover_state;
  logic              ready_state;
  logic              handover_wait;
  logic              block;
  logic              stall;
  logic              issue;
  logic              advance;
  logic              load_skip;
  logic              adopt_node;
  logic [1:0]        ctx_task;
  logic              bin_select;
  logic              segment_active;
  logic              error_now;
  logic [3:0]        error_cause;

  // Conditions that hold a state, with or without an operation
  always_comb begin
    ready_state = !(((hot[S_SLICE_REC] || hot[S_SEG_END] || hot[S_ERROR_REC] || hot[S_CTU_START]) && !credit_ok)
                    || (hot[S_ERROR_REC] && res_owner)
                    || (hot[S_CTU_START] && !(walk_ready && (ctrl.ctu_first || look_valid) && !intra_busy))
                    || (hot[S_NODE_LOAD] && !(look_valid && !intra_busy))
                    || ((hot[S_CTX_START] || hot[S_SAVE_START] || hot[S_SEG_SAVE]) && (ctx_busy || res_owner))
                    || ((hot[S_CTX_WAIT] || hot[S_SAVE_WAIT]) && ctx_busy));
  end

  assign quadrant = ctrl.quad;
  assign handover_wait = handover_state && !(luma_ready && chroma_ready);
  assign block = !credit_ok || handover_wait || (overrun && op_state != OP_LOAD);
  assign stall = res_owner || block || !ready_state;
  assign issue = op_state != OP_NONE && !stall;

  // While the residual decoder still runs, the first context of the next node
  // goes out as seq_resume_idx, so the LOAD of that node is skipped.
  assign load_skip = hot[S_NODE_LOAD] && res_owner && ready_state;
  assign advance = (op_state == OP_NONE && ready_state) || (issue && done) || load_skip;
  assign bin_select = (op_state == OP_REGULAR || op_state == OP_TERMINATE) && bin;
  assign chosen = next_step[bin_select];
  assign taken = advance && (op_state != OP_BYPASS || bp_ended);
  assign bp_load = advance && op_state != OP_BYPASS && chosen.bp_load;
  assign bp_step = issue && done && op_state == OP_BYPASS;
  // Steps that do not depend on a bin are decoded from the one-hot state.
  assign adopt_ctu = advance && hot[S_CTU_START] && !error_now;
  assign adopt_node = advance && ((hot[S_NODE_LOAD] && (ctrl.node_fresh || !look_done))
                                  || (hot[S_CTU_START] && !ctrl.ctu_first));
  assign hist_write = events.cu_header;

  // ERRORS
  logic range_error;

  assign segment_active = ctrl.st != S_IDLE && ctrl.st != S_ERROR && ctrl.st != S_ERROR_REC
                       && ctrl.st != S_SEG_END && ctrl.st != S_SEG_SAVE;

  always_comb begin
    error_cause = 4'd0;
    error_cause[ERR_OVERRUN] = segment_active && overrun
                            && ((op_state != OP_NONE && op_state != OP_LOAD) || res_owner);
    error_cause[ERR_EARLY_PARAM] = segment_active && early_param;
    error_cause[ERR_RANGE] = segment_active && (range_error || res_range_error);
    error_cause[ERR_PARAMETER] = param_error || walk_error || (ctrl.st == S_WALK_WAIT && segment_column[9])
                              || (ctrl.st == S_WALK_WAIT && walk_ready
                                  && (log2_min_cb > cfg_log2_ctb || {1'b0, qp_delta_depth} > cfg_log2_ctb - log2_min_cb));
    error_now = error_cause != 4'd0;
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

  // Decoded copies of both outcomes, ahead of the bin that picks one
  typedef struct packed {
    logic [2:0]        op;
    logic [STATES-1:0] hot;
    logic              handover;
    logic [1:0]        target;
    logic [3:0]        depth;
    logic [4:0]        tdepth;
    logic [6:2]        tsize;
  } decoded_t;

  decoded_t decoded_next [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      decoded_next[b].op = op_of(next_step[b].c.st, next_step[b].c.ctu_first);
      decoded_next[b].hot = STATES'(1) << next_step[b].c.st;
      decoded_next[b].handover = handover_of(next_step[b].c.st, next_step[b].c.intra, next_step[b].c.tlog2,
                                             next_step[b].c.bkind);
      decoded_next[b].target = ctu_gap(next_step[b].c.st) ? TARGET_NEXT_CTU
                             : next_step[b].c.node_fresh ? TARGET_CURRENT : TARGET_SUCCESSOR;
      decoded_next[b].depth = 4'(4'd1 << (cfg_log2_ctb - next_step[b].c.nlog2));
      decoded_next[b].tdepth = 5'(5'd1 << next_step[b].c.tdepth);
      decoded_next[b].tsize = 5'(5'd1 << (next_step[b].c.tlog2 - 3'd2));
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
      op_state <= OP_NONE;
      hot <= STATES'(1);
      handover_state <= 1'b0;
      target_state <= TARGET_SUCCESSOR;
      depth_hot <= 4'd1;
      tdepth_hot <= 5'd1;
      tsize_hot <= 5'd1;
    end else begin
      ctrl <= ctrl_next;
      op_state <= error_now ? OP_NONE : decoded_next[bin_select].op;
      hot <= error_now ? STATES'(1) << S_ERROR : decoded_next[bin_select].hot;
      handover_state <= !error_now && decoded_next[bin_select].handover;
      target_state <= error_now ? target_state : decoded_next[bin_select].target;
      depth_hot <= error_now ? depth_hot : decoded_next[bin_select].depth;
      tdepth_hot <= error_now ? tdepth_hot : decoded_next[bin_select].tdepth;
      tsize_hot <= error_now ? tsize_hot : decoded_next[bin_select].tsize;
    end
  end


  // ENGINE PORTS
  // The context after the hand-over is that of the next TU, or the next
  // node's while NODE_LOAD waits for the residual decoder.
  logic [7:0] resume_ctx;

  always_ff @(posedge clk) begin
    if (taken && chosen.res_go) begin
      resume_ctx <= ctx_tu_succ;
    end else if (load_skip && taken) begin
      resume_ctx <= load_ctx;
    end
  end

  assign seq_op = op_state == OP_LOAD ? OP_LOAD : block ? OP_NONE : op_state;
  assign seq_idx0 = candidate[0];
  assign seq_idx1 = candidate[1];
  assign seq_bypass_used = bp_used;
  assign seq_raw_len = 5'(ctrl.pcm_count < (11'd1 << (2 * ctrl.nlog2)) ? pcm_depth_luma : pcm_depth_chroma);
  assign seq_resume_idx = hot[S_NODE_LOAD] ? load_ctx : resume_ctx;

  // RESIDUAL HAND-OVER
  assign res_start = !error_now && taken && op_state != OP_NONE && chosen.res_go;
  assign res_x0 = ctb_x | {7'd0, ctrl.tx};
  assign res_y0 = ctb_y | {7'd0, ctrl.ty};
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
  logic   error_clk;

  assign walk_start = ctrl.st == S_WALK_START;
  assign walk_advance = adopt_ctu;
  assign param_enable = ctrl.st == S_IDLE;

  // Events are registered with a clock gate, and a flag says whether the
  // last edge took a step, so that the step's decision drives one flop.
  // A 0 where end_of_slice_segment_flag or end_of_subset_one_bit must be 1
  // is a step to the error state, reported from its event.
  event_t events_q;
  logic   events_on;
  logic   events_clk;
  logic   fault;
  logic [3:0] fault_cause;

  clock_gate u_events_gate (
    .clk         (clk),
    .enable      (taken),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (events_clk)
  );

  always_ff @(posedge events_clk) begin
    events_q <= chosen.e;
  end

  assign events = events_on ? events_q : '0;
  assign fault = error_now || events.end_fault;
  assign fault_cause = error_now ? error_cause : 4'(1 << ERR_RANGE);

  always_ff @(posedge clk) begin
    if (reset) begin
      events_on <= 1'b0;
      skip_mode <= 1'b0;
      picture_wait <= 1'b1;
      cfg_take <= 1'b0;
      init_start <= 1'b0;
      restore_start <= 1'b0;
      save_start <= 1'b0;
      err_set <= 4'd0;
      res_abort <= 1'b0;
      cnt_busy <= 1'b0;
    end else begin
      events_on <= taken && !error_now;
      if (param_complete) begin
        skip_mode <= 1'b0;
      end else if (fault) begin
        skip_mode <= 1'b1;
      end
      if (cfg_take) begin
        picture_wait <= 1'b0;
      end
      cfg_take <= !error_now && advance && hot[S_CFG_TAKE];
      init_start <= !error_now && advance && hot[S_CTX_START] && ctx_task == TASK_INIT;
      restore_start <= !error_now && advance && hot[S_CTX_START] && ctx_task != TASK_INIT;
      save_start <= !error_now && advance && (hot[S_SAVE_START] || hot[S_SEG_SAVE]);
      err_set <= fault ? fault_cause : 4'd0;
      res_abort <= error_now && res_owner;
      cnt_busy <= ctrl.st != S_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && hot[S_CTX_START]) begin
      slot <= ctx_task == TASK_RESTORE1;
      init_qp <= slice_qp;
      init_type <= slice_i ? 2'd0 : (slice_type == 2'd1) == cabac_init ? 2'd2 : 2'd1;
    end else if (advance && (hot[S_SAVE_START] || hot[S_SEG_SAVE])) begin
      slot <= hot[S_SEG_SAVE];
    end
  end

  // Contexts at the start of a substream (ITU-T H.265, clause 9.3.1)
  always_comb begin
    if (first_in_tile) begin
      ctx_task = TASK_INIT;
    end else if (wpp_enabled && row_start) begin
      ctx_task = ctu_avail_upright ? TASK_RESTORE0 : TASK_INIT;
    end else if (dependent && ctb_ts == segment_ts) begin
      ctx_task = TASK_RESTORE1;
    end else begin
      ctx_task = TASK_INIT;
    end
  end

  // The CTU's bottom row goes to the above-row word after its last CU header
  // is written, which is one cycle after the header's own event.
  always_ff @(posedge clk) begin
    if (reset) begin
      ctu_store <= 1'b0;
    end else begin
      ctu_store <= events.ctu_end;
    end
  end

  // VALUE STAGE
  // Bins reach the values and records one cycle after they are decoded.
  logic        bin_q;
  logic        rbin_q;
  logic [9:0]  raw_q;
  logic [1:0][3:0] ref_value;
  logic [1:0]  mvp_value;
  logic [1:0][1:0][15:0] mvd_value;
  logic [6:0]  qp_delta;
  logic [2:0]  pcm_fill;
  logic [49:0] pcm_samples;

  always_ff @(posedge clk) begin
    bin_q <= bin;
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

  always_comb begin
    logic [16:0] magnitude;
    logic [16:0] acc;
    magnitude = '0;
    acc = '0;
    // merge_idx is decoded in the step that ends its PU, and is 0 where it is not coded
    merge_idx_now = 3'd0;
    ref_now = ref_value;
    mvp_now = mvp_value;
    mvd_now = mvd_value;
    if (events.merge_bin) begin
      merge_idx_now = {2'd0, bin_q};
    end
    if (events.merge_run) begin
      merge_idx_now = 3'd1 + 3'(tu_value);
    end
    if (events.ref_bin) begin
      ref_now[events.list] = {3'd0, bin_q} + {3'd0, rbin_q};
    end
    if (events.ref_run) begin
      ref_now[events.list] = 4'd2 + 4'(tu_value);
    end
    if (events.mvp) begin
      mvp_now[events.list] = bin_q;
      for (int k = 0; k < 2; k++) begin
        acc = k == 0 ? mvd_abs0 : mvd_abs1;
        if (!events.g0[k]) begin
          magnitude = 17'd0;
        end else if (!events.g1[k]) begin
          magnitude = 17'd1;
        end else begin
          magnitude = acc;
        end
        mvd_now[events.list][k] = events.g0[k] && mvd_sign[k] ? 16'(17'd0 - magnitude) : magnitude[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (events.pu_begin) begin
      ref_value <= '0;
      mvp_value <= 2'd0;
    end else begin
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
  // A value with bypass bins comes from the bypass unit, with its range check;
  // one of regular bins only (0 to 4) is always in range.
  logic [6:0] qp_now;
  logic       qp_range;

  always_comb begin
    qp_now = qp_delta;
    qp_range = 1'b0;
    if (events.qpd_end) begin
      qp_now = events.qpd_run ? qpd_value : 7'(events.qpd_abs);
      qp_range = events.qpd_run && qpd_out;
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

  assign range_error = mvd_out || qp_range;

  // INTRA MODE UPDATES
  assign intra_cu_start = events.cu_header && ctrl.intra && !ctrl.pcm;
  assign intra_dc_fill = events.cu_header && !(ctrl.intra && !ctrl.pcm);
  assign intra_abort = events.error_rec;
  assign intra_fields = events.intra_run;
  assign intra_chroma = events.intra_end;
  assign chroma_syntax = events.chroma4 ? 3'd4 : {1'b0, fixed_bits[1:0]};

  // PCM SAMPLES
  logic [2:0]  pcm_fill_now;
  logic [49:0] pcm_samples_now;
  logic        pcm_emit;

  always_comb begin
    pcm_samples_now = pcm_samples;
    pcm_fill_now = pcm_fill;
    pcm_emit = 1'b0;
    if (events.pcm_sample) begin
      // Constant positions only. A part-select written at a variable
      // position comes out of synthesis as a partly out-of-range select,
      // which the simulator reads as zero.
      for (int k = 0; k < 5; k++) begin
        if (pcm_fill == 3'(k)) begin
          pcm_samples_now[49 - 10 * k -: 10] = raw_q;
        end
      end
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

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (fault),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  // Errors before the segment's first CTU is started report the segment address.
  logic ctu_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      ctu_valid <= 1'b0;
    end else if (walk_start) begin
      ctu_valid <= 1'b0;
    end else if (adopt_ctu) begin
      ctu_valid <= 1'b1;
    end
  end

  always_ff @(posedge error_clk) begin
    error_latched <= fault_cause;
    error_address <= ctu_valid ? ctb_ts : segment_ts;
  end

  // RECORD ASSEMBLY
  function automatic logic [5:0] sao_field(input logic [4:0] magnitude, input logic negative);
    return negative ? 6'(6'd0 - {1'b0, magnitude}) : {1'b0, magnitude};
  endfunction

  logic [63:0] sao_record;

  // Band offset signs come in the tail before the five band position bits,
  // one for each nonzero offset in order.
  always_comb begin
    logic [3:0] nonzero;
    logic [2:0] count;
    logic [2:0] rank;
    logic       negative;
    for (int i = 0; i < 4; i++) begin
      nonzero[i] = sao_abs[19 - 5 * i -: 5] != 5'd0;
    end
    count = 3'(nonzero[0]) + 3'(nonzero[1]) + 3'(nonzero[2]) + 3'(nonzero[3]);
    sao_record = {REC_SAO, sao_switch ? 2'd1 : events.sao_comp, 1'b0, 1'b0, sao_is_band ? 2'd1 : 2'd2, 5'd0, 2'd0,
                  21'd0, 24'd0};
    if (sao_is_band) begin
      sao_record[51:47] = sao_tail[4:0];
    end else begin
      sao_record[46:45] = sao_eo;
    end
    rank = 3'd0;
    for (int i = 0; i < 4; i++) begin
      negative = sao_is_band ? nonzero[i] && sao_tail[4'd4 + 4'(count) - 4'(rank)] : i >= 2;
      sao_record[23 - 6 * i -: 6] = sao_field(sao_abs[19 - 5 * i -: 5], negative);
      rank = rank + 3'(nonzero[i]);
    end
  end

  always_comb begin
    logic [63:0] record [4];
    logic [3:0]  valid;
    logic [64:0] slot_data [3];
    logic [2:0]  slot_valid;
    logic [1:0]  k;
    record = '{default: '0};
    valid = 4'd0;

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
    if (events.sao_run || sao_switch) begin
      record[0] = sao_record;
      valid[0] = 1'b1;
    end
    if (events.cu_header) begin
      record[0] = {REC_CU, ctb_x | {7'd0, ctrl.nx}, ctb_y | {7'd0, ctrl.ny}, ctrl.nlog2, ctrl.tqb, ctrl.skip,
                   ctrl.intra, ctrl.amp ? ctrl.part | {2'd0, fixed_bits[0]} : ctrl.part, ctrl.pcm, 22'd0};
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
      record[0] = {REC_INTRA, ctrl.prev[0], ctrl.prev[1], ctrl.prev[2], ctrl.prev[3],
                   intra_mpm[1:0], intra_mpm[3:2], intra_mpm[5:4], intra_mpm[7:6],
                   intra_rem[4:0], intra_rem[9:5], intra_rem[14:10], intra_rem[19:15],
                   chroma_syntax, 23'd0};
      valid[0] = 1'b1;
    end
    if (pcm_emit) begin
      record[0] = {REC_PCM, pcm_fill_now, 5'd0, pcm_samples_now};
      valid[0] = 1'b1;
    end
    if (events.tu_end && !qp_range) begin
      record[0] = {REC_TU, ctb_x | {7'd0, events.tu_x}, ctb_y | {7'd0, events.tu_y}, events.tu_log2,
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
      seg_drop <= events.end_segment || events.error_rec || param_skipped;
    end
  end

endmodule
