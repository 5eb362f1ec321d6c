// Bypass bin runs of the syntax sequencer, up to BYPASS_LANES bins a cycle.
module seq_bypass #(
  parameter int BYPASS_LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // Run start. The run's first cycle takes its settings straight from the
  // registered state of the sequencer, so the start itself loads one flag.
  input  logic        start,
  input  logic [2:0]  start_kind,
  input  logic [4:0]  start_length,       // FIXED: bins; TU: cMax; SAO: cMax of the offsets; QPD: prefix value
  input  logic [1:0]  start_component,    // SAO: cIdx
  input  logic [3:0]  start_prev,         // INTRA: prev_intra_luma_pred_flag of each PU, PU 0 in bit 0
  input  logic [2:0]  start_pu_count,
  input  logic [1:0]  start_greater0,     // MVD: abs_mvd_greater0_flag of each component
  input  logic [1:0]  start_greater1,
  input  logic [6:0]  qp_limit,           // 26 + QpBdOffsetY / 2

  // one bypass cycle of the run completes
  input  logic        step,
  input  logic [BYPASS_LANES-1:0] lane_bins,
  output logic [2:0]  used,
  output logic        ended,

  // values, held until the next run overwrites them
  output logic [1:0]  fixed_bits,         // FIXED: the bins, last bin in bit 0
  output logic [3:0]  tu_value,           // TU: ones before the terminating zero
  output logic        sao_is_band,
  output logic [19:0] sao_abs,            // offset 0 in 19:15
  output logic [8:0]  sao_tail,           // band: signs of the nonzero offsets, then the band position
  output logic [1:0]  sao_eo,
  output logic        sao_switch,         // the Cb values are complete and Cr continues the run
  output logic [7:0]  intra_mpm,          // mpm_idx of each PU, PU 0 in 1:0
  output logic [19:0] intra_rem,          // rem_intra_luma_pred_mode of each PU, PU 0 in 4:0
  output logic [16:0] mvd_abs0,
  output logic [16:0] mvd_abs1,
  output logic [1:0]  mvd_sign,
  output logic        mvd_range,          // the component whose sign was decoded lies outside -2^15 to 2^15 - 1
  output logic [6:0]  qpd_value,          // CuQpDeltaVal
  output logic        qpd_range           // CuQpDeltaVal outside its range
);

  localparam int LANES = BYPASS_LANES;

  localparam logic [2:0] K_FIXED = 3'd0;
  localparam logic [2:0] K_TU    = 3'd1;
  localparam logic [2:0] K_SAO   = 3'd2;
  localparam logic [2:0] K_QPD   = 3'd3;
  localparam logic [2:0] K_INTRA = 3'd4;
  localparam logic [2:0] K_MVD   = 3'd5;

  // Fields of the runs. A cycle takes bins of one field only, so the lanes
  // used come from registered state and, in a truncated unary field, from
  // the position of the first zero bin.
  localparam logic [2:0] F_TYPE   = 3'd0;   // SAO band or edge
  localparam logic [2:0] F_OFFSET = 3'd1;   // SAO offset magnitude, or a merge_idx or ref_idx rest
  localparam logic [2:0] F_TAIL   = 3'd2;   // SAO signs and band position, or EO class
  localparam logic [2:0] F_PREFIX = 3'd3;   // Exp-Golomb prefix
  localparam logic [2:0] F_SUFFIX = 3'd4;   // Exp-Golomb suffix
  localparam logic [2:0] F_SIGN   = 3'd5;   // sign flag
  localparam logic [2:0] F_MPM    = 3'd6;   // mpm_idx
  localparam logic [2:0] F_REM    = 3'd7;   // rem_intra_luma_pred_mode

  // Shift register insertion of the first count lanes, first lane first
  function automatic logic [16:0] shift_in(input logic [16:0] bits, input logic [LANES-1:0] lanes, input logic [2:0] count);
    logic [16:0] value;
    value = bits;
    for (int j = 0; j < LANES; j++) begin
      if (3'(j) < count) begin
        value = {value[15:0], lanes[j]};
      end
    end
    return value;
  endfunction

  // RUN STATE
  logic        fresh;          // the run starts in this cycle
  logic [2:0]  kind_q;
  logic [2:0]  field_q;
  logic        unary_q;        // the field is truncated unary, else of fixed length
  logic        derived_q;      // first cycle of a field whose length is derived here
  logic [5:0]  remaining_q;    // bins left in a fixed field, or before cMax in a unary one
  logic [4:0]  count_q;        // ones so far in a unary field
  logic [1:0]  component_q;    // SAO cIdx, or MVD component in bit 0
  logic [1:0]  index_q;        // SAO offset or intra PU
  logic [4:0]  sao_max;
  logic [3:0]  prev_q;
  logic [1:0]  last_pu_q;
  logic        greater0_second_q;   // abs_mvd_greater0_flag[1]
  logic        greater1_second_q;
  logic [4:0]  qpd_count_q;    // prefix value of cu_qp_delta_abs before the bypass bins
  logic [4:0]  prefix_value;   // the last Exp-Golomb prefix

  // State of this cycle: the settings of the run in its first cycle
  logic [2:0]  kind;
  logic [2:0]  field;
  logic        unary;
  logic        derived;
  logic [5:0]  remaining;
  logic [4:0]  count;
  logic [1:0]  component;
  logic [1:0]  index;
  logic [4:0]  length_now;     // cMax of SAO offsets
  logic [3:0]  prev;
  logic [1:0]  last_pu;
  logic        greater0_second;
  logic        greater1_second;
  logic [4:0]  qpd_count;

  always_comb begin
    logic mvd_first_unary;
    mvd_first_unary = start_greater1[start_greater0[0] ? 0 : 1];
    kind = kind_q;
    field = field_q;
    unary = unary_q;
    derived = derived_q;
    remaining = remaining_q;
    count = count_q;
    component = component_q;
    index = index_q;
    length_now = sao_max;
    prev = prev_q;
    last_pu = last_pu_q;
    greater0_second = greater0_second_q;
    greater1_second = greater1_second_q;
    qpd_count = qpd_count_q;
    if (fresh) begin
      kind = start_kind;
      derived = 1'b0;
      count = '0;
      index = '0;
      length_now = start_length;
      prev = start_prev;
      last_pu = start_pu_count == 3'd4 ? 2'd3 : 2'd0;
      greater0_second = start_greater0[1];
      greater1_second = start_greater1[1];
      qpd_count = start_length;
      component = start_kind == K_MVD ? {1'b0, !start_greater0[0]} : start_component;
      case (start_kind)
        K_SAO: begin
          field = start_component == 2'd2 ? F_OFFSET : F_TYPE;
          unary = start_component == 2'd2;
          remaining = start_component == 2'd2 ? 6'(start_length) : 6'd1;
        end
        K_QPD: begin
          field = start_length == 5'd5 ? F_PREFIX : F_SIGN;
          unary = start_length == 5'd5;
          remaining = start_length == 5'd5 ? 6'd9 : 6'd1;
        end
        K_INTRA: begin
          field = start_prev[0] ? F_MPM : F_REM;
          unary = start_prev[0];
          remaining = start_prev[0] ? 6'd2 : 6'd5;
        end
        K_MVD: begin
          field = mvd_first_unary ? F_PREFIX : F_SIGN;
          unary = mvd_first_unary;
          remaining = mvd_first_unary ? 6'd31 : 6'd1;
        end
        K_TU: begin
          field = F_OFFSET;
          unary = 1'b1;
          remaining = 6'(start_length);
        end
        default: begin
          field = F_TYPE;
          unary = 1'b0;
          remaining = 6'(start_length);
        end
      endcase
    end
  end

  // LANES OF A FIXED FIELD
  logic [3:0]  nonzero;
  logic [5:0]  fixed_left;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      nonzero[i] = sao_abs[19 - 5 * i -: 5] != 5'd0;
    end
    fixed_left = remaining;
    if (derived && field == F_TAIL) begin
      fixed_left = sao_is_band ? 6'd5 + 6'(nonzero[0]) + 6'(nonzero[1]) + 6'(nonzero[2]) + 6'(nonzero[3]) : 6'd2;
    end else if (derived && field == F_SUFFIX) begin
      fixed_left = 6'(prefix_value) + (kind == K_MVD ? 6'd1 : 6'd0);
    end
  end

  logic       fixed_ended;
  logic [2:0] fixed_used;

  assign fixed_ended = fixed_left <= 6'(LANES);
  assign fixed_used = fixed_ended ? 3'(fixed_left) : 3'(LANES);

  // LANES OF A UNARY FIELD
  // The field ends at the first zero or at cMax; last_lane[j] marks lane j as
  // the cMax bin. Both and the counts at each lane come from registered
  // state, so the bins only pick among them.
  logic [LANES-1:0] last_lane;
  logic [LANES-1:0] stop;        // the field ends at this lane
  logic [4:0]       count_at [LANES+1];
  logic [2:0]       unary_used;
  logic             unary_ended;
  logic             at_limit;    // the field ended on its cMax bin
  logic [4:0]       total;       // ones of the field, up to this cycle

  // Written as sums of products of the bins so that the last lane's bin
  // passes through a few gates only.
  always_comb begin
    logic [LANES-1:0] open_before;   // no cMax bin in the lanes before
    logic [LANES:0]   ones_before;   // all bins before the lane are ones
    logic             open_run;
    logic             ones_run;
    for (int j = 0; j <= LANES; j++) begin
      count_at[j] = count + 5'(j);
    end
    open_run = 1'b1;
    ones_run = 1'b1;
    for (int j = 0; j < LANES; j++) begin
      last_lane[j] = remaining == 6'(j + 1);
      open_before[j] = open_run;
      ones_before[j] = ones_run;
      open_run = open_run && !last_lane[j];
      ones_run = ones_run && lane_bins[j];
    end
    ones_before[LANES] = ones_run;
    unary_ended = 1'b0;
    at_limit = 1'b0;
    unary_used = 3'(LANES);
    total = '0;
    for (int j = 0; j < LANES; j++) begin
      stop[j] = open_before[j] && ones_before[j] && (!lane_bins[j] || last_lane[j]);
      unary_ended = unary_ended || stop[j];
      at_limit = at_limit || (open_before[j] && last_lane[j] && ones_before[j + 1]);
      if (stop[j]) begin
        unary_used = 3'(j + 1);
      end
      total = total | ({5{open_before[j] && ones_before[j] && !lane_bins[j]}} & count_at[j])
                    | ({5{open_before[j] && last_lane[j] && ones_before[j + 1]}} & count_at[j + 1]);
    end
    total = total | ({5{!unary_ended}} & count_at[LANES]);
  end

  logic field_end;

  assign used = unary ? unary_used : fixed_used;
  assign field_end = unary ? unary_ended : fixed_ended;

  // NEXT FIELD
  // Worked out from registered state only; the bins only say whether the
  // field ends in this cycle.
  logic       last_field;
  logic [2:0] next_field;
  logic [5:0] next_length;
  logic       next_unary;
  logic       next_derived;    // the next field's length is derived in its first cycle
  logic [1:0] next_component;
  logic [1:0] next_index;

  always_comb begin
    last_field = 1'b1;
    next_field = field;
    next_length = 6'd1;
    next_unary = 1'b0;
    next_derived = 1'b0;
    next_component = component;
    next_index = index;
    case (kind)
      K_SAO: begin
        last_field = 1'b0;
        case (field)
          F_TYPE: begin
            next_field = F_OFFSET;
            next_length = 6'(length_now);
            next_unary = 1'b1;
            next_index = '0;
          end
          F_OFFSET: begin
            if (index != 2'd3) begin
              next_length = 6'(length_now);
              next_unary = 1'b1;
              next_index = index + 2'd1;
            end else if (sao_is_band || component != 2'd2) begin
              next_field = F_TAIL;
              next_derived = 1'b1;
            end else begin
              last_field = 1'b1;
            end
          end
          default: begin
            if (component == 2'd1) begin
              // Cr follows Cb in the same run, with the type and EO class of Cb.
              next_field = F_OFFSET;
              next_length = 6'(length_now);
              next_unary = 1'b1;
              next_index = '0;
              next_component = 2'd2;
            end else begin
              last_field = 1'b1;
            end
          end
        endcase
      end
      K_QPD: begin
        last_field = field == F_SIGN;
        if (field == F_PREFIX) begin
          next_field = count == 5'd0 && !lane_bins[0] ? F_SIGN : F_SUFFIX;
          next_derived = 1'b1;
        end else begin
          next_field = F_SIGN;
        end
      end
      K_INTRA: begin
        last_field = index == last_pu;
        next_index = index + 2'd1;
        next_field = prev[index + 2'd1] ? F_MPM : F_REM;
        next_length = prev[index + 2'd1] ? 6'd2 : 6'd5;
        next_unary = prev[index + 2'd1];
      end
      K_MVD: begin
        last_field = field == F_SIGN && (component[0] || !greater0_second);
        case (field)
          F_PREFIX: begin
            next_field = F_SUFFIX;
            next_derived = 1'b1;
          end
          F_SUFFIX: begin
            next_field = F_SIGN;
          end
          default: begin
            next_component = 2'd1;
            next_field = greater1_second ? F_PREFIX : F_SIGN;
            next_length = greater1_second ? 6'd31 : 6'd1;
            next_unary = greater1_second;
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  assign ended = field_end && last_field;

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b0;
    end else if (start) begin
      fresh <= 1'b1;
    end else if (step) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      kind_q <= K_FIXED;
      field_q <= F_TYPE;
      unary_q <= 1'b0;
      derived_q <= 1'b0;
      remaining_q <= '0;
      count_q <= '0;
      component_q <= '0;
      index_q <= '0;
    end else if (step) begin
      kind_q <= kind;
      // A field that goes on has used every lane
      if (!field_end) begin
        field_q <= field;
        unary_q <= unary;
        derived_q <= 1'b0;
        remaining_q <= unary ? remaining - 6'(LANES) : fixed_left - 6'(LANES);
        count_q <= total;
        component_q <= component;
        index_q <= index;
      end else begin
        field_q <= next_field;
        unary_q <= next_unary;
        derived_q <= next_derived;
        remaining_q <= next_length;
        count_q <= '0;
        component_q <= next_component;
        index_q <= next_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && fresh) begin
      sao_max <= length_now;
      prev_q <= prev;
      last_pu_q <= last_pu;
      greater0_second_q <= greater0_second;
      greater1_second_q <= greater1_second;
      qpd_count_q <= qpd_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sao_switch <= 1'b0;
    end else begin
      sao_switch <= step && kind == K_SAO && field == F_TAIL && fixed_ended && component == 2'd1;
    end
  end

  // FIXED BITS AND UNARY VALUES
  always_ff @(posedge clk) begin
    if (step && !unary) begin
      fixed_bits <= 2'(shift_in(fresh ? 17'd0 : {15'd0, fixed_bits}, lane_bins, fixed_used));
    end
  end

  // Unary values are written in every cycle of their field, so the last
  // write, where the field ends, is the value.
  always_ff @(posedge clk) begin
    if (step && unary) begin
      tu_value <= total[3:0];
      prefix_value <= total;
    end
  end

  // SAO VALUES
  always_ff @(posedge clk) begin
    if (step && kind == K_SAO) begin
      if (field == F_TYPE) begin
        sao_is_band <= !lane_bins[0];
      end
      // Constant positions only. A part-select written at a variable
      // position comes out of synthesis as a partly out-of-range select,
      // which the simulator reads as zero.
      if (field == F_OFFSET) begin
        for (int k = 0; k < 4; k++) begin
          if (2'(k) == index) begin
            sao_abs[19 - 5 * k -: 5] <= total;
          end
        end
      end
      if (field == F_TAIL) begin
        sao_tail <= 9'(shift_in({8'd0, sao_tail}, lane_bins, fixed_used));
        if (!sao_is_band && fixed_ended) begin
          sao_eo <= 2'(shift_in({15'd0, sao_eo}, lane_bins, fixed_used));
        end
      end
    end
  end

  // INTRA VALUES
  // Fields of PUs that the run does not reach stay zero.
  always_ff @(posedge clk) begin
    if (step && kind == K_INTRA) begin
      for (int k = 0; k < 4; k++) begin
        if (fresh) begin
          intra_mpm[2 * k +: 2] <= '0;
          intra_rem[5 * k +: 5] <= '0;
        end
        if (2'(k) == index) begin
          if (field == F_MPM) begin
            intra_mpm[2 * k +: 2] <= 2'(total);
          end
          if (field == F_REM) begin
            intra_rem[5 * k +: 5] <= 5'(shift_in(fresh ? 17'd0 : {12'd0, intra_rem[5 * k +: 5]}, lane_bins, fixed_used));
          end
        end
      end
    end
  end

  // CU_QP_DELTA VALUE
  // The Exp-Golomb suffix goes into an accumulator that starts at 1, which
  // then holds its value plus 1, so the magnitude is 4 plus the accumulator.
  // Value and range are prepared from registers and the sign bin picks one.
  logic [8:0] qpd_acc;
  logic       qpd_long;
  logic [8:0] qpd_magnitude;
  logic [6:0] qpd_positive;
  logic [6:0] qpd_negative;
  logic       qpd_over_positive;
  logic       qpd_over_negative;

  assign qpd_magnitude = qpd_count == 5'd5 ? 9'd4 + qpd_acc : 9'(qpd_count);
  assign qpd_positive = qpd_magnitude[6:0];
  assign qpd_negative = 7'd0 - qpd_magnitude[6:0];
  assign qpd_over_positive = (qpd_long && !fresh) || qpd_magnitude > {2'd0, qp_limit} - 9'd1;
  assign qpd_over_negative = (qpd_long && !fresh) || qpd_magnitude > {2'd0, qp_limit};

  always_ff @(posedge clk) begin
    if (step && kind == K_QPD) begin
      case (field)
        F_PREFIX: begin
          qpd_acc <= 9'd1;
          qpd_long <= field_end && at_limit;
        end
        F_SUFFIX: begin
          qpd_acc <= 9'(shift_in({8'd0, qpd_acc}, lane_bins, fixed_used));
        end
        default: begin
          qpd_value <= lane_bins[0] ? qpd_negative : qpd_positive;
          qpd_range <= lane_bins[0] ? qpd_over_negative : qpd_over_positive;
        end
      endcase
    end
  end

  // MVD MAGNITUDES
  // Each magnitude is built as binary 1 followed by the Exp-Golomb suffix,
  // which equals abs_mvd_minus2 + 2. A prefix of 31 ones marks it too large.
  logic [1:0] mvd_big;
  logic       mvd_clk;

  clock_gate u_mvd_gate (
    .clk         (clk),
    .enable      (step && kind == K_MVD),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (mvd_clk)
  );

  always_ff @(posedge mvd_clk) begin
    logic [16:0] base0;
    logic [16:0] base1;
    logic [1:0]  big;
    logic [1:0]  sign;
    base0 = fresh ? 17'd1 : mvd_abs0;
    base1 = fresh ? 17'd1 : mvd_abs1;
    big = fresh ? 2'd0 : mvd_big;
    sign = fresh ? 2'd0 : mvd_sign;
    case (field)
      F_PREFIX: begin
        if (field_end) begin
          big[component[0]] = at_limit;
        end
      end
      F_SUFFIX: begin
        if (!component[0]) begin
          big[0] = big[0] || 17'(base0 >> (5'd17 - 5'(fixed_used))) != 17'd0;
          base0 = shift_in(base0, lane_bins, fixed_used);
        end else begin
          big[1] = big[1] || 17'(base1 >> (5'd17 - 5'(fixed_used))) != 17'd0;
          base1 = shift_in(base1, lane_bins, fixed_used);
        end
      end
      default: begin
        sign[component[0]] = lane_bins[0];
      end
    endcase
    mvd_abs0 <= base0;
    mvd_abs1 <= base1;
    mvd_big <= big;
    mvd_sign <= sign;
  end

  // Range of a component, flagged with its sign bin so that the sequencer
  // stops before the next operation. Both outcomes come from registers and
  // the sign bin picks one. A component without a suffix is 1 and in range.
  logic [16:0] mvd_magnitude;
  logic        mvd_big_now;
  logic        mvd_over_positive;
  logic        mvd_over_negative;

  assign mvd_magnitude = fresh ? 17'd1 : component[0] ? mvd_abs1 : mvd_abs0;
  assign mvd_big_now = !fresh && (component[0] ? mvd_big[1] : mvd_big[0]);
  assign mvd_over_positive = mvd_big_now || mvd_magnitude > 17'd32767;
  assign mvd_over_negative = mvd_big_now || mvd_magnitude > 17'd32768;

  always_ff @(posedge clk) begin
    if (reset) begin
      mvd_range <= 1'b0;
    end else begin
      mvd_range <= step && kind == K_MVD && field == F_SIGN
                && (lane_bins[0] ? mvd_over_negative : mvd_over_positive);
    end
  end

endmodule
