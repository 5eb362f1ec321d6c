module tb_ring_master
  import tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic [5:0]  node_id,
  output logic        ring_in_valid,
  output logic [1:0]  ring_in_cmd,
  output logic [5:0]  ring_in_node,
  output logic [7:0]  ring_in_addr,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [1:0]  ring_out_cmd,
  input  logic [5:0]  ring_out_node,
  input  logic [7:0]  ring_out_addr,
  input  logic [31:0] ring_out_data,
  input  logic        checking,          // ring_out is judged
  input  int          rule,              // how own requests sampled at this edge are treated
  input  int          foreign_percent,   // free slots that carry a packet for another node
  output int          answered_count,
  output int          passed_count
);

  localparam int TAGS = 256;

  typedef struct packed {
    logic        valid;
    logic [1:0]  cmd;
    logic [5:0]  node;
    logic [7:0]  addr;
    logic [31:0] data;
  } packet_t;

  packet_t     waiting [$];
  int          waiting_tag [$];
  packet_t     sampled;
  int          sampled_tag;
  int          sampled_rule;
  int          driven_tag;
  logic        result_done [0:TAGS-1];
  logic        result_answered [0:TAGS-1];
  logic [31:0] result_data [0:TAGS-1];
  int          next_tag;
  logic [63:0] random_state;
  logic        locked;
  logic        window_answered;   // an own request was answered since the reset ended
  logic        window_passed;     // an own request passed since the reset began

  initial begin
    ring_in_valid = 0;
    ring_in_cmd = '0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    sampled = '0;
    sampled_tag = -1;
    driven_tag = -1;
    sampled_rule = RULE_ANSWER;
    next_tag = 0;
    locked = 0;
    window_answered = 0;
    window_passed = 0;
    answered_count = 0;
    passed_count = 0;
    for (int i = 0; i < TAGS; i++) begin
      result_done[i] = 0;
      result_answered[i] = 0;
      result_data[i] = '0;
    end
    random_state = seed_state(run_seed(), 4);
  end

  function automatic int draw(input int limit);
    random_state = advance(random_state);
    return below(random_state, limit);
  endfunction

  function automatic logic [31:0] draw_word();
    random_state = advance(random_state);
    return random_state[31:0];
  endfunction

  function automatic string describe(input packet_t packet);
    return $sformatf("valid %0d cmd %0d node %0d addr %h data %h", packet.valid, packet.cmd, packet.node, packet.addr, packet.data);
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL: ring %s", message);
    bench_failures++;
    $error("ring %s", message);
  endtask

  // ACCESS
  task automatic post(input logic [1:0] cmd, input logic [7:0] addr, input logic [31:0] data, output int tag);
    tag = next_tag;
    next_tag = (next_tag + 1) % TAGS;
    result_done[tag] = 0;
    waiting.push_back('{valid: 1'b1, cmd: cmd, node: node_id, addr: addr, data: data});
    waiting_tag.push_back(tag);
  endtask

  task automatic collect(input int tag, output logic answered, output logic [31:0] data);
    while (!result_done[tag])
      @(posedge ring_clk);
    answered = result_answered[tag];
    data = result_data[tag];
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    int tag;
    logic answered;
    logic [31:0] echo;
    post(CMD_WRITE, addr, data, tag);
    collect(tag, answered, echo);
    if (!answered)
      fail($sformatf("write of %h to register %h was not answered", data, addr));
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data);
    int tag;
    logic answered;
    post(CMD_READ, addr, '0, tag);
    collect(tag, answered, data);
    if (!answered)
      fail($sformatf("read of register %h was not answered", addr));
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] data;
    read(addr, data);
    if (data !== value)
      fail($sformatf("register %h: expected %h, read %h", addr, value, data));
  endtask

  // Reads a register until the masked bits equal value, for at most tries reads.
  task automatic poll(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input int tries, input string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      read(addr, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("register %h still reads %h after %0d reads, waiting for %s", addr, data, tries, what));
  endtask

  // Processes that share the ring hold it for a whole sequence of accesses.
  task automatic acquire();
    while (locked)
      @(posedge ring_clk);
    locked = 1;
  endtask

  task automatic release_ring();
    locked = 0;
  endtask

  // SLOTS
  always @(posedge ring_clk) begin
    packet_t seen;
    packet_t next;
    int next_tag_sent;
    seen = '{valid: ring_out_valid, cmd: ring_out_cmd, node: ring_out_node, addr: ring_out_addr, data: ring_out_data};

    // The packet sampled at the last edge is on ring_out now.
    if (checking) begin
      if (!sampled.valid) begin
        if (seen.valid)
          fail($sformatf("sent %s in an empty slot", describe(seen)));
      end else if (sampled.node != node_id || sampled.cmd == CMD_READ_RESPONSE || sampled.cmd == CMD_WRITE_RESPONSE) begin
        if (seen != sampled)
          fail($sformatf("changed a passing packet: sent %s, came back %s", describe(sampled), describe(seen)));
      end else begin
        logic answered;
        answered = seen.valid && seen.node == node_id && seen.addr == sampled.addr
                   && seen.cmd == (sampled.cmd == CMD_WRITE ? CMD_WRITE_RESPONSE : CMD_READ_RESPONSE)
                   && (sampled.cmd != CMD_WRITE || seen.data == sampled.data);
        if (!answered && seen != sampled)
          fail($sformatf("request %s came back as %s, neither answered nor unchanged", describe(sampled), describe(seen)));
        case (sampled_rule)
          RULE_ANSWER:
            if (!answered)
              fail($sformatf("request %s was not answered", describe(sampled)));
          RULE_PASS:
            if (answered)
              fail($sformatf("request %s was answered during reset", describe(sampled)));
          RULE_CLOSING: begin
            if (answered && window_passed)
              fail($sformatf("request %s was answered after an earlier one passed in reset", describe(sampled)));
            window_passed |= !answered;
          end
          RULE_OPENING: begin
            if (!answered && window_answered)
              fail($sformatf("request %s passed unanswered after an earlier one was answered", describe(sampled)));
            window_answered |= answered;
          end
          default: ;
        endcase
        if (answered)
          answered_count++;
        else
          passed_count++;
        if (sampled_tag >= 0) begin
          result_answered[sampled_tag] = answered;
          result_data[sampled_tag] = seen.data;
          result_done[sampled_tag] = 1;
        end
      end
    end
    if (sampled_rule != RULE_CLOSING && rule == RULE_CLOSING)
      window_passed = 0;
    if (sampled_rule != RULE_OPENING && rule == RULE_OPENING)
      window_answered = 0;

    // The packet on ring_in is sampled at this edge.
    sampled = '{valid: ring_in_valid, cmd: ring_in_cmd, node: ring_in_node, addr: ring_in_addr, data: ring_in_data};
    sampled_rule = rule;
    sampled_tag = driven_tag;

    // Next slot: a waiting request, a packet for another node, or nothing.
    next_tag_sent = -1;
    next = '0;
    if (waiting.size() > 0) begin
      next = waiting.pop_front();
      next_tag_sent = waiting_tag.pop_front();
    end else if (foreign_percent > 0 && draw(100) < foreign_percent) begin
      next.valid = 1;
      next.cmd = 2'(draw(4));
      next.node = 6'(draw(64));
      if (next.node == node_id && (next.cmd == CMD_WRITE || next.cmd == CMD_READ))
        next.node = node_id + 6'd1;
      next.addr = 8'(draw(256));
      next.data = draw_word();
    end
    driven_tag = next_tag_sent;
    ring_in_valid <= next.valid;
    ring_in_cmd <= next.cmd;
    ring_in_node <= next.node;
    ring_in_addr <= next.addr;
    ring_in_data <= next.data;
  end

endmodule
