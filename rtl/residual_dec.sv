// Residual decoder: residual_coding() of every coded block of a transform unit.
module residual_dec
  import cabac_pkg::*;
#(
  parameter int BYPASS_LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    ports_closed,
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
  output logic                    res_range_error,
  // engine
  output logic                    res_owner,
  output logic [2:0]              res_op,
  output logic [4:0]              res_raw_len,
  output logic [7:0]              res_idx0,
  output logic [7:0]              res_idx1,
  output logic [2:0]              res_bypass_used,
  input  logic                    done,
  input  logic                    bin,
  input  logic [BYPASS_LANES-1:0] bypass_bins,
  // coefficient output
  output logic                    coef_out_valid,
  output logic [127:0]            coef_out_data,
  output logic [43:0]             coef_out_info,
  input  logic                    coef_out_ready
);

  // BIN LOOP
  logic        rec_full;
  logic        rec_first;
  logic        rec_header;
  logic [1:0]  rec_scan_idx;
  logic [15:0] rec_sig;
  logic [7:0]  rec_greater1;
  logic        rec_greater2;
  logic        rec_sign_hidden;
  logic [15:0] rem_mask;
  logic [15:0] rec_signs;
  logic [15:0] rem_long;
  logic [3:0]  rem_count [16];
  logic [2:0]  rem_rice [16];
  logic [13:0] rem_suffix [16];
  logic        header_pending;
  logic        header_first;
  logic        header_behind;
  logic        zero_pending;
  logic        take_record;
  logic        take_header;
  logic        take_zero;
  logic        stage_busy;
  logic        header_load;
  logic [98:0] header_payload;
  logic        header_busy;
  logic        claim;
  logic [7:0]  claim_amount;
  logic        release_space;
  logic [7:0]  release_amount;
  logic [7:0]  free_count;
  logic        draining;

  res_parse #(
    .BYPASS_LANES (BYPASS_LANES)
  ) u_parse (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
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
    .range_error         (res_range_error),
    .res_owner           (res_owner),
    .res_op              (res_op),
    .res_idx0            (res_idx0),
    .res_idx1            (res_idx1),
    .res_bypass_used     (res_bypass_used),
    .done                (done),
    .bin                 (bin),
    .bypass_bins         (bypass_bins),
    .rec_full            (rec_full),
    .rec_first           (rec_first),
    .rec_header          (rec_header),
    .rec_scan_idx        (rec_scan_idx),
    .rec_sig             (rec_sig),
    .rec_greater1        (rec_greater1),
    .rec_greater2        (rec_greater2),
    .rec_sign_hidden     (rec_sign_hidden),
    .rem_mask            (rem_mask),
    .rec_signs           (rec_signs),
    .rem_long            (rem_long),
    .rem_count           (rem_count),
    .rem_rice            (rem_rice),
    .rem_suffix          (rem_suffix),
    .header_pending      (header_pending),
    .header_first        (header_first),
    .header_behind       (header_behind),
    .zero_pending        (zero_pending),
    .take_record         (take_record),
    .take_header         (take_header),
    .take_zero           (take_zero),
    .stage_busy          (stage_busy),
    .header_load         (header_load),
    .header_payload      (header_payload),
    .header_busy         (header_busy),
    .claim               (claim),
    .claim_amount        (claim_amount),
    .release_space       (release_space),
    .release_amount      (release_amount),
    .free_count          (free_count),
    .draining            (draining)
  );

  assign res_raw_len = 5'd0;

  // LEVEL PIPELINE
  logic         pipe_empty;
  logic         wr_valid;
  logic         wr_data_valid;
  logic         wr_first;
  logic         wr_header;
  logic [255:0] wr_data;
  logic         wr_done;

  res_levels u_levels (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .rec_full        (rec_full),
    .rec_first       (rec_first),
    .rec_header      (rec_header),
    .rec_scan_idx    (rec_scan_idx),
    .rec_sig         (rec_sig),
    .rec_greater1    (rec_greater1),
    .rec_greater2    (rec_greater2),
    .rec_sign_hidden (rec_sign_hidden),
    .rec_signs       (rec_signs),
    .rem_mask        (rem_mask),
    .rem_long        (rem_long),
    .rem_count       (rem_count),
    .rem_rice        (rem_rice),
    .rem_suffix      (rem_suffix),
    .header_pending  (header_pending),
    .header_first    (header_first),
    .header_behind   (header_behind),
    .zero_pending    (zero_pending),
    .take_record     (take_record),
    .take_header     (take_header),
    .take_zero       (take_zero),
    .stage_busy      (stage_busy),
    .pipe_empty      (pipe_empty),
    .wr_valid        (wr_valid),
    .wr_data_valid   (wr_data_valid),
    .wr_first        (wr_first),
    .wr_header       (wr_header),
    .wr_data         (wr_data),
    .wr_done         (wr_done)
  );

  // COEFFICIENT FIFO
  coef_fifo u_coef_fifo (
    .clk            (clk),
    .reset          (reset),
    .ports_closed   (ports_closed),
    .test_enable    (test_enable),
    .wr_valid       (wr_valid),
    .wr_data_valid  (wr_data_valid),
    .wr_first       (wr_first),
    .wr_header      (wr_header),
    .wr_data        (wr_data),
    .wr_done        (wr_done),
    .header_load    (header_load),
    .header_payload (header_payload),
    .header_busy    (header_busy),
    .claim          (claim),
    .claim_amount   (claim_amount),
    .release_space  (release_space),
    .release_amount (release_amount),
    .drain_start    (res_abort),
    .pipe_empty     (pipe_empty && !rec_full && !header_pending && !zero_pending),
    .free_count     (free_count),
    .draining       (draining),
    .coef_out_valid (coef_out_valid),
    .coef_out_data  (coef_out_data),
    .coef_out_info  (coef_out_info),
    .coef_out_ready (coef_out_ready)
  );

endmodule
