// Bypass bin groups of the syntax sequencer, several bins a cycle.
module seq_bypass #(
  parameter int BYPASS_LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // group start and step
  input  logic        load,
  input  logic [2:0]  load_kind,
  input  logic [2:0]  load_field,
  input  logic [1:0]  load_index,
  input  logic [4:0]  load_limit,
  input  logic        step,
  input  logic [BYPASS_LANES-1:0] lane_bins,
  output logic [2:0]  used,
  output logic        ended,

  // syntax already decoded
  input  logic [2:0]  pu_count,
  input  logic [3:0]  prev_flags,
  input  logic        greater0,
  input  logic        greater1,
  input  logic        start_greater0,
  input  logic [1:0]  start_greater1,

  // SAO
  output logic [19:0] sao_abs,
  output logic [3:0]  sao_sign,
  output logic [4:0]  sao_band,
  output logic [1:0]  sao_eo,
  output logic        sao_is_band,

  // intra prediction
  output logic [7:0]  intra_mpm,
  output logic [19:0] intra_rem,
  output logic [2:0]  intra_count,
  output logic [1:0]  chroma_value,
  output logic        part_bit,
  output logic [3:0]  ones,

  // motion vector differences
  output logic [9:0]  mvd_prefix,
  output logic [31:0] mvd_suffix,
  output logic [1:0]  mvd_sign,
  output logic        mvd_overflow,

  // cu_qp_delta
  output logic [3:0]  qpd_prefix,
  output logic [7:0]  qpd_suffix,
  output logic        qpd_sign,
  output logic        qpd_overflow
);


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
  localparam logic [2:0] FIELD_BAND   = 3'd3;
  localparam logic [2:0] FIELD_EO     = 3'd4;
  localparam logic [2:0] FIELD_PREFIX = 3'd5;
  localparam logic [2:0] FIELD_SUFFIX = 3'd6;

  typedef struct packed {
    logic [2:0]  kind;
    logic [2:0]  field;
    logic [1:0]  index;
    logic [1:0]  component;
    logic [4:0]  count;
    logic [4:0]  limit;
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
  } group_t;

  group_t group;
  group_t walked;
  group_t started;

  // First nonzero offset after position `from`, for the band offset signs.
  function automatic logic [2:0] next_nonzero(input logic [19:0] magnitudes, input int from);
    for (int j = 0; j < 4; j++) begin
      if (j > from && magnitudes[19 - 5 * j -: 5] != 5'd0) begin
        return 3'(j);
      end
    end
    return 3'd4;
  endfunction

  // LANE CHAIN
  always_comb begin
    group_t g;
    logic   finished;
    logic   field_done;
    logic [2:0] sign_index;
    g = group;
    finished = 1'b0;
    used = 3'(BYPASS_LANES);
    for (int lane = 0; lane < BYPASS_LANES; lane++) begin
      if (!finished) begin
        logic b;
        b = lane_bins[lane];
        field_done = 1'b0;
        sign_index = 3'd4;
        case (g.kind)
          KIND_SAO: begin
            case (g.field)
              FIELD_TYPE: begin
                g.sao_is_band = !b;
                g.field = FIELD_OFFSET;
                g.index = '0;
                g.count = '0;
              end
              FIELD_OFFSET: begin
                if (b && g.count + 5'd1 != g.limit) begin
                  g.count = g.count + 5'd1;
                end else begin
                  g.sao_abs[19 - 5 * g.index -: 5] = b ? g.limit : g.count;
                  field_done = 1'b1;
                end
                if (field_done) begin
                  g.count = '0;
                  if (g.index != 2'd3) begin
                    g.index = g.index + 2'd1;
                  end else if (g.sao_is_band) begin
                    sign_index = next_nonzero(g.sao_abs, -1);
                    g.field = sign_index[2] ? FIELD_BAND : FIELD_SIGN;
                    g.index = sign_index[1:0];
                  end else if (g.component != 2'd2) begin
                    g.field = FIELD_EO;
                  end else begin
                    finished = 1'b1;
                  end
                end
              end
              FIELD_SIGN: begin
                g.sao_sign[3 - g.index] = b;
                sign_index = next_nonzero(g.sao_abs, int'(g.index));
                g.field = sign_index[2] ? FIELD_BAND : FIELD_SIGN;
                g.index = sign_index[1:0];
                g.count = '0;
              end
              FIELD_BAND: begin
                g.sao_band = {g.sao_band[3:0], b};
                g.count = g.count + 5'd1;
                finished = g.count == 5'd5;
              end
              default: begin
                g.sao_eo = {g.sao_eo[0], b};
                g.count = g.count + 5'd1;
                finished = g.count == 5'd2;
              end
            endcase
          end
          KIND_INTRA: begin
            if (prev_flags[3 - g.index]) begin
              if (!b || g.count == 5'd1) begin
                g.intra_mpm[7 - 2 * g.index -: 2] = {1'b0, g.count[0]} + 2'(b);
                field_done = 1'b1;
              end else begin
                g.count = 5'd1;
              end
            end else begin
              g.intra_rem[19 - 5 * g.index -: 5] = {g.intra_rem[18 - 5 * g.index -: 4], b};
              if (g.count == 5'd4) begin
                field_done = 1'b1;
              end else begin
                g.count = g.count + 5'd1;
              end
            end
            if (field_done) begin
              g.intra_count = g.intra_count + 3'd1;
              g.count = '0;
              g.index = g.index + 2'd1;
              finished = g.intra_count == pu_count;
            end
          end
          KIND_CHROMA: begin
            g.chroma_value = {g.chroma_value[0], b};
            g.count = g.count + 5'd1;
            finished = g.count == 5'd2;
          end
          KIND_PART: begin
            g.part_bit = b;
            finished = 1'b1;
          end
          KIND_UNARY: begin
            if (b) begin
              g.ones = g.ones + 4'd1;
            end
            finished = !b || 5'(g.ones) == g.limit;
          end
          KIND_MVD: begin
            case (g.field)
              FIELD_PREFIX: begin
                if (b) begin
                  g.mvd_prefix[5 * g.index +: 5] = g.mvd_prefix[5 * g.index +: 5] + 5'd1;
                  if (g.mvd_prefix[5 * g.index +: 5] == 5'd15) begin
                    g.mvd_overflow = 1'b1;
                    finished = 1'b1;
                  end
                end else begin
                  g.field = FIELD_SUFFIX;
                  g.count = g.mvd_prefix[5 * g.index +: 5];
                end
              end
              FIELD_SUFFIX: begin
                g.mvd_suffix[16 * g.index +: 16] = {g.mvd_suffix[16 * g.index +: 15], b};
                if (g.count == 5'd0) begin
                  g.field = FIELD_SIGN;
                end else begin
                  g.count = g.count - 5'd1;
                end
              end
              default: begin
                g.mvd_sign[g.index[0]] = b;
                if (g.index == 2'd0 && greater1) begin
                  g.field = FIELD_PREFIX;
                  g.index = 2'd1;
                end else if (g.index == 2'd0 && greater0) begin
                  g.index = 2'd1;
                end else begin
                  finished = 1'b1;
                end
              end
            endcase
          end
          default: begin
            case (g.field)
              FIELD_PREFIX: begin
                if (b) begin
                  g.qpd_prefix = g.qpd_prefix + 4'd1;
                  if (g.qpd_prefix == 4'd8) begin
                    g.qpd_overflow = 1'b1;
                    finished = 1'b1;
                  end
                end else if (g.qpd_prefix == 4'd0) begin
                  g.field = FIELD_SIGN;
                end else begin
                  g.field = FIELD_SUFFIX;
                  g.count = 5'(g.qpd_prefix - 4'd1);
                end
              end
              FIELD_SUFFIX: begin
                g.qpd_suffix = {g.qpd_suffix[6:0], b};
                if (g.count == 5'd0) begin
                  g.field = FIELD_SIGN;
                end else begin
                  g.count = g.count - 5'd1;
                end
              end
              default: begin
                g.qpd_sign = b;
                finished = 1'b1;
              end
            endcase
          end
        endcase
        if (finished) begin
          used = 3'(lane + 1);
        end
      end
    end
    ended = finished;
    walked = g;
  end

  // GROUP START
  // A group that starts after a regular bin keeps the values as they are; one
  // that starts as the previous group ends takes that group's last lanes.
  always_comb begin
    started = step ? walked : group;
    started.kind = load_kind;
    started.field = load_field;
    started.index = load_index;
    started.component = load_index;
    started.limit = load_limit;
    started.count = '0;
    case (load_kind)
      KIND_SAO: begin
        if (load_field == FIELD_TYPE) begin
          started.sao_abs = '0;
          started.sao_sign = '0;
          started.sao_band = '0;
          started.sao_eo = '0;
        end
      end
      KIND_INTRA: begin
        started.intra_mpm = '0;
        started.intra_rem = '0;
        started.intra_count = '0;
      end
      KIND_CHROMA: begin
        started.chroma_value = '0;
      end
      KIND_UNARY: begin
        started.ones = '0;
      end
      KIND_MVD: begin
        started.mvd_prefix = '0;
        started.mvd_suffix = '0;
        started.mvd_sign = '0;
        started.mvd_overflow = 1'b0;
        started.index = {1'b0, !start_greater0};
        started.field = start_greater1[0] ? FIELD_PREFIX
                      : start_greater0 ? FIELD_SIGN
                      : start_greater1[1] ? FIELD_PREFIX : FIELD_SIGN;
      end
      KIND_QPD: begin
        started.qpd_prefix = '0;
        started.qpd_suffix = '0;
        started.qpd_sign = 1'b0;
        started.qpd_overflow = 1'b0;
      end
      default: begin
      end
    endcase
  end

  logic group_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (load || step),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (reset) begin
      group <= '0;
    end else if (load) begin
      group <= started;
    end else begin
      group <= walked;
    end
  end

  assign sao_abs = group.sao_abs;
  assign sao_sign = group.sao_sign;
  assign sao_band = group.sao_band;
  assign sao_eo = group.sao_eo;
  assign sao_is_band = group.sao_is_band;
  assign intra_mpm = group.intra_mpm;
  assign intra_rem = group.intra_rem;
  assign intra_count = group.intra_count;
  assign chroma_value = group.chroma_value;
  assign part_bit = group.part_bit;
  assign ones = group.ones;
  assign mvd_prefix = group.mvd_prefix;
  assign mvd_suffix = group.mvd_suffix;
  assign mvd_sign = group.mvd_sign;
  assign mvd_overflow = group.mvd_overflow;
  assign qpd_prefix = group.qpd_prefix;
  assign qpd_suffix = group.qpd_suffix;
  assign qpd_sign = group.qpd_sign;
  assign qpd_overflow = group.qpd_overflow;

endmodule
