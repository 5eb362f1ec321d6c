// Luma MPM and chroma intra mode derivation of the syntax sequencer.
module seq_intra_mode (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,

  input  logic       cu_start,
  input  logic [5:0] cand_left0,
  input  logic [5:0] cand_left2,
  input  logic [5:0] cand_above0,
  input  logic [5:0] cand_above1,
  input  logic       dc_write,

  input  logic       intra,
  input  logic       nxn,
  input  logic [3:0] prev_flags,
  input  logic [7:0] mpm_idx,
  input  logic [19:0] rem_mode,
  input  logic [2:0] syntax_count,
  input  logic       chroma_valid,
  input  logic [2:0] chroma_syntax,

  input  logic [1:0] quadrant,
  output logic [1:0] scan_luma,
  output logic [1:0] scan_chroma,
  output logic       ready,
  output logic       busy,

  output logic       mode_write,
  output logic [5:0] mode_pu0,
  output logic [5:0] mode_pu1,
  output logic [5:0] mode_pu2,
  output logic [5:0] mode_pu3
);

  localparam logic [5:0] PLANAR = 6'd0;
  localparam logic [5:0] DC = 6'd1;
  localparam logic [5:0] VERTICAL = 6'd26;
  localparam logic [5:0] HORIZONTAL = 6'd10;
  localparam logic [5:0] DIAGONAL = 6'd34;

  logic [5:0] left0;
  logic [5:0] left2;
  logic [5:0] above0;
  logic [5:0] above1;
  logic [5:0] mode [4];
  logic [5:0] chroma_mode;
  logic [2:0] derived;
  logic [2:0] pu_count;
  logic       chroma_done;
  logic       written;
  logic       derive;
  logic [1:0] pu;
  logic [5:0] mode_new;

  assign pu_count = nxn ? 3'd4 : 3'd1;
  assign pu = derived[1:0];
  assign derive = intra && !written && derived < pu_count && derived < syntax_count;

  // MPM DERIVATION
  always_comb begin
    logic [5:0] cand_a;
    logic [5:0] cand_b;
    logic [5:0] list [3];
    logic [1:0] rank [3];
    logic [5:0] rem;
    logic [1:0] above_count;
    case (pu)
      2'd0: begin
        cand_a = left0;
        cand_b = above0;
      end
      2'd1: begin
        cand_a = mode[0];
        cand_b = above1;
      end
      2'd2: begin
        cand_a = left2;
        cand_b = mode[0];
      end
      default: begin
        cand_a = mode[2];
        cand_b = mode[1];
      end
    endcase

    if (cand_a == cand_b) begin
      if (cand_a < 6'd2) begin
        list[0] = PLANAR;
        list[1] = DC;
        list[2] = VERTICAL;
      end else begin
        list[0] = cand_a;
        list[1] = 6'd2 + ((cand_a + 6'd29) & 6'd31);
        list[2] = 6'd2 + ((cand_a - 6'd1) & 6'd31);
      end
    end else begin
      list[0] = cand_a;
      list[1] = cand_b;
      if (cand_a != PLANAR && cand_b != PLANAR) begin
        list[2] = PLANAR;
      end else if (cand_a != DC && cand_b != DC) begin
        list[2] = DC;
      end else begin
        list[2] = VERTICAL;
      end
    end

    // rem_intra_luma_pred_mode skips the three candidates in ascending order,
    // which equals adding one for each candidate l with rem + rank(l) >= l.
    for (int i = 0; i < 3; i++) begin
      rank[i] = '0;
      for (int j = 0; j < 3; j++) begin
        if (j != i && list[j] < list[i]) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
    end
    rem = {1'b0, rem_mode[19 - 5 * pu -: 5]};
    above_count = '0;
    for (int i = 0; i < 3; i++) begin
      if (rem + 6'(rank[i]) >= list[i]) begin
        above_count = above_count + 2'd1;
      end
    end

    if (prev_flags[3 - pu]) begin
      mode_new = list[mpm_idx[7 - 2 * pu -: 2]];
    end else begin
      mode_new = rem + 6'(above_count);
    end
  end

  // CHROMA MODE
  logic [5:0] chroma_new;

  always_comb begin
    case (chroma_syntax)
      3'd0: chroma_new = PLANAR;
      3'd1: chroma_new = VERTICAL;
      3'd2: chroma_new = HORIZONTAL;
      3'd3: chroma_new = DC;
      default: chroma_new = mode[0];
    endcase
    if (chroma_syntax != 3'd4 && chroma_new == mode[0]) begin
      chroma_new = DIAGONAL;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      derived <= '0;
      chroma_done <= 1'b0;
      written <= 1'b1;
      mode_write <= 1'b0;
    end else begin
      mode_write <= 1'b0;
      if (cu_start) begin
        derived <= '0;
        chroma_done <= 1'b0;
        written <= 1'b0;
      end else begin
        if (derive) begin
          derived <= derived + 3'd1;
        end
        if (chroma_valid && derived != 3'd0 && !chroma_done) begin
          chroma_done <= 1'b1;
        end
        if (dc_write) begin
          written <= 1'b1;
          mode_write <= 1'b1;
        end else if (intra && !written && derived == pu_count) begin
          written <= 1'b1;
          mode_write <= 1'b1;
        end
      end
    end
  end

  logic candidate_clk;

  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (cu_start),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    left0 <= cand_left0;
    left2 <= cand_left2;
    above0 <= cand_above0;
    above1 <= cand_above1;
  end

  always_ff @(posedge clk) begin
    if (dc_write) begin
      for (int i = 0; i < 4; i++) begin
        mode[i] <= DC;
      end
    end else if (derive) begin
      mode[pu] <= mode_new;
    end
    if (chroma_valid && derived != 3'd0 && !chroma_done) begin
      chroma_mode <= chroma_new;
    end
  end

  assign ready = derived == pu_count && chroma_done;
  assign busy = !written;
  assign mode_pu0 = mode[0];
  assign mode_pu1 = mode[1];
  assign mode_pu2 = mode[2];
  assign mode_pu3 = mode[3];

  // SCAN ORDER
  function automatic logic [1:0] scan_of(input logic [5:0] value);
    if (value >= 6'd6 && value <= 6'd14) begin
      return 2'd2;
    end
    if (value >= 6'd22 && value <= 6'd30) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  assign scan_luma = scan_of(nxn ? mode[quadrant] : mode[0]);
  assign scan_chroma = scan_of(chroma_mode);

endmodule
