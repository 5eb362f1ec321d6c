// Bitstream front end of the CABAC decoder.
module bs_frontend
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        ports_closed,
  input  logic        test_enable,

  input  logic        bs_in_valid,
  output logic        bs_in_ready,
  input  logic [63:0] bs_in_data,
  input  logic        bs_in_param,
  input  logic        bs_in_last,
  input  logic [3:0]  bs_in_bytes,

  output logic        param_valid,
  input  logic        param_ready,
  output logic [63:0] param_data,
  output logic        data_start,        // the segment's first data word went to the window

  output logic [31:0] win_bits,
  output logic        win_valid,
  output logic [2:0]  win_phase,
  input  logic [4:0]  win_consume,

  input  logic        seg_drop,
  output logic        early_param,
  output logic        overrun
);

  localparam int QUEUE_DEPTH = 3;
  localparam int FIFO_DEPTH = 128;

  // A word on its way is {param, last, bytes (0 for eight), data}. A last
  // word that kept no byte is tagged param and last, a pair that no
  // parameter word carries, so the tags need no extra bit.
  typedef struct packed {
    logic        param;
    logic        last;
    logic [2:0]  bytes;
    logic [63:0] data;
  } word_t;

  typedef struct packed {
    logic        param;
    logic        last;
    logic [2:0]  bytes;
  } tag_t;

  typedef enum logic [1:0] {
    ST_DROP,                 // slice data words are dropped up to a parameter word
    ST_PARAM,                // parameter words go out, the first data word starts the window
    ST_SEGMENT               // data words go to the window up to the last one
  } state_t;

  logic        accept;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_param;
  logic        skid_last;
  logic [3:0]  skid_bytes;
  logic [63:0] compact_data;
  logic [2:0]  compact_bytes;
  logic        compact_empty;

  word_t       queue [QUEUE_DEPTH];
  logic [1:0]  queue_write_ptr;
  logic [1:0]  queue_read_ptr;
  logic [1:0]  queue_count;
  word_t       queue_head;

  logic        fifo_read;
  logic        fifo_write;
  logic [6:0]  fifo_write_ptr;
  logic [6:0]  fifo_read_ptr;
  logic [7:0]  fifo_count;
  logic [63:0] fifo_rdata;
  tag_t        tags [FIFO_DEPTH];
  logic        read_pending;
  tag_t        read_tag;
  word_t       incoming;

  word_t       stage0;
  word_t       stage1;
  logic        stage0_clk;
  logic        stage1_clk;
  logic [1:0]  stage_count;
  word_t       head;
  logic        head_valid;
  logic        head_param;
  logic [3:0]  head_bytes;
  logic        stage_pop;
  logic        stage0_load;
  logic        stage1_load;

  state_t      state;
  logic        param_take;
  logic        drop_word;
  logic        merge;
  logic        room;
  logic        last_in;
  logic        early_seen;
  logic        early_found;
  logic [8:0]  held_worst;
  logic [2:0]  pending_worst;

  // INPUT SKID
  // The data register loads on every edge and is qualified by skid_valid,
  // because nothing downstream of it ever stalls.
  assign accept = bs_in_valid && bs_in_ready;

  always_ff @(posedge clk) begin
    skid_data <= bs_in_data;
    skid_param <= bs_in_param;
    skid_last <= bs_in_last;
    skid_bytes <= bs_in_bytes;
  end

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= accept;
  end

  // EMULATION PREVENTION
  bs_emulation u_emulation (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (skid_valid),
    .in_data   (skid_data),
    .in_param  (skid_param),
    .in_last   (skid_last),
    .in_bytes  (skid_bytes),
    .out_data  (compact_data),
    .out_bytes (compact_bytes),
    .out_empty (compact_empty)
  );

  // WRITE QUEUE
  // Holds the words that lose the macro to a window read.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic  entry_clk;
    word_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_valid && queue_write_ptr == 2'(i)),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{param: skid_param || (skid_last && compact_empty), last: skid_last && !skid_param,
                 bytes: compact_bytes, data: compact_data};
    end

    assign queue[i] = entry;
  end

  always_comb begin
    case (queue_read_ptr)
      2'd1:    queue_head = queue[1];
      2'd2:    queue_head = queue[2];
      default: queue_head = queue[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      queue_count <= '0;
    end else begin
      if (skid_valid)
        queue_write_ptr <= (queue_write_ptr == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write_ptr + 2'd1;
      if (fifo_write)
        queue_read_ptr <= (queue_read_ptr == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read_ptr + 2'd1;
      queue_count <= queue_count + 2'(skid_valid) - 2'(fifo_write);
    end
  end

  // INPUT FIFO ARBITRATION
  // The window's read wins while fewer than two words wait in the stage,
  // counting the read in flight. Otherwise the queued write goes.
  assign fifo_read = 3'(stage_count) + 3'(read_pending) < 3'd2 && fifo_count != 8'd0;
  assign fifo_write = !fifo_read && queue_count != 2'd0;

  sram_128x64 u_in_fifo (
    .clk   (clk),
    .ce    (fifo_read || fifo_write),
    .we    (fifo_write),
    .addr  (fifo_write ? fifo_write_ptr : fifo_read_ptr),
    .wdata (queue_head.data),
    .rdata (fifo_rdata)
  );

  always_ff @(posedge clk) begin
    if (fifo_write)
      tags[fifo_write_ptr] <= '{param: queue_head.param, last: queue_head.last, bytes: queue_head.bytes};
  end

  always_ff @(posedge clk) begin
    if (fifo_read)
      read_tag <= tags[fifo_read_ptr];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
      read_pending <= 1'b0;
    end else begin
      if (fifo_write)
        fifo_write_ptr <= fifo_write_ptr + 7'd1;
      if (fifo_read)
        fifo_read_ptr <= fifo_read_ptr + 7'd1;
      fifo_count <= fifo_count + 8'(fifo_write) - 8'(fifo_read);
      read_pending <= fifo_read;
    end
  end

  // INPUT CREDIT
  // bs_in_ready assumes a word is taken in every cycle it is high and that
  // nothing leaves unless it already left in this cycle. The port closes one
  // cycle ahead of the logic's reset and opens one cycle after it.
  assign held_worst = 9'(fifo_count) + 9'(queue_count) + 9'(skid_valid) + 9'(bs_in_ready) - 9'(fifo_read);
  assign pending_worst = 3'(queue_count) + 3'(skid_valid) + 3'(bs_in_ready) - 3'(fifo_write);

  always_ff @(posedge clk) begin
    if (reset || ports_closed)
      bs_in_ready <= 1'b0;
    else
      bs_in_ready <= held_worst < 9'(FIFO_DEPTH) && pending_worst < 3'(QUEUE_DEPTH);
  end

  // READ STAGE
  // Two words read ahead of the window and the parameter port, the head in
  // stage0.
  assign incoming = '{param: read_tag.param, last: read_tag.last, bytes: read_tag.bytes, data: fifo_rdata};
  assign head = stage0;
  assign head_valid = stage_count != 2'd0;
  assign head_param = head.param && !head.last;
  assign head_bytes = head.param ? 4'd0 : {head.bytes == 3'd0, head.bytes};

  assign param_valid = head_valid && head_param && state != ST_SEGMENT;
  assign param_data = head.data;
  assign param_take = param_valid && param_ready;
  assign drop_word = head_valid && !head_param && state == ST_DROP;
  assign merge = head_valid && !head_param && state != ST_DROP && room;
  assign stage_pop = param_take || drop_word || merge;

  assign stage0_load = stage_pop || (stage_count == 2'd0 && read_pending);
  assign stage1_load = stage_count == 2'd1 && !stage_pop && read_pending;

  clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (stage0_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0 <= (stage_count == 2'd2) ? stage1 : incoming;
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1 <= incoming;
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage_count <= '0;
    else
      stage_count <= stage_count - 2'(stage_pop) + 2'(read_pending);
  end

  // SEGMENT STATE
  always_ff @(posedge clk) begin
    if (reset || seg_drop)
      state <= ST_DROP;
    else if (state == ST_DROP && param_take)
      state <= ST_PARAM;
    else if (state == ST_PARAM && merge)
      state <= ST_SEGMENT;
  end

  // No parameter word is offered after this, so the intake must be complete.
  always_ff @(posedge clk) begin
    if (reset)
      data_start <= 1'b0;
    else
      data_start <= state == ST_PARAM && merge;
  end

  // A parameter word at the head while the window still waits for its last
  // word means the segment was cut short. It counts only once the window has
  // run short of bits, so that the decoder has used every bit before it.
  assign early_found = state == ST_SEGMENT && head_valid && head_param && !last_in && !win_valid;

  always_ff @(posedge clk) begin
    if (reset || seg_drop) begin
      early_seen <= 1'b0;
      early_param <= 1'b0;
    end else begin
      early_seen <= early_seen || early_found;
      early_param <= early_found && !early_seen;
    end
  end

  // BIT WINDOW
  bs_window u_window (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .clear       (seg_drop),
    .merge       (merge),
    .merge_data  (head.data),
    .merge_bytes (head_bytes),
    .merge_last  (head.last),
    .room        (room),
    .last_in     (last_in),
    .win_bits    (win_bits),
    .win_valid   (win_valid),
    .win_phase   (win_phase),
    .win_consume (win_consume),
    .overrun     (overrun)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) fifo_write |-> fifo_count != 8'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (reset) skid_valid |-> queue_count != 2'(QUEUE_DEPTH) || fifo_write);
  assert property (@(posedge clk) disable iff (reset) read_pending |-> stage_count != 2'd2);

endmodule
