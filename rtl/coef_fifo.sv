// Coefficient FIFO in two 128x64 macros, with its two-beat output stage.
module coef_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         ports_closed,
  input  logic         test_enable,
  // records of the level pipeline
  input  logic         wr_valid,
  input  logic         wr_data_valid,
  input  logic         wr_first,       // first record of a block: reserve the header entry
  input  logic         wr_header,      // write the header after the data, or alone
  input  logic [255:0] wr_data,
  output logic         wr_done,
  // header of the block
  input  logic         header_load,
  input  logic [98:0]  header_payload, // coded sub-block mask by scan index in 98:35, info in 34:0
  output logic         header_busy,
  // space
  input  logic         claim,
  input  logic [7:0]   claim_amount,
  input  logic         release_space,
  input  logic [7:0]   release_amount,
  input  logic         drain_start,
  input  logic         pipe_empty,
  output logic [7:0]   free_count,
  output logic         draining,
  // block ports
  output logic         coef_out_valid,
  output logic [127:0] coef_out_data,
  output logic [43:0]  coef_out_info,
  input  logic         coef_out_ready
);

  // Sub-block position {yS, xS} by scan index, ITU-T H.265, clause 6.5.3
  localparam logic [5:0] DIAGONAL4 [16] = '{6'd0, 6'd8, 6'd1, 6'd16, 6'd9, 6'd2, 6'd24, 6'd17,
                                            6'd10, 6'd3, 6'd25, 6'd18, 6'd11, 6'd26, 6'd19, 6'd27};
  localparam logic [5:0] DIAGONAL8 [64] = '{
    6'd0,  6'd8,  6'd1,  6'd16, 6'd9,  6'd2,  6'd24, 6'd17, 6'd10, 6'd3,  6'd32, 6'd25, 6'd18, 6'd11, 6'd4,  6'd40,
    6'd33, 6'd26, 6'd19, 6'd12, 6'd5,  6'd48, 6'd41, 6'd34, 6'd27, 6'd20, 6'd13, 6'd6,  6'd56, 6'd49, 6'd42, 6'd35,
    6'd28, 6'd21, 6'd14, 6'd7,  6'd57, 6'd50, 6'd43, 6'd36, 6'd29, 6'd22, 6'd15, 6'd58, 6'd51, 6'd44, 6'd37, 6'd30,
    6'd23, 6'd59, 6'd52, 6'd45, 6'd38, 6'd31, 6'd60, 6'd53, 6'd46, 6'd39, 6'd61, 6'd54, 6'd47, 6'd62, 6'd55, 6'd63};

  // POINTERS
  logic [7:0] write_pointer;
  logic [7:0] commit_pointer;
  logic [7:0] read_pointer;
  logic [6:0] header_slot;
  logic       visible;
  logic [1:0] write_step;
  logic [7:0] occupancy;
  logic       header_tag [128];

  assign occupancy = write_pointer - read_pointer;

  // WRITE SIDE
  // A record writes entry 0 (rows 0 and 1), entry 1 (rows 2 and 3), then the
  // header when asked. The first record of a block leaves one entry free
  // ahead of its data for the header.
  logic [1:0]  step;
  logic        header_alone;
  logic [7:0]  allocate;
  logic        write_want;
  logic        write_grant;
  logic        read_want;
  logic        read_grant;
  logic        last_was_write;
  logic        step_last;
  logic [6:0]  write_address;
  logic [127:0] write_word;
  logic [98:0] header_hold;

  assign step = (write_step == 2'd0 && !wr_data_valid) ? 2'd2 : write_step;
  assign header_alone = wr_first && !wr_data_valid;

  always_comb begin
    allocate = 8'd0;
    write_address = write_pointer[6:0];
    write_word = wr_data[127:0];
    case (step)
      2'd0: begin
        allocate = wr_first ? 8'd2 : 8'd1;
        write_address = wr_first ? write_pointer[6:0] + 7'd1 : write_pointer[6:0];
      end
      2'd1: begin
        allocate = 8'd1;
        write_word = wr_data[255:128];
      end
      default: begin
        allocate = header_alone ? 8'd1 : 8'd0;
        write_address = header_alone ? write_pointer[6:0] : header_slot;
        write_word = {header_hold[98:35], 29'd0, header_hold[34:0]};
      end
    endcase
  end

  assign write_want = wr_valid && {1'b0, occupancy} + {1'b0, allocate} <= 9'd128
                   && (step != 2'd2 || header_busy);
  assign step_last = step == 2'd2 || (step == 2'd1 && !wr_header);
  assign wr_done = write_grant && step_last;

  // READ SIDE
  logic       read_ready;      // rdata holds an entry not yet used
  logic       read_is_header;
  logic [1:0] stage_count;
  logic       pop;
  logic       move;
  logic       header_take;

  assign read_want = commit_pointer != read_pointer
                  && (!read_ready || read_is_header || stage_count != 2'd2);

  // ARBITRATION
  // Writes and reads alternate when both wait.
  assign write_grant = write_want && (!read_want || !last_was_write);
  assign read_grant = read_want && !write_grant;

  // MACROS
  logic [63:0] read_low;
  logic [63:0] read_high;
  logic [6:0]  address;
  logic        enable;

  assign address = write_grant ? write_address : read_pointer[6:0];
  assign enable = write_grant || read_grant;

  sram_128x64 u_ram_lo (
    .clk   (clk),
    .ce    (enable),
    .we    (write_grant),
    .addr  (address),
    .wdata (write_word[63:0]),
    .rdata (read_low)
  );

  sram_128x64 u_ram_hi (
    .clk   (clk),
    .ce    (enable),
    .we    (write_grant),
    .addr  (address),
    .wdata (write_word[127:64]),
    .rdata (read_high)
  );

  // WRITE POINTERS
  logic [7:0] write_pointer_next;
  logic       drain_done;

  assign write_pointer_next = write_pointer + allocate;
  assign drain_done = draining && pipe_empty && !wr_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      commit_pointer <= 8'd0;
      header_slot <= 7'd0;
      visible <= 1'b1;
      write_step <= 2'd0;
      last_was_write <= 1'b0;
    end else begin
      if (write_grant || read_grant) begin
        last_was_write <= write_grant;
      end
      if (drain_done) begin
        write_pointer <= commit_pointer;
        visible <= 1'b1;
        write_step <= 2'd0;
      end else if (write_grant) begin
        write_pointer <= write_pointer_next;
        write_step <= step_last ? 2'd0 : step + 2'd1;
        if (step == 2'd0 && wr_first) begin
          header_slot <= write_pointer[6:0];
          visible <= 1'b0;
        end else if (step == 2'd2) begin
          visible <= 1'b1;
          commit_pointer <= write_pointer_next;
        end else if (visible) begin
          commit_pointer <= write_pointer_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      header_tag[write_address] <= step == 2'd2;
    end
  end

  // HEADER HOLD
  logic hold_clk;

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (header_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    header_hold <= header_payload;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_busy <= 1'b0;
    end else if (header_load) begin
      header_busy <= 1'b1;
    end else if (write_grant && step == 2'd2) begin
      header_busy <= 1'b0;
    end
  end

  // SPACE
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 8'd128;
      draining <= 1'b0;
      read_pointer <= 8'd0;
    end else begin
      if (read_grant) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (drain_done) begin
        free_count <= 8'd128 - (commit_pointer - read_pointer) + {7'd0, read_grant};
      end else begin
        free_count <= free_count + {7'd0, read_grant} + (release_space ? release_amount : 8'd0)
                    - (claim ? claim_amount : 8'd0);
      end
      if (drain_start) begin
        draining <= 1'b1;
      end else if (drain_done) begin
        draining <= 1'b0;
      end
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready <= 1'b0;
      read_is_header <= 1'b0;
    end else if (read_grant) begin
      read_ready <= 1'b1;
      read_is_header <= header_tag[read_pointer[6:0]];
    end else if (header_take || move) begin
      read_ready <= 1'b0;
    end
  end

  // BLOCK HEADER AND SUB-BLOCK WALK
  // The walk visits the coded sub-blocks from the highest scan index down,
  // so uncoded ones cost no cycle. mask keeps the coded sub-blocks not yet
  // visited, the current one excluded.
  logic [34:0] info;
  logic [63:0] mask;
  logic [5:0]  current;
  logic [5:0]  following;
  logic        more;
  logic        half;
  logic        first;
  logic [63:0] read_mask;
  logic [5:0]  read_top;
  logic [5:0]  mask_top;
  logic        info_clk;

  assign read_mask = read_high;
  assign header_take = read_ready && read_is_header;

  always_comb begin
    read_top = 6'd0;
    mask_top = 6'd0;
    for (int i = 0; i < 64; i++) begin
      if (read_mask[i]) begin
        read_top = 6'(i);
      end
      if (mask[i]) begin
        mask_top = 6'(i);
      end
    end
  end

  clock_gate u_gate_info (
    .clk         (clk),
    .enable      (header_take),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info <= read_low[34:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current <= 6'd0;
      following <= 6'd0;
      more <= 1'b0;
      half <= 1'b0;
      first <= 1'b0;
    end else if (header_take) begin
      current <= read_top;
      half <= 1'b0;
      first <= 1'b1;
    end else if (move) begin
      if (!half) begin
        half <= 1'b1;
        more <= mask != 64'd0;
        following <= mask_top;
      end else begin
        half <= 1'b0;
        first <= 1'b0;
        current <= following;
      end
    end
  end

  // The mask loses the top sub-block when the header is taken and each
  // following one as the walk reaches it.
  logic mask_clk;

  clock_gate u_gate_mask (
    .clk         (clk),
    .enable      (header_take || (move && half)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask <= header_take ? read_mask & ~(64'd1 << read_top) : mask & ~(64'd1 << following);
  end

  // Sub-block column and row of the beat
  logic [5:0]  position;
  logic [43:0] beat_info;

  always_comb begin
    case (info[4:2])
      3'd3: position = info[32:31] == 2'd1 ? {2'b00, current[1], 2'b00, current[0]}
                                           : {2'b00, current[0], 2'b00, current[1]};
      3'd4: position = DIAGONAL4[current[3:0]];
      3'd5: position = DIAGONAL8[current];
      default: position = 6'd0;
    endcase
  end

  assign beat_info = {half && !more, first && !half, half, position[5:3], position[2:0], info};

  // OUTPUT STAGE
  // coef_out_ready only steers the load enables of these two beats. A beat
  // moves in only while the stage has room by its registered count, so the
  // reads and the walk never wait on the port in the same cycle.
  logic [127:0] hold_data;
  logic [43:0]  hold_info;
  logic         load_out;
  logic         load_hold;
  logic         out_from_hold;
  logic         out_clk;
  logic         hold_stage_clk;

  assign pop = coef_out_valid && coef_out_ready;
  assign move = read_ready && !read_is_header && stage_count != 2'd2;
  assign out_from_hold = stage_count == 2'd2;
  assign load_out = (stage_count == 2'd0 && move) || (stage_count == 2'd1 && pop && move)
                 || (stage_count == 2'd2 && pop);
  assign load_hold = stage_count == 2'd1 && move && !pop;

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (load_out),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  clock_gate u_gate_hold_stage (
    .clk         (clk),
    .enable      (load_hold),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (hold_stage_clk)
  );

  always_ff @(posedge out_clk) begin
    coef_out_data <= out_from_hold ? hold_data : {read_high, read_low};
    coef_out_info <= out_from_hold ? hold_info : beat_info;
  end

  always_ff @(posedge hold_stage_clk) begin
    hold_data <= {read_high, read_low};
    hold_info <= beat_info;
  end

  logic [1:0] stage_count_next;

  assign stage_count_next = stage_count + {1'b0, move} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_count <= 2'd0;
      coef_out_valid <= 1'b0;
    end else begin
      stage_count <= stage_count_next;
      coef_out_valid <= stage_count_next != 2'd0 && !ports_closed;
    end
  end

endmodule
