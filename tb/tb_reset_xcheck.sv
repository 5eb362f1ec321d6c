module tb_reset_xcheck;

  localparam real CORE_PERIOD = 1.17647;
  localparam real RING_PERIOD = 10.0;
  localparam int  RESET_EDGES = 8;
  localparam int  RUN_EDGES = 40;
  localparam int  SCAN_CHAINS = 22;
  localparam logic [5:0] NODE_ID = 6'd5;

  // CLOCKS
  logic core_clk = 0;
  logic ring_clk = 0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic                   core_rst_n;
  logic                   ring_rst_n;
  logic                   bs_in_valid;
  logic                   bs_in_ready;
  logic [63:0]            bs_in_data;
  logic                   bs_in_param;
  logic                   bs_in_last;
  logic [3:0]             bs_in_bytes;
  logic                   syn_out_valid;
  logic                   syn_out_ready;
  logic [63:0]            syn_out_data;
  logic                   syn_out_last;
  logic                   coef_out_valid;
  logic                   coef_out_ready;
  logic [127:0]           coef_out_data;
  logic [43:0]            coef_out_info;
  logic                   ring_in_valid;
  logic [1:0]             ring_in_cmd;
  logic [5:0]             ring_in_node;
  logic [7:0]             ring_in_addr;
  logic [31:0]            ring_in_data;
  logic                   ring_out_valid;
  logic [1:0]             ring_out_cmd;
  logic [5:0]             ring_out_node;
  logic [7:0]             ring_out_addr;
  logic [31:0]            ring_out_data;
  logic [5:0]             ring_node_id;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  sagaing_cabac u_dut (.*);

  // Inputs are known from the start, and the design's state is not.
  initial begin
    core_rst_n = 1;
    ring_rst_n = 1;
    bs_in_valid = 0;
    bs_in_data = '0;
    bs_in_param = 0;
    bs_in_last = 0;
    bs_in_bytes = 4'd8;
    syn_out_ready = 1;
    coef_out_ready = 1;
    ring_in_valid = 0;
    ring_in_cmd = '0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    ring_node_id = NODE_ID;
  end

  // CHECKS
  // A domain's outputs are judged from the end of its first reset on.
  logic core_judged = 0;
  logic ring_judged = 0;
  int   failures = 0;
  int   core_checks = 0;
  int   ring_checks = 0;
  string phase = "start";

  always @(negedge core_clk) begin
    if (core_judged) begin
      core_checks++;
      if ($isunknown({bs_in_ready, syn_out_valid, syn_out_last, coef_out_valid})) begin
        failures++;
        if (failures <= 20)
          $error("%s: unknown core output at %0t: bs_in_ready %b syn_out_valid %b syn_out_last %b coef_out_valid %b",
                 phase, $realtime, bs_in_ready, syn_out_valid, syn_out_last, coef_out_valid);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judged) begin
      ring_checks++;
      if ($isunknown({ring_out_valid, ring_out_cmd})) begin
        failures++;
        if (failures <= 20)
          $error("%s: unknown ring output at %0t: ring_out_valid %b ring_out_cmd %b",
                 phase, $realtime, ring_out_valid, ring_out_cmd);
      end
    end
  end

  // RESETS
  task automatic reset_core();
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (RESET_EDGES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
  endtask

  task automatic reset_ring();
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (RESET_EDGES) @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1;
  endtask

  // A read of NODE_INFO, so that a response leaves the node.
  task automatic ring_read();
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_cmd = 2'd2;
    ring_in_node = NODE_ID;
    ring_in_addr = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_cmd = '0;
    ring_in_node = '0;
  endtask

  // SEQUENCE
  initial begin
    // The check means something only if the state starts unknown.
    #0.1;
    if (!$isunknown({bs_in_ready, syn_out_valid, coef_out_valid}) || !$isunknown({ring_out_valid, ring_out_cmd}))
      $fatal(1, "the control outputs are known before any reset, so the state did not start at X");

    // Both domains from X, with both resets held together.
    phase = "both resets";
    fork
      begin
        reset_core();
        core_judged = 1;
      end
      begin
        reset_ring();
        ring_judged = 1;
      end
    join
    repeat (RUN_EDGES / 4) @(posedge ring_clk);
    ring_read();
    repeat (RUN_EDGES / 4) @(posedge ring_clk);

    phase = "core reset";
    reset_core();
    repeat (RUN_EDGES) @(posedge core_clk);
    ring_read();
    repeat (RUN_EDGES / 4) @(posedge ring_clk);

    phase = "ring reset";
    reset_ring();
    repeat (RUN_EDGES / 4) @(posedge ring_clk);
    ring_read();
    repeat (RUN_EDGES / 4) @(posedge ring_clk);

    $display("reset check: %0d core and %0d ring edges judged, %0d with an unknown control output",
             core_checks, ring_checks, failures);
    if (failures)
      $fatal(1, "RESET X-CHECK FAILED");
    $display("RESET X-CHECK PASSED");
    $finish;
  end

endmodule
