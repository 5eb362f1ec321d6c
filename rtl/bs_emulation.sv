// Emulation prevention byte removal and byte compaction of one input word.
module bs_emulation (
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_param,
  input  logic        in_last,
  input  logic [3:0]  in_bytes,

  output logic [63:0] out_data,
  output logic [2:0]  out_bytes,    // bytes kept, 0 for eight
  output logic        out_empty     // no byte kept
);

  localparam logic [7:0] EMULATION_BYTE = 8'h03;

  logic [7:0] data_byte [8];
  logic [7:0] zero;
  logic [7:0] present;
  logic [7:0] drop;
  logic [7:0] keep;
  logic [3:0] position [9];
  logic [1:0] zero_before;      // the two bytes before this word were zero

  // DROP DECISION
  // An 0x03 after two zero bytes is dropped, the last byte of the segment
  // included. Zero bytes always stay, so the two-byte look-back needs no
  // knowledge of earlier drops.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      data_byte[i] = in_data[63 - 8 * i -: 8];
      present[i] = in_param || 4'(i) < in_bytes;
      zero[i] = present[i] && data_byte[i] == 8'h00;
    end

    for (int i = 0; i < 8; i++) begin
      logic first_zero;
      logic second_zero;
      first_zero = (i >= 1) ? zero[(i + 7) % 8] : zero_before[0];
      second_zero = (i >= 2) ? zero[(i + 6) % 8] : zero_before[1 - i];
      drop[i] = !in_param
             && present[i]
             && data_byte[i] == EMULATION_BYTE
             && first_zero
             && second_zero;
      keep[i] = present[i] && !drop[i];
    end
  end

  // COMPACTION
  always_comb begin
    position[0] = '0;
    for (int i = 0; i < 8; i++)
      position[i + 1] = position[i] + 4'(keep[i]);

    out_data = '0;
    for (int j = 0; j < 8; j++) begin
      for (int i = j; i < 8; i++) begin
        if (keep[i] && position[i] == 4'(j))
          out_data[63 - 8 * j -: 8] = data_byte[i];
      end
    end
    out_bytes = position[8][2:0];
    out_empty = !in_param && position[8] == 4'd0;
  end

  // ZERO RUN ACROSS WORDS
  // The run restarts at every segment, whose data always follows a
  // parameter word.
  always_ff @(posedge clk) begin
    if (reset)
      zero_before <= '0;
    else if (in_valid)
      zero_before <= (in_param || in_last) ? 2'b00 : {zero[6], zero[7]};
  end

endmodule
