module tb_syntax_checker
  import tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        syn_out_valid,
  output logic        syn_out_ready,
  input  logic [63:0] syn_out_data,
  input  logic        syn_out_last,
  input  int          ready_percent,
  input  int          stall_per_mille,  // chance of a long stall in a cycle
  input  int          stall_longest,    // cycles
  input  logic        hold,             // ready low
  input  logic        force_ready,      // ready high
  output int          matched,          // records taken so far, the index of the next one
  output int          records,
  output logic        loaded
);

  logic [67:0] expected [0:MAX_RECORDS-1];  // 65 address not defined, 64 last, 63:0 record
  logic [63:0] random_state;
  int          stall_left;
  logic        previous_valid, previous_ready, previous_rst_n;
  logic [64:0] previous_word;

  localparam logic [64:0] ADDRESS_FIELD = 65'h0_003f_fff0_0000_0000;  // record bits 53:36

  // LOAD
  initial begin
    string path;
    syn_out_ready = 0;
    matched = 0;
    records = 0;
    stall_left = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_rst_n = 0;
    previous_word = '0;
    loaded = 0;
    path = {case_folder(), "syntax.hex"};
    if (!file_exists(path))
      $fatal(1, "cannot read %s", path);
    for (int i = 0; i < MAX_RECORDS; i++)
      expected[i] = '0;
    $readmemh(path, expected);
    while (records < MAX_RECORDS && !expected[records][67])
      records++;
    if (records == MAX_RECORDS)
      $fatal(1, "%s has no end line within %0d lines", path, MAX_RECORDS);
    for (int i = 0; i < records; i++)
      if (expected[i][65] && expected[i][63:58] != RECORD_ERROR)
        $fatal(1, "%s record %0d: address marked as not defined on a record that is not ERROR", path, i);
    random_state = seed_state(run_seed(), 2);
    loaded = 1;
  end

  function automatic int draw(input int limit);
    random_state = advance(random_state);
    return below(random_state, limit);
  endfunction

  task automatic restart(input int index);
    matched = index;
  endtask

  // COMPARE
  // Bits 53:36 of an ERROR record marked in bit 65 are not defined, because the segment's parameter words failed,
  // and only those bits are left out of the comparison.
  function automatic logic [64:0] compared_bits(input int index);
    return expected[index][65] ? ~ADDRESS_FIELD : '1;
  endfunction

  function automatic string address_note(input int index);
    return expected[index][65] ? " (53:36 not compared)" : "";
  endfunction

  always @(posedge clk) begin
    if (loaded && syn_out_valid && syn_out_ready) begin
      if (matched >= records) begin
        $display("BENCH FAIL: syn_out record %0d is beyond the %0d expected", matched, records);
        bench_failures++;
        $error("syn_out record %0d: none expected, got last %0d data %h", matched, syn_out_last, syn_out_data);
      end else if (({syn_out_last, syn_out_data} & compared_bits(matched))
                   != (expected[matched][64:0] & compared_bits(matched))) begin
        $display("BENCH FAIL: syn_out record %0d differs", matched);
        bench_failures++;
        $error("syn_out record %0d: expected last %0d data %h%s, got last %0d data %h", matched,
               expected[matched][64], expected[matched][63:0], address_note(matched),
               syn_out_last, syn_out_data);
      end
      matched <= matched + 1;
    end
  end

  // HANDSHAKE RULE
  always @(posedge clk) begin
    if (previous_rst_n && rst_n && previous_valid && !previous_ready
        && (!syn_out_valid || {syn_out_last, syn_out_data} != previous_word)) begin
      $display("BENCH FAIL: syn_out changed while not taken, before record %0d", matched);
      bench_failures++;
      $error("syn_out withdrew or changed a record that was not taken: was %h, now valid %0d last %0d data %h",
             previous_word, syn_out_valid, syn_out_last, syn_out_data);
    end
    previous_valid <= syn_out_valid;
    previous_ready <= syn_out_ready;
    previous_rst_n <= rst_n;
    previous_word <= {syn_out_last, syn_out_data};
  end

  // READY
  always @(posedge clk) begin
    if (force_ready)
      syn_out_ready <= 1;
    else if (hold)
      syn_out_ready <= 0;
    else if (stall_left > 0) begin
      stall_left = stall_left - 1;
      syn_out_ready <= 0;
    end else if (stall_per_mille > 0 && draw(1000) < stall_per_mille) begin
      stall_left = 1 + draw(stall_longest);
      syn_out_ready <= 0;
    end else
      syn_out_ready <= draw(100) < ready_percent;
  end

endmodule
