// HEVC CABAC slice data syntax decoder.
module sagaing_cabac
  import cabac_pkg::*;
#(
  parameter int  BYPASS_LANES = 4,
  localparam int SCAN_CHAINS = 22
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   bs_in_valid,
  output logic                   bs_in_ready,
  input  logic [63:0]            bs_in_data,
  input  logic                   bs_in_param,
  input  logic                   bs_in_last,
  input  logic [3:0]             bs_in_bytes,

  output logic                   syn_out_valid,
  input  logic                   syn_out_ready,
  output logic [63:0]            syn_out_data,
  output logic                   syn_out_last,

  output logic                   coef_out_valid,
  input  logic                   coef_out_ready,
  output logic [127:0]           coef_out_data,
  output logic [43:0]            coef_out_info,

  input  logic                   ring_in_valid,
  input  logic [1:0]             ring_in_cmd,
  input  logic [5:0]             ring_in_node,
  input  logic [7:0]             ring_in_addr,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [1:0]             ring_out_cmd,
  output logic [5:0]             ring_out_node,
  output logic [7:0]             ring_out_addr,
  output logic [31:0]            ring_out_data,
  input  logic [5:0]             ring_node_id,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  // The chains are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_reset;
  logic core_ports_closed;
  logic ring_reset;
  logic ring_ports_closed;

  // FRONT END TO SEQUENCER AND ENGINE
  logic        param_valid;
  logic        param_ready;
  logic [63:0] param_data;
  logic        data_start;
  logic [31:0] win_bits;
  logic        win_valid;
  logic [2:0]  win_phase;
  logic [4:0]  win_consume;
  logic        seg_drop;
  logic        early_param;
  logic        overrun;

  // CONSUMERS TO ENGINE
  logic                    res_owner;
  logic [2:0]              seq_op;
  logic [2:0]              res_op;
  logic [4:0]              seq_raw_len;
  logic [4:0]              res_raw_len;
  logic [7:0]              seq_idx0;
  logic [7:0]              seq_idx1;
  logic [7:0]              res_idx0;
  logic [7:0]              res_idx1;
  logic [2:0]              seq_bypass_used;
  logic [2:0]              res_bypass_used;
  logic                    done;
  logic                    bin;
  logic [BYPASS_LANES-1:0] bypass_bins;
  logic [15:0]             raw_value;
  logic [2:0]              bins_decoded;

  // ENGINE TO CONTEXT STORE
  logic [7:0] rd_idx0;
  logic [7:0] rd_idx1;
  logic [6:0] rd_state0;
  logic [6:0] rd_state1;
  logic       wr_en;
  logic [7:0] wr_idx;
  logic [6:0] wr_state;

  // SEQUENCER TO CONTEXT STORE
  logic       init_start;
  logic [6:0] init_qp;
  logic [1:0] init_type;
  logic       save_start;
  logic       restore_start;
  logic       slot;
  logic       ctx_busy;

  // SEQUENCER TO RESIDUAL DECODER
  logic        res_start;
  logic [12:0] res_x0;
  logic [12:0] res_y0;
  logic [2:0]  res_log2_size;
  logic [2:0]  res_cbf;
  logic        res_chroma_parent;
  logic [1:0]  res_scan_idx_luma;
  logic [1:0]  res_scan_idx_chroma;
  logic        res_tq_bypass;
  logic        res_ts_enabled;
  logic        res_sdh_enabled;
  logic [7:0]  seq_resume_idx;
  logic        res_abort;
  logic        res_range_error;

  // SEQUENCER TO SYNTAX FIFO
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  logic [4:0]  rec_space;

  // SEQUENCER AND ENGINE TO RING NODE
  logic        cfg_take;
  logic        cfg_ready;
  logic [13:0] cfg_pic_width;
  logic [12:0] cfg_pic_height;
  logic [2:0]  cfg_log2_ctb;
  logic [3:0]  err_set;
  logic        cnt_busy;
  logic        cnt_bubble;
  logic        cnt_segment;
  logic        cnt_ctu;

  assign scan_out = '0;

  reset_sync u_core_reset (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .reset        (core_reset),
    .ports_closed (core_ports_closed)
  );

  reset_sync u_ring_reset (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .scan_mode    (scan_mode),
    .reset        (ring_reset),
    .ports_closed (ring_ports_closed)
  );

  bs_frontend u_frontend (
    .clk          (core_clk),
    .reset        (core_reset),
    .ports_closed (core_ports_closed),
    .test_enable  (scan_en),
    .bs_in_valid  (bs_in_valid),
    .bs_in_ready  (bs_in_ready),
    .bs_in_data   (bs_in_data),
    .bs_in_param  (bs_in_param),
    .bs_in_last   (bs_in_last),
    .bs_in_bytes  (bs_in_bytes),
    .param_valid  (param_valid),
    .param_ready  (param_ready),
    .param_data   (param_data),
    .data_start   (data_start),
    .win_bits     (win_bits),
    .win_valid    (win_valid),
    .win_phase    (win_phase),
    .win_consume  (win_consume),
    .seg_drop     (seg_drop),
    .early_param  (early_param),
    .overrun      (overrun)
  );

  bin_engine #(
    .BYPASS_LANES (BYPASS_LANES)
  ) u_engine (
    .clk             (core_clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .res_owner       (res_owner),
    .seq_op          (seq_op),
    .res_op          (res_op),
    .seq_raw_len     (seq_raw_len),
    .res_raw_len     (res_raw_len),
    .seq_idx0        (seq_idx0),
    .seq_idx1        (seq_idx1),
    .res_idx0        (res_idx0),
    .res_idx1        (res_idx1),
    .seq_bypass_used (seq_bypass_used),
    .res_bypass_used (res_bypass_used),
    .done            (done),
    .bin             (bin),
    .bypass_bins     (bypass_bins),
    .raw_value       (raw_value),
    .bins_decoded    (bins_decoded),
    .rd_idx0         (rd_idx0),
    .rd_idx1         (rd_idx1),
    .rd_state0       (rd_state0),
    .rd_state1       (rd_state1),
    .wr_en           (wr_en),
    .wr_idx          (wr_idx),
    .wr_state        (wr_state),
    .win_bits        (win_bits),
    .win_valid       (win_valid),
    .win_phase       (win_phase),
    .win_consume     (win_consume)
  );

  ctx_store u_ctx (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .rd_idx0       (rd_idx0),
    .rd_idx1       (rd_idx1),
    .rd_state0     (rd_state0),
    .rd_state1     (rd_state1),
    .wr_en         (wr_en),
    .wr_idx        (wr_idx),
    .wr_state      (wr_state),
    .init_start    (init_start),
    .init_qp       (init_qp),
    .init_type     (init_type),
    .save_start    (save_start),
    .restore_start (restore_start),
    .slot          (slot),
    .ctx_busy      (ctx_busy)
  );

  syntax_seq #(
    .BYPASS_LANES (BYPASS_LANES)
  ) u_seq (
    .clk                 (core_clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .param_valid         (param_valid),
    .param_data          (param_data),
    .param_ready         (param_ready),
    .data_start          (data_start),
    .early_param         (early_param),
    .overrun             (overrun),
    .seg_drop            (seg_drop),
    .cfg_ready           (cfg_ready),
    .cfg_pic_width       (cfg_pic_width),
    .cfg_pic_height      (cfg_pic_height),
    .cfg_log2_ctb        (cfg_log2_ctb),
    .cfg_take            (cfg_take),
    .seq_op              (seq_op),
    .seq_raw_len         (seq_raw_len),
    .seq_idx0            (seq_idx0),
    .seq_idx1            (seq_idx1),
    .seq_bypass_used     (seq_bypass_used),
    .done                (done),
    .bin                 (bin),
    .bypass_bins         (bypass_bins),
    .raw_value           (raw_value),
    .res_owner           (res_owner),
    .init_start          (init_start),
    .init_qp             (init_qp),
    .init_type           (init_type),
    .save_start          (save_start),
    .restore_start       (restore_start),
    .slot                (slot),
    .ctx_busy            (ctx_busy),
    .res_start           (res_start),
    .res_x0              (res_x0),
    .res_y0              (res_y0),
    .res_log2_size       (res_log2_size),
    .res_cbf             (res_cbf),
    .res_chroma_parent   (res_chroma_parent),
    .res_scan_idx_luma   (res_scan_idx_luma),
    .res_scan_idx_chroma (res_scan_idx_chroma),
    .res_tq_bypass       (res_tq_bypass),
    .res_ts_enabled      (res_ts_enabled),
    .res_sdh_enabled     (res_sdh_enabled),
    .seq_resume_idx      (seq_resume_idx),
    .res_abort           (res_abort),
    .res_range_error     (res_range_error),
    .rec_valid           (rec_valid),
    .rec_data            (rec_data),
    .rec_last            (rec_last),
    .rec_space           (rec_space),
    .err_set             (err_set),
    .cnt_busy            (cnt_busy),
    .cnt_segment         (cnt_segment),
    .cnt_ctu             (cnt_ctu)
  );

  residual_dec #(
    .BYPASS_LANES (BYPASS_LANES)
  ) u_res (
    .clk                 (core_clk),
    .reset               (core_reset),
    .ports_closed        (core_ports_closed),
    .test_enable         (scan_en),
    .res_start           (res_start),
    .res_x0              (res_x0),
    .res_y0              (res_y0),
    .res_log2_size       (res_log2_size),
    .res_cbf             (res_cbf),
    .res_chroma_parent   (res_chroma_parent),
    .res_scan_idx_luma   (res_scan_idx_luma),
    .res_scan_idx_chroma (res_scan_idx_chroma),
    .res_tq_bypass       (res_tq_bypass),
    .res_ts_enabled      (res_ts_enabled),
    .res_sdh_enabled     (res_sdh_enabled),
    .seq_resume_idx      (seq_resume_idx),
    .res_abort           (res_abort),
    .overrun             (overrun),
    .res_range_error     (res_range_error),
    .res_owner           (res_owner),
    .res_op              (res_op),
    .res_raw_len         (res_raw_len),
    .res_idx0            (res_idx0),
    .res_idx1            (res_idx1),
    .res_bypass_used     (res_bypass_used),
    .done                (done),
    .bin                 (bin),
    .bypass_bins         (bypass_bins),
    .coef_out_valid      (coef_out_valid),
    .coef_out_data       (coef_out_data),
    .coef_out_info       (coef_out_info),
    .coef_out_ready      (coef_out_ready)
  );

  syn_fifo u_syn_fifo (
    .clk           (core_clk),
    .reset         (core_reset),
    .ports_closed  (core_ports_closed),
    .test_enable   (scan_en),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .rec_space     (rec_space),
    .syn_out_valid (syn_out_valid),
    .syn_out_data  (syn_out_data),
    .syn_out_last  (syn_out_last),
    .syn_out_ready (syn_out_ready)
  );

  // A busy cycle without a decoded bin is a bubble, whoever owns the engine
  assign cnt_bubble = cnt_busy && bins_decoded == 3'd0;

  ring_node u_ring (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .ring_ports_closed (ring_ports_closed),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .test_enable       (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_cmd       (ring_in_cmd),
    .ring_in_node      (ring_in_node),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_node_id      (ring_node_id),
    .ring_out_valid    (ring_out_valid),
    .ring_out_cmd      (ring_out_cmd),
    .ring_out_node     (ring_out_node),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .cfg_take          (cfg_take),
    .cfg_ready         (cfg_ready),
    .cfg_pic_width     (cfg_pic_width),
    .cfg_pic_height    (cfg_pic_height),
    .cfg_log2_ctb      (cfg_log2_ctb),
    .err_set           (err_set),
    .cnt_bins          (bins_decoded),
    .cnt_busy          (cnt_busy),
    .cnt_bubble        (cnt_bubble),
    .cnt_segment       (cnt_segment),
    .cnt_ctu           (cnt_ctu)
  );

endmodule
