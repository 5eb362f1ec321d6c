// Bypass run of a sub-block: coeff_sign_flag and coeff_abs_level_remaining bins.
module res_run #(
  parameter int BYPASS_LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,
  input  logic                    start,          // load the run of a new sub-block
  input  logic [4:0]              start_signs,
  input  logic [4:0]              start_values,
  input  logic                    start_base3,    // the first value has baseLevel 3
  input  logic [4:0]              start_base2_end, // values below this index have baseLevel 2 or 3
  input  logic [15:0]             rem_mask,       // scan positions that take a remaining value
  input  logic                    step,           // a BYPASS cycle of the run completes at this edge
  input  logic [BYPASS_LANES-1:0] lane_bins,
  output logic [2:0]              used,
  output logic                    run_end,
  output logic                    prefix_error,
  output logic [15:0]             signs,          // coeff_sign_flag by rank among the significant coefficients
  output logic [15:0]             rem_long,       // prefix above 3, value is 2^count + 2^(rice+1) + suffix
  output logic [15:0]             rem_over,       // suffix of 15 bits or more, value beyond 16 bits
  output logic [3:0]              rem_count [16], // prefix, or suffix length of a long value
  output logic [2:0]              rem_rice [16],
  output logic [13:0]             rem_suffix [16]
);

  localparam int LANES = BYPASS_LANES;

  // RUN STATE
  logic [4:0]  signs_left;
  logic [4:0]  values_left;
  logic        in_suffix;
  logic [5:0]  prefix;
  logic [5:0]  suffix_left;
  logic [13:0] suffix;
  logic        over;
  logic [2:0]  rice;
  logic [4:0]  values_done;
  logic [4:0]  sign_index;
  logic        base3;
  logic [4:0]  base2_end;

  // LANE CHAIN
  // Every lane takes one bin in order. A value that completes inside the
  // group updates cRiceParam before the next lane reads it, so the chain is
  // exact for any split of signs and values across the group.
  logic [4:0]  lane_signs_left;
  logic [4:0]  lane_values_left;
  logic        lane_in_suffix;
  logic [5:0]  lane_prefix;
  logic [5:0]  lane_suffix_left;
  logic [13:0] lane_suffix;
  logic        lane_over;
  logic [2:0]  lane_rice;
  logic [2:0]  completed;
  logic [2:0]  sign_lanes;
  logic        stopped;
  logic [5:0]  length;
  logic [4:0]  value_index;
  logic [1:0]  base;
  logic        raise;
  logic [5:0]  sum;

  logic        complete;

  logic        done_long [4];
  logic        done_over [4];
  logic [3:0]  done_count [4];
  logic [2:0]  done_rice [4];
  logic [13:0] done_suffix [4];

  always_comb begin
    lane_signs_left = signs_left;
    lane_values_left = values_left;
    lane_in_suffix = in_suffix;
    lane_prefix = prefix;
    lane_suffix_left = suffix_left;
    lane_suffix = suffix;
    lane_over = over;
    lane_rice = rice;
    completed = 3'd0;
    sign_lanes = 3'd0;
    stopped = 1'b0;
    used = 3'(LANES);
    run_end = 1'b0;
    prefix_error = 1'b0;
    length = 6'd0;
    value_index = 5'd0;
    base = 2'd1;
    raise = 1'b0;
    sum = 6'd0;
    complete = 1'b0;
    for (int j = 0; j < 4; j++) begin
      done_long[j] = 1'b0;
      done_over[j] = 1'b0;
      done_count[j] = 4'd0;
      done_rice[j] = 3'd0;
      done_suffix[j] = 14'd0;
    end

    for (int j = 0; j < LANES; j++) begin
      complete = 1'b0;
      if (stopped) begin
        // lane not used
      end else if (lane_signs_left != 5'd0) begin
        lane_signs_left = lane_signs_left - 5'd1;
        sign_lanes = sign_lanes + 3'd1;
      end else if (!lane_in_suffix) begin
        if (lane_bins[j]) begin
          lane_prefix = lane_prefix + 6'd1;
          if (lane_prefix == 6'd33) begin
            prefix_error = 1'b1;
            stopped = 1'b1;
            used = 3'(j + 1);
          end
        end else begin
          length = lane_prefix < 6'd4 ? {3'd0, lane_rice} : lane_prefix - 6'd3 + {3'd0, lane_rice};
          if (length == 6'd0) begin
            complete = 1'b1;
          end else begin
            lane_in_suffix = 1'b1;
            lane_suffix_left = length;
            lane_suffix = 14'd0;
            lane_over = length >= 6'd15;
          end
        end
      end else begin
        lane_suffix = {lane_suffix[12:0], lane_bins[j]};
        lane_suffix_left = lane_suffix_left - 6'd1;
        complete = lane_suffix_left == 6'd0;
      end

      // cRiceParam follows cLastAbsLevel = baseLevel + coeff_abs_level_remaining
      if (complete) begin
        value_index = values_done + 5'(completed);
        base = (value_index == 5'd0 && base3) ? 2'd3 : (value_index < base2_end) ? 2'd2 : 2'd1;
        sum = {2'b00, lane_in_suffix ? lane_suffix[3:0] : 4'd0} + {4'd0, base};
        raise = lane_prefix >= 6'd3
             || (lane_prefix == 6'd2 && sum > (6'd1 << lane_rice))
             || (lane_prefix == 6'd1 && lane_rice == 3'd0 && base == 2'd3);
        done_long[completed[1:0]] = lane_prefix >= 6'd4;
        done_over[completed[1:0]] = lane_over;
        done_count[completed[1:0]] = lane_prefix >= 6'd4 ? 4'(lane_prefix - 6'd3 + {3'd0, lane_rice})
                                                         : lane_prefix[3:0];
        done_rice[completed[1:0]] = lane_rice;
        done_suffix[completed[1:0]] = lane_in_suffix ? lane_suffix : 14'd0;
        if (raise && lane_rice != 3'd4) begin
          lane_rice = lane_rice + 3'd1;
        end
        completed = completed + 3'd1;
        lane_values_left = lane_values_left - 5'd1;
        lane_in_suffix = 1'b0;
        lane_prefix = 6'd0;
        lane_over = 1'b0;
      end

      if (!stopped && lane_signs_left == 5'd0 && lane_values_left == 5'd0) begin
        stopped = 1'b1;
        run_end = 1'b1;
        used = 3'(j + 1);
      end
    end
  end

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      signs_left <= 5'd0;
      values_left <= 5'd0;
      in_suffix <= 1'b0;
      prefix <= 6'd0;
      suffix_left <= 6'd0;
      suffix <= 14'd0;
      over <= 1'b0;
      rice <= 3'd0;
      values_done <= 5'd0;
      sign_index <= 5'd0;
      base3 <= 1'b0;
      base2_end <= 5'd0;
    end else if (start) begin
      signs_left <= start_signs;
      values_left <= start_values;
      in_suffix <= 1'b0;
      prefix <= 6'd0;
      suffix_left <= 6'd0;
      suffix <= 14'd0;
      over <= 1'b0;
      rice <= 3'd0;
      values_done <= 5'd0;
      sign_index <= 5'd0;
      base3 <= start_base3;
      base2_end <= start_base2_end;
    end else if (step) begin
      signs_left <= lane_signs_left;
      values_left <= lane_values_left;
      in_suffix <= lane_in_suffix;
      prefix <= lane_prefix;
      suffix_left <= lane_suffix_left;
      suffix <= lane_suffix;
      over <= lane_over;
      rice <= lane_rice;
      values_done <= values_done + 5'(completed);
      sign_index <= sign_index + 5'(sign_lanes);
    end
  end

  // SIGNS
  always_ff @(posedge clk) begin
    if (step) begin
      for (int j = 0; j < LANES; j++) begin
        if (j < 32'(sign_lanes)) begin
          signs[4'(sign_index + 5'(j))] <= lane_bins[j];
        end
      end
    end
  end

  // REMAINING VALUES BY SCAN POSITION
  // A value lands on the position whose rank among the marked positions
  // equals its index in the run.
  logic [4:0] rank [16];

  always_comb begin
    logic [4:0] count;
    count = 5'd0;
    for (int s = 15; s >= 0; s--) begin
      rank[s] = count;
      count = count + {4'd0, rem_mask[s]};
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic [4:0]  offset;
    logic        write;
    logic        slot_clk;
    logic        slot_long;
    logic        slot_over;
    logic [3:0]  slot_count;
    logic [2:0]  slot_rice;
    logic [13:0] slot_suffix;

    assign offset = rank[s] - values_done;
    assign write = step && rem_mask[s] && offset < {2'b00, completed};

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_long <= done_long[offset[1:0]];
      slot_over <= done_over[offset[1:0]];
      slot_count <= done_count[offset[1:0]];
      slot_rice <= done_rice[offset[1:0]];
      slot_suffix <= done_suffix[offset[1:0]];
    end

    assign rem_long[s] = slot_long;
    assign rem_over[s] = slot_over;
    assign rem_count[s] = slot_count;
    assign rem_rice[s] = slot_rice;
    assign rem_suffix[s] = slot_suffix;
  end

endmodule
