// Register ring node with its crossings to and from the core clock.
module ring_node
  import cabac_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_ports_closed,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        test_enable,

  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_cmd,
  input  logic [5:0]  ring_in_node,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  input  logic [5:0]  ring_node_id,
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_cmd,
  output logic [5:0]  ring_out_node,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        cfg_take,
  output logic        cfg_ready,
  output logic [13:0] cfg_pic_width,
  output logic [12:0] cfg_pic_height,
  output logic [2:0]  cfg_log2_ctb,

  input  logic [3:0]  err_set,
  input  logic [2:0]  cnt_bins,
  input  logic        cnt_busy,
  input  logic        cnt_bubble,
  input  logic        cnt_segment,
  input  logic        cnt_ctu
);

  localparam logic [1:0] CMD_READ_RESPONSE  = 2'd0;
  localparam logic [1:0] CMD_WRITE          = 2'd1;
  localparam logic [1:0] CMD_READ           = 2'd2;
  localparam logic [1:0] CMD_WRITE_RESPONSE = 2'd3;

  localparam logic [7:0] ADDR_NODE_INFO     = 8'h00;
  localparam logic [7:0] ADDR_PIC_WIDTH     = 8'h01;
  localparam logic [7:0] ADDR_PIC_HEIGHT    = 8'h02;
  localparam logic [7:0] ADDR_CTB_SIZE      = 8'h03;
  localparam logic [7:0] ADDR_ERROR_STATUS  = 8'h04;
  localparam logic [7:0] ADDR_ERROR_CLEAR   = 8'h05;
  localparam logic [7:0] ADDR_SNAPSHOT      = 8'h06;
  localparam logic [7:0] ADDR_STATUS        = 8'h07;
  localparam logic [7:0] ADDR_BIN_COUNT     = 8'h08;
  localparam logic [7:0] ADDR_BUSY_COUNT    = 8'h09;
  localparam logic [7:0] ADDR_BUBBLE_COUNT  = 8'h0A;
  localparam logic [7:0] ADDR_SEGMENT_COUNT = 8'h0B;
  localparam logic [7:0] ADDR_CTU_COUNT     = 8'h0C;

  localparam logic [31:0] NODE_INFO = 32'h2650_0100;

  localparam int COUNTERS = 5;

  // Ring side
  logic                    request;
  logic                    write;
  logic [31:0]             read_data;
  logic [13:0]             pic_width;
  logic [12:0]             pic_height;
  logic [2:0]              log2_ctb;
  logic [29:0]             cfg_hold;         // picture size held for the core
  logic                    cfg_hold_clk;
  logic                    cfg_ack;
  logic                    cfg_req_ring;
  logic [3:0]              error_ring;
  logic                    core_down_ring;
  logic                    down_seen;
  logic                    clear_pending;
  logic                    clear_start;
  logic                    clear_req;
  logic                    clear_ack_ring;
  logic                    snap_pending;
  logic                    snap_req;
  logic                    snap_ack_ring;
  logic                    snap_take_ring;
  logic                    snap_ring_clk;
  logic [COUNTERS*32-1:0]  snap_ring;        // counters as last read out

  // Core side
  logic                    ring_reset_core;
  logic                    down_seen_core;
  logic                    core_down;        // set by reset until the ring has seen it
  logic                    core_serve;
  logic                    cfg_ack_core;
  logic                    cfg_pending;
  logic                    cfg_req;
  logic                    cfg_start;
  logic                    cfg_done;
  logic                    cfg_copy_clk;
  logic [3:0]              error_sticky;
  logic                    error_clear;
  logic                    clear_req_core;
  logic                    clear_ack;
  logic                    snap_req_core;
  logic                    snap_ack;
  logic                    snap_take;
  logic                    snap_held_clk;
  logic [COUNTERS*32-1:0]  counters;
  logic [COUNTERS*32-1:0]  snap_held;        // counters captured for the ring

  // PACKET DECODE
  // While the ring domain is in reset or about to enter it, requests pass
  // on unanswered like any other packet.
  assign request = ring_in_valid
                && (ring_in_cmd == CMD_WRITE || ring_in_cmd == CMD_READ)
                && ring_in_node == ring_node_id
                && !ring_ports_closed;
  assign write = request && ring_in_cmd == CMD_WRITE;

  always_comb begin
    case (ring_in_addr)
      ADDR_NODE_INFO:     read_data = NODE_INFO | 32'(ring_node_id);
      ADDR_PIC_WIDTH:     read_data = 32'(pic_width);
      ADDR_PIC_HEIGHT:    read_data = 32'(pic_height);
      ADDR_CTB_SIZE:      read_data = 32'(log2_ctb);
      ADDR_ERROR_STATUS:  read_data = 32'(error_ring);
      ADDR_STATUS:        read_data = 32'({clear_pending | clear_req, core_down_ring, cfg_req_ring, snap_pending});
      ADDR_BIN_COUNT:     read_data = snap_ring[0*32 +: 32];
      ADDR_BUSY_COUNT:    read_data = snap_ring[1*32 +: 32];
      ADDR_BUBBLE_COUNT:  read_data = snap_ring[2*32 +: 32];
      ADDR_SEGMENT_COUNT: read_data = snap_ring[3*32 +: 32];
      ADDR_CTU_COUNT:     read_data = snap_ring[4*32 +: 32];
      default:            read_data = '0;
    endcase
  end

  // FORWARD PATH
  // No reset, so the ring keeps working while this node is in reset.
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_addr <= ring_in_addr;
    if (request) begin
      ring_out_cmd <= write ? CMD_WRITE_RESPONSE : CMD_READ_RESPONSE;
      ring_out_node <= ring_node_id;
      ring_out_data <= write ? ring_in_data : read_data;
    end else begin
      ring_out_cmd <= ring_in_cmd;
      ring_out_node <= ring_in_node;
      ring_out_data <= ring_in_data;
    end
  end

  // PICTURE SIZE REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pic_width <= 14'd7680;
      pic_height <= 13'd4320;
      log2_ctb <= 3'd6;
    end else if (write) begin
      if (ring_in_addr == ADDR_PIC_WIDTH)
        pic_width <= ring_in_data[13:0];
      if (ring_in_addr == ADDR_PIC_HEIGHT)
        pic_height <= ring_in_data[12:0];
      if (ring_in_addr == ADDR_CTB_SIZE)
        log2_ctb <= ring_in_data[2:0];
    end
  end

  // PICTURE SIZE COPY, RING HALF
  sync_bit u_cfg_req_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (cfg_req),
    .q     (cfg_req_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= cfg_req_ring;
  end

  // The held copy changes only on the edge where the acknowledge rises, so
  // it is stable whenever the core sees the acknowledge.
  clock_gate u_cfg_hold_gate (
    .clk         (ring_clk),
    .enable      (cfg_req_ring && !cfg_ack),
    .reset       (ring_reset),
    .test_enable (test_enable),
    .gated_clk   (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold <= {pic_width, pic_height, log2_ctb};
  end

  // ERROR STATUS
  for (genvar i = 0; i < 4; i++) begin : g_error_sync
    sync_bit u_sync (
      .clk   (ring_clk),
      .reset (ring_reset),
      .d     (error_sticky[i]),
      .q     (error_ring[i])
    );
  end

  // CORE RESET STATUS, RING HALF
  // The core holds core_down from its reset until down_seen comes back, so
  // even a reset shorter than a ring cycle is seen here.
  sync_bit u_core_down_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (core_down),
    .q     (core_down_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      down_seen <= 1'b0;
    else
      down_seen <= core_down_ring;
  end

  // ERROR CLEAR, RING HALF
  // A write that comes while a clear is under way sets clear_pending again,
  // because the core may already have cleared for the earlier one.
  sync_bit u_clear_ack_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (clear_ack),
    .q     (clear_ack_ring)
  );

  assign clear_start = clear_pending && !clear_req && !clear_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_reset || core_down_ring) begin
      clear_pending <= 1'b0;
      clear_req <= 1'b0;
    end else begin
      if (write && ring_in_addr == ADDR_ERROR_CLEAR)
        clear_pending <= 1'b1;
      else if (clear_start)
        clear_pending <= 1'b0;
      if (clear_start)
        clear_req <= 1'b1;
      else if (clear_req && clear_ack_ring)
        clear_req <= 1'b0;
    end
  end

  // SNAPSHOT, RING HALF
  sync_bit u_snap_ack_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (snap_ack),
    .q     (snap_ack_ring)
  );

  assign snap_take_ring = snap_req && snap_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_reset || core_down_ring) begin
      snap_pending <= 1'b0;
      snap_req <= 1'b0;
    end else begin
      if (write && ring_in_addr == ADDR_SNAPSHOT)
        snap_pending <= 1'b1;
      else if (snap_take_ring)
        snap_pending <= 1'b0;
      if (snap_pending && !snap_req && !snap_ack_ring)
        snap_req <= 1'b1;
      else if (snap_take_ring)
        snap_req <= 1'b0;
    end
  end

  clock_gate u_snap_ring_gate (
    .clk         (ring_clk),
    .enable      (snap_take_ring),
    .reset       (ring_reset),
    .test_enable (test_enable),
    .gated_clk   (snap_ring_clk)
  );

  always_ff @(posedge snap_ring_clk) begin
    if (ring_reset)
      snap_ring <= '0;
    else
      snap_ring <= snap_held;
  end

  // CORE RESET STATUS, CORE HALF
  // Requests from the ring are served only once the ring has seen this
  // domain's reset and dropped whatever was pending before it. By then the
  // synchronizers below also show the ring's real levels again.
  sync_bit u_ring_reset_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (ring_reset),
    .q     (ring_reset_core)
  );

  sync_bit u_down_seen_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (down_seen),
    .q     (down_seen_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_down <= 1'b1;
      core_serve <= 1'b0;
    end else begin
      if (down_seen_core)
        core_down <= 1'b0;
      core_serve <= !core_down;
    end
  end

  // PICTURE SIZE COPY, CORE HALF
  // A copy request that meets a ring reset is dropped and made again once
  // the ring is out of reset. A core reset asks for no copy, because a ring
  // write for the next picture may already have landed. The sequencer asks
  // at the next picture start.
  sync_bit u_cfg_ack_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (cfg_ack),
    .q     (cfg_ack_core)
  );

  assign cfg_start = cfg_pending && !cfg_req && !cfg_ack_core && !ring_reset_core && core_serve;
  assign cfg_done = cfg_req && cfg_ack_core && !ring_reset_core;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_pending <= 1'b0;
      cfg_req <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      if (cfg_take || (cfg_req && ring_reset_core))
        cfg_pending <= 1'b1;
      else if (cfg_start)
        cfg_pending <= 1'b0;
      if (cfg_start)
        cfg_req <= 1'b1;
      else if (cfg_done || ring_reset_core)
        cfg_req <= 1'b0;
      if (cfg_take)
        cfg_ready <= 1'b0;
      else if (cfg_done && !cfg_pending)
        cfg_ready <= 1'b1;
    end
  end

  clock_gate u_cfg_copy_gate (
    .clk         (core_clk),
    .enable      (cfg_done),
    .reset       (core_reset),
    .test_enable (test_enable),
    .gated_clk   (cfg_copy_clk)
  );

  always_ff @(posedge cfg_copy_clk) begin
    if (core_reset)
      {cfg_pic_width, cfg_pic_height, cfg_log2_ctb} <= '0;
    else
      {cfg_pic_width, cfg_pic_height, cfg_log2_ctb} <= cfg_hold;
  end

  // STICKY ERRORS
  // A cause set in the cycle of a clear stays set.
  sync_bit u_clear_req_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (clear_req),
    .q     (clear_req_core)
  );

  assign error_clear = clear_req_core && !clear_ack && core_serve;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      error_sticky <= '0;
      clear_ack <= 1'b0;
    end else begin
      error_sticky <= (error_clear ? 4'b0 : error_sticky) | err_set;
      clear_ack <= clear_req_core && (clear_ack || error_clear);
    end
  end

  // COUNTERS
  ring_counter #(.STEP_WIDTH(3)) u_bin_counter (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (test_enable),
    .step        (cnt_bins),
    .count       (counters[0*32 +: 32])
  );

  ring_counter u_busy_counter (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (test_enable),
    .step        (cnt_busy),
    .count       (counters[1*32 +: 32])
  );

  ring_counter u_bubble_counter (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (test_enable),
    .step        (cnt_bubble),
    .count       (counters[2*32 +: 32])
  );

  ring_counter u_segment_counter (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (test_enable),
    .step        (cnt_segment),
    .count       (counters[3*32 +: 32])
  );

  ring_counter u_ctu_counter (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (test_enable),
    .step        (cnt_ctu),
    .count       (counters[4*32 +: 32])
  );

  // SNAPSHOT, CORE HALF
  sync_bit u_snap_req_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (snap_req),
    .q     (snap_req_core)
  );

  assign snap_take = snap_req_core && !snap_ack && core_serve;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      snap_ack <= 1'b0;
    else
      snap_ack <= snap_req_core && (snap_ack || snap_take);
  end

  // The held copy has no reset and its gate stays shut in reset: the ring
  // half can still load it while its synchronized acknowledge falls, so it
  // must keep the capture that the acknowledge announced.
  clock_gate u_snap_held_gate (
    .clk         (core_clk),
    .enable      (snap_take),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (snap_held_clk)
  );

  always_ff @(posedge snap_held_clk) begin
    snap_held <= counters;
  end

endmodule
