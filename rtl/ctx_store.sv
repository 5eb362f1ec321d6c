// Context variables of the CABAC decoder with their initializer and snapshot banks.
module ctx_store
  import cabac_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic [7:0] rd_idx0,
  input  logic [7:0] rd_idx1,
  output logic [6:0] rd_state0,
  output logic [6:0] rd_state1,
  input  logic       wr_en,
  input  logic [7:0] wr_idx,
  input  logic [6:0] wr_state,
  input  logic       init_start,
  input  logic [6:0] init_qp,
  input  logic [1:0] init_type,
  input  logic       save_start,
  input  logic       restore_start,
  input  logic       slot,
  output logic       ctx_busy
);

  localparam int GROUPS = (CTX_COUNT + 15) / 16;   // load groups of 16 contexts
  localparam int LAST_GROUP = GROUPS - 1;

  // Context initialization of ITU-T H.265, clause 9.3.2.2. Bits 13:4 of the sum
  // hold preCtxState before the clip, as slopeIdx * 5 * qp + offsetIdx * 128 - 45 * qp - 256
  // is 16 times ((m * qp) >> 4) + n plus the bits that the shift drops.
  function automatic logic [6:0] init_state(input logic [7:0] init_value, input logic [7:0] qp_times5, input logic [11:0] qp_times45);
    logic [13:0] sum;
    logic [9:0]  pre_state;
    logic [6:0]  clipped;
    sum = {10'd0, init_value[7:4]} * {6'd0, qp_times5} + {3'd0, init_value[3:0], 7'd0} - {2'd0, qp_times45} - 14'd256;
    pre_state = 10'(sum >> 4);
    if (pre_state[9] || pre_state == 10'd0) begin
      clipped = 7'd1;
    end else if (pre_state > 10'd126) begin
      clipped = 7'd126;
    end else begin
      clipped = pre_state[6:0];
    end
    return {clipped[6] ? clipped[5:0] : ~clipped[5:0], clipped[6]};
  endfunction

  // CONTROL
  // Every task issues groups 0 to 9, one a cycle. Init and restore write the
  // group into the context registers one cycle after it was issued, when the
  // table stage or the snapshot read data holds it.
  logic             start;
  logic             issue_active;
  logic [3:0]       issue_group;
  logic             task_save;
  logic             task_restore;
  logic [5:0]       task_qp;
  logic [1:0]       task_type;
  logic             task_slot;
  logic [GROUPS-1:0] load_select;

  assign start = !ctx_busy && (init_start || save_start || restore_start);
  assign ctx_busy = issue_active || load_select != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
    end else if (start) begin
      issue_active <= 1'b1;
    end else if (issue_group == 4'(LAST_GROUP)) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_group <= 4'd0;
    end else if (issue_active) begin
      issue_group <= issue_group + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      task_save <= save_start && !init_start && !restore_start;
      task_restore <= restore_start && !init_start;
      task_type <= init_type;
      task_slot <= slot;
      if (init_qp[6]) begin
        task_qp <= 6'd0;
      end else if (init_qp > 7'd51) begin
        task_qp <= 6'd51;
      end else begin
        task_qp <= init_qp[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_select <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        load_select[g] <= issue_active && !task_save && issue_group == 4'(g);
      end
    end
  end

  // INITIALIZATION TABLE STAGE
  logic         stage_clk;
  logic [127:0] table_values;
  logic [127:0] stage_values;
  logic [7:0]   stage_qp_times5;
  logic [11:3]  stage_qp_times45;   // bits 2:0 equal those of 5 * qp

  ctx_init_table u_init_table (
    .group       (issue_group),
    .init_type   (task_type),
    .init_values (table_values)
  );

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (issue_active && !task_save && !task_restore),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_values <= table_values;
    stage_qp_times5 <= {task_qp, 2'b00} + {2'd0, task_qp};
    stage_qp_times45 <= 9'(({6'd0, task_qp} * 12'd45) >> 3);
  end

  // SNAPSHOT BANKS
  // Bank b holds contexts 16g + 4b to 16g + 4b + 3 of group g in word
  // 16 * slot + g, the lowest context in bits 6:0.
  logic [CTX_COUNT*7-1:0] ctx_bits;
  logic [GROUPS*16*7-1:0] ctx_padded;
  logic                   snap_ce;
  logic [5:0]             snap_addr;
  logic [27:0]            snap_wdata [4];
  logic [27:0]            snap_rdata [4];

  assign ctx_padded = {{(GROUPS*16-CTX_COUNT)*7{1'b0}}, ctx_bits};
  assign snap_ce = issue_active && (task_save || task_restore);
  assign snap_addr = {task_slot, 1'b0, issue_group};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      snap_wdata[b] = 28'd0;
      for (int g = 0; g < GROUPS; g++) begin
        snap_wdata[b] = snap_wdata[b] | (ctx_padded[7*(16*g+4*b) +: 28] & {28{issue_group == 4'(g)}});
      end
    end
  end

  sram_64x28 u_snap0 (
    .clk   (clk),
    .ce    (snap_ce),
    .we    (task_save),
    .addr  (snap_addr),
    .wdata (snap_wdata[0]),
    .rdata (snap_rdata[0])
  );

  sram_64x28 u_snap1 (
    .clk   (clk),
    .ce    (snap_ce),
    .we    (task_save),
    .addr  (snap_addr),
    .wdata (snap_wdata[1]),
    .rdata (snap_rdata[1])
  );

  sram_64x28 u_snap2 (
    .clk   (clk),
    .ce    (snap_ce),
    .we    (task_save),
    .addr  (snap_addr),
    .wdata (snap_wdata[2]),
    .rdata (snap_rdata[2])
  );

  sram_64x28 u_snap3 (
    .clk   (clk),
    .ce    (snap_ce),
    .we    (task_save),
    .addr  (snap_addr),
    .wdata (snap_wdata[3]),
    .rdata (snap_rdata[3])
  );

  // GROUP LOAD VALUES
  logic [6:0] load_state [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (task_restore) begin
        load_state[k] = snap_rdata[k/4][7*(k%4) +: 7];
      end else begin
        load_state[k] = init_state(stage_values[8*k +: 8], stage_qp_times5, {stage_qp_times45, stage_qp_times5[2:0]});
      end
    end
  end

  // CONTEXT REGISTERS
  // One clock gate per load group opens for a group load or for a write-back
  // into the group. Contexts of the group that the write port does not address
  // hold through their own mux.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int SIZE = (CTX_COUNT - 16*g < 16) ? CTX_COUNT - 16*g : 16;

    logic group_clk;
    logic group_write;

    assign group_write = wr_en && wr_idx[7:4] == 4'(g);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_select[g] || group_write),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    for (genvar k = 0; k < SIZE; k++) begin : g_ctx
      logic [6:0] state;

      always_ff @(posedge group_clk) begin
        if (load_select[g]) begin
          state <= load_state[k];
        end else if (group_write && wr_idx[3:0] == 4'(k)) begin
          state <= wr_state;
        end
      end

      assign ctx_bits[7*(16*g+k) +: 7] = state;
    end
  end

  // READ PORTS
  logic [6:0] split_state0;
  logic [6:0] split_state1;
  logic [6:0] skip_state0;
  logic [6:0] skip_state1;
  logic [6:0] cu_state0;
  logic [6:0] cu_state1;
  logic [6:0] pu_state0;
  logic [6:0] pu_state1;
  logic [6:0] tu_state0;
  logic [6:0] tu_state1;
  logic [6:0] last_state0;
  logic [6:0] last_state1;
  logic [6:0] sig_state0;
  logic [6:0] sig_state1;
  logic [6:0] greater1_state0;
  logic [6:0] greater1_state1;
  logic [6:0] greater2_state0;
  logic [6:0] greater2_state1;

  // SAO, split_cu_flag, cu_transquant_bypass_flag
  ctx_group_mux #(.FIRST(CTX_SAO_MERGE), .COUNT(CTX_CU_SKIP - CTX_SAO_MERGE)) u_split (
    .idx0   (rd_idx0),
    .idx1   (rd_idx1),
    .states (ctx_bits[7*CTX_SAO_MERGE +: 7*(CTX_CU_SKIP-CTX_SAO_MERGE)]),
    .state0 (split_state0),
    .state1 (split_state1)
  );

  // cu_skip_flag, pred_mode_flag
  ctx_group_mux #(.FIRST(CTX_CU_SKIP), .COUNT(CTX_PART_MODE - CTX_CU_SKIP)) u_skip (
    .idx0   (rd_idx0),
    .idx1   (rd_idx1),
    .states (ctx_bits[7*CTX_CU_SKIP +: 7*(CTX_PART_MODE-CTX_CU_SKIP)]),
    .state0 (skip_state0),
    .state1 (skip_state1)
  );

  // part_mode, intra modes, rqt_root_cbf
  ctx_group_mux #(.FIRST(CTX_PART_MODE), .COUNT(CTX_MERGE_FLAG - CTX_PART_MODE)) u_cu (
    .idx0   (rd_idx0),
    .idx1   (rd_idx1),
    .states (ctx_bits[7*CTX_PART_MODE +: 7*(CTX_MERGE_FLAG-CTX_PART_MODE)]),
    .state0 (cu_state0),
    .state1 (cu_state1)
  );

  // merge, inter_pred_idc, ref_idx, mvp flags
  ctx_group_mux #(.FIRST(CTX_MERGE_FLAG), .COUNT(CTX_SPLIT_TRANSFORM - CTX_MERGE_FLAG)) u_pu (
    .idx0   (rd_idx0),
    .idx1   (rd_idx1),
    .states (ctx_bits[7*CTX_MERGE_FLAG +: 7*(CTX_SPLIT_TRANSFORM-CTX_MERGE_FLAG)]),
    .state0 (pu_state0),
    .state1 (pu_state1)
  );

  // split_transform_flag, cbf, MVD, cu_qp_delta_abs, transform_skip_flag
  ctx_group_mux #(.FIRST(CTX_SPLIT_TRANSFORM), .COUNT(CTX_LAST_X_PREFIX - CTX_SPLIT_TRANSFORM)) u_tu (
    .idx0   (rd_idx0),
    .idx1   (rd_idx1),
    .states (ctx_bits[7*CTX_SPLIT_TRANSFORM +: 7*(CTX_LAST_X_PREFIX-CTX_SPLIT_TRANSFORM)]),
    .state0 (tu_state0),
    .state1 (tu_state1)
  );

  // last_sig_coeff_x_prefix, last_sig_coeff_y_prefix
  ctx_group_mux #(.FIRST(CTX_LAST_X_PREFIX), .COUNT(CTX_CODED_SUB_BLOCK - CTX_LAST_X_PREFIX)) u_last (
    .idx0   (rd_idx0),
    .idx1   (rd_idx1),
    .states (ctx_bits[7*CTX_LAST_X_PREFIX +: 7*(CTX_CODED_SUB_BLOCK-CTX_LAST_X_PREFIX)]),
    .state0 (last_state0),
    .state1 (last_state1)
  );

  // coded_sub_block_flag, sig_coeff_flag
  ctx_group_mux #(.FIRST(CTX_CODED_SUB_BLOCK), .COUNT(CTX_GREATER1 - CTX_CODED_SUB_BLOCK)) u_sig (
    .idx0   (rd_idx0),
    .idx1   (rd_idx1),
    .states (ctx_bits[7*CTX_CODED_SUB_BLOCK +: 7*(CTX_GREATER1-CTX_CODED_SUB_BLOCK)]),
    .state0 (sig_state0),
    .state1 (sig_state1)
  );

  ctx_group_mux #(.FIRST(CTX_GREATER1), .COUNT(CTX_GREATER2 - CTX_GREATER1)) u_greater1 (
    .idx0   (rd_idx0),
    .idx1   (rd_idx1),
    .states (ctx_bits[7*CTX_GREATER1 +: 7*(CTX_GREATER2-CTX_GREATER1)]),
    .state0 (greater1_state0),
    .state1 (greater1_state1)
  );

  ctx_group_mux #(.FIRST(CTX_GREATER2), .COUNT(CTX_COUNT - CTX_GREATER2)) u_greater2 (
    .idx0   (rd_idx0),
    .idx1   (rd_idx1),
    .states (ctx_bits[7*CTX_GREATER2 +: 7*(CTX_COUNT-CTX_GREATER2)]),
    .state0 (greater2_state0),
    .state1 (greater2_state1)
  );

  // Group select
  assign rd_state0 = split_state0 | skip_state0 | cu_state0 | pu_state0 | tu_state0
                   | last_state0 | sig_state0 | greater1_state0 | greater2_state0;
  assign rd_state1 = split_state1 | skip_state1 | cu_state1 | pu_state1 | tu_state1
                   | last_state1 | sig_state1 | greater1_state1 | greater2_state1;

  // CONSUMER CHECKS
  assert property (@(posedge clk) disable iff (reset) ctx_busy |-> !wr_en);

endmodule
