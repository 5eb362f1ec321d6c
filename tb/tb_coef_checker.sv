module tb_coef_checker
  import tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic         coef_out_valid,
  output logic         coef_out_ready,
  input  logic [127:0] coef_out_data,
  input  logic [43:0]  coef_out_info,
  input  int          ready_percent,
  input  int          stall_per_mille,  // chance of a long stall in a cycle
  input  int          stall_longest,    // cycles
  input  logic        hold,             // ready low
  input  logic        force_ready,      // ready high
  output int          matched,          // beats taken so far, the index of the next one
  output int          beats,
  output logic        loaded
);

  logic [175:0] expected [0:MAX_BEATS-1];
  logic [63:0] random_state;
  int          stall_left;
  logic        previous_valid, previous_ready, previous_rst_n;
  logic [171:0] previous_word;

  // LOAD
  initial begin
    string path;
    coef_out_ready = 0;
    matched = 0;
    beats = 0;
    stall_left = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_rst_n = 0;
    previous_word = '0;
    loaded = 0;
    path = {case_folder(), "coef.hex"};
    if (!file_exists(path))
      $fatal(1, "cannot read %s", path);
    for (int i = 0; i < MAX_BEATS; i++)
      expected[i] = '0;
    $readmemh(path, expected);
    while (beats < MAX_BEATS && !expected[beats][175])
      beats++;
    if (beats == MAX_BEATS)
      $fatal(1, "%s has no end line within %0d lines", path, MAX_BEATS);
    random_state = seed_state(run_seed(), 3);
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
  always @(posedge clk) begin
    if (loaded && coef_out_valid && coef_out_ready) begin
      if (matched >= beats) begin
        $display("BENCH FAIL: coef_out beat %0d is beyond the %0d expected", matched, beats);
        bench_failures++;
        $error("coef_out beat %0d: none expected, got info %h data %h", matched, coef_out_info, coef_out_data);
      end else if ({coef_out_info, coef_out_data} != expected[matched][171:0]) begin
        $display("BENCH FAIL: coef_out beat %0d differs", matched);
        bench_failures++;
        $error("coef_out beat %0d: expected info %h data %h, got info %h data %h", matched,
               expected[matched][171:128], expected[matched][127:0], coef_out_info, coef_out_data);
      end
      matched <= matched + 1;
    end
  end

  // HANDSHAKE RULE
  always @(posedge clk) begin
    if (previous_rst_n && rst_n && previous_valid && !previous_ready
        && (!coef_out_valid || {coef_out_info, coef_out_data} != previous_word)) begin
      $display("BENCH FAIL: coef_out changed while not taken, before beat %0d", matched);
      bench_failures++;
      $error("coef_out withdrew or changed a beat that was not taken: was %h, now valid %0d info %h data %h",
             previous_word, coef_out_valid, coef_out_info, coef_out_data);
    end
    previous_valid <= coef_out_valid;
    previous_ready <= coef_out_ready;
    previous_rst_n <= rst_n;
    previous_word <= {coef_out_info, coef_out_data};
  end

  // READY
  always @(posedge clk) begin
    if (force_ready)
      coef_out_ready <= 1;
    else if (hold)
      coef_out_ready <= 0;
    else if (stall_left > 0) begin
      stall_left = stall_left - 1;
      coef_out_ready <= 0;
    end else if (stall_per_mille > 0 && draw(1000) < stall_per_mille) begin
      stall_left = 1 + draw(stall_longest);
      coef_out_ready <= 0;
    end else
      coef_out_ready <= draw(100) < ready_percent;
  end

endmodule
