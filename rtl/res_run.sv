// Bypass run of a sub-block: coeff_sign_flag and coeff_abs_level_remaining bins.
module res_run #(
  parameter int BYPASS_LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,
  input  logic                    start,           // load the run of a new sub-block
  input  logic [4:0]              start_signs,
  input  logic [4:0]              start_values,
  input  logic                    start_base3,     // the first value has baseLevel 3
  input  logic [4:0]              start_base2_end, // values below this index have baseLevel 2 or 3
  input  logic                    start_parity,    // parity of the sum of the base levels
  input  logic                    start_hidden,    // the sign of the last coefficient is hidden
  input  logic [7:0]              greater1_flags,  // coeff_abs_level_greater1_flag by rank, held during the run
  input  logic [3:0]              greater1_total,
  input  logic                    greater2_flag,
  input  logic [15:0]             rem_mask,        // scan positions that take a remaining value
  input  logic                    step,            // a BYPASS cycle of the run completes at this edge
  input  logic [BYPASS_LANES-1:0] lane_bins,
  output logic [2:0]              used,
  output logic                    run_end,
  output logic                    fault,           // a prefix above 32 or a level beyond 16 bits completes
  output logic [15:0]             signs,           // coeff_sign_flag by rank among the significant coefficients
  output logic [15:0]             rem_long,        // prefix above 3, value is 2^count + 2^(rice+1) + suffix
  output logic [3:0]              rem_count [16],  // prefix, or suffix length of a long value
  output logic [2:0]              rem_rice [16],
  output logic [13:0]             rem_suffix [16]
);

  localparam int LANES = BYPASS_LANES;

  // PREFIX ENTRIES
  // What the value in progress becomes if its prefix ends after a further
  // ones, so that the lanes only select.
  typedef struct packed {
    logic [5:0] length;         // suffix length
    logic [3:0] ends;           // the suffix length is 0, 1, 2 or 3
    logic [1:0] low;            // prefix, when below 4
    logic       long_value;     // prefix above 3
    logic       raise;          // prefix of 3 or more
    logic       two;            // prefix of 2
    logic       one;            // prefix of 1
    logic       error;          // a further one makes the prefix longer than 32
    logic       over;           // suffix of 15 bits or more: the level is beyond 16 bits
    logic       bound;          // suffix of 14 bits: the level can reach 2^15
  } entry_t;

  function automatic entry_t prefix_entry(input logic [5:0] p, input logic [2:0] rice_now);
    entry_t e;
    e.length = p < 6'd4 ? {3'd0, rice_now} : p - 6'd3 + {3'd0, rice_now};
    for (int d = 0; d < 4; d++) begin
      e.ends[d] = e.length == 6'(d);
    end
    e.low = p[1:0];
    e.long_value = p >= 6'd4;
    e.raise = p >= 6'd3;
    e.two = p == 6'd2;
    e.one = p == 6'd1;
    e.error = p == 6'd32;
    e.over = e.length >= 6'd15;
    e.bound = e.length == 6'd14;
    return e;
  endfunction

  // The same for a prefix of at most 6, which comes late in the group
  function automatic entry_t short_entry(input logic [2:0] p, input logic [2:0] rice_now);
    entry_t e;
    e = '0;
    e.length = {3'd0, rice_now} + (p >= 3'd4 ? {3'd0, p} - 6'd3 : 6'd0);
    for (int d = 0; d < 4; d++) begin
      e.ends[d] = e.length == 6'(d);
    end
    e.low = p[1:0];
    e.long_value = p >= 3'd4;
    e.raise = p >= 3'd3;
    e.two = p == 3'd2;
    e.one = p == 3'd1;
    return e;
  endfunction

  // RUN STATE
  // The value in progress at the start of a group is the only one that can
  // be long: a value that starts inside a group and also ends in it has a
  // prefix below 4, so the later values of a group need only small counters.
  logic [4:0]  signs_left;
  logic [2:0]  sign_lanes;      // sign bins in this group
  logic [4:0]  values_left;
  logic [4:0]  values_done;
  logic [4:0]  sign_index;
  logic        in_suffix;
  logic [5:0]  prefix;          // ones of the prefix in progress
  logic        long_ahead;      // the entries come from ahead, else from prefix and rice
  entry_t      ahead [4];       // entry for the prefix plus a ones; in a suffix, entry 0 is its prefix
  logic [5:0]  suffix_left;
  logic [13:0] suffix;
  logic        over;
  logic        bound;
  logic [2:0]  rice;
  logic        base3;           // the next value is the first and has baseLevel 3
  logic [4:0]  base2_left;      // values still ahead with baseLevel 2 or 3
  logic        parity;          // parity of the sub-block's level sum so far
  logic        hidden;
  logic [4:0]  sign_total;
  logic        value_negative;  // sign of the value in progress
  logic        value_hidden;    // the value in progress carries the hidden sign

  // GROUP START
  logic       has_value;
  logic [1:0] base_next [4];    // baseLevel of the k-th value completed in this group
  entry_t     lane_entry [4];   // entry of the value in progress if its zero falls on lane i

  assign has_value = values_left != 5'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      base_next[k] = (k == 0 && base3) ? 2'd3 : (base2_left > 5'(k)) ? 2'd2 : 2'd1;
    end
  end

  // A prefix below 4 is expanded here, at the start of the cycle while the
  // engine decodes, and a longer one was prepared in the cycle before. While
  // signs are left the first value has not started, so its prefix and
  // cRiceParam are 0 and its lanes start after the sign lanes.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (long_ahead) begin
        lane_entry[i] = ahead[i];
      end else if (sign_lanes == 3'd0) begin
        lane_entry[i] = short_entry(prefix[2:0] + 3'(i), rice);
      end else begin
        lane_entry[i] = short_entry(3'(i) - sign_lanes, 3'd0);
      end
    end
  end

  // FIRST VALUE OF THE GROUP
  logic [3:0] zero_at;          // the prefix of the value in progress ends at lane i
  logic [3:0] first_end;        // the value in progress completes at lane i
  logic       first_error;
  entry_t     first;

  always_comb begin
    logic ones;
    ones = 1'b1;
    zero_at = 4'd0;
    first_error = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (3'(i) >= sign_lanes && has_value && !in_suffix) begin
        zero_at[i] = ones && !lane_bins[i];
        first_error = first_error || (ones && lane_bins[i] && lane_entry[i].error);
        ones = ones && lane_bins[i];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      first_end[j] = 1'b0;
      if (j < LANES && 3'(j) >= sign_lanes && has_value) begin
        if (in_suffix) begin
          first_end[j] = suffix_left == 6'(j + 1);
        end else begin
          for (int i = 0; i <= j; i++) begin
            first_end[j] = first_end[j] || (zero_at[i] && lane_entry[i].ends[j - i]);
          end
        end
      end
    end
  end

  always_comb begin
    first = lane_entry[0];
    for (int i = 0; i < LANES; i++) begin
      if (zero_at[i]) begin
        first = lane_entry[i];
      end
    end
  end

  // FIRST VALUE: SUFFIX AND cRiceParam
  logic [3:0]  group_bins;      // lanes beyond BYPASS_LANES read as 0 and are never used
  logic [13:0] first_suffix;    // suffix of the first value at its completion
  logic [13:0] first_shift [4]; // suffix of the first value after lane j
  logic        first_done;
  logic        first_raise;
  logic [2:0]  rice_after;      // cRiceParam after the first value

  assign group_bins = 4'(lane_bins);
  assign first_done = first_end != 4'd0;

  always_comb begin
    logic [13:0] value;
    logic        in_value_suffix;
    value = suffix;
    in_value_suffix = in_suffix;
    for (int j = 0; j < 4; j++) begin
      if (zero_at[j]) begin
        value = 14'd0;
        in_value_suffix = 1'b1;
      end else if (in_value_suffix) begin
        value = {value[12:0], group_bins[j]};
      end
      first_shift[j] = value;
    end
    first_suffix = suffix;
    for (int j = 0; j < 4; j++) begin
      if (first_end[j]) begin
        first_suffix = first_shift[j];
      end
    end
  end

  // cRiceParam follows cLastAbsLevel = baseLevel + coeff_abs_level_remaining.
  // With a prefix of 2 the level exceeds 3 * 2^rice when baseLevel plus the
  // suffix exceeds 2^rice, and with a prefix of 1 only at rice 0 and baseLevel 3.
  assign first_raise = first.raise
                    || (first.two && {3'd0, first_suffix[3:0]} + {5'd0, base_next[0]} > (7'd1 << rice))
                    || (first.one && rice == 3'd0 && base_next[0] == 2'd3);
  assign rice_after = first_raise && rice != 3'd4 ? rice + 3'd1 : rice;

  // LATER VALUES OF THE GROUP
  // A value that starts after the first one in a group and ends in it has at
  // most three bins, a prefix below 3 and a suffix below 3 bits: 0, 10 and 110
  // at rice 0, 0x and 10x at rice 1, 0xx at rice 2. Only 110 at rice 0 can
  // raise cRiceParam, and then no lane is left for another value.
  function automatic logic [3:0] later_end(input logic [3:0] starts, input logic [2:0] rice_now,
                                           input logic [3:0] b);
    logic [3:0] ends;
    ends = 4'd0;
    for (int s = 1; s < 4; s++) begin
      if (starts[s]) begin
        if (rice_now == 3'd0) begin
          if (!b[s]) begin
            ends[s] = 1'b1;
          end else if (s + 1 < 4 && !b[s + 1]) begin
            ends[s + 1] = 1'b1;
          end else if (s + 2 < 4 && b[s + 1] && !b[s + 2]) begin
            ends[s + 2] = 1'b1;
          end
        end else if (rice_now == 3'd1) begin
          if (s + 1 < 4 && !b[s]) begin
            ends[s + 1] = 1'b1;
          end else if (s + 2 < 4 && b[s] && !b[s + 1]) begin
            ends[s + 2] = 1'b1;
          end
        end else if (rice_now == 3'd2) begin
          if (s + 2 < 4 && !b[s]) begin
            ends[s + 2] = 1'b1;
          end
        end
      end
    end
    return ends;
  endfunction

  function automatic logic [1:0] lane_number(input logic [3:1] onehot);
    return {onehot[3] || onehot[2], onehot[3] || onehot[1]};
  endfunction

  // The later values are followed for cRiceParam with and without a raise
  // by the first value, and the first value's raise only selects at the end.
  logic [3:0] valid;            // lanes of this engine
  logic [2:0] rice_raised;
  logic [3:0] end_kept [4];     // ends of the later values at the first value's cRiceParam
  logic [3:0] end_raised [4];   // and one above it
  logic [3:0] value_end [4];    // lane where the k-th value of the group completes
  logic [1:0] later_prefix [4];
  logic [2:0] rice_next [4];    // cRiceParam after the k-th value
  logic [4:0] count_onehot;     // the group completes 0 to 4 values
  logic [2:0] completed;
  logic [3:0] ended;            // the run ends at lane i

  assign valid = 4'((5'd1 << LANES) - 5'd1);
  assign rice_raised = rice != 3'd4 ? rice + 3'd1 : rice;

  always_comb begin
    end_kept[0] = first_end;
    end_raised[0] = first_end;
    for (int k = 1; k < 4; k++) begin
      end_kept[k] = 4'd0;
      end_raised[k] = 4'd0;
      if (values_left > 5'(k)) begin
        end_kept[k] = later_end({end_kept[k - 1][2:0], 1'b0}, rice, group_bins) & valid;
        end_raised[k] = later_end({end_raised[k - 1][2:0], 1'b0}, rice_raised, group_bins) & valid;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      value_end[k] = first_raise ? end_raised[k] : end_kept[k];
    end
    // A later value at rice 0 has a prefix of 2 when it spans three lanes.
    later_prefix[0] = 2'd0;
    rice_next[0] = rice_after;
    for (int k = 1; k < 4; k++) begin
      later_prefix[k] = lane_number(value_end[k][3:1]) - lane_number(value_end[k - 1][3:1]) - 2'd1 - rice_after[1:0];
      rice_next[k] = (({value_end[k - 1][0], 3'd0} & value_end[k]) != 4'd0 && rice_after == 3'd0
                      && base_next[k] != 2'd1) ? 3'd1 : rice_after;
    end
  end

  always_comb begin
    count_onehot[0] = value_end[0] == 4'd0;
    for (int k = 1; k < 4; k++) begin
      count_onehot[k] = value_end[k - 1] != 4'd0 && value_end[k] == 4'd0;
    end
    count_onehot[4] = value_end[3] != 4'd0;
    completed = 3'd0;
    for (int k = 1; k < 5; k++) begin
      if (count_onehot[k]) begin
        completed = 3'(k);
      end
    end
    ended = 4'd0;
    if (!has_value) begin
      if (signs_left <= 5'(LANES)) begin
        ended = 4'(5'd1 << (sign_lanes - 3'd1));
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (values_left == 5'(k + 1)) begin
          ended = value_end[k];
        end
      end
    end
  end

  assign run_end = ended != 4'd0;

  always_comb begin
    used = 3'(LANES);
    for (int j = 0; j < LANES; j++) begin
      if (ended[j]) begin
        used = 3'(j + 1);
      end
    end
  end

  // VALUES FOR THE SLOTS
  logic        done_long [4];
  logic [3:0]  done_count [4];
  logic [2:0]  done_rice [4];
  logic [13:0] done_suffix [4];
  logic        lane_parity;

  always_comb begin
    logic [1:0] last;
    done_long[0] = first.long_value;
    done_count[0] = first.long_value ? first.length[3:0] : {2'd0, first.low};
    done_rice[0] = rice;
    done_suffix[0] = first_suffix;
    lane_parity = parity ^ (first_done && (first.length != 6'd0 ? first_suffix[0] : first.low[0]));
    for (int k = 1; k < 4; k++) begin
      last = lane_number(value_end[k][3:1]);
      done_long[k] = 1'b0;
      done_count[k] = {2'd0, later_prefix[k]};
      done_rice[k] = rice_after;
      done_suffix[k] = rice_after == 3'd0 ? 14'd0
                     : rice_after == 3'd1 ? {13'd0, group_bins[last]} : {12'd0, group_bins[last - 2'd1], group_bins[last]};
      if (value_end[k] != 4'd0) begin
        lane_parity = lane_parity ^ (rice_after != 3'd0 ? group_bins[last] : later_prefix[k][0]);
      end
    end
  end

  // STATE AT THE END OF THE GROUP
  // Either the first value is still open, or a later value that started in
  // this group, or the run has ended.
  logic        lane_in_suffix;
  logic [5:0]  lane_prefix;
  logic [5:0]  lane_left;
  logic [13:0] lane_suffix;
  logic [2:0]  lane_rice;
  logic        lane_over;
  logic        lane_bound;
  logic [1:0]  open_prefix;     // ones of a later value still open
  logic        open_suffix;
  logic [2:0]  open_left;

  always_comb begin
    logic [3:0] after;          // lanes after the last completion
    logic       in_value_suffix;
    logic [13:0] value;
    lane_rice = rice;
    after = 4'd0;
    for (int k = 0; k < 4; k++) begin
      if (value_end[k] != 4'd0) begin
        lane_rice = rice_next[k];
        after = valid & ~((value_end[k] << 1) - 4'd1);
      end
    end
    open_prefix = 2'd0;
    open_suffix = 1'b0;
    open_left = lane_rice;
    in_value_suffix = 1'b0;
    value = 14'd0;
    for (int j = 1; j < 4; j++) begin
      if (after[j]) begin
        if (in_value_suffix) begin
          value = {value[12:0], group_bins[j]};
          open_left = open_left - 3'd1;
        end else if (group_bins[j]) begin
          open_prefix = open_prefix + 2'd1;
        end else begin
          in_value_suffix = 1'b1;
          open_suffix = 1'b1;
        end
      end
    end

    if (!first_done && has_value) begin
      lane_in_suffix = in_suffix || zero_at != 4'd0;
      lane_prefix = in_suffix ? prefix : prefix + 6'(LANES) - {3'd0, sign_lanes};
      lane_left = in_suffix ? suffix_left - 6'(LANES) : first.length;
      for (int i = 0; i < 4; i++) begin
        if (zero_at[i]) begin
          lane_left = first.length + 6'(i + 1) - 6'(LANES);
        end
      end
      lane_suffix = first_shift[LANES - 1];
      lane_over = zero_at != 4'd0 ? first.over : over;
      lane_bound = zero_at != 4'd0 ? first.bound : bound;
    end else begin
      lane_in_suffix = open_suffix;
      lane_prefix = {4'd0, open_prefix};
      lane_left = {3'd0, open_left};
      lane_suffix = value;
      lane_over = 1'b0;
      lane_bound = 1'b0;
    end
  end

  // RANGE CHECK
  // Only the value in progress at the start of a group can be long. Its
  // level, baseLevel + 2^14 + 2^(rice+1) + suffix for a 14-bit suffix, is
  // 32704 + (low six suffix bits + 2^(rice+1) + baseLevel) when the upper
  // eight suffix bits are all ones, and below 2^15 otherwise. 2^15 is legal
  // only for a negative coefficient.
  logic [6:0] near_sum;
  logic       negative;
  logic       level_fault;

  assign near_sum = {1'b0, first_suffix[5:0]} + (7'd2 << rice) + {5'd0, base_next[0]};
  assign negative = value_hidden ? parity ^ first_suffix[0] : value_negative;
  assign level_fault = in_suffix && first_done
                    && (over || (bound && &first_suffix[13:6] && (near_sum > 7'd64 || (near_sum == 7'd64 && !negative))));
  assign fault = first_error || level_fault;

  // NEXT ENTRIES
  // A first value whose prefix runs through the group gets its entries here,
  // from the registered count, and the next group has no sign lanes. A value
  // that starts in the group has a prefix below 4, which the next cycle
  // expands, and so has one that has not started yet.
  logic [4:0] signs_after;
  logic       long_next;
  entry_t     ahead_next [4];

  assign signs_after = signs_left - {2'd0, sign_lanes};
  assign long_next = has_value && !first_done && (in_suffix ? long_ahead : sign_lanes != 3'(LANES));

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      if (in_suffix) begin
        ahead_next[a] = ahead[a];
      end else if (zero_at != 4'd0) begin
        ahead_next[a] = first;
      end else begin
        ahead_next[a] = prefix_entry(prefix + 6'(LANES) - {3'd0, sign_lanes} + 6'(a), rice);
      end
    end
  end

  // STATE REGISTERS
  logic [4:0] left_next;
  logic [4:0] done_next;
  logic [4:0] base2_next;

  always_comb begin
    left_next = values_left;
    done_next = values_done;
    base2_next = base2_left;
    for (int k = 1; k < 5; k++) begin
      if (count_onehot[k]) begin
        left_next = values_left - 5'(k);
        done_next = values_done + 5'(k);
        base2_next = base2_left > 5'(k) ? base2_left - 5'(k) : 5'd0;
      end
    end
  end

  logic state_clk;

  clock_gate u_gate_state (
    .clk         (clk),
    .enable      (start || step),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset) begin
      signs_left <= 5'd0;
      sign_lanes <= 3'd0;
      values_left <= 5'd0;
      values_done <= 5'd0;
      sign_index <= 5'd0;
      in_suffix <= 1'b0;
      prefix <= 6'd0;
      suffix_left <= 6'd0;
      suffix <= 14'd0;
      over <= 1'b0;
      bound <= 1'b0;
      rice <= 3'd0;
      base3 <= 1'b0;
      base2_left <= 5'd0;
      parity <= 1'b0;
      long_ahead <= 1'b0;
    end else if (start) begin
      signs_left <= start_signs;
      sign_lanes <= start_signs >= 5'(LANES) ? 3'(LANES) : start_signs[2:0];
      values_left <= start_values;
      values_done <= 5'd0;
      sign_index <= 5'd0;
      in_suffix <= 1'b0;
      prefix <= 6'd0;
      suffix_left <= 6'd0;
      suffix <= 14'd0;
      over <= 1'b0;
      bound <= 1'b0;
      rice <= 3'd0;
      base3 <= start_base3;
      base2_left <= start_base2_end;
      parity <= start_parity;
      long_ahead <= 1'b0;
    end else begin
      signs_left <= signs_after;
      sign_lanes <= signs_after >= 5'(LANES) ? 3'(LANES) : signs_after[2:0];
      values_left <= left_next;
      values_done <= done_next;
      sign_index <= sign_index + {2'd0, sign_lanes};
      in_suffix <= lane_in_suffix;
      prefix <= lane_prefix;
      suffix_left <= lane_left;
      suffix <= lane_suffix;
      over <= lane_over;
      bound <= lane_bound;
      rice <= lane_rice;
      base3 <= base3 && count_onehot[0];
      base2_left <= base2_next;
      parity <= lane_parity;
      long_ahead <= long_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hidden <= 1'b0;
      sign_total <= 5'd0;
    end else if (start) begin
      hidden <= start_hidden;
      sign_total <= start_signs;
    end
  end

  // The entries are read only while long_ahead is set, which no reset leaves.
  logic ahead_clk;

  clock_gate u_gate_ahead (
    .clk         (clk),
    .enable      (step && long_next),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    for (int a = 0; a < 4; a++) begin
      ahead[a] <= ahead_next[a];
    end
  end

  // SIGNS
  logic [15:0] signs_next;
  logic        signs_clk;

  always_comb begin
    signs_next = signs;
    for (int j = 0; j < LANES; j++) begin
      if (3'(j) < sign_lanes) begin
        signs_next[4'(sign_index + 5'(j))] = lane_bins[j];
      end
    end
  end

  clock_gate u_gate_signs (
    .clk         (clk),
    .enable      (step),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (signs_clk)
  );

  always_ff @(posedge signs_clk) begin
    signs <= signs_next;
  end

  // SIGN OF THE VALUE IN PROGRESS
  // The k-th value belongs to the k-th marked coefficient among the first
  // eight, and past those to coefficient 8 + k - (marks among the first
  // eight). A long value takes at least seven cycles, so this look-up runs
  // through three registers and is still current before the value completes.
  logic [7:0] marks;
  logic [4:0] value_rank;

  always_ff @(posedge clk) begin
    logic seen;
    seen = 1'b0;
    for (int r = 0; r < 8; r++) begin
      marks[r] <= 4'(r) < greater1_total && greater1_flags[r] && (seen || greater2_flag);
      seen = seen || (4'(r) < greater1_total && greater1_flags[r]);
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] count;
    logic [4:0] rank;
    rank = 5'd0;
    for (int r = 0; r < 8; r++) begin
      count = 4'($countones(marks & ((8'd1 << r) - 8'd1)));
      if (marks[r] && 5'(count) == values_done) begin
        rank = 5'(r);
      end
    end
    count = 4'($countones(marks));
    if (values_done >= 5'(count)) begin
      rank = 5'd8 + values_done - 5'(count);
    end
    value_rank <= rank;
  end

  always_ff @(posedge clk) begin
    value_negative <= signs[value_rank[3:0]];
    value_hidden <= hidden && value_rank == sign_total;
  end

  // REMAINING VALUES BY SCAN POSITION
  // A value lands on the position whose rank among the marked positions
  // equals its index in the run.
  logic [4:0] offset [16];
  logic [3:0] taken;            // the group completes more than k values

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      offset[s] = 5'($countones(rem_mask & ~((16'd2 << s) - 16'd1))) - values_done;
    end
    for (int k = 0; k < 4; k++) begin
      taken[k] = completed > 3'(k);
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic        write;
    logic        slot_clk;
    logic        slot_long;
    logic [3:0]  slot_count;
    logic [2:0]  slot_rice;
    logic [13:0] slot_suffix;

    assign write = step && rem_mask[s] && offset[s] < 5'd4 && taken[offset[s][1:0]];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_long <= done_long[offset[s][1:0]];
      slot_count <= done_count[offset[s][1:0]];
      slot_rice <= done_rice[offset[s][1:0]];
      slot_suffix <= done_suffix[offset[s][1:0]];
    end

    assign rem_long[s] = slot_long;
    assign rem_count[s] = slot_count;
    assign rem_rice[s] = slot_rice;
    assign rem_suffix[s] = slot_suffix;
  end

endmodule
