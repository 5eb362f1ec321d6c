module sagaing_cabac_tb;
  import tb_pkg::*;

  localparam real RING_PERIOD     = 10.0;
  localparam int  WATCHDOG_CYCLES = 20000;
  localparam int  RESET_EDGES     = 12;
  localparam real STREAM_RATE     = 800.0e6;  // bit/s at the workload's operating point
  localparam logic [1:0] PICTURE_TYPES [0:2] = '{2'd2, 2'd1, 2'd0};  // slice_type of I, P and B

  // RUN SETTINGS
  string case_name;
  string traffic;
  string reset_kind;
  string scan_kind;
  int    reset_percent;   // records out before the first core reset
  int    seed;
  real   core_period;
  logic [5:0] node_id;

  int gap_percent, gap_longest;
  int syn_ready_percent, syn_stall_per_mille, syn_stall_longest;
  int coef_ready_percent, coef_stall_per_mille, coef_stall_longest;
  int foreign_percent;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("traffic=%s", traffic))
      traffic = "full";
    if (!$value$plusargs("reset=%s", reset_kind))
      reset_kind = "none";
    seed = run_seed();
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.17647;
    node_id = 6'(5 + 11 * seed);
    case (traffic)
      "full": begin
        gap_percent = 0;          gap_longest = 1;
        syn_ready_percent = 100;  syn_stall_per_mille = 0;  syn_stall_longest = 1;
        coef_ready_percent = 100; coef_stall_per_mille = 0; coef_stall_longest = 1;
        foreign_percent = 0;
      end
      "random": begin
        gap_percent = 15;         gap_longest = 24;
        syn_ready_percent = 70;   syn_stall_per_mille = 2;  syn_stall_longest = 1500;
        coef_ready_percent = 70;  coef_stall_per_mille = 2; coef_stall_longest = 1500;
        foreign_percent = 30;
      end
      "coef_stall": begin
        gap_percent = 5;          gap_longest = 8;
        syn_ready_percent = 90;   syn_stall_per_mille = 0;  syn_stall_longest = 1;
        coef_ready_percent = 8;   coef_stall_per_mille = 4; coef_stall_longest = 3000;
        foreign_percent = 20;
      end
      default:
        $fatal(1, "unknown traffic %s (full, random or coef_stall)", traffic);
    endcase
    if (reset_kind != "none" && reset_kind != "core" && reset_kind != "ring")
      $fatal(1, "unknown reset %s (none, core or ring)", reset_kind);
    if (!$value$plusargs("scan=%s", scan_kind))
      scan_kind = "none";
    if (scan_kind != "none" && scan_kind != "capture")
      $fatal(1, "unknown scan %s (none or capture)", scan_kind);
    if (!$value$plusargs("reset_percent=%d", reset_percent))
      reset_percent = 25;
    if (reset_percent < 0 || reset_percent >= 60)
      $fatal(1, "reset_percent %0d is not below the second core reset at 60", reset_percent);
  end

  // CLOCKS
  logic core_clk;
  logic ring_clk;
  longint core_cycle;

  initial begin
    real period;
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.17647;
    forever #(period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at a phase of its own and drifts against the core clock.
  initial begin
    ring_clk = 0;
    #(1.0 + 0.37 * (run_seed() % 13));
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial core_cycle = 0;
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // DESIGN
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         scan_mode;
  logic         bs_in_valid;
  logic         bs_in_ready;
  logic [63:0]  bs_in_data;
  logic         bs_in_param;
  logic         bs_in_last;
  logic [3:0]   bs_in_bytes;
  logic         syn_out_valid;
  logic         syn_out_ready;
  logic [63:0]  syn_out_data;
  logic         syn_out_last;
  logic         coef_out_valid;
  logic         coef_out_ready;
  logic [127:0] coef_out_data;
  logic [43:0]  coef_out_info;
  logic         ring_in_valid;
  logic [1:0]   ring_in_cmd;
  logic [5:0]   ring_in_node;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [1:0]   ring_out_cmd;
  logic [5:0]   ring_out_node;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  sagaing_cabac dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bs_in_valid    (bs_in_valid),
    .bs_in_ready    (bs_in_ready),
    .bs_in_data     (bs_in_data),
    .bs_in_param    (bs_in_param),
    .bs_in_last     (bs_in_last),
    .bs_in_bytes    (bs_in_bytes),
    .syn_out_valid  (syn_out_valid),
    .syn_out_ready  (syn_out_ready),
    .syn_out_data   (syn_out_data),
    .syn_out_last   (syn_out_last),
    .coef_out_valid (coef_out_valid),
    .coef_out_ready (coef_out_ready),
    .coef_out_data  (coef_out_data),
    .coef_out_info  (coef_out_info),
    .ring_in_valid  (ring_in_valid),
    .ring_in_cmd    (ring_in_cmd),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (node_id),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        ('0),
    .scan_out       ()
  );

  // STREAMS AND RING
  int   stop_line;
  int   source_line;
  int   stimulus_lines;
  logic source_loaded;
  int   syntax_matched;
  int   records;
  logic syntax_loaded;
  int   coef_matched;
  int   beats;
  logic coef_loaded;
  logic hold_outputs;
  logic force_ready;
  logic ring_checking;
  int   ring_rule;
  int   ring_foreign;
  int   ring_answered;
  int   ring_passed;

  tb_bitstream_source u_source (
    .clk         (core_clk),
    .bs_in_valid (bs_in_valid),
    .bs_in_ready (bs_in_ready),
    .bs_in_data  (bs_in_data),
    .bs_in_param (bs_in_param),
    .bs_in_last  (bs_in_last),
    .bs_in_bytes (bs_in_bytes),
    .stop_line   (stop_line),
    .hold_pictures (hold_pictures),
    .gap_percent (gap_percent),
    .gap_longest (gap_longest),
    .line        (source_line),
    .lines       (stimulus_lines),
    .loaded      (source_loaded)
  );

  tb_syntax_checker u_syntax (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .syn_out_valid   (syn_out_valid),
    .syn_out_ready   (syn_out_ready),
    .syn_out_data    (syn_out_data),
    .syn_out_last    (syn_out_last),
    .ready_percent   (syn_ready_percent),
    .stall_per_mille (syn_stall_per_mille),
    .stall_longest   (syn_stall_longest),
    .hold            (hold_outputs),
    .force_ready     (force_ready),
    .matched         (syntax_matched),
    .records         (records),
    .loaded          (syntax_loaded)
  );

  tb_coef_checker u_coef (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .coef_out_valid  (coef_out_valid),
    .coef_out_ready  (coef_out_ready),
    .coef_out_data   (coef_out_data),
    .coef_out_info   (coef_out_info),
    .ready_percent   (coef_ready_percent),
    .stall_per_mille (coef_stall_per_mille),
    .stall_longest   (coef_stall_longest),
    .hold            (hold_outputs),
    .force_ready     (force_ready),
    .matched         (coef_matched),
    .beats           (beats),
    .loaded          (coef_loaded)
  );

  tb_ring_master u_ring (
    .ring_clk        (ring_clk),
    .node_id         (node_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_cmd     (ring_in_cmd),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_cmd    (ring_out_cmd),
    .ring_out_node   (ring_out_node),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .checking        (ring_checking),
    .rule            (ring_rule),
    .foreign_percent (ring_foreign),
    .answered_count  (ring_answered),
    .passed_count    (ring_passed)
  );

  task automatic fail(input string message);
    $display("BENCH FAIL: %s", message);
    bench_failures++;
    $error("%s", message);
  endtask

  // CASE TABLES
  logic [71:0] segment_words [0:MAX_SEGMENTS-1];
  logic [63:0] meta [0:META_WORDS];
  logic [47:0] ring_words [0:MAX_RING-1];
  logic [47:0] register_words [0:MAX_REGISTERS];
  int   registers_mapped;
  int   segments;
  int   segment_stimulus [0:MAX_SEGMENTS];
  int   segment_syntax [0:MAX_SEGMENTS];
  int   segment_coef [0:MAX_SEGMENTS];
  logic segment_dependent [0:MAX_SEGMENTS-1];
  int   segment_picture [0:MAX_SEGMENTS-1];
  int   pictures;
  int   picture_first_segment [0:MAX_PICTURES-1];
  int   picture_first_line [0:MAX_PICTURES-1];
  int   picture_started_line [0:MAX_PICTURES-1];  // record whose arrival shows the picture's size copy was taken
  logic [31:0] picture_width [0:MAX_PICTURES-1];
  logic [31:0] picture_height [0:MAX_PICTURES-1];
  logic [31:0] picture_ctb [0:MAX_PICTURES-1];
  logic picture_listed [0:MAX_PICTURES-1];        // ring.hex has entries for the picture
  logic [3:0] segment_errors [0:MAX_SEGMENTS-1];
  logic [3:0] case_error_bits;
  logic [63:0] picture_meta [0:META_WORDS * MAX_PICTURES];  // pictures.hex of the workload
  int   picture_record_end [0:MAX_PICTURES-1];
  int   picture_beat_end [0:MAX_PICTURES-1];
  longint picture_bits [0:MAX_PICTURES-1];     // slice data as sent
  logic [1:0] picture_type [0:MAX_PICTURES-1];  // slice_type of its first segment

  function automatic logic [67:0] record_at(input int index);
    return u_syntax.expected[index];
  endfunction

  function automatic logic [71:0] word_at(input int index);
    return u_source.stimulus[index];
  endfunction

  function automatic logic [5:0] record_type(input int index);
    return record_at(index)[63:58];
  endfunction

  function automatic logic [3:0] error_bits(input int first, input int last);
    logic [3:0] bits;
    bits = '0;
    for (int i = first; i < last; i++)
      if (record_type(i) == RECORD_ERROR)
        bits |= record_at(i)[57:54];
    return bits;
  endfunction

  function automatic int count_records(input int first, input int last, input bit ends);
    int count;
    count = 0;
    for (int i = first; i < last; i++)
      if (ends ? record_at(i)[64] : record_type(i) == RECORD_CTU)
        count++;
    return count;
  endfunction

  task automatic load_tables();
    string folder;
    string path;
    int entries;
    folder = case_folder();

    path = {folder, "segments.hex"};
    if (!file_exists(path))
      $fatal(1, "cannot read %s", path);
    for (int i = 0; i < MAX_SEGMENTS; i++)
      segment_words[i] = '0;
    $readmemh(path, segment_words);
    segments = 0;
    while (segments < MAX_SEGMENTS && !segment_words[segments][71]) begin
      segment_stimulus[segments] = int'(segment_words[segments][71:48]);
      segment_syntax[segments] = int'(segment_words[segments][47:24]);
      segment_coef[segments] = int'(segment_words[segments][23:0]);
      segments++;
    end
    if (segments == 0 || segments == MAX_SEGMENTS)
      $fatal(1, "%s holds no segment or no end line", path);
    segment_stimulus[segments] = stimulus_lines;
    segment_syntax[segments] = records;
    segment_coef[segments] = beats;

    path = {folder, "meta.hex"};
    if (!file_exists(path))
      $fatal(1, "cannot read %s", path);
    for (int i = 0; i <= META_WORDS; i++)
      meta[i] = '0;
    $readmemh(path, meta);
    if (meta[META_WORDS] != 64'h8000000000000000)
      $fatal(1, "%s does not hold %0d words and its end line", path, META_WORDS);

    path = {folder, "ring.hex"};
    if (!file_exists(path))
      $fatal(1, "cannot read %s", path);
    for (int i = 0; i < MAX_RING; i++)
      ring_words[i] = '0;
    $readmemh(path, ring_words);
    entries = 0;
    while (entries < MAX_RING && !ring_words[entries][47])
      entries++;
    if (entries == MAX_RING)
      $fatal(1, "%s has no end line", path);

    // segments and pictures
    if (segment_stimulus[0] != 0 || segment_syntax[0] != 0 || segment_coef[0] != 0)
      $fatal(1, "the first segment does not start every file at line 0");
    pictures = 0;
    for (int s = 0; s < segments; s++) begin
      logic [71:0] word;
      if (segment_stimulus[s + 1] <= segment_stimulus[s] || segment_syntax[s + 1] < segment_syntax[s]
          || segment_coef[s + 1] < segment_coef[s])
        $fatal(1, "segment %0d does not start after segment %0d in every file", s + 1, s);
      word = word_at(segment_stimulus[s]);
      if (!word[69] || word[63:60] != 4'd1)
        $fatal(1, "segment %0d does not start with a SLICE parameter word (stimulus line %0d)", s, segment_stimulus[s]);
      segment_dependent[s] = word[58];
      if (word[59] || s == 0) begin
        if (pictures == MAX_PICTURES)
          $fatal(1, "more than %0d pictures", MAX_PICTURES);
        picture_first_segment[pictures] = s;
        picture_first_line[pictures] = segment_stimulus[s];
        pictures++;
      end
      segment_picture[s] = pictures - 1;
      if (segment_syntax[s + 1] > segment_syntax[s] && !record_at(segment_syntax[s + 1] - 1)[64])
        $fatal(1, "the records of segment %0d do not end with syn_out_last", s);
    end
    for (int i = 0; i < records; i++)
      if (record_at(i)[64] && record_type(i) != RECORD_END_SEGMENT && record_type(i) != RECORD_ERROR)
        $fatal(1, "syntax line %0d has syn_out_last on a record of type %h", i, record_type(i));
    for (int p = 0; p < pictures; p++) begin
      int first;
      int last;
      first = segment_syntax[picture_first_segment[p]];
      last = segment_syntax[picture_first_segment[p] + 1];
      picture_started_line[p] = last - 1;
      for (int i = last - 1; i >= first; i--)
        if (record_type(i) == RECORD_CTU)
          picture_started_line[p] = i;
    end
    case_error_bits = '0;
    for (int s = 0; s < segments; s++) begin
      segment_errors[s] = error_bits(segment_syntax[s], segment_syntax[s + 1]);
      case_error_bits |= segment_errors[s];
    end

    // picture sizes
    for (int p = 0; p < pictures; p++) begin
      picture_width[p] = (p == 0) ? RESET_PIC_WIDTH : picture_width[p - 1];
      picture_height[p] = (p == 0) ? RESET_PIC_HEIGHT : picture_height[p - 1];
      picture_ctb[p] = (p == 0) ? RESET_CTB_SIZE : picture_ctb[p - 1];
      picture_listed[p] = 0;
      for (int i = 0; i < entries; i++)
        if (int'(ring_words[i][47:40]) == p) begin
          picture_listed[p] = 1;
          case (ring_words[i][39:32])
            REG_PIC_WIDTH:  picture_width[p] = ring_words[i][31:0];
            REG_PIC_HEIGHT: picture_height[p] = ring_words[i][31:0];
            REG_CTB_SIZE:   picture_ctb[p] = ring_words[i][31:0];
            default: $fatal(1, "%s line %0d names register %h, not a picture size", path, i, ring_words[i][39:32]);
          endcase
        end
    end
    for (int i = 0; i < entries; i++)
      if (int'(ring_words[i][47:40]) >= pictures)
        $fatal(1, "%s line %0d is for picture %0d of %0d", path, i, ring_words[i][47:40], pictures);

    // picture ends, types and bits
    for (int p = 0; p < pictures; p++) begin
      int next_segment;
      int next_line;
      next_segment = (p + 1 < pictures) ? picture_first_segment[p + 1] : segments;
      next_line = (p + 1 < pictures) ? picture_first_line[p + 1] : stimulus_lines;
      picture_record_end[p] = segment_syntax[next_segment];
      picture_beat_end[p] = segment_coef[next_segment];
      picture_type[p] = word_at(picture_first_line[p])[57:56];
      picture_bits[p] = 0;
      for (int i = picture_first_line[p]; i < next_line; i++)
        if (!word_at(i)[69])
          picture_bits[p] += 8 * longint'(word_at(i)[67:64]);
    end

    // The workload's counts by picture must add up to meta.hex.
    if (case_name == "workload") begin
      path = {folder, "pictures.hex"};
      if (!file_exists(path))
        $fatal(1, "cannot read %s", path);
      for (int i = 0; i <= META_WORDS * MAX_PICTURES; i++)
        picture_meta[i] = '0;
      $readmemh(path, picture_meta);
      for (int i = 0; i < META_WORDS * pictures; i++)
        if (picture_meta[i][63])
          $fatal(1, "%s ends at line %0d, before the counts of %0d pictures", path, i, pictures);
      if (picture_meta[META_WORDS * pictures] != 64'h8000000000000000)
        $fatal(1, "%s does not hold %0d words for each of %0d pictures and its end line", path, META_WORDS, pictures);
      for (int w = 0; w < META_WORDS; w++) begin
        logic [63:0] sum;
        sum = '0;
        for (int p = 0; p < pictures; p++)
          sum += picture_meta[META_WORDS * p + w];
        if (sum != meta[w])
          $fatal(1, "%s word %0d adds up to %0d over the pictures, meta.hex holds %0d", path, w, sum, meta[w]);
      end
      for (int p = 0; p < pictures; p++)
        if (picture_meta[META_WORDS * p + 15] != 64'(picture_bits[p]))
          $fatal(1, "%s gives picture %0d %0d bits, its stimulus lines hold %0d", path, p,
                 picture_meta[META_WORDS * p + 15], picture_bits[p]);
    end
  endtask

  // REGISTER TABLE
  // The table comes from the RTL's address decode. Every register that the bench knows must be in it with
  // the access and reset value of the interface, and the register test then reads every address it lists.
  function automatic int mapped_index(input logic [7:0] address);
    for (int i = 0; i < registers_mapped; i++)
      if (register_words[i][39:32] == address)
        return i;
    return -1;
  endfunction

  task automatic expect_mapped(input string name, input logic [7:0] address, input logic [3:0] flags, input logic [31:0] reset);
    int i;
    i = mapped_index(address);
    if (i < 0)
      $fatal(1, "the register table has no %s at %h", name, address);
    if (register_words[i][43:40] != flags || register_words[i][31:0] != reset)
      $fatal(1, "the register table gives %s at %h flags %h and reset %h, expected %h and %h",
             name, address, register_words[i][43:40], register_words[i][31:0], flags, reset);
  endtask

  task automatic load_register_table();
    string path;
    path = "tests/cases/ring_registers.hex";
    if (!file_exists(path))
      $fatal(1, "cannot read %s", path);
    for (int i = 0; i <= MAX_REGISTERS; i++)
      register_words[i] = '0;
    $readmemh(path, register_words);
    registers_mapped = 0;
    while (registers_mapped < MAX_REGISTERS && !register_words[registers_mapped][47]) begin
      if (registers_mapped > 0 && register_words[registers_mapped][39:32] <= register_words[registers_mapped - 1][39:32])
        $fatal(1, "%s line %0d is not in rising address order", path, registers_mapped);
      registers_mapped++;
    end
    if (registers_mapped == 0 || register_words[registers_mapped] != 48'h800000000000)
      $fatal(1, "%s holds no register or no end line", path);

    // flags: node id, follows the core, writable, readable
    expect_mapped("NODE_INFO", REG_NODE_INFO, 4'b1001, NODE_INFO_BASE);
    expect_mapped("PIC_WIDTH", REG_PIC_WIDTH, 4'b0011, RESET_PIC_WIDTH);
    expect_mapped("PIC_HEIGHT", REG_PIC_HEIGHT, 4'b0011, RESET_PIC_HEIGHT);
    expect_mapped("CTB_SIZE", REG_CTB_SIZE, 4'b0011, RESET_CTB_SIZE);
    expect_mapped("ERROR_STATUS", REG_ERROR_STATUS, 4'b0101, 0);
    expect_mapped("ERROR_CLEAR", REG_ERROR_CLEAR, 4'b0010, 0);
    expect_mapped("SNAPSHOT", REG_SNAPSHOT, 4'b0010, 0);
    expect_mapped("STATUS", REG_STATUS, 4'b0101, 0);
    expect_mapped("BIN_COUNT", REG_BIN_COUNT, 4'b0001, 0);
    expect_mapped("BUSY_COUNT", REG_BUSY_COUNT, 4'b0001, 0);
    expect_mapped("BUBBLE_COUNT", REG_BUBBLE_COUNT, 4'b0001, 0);
    expect_mapped("SEGMENT_COUNT", REG_SEGMENT_COUNT, 4'b0001, 0);
    expect_mapped("CTU_COUNT", REG_CTU_COUNT, 4'b0001, 0);
  endtask

  // FLOW CONTROL OF THE SOURCE
  logic started;
  int   picture_allowed;   // the last picture whose size is in the ring registers
  int   gate_line;         // error status check at a segment boundary
  logic hold_pictures;     // no picture start during a ring reset
  int   picture_accepted;  // the last picture whose first word the core took

  function automatic int smallest(input int first, input int second);
    return (first < second) ? first : second;
  endfunction

  initial begin
    started = 0;
    picture_allowed = 0;
    gate_line = NONE;
    hold_pictures = 0;
    picture_accepted = -1;
    stop_line = 0;
  end

  always @(posedge core_clk)
    stop_line <= !started ? 0
                 : smallest(gate_line, (picture_allowed + 1 < pictures) ? picture_first_line[picture_allowed + 1] : NONE);

  // TRANSFERS
  longint first_param_cycle;
  longint last_output_cycle;
  longint last_progress_cycle;
  realtime first_param_time;
  realtime last_output_time;
  int ring_progress;
  int     pictures_out;                         // pictures whose records and beats have all left
  longint picture_end_cycle [0:MAX_PICTURES-1];  // cycle of the picture's last output

  initial begin
    first_param_cycle = -1;
    last_output_cycle = -1;
    pictures_out = 0;
    last_progress_cycle = 0;
    ring_progress = 0;
  end

  always @(posedge core_clk) begin
    int taken_records;
    int taken_beats;
    if (bs_in_valid && bs_in_ready && u_source.picture_start(source_line))
      for (int p = 0; p < pictures; p++)
        if (picture_first_line[p] == source_line)
          picture_accepted = p;
    if (bs_in_valid && bs_in_ready && bs_in_param && first_param_cycle < 0) begin
      first_param_cycle = core_cycle;
      first_param_time = $realtime;
    end
    if ((syn_out_valid && syn_out_ready) || (coef_out_valid && coef_out_ready)) begin
      last_output_cycle = core_cycle;
      last_output_time = $realtime;

      // The checkers count this transfer only after the edge.
      taken_records = syntax_matched + int'(syn_out_valid && syn_out_ready);
      taken_beats = coef_matched + int'(coef_out_valid && coef_out_ready);
      while (pictures_out < pictures && taken_records >= picture_record_end[pictures_out]
             && taken_beats >= picture_beat_end[pictures_out]) begin
        picture_end_cycle[pictures_out] = core_cycle;
        pictures_out++;
      end
    end
    if ((bs_in_valid && bs_in_ready) || (syn_out_valid && syn_out_ready) || (coef_out_valid && coef_out_ready)
        || ring_answered + ring_passed != ring_progress) begin
      last_progress_cycle = core_cycle;
      ring_progress = ring_answered + ring_passed;
    end
  end

  // WATCHDOG
  always @(posedge core_clk)
    if (core_cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog, no transfer for %0d core cycles", WATCHDOG_CYCLES);
      bench_failures++;
      $display("stimulus line %0d of %0d (stop at %0d), record %0d of %0d, beat %0d of %0d",
               source_line, stimulus_lines, stop_line, syntax_matched, records, coef_matched, beats);
      $error("no progress for %0d core cycles", WATCHDOG_CYCLES);
    end

  // PORTS CLOSED IN RESET
  // The logic is in reset from the fourth edge after the reset input falls to the third after it rises, and the
  // ports, registered from the second synchronizer stage, are closed at each of those edges. With scan_mode
  // high the reset input drives the logic directly, so the registered ports are closed from the second edge
  // after it falls and may open at the first edge after it rises. The ring reset input drives the ring logic
  // directly in that mode too, so the node passes its own requests at every edge at which the input is low and
  // answers them from the first edge after it rises.
  int core_low_edges;
  int core_high_edges;
  int ring_low_edges;
  int ring_high_edges;

  initial begin
    core_low_edges = 0;
    core_high_edges = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
  end

  always @(posedge core_clk) begin
    if (scan_mode ? (!core_rst_n && core_low_edges + 1 >= 2)
                  : ((!core_rst_n && core_low_edges + 1 >= 4) || (core_rst_n && core_high_edges + 1 <= 3)))
      if (bs_in_ready || syn_out_valid || coef_out_valid)
        fail($sformatf("core port open in reset (%0d edges after %s): bs_in_ready %0d syn_out_valid %0d coef_out_valid %0d",
                       core_rst_n ? core_high_edges + 1 : core_low_edges + 1, core_rst_n ? "release" : "assertion",
                       bs_in_ready, syn_out_valid, coef_out_valid));
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
    end
  end

  always @(posedge ring_clk)
    if (!ring_rst_n) begin
      ring_low_edges <= ring_low_edges + 1;
      ring_high_edges <= 0;
    end else begin
      ring_high_edges <= ring_high_edges + 1;
      ring_low_edges <= 0;
    end

  assign ring_rule = scan_mode ? (!ring_rst_n ? RULE_PASS : RULE_ANSWER)
                     : !ring_rst_n ? ((ring_low_edges + 1 <= 3) ? RULE_CLOSING : RULE_PASS)
                     : (ring_high_edges + 1 <= 3) ? RULE_PASS
                     : (ring_high_edges + 1 <= 7) ? RULE_OPENING : RULE_ANSWER;

  // RING SEQUENCES
  task automatic write_picture_size(input int picture);
    u_ring.write(REG_PIC_WIDTH, picture_width[picture]);
    u_ring.write(REG_PIC_HEIGHT, picture_height[picture]);
    u_ring.write(REG_CTB_SIZE, picture_ctb[picture]);
    u_ring.read_expect(REG_PIC_WIDTH, picture_width[picture]);
    u_ring.read_expect(REG_PIC_HEIGHT, picture_height[picture]);
    u_ring.read_expect(REG_CTB_SIZE, picture_ctb[picture]);
  endtask

  // Requests back to back from the first ring edge after a reset ends: the first is answered within the
  // synchronizer's delay, and every one after it. In capture mode the synchronizer is bypassed, so the first
  // is answered at once.
  task automatic first_accesses_after_ring_reset(input logic [31:0] width);
    int tags [0:9];
    logic answered;
    logic [31:0] data;
    int first_answered;
    for (int i = 0; i < 10; i++)
      u_ring.post(CMD_READ, REG_PIC_WIDTH, '0, tags[i]);
    first_answered = -1;
    for (int i = 0; i < 10; i++) begin
      u_ring.collect(tags[i], answered, data);
      if (answered && first_answered < 0)
        first_answered = i;
      if (answered && data !== width)
        fail($sformatf("PIC_WIDTH read %h right after the ring reset, expected %h", data, width));
    end
    if (first_answered < 0)
      fail("no ring request was answered in the first 10 ring cycles after the reset");
    else if (scan_mode && first_answered > 0)
      fail($sformatf("the first %0d ring requests after the ring reset in capture mode were not answered", first_answered));
  endtask

  // Every address of the register table is read and must be answered. Levels that follow the core and
  // write-only registers are not compared here, since a ring reset alone does not set them.
  task automatic check_reset_values(input bit core_in_reset);
    for (int i = 0; i < registers_mapped; i++) begin
      logic [47:0] entry;
      logic [31:0] data;
      entry = register_words[i];
      u_ring.read(entry[39:32], data);
      if (entry[MAP_READABLE] && !entry[MAP_FOLLOWS_CORE]
          && data !== (entry[31:0] | (entry[MAP_NODE_ID] ? 32'(node_id) : 32'h0)))
        fail($sformatf("register %h after the ring reset: expected %h, read %h", entry[39:32],
                       entry[31:0] | (entry[MAP_NODE_ID] ? 32'(node_id) : 32'h0), data));
    end
    u_ring.read_expect(8'h0D, 0);
    u_ring.read_expect(8'hFF, 0);
    if (core_in_reset)
      u_ring.poll(REG_STATUS, 32'hF, 32'(1 << STATUS_CORE_RESET), 20, "STATUS to show only the core in reset");
    else
      u_ring.poll(REG_STATUS, 32'hF, 0, 20, "STATUS to clear");
  endtask

  // Unused addresses answer and ignore writes, and read-only registers keep their value.
  task automatic check_unused_writes();
    u_ring.write(8'h0D, 32'hFFFFFFFF);
    u_ring.write(8'h80, 32'h12345678);
    u_ring.write(REG_NODE_INFO, 32'h0);
    u_ring.write(REG_BIN_COUNT, 32'h5A5A5A5A);
    u_ring.read_expect(8'h0D, 0);
    u_ring.read_expect(8'h80, 0);
    u_ring.read_expect(REG_NODE_INFO, NODE_INFO_BASE | 32'(node_id));
    u_ring.read_expect(REG_BIN_COUNT, 0);
  endtask

  logic [31:0] count_bins, count_busy, count_bubbles, count_segments, count_ctus;

  task automatic take_snapshot();
    u_ring.write(REG_SNAPSHOT, 32'h1);
    u_ring.poll(REG_STATUS, 32'(1 << STATUS_SNAPSHOT), 0, 100, "the counter snapshot");
    u_ring.read(REG_BIN_COUNT, count_bins);
    u_ring.read(REG_BUSY_COUNT, count_busy);
    u_ring.read(REG_BUBBLE_COUNT, count_bubbles);
    u_ring.read(REG_SEGMENT_COUNT, count_segments);
    u_ring.read(REG_CTU_COUNT, count_ctus);
  endtask

  // ERROR STATUS
  int error_clear_line;   // errors of records from here on are not cleared yet

  task automatic check_and_clear_errors(input int line);
    logic [3:0] bits;
    logic [31:0] status;
    bits = error_bits(error_clear_line, line);
    for (int i = 0; i < 10; i++) begin
      u_ring.read(REG_ERROR_STATUS, status);
      if ((status & ~32'(bits)) != 0)
        fail($sformatf("ERROR_STATUS reads %h with records %0d to %0d showing only %h", status, error_clear_line, line - 1, bits));
      if (status == 32'(bits))
        break;
    end
    if (status != 32'(bits))
      fail($sformatf("ERROR_STATUS reads %h, expected %h from records %0d to %0d", status, bits, error_clear_line, line - 1));
    if (bits != 0) begin
      u_ring.write(REG_ERROR_CLEAR, 32'h1);
      u_ring.poll(REG_STATUS, 32'(1 << STATUS_CLEAR), 0, 50, "the error clear");
      u_ring.poll(REG_ERROR_STATUS, 32'hF, 0, 10, "ERROR_STATUS to clear");
      $display("ERROR_STATUS %h after records %0d to %0d, cleared", bits, error_clear_line, line - 1);
    end
    error_clear_line = line;
  endtask

  // Before a segment that follows an error, the source waits until every output of the stream so far has
  // arrived, so the core is idle and ERROR_STATUS has exactly one value. An error found only when the next
  // segment's parameter words arrive (EARLY_PARAM) is checked at the next boundary instead.
  task automatic error_gates();
    logic [3:0] pending;
    pending = '0;
    for (int s = 1; s < segments; s++) begin
      int last_record;
      last_record = segment_syntax[s] - 1;
      pending |= segment_errors[s - 1];
      if (pending == 0)
        continue;
      if (last_record >= 0 && record_type(last_record) == RECORD_ERROR && record_at(last_record)[54 + ERROR_EARLY_PARAM])
        continue;
      gate_line = segment_stimulus[s];
      while (source_line < gate_line || syntax_matched < segment_syntax[s] || coef_matched < segment_coef[s]) begin
        @(posedge core_clk);
        if (source_line >= gate_line && core_cycle - last_output_cycle > 4000)
          break;
      end
      if (syntax_matched >= segment_syntax[s] && coef_matched >= segment_coef[s]) begin
        u_ring.acquire();
        check_and_clear_errors(segment_syntax[s]);
        u_ring.release_ring();
        pending = '0;
      end else
        $display("note: the outputs of segment %0d did not arrive before segment %0d was sent; ERROR_STATUS is checked later",
                 s - 1, s);
      gate_line = NONE;
    end
  endtask

  // PICTURE SIZE
  // Picture p's size is written while picture p - 1 is decoded, once its copy has been taken, and the source
  // holds picture p's first SLICE word until then.
  task automatic picture_writer();
    forever begin
      int p;
      @(posedge core_clk);
      p = picture_allowed + 1;
      if (p >= pictures)
        continue;
      if (!picture_listed[p]) begin
        picture_allowed = p;
        continue;
      end
      if (syntax_matched <= picture_started_line[p - 1])
        continue;
      u_ring.acquire();
      if (picture_allowed + 1 == p && syntax_matched > picture_started_line[p - 1]) begin
        u_ring.poll(REG_STATUS, 32'(1 << STATUS_COPY), 0, 50, "the picture size copy");
        write_picture_size(p);
        picture_allowed = p;
      end
      u_ring.release_ring();
    end
  endtask

  // CORE RESET
  // After a core reset the core drops every segment up to the next picture start, where it takes its size
  // copy. The source first sends segments that are not picture starts, which must give nothing, and then the
  // next picture, or the current one again when it is the last.
  int   restart_segment;   // first segment whose outputs are checked after the last core reset
  int   core_resets;
  int   resume_line;       // picture start that ends the drop after a core reset
  logic dropping;          // no output may arrive until the core takes the word at resume_line

  initial begin
    dropping = 0;
    resume_line = NONE;
  end

  // Checked between edges, so a stale or dropped output is named before a checker compares it.
  always @(negedge core_clk)
    if (dropping && (syn_out_valid || coef_out_valid))
      fail($sformatf("%s offered after the core reset before the picture start at stimulus line %0d was taken",
                     syn_out_valid ? "a record" : "a beat", resume_line));

  always @(posedge core_clk)
    if (dropping && bs_in_valid && bs_in_ready && source_line == resume_line)
      dropping <= 0;

  function automatic int output_picture();
    int s;
    s = 0;
    for (int i = 0; i < segments; i++)
      if (segment_syntax[i] <= syntax_matched && segment_syntax[i + 1] > segment_syntax[i])
        s = i;
    return segment_picture[s];
  endfunction

  // SNAPSHOT ACROSS A CORE RESET
  // A SNAPSHOT write is followed by a core reset that meets the snapshot's crossing. The counters must then
  // hold the snapshot before the write, or a whole snapshot that the core took before its reset.
  localparam string SNAPSHOT_RACE_CASE = "resolution";  // decodes through both core resets
  localparam int    RACE_DELAYS = 9;
  localparam string COUNTER_NAMES [0:COUNTERS-1] = '{"BIN_COUNT", "BUSY_COUNT", "BUBBLE_COUNT", "SEGMENT_COUNT", "CTU_COUNT"};

  function automatic int first_counted_record();
    return (core_resets > 0) ? segment_syntax[restart_segment] : 0;
  endfunction

  // The reset input falls 1 to 9 core cycles after the write's answer reaches the testbench. Wherever the two
  // clocks stand, the core has then taken the snapshot and the ring half has not loaded it yet.
  function automatic int race_delay(input int reset_index);
    return (7 * seed + 5 * reset_index) % RACE_DELAYS;
  endfunction

  task automatic check_snapshot_across_reset(input logic [31:0] previous [0:COUNTERS-1], input int ended, input int ctus,
                                             input longint lead);
    logic [31:0] latest [0:COUNTERS-1];
    string values;
    bit kept;
    bit fallen;
    u_ring.poll(REG_STATUS, 32'(1 << STATUS_SNAPSHOT), 0, 20, "the snapshot to be dropped or taken in the core reset");
    for (int i = 0; i < COUNTERS; i++)
      u_ring.read(REG_BIN_COUNT + 8'(i), latest[i]);
    kept = 1;
    fallen = 0;
    values = "";
    for (int i = 0; i < COUNTERS; i++) begin
      kept &= latest[i] == previous[i];
      fallen |= latest[i] < previous[i];
      values = {values, (i > 0) ? ", " : "", $sformatf("%s %0d (previous %0d)", COUNTER_NAMES[i], latest[i], previous[i])};
    end
    $display("counters after a SNAPSHOT write answered %0d core cycles before the core reset: %s", lead, values);
    if (kept)
      return;
    if (fallen)
      fail($sformatf("a SNAPSHOT write answered %0d core cycles before a core reset left counters below the previous snapshot: %s",
                     lead, values));
    else if (latest[3] < 32'(ended) || latest[4] < 32'(ctus))
      fail($sformatf("a SNAPSHOT write answered %0d core cycles before a core reset gives SEGMENT_COUNT %0d and CTU_COUNT %0d, below the %0d segments and %0d CTUs out at the write",
                     lead, latest[3], latest[4], ended, ctus));
    else if (latest[2] > latest[1] || latest[0] < latest[1] - latest[2] || latest[0] > 4 * (latest[1] - latest[2]))
      fail($sformatf("a SNAPSHOT write answered %0d core cycles before a core reset gives counters from more than one capture: %s",
                     lead, values));
  endtask

  task automatic core_reset_in_traffic(input int at_percent, input bit stall_outputs, input bit snapshot_race);
    int d;
    int c;
    int p;
    int x;
    int detour_end;
    longint asserted_cycle;
    logic [31:0] previous [0:COUNTERS-1];
    int ended;
    int ctus;
    longint answered_cycle;
    while (syntax_matched < records * at_percent / 100)
      @(posedge core_clk);

    // First snapshot while the stream decodes
    if (snapshot_race) begin
      u_ring.acquire();
      take_snapshot();
      u_ring.release_ring();
      previous = '{count_bins, count_busy, count_bubbles, count_segments, count_ctus};
      if (count_bins == 0 || count_busy == 0 || count_ctus == 0)
        fail($sformatf("BIN_COUNT %0d, BUSY_COUNT %0d or CTU_COUNT %0d reads 0 before the core reset, so a snapshot lost in it is not seen",
                       count_bins, count_busy, count_ctus));
    end

    // Where a later picture has a size of its own, the reset comes after its ring write and before the
    // current picture's outputs are all out.
    forever begin
      c = output_picture();
      if (c + 1 >= pictures || !picture_listed[c + 1] || picture_allowed > c)
        break;
      @(posedge core_clk);
    end

    // Fill both FIFOs first, so the reset meets every enable low.
    if (stall_outputs) begin
      hold_outputs = 1;
      repeat (1500) @(posedge core_clk);
    end

    // A second snapshot asked for just before the reset, so that the reset meets its crossing
    if (snapshot_race) begin
      u_ring.acquire();
      ended = count_records(first_counted_record(), syntax_matched, 1);
      ctus = count_records(first_counted_record(), syntax_matched, 0);
      u_ring.write(REG_SNAPSHOT, 32'h1);
      answered_cycle = core_cycle;
      repeat (race_delay(core_resets)) @(posedge core_clk);
    end
    @(posedge core_clk);
    #(core_period * 0.1 * (1 + (seed + at_percent) % 8));
    core_rst_n = 0;
    asserted_cycle = core_cycle;
    $display("core reset at record %0d, beat %0d, stimulus line %0d, in picture %0d with the size of picture %0d written",
             syntax_matched, coef_matched, source_line, c, picture_allowed);

    if (!snapshot_race)
      u_ring.acquire();
    u_ring.poll(REG_STATUS, 32'(1 << STATUS_CORE_RESET), 32'(1 << STATUS_CORE_RESET), 40, "STATUS to show the core in reset");
    u_ring.write(REG_SNAPSHOT, 32'h1);
    if (snapshot_race)
      check_snapshot_across_reset(previous, ended, ctus, asserted_cycle - answered_cycle);
    while (core_cycle - asserted_cycle < 200)
      @(posedge core_clk);

    // The segment whose outputs were in progress, its picture and the picture that follows
    d = 0;
    for (int i = 0; i < segments; i++)
      if (segment_syntax[i] <= syntax_matched && segment_coef[i] <= coef_matched && segment_stimulus[i] <= source_line)
        d = i;
    c = segment_picture[d];
    p = (c + 1 < pictures) ? c + 1 : c;

    // A segment that is not a picture start and that the source may send now: the one in progress, one
    // after it, or one before it
    x = -1;
    for (int i = d; i < segments && x < 0; i++)
      if (segment_picture[i] <= picture_allowed && picture_first_segment[segment_picture[i]] != i)
        x = i;
    for (int i = d - 1; i >= 0 && x < 0; i--)
      if (picture_first_segment[segment_picture[i]] != i)
        x = i;
    if (x < 0)
      $fatal(1, "the case has no segment that is not a picture start, so the drop after a core reset is not tested");
    detour_end = (p == c + 1 && x >= d && segment_picture[x] == c) ? picture_first_line[p] : segment_stimulus[x + 1];

    restart_segment = picture_first_segment[p];
    core_resets++;
    error_clear_line = segment_syntax[restart_segment];
    resume_line = picture_first_line[p];
    dropping = 1;
    u_source.restart(segment_stimulus[x], detour_end, resume_line);
    u_syntax.restart(segment_syntax[restart_segment]);
    u_coef.restart(segment_coef[restart_segment]);
    hold_outputs = 0;
    force_ready = 1;
    $display("resending stimulus lines %0d to %0d from segment %0d, all to be dropped, then picture %0d from line %0d, record %0d, beat %0d",
             segment_stimulus[x], detour_end - 1, x, p, resume_line, segment_syntax[restart_segment],
             segment_coef[restart_segment]);
    #(core_period * 0.13 * (1 + seed % 7));
    core_rst_n = 1;

    // The snapshot asked for during the reset was dropped, and no size copy is taken before the picture start.
    u_ring.poll(REG_STATUS, 32'((1 << STATUS_CORE_RESET) | (1 << STATUS_SNAPSHOT)), 0, 60,
                "STATUS to show the core out of reset with no snapshot pending");
    for (int i = 0; i < 10 && dropping; i++) begin
      logic [31:0] status;
      u_ring.read(REG_STATUS, status);
      if (dropping && status[STATUS_COPY])
        fail("a picture size copy was asked for after the core reset, before the next picture start was sent");
    end
    u_ring.release_ring();
    repeat (200) @(posedge core_clk);
    force_ready = 0;
  endtask

  // RING RESET
  task automatic ring_reset_in_traffic(input int at_percent);
    while (syntax_matched < records * at_percent / 100)
      @(posedge core_clk);
    u_ring.acquire();

    // No picture may start while the ring is in reset, and every started one has its copy.
    hold_pictures = 1;
    while (bs_in_valid && u_source.picture_start(source_line))
      @(posedge core_clk);
    while (picture_accepted >= 0 && syntax_matched <= picture_started_line[picture_accepted])
      @(posedge core_clk);
    u_ring.poll(REG_STATUS, 32'(1 << STATUS_COPY), 0, 50, "no picture size copy pending");

    // Every slot carries a packet during the reset, mostly for other nodes.
    ring_foreign = 100;
    @(posedge ring_clk);
    #(1.3 + 0.7 * (seed % 5));
    ring_rst_n = 0;
    $display("ring reset at record %0d, beat %0d", syntax_matched, coef_matched);
    for (int i = 0; i < 40; i++) begin
      @(posedge ring_clk);
      if (i % 4 == 1) begin
        int tag;
        u_ring.post(i % 8 == 1 ? CMD_READ : CMD_WRITE, REG_PIC_HEIGHT, 32'h00001000 + i, tag);
      end
    end
    #(2.9 + 0.3 * (seed % 7));
    ring_rst_n = 1;
    first_accesses_after_ring_reset(RESET_PIC_WIDTH);
    ring_foreign = foreign_percent;

    check_reset_values(0);
    write_picture_size(picture_allowed);
    hold_pictures = 0;
    u_ring.release_ring();
  endtask

  // CAPTURE MODE
  // With scan_mode high and scan_en low the block works normally, with each reset input taken straight to its
  // domain. A core reset pulse in this mode is followed by one segment that must be dropped and then the last
  // picture again, which must decode in full. A ring reset pulse follows while that picture decodes.
  task automatic capture_mode_reset();
    int x;
    int p;
    longint asserted_cycle;
    p = pictures - 1;
    x = -1;
    for (int i = segments - 1; i >= 0 && x < 0; i--)
      if (picture_first_segment[segment_picture[i]] != i)
        x = i;
    if (x < 0)
      $fatal(1, "the case has no segment that is not a picture start, so the drop after a core reset is not tested");

    scan_mode = 1;
    repeat (20) @(posedge core_clk);
    u_ring.acquire();
    u_ring.read_expect(REG_ERROR_STATUS, 0);
    u_ring.poll(REG_STATUS, 32'(1 << STATUS_CORE_RESET), 0, 20, "STATUS to show the core running in capture mode");

    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 0;
    asserted_cycle = core_cycle;
    $display("core reset in capture mode after %0d records and %0d beats", syntax_matched, coef_matched);
    restart_segment = picture_first_segment[p];
    core_resets++;
    error_clear_line = segment_syntax[restart_segment];
    resume_line = picture_first_line[p];
    dropping = 1;
    u_source.restart(segment_stimulus[x], segment_stimulus[x + 1], resume_line);
    u_syntax.restart(segment_syntax[restart_segment]);
    u_coef.restart(segment_coef[restart_segment]);
    u_ring.poll(REG_STATUS, 32'(1 << STATUS_CORE_RESET), 32'(1 << STATUS_CORE_RESET), 40,
                "STATUS to show the core in reset in capture mode");
    while (core_cycle - asserted_cycle < RESET_EDGES)
      @(posedge core_clk);
    u_ring.read_expect(REG_ERROR_STATUS, 0);
    u_ring.read_expect(REG_PIC_WIDTH, picture_width[pictures - 1]);
    #(core_period * 0.6);
    core_rst_n = 1;
    $display("resending stimulus lines %0d to %0d from segment %0d, all to be dropped, then picture %0d from line %0d",
             segment_stimulus[x], segment_stimulus[x + 1] - 1, x, p, resume_line);
    u_ring.poll(REG_STATUS, 32'(1 << STATUS_CORE_RESET), 0, 40, "the core to leave reset in capture mode");
    u_ring.release_ring();
  endtask

  // The ring reset comes once the core has taken its size copy for the picture sent again, so the core decodes
  // the rest of it with that copy. A snapshot just before the reset gives the counters values to clear.
  task automatic capture_mode_ring_reset();
    int p;
    int tags [0:10];
    logic answered;
    logic [31:0] data;
    p = pictures - 1;
    while (dropping || syntax_matched <= picture_started_line[p])
      @(posedge core_clk);
    u_ring.acquire();
    hold_pictures = 1;
    u_ring.poll(REG_STATUS, 32'((1 << STATUS_CORE_RESET) | (1 << STATUS_COPY)), 0, 50,
                "the core running with no picture size copy pending in capture mode");
    take_snapshot();
    if (count_ctus == 0)
      fail("CTU_COUNT reads 0 before the ring reset in capture mode, so the counters' reset values are not tested");

    // Own requests from the first edge of the reset on, and packets for other nodes in the remaining slots
    ring_foreign = 100;
    @(posedge ring_clk);
    #(1.0);
    u_ring.post(CMD_READ, REG_PIC_WIDTH, '0, tags[0]);
    @(posedge ring_clk);
    #(1.3 + 0.7 * (seed % 5));
    ring_rst_n = 0;
    $display("ring reset in capture mode at record %0d, beat %0d", syntax_matched, coef_matched);
    for (int i = 0; i < 40; i++) begin
      @(posedge ring_clk);
      if (i % 4 == 1)
        u_ring.post(i % 8 == 1 ? CMD_READ : CMD_WRITE, REG_PIC_HEIGHT, 32'h00001000 + i, tags[1 + i / 4]);
    end
    #(2.9 + 0.3 * (seed % 7));
    ring_rst_n = 1;
    first_accesses_after_ring_reset(RESET_PIC_WIDTH);
    ring_foreign = foreign_percent;
    $display("ring reset in capture mode ended at record %0d, beat %0d", syntax_matched, coef_matched);

    for (int i = 0; i <= 10; i++) begin
      u_ring.collect(tags[i], answered, data);
      if (answered)
        fail($sformatf("ring request %0d of 11 was answered while the ring reset was held in capture mode", i + 1));
    end
    check_reset_values(0);
    write_picture_size(p);
    hold_pictures = 0;
    u_ring.release_ring();
  endtask

  // WORKLOAD BY PICTURE
  // A picture runs from the last output of the one before it (the first parameter word taken, for the first
  // picture) to its own last output, so the pictures' cycles add up to the workload's. Bins and ideal cycles come
  // from pictures.hex and bits from the stimulus lines.
  function automatic string type_name(input logic [1:0] slice_type);
    case (slice_type)
      2'd0: return "B";
      2'd1: return "P";
      2'd2: return "I";
      default: return "?";
    endcase
  endfunction

  function automatic string rate_line(input longint bits, input longint bin_count, input longint cycles);
    real per_cycle;
    real per_bit;
    real needed;
    per_cycle = real'(bin_count) / real'(cycles);
    per_bit = real'(bin_count) / real'(bits);
    needed = STREAM_RATE * per_bit * core_period * 1.0e-9;
    return $sformatf("%0d bits, %0d bins in %0d cycles, %.4f bins per cycle, %.4f bins per bit; %.0f Mbit/s needs %.4f bins per cycle at %.1f MHz, covered %.3f times",
                     bits, bin_count, cycles, per_cycle, per_bit, STREAM_RATE / 1.0e6, needed, 1.0e3 / core_period,
                     per_cycle / needed);
  endfunction

  task automatic report_pictures(input longint cycles);
    longint start;
    longint picture_cycles [0:MAX_PICTURES-1];
    longint sum_cycles;
    longint sum_bins;
    if (pictures_out != pictures) begin
      fail($sformatf("the last outputs of %0d of %0d pictures were seen", pictures_out, pictures));
      return;
    end

    start = first_param_cycle;
    sum_cycles = 0;
    sum_bins = 0;
    for (int p = 0; p < pictures; p++) begin
      longint bin_count;
      longint ideal;
      picture_cycles[p] = picture_end_cycle[p] - start;
      start = picture_end_cycle[p];
      bin_count = longint'(picture_meta[META_WORDS * p]);
      ideal = longint'(picture_meta[META_WORDS * p + 7]);
      sum_cycles += picture_cycles[p];
      sum_bins += bin_count;
      $display("workload picture %0d (%s): %s; ideal at 4 lanes %0d, bubbles %0d", p, type_name(picture_type[p]),
               rate_line(picture_bits[p], bin_count, picture_cycles[p]), ideal, picture_cycles[p] - ideal);
    end
    if (sum_cycles != cycles || sum_bins != longint'(meta[0]))
      fail($sformatf("the pictures add up to %0d bins in %0d cycles, the workload to %0d in %0d",
                     sum_bins, sum_cycles, meta[0], cycles));

    foreach (PICTURE_TYPES[t]) begin
      int count;
      longint bits;
      longint bin_count;
      longint ideal;
      longint type_cycles;
      count = 0;
      bits = 0;
      bin_count = 0;
      ideal = 0;
      type_cycles = 0;
      for (int p = 0; p < pictures; p++)
        if (picture_type[p] == PICTURE_TYPES[t]) begin
          count++;
          bits += picture_bits[p];
          bin_count += longint'(picture_meta[META_WORDS * p]);
          ideal += longint'(picture_meta[META_WORDS * p + 7]);
          type_cycles += picture_cycles[p];
        end
      if (count > 0)
        $display("workload %s pictures (%0d): %s; ideal at 4 lanes %0d, bubbles %0d", type_name(PICTURE_TYPES[t]), count,
                 rate_line(bits, bin_count, type_cycles), ideal, type_cycles - ideal);
    end
    $display("workload all pictures (%0d): %s; ideal at 4 lanes %0d, bubbles %0d", pictures,
             rate_line(meta[15], meta[0], cycles), meta[7], cycles - longint'(meta[7]));
  endtask

  // MAIN
  initial begin
    core_rst_n = 0;
    ring_rst_n = 0;
    scan_mode = 0;
    // The synchronizer stages start unknown at power-up, so the outputs mean nothing until the
    // first reset has passed them: take nothing before that reset ends.
    hold_outputs = 1;
    force_ready = 0;
    ring_checking = 0;
    ring_foreign = 0;
    core_resets = 0;
    restart_segment = 0;
    error_clear_line = 0;
    wait (source_loaded && syntax_loaded && coef_loaded);
    load_tables();
    load_register_table();
    $display("case %s, traffic %s, reset %s, scan %s, seed %0d: %0d segments, %0d pictures, %0d words, %0d records, %0d beats",
             case_name, traffic, reset_kind, scan_kind, seed, segments, pictures, stimulus_lines, records, beats);

    // Both resets, then the ring alone, with its first access in its first cycle.
    repeat (RESET_EDGES) @(posedge ring_clk);
    ring_checking = 1;
    #(3.1);
    ring_rst_n = 1;
    first_accesses_after_ring_reset(RESET_PIC_WIDTH);
    ring_foreign = foreign_percent;
    check_reset_values(1);
    check_unused_writes();
    write_picture_size(0);

    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1;
    hold_outputs = 0;
    u_ring.poll(REG_STATUS, 32'((1 << STATUS_CORE_RESET) | (1 << STATUS_COPY)), 0, 60, "the core to leave reset");
    u_ring.read_expect(REG_ERROR_STATUS, 0);

    started = 1;
    fork
      picture_writer();
      error_gates();
      if (reset_kind == "core") begin
        core_reset_in_traffic(reset_percent, 1, case_name == SNAPSHOT_RACE_CASE);
        core_reset_in_traffic(60, 0, case_name == SNAPSHOT_RACE_CASE);
      end
      if (reset_kind == "ring")
        ring_reset_in_traffic(40);
    join_none

    // Mid-run snapshot: the counters have seen at least what has left the block.
    if (reset_kind == "none") begin
      int ended;
      int ctus;
      while (syntax_matched < records / 2)
        @(posedge core_clk);
      u_ring.acquire();
      ended = count_records(0, syntax_matched, 1);
      ctus = count_records(0, syntax_matched, 0);
      take_snapshot();
      u_ring.release_ring();
      if (count_segments < ended || count_ctus < ctus)
        fail($sformatf("mid-run SEGMENT_COUNT %0d and CTU_COUNT %0d are below the %0d segments and %0d CTUs already out",
                       count_segments, count_ctus, ended, ctus));
    end

    while (source_line < stimulus_lines || syntax_matched < records || coef_matched < beats
           || (reset_kind == "core" && core_resets < 2))
      @(posedge core_clk);

    if (scan_kind == "capture") begin
      capture_mode_reset();
      capture_mode_ring_reset();
      while (source_line < stimulus_lines || syntax_matched < records || coef_matched < beats)
        @(posedge core_clk);
    end

    // Nothing more may leave the block.
    force_ready = 1;
    repeat (500) @(posedge core_clk);
    if (syntax_matched != records || coef_matched != beats)
      fail($sformatf("outputs after the end: %0d of %0d records, %0d of %0d beats", syntax_matched, records, coef_matched, beats));

    // End of run: error status, counters.
    u_ring.acquire();
    check_and_clear_errors(records);
    take_snapshot();
    u_ring.release_ring();
    begin
      int first;
      int ended;
      int ctus;
      first = (core_resets > 0) ? segment_syntax[restart_segment] : 0;
      ended = count_records(first, records, 1);
      ctus = count_records(first, records, 0);
      if (count_segments != 32'(ended))
        fail($sformatf("SEGMENT_COUNT reads %0d, expected %0d", count_segments, ended));
      if (count_ctus != 32'(ctus))
        fail($sformatf("CTU_COUNT reads %0d, expected %0d", count_ctus, ctus));
      if (core_resets == 0 && case_error_bits == 0 && count_bins != meta[0][31:0])
        fail($sformatf("BIN_COUNT reads %0d, expected %0d", count_bins, meta[0]));
      if (count_bubbles > count_busy || count_bins < count_busy - count_bubbles || count_bins > 4 * (count_busy - count_bubbles))
        fail($sformatf("BIN_COUNT %0d does not fit BUSY_COUNT %0d and BUBBLE_COUNT %0d", count_bins, count_busy, count_bubbles));
    end

    if (case_name == "workload") begin
      longint cycles;
      cycles = last_output_cycle - first_param_cycle;
      $display("workload: %0d bins in %0d core cycles, ideal at 4 lanes %0d, bubbles %0d",
               meta[0], cycles, meta[7], cycles - longint'(meta[7]));
      $display("workload bins: regular %0d, terminate %0d, bypass %0d in %0d runs; ideal cycles at 2, 3, 4 lanes %0d, %0d, %0d",
               meta[1], meta[2], meta[3], meta[4], meta[5], meta[6], meta[7]);
      $display("bubble opportunities: segments %0d, CTUs %0d, CUs %0d, restores %0d, initializations %0d, PCM CUs %0d, last suffixes %0d",
               meta[8], meta[9], meta[10], meta[11], meta[12], meta[13], meta[14]);
      $display("ring counters: BIN_COUNT %0d, BUSY_COUNT %0d, BUBBLE_COUNT %0d, SEGMENT_COUNT %0d, CTU_COUNT %0d",
               count_bins, count_busy, count_bubbles, count_segments, count_ctus);
      $display("FIGURE bins_per_cycle %.4f", real'(meta[0]) / real'(cycles));
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE workload_start_ns %.3f", first_param_time);
      $display("FIGURE workload_end_ns %.3f", last_output_time);
      if (core_resets == 0 && scan_kind == "none")
        report_pictures(cycles);
    end else
      $display("counters: BIN_COUNT %0d, BUSY_COUNT %0d, BUBBLE_COUNT %0d, SEGMENT_COUNT %0d, CTU_COUNT %0d",
               count_bins, count_busy, count_bubbles, count_segments, count_ctus);
    $display("checked %0d records, %0d beats and %0d ring answers in %0d core cycles",
             records, beats, ring_answered, core_cycle);
    if (bench_failures != 0) begin
      $display("BENCH FAIL: %0d failures", bench_failures);
      $fatal(1, "%0d failures", bench_failures);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
