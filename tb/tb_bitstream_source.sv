module tb_bitstream_source
  import tb_pkg::*;
(
  input  logic        clk,
  output logic        bs_in_valid,
  input  logic        bs_in_ready,
  output logic [63:0] bs_in_data,
  output logic        bs_in_param,
  output logic        bs_in_last,
  output logic [3:0]  bs_in_bytes,
  input  int          stop_line,     // words from this line on wait
  input  logic        hold_pictures, // the first word of a picture waits
  input  int          gap_percent,   // chance of a gap ahead of a word
  input  int          gap_longest,   // cycles
  output int          line,          // the word offered or next to offer
  output int          lines,
  output logic        loaded
);

  logic [71:0] stimulus [0:MAX_STIMULUS-1];
  logic [63:0] random_state;
  int          gap_left;
  int          jump_at;        // the line that follows a detour, NONE without one
  int          jump_to;        // where the source goes on after the detour

  function automatic int draw(input int limit);
    random_state = advance(random_state);
    return below(random_state, limit);
  endfunction

  // LOAD
  initial begin
    string path;
    bs_in_valid = 0;
    bs_in_data = '0;
    bs_in_param = 0;
    bs_in_last = 0;
    bs_in_bytes = '0;
    line = 0;
    lines = 0;
    gap_left = 0;
    jump_at = NONE;
    jump_to = NONE;
    loaded = 0;
    path = {case_folder(), "stimulus.hex"};
    if (!file_exists(path))
      $fatal(1, "cannot read %s", path);
    for (int i = 0; i < MAX_STIMULUS; i++)
      stimulus[i] = '0;
    $readmemh(path, stimulus);
    while (lines < MAX_STIMULUS && !stimulus[lines][71])
      lines++;
    if (lines == MAX_STIMULUS)
      $fatal(1, "%s has no end line within %0d lines", path, MAX_STIMULUS);
    random_state = seed_state(run_seed(), 1);
    loaded = 1;
  end

  function automatic bit picture_start(input int index);
    return stimulus[index][69] && stimulus[index][63:60] == 4'd1 && stimulus[index][59];
  endfunction

  function automatic void offer(input int index);
    bs_in_valid <= 1;
    bs_in_param <= stimulus[index][69];
    bs_in_last <= stimulus[index][68];
    bs_in_bytes <= stimulus[index][67:64];
    bs_in_data <= stimulus[index][63:0];
  endfunction

  // Start again at a segment boundary, send the lines up to detour_end and go on at resume. Called while
  // the core is in reset and its port closed.
  task automatic restart(input int index, input int detour_end, input int resume);
    jump_at = NONE;
    if (index == detour_end)
      index = resume;
    else begin
      jump_at = detour_end;
      jump_to = resume;
    end
    line = index;
    gap_left = 0;
    bs_in_valid = index < lines && index < stop_line && !(hold_pictures && picture_start(index));
    bs_in_param = stimulus[index][69];
    bs_in_last = stimulus[index][68];
    bs_in_bytes = stimulus[index][67:64];
    bs_in_data = stimulus[index][63:0];
  endtask

  // DRIVE
  always @(posedge clk) begin
    if (loaded) begin
      int next;
      next = line;
      if (bs_in_valid && bs_in_ready)
        next = line + 1;
      if (next == jump_at) begin
        next = jump_to;
        jump_at = NONE;
      end

      // A word offered stays until it is taken.
      if (!bs_in_valid || bs_in_ready) begin
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
          bs_in_valid <= 0;
        end else if (next < lines && next < stop_line && !(hold_pictures && picture_start(next))) begin
          if (gap_percent > 0 && draw(100) < gap_percent) begin
            gap_left = draw(gap_longest);
            bs_in_valid <= 0;
          end else
            offer(next);
        end else
          bs_in_valid <= 0;
      end
      line <= next;
    end
  end

endmodule
