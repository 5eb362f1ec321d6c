module tb_scan_shift #(
  parameter int CHAINS = 22,
  parameter int CYCLES = 1500
);

  localparam real PERIOD = 10.0;    // both clocks at 100 MHz in shift

  logic core_clk = 0;
  logic ring_clk = 0;

  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) ring_clk = ~ring_clk;

  // DESIGN
  logic              bs_in_ready;
  logic              syn_out_valid;
  logic [63:0]       syn_out_data;
  logic              syn_out_last;
  logic              coef_out_valid;
  logic [127:0]      coef_out_data;
  logic [43:0]       coef_out_info;
  logic              ring_out_valid;
  logic [1:0]        ring_out_cmd;
  logic [5:0]        ring_out_node;
  logic [7:0]        ring_out_addr;
  logic [31:0]       ring_out_data;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  sagaing_cabac u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .bs_in_valid    (1'b0),
    .bs_in_ready    (bs_in_ready),
    .bs_in_data     (64'd0),
    .bs_in_param    (1'b0),
    .bs_in_last     (1'b0),
    .bs_in_bytes    (4'd8),
    .syn_out_valid  (syn_out_valid),
    .syn_out_ready  (1'b1),
    .syn_out_data   (syn_out_data),
    .syn_out_last   (syn_out_last),
    .coef_out_valid (coef_out_valid),
    .coef_out_ready (1'b1),
    .coef_out_data  (coef_out_data),
    .coef_out_info  (coef_out_info),
    .ring_in_valid  (1'b0),
    .ring_in_cmd    (2'd0),
    .ring_in_node   (6'd0),
    .ring_in_addr   (8'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (6'd5),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // Each chain gets its own xorshift sequence, so that no shift of one sequence matches another.
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // SHIFT
  // Both ends are read at the falling edge. Line k holds scan_out after rising edge k and the
  // scan_in that rising edge k + 1 takes, so the scan_out of a chain of n flip-flops repeats,
  // inverted when n is odd, the scan_in of n lines before.
  string             trace_name;
  int                trace;
  logic [CHAINS-1:0] shifted_out;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name))
      $fatal(1, "no +trace=FILE given");
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", trace_name);
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E3779B9 * (chain + 1);
    scan_in = '0;
    $fwrite(trace, "chains %0d cycles %0d\n", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      shifted_out = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      $fwrite(trace, "%b %b\n", shifted_out, scan_in);
    end
    $fclose(trace);
    $finish;
  end

endmodule
