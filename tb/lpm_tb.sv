`timescale 1ns/1ps

// Self-checking top-level testbench of lpm_top
module lpm_tb;
  import lpm_tb_pkg::*;

  // Register map and commands
  localparam logic [9:0] ADDR_STAGE0 = 10'h000;
  localparam logic [9:0] ADDR_CMD = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_READ0 = 10'h008;
  localparam logic [3:0] OP_ENTRY_WRITE = 4'd1;
  localparam logic [3:0] OP_ENTRY_READ = 4'd2;
  localparam logic [3:0] OP_NEXTHOP_WRITE = 4'd3;
  localparam logic [3:0] OP_NEXTHOP_READ = 4'd4;
  localparam logic [3:0] OP_CLEAR = 4'd5;
  localparam logic [3:0] OP_COUNTER_READ = 4'd6;
  localparam logic [3:0] OP_COUNTER_CLEAR = 4'd7;
  localparam logic [3:0] OP_DRAIN = 4'd8;
  localparam int SWEEP_CYCLES = 256;
  localparam int LATENCY_LIMIT = 55;
  localparam int REG_TIMEOUT = 4000;
  localparam int ERROR_LIMIT = 40;

  // A reset pin is held low for at least four edges of its clock. The
  // handshake outputs fall at the third edge after the pin falls, and the
  // logic behind them enters reset one edge later.
  localparam int RESET_MIN_EDGES = 4;
  localparam int HANDSHAKE_EDGES = 3;

  // Handshake outputs change only this long after their own clock's
  // rising edge. RTL and the zero-delay netlists change at the edge itself.
  localparam real OUTPUT_DELAY_NS = 0.01;

  // Results that may leave while one lookup is in flight, if every
  // arbiter takes its requesters in turn. Ahead of a key at its transfer
  // are at most 16 keys in the ingress queue, the 31 other contexts and 16
  // results in the result queue. While it makes its six or seven probes
  // and its next-hop read, round-robin picking lets each of the 31 other
  // contexts finish at most two more lookups of six probes or more.
  localparam int OVERTAKE_LIMIT = 16 + 31 + 16 + 2 * 31;

  // Run settings
  string test_name = "workload";
  real period_ns = 1.0;
  real reg_period_ns = 4.0;
  real reg_phase_ns = 0.37;
  longint unsigned seed = 1;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic key_valid = 1'b0;
  wire key_ready;
  logic [7:0] key_tag = '0;
  logic [11:0] key_vrf = '0;
  logic [63:0] key_addr = '0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [7:0] res_tag;
  wire res_hit;
  wire [6:0] res_len;
  wire [31:0] res_nexthop;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  lpm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_tag(key_tag),
    .key_vrf(key_vrf),
    .key_addr(key_addr),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_tag(res_tag),
    .res_hit(res_hit),
    .res_len(res_len),
    .res_nexthop(res_nexthop),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Check tally
  int checks = 0;
  int errors = 0;

  // Past the limit, only the first error of each kind is printed
  bit error_kinds [string];

  function automatic void report_error(string message);
    string kind = message.substr(0, 15);
    errors++;
    if (errors <= ERROR_LIMIT || !error_kinds.exists(kind))
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    error_kinds[kind] = 1'b1;
  endfunction

  function automatic void expect_equal(logic [127:0] seen, logic [127:0] expected, string what);
    checks++;
    if (seen !== expected)
      report_error($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  task automatic end_run();
    $display("INFO longest wait: %0d results left during one lookup (limit %0d), %0d cycles from key to result",
             overtake_max, OVERTAKE_LIMIT, wait_max);
    $display("INFO run %s: %0d checks, %0d errors, %0d keys taken, %0d lookups answered, %0d dropped by rst_n, %0d register accesses",
             test_name, checks, errors, keys_sent, results_done, lookups_dropped, reg_accesses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // A failing task hands the end of the run to one process and stops
  // there, so the simulator keeps one copy of the closing code
  event run_stop;
  event run_never;

  task automatic fail_now(string message);
    report_error(message);
    -> run_stop;
    @(run_never);
  endtask

  task automatic run_stopper();
    @(run_stop);
    end_run();
  endtask

  // Core clock
  // Outputs are sampled in the clock process just before it raises the
  // clock, and inputs change on the falling edge, so zero-delay netlists
  // see no race. Few distinct time steps keep the simulation fast.
  longint core_cycle = 0;
  real core_edge_time = 0.0;

  task automatic core_clock_loop();
    #(period_ns * 0.5);
    forever begin
      core_sample();
      core_edge_time = $realtime;
      clk = 1'b1;
      core_cycle++;
      #(period_ns * 0.5);
      clk = 1'b0;
      core_drive();
      #(period_ns * 0.5);
    end
  endtask

  task automatic core_step(int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.5);
  endtask

  // Register clock
  longint reg_cycle = 0;
  real reg_edge_time = 0.0;
  real reg_drive_time = -1.0;

  task automatic reg_clock_loop();
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns * 0.5);
      reg_sample();
      reg_edge_time = $realtime;
      reg_clk = 1'b1;
      reg_cycle++;
      #(reg_period_ns * 0.5);
      reg_clk = 1'b0;
    end
  endtask

  task automatic reg_step();
    @(posedge reg_clk);
    #(reg_period_ns * 0.5);
    reg_drive_time = $realtime;
  endtask

  // Key source
  typedef struct {
    logic [7:0]  tag;
    logic [11:0] vrf;
    logic [63:0] addr;
  } key_t;

  key_t key_queue[$];
  int next_tag = 0;
  int key_idle_percent = 0;
  bit key_taken = 1'b0;
  int tag_stalls = 0;

  function automatic void key_push(logic [11:0] vrf, logic [63:0] addr);
    key_queue.push_back('{tag: 8'(next_tag), vrf: vrf, addr: addr});
    next_tag = (next_tag + 1) % 256;
  endfunction

  function automatic void key_push_tag(logic [7:0] tag, logic [11:0] vrf, logic [63:0] addr);
    key_queue.push_back('{tag: tag, vrf: vrf, addr: addr});
  endfunction

  function automatic void key_push_for_routes(int random_percent_keys, logic [11:0] vrfs[$]);
    if (table_routes.size() == 0 || random_percent(random_percent_keys)) begin
      key_push(vrfs[random_below(vrfs.size())], random64());
    end else begin
      route_t route = table_routes[random_below(table_routes.size())];
      key_push(route.vrf, route.addr | (random64() & ~prefix_mask(route.len)));
    end
  endfunction

  // Handshake timing draws come from their own generator, so the keys and
  // tables of a run stay the same whatever the design's timing.
  longint unsigned policy_state = 64'h6A09E667F3BCC909;

  function automatic int policy_below(int limit);
    policy_state ^= policy_state << 13;
    policy_state ^= policy_state >> 7;
    policy_state ^= policy_state << 17;
    return int'(policy_state % longint'(limit));
  endfunction

  function automatic bit policy_percent(int percent);
    return policy_below(100) < percent;
  endfunction

  // Result sink policy
  int ready_percent = 100;
  int ready_stall_percent = 0;
  int ready_stall_left = 0;

  // Scoreboard, one lookup per tag
  bit outstanding [256];
  bit offered [256];
  longint sent_edge [256];
  logic [11:0] sent_vrf [256];
  logic [63:0] sent_addr [256];
  bit expect_hit [256];
  int expect_len [256];
  logic [31:0] expect_nexthop [256];
  int sent_results [256];

  // A second answer that a result may give instead, while a table update
  // is in flight (alternate_skip is the route, in the reference list, that
  // the update removes)
  int alternate_skip = -1;
  bit expect_alternate [256];
  bit alternate_hit [256];
  int alternate_len [256];
  logic [31:0] alternate_nexthop [256];
  int results_alternate = 0;

  // Transfers on the edges after a reset pin fell, before the handshake
  // outputs fall
  int core_reset_edges = 0;
  int keys_in_reset_window = 0;
  int keys_at_last_edge = 0;
  int results_in_reset_window = 0;
  int outstanding_count = 0;
  int keys_sent = 0;
  int results_done = 0;
  int results_hit = 0;
  int lookups_dropped = 0;
  int latency_max = 0;
  int latency_last = 0;
  int overtake_max = 0;
  int wait_max = 0;
  int window_first = -1;
  int window_last = -1;
  longint window_first_edge = 0;
  longint window_last_edge = 0;
  bit judging = 1'b0;
  longint edges_since_release = 0;
  bit result_held = 1'b0;
  logic [47:0] result_held_word = '0;
  logic [31:0] nexthop_model [4096];

  initial begin
    for (int tag = 0; tag < 256; tag++) begin
      outstanding[tag] = 1'b0;
      offered[tag] = 1'b0;
      sent_edge[tag] = 0;
      sent_vrf[tag] = '0;
      sent_addr[tag] = '0;
      expect_hit[tag] = 1'b0;
      expect_len[tag] = 0;
      expect_nexthop[tag] = '0;
      sent_results[tag] = 0;
      expect_alternate[tag] = 1'b0;
      alternate_hit[tag] = 1'b0;
      alternate_len[tag] = 0;
      alternate_nexthop[tag] = '0;
    end
    for (int index = 0; index < 4096; index++)
      nexthop_model[index] = '0;
  end

  // Keeps a few keys queued while traffic_on is set
  bit traffic_on = 1'b0;
  logic [11:0] traffic_vrfs[$];

  function automatic void core_drive();
    if (traffic_on && key_queue.size() < 8)
      key_push_for_routes(15, traffic_vrfs);

    if (ready_stall_left > 0) begin
      ready_stall_left--;
      res_ready = 1'b0;
    end else if (policy_percent(ready_stall_percent)) begin
      ready_stall_left = 100 + policy_below(300);
      res_ready = 1'b0;
    end else begin
      res_ready = policy_percent(ready_percent);
    end

    if (key_taken) begin
      key_valid = 1'b0;
      key_taken = 1'b0;
    end
    if (!key_valid && key_queue.size() > 0 && !policy_percent(key_idle_percent)) begin
      if (outstanding[key_queue[0].tag]) begin
        tag_stalls++;
      end else begin
        key_t key = key_queue.pop_front();
        key_tag = key.tag;
        key_vrf = key.vrf;
        key_addr = key.addr;
        key_valid = 1'b1;
      end
    end
  endfunction

  function automatic string key_text(logic [11:0] vrf, logic [63:0] addr);
    return $sformatf("vrf 0x%03h addr 0x%016h", vrf, addr);
  endfunction

  function automatic void core_sample();
    longint edge_index = core_cycle + 1;
    logic [47:0] result_word = {res_tag, res_hit, res_len, res_nexthop};

    if (!rst_n) begin
      core_reset_edges++;
    end else begin
      if (judging && core_reset_edges > 0 && core_reset_edges < RESET_MIN_EDGES)
        report_error($sformatf("bench held rst_n low for %0d edges, fewer than %0d", core_reset_edges, RESET_MIN_EDGES));
      core_reset_edges = 0;
    end
    if (core_reset_edges > HANDSHAKE_EDGES)
      edges_since_release = 0;
    else
      edges_since_release++;
    if (!judging)
      return;

    // Core reset: from the fourth edge after the pin fell, no transfer and
    // every lookup dropped
    if (core_reset_edges > HANDSHAKE_EDGES) begin
      checks++;
      if (key_ready !== 1'b0)
        report_error($sformatf("key_ready high at edge %0d after rst_n fell", core_reset_edges));
      if (res_valid !== 1'b0)
        report_error($sformatf("res_valid high at edge %0d after rst_n fell", core_reset_edges));
      for (int tag = 0; tag < 256; tag++) begin
        if (outstanding[tag])
          lookups_dropped++;
        outstanding[tag] = 1'b0;
        offered[tag] = 1'b0;
      end
      outstanding_count = 0;
      result_held = 1'b0;
      return;
    end
    if (edges_since_release <= longint'(SWEEP_CYCLES) && key_ready !== 1'b0)
      report_error($sformatf("key_ready high %0d cycles after rst_n was released, before the clearing sweep can end",
                             edges_since_release - 1));

    // Key transfer
    if (key_valid && key_ready === 1'b1) begin
      match_t best = reference_match(key_vrf, key_addr);
      if (outstanding[key_tag])
        report_error($sformatf("bench sent tag 0x%02h twice", key_tag));
      outstanding[key_tag] = 1'b1;
      offered[key_tag] = 1'b0;
      sent_edge[key_tag] = edge_index;
      sent_vrf[key_tag] = key_vrf;
      sent_addr[key_tag] = key_addr;
      expect_hit[key_tag] = best.hit;
      expect_len[key_tag] = best.len;
      expect_nexthop[key_tag] = best.hit ? nexthop_model[best.index] : 32'd0;
      expect_alternate[key_tag] = alternate_skip >= 0;
      if (alternate_skip >= 0) begin
        match_t other = reference_match_except(key_vrf, key_addr, alternate_skip);
        alternate_hit[key_tag] = other.hit;
        alternate_len[key_tag] = other.len;
        alternate_nexthop[key_tag] = other.hit ? nexthop_model[other.index] : 32'd0;
      end
      if (core_reset_edges > 0)
        keys_in_reset_window++;
      if (core_reset_edges == HANDSHAKE_EDGES)
        keys_at_last_edge++;
      sent_results[key_tag] = results_done;
      outstanding_count++;
      keys_sent++;
      key_taken = 1'b1;
    end

    // Result offer and transfer
    if (res_valid === 1'b1) begin
      if (result_held) begin
        checks++;
        if (result_word !== result_held_word)
          report_error($sformatf("result word changed while held: was 0x%012h, now 0x%012h",
                                 result_held_word, result_word));
      end
      // Latency counts from the transfer edge to the edge that raised res_valid
      if (outstanding[res_tag] && !offered[res_tag]) begin
        offered[res_tag] = 1'b1;
        latency_last = int'(edge_index - 1 - sent_edge[res_tag]);
        if (latency_last > latency_max)
          latency_max = latency_last;
      end
      if (res_ready) begin
        checks++;
        if (res_hit === 1'b0) begin
          checks++;
          if (res_len !== 7'd0 || res_nexthop !== 32'd0)
            report_error($sformatf("miss with tag 0x%02h carries len %0d nexthop 0x%08h", res_tag, res_len, res_nexthop));
        end
        if (!outstanding[res_tag]) begin
          report_error($sformatf("result with tag 0x%02h taken, but no lookup with that tag is in flight", res_tag));
        end else begin
          int overtaken = results_done - sent_results[res_tag];
          checks++;
          if (overtaken > overtake_max)
            overtake_max = overtaken;
          if (int'(edge_index - sent_edge[res_tag]) > wait_max)
            wait_max = int'(edge_index - sent_edge[res_tag]);
          if (overtaken > OVERTAKE_LIMIT)
            report_error($sformatf("tag 0x%02h key %s: %0d results left while it waited, more than %0d",
                                   res_tag, key_text(sent_vrf[res_tag], sent_addr[res_tag]), overtaken, OVERTAKE_LIMIT));
          if (core_reset_edges > 0)
            results_in_reset_window++;
          if (expect_alternate[res_tag] && res_hit === alternate_hit[res_tag] && int'(res_len) == alternate_len[res_tag]
              && res_nexthop === alternate_nexthop[res_tag]) begin
            if (alternate_len[res_tag] != expect_len[res_tag] || alternate_nexthop[res_tag] !== expect_nexthop[res_tag])
              results_alternate++;
          end else if (res_hit !== expect_hit[res_tag] || int'(res_len) != expect_len[res_tag]
                   || res_nexthop !== expect_nexthop[res_tag])
            report_error($sformatf("tag 0x%02h key %s: expected hit %0d len %0d nexthop 0x%08h%s, seen hit %0d len %0d nexthop 0x%08h",
                                   res_tag, key_text(sent_vrf[res_tag], sent_addr[res_tag]),
                                   expect_hit[res_tag], expect_len[res_tag], expect_nexthop[res_tag],
                                   expect_alternate[res_tag] ? $sformatf(" or hit %0d len %0d nexthop 0x%08h",
                                                                          alternate_hit[res_tag], alternate_len[res_tag],
                                                                          alternate_nexthop[res_tag]) : "",
                                   res_hit, res_len, res_nexthop));
          outstanding[res_tag] = 1'b0;
          outstanding_count--;
          results_done++;
          if (res_hit)
            results_hit++;
          if (results_done == window_first)
            window_first_edge = edge_index;
          if (results_done == window_last)
            window_last_edge = edge_index;
        end
      end
      result_held = !res_ready;
      result_held_word = result_word;
    end else begin
      if (result_held) begin
        checks++;
        report_error("res_valid fell before the result was taken");
      end
      result_held = 1'b0;
    end
  endfunction

  // Register port monitor
  bit reg_ack_before = 1'b0;
  bit reg_req_before = 1'b0;
  bit reg_reset_before = 1'b0;

  int reg_reset_edges = 0;

  function automatic void reg_sample();
    if (!reg_rst_n) begin
      reg_reset_edges++;
    end else begin
      if (judging && reg_reset_edges > 0 && reg_reset_edges < RESET_MIN_EDGES)
        report_error($sformatf("bench held reg_rst_n low for %0d edges, fewer than %0d", reg_reset_edges, RESET_MIN_EDGES));
      reg_reset_edges = 0;
    end
    if (judging) begin
      if (reg_reset_edges > HANDSHAKE_EDGES) begin
        checks++;
        if (reg_ack !== 1'b0)
          report_error($sformatf("reg_ack high at edge %0d after reg_rst_n fell", reg_reset_edges));
      end else if (reg_rst_n && !reg_reset_before) begin
        if (reg_ack === 1'b1 && !reg_ack_before && !reg_req_before)
          report_error("reg_ack rose with no request");
        if (reg_ack !== 1'b1 && reg_ack_before && reg_req && reg_req_before)
          report_error("reg_ack fell while the request was still held");
      end
    end
    reg_ack_before = (reg_ack === 1'b1);
    reg_req_before = reg_req;
    reg_reset_before = !reg_rst_n;
  endfunction

  // Handshake outputs change only at their own clock's rising edge
  function automatic void edge_aligned(string name, real edge_time);
    if (!judging)
      return;
    checks++;
    if ($realtime - edge_time > OUTPUT_DELAY_NS)
      report_error($sformatf("%s changed between clock edges, %0.3f ns after its clock's rising edge",
                             name, $realtime - edge_time));
  endfunction

  always @(key_ready)
    edge_aligned("key_ready", core_edge_time);

  always @(res_valid)
    edge_aligned("res_valid", core_edge_time);

  always @(reg_ack)
    edge_aligned("reg_ack", reg_edge_time);

  // Register host
  int reg_accesses = 0;
  logic [31:0] staged [4];
  bit staged_known [4];
  real last_ack_time = 0.0;

  initial begin
    for (int word = 0; word < 4; word++) begin
      staged[word] = '0;
      staged_known[word] = 1'b0;
    end
  end

  // Accesses run in one process, so the simulator keeps one copy of the
  // handshake however many places ask for an access
  bit reg_call_pending = 1'b0;
  bit reg_call_write = 1'b0;
  logic [9:0] reg_call_addr = '0;
  logic [31:0] reg_call_wdata = '0;
  logic [31:0] reg_call_rdata = '0;
  bit reg_call_align = 1'b1;
  bit reg_call_cut = 1'b0;

  // A register-port reset that drops the request (reg_cut) ends the access
  // in flight without an acknowledge, and the host cannot tell whether it
  // took effect
  bit reg_cut = 1'b0;
  bit last_access_cut = 1'b0;
  real last_req_time = 0.0;

  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit align = 1'b1);
    reg_call_write = write;
    reg_call_addr = addr;
    reg_call_wdata = wdata;
    reg_call_align = align;
    reg_call_pending = 1'b1;
    wait (!reg_call_pending);
    rdata = reg_call_rdata;
    last_access_cut = reg_call_cut;
  endtask

  task automatic reg_server();
    forever begin
      wait (reg_call_pending);
      reg_handshake(reg_call_write, reg_call_addr, reg_call_wdata, reg_call_rdata, reg_call_align, reg_call_cut);
      reg_call_pending = 1'b0;
    end
  endtask

  // Starts at once when align is clear, else at the next drive point
  task automatic reg_handshake(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, input bit align, output bit cut);
    int waited = 0;
    cut = 1'b0;
    rdata = '0;
    if (align && $realtime != reg_drive_time)
      reg_step();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    last_req_time = $realtime;
    forever begin
      reg_step();
      if (reg_ack === 1'b1)
        break;
      if (reg_cut) begin
        cut = 1'b1;
        reg_req = 1'b0;
        wait (!reg_cut);
        return;
      end
      waited++;
      if (waited > REG_TIMEOUT)
        fail_now($sformatf("no acknowledge for the access to 0x%03h", addr));
    end
    rdata = reg_rdata;
    last_ack_time = $realtime;
    reg_req = 1'b0;
    waited = 0;
    do begin
      reg_step();
      waited++;
      if (waited > REG_TIMEOUT)
        fail_now($sformatf("reg_ack stays high after the access to 0x%03h", addr));
    end while (reg_ack !== 1'b0);
    reg_accesses++;
  endtask

  task automatic reg_write_word(logic [9:0] addr, logic [31:0] data, bit align = 1'b1);
    logic [31:0] ignored;
    reg_access(1'b1, addr, data, ignored, align);
    if (addr < 10'd4) begin
      staged[addr[1:0]] = data;
      staged_known[addr[1:0]] = !last_access_cut;
    end
  endtask

  task automatic reg_read_word(logic [9:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic reg_read_expect(logic [9:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if (!last_access_cut)
      expect_equal(128'(data), 128'(expected), what);
  endtask

  function automatic logic [31:0] command_word(logic [3:0] op, int global_bank, int row, int way);
    logic [31:0] word = '0;
    word[3:0] = op;
    word[5:4] = 2'(global_bank / 4);
    word[7:6] = 2'(global_bank % 4);
    word[15:8] = 8'(row);
    word[16] = 1'(way);
    return word;
  endfunction

  task automatic command(logic [3:0] op, int global_bank = 0, int row = 0, int way = 0);
    reg_write_word(ADDR_CMD, command_word(op, global_bank, row, way));
  endtask

  task automatic stage(logic [127:0] data);
    for (int word = 0; word < 4; word++) begin
      if (!staged_known[word] || staged[word] !== data[32 * word +: 32])
        reg_write_word(ADDR_STAGE0 + 10'(word), data[32 * word +: 32]);
    end
  endtask

  task automatic read_back(output logic [127:0] data);
    for (int word = 0; word < 4; word++) begin
      logic [31:0] part;
      reg_read_word(ADDR_READ0 + 10'(word), part);
      data[32 * word +: 32] = part;
    end
  endtask

  task automatic entry_write(int global_bank, int row, int way, logic [127:0] entry);
    stage(entry);
    command(OP_ENTRY_WRITE, global_bank, row, way);
  endtask

  task automatic entry_read(int global_bank, int row, int way, output logic [127:0] entry);
    command(OP_ENTRY_READ, global_bank, row, way);
    read_back(entry);
  endtask

  task automatic nexthop_write(int macro, int row, logic [127:0] data);
    stage(data);
    command(OP_NEXTHOP_WRITE, macro, row);
    for (int word = 0; word < 4; word++)
      nexthop_model[macro * 1024 + row * 4 + word] = data[32 * word +: 32];
  endtask

  task automatic nexthop_read(int macro, int row, output logic [127:0] data);
    command(OP_NEXTHOP_READ, macro, row);
    read_back(data);
  endtask

  function automatic void model_clear();
    reference_clear();
    for (int index = 0; index < 4096; index++)
      nexthop_model[index] = '0;
  endfunction

  task automatic table_clear();
    command(OP_CLEAR);
    model_clear();
  endtask

  // Next-hop rows for the route generator
  logic [127:0] nexthop_rows [$];
  int nexthop_row_macro [$];
  int nexthop_row_index [$];

  task automatic nexthop_rows_make(int count);
    bit used [int];
    nexthop_pool.delete();
    nexthop_rows.delete();
    nexthop_row_macro.delete();
    nexthop_row_index.delete();
    while (nexthop_rows.size() < count) begin
      int macro = nexthop_rows.size() % 4;
      int row = random_below(256);
      if (!used.exists(macro * 256 + row)) begin
        used[macro * 256 + row] = 1'b1;
        nexthop_rows.push_back({random64(), random64()});
        nexthop_row_macro.push_back(macro);
        nexthop_row_index.push_back(row);
        for (int word = 0; word < 4; word++)
          nexthop_pool.push_back(12'(macro * 1024 + row * 4 + word));
      end
    end
  endtask

  task automatic nexthop_rows_load();
    foreach (nexthop_rows[i])
      nexthop_write(nexthop_row_macro[i], nexthop_row_index[i], nexthop_rows[i]);
  endtask

  // Writes every entry the builder placed, then makes its routes the reference
  // Entries go in order of their first and last staging words, so that
  // most writes leave those two words as they are.
  task automatic tables_load();
    real start = $realtime;
    logic [76:0] order[$];
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (slot_full[bank][row][way])
            order.push_back({slot_entry[bank][row][way][127:96], slot_entry[bank][row][way][31:0],
                             4'(bank), 8'(row), 1'(way)});
        end
      end
    end
    order.sort();
    foreach (order[i]) begin
      int bank = int'(order[i][12:9]);
      int row = int'(order[i][8:1]);
      int way = int'(order[i][0]);
      entry_write(bank, row, way, slot_entry[bank][row][way]);
    end
    reference_from_table();
    $display("INFO loaded %0d entries for %0d routes in %0.1f us", builder_entries, table_routes.size(),
             ($realtime - start) / 1000.0);
  endtask

  task automatic tables_build();
    if (!build_tables())
      fail_now($sformatf("table builder could not place %0d entries", table_entry_count));
  endtask

  // Free slot for one more entry in the builder's tables
  task automatic slot_for(logic [76:0] word, output int global_bank, output int row, output int way);
    int bank [2];
    int rows [2];
    candidate_buckets(word, bank[0], rows[0], bank[1], rows[1]);
    for (int candidate = 0; candidate < 2; candidate++) begin
      for (int free_way = 0; free_way < WAYS; free_way++) begin
        if (!slot_full[bank[candidate]][rows[candidate]][free_way]) begin
          global_bank = bank[candidate];
          row = rows[candidate];
          way = free_way;
          return;
        end
      end
    end
    fail_now("no free slot for an extra entry");
  endtask

  // Entries in both ways of every bank and rows in every next-hop macro,
  // written so that a reset or CLEAR can be seen to zero all 36 macros
  route_t spread_routes [$];
  int spread_bank [$];
  int spread_row [$];
  int spread_way [$];

  task automatic spread_fill(logic [11:0] vrf);
    routes_clear();
    slots_clear();
    nexthop_rows_make(8);
    spread_routes.delete();
    spread_bank.delete();
    spread_row.delete();
    spread_way.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int copy = 0; copy < 2; copy++) begin
          route_t route;
          logic [76:0] word;
          int bank_a;
          int row_a;
          int bank_b;
          int row_b;
          int row;
          do begin
            route = '{vrf: vrf, len: 32, addr: random64() & prefix_mask(32), index: random_nexthop_index()};
            word = key_word(vrf, route.addr, 32);
            candidate_buckets(word, bank_a, row_a, bank_b, row_b);
            row = (bank_a == bank) ? row_a : row_b;
          end while ((bank_a != bank && bank_b != bank) || slot_full[bank][row][way] || table_route_words.exists(word));
          void'(route_add(route));
          slot_word[bank][row][way] = word;
          slot_entry[bank][row][way] = entry_bits(word, 1'b1, 1'b1, route.index, 32);
          slot_full[bank][row][way] = 1'b1;
          builder_entries++;
          spread_routes.push_back(route);
          spread_bank.push_back(bank);
          spread_row.push_back(row);
          spread_way.push_back(way);
        end
      end
    end
    tables_reload();
    foreach (spread_routes[i])
      key_push(vrf, spread_routes[i].addr | (random64() & ~prefix_mask(32)));
    drain(2000);
  endtask

  // Every spread entry and row reads as zero, and its keys miss
  task automatic spread_expect_empty(string cause);
    logic [127:0] seen;
    int hits_before;
    foreach (spread_bank[i]) begin
      entry_read(spread_bank[i], spread_row[i], spread_way[i], seen);
      expect_equal(seen, 128'd0, $sformatf("entry bank %0d row %0d way %0d after %s",
                                           spread_bank[i], spread_row[i], spread_way[i], cause));
    end
    foreach (nexthop_rows[i]) begin
      nexthop_read(nexthop_row_macro[i], nexthop_row_index[i], seen);
      expect_equal(seen, 128'd0, $sformatf("next-hop macro %0d row %0d after %s",
                                           nexthop_row_macro[i], nexthop_row_index[i], cause));
    end
    hits_before = results_hit;
    foreach (spread_routes[i])
      key_push(spread_routes[i].vrf, spread_routes[i].addr | (random64() & ~prefix_mask(32)));
    drain(2000);
    checks++;
    if (results_hit != hits_before)
      report_error($sformatf("%0d lookups on spread entries hit after %s", results_hit - hits_before, cause));
  endtask

  // Runs of lookups
  task automatic drain(int limit_cycles);
    int waited = 0;
    while ((key_queue.size() > 0 || key_valid || outstanding_count > 0) && waited < limit_cycles) begin
      core_step(1);
      waited++;
    end
    if (key_queue.size() > 0 || key_valid || outstanding_count > 0) begin
      string tags = "";
      for (int tag = 0; tag < 256; tag++) begin
        if (outstanding[tag])
          tags = {tags, $sformatf(" 0x%02h", tag)};
      end
      fail_now($sformatf("%0d lookups unanswered and %0d keys not taken after %0d cycles, tags%s",
                         outstanding_count, key_queue.size() + int'(key_valid), limit_cycles, tags));
    end
  endtask

  task automatic lookup_one(logic [11:0] vrf, logic [63:0] addr);
    key_push(vrf, addr);
    drain(400);
  endtask

  task automatic wait_key_ready(int limit_cycles);
    int waited = 0;
    while (key_ready !== 1'b1) begin
      core_step(1);
      waited++;
      if (waited > limit_cycles)
        fail_now($sformatf("key_ready still low %0d cycles after the reset", limit_cycles));
    end
  endtask

  // Power-up reset of both domains
  task automatic reset_start();
    #(period_ns * 0.2);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_step(6 * int'(reg_period_ns / period_ns));
    reg_rst_n = 1'b1;
    core_step(3);
    rst_n = 1'b1;
    judging = 1'b1;
    wait_key_ready(SWEEP_CYCLES + 200);
  endtask

  // Workload run, a random stream over a table loaded to 85%
  task automatic test_workload();
    logic [11:0] vrfs[$] = '{12'h000, 12'h001, 12'h002, 12'h003, 12'h123, 12'h7FF, 12'hFFE, 12'hFFF};
    int key_count = 12000;
    longint probe_total = 0;
    int builder_mismatches = 0;
    nexthop_rows_make(64);
    if (!routes_grow(6963, vrfs, 35))
      fail_now("route generator could not reach 6963 entries");
    tables_build();
    $display("INFO %0d routes, %0d entries in %0d slots (%0.1f%%), %0d cuckoo kicks", table_routes.size(),
             builder_entries, SLOTS, 100.0 * builder_entries / SLOTS, builder_kicks);
    nexthop_rows_load();
    tables_load();

    // Keys, with the builder's own search as a cross-check of the builder
    for (int i = 0; i < key_count; i++) begin
      int probes;
      match_t predicted;
      match_t reference;
      key_push_for_routes(20, vrfs);
      predicted = builder_search(key_queue[i].vrf, key_queue[i].addr, probes);
      reference = reference_match(key_queue[i].vrf, key_queue[i].addr);
      probe_total += longint'(probes);
      if (predicted.hit != reference.hit || predicted.len != reference.len || predicted.index != reference.index)
        builder_mismatches++;
    end
    if (builder_mismatches > 0)
      report_error($sformatf("bench table builder disagrees with the reference on %0d keys", builder_mismatches));
    $display("INFO builder predicts %0.3f probes per lookup", real'(probe_total) / key_count);

    window_first = 2000;
    window_last = key_count - 1000;
    ready_percent = 100;
    drain(key_count * 8 + 1000);
    $display("INFO %0d of %0d lookups hit, %0d tag stalls", results_hit, results_done, tag_stalls);
    $display("FIGURE cycles_per_lookup %0.3f",
             real'(window_last_edge - window_first_edge) / (window_last - window_first));
  endtask

  // Latency run, one lookup at a time at every result length
  task automatic test_latency();
    logic [11:0] vrf = 12'h2A5;
    logic [63:0] base = random64();
    int worst_len = 0;
    nexthop_rows_make(16);
    for (int len = 1; len <= 64; len++)
      void'(route_add('{vrf: vrf, len: len, addr: base, index: random_nexthop_index()}));
    tables_build();
    nexthop_rows_load();
    tables_load();
    for (int len = 1; len <= 64; len++) begin
      logic [63:0] addr = (len == 64) ? base : base ^ (64'd1 << (63 - len));
      lookup_one(vrf, addr);
      if (latency_last >= latency_max)
        worst_len = len;
      core_step(4);
    end
    lookup_one(vrf + 12'd1, base);
    $display("INFO longest latency at result length %0d", worst_len);
    checks++;
    if (latency_max > LATENCY_LIMIT)
      report_error($sformatf("latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // Small random table for the shorter runs
  task automatic small_table(logic [11:0] vrfs[$], int entries, int nexthop_row_count);
    routes_clear();
    nexthop_rows_make(nexthop_row_count);
    if (!routes_grow(entries, vrfs, 40))
      fail_now("route generator failed");
    tables_build();
  endtask

  task automatic tables_reload();
    nexthop_rows_load();
    tables_load();
  endtask

  // Core reset, which empties the tables. Keys taken on the edges before
  // key_ready falls are dropped, so enough are queued that one is still
  // offered when it falls and is held through the reset.
  int results_at_release = 0;
  int keys_at_release = 0;

  function automatic void core_reset_assert();
    rst_n = 1'b0;
    model_clear();
    key_queue.delete();
    repeat (HANDSHAKE_EDGES + 1)
      key_push(12'h0A1, random64());
  endfunction

  // Offsets from the rising edge stay clear of the clock edges
  task automatic core_reset_at(real offset);
    @(posedge clk);
    #(offset);
    core_reset_assert();
  endtask

  task automatic core_release_at(int cycles, real offset);
    repeat (cycles) @(posedge clk);
    #(offset);
    rst_n = 1'b1;
    results_at_release = results_done;
    keys_at_release = keys_sent;
  endtask

  // The keys held across the reset are taken after the sweep and miss
  task automatic after_core_reset();
    drain(SWEEP_CYCLES + 400);
    checks++;
    if (keys_sent == keys_at_release)
      report_error("no key taken after the reset, though one was held across it");
    checks++;
    if (results_done - results_at_release != keys_sent - keys_at_release)
      report_error($sformatf("%0d lookups answered after the reset, expected the %0d keys taken after it",
                             results_done - results_at_release, keys_sent - keys_at_release));
  endtask

  // Moves an asynchronous reset edge off the core clock edges
  task automatic clear_of_core_edge();
    real phase = $realtime;
    real into_half = phase - period_ns * 0.5 * $floor(phase / (period_ns * 0.5));
    if (into_half < 0.01 || into_half > period_ns * 0.5 - 0.01)
      #(0.02);
  endtask

  // Delay from the end of a core reset to the first rise of key_ready,
  // which comes when the clearing sweep ends
  real ready_watch_start = -1.0;
  real ready_rise_delay = 0.0;

  always @(posedge key_ready) begin
    if (ready_watch_start >= 0.0) begin
      ready_rise_delay = $realtime - ready_watch_start;
      ready_watch_start = -1.0;
    end
  end

  // Global bank of a command word
  function automatic int command_bank(logic [31:0] word);
    return 4 * int'(word[5:4]) + int'(word[7:6]);
  endfunction

  // An ENTRY_WRITE pending across rst_n reaches the core while it sweeps,
  // and the core takes it when the sweep ends. Here reg_rst_n cuts its
  // handshake so that the cut spans the end of the sweep, and the register
  // inputs show another CMD write throughout. The core may carry out the
  // pending command as issued or drop it with the handshake. Every other
  // entry stays as the sweep left it, so no field of the other command may
  // reach an entry.
  task automatic pending_cut_at_sweep_end(real sweep_ns);
    route_t route;
    logic [76:0] word;
    logic [127:0] entry;
    logic [127:0] seen;
    logic [31:0] issued;
    logic [31:0] other;
    int bank;
    int row;
    int way;
    real release_time;
    real edge_time;
    real cut_time;
    if (sweep_ns < SWEEP_CYCLES * period_ns)
      fail_now($sformatf("key_ready rise after the last core reset measured at %0.1f ns, shorter than the sweep", sweep_ns));
    route = '{vrf: 12'h0A5, len: 32, addr: random64() & prefix_mask(32), index: nexthop_pool[1]};
    word = key_word(route.vrf, route.addr, 32);
    entry = entry_bits(word, 1'b1, 1'b1, route.index, 32);
    slot_for(word, bank, row, way);
    issued = command_word(OP_ENTRY_WRITE, bank, row, way);
    other = command_word(OP_ENTRY_WRITE, bank ^ 5, row ^ 8'h5A, 1 - way);
    stage(entry);
    reg_step();
    fork
      command(OP_ENTRY_WRITE, bank, row, way);
      begin
        @(posedge reg_clk);
        #(0.1);
        clear_of_core_edge();
        core_reset_assert();
        core_release_at(10, period_ns * 0.6);
        release_time = $realtime;

        // The register side enters reset at the fourth reg_clk edge after
        // the pin falls. The pin falls 12 to 16 ns before key_ready is
        // expected to rise, so the core takes the request while the cut
        // is under way and the other command has been on the inputs for
        // two edges.
        do begin
          @(posedge reg_clk);
          edge_time = $realtime;
        end while (edge_time < release_time + sweep_ns - 16.0);
        #(0.3);
        clear_of_core_edge();
        cut_time = $realtime;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        reg_cut = 1'b1;
        reg_write = 1'b1;
        reg_addr = ADDR_CMD;
        reg_wdata = other;
        repeat (RESET_MIN_EDGES + 1) @(posedge reg_clk);
        #(reg_period_ns * 0.6);
        reg_rst_n = 1'b1;
        reg_cut = 1'b0;
      end
    join
    after_core_reset();

    // The issued entry, or nothing, and every slot named by a mix of the
    // two commands' fields still empty
    entry_read(bank, row, way, seen);
    $display("INFO ENTRY_WRITE pending across rst_n, reg_rst_n fell %0.1f ns before key_ready was expected to rise: %s",
             release_time + sweep_ns - cut_time, seen === entry ? "carried out" : "dropped");
    if (seen !== entry)
      expect_equal(seen, 128'd0, "entry of an ENTRY_WRITE cut by reg_rst_n at the end of the sweep");
    for (int mix = 1; mix < 16; mix++) begin
      logic [31:0] mixed = issued;
      if (mix[0])
        mixed[5:4] = other[5:4];
      if (mix[1])
        mixed[7:6] = other[7:6];
      if (mix[2])
        mixed[15:8] = other[15:8];
      if (mix[3])
        mixed[16] = other[16];
      entry_read(command_bank(mixed), int'(mixed[15:8]), int'(mixed[16]), seen);
      expect_equal(seen, 128'd0, $sformatf("entry bank %0d row %0d way %0d after a cut ENTRY_WRITE to bank %0d row %0d way %0d",
                                           command_bank(mixed), mixed[15:8], mixed[16], bank, row, way));
    end
    entry_write(bank, row, way, 128'd0);
  endtask

  // Core reset run, in mid-traffic
  task automatic test_reset_core();
    logic [11:0] vrfs[$] = '{12'h0A1, 12'h0A2};
    route_t pending_route;
    logic [76:0] pending_word;
    logic [127:0] pending_entry;
    logic [127:0] seen;
    logic [31:0] status;
    int pending_bank;
    int pending_row;
    int pending_way;
    real release_time;
    real ack_time;
    small_table(vrfs, 24, 2);
    tables_reload();
    ready_percent = 70;
    key_idle_percent = 30;

    for (int phase = 0; phase < 4; phase++) begin
      for (int i = 0; i < 300; i++)
        key_push_for_routes(15, vrfs);
      core_step(80 + random_below(40));
      case (phase)
        0: begin
          // Just before an edge that would take a key
          int tries = 0;
          do begin
            @(posedge clk);
            #(period_ns - 0.02);
            tries++;
          end while (!(key_valid && key_ready === 1'b1) && tries < 500);
          checks++;
          if (tries >= 500)
            report_error("no cycle with key_valid and key_ready high before the reset");
          core_reset_assert();
          core_release_at(5, period_ns * 0.3);
        end
        1: begin
          // Just after an edge, held long enough for register accesses
          core_reset_at(0.001);
          core_step(6);
          reg_write_word(ADDR_STAGE0 + 10'd2, 32'h5A5A_0F0F);
          reg_read_expect(ADDR_STAGE0 + 10'd2, 32'h5A5A_0F0F, "STAGE2 written during rst_n");
          reg_read_word(ADDR_STATUS, status);
          checks++;
          if (!status[1])
            report_error($sformatf("STATUS 0x%08h during rst_n, bit 1 clear", status));
          core_release_at(4, period_ns - 0.03);
          core_step(20);
          reg_read_word(ADDR_STATUS, status);
          checks++;
          if (!status[1])
            report_error($sformatf("STATUS 0x%08h during the clearing sweep, bit 1 clear", status));
        end
        2: begin
          // Mid-cycle
          core_reset_at(period_ns * 0.45);
          core_release_at(4, period_ns * 0.55);
        end
        default: begin
          // While a result is held by the receiver
          int tries = 0;
          ready_percent = 0;
          do begin
            core_step(1);
            tries++;
          end while (res_valid !== 1'b1 && tries < 500);
          checks++;
          if (tries >= 500)
            report_error("no result offered before the reset");
          core_reset_at(period_ns * 0.8);
          ready_percent = 70;
          core_release_at(6, period_ns * 0.1);
        end
      endcase
      after_core_reset();
      tables_reload();
    end

    // A command pending across rst_n waits for the sweep
    pending_route = '{vrf: 12'h0A3, len: 32, addr: random64() & prefix_mask(32), index: nexthop_pool[0]};
    pending_word = key_word(pending_route.vrf, pending_route.addr, 32);
    pending_entry = entry_bits(pending_word, 1'b1, 1'b1, pending_route.index, 32);
    slot_for(pending_word, pending_bank, pending_row, pending_way);
    for (int i = 0; i < 200; i++)
      key_push_for_routes(15, vrfs);
    stage(pending_entry);
    reg_step();
    fork
      begin
        command(OP_ENTRY_WRITE, pending_bank, pending_row, pending_way);
        ack_time = last_ack_time;
      end
      begin
        // The register side takes the request at the next edge
        @(posedge reg_clk);
        #(0.1);
        clear_of_core_edge();
        core_reset_assert();
        core_release_at(10, period_ns * 0.6);
        release_time = $realtime;
        ready_watch_start = release_time;
      end
    join
    checks++;
    if (ack_time < release_time + SWEEP_CYCLES * period_ns)
      report_error($sformatf("command pending across rst_n acknowledged %0.1f ns after the release, before the sweep could end",
                             ack_time - release_time));
    after_core_reset();
    entry_read(pending_bank, pending_row, pending_way, seen);
    expect_equal(seen, pending_entry, "entry written by the command pending across rst_n");
    tables_reload();
    reference_add(pending_route);
    for (int i = 0; i < 40; i++)
      key_push(pending_route.vrf, pending_route.addr | (random64() & ~prefix_mask(32)));
    for (int i = 0; i < 200; i++)
      key_push_for_routes(15, vrfs);
    drain(3000);
    pending_cut_at_sweep_end(ready_rise_delay);

    // The sweep after rst_n zeroes every macro
    spread_fill(12'h0A4);
    core_reset_at(period_ns * 0.3);
    core_release_at(4, period_ns * 0.3);
    after_core_reset();
    spread_expect_empty("rst_n");
  endtask

  // Asserts reg_rst_n after offset ns for the given number of reg_clk
  // edges, and drops the request with it
  task automatic reg_reset_pulse(real offset, int cycles);
    #(offset);
    clear_of_core_edge();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_cut = 1'b1;
    repeat (cycles) @(posedge reg_clk);
    #(reg_period_ns * 0.6);
    reg_rst_n = 1'b1;
    reg_cut = 1'b0;
  endtask

  // Register-port inputs take new values at every drive point while no
  // request is raised, to show that nothing is written from them
  function automatic void bus_noise_step();
    reg_addr = 10'((int'(reg_addr) + 1 + policy_below(11)) % 12);
    reg_wdata = 32'(random64());
    reg_write = policy_percent(75);
  endfunction

  // A /32 under vrf, given a next-hop index, whose candidate bucket has a
  // free way in a row within [row_low, row_high]
  task automatic route_in_rows(logic [11:0] vrf, logic [11:0] index, int row_low, int row_high,
                               output route_t route, output int global_bank, output int row, output int way);
    for (int attempt = 0; attempt < 20000; attempt++) begin
      int bank [2];
      int rows [2];
      logic [76:0] word;
      route = '{vrf: vrf, len: 32, addr: random64() & prefix_mask(32), index: index};
      word = key_word(vrf, route.addr, 32);
      candidate_buckets(word, bank[0], rows[0], bank[1], rows[1]);
      for (int candidate = 0; candidate < 2; candidate++) begin
        if (rows[candidate] >= row_low && rows[candidate] <= row_high && !slot_full[bank[candidate]][rows[candidate]][0]) begin
          global_bank = bank[candidate];
          row = rows[candidate];
          way = 0;
          return;
        end
      end
    end
    fail_now($sformatf("no /32 found with a free bucket in rows %0d to %0d", row_low, row_high));
  endtask

  // ENTRY_WRITE cut by reg_rst_n once its request has been seen at
  // request_edges reg_clk edges, with the register inputs changing in
  // every cycle of the reset. The command has reached the core, so it
  // completes: the entry and the staging registers hold the staged entry.
  task automatic write_cut_by_reset(int request_edges, logic [11:0] index_old, logic [11:0] index_new);
    route_t route;
    logic [76:0] word;
    logic [127:0] old_entry;
    logic [127:0] new_entry;
    logic [127:0] final_entry;
    logic [127:0] seen;
    int bank;
    int row;
    int way;
    route_in_rows(12'h009, index_new, 0, ROWS - 1, route, bank, row, way);
    word = key_word(route.vrf, route.addr, 32);
    old_entry = entry_bits(word, 1'b1, 1'b1, index_old, 32);
    new_entry = entry_bits(word, 1'b1, 1'b1, index_new, 32);
    entry_write(bank, row, way, old_entry);
    stage(new_entry);

    reg_step();
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_CMD;
    reg_wdata = command_word(OP_ENTRY_WRITE, bank, row, way);
    repeat (request_edges) @(posedge reg_clk);
    if (reg_ack === 1'b1)
      $display("INFO ENTRY_WRITE acknowledged before the reset, %0d edges after its request", request_edges);
    #(0.3);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    bus_noise_step();
    for (int cycle = 1; cycle <= RESET_MIN_EDGES + 3; cycle++) begin
      reg_step();
      if (cycle == RESET_MIN_EDGES + 1)
        reg_rst_n = 1'b1;
      bus_noise_step();
    end

    // Staging read back, then the entry and lookups of it
    for (int word_index = 0; word_index < 4; word_index++) begin
      logic [31:0] part;
      reg_access(1'b0, ADDR_STAGE0 + 10'(word_index), 32'd0, part, 1'b0);
      expect_equal(128'(part), 128'(new_entry[32 * word_index +: 32]),
                   $sformatf("STAGE%0d after reg_rst_n cut ENTRY_WRITE at edge %0d", word_index, request_edges));
    end
    entry_read(bank, row, way, seen);
    expect_equal(seen, new_entry, $sformatf("entry after reg_rst_n cut ENTRY_WRITE at edge %0d", request_edges));
    slot_word[bank][row][way] = word;
    slot_entry[bank][row][way] = new_entry;
    slot_full[bank][row][way] = 1'b1;
    reference_add(route);
    for (int i = 0; i < 10; i++)
      key_push(route.vrf, route_key(route));
    core_step(150);

    // The same entry written again and read back
    final_entry = entry_bits(word, 1'b1, 1'b1, index_old, 32);
    entry_write(bank, row, way, final_entry);
    entry_read(bank, row, way, seen);
    expect_equal(seen, final_entry, "entry rewritten after reg_rst_n cut its first write");
    slot_entry[bank][row][way] = final_entry;
    reference_index[reference_count - 1] = index_old;
    for (int i = 0; i < 10; i++)
      key_push(route.vrf, route_key(route));
    core_step(150);
  endtask

  // CLEAR cut by reg_rst_n, then an ENTRY_WRITE held from the first cycle
  // after the reset. The write must wait for the clear, or the sweep erases
  // it: its row is near one end of the macros, and a second call uses the
  // other end, whichever way the sweep runs.
  task automatic clear_cut_by_reset(int row_low, int row_high, logic [11:0] index);
    route_t route;
    logic [76:0] word;
    logic [127:0] entry;
    logic [127:0] seen;
    int bank;
    int row;
    int way;
    real clear_time;
    route_in_rows(12'h009, index, row_low, row_high, route, bank, row, way);
    word = key_word(route.vrf, route.addr, 32);
    entry = entry_bits(word, 1'b1, 1'b1, index, 32);
    stage(entry);
    reg_step();
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_CMD;
    reg_wdata = command_word(OP_CLEAR, 0, 0, 0);
    clear_time = $realtime;
    repeat (4) @(posedge reg_clk);
    reg_reset_pulse(reg_period_ns * 0.7, RESET_MIN_EDGES + 1);
    reg_write_word(ADDR_CMD, command_word(OP_ENTRY_WRITE, bank, row, way), 1'b0);
    checks++;
    if (last_ack_time < clear_time + SWEEP_CYCLES * period_ns)
      report_error($sformatf("write to row %0d after reg_rst_n acknowledged %0.1f ns after the clear began, before the clear could end",
                             row, last_ack_time - clear_time));
    model_clear();
    entry_read(bank, row, way, seen);
    expect_equal(seen, entry, $sformatf("entry in row %0d written after the clear cut by reg_rst_n", row));
    for (int other_bank = 0; other_bank < BANKS; other_bank++) begin
      for (int other_row = 0; other_row < ROWS; other_row++) begin
        if (slot_full[other_bank][other_row][0] && !(other_bank == bank && other_row == row)) begin
          entry_read(other_bank, other_row, 0, seen);
          expect_equal(seen, 128'd0, "entry after the clear");
          other_bank = BANKS;
          break;
        end
      end
    end
    reference_add(route);
    for (int i = 0; i < 20; i++)
      key_push(route.vrf, route_key(route));
    for (int i = 0; i < 40; i++)
      key_push_for_routes(10, '{12'h007});
    drain(2000);
  endtask

  // Register-port reset run, with lookups going on
  task automatic test_reset_reg();
    logic [11:0] vrfs[$] = '{12'h007};
    logic [31:0] held_stage [4];
    small_table(vrfs, 24, 2);
    tables_reload();
    traffic_vrfs = vrfs;
    traffic_on = 1'b1;
    ready_percent = 90;
    key_idle_percent = 30;

    // Idle port, then a staging write in the first cycle after the reset
    for (int word = 0; word < 4; word++)
      reg_write_word(ADDR_STAGE0 + 10'(word), 32'(random64()));
    for (int word = 0; word < 4; word++)
      held_stage[word] = staged[word];
    reg_step();
    reg_reset_pulse(reg_period_ns * 0.45, RESET_MIN_EDGES);
    reg_write_word(ADDR_STAGE0 + 10'd1, 32'hC0DE_0001, 1'b0);
    held_stage[1] = 32'hC0DE_0001;
    for (int word = 0; word < 4; word++)
      reg_read_expect(ADDR_STAGE0 + 10'(word), held_stage[word], $sformatf("STAGE%0d after reg_rst_n", word));

    // Entry writes cut by the reset, one and two edges into the command
    write_cut_by_reset(1, nexthop_pool[2], nexthop_pool[1]);
    write_cut_by_reset(2, nexthop_pool[5], nexthop_pool[6]);

    // Clears cut by the reset, each followed by a write
    traffic_on = 1'b0;
    drain(2000);
    clear_cut_by_reset(ROWS - 16, ROWS - 1, nexthop_pool[1]);
    clear_cut_by_reset(0, 15, nexthop_pool[3]);
  endtask

  // Back-pressure run
  task automatic test_backpressure();
    logic [11:0] vrfs[$] = '{12'h005, 12'h006};
    small_table(vrfs, 100, 4);
    tables_reload();
    ready_percent = 50;
    ready_stall_percent = 1;
    for (int i = 0; i < 1500; i++)
      key_push_for_routes(20, vrfs);
    drain(40000);
    $display("INFO %0d of %0d lookups hit", results_hit, results_done);
  endtask

  // Scores a probe at this length: 2 when its candidates lie in the target
  // and partner banks, 1 when one of them lies in the target bank
  function automatic int path_score(logic [11:0] vrf, logic [63:0] addr, int len, int target, int partner);
    int bank_a;
    int row_a;
    int bank_b;
    int row_b;
    candidate_buckets(key_word(vrf, addr, len), bank_a, row_a, bank_b, row_b);
    if ((bank_a == target && bank_b == partner) || (bank_a == partner && bank_b == target))
      return 2;
    return (bank_a == target || bank_b == target) ? 1 : 0;
  endfunction

  // VRF from vrf upwards and upper 32 address bits whose miss path (lengths
  // 32, 16, 8, 4, 2 and 1) reads the target bank at every probe, and the
  // partner bank as well wherever the hash allows
  task automatic miss_path_find(int target, int partner, inout int vrf, output logic [63:0] prefix,
                                output int paired);
    int levels[6] = '{1, 2, 4, 8, 16, 32};
    while (vrf < 'hB00) begin
      logic [63:0] addr = '0;
      int level = 0;
      paired = 0;
      while (level < 6) begin
        int low_bit = 64 - levels[level];
        int high_bit = (level == 0) ? 63 : 63 - levels[level - 1];
        int tries = (high_bit - low_bit < 4) ? 16 << (high_bit - low_bit) : 256;
        logic [63:0] best = '0;
        int best_score = 0;
        for (int attempt = 0; attempt < tries && best_score < 2; attempt++) begin
          logic [63:0] candidate = addr;
          int score;
          for (int bit_index = low_bit; bit_index <= high_bit; bit_index++)
            candidate[bit_index] = 1'(random_below(2));
          score = path_score(12'(vrf), candidate, levels[level], target, partner);
          if (score > best_score) begin
            best = candidate;
            best_score = score;
          end
        end
        if (best_score == 0)
          break;
        addr = best;
        if (best_score == 2)
          paired++;
        level++;
      end
      if (level == 6) begin
        prefix = addr;
        return;
      end
      vrf++;
    end
    fail_now($sformatf("no VRF found whose miss path stays in bank %0d", target));
  endtask

  // A /32 prefix under vrf that reads the target bank, and the partner if it can
  task automatic bank_prefix_find(logic [11:0] vrf, int target, int partner, output logic [63:0] prefix);
    int best_score = 0;
    for (int attempt = 0; attempt < 4000 && best_score < 2; attempt++) begin
      logic [63:0] candidate = random64() & prefix_mask(32);
      int score = path_score(vrf, candidate, 32, target, partner);
      if (score > best_score) begin
        prefix = candidate;
        best_score = score;
      end
    end
    if (best_score == 0)
      fail_now($sformatf("no /32 prefix found in bank %0d", target));
  endtask

  // Bank conflict run: each bank in turn takes the probes of all four lanes
  // long enough to fill its queue, whatever its depth
  task automatic test_bank_conflict();
    int keys_per_bank = 300;
    int vrf = 16;
    int miss_vrf [BANKS];
    logic [63:0] miss_prefix [BANKS];
    logic [63:0] hit_prefix [BANKS];
    logic [63:0] marker_prefix [BANKS];
    logic [63:0] deep_addr [BANKS];
    nexthop_rows_make(4);
    routes_clear();
    for (int target = 0; target < BANKS; target++) begin
      int partner = target ^ 4;
      int paired;
      logic [11:0] hit_vrf = 12'hB00 + 12'(target);
      logic [11:0] marker_vrf = 12'hC00 + 12'(target);
      miss_path_find(target, partner, vrf, miss_prefix[target], paired);
      miss_vrf[target] = vrf;
      vrf++;
      bank_prefix_find(hit_vrf, target, partner, hit_prefix[target]);
      bank_prefix_find(marker_vrf, target, partner, marker_prefix[target]);
      deep_addr[target] = marker_prefix[target] | (random64() & prefix_mask(48) & ~prefix_mask(32));
      $display("INFO bank %0d: miss path under vrf 0x%03h prefix 0x%08h, %0d of its 6 probes also in bank %0d",
               target, miss_vrf[target], miss_prefix[target][63:32], paired, partner);

      // A /1 route ends the miss path in even banks, and odd banks' miss
      // keys match nothing. The /48 alone leaves a marker with no best match.
      if (target % 2 == 0)
        void'(route_add('{vrf: 12'(miss_vrf[target]), len: 1, addr: miss_prefix[target], index: random_nexthop_index()}));
      void'(route_add('{vrf: hit_vrf, len: 32, addr: hit_prefix[target], index: random_nexthop_index()}));
      void'(route_add('{vrf: hit_vrf, len: 40, addr: hit_prefix[target] | (64'h5A << 24), index: random_nexthop_index()}));
      void'(route_add('{vrf: marker_vrf, len: 48, addr: deep_addr[target], index: random_nexthop_index()}));
    end
    tables_build();
    tables_reload();

    ready_percent = 100;
    for (int target = 0; target < BANKS; target++) begin
      longint start_cycle = core_cycle;
      int hits_before = results_hit;
      int done_before = results_done;
      logic [11:0] hit_vrf = 12'hB00 + 12'(target);
      logic [11:0] marker_vrf = 12'hC00 + 12'(target);
      for (int i = 0; i < keys_per_bank; i++) begin
        int pick = random_below(20);
        logic [63:0] low = random64() & ~prefix_mask(32);
        if (pick < 12)
          key_push(12'(miss_vrf[target]), miss_prefix[target] | low);
        else if (pick < 15)
          key_push(hit_vrf, hit_prefix[target] | low);
        else if (pick < 17)
          key_push(hit_vrf, hit_prefix[target] | (64'h5A << 24) | (low & ~prefix_mask(40)));
        else if (pick < 19)
          key_push(marker_vrf, marker_prefix[target] | low);
        else
          key_push(marker_vrf, deep_addr[target] | (low & ~prefix_mask(48)));
      end
      drain(20 * keys_per_bank);
      $display("INFO bank %0d: %0d of %0d lookups hit, %0d cycles", target, results_hit - hits_before,
               results_done - done_before, core_cycle - start_cycle);
    end
    deep_queue_hits();
  endtask


  // A /62 under vrf whose five probes, all hits on it or its markers, each
  // read the target bank. The path stops at /62 because the probes at /63
  // and /64 seldom share the bank of the probe before them.
  task automatic hit_path_find(int target, logic [11:0] vrf, output logic [63:0] addr);
    int levels[5] = '{32, 48, 56, 60, 62};
    for (int restart = 0; restart < 4000; restart++) begin
      logic [63:0] path = '0;
      int level = 0;
      while (level < 5) begin
        int low_bit = 64 - levels[level];
        int high_bit = (level == 0) ? 63 : 63 - levels[level - 1];
        int width = high_bit - low_bit + 1;
        int tries = (width < 6) ? 4 << width : 256;
        bit found = 1'b0;
        for (int attempt = 0; attempt < tries && !found; attempt++) begin
          logic [63:0] candidate = path;
          for (int bit_index = low_bit; bit_index <= high_bit; bit_index++)
            candidate[bit_index] = 1'(random_below(2));
          if (path_score(vrf, candidate, levels[level], target, target) > 0) begin
            path = candidate;
            found = 1'b1;
          end
        end
        if (!found)
          break;
        level++;
      end
      if (level == 5) begin
        addr = path;
        return;
      end
    end
    fail_now($sformatf("no /62 found whose path stays in bank %0d", target));
  endtask

  // Deep queues of distinct hit probes: every probe of these keys reads one
  // bank and hits, so a queue slot that changes a key word turns a hit
  // into a miss or another route's result
  task automatic deep_queue_hits();
    int chains = 4;
    int keys_per_bank = 120;
    logic [63:0] chain_addr [BANKS][4];
    table_clear();
    routes_clear();
    for (int target = 0; target < BANKS; target++) begin
      logic [11:0] vrf = 12'hD00 + 12'(target);
      for (int chain = 0; chain < chains; chain++) begin
        hit_path_find(target, vrf, chain_addr[target][chain]);
        void'(route_add('{vrf: vrf, len: 62, addr: chain_addr[target][chain], index: random_nexthop_index()}));
      end
    end
    tables_build();
    tables_reload();

    for (int target = 0; target < BANKS; target++) begin
      longint start_cycle = core_cycle;
      int hits_before = results_hit;
      logic [11:0] vrf = 12'hD00 + 12'(target);
      for (int i = 0; i < keys_per_bank; i++) begin
        logic [63:0] addr = chain_addr[target][random_below(chains)] | 64'(random_below(4));
        if (random_percent(20))
          addr ^= 64'(4) << random_below(2);
        key_push(vrf, addr);
      end
      drain(20 * keys_per_bank);
      $display("INFO deep queue bank %0d: %0d of %0d lookups hit, %0d cycles", target, results_hit - hits_before,
               keys_per_bank, core_cycle - start_cycle);
    end
  endtask

  route_t lone_routes [$];

  function automatic logic [63:0] route_key(route_t route);
    return route.addr | (random64() & ~prefix_mask(route.len));
  endfunction

  // Key that follows a route's markers and leaves its path below the deepest
  function automatic logic [63:0] marker_miss_key(route_t route);
    length_list_t lengths = marker_lengths(route.len);
    int deepest = lengths[lengths.size() - 1];
    return (route.addr & prefix_mask(deepest)) | (random64() & ~prefix_mask(deepest));
  endfunction

  // Next-hop run, rows written whole and read back
  task automatic test_nexthop();
    logic [11:0] vrfs[$] = '{12'h0C4};
    logic [127:0] seen;
    nexthop_rows_make(8);
    nexthop_read(nexthop_row_macro[0], nexthop_row_index[0], seen);
    expect_equal(seen, 128'd0, "next-hop row after the reset");
    nexthop_rows_load();
    foreach (nexthop_rows[i]) begin
      nexthop_read(nexthop_row_macro[i], nexthop_row_index[i], seen);
      for (int word = 0; word < 4; word++)
        expect_equal(128'(seen[32 * word +: 32]), 128'(nexthop_rows[i][32 * word +: 32]),
                     $sformatf("next-hop macro %0d row %0d word %0d", nexthop_row_macro[i], nexthop_row_index[i], word));
    end

    // Routes that use every word of every row
    routes_clear();
    for (int i = 0; i < nexthop_pool.size(); i++)
      void'(route_add('{vrf: vrfs[0], len: 8 + random_below(48), addr: random64(), index: nexthop_pool[i]}));
    tables_build();
    tables_load();
    for (int i = 0; i < 200; i++)
      key_push_for_routes(5, vrfs);
    drain(3000);

    // Rewrite rows, then the same routes return the new entries
    for (int i = 0; i < 3; i++) begin
      nexthop_rows[i] = {random64(), random64()};
      nexthop_write(nexthop_row_macro[i], nexthop_row_index[i], nexthop_rows[i]);
      nexthop_read(nexthop_row_macro[i], nexthop_row_index[i], seen);
      expect_equal(seen, nexthop_rows[i], "next-hop row rewritten");
    end
    for (int i = 0; i < 200; i++)
      key_push_for_routes(5, vrfs);
    drain(3000);

    // Row 0 of every macro holds nonzero entries, so a miss that reads a
    // stale or zero index shows
    table_clear();
    nexthop_rows_load();
    for (int macro = 0; macro < 4; macro++) begin
      nexthop_write(macro, 0, {random64(), random64()} | {4{32'd1}});
      nexthop_pool.push_back(12'(macro * 1024));
    end

    // Lone routes, whose markers carry no best match, and a few short ones
    routes_clear();
    lone_routes.delete();
    for (int i = 0; i < 12; i++) begin
      int lengths[6] = '{20, 40, 48, 56, 60, 64};
      route_t route = '{vrf: 12'h0C5, len: lengths[i % 6], addr: random64(), index: random_nexthop_index()};
      if (route_add(route) >= 0)
        lone_routes.push_back(route);
    end
    for (int i = 0; i < 6; i++)
      void'(route_add('{vrf: 12'h0C6, len: 4 + random_below(20), addr: random64(), index: random_nexthop_index()}));
    tables_build();
    tables_load();

    // Hit then miss on one tag, one at a time
    for (int i = 0; i < 24; i++) begin
      key_push_tag(8'hA7, table_routes[i % table_routes.size()].vrf, route_key(table_routes[i % table_routes.size()]));
      drain(400);
      if (i % 2 == 0)
        key_push_tag(8'hA7, 12'h0C5, marker_miss_key(lone_routes[i % lone_routes.size()]));
      else
        key_push_tag(8'hA7, 12'h0C7, random64());
      drain(400);
    end

    // Bursts of hits, each followed by a burst of misses
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 64; i++) begin
        route_t route = table_routes[random_below(table_routes.size())];
        key_push(route.vrf, route_key(route));
      end
      for (int i = 0; i < 64; i++) begin
        if (i % 2 == 0)
          key_push(12'h0C5, marker_miss_key(lone_routes[random_below(lone_routes.size())]));
        else
          key_push(12'h0C7, random64());
      end
      drain(3000);
    end
  endtask

  // Parity run, entries with a parity error
  task automatic test_parity();
    logic [11:0] vrf = 12'h033;
    route_t good_route;
    logic [63:0] bad_addr [2];
    logic [76:0] good_word;
    logic [76:0] bad_word [2];
    logic [127:0] entry;
    int counts [4];
    bit bad_bucket [int];
    logic [63:0] keys[$];
    int bank_a;
    int row_a;
    int bank_b;
    int row_b;
    nexthop_rows_make(1);
    command(OP_COUNTER_READ);
    for (int tile = 0; tile < 4; tile++)
      reg_read_expect(ADDR_READ0 + 10'(tile), 32'd0, $sformatf("parity counter of tile %0d after the reset", tile));
    nexthop_rows_load();

    // A good /32, a corrupt copy beside it, and two corrupt entries alone
    good_route = '{vrf: vrf, len: 32, addr: random64() & prefix_mask(32), index: nexthop_pool[3]};
    good_word = key_word(vrf, good_route.addr, 32);
    candidate_buckets(good_word, bank_a, row_a, bank_b, row_b);
    entry = entry_bits(good_word, 1'b1, 1'b1, good_route.index, 32);
    entry_write(bank_a, row_a, 0, entry);
    entry[91:80] = nexthop_pool[0];
    entry[99] = 1'b0;
    entry[99] = ~^entry;
    entry_write(bank_a, row_a, 1, entry);
    bad_bucket[bank_a * 256 + row_a] = 1'b1;
    $display("INFO good /32 and a corrupt copy in bank %0d row %0d", bank_a, row_a);
    for (int i = 0; i < 2; i++) begin
      bad_addr[i] = random64() & prefix_mask(32);
      bad_word[i] = key_word(vrf, bad_addr[i], 32);
      candidate_buckets(bad_word[i], bank_a, row_a, bank_b, row_b);
      entry = entry_bits(bad_word[i], 1'b1, 1'b1, nexthop_pool[1], 32);
      if (i == 0)
        entry[99] = ~entry[99];
      else
        entry[120] = 1'b1;
      entry_write(bank_b, row_b, 1, entry);
      bad_bucket[bank_b * 256 + row_b] = 1'b1;
      $display("INFO corrupt /32 %0d alone in bank %0d row %0d", i, bank_b, row_b);
    end
    reference_add(good_route);

    // One kind of key a round, then a mix
    for (int round = 0; round < 5; round++) begin
      for (int tile = 0; tile < 4; tile++)
        counts[tile] = 0;
      keys.delete();
      for (int i = 0; i < (round < 4 ? 3 : 30); i++) begin
        int pick = (round < 4) ? round : random_below(4);
        logic [63:0] low = random64() & ~prefix_mask(32);
        keys.push_back(pick == 0 ? good_route.addr | low : pick == 1 ? bad_addr[0] | low
                       : pick == 2 ? bad_addr[1] | low : random64());
      end

      // Responses from a bucket with a bad entry, along each key's path
      foreach (keys[i]) begin
        int path[6] = '{32, 16, 8, 4, 2, 1};
        if ((keys[i] & prefix_mask(32)) == good_route.addr)
          path = '{32, 48, 40, 36, 34, 33};
        key_push(vrf, keys[i]);
        foreach (path[step]) begin
          candidate_buckets(key_word(vrf, keys[i], path[step]), bank_a, row_a, bank_b, row_b);
          if (bad_bucket.exists(bank_a * 256 + row_a))
            counts[bank_a / 4]++;
          if (bad_bucket.exists(bank_b * 256 + row_b))
            counts[bank_b / 4]++;
        end
      end
      drain(3000);
      $display("INFO parity round %0d, %0d keys: responses with an error expected per tile %0d %0d %0d %0d",
               round, keys.size(), counts[0], counts[1], counts[2], counts[3]);
      command(OP_COUNTER_READ);
      for (int tile = 0; tile < 4; tile++)
        reg_read_expect(ADDR_READ0 + 10'(tile), 32'(counts[tile]), $sformatf("parity counter of tile %0d", tile));
      command(OP_COUNTER_CLEAR);
      command(OP_COUNTER_READ);
      for (int tile = 0; tile < 4; tile++)
        reg_read_expect(ADDR_READ0 + 10'(tile), 32'd0, $sformatf("parity counter of tile %0d after COUNTER_CLEAR", tile));
    end

    // A core reset zeroes the counters
    for (int i = 0; i < 10; i++)
      key_push(vrf, bad_addr[0] | (random64() & ~prefix_mask(32)));
    drain(1000);
    core_reset_at(period_ns * 0.3);
    core_release_at(4, period_ns * 0.3);
    after_core_reset();
    command(OP_COUNTER_READ);
    for (int tile = 0; tile < 4; tile++)
      reg_read_expect(ADDR_READ0 + 10'(tile), 32'd0, $sformatf("parity counter of tile %0d after rst_n", tile));
    parity_every_bank();
  endtask

  // Corrupt entries in both ways of every bank of every tile, each beside a
  // good entry where one shares its bucket, so that a broken check in any
  // bank shows as a hit or as a count
  task automatic parity_every_bank();
    logic [11:0] vrf = 12'h035;
    bit bad_bucket [int];
    logic [63:0] keys [$];
    int counts [4];
    int bank_a;
    int row_a;
    int bank_b;
    int row_b;
    int good_count = 0;
    nexthop_rows_load();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        logic [63:0] addr;
        logic [76:0] word;
        logic [127:0] entry;
        logic [127:0] seen;
        int row;
        int kind = (2 * bank + way) % 4;
        int flip;
        do begin
          addr = random64() & prefix_mask(32);
          word = key_word(vrf, addr, 32);
          candidate_buckets(word, bank_a, row_a, bank_b, row_b);
          row = (bank_a == bank) ? row_a : row_b;
        end while ((bank_a != bank && bank_b != bank) || bad_bucket.exists(bank * 256 + row));
        entry = entry_bits(word, 1'b1, 1'b1, nexthop_pool[(bank + way) % 4], 32);
        if (kind == 0)
          flip = 99;
        else if (kind == 1)
          flip = 100 + random_below(28);
        else if (kind == 2)
          flip = 80 + random_below(19);
        else
          flip = 1;
        entry[flip] = ~entry[flip];
        entry_write(bank, row, way, entry);
        entry_read(bank, row, way, seen);
        expect_equal(seen, entry, $sformatf("ENTRY_READ of the corrupt entry in bank %0d row %0d way %0d", bank, row, way));
        bad_bucket[bank * 256 + row] = 1'b1;
        keys.push_back(addr | (random64() & ~prefix_mask(32)));
        keys.push_back(addr | (random64() & ~prefix_mask(32)));

        // A good /32 in the other way of the same bucket
        for (int attempt = 0; attempt < 30000; attempt++) begin
          logic [63:0] good_addr = random64() & prefix_mask(32);
          logic [76:0] good_word = key_word(vrf, good_addr, 32);
          candidate_buckets(good_word, bank_a, row_a, bank_b, row_b);
          if ((bank_a == bank && row_a == row) || (bank_b == bank && row_b == row)) begin
            route_t route = '{vrf: vrf, len: 32, addr: good_addr, index: nexthop_pool[(bank + way + 1) % 4]};
            entry_write(bank, row, 1 - way, entry_bits(good_word, 1'b1, 1'b1, route.index, 32));
            reference_add(route);
            keys.push_back(good_addr | (random64() & ~prefix_mask(32)));
            keys.push_back(good_addr | (random64() & ~prefix_mask(32)));
            good_count++;
            break;
          end
        end
      end
    end
    for (int i = 0; i < 16; i++)
      keys.push_back(random64());
    $display("INFO parity: corrupt entries in both ways of all %0d banks, %0d good entries beside them", BANKS, good_count);

    // Two rounds, the counters cleared between them
    for (int round = 0; round < 2; round++) begin
      int hits_before = results_hit;
      int hits_expected = 0;
      for (int tile = 0; tile < 4; tile++)
        counts[tile] = 0;
      foreach (keys[i]) begin
        int path[6] = '{32, 16, 8, 4, 2, 1};
        match_t best = reference_match(vrf, keys[i]);
        if (best.hit) begin
          path = '{32, 48, 40, 36, 34, 33};
          hits_expected++;
        end
        key_push(vrf, keys[i]);
        foreach (path[step]) begin
          candidate_buckets(key_word(vrf, keys[i], path[step]), bank_a, row_a, bank_b, row_b);
          if (bad_bucket.exists(bank_a * 256 + row_a))
            counts[bank_a / 4]++;
          if (bad_bucket.exists(bank_b * 256 + row_b))
            counts[bank_b / 4]++;
        end
      end
      drain(4000);
      checks++;
      if (results_hit - hits_before != hits_expected)
        report_error($sformatf("parity every bank: %0d hits, expected %0d", results_hit - hits_before, hits_expected));
      $display("INFO parity every bank, round %0d, %0d keys: responses with an error expected per tile %0d %0d %0d %0d",
               round, keys.size(), counts[0], counts[1], counts[2], counts[3]);
      command(OP_COUNTER_READ);
      for (int tile = 0; tile < 4; tile++)
        reg_read_expect(ADDR_READ0 + 10'(tile), 32'(counts[tile]), $sformatf("parity counter of tile %0d, every bank", tile));
      command(OP_COUNTER_CLEAR);
      command(OP_COUNTER_READ);
      for (int tile = 0; tile < 4; tile++)
        reg_read_expect(ADDR_READ0 + 10'(tile), 32'd0, $sformatf("parity counter of tile %0d after COUNTER_CLEAR, every bank", tile));
    end
  endtask

  // Edge run, extreme lengths, VRFs and addresses
  task automatic test_edges();
    logic [11:0] vrfs[$] = '{12'h000, 12'hFFF};
    logic [63:0] addrs[4] = '{64'd0, ~64'd0, 64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF};
    nexthop_rows_make(4);
    routes_clear();
    foreach (vrfs[v]) begin
      void'(route_add('{vrf: vrfs[v], len: 1, addr: 64'd0, index: random_nexthop_index()}));
      void'(route_add('{vrf: vrfs[v], len: 64, addr: 64'd0, index: random_nexthop_index()}));
      void'(route_add('{vrf: vrfs[v], len: 64, addr: ~64'd0, index: random_nexthop_index()}));
      void'(route_add('{vrf: vrfs[v], len: 63, addr: ~64'd0, index: random_nexthop_index()}));
      void'(route_add('{vrf: vrfs[v], len: 2, addr: ~64'd0, index: random_nexthop_index()}));
      void'(route_add('{vrf: vrfs[v], len: 33, addr: 64'd0, index: random_nexthop_index()}));
    end
    void'(route_add('{vrf: 12'hFFF, len: 1, addr: ~64'd0, index: random_nexthop_index()}));
    void'(route_add('{vrf: 12'h000, len: 64, addr: 64'h8000_0000_0000_0000, index: random_nexthop_index()}));
    tables_build();
    tables_reload();
    foreach (vrfs[v]) begin
      foreach (addrs[a]) begin
        lookup_one(vrfs[v], addrs[a]);
        lookup_one(vrfs[v], addrs[a] ^ 64'd1);
        lookup_one(vrfs[v], addrs[a] ^ 64'h4000_0000_0000_0000);
      end
    end
    lookup_one(12'h001, 64'd0);
    lookup_one(12'hFFE, ~64'd0);
    for (int i = 0; i < 100; i++)
      key_push_for_routes(30, vrfs);
    drain(2000);
  endtask

  task automatic status_idle_expect(string what);
    logic [31:0] status;
    reg_read_word(ADDR_STATUS, status);
    expect_equal(128'(status[1:0]), 128'd0, what);
  endtask

  // Entries in both ways of every bank of every tile, in rows with row bit 4
  // clear and set, read back with every bit both 0 and 1; then a CLEAR
  // empties them all and every tile takes an entry command after it
  task automatic entry_read_every_bank();
    logic [127:0] pattern [BANKS][WAYS][2];
    int pattern_row [BANKS][WAYS][2];
    logic [127:0] seen;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        logic [127:0] data = {random64(), random64()};
        int row = random_below(256);
        for (int copy = 0; copy < 2; copy++) begin
          pattern[bank][way][copy] = copy == 0 ? data : ~data;
          pattern_row[bank][way][copy] = copy == 0 ? (row & 8'hEF) : (row | 8'h10);
          entry_write(bank, pattern_row[bank][way][copy], way, pattern[bank][way][copy]);
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int copy = 0; copy < 2; copy++) begin
          entry_read(bank, pattern_row[bank][way][copy], way, seen);
          expect_equal(seen, pattern[bank][way][copy], $sformatf("ENTRY_READ pattern bank %0d row %0d way %0d",
                                                                  bank, pattern_row[bank][way][copy], way));
        end
      end
    end

    // Unused codes aimed at pattern entries leave entries, staging and read data
    for (int code = 9; code <= 16; code++) begin
      int bank = random_below(BANKS);
      int way = random_below(WAYS);
      int copy = random_below(2);
      logic [127:0] previous;
      read_back(previous);
      command(4'(code), bank, pattern_row[bank][way][copy], way);
      read_back(seen);
      expect_equal(seen, previous, $sformatf("read data after command code %0d", code % 16));
      for (int word = 0; word < 4; word++)
        reg_read_expect(ADDR_STAGE0 + 10'(word), staged[word], $sformatf("STAGE%0d after command code %0d", word, code % 16));
      entry_read(bank, pattern_row[bank][way][copy], way, seen);
      expect_equal(seen, pattern[bank][way][copy], $sformatf("pattern bank %0d way %0d after command code %0d",
                                                              bank, way, code % 16));
    end

    table_clear();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int copy = 0; copy < 2; copy++) begin
          entry_read(bank, pattern_row[bank][way][copy], way, seen);
          expect_equal(seen, 128'd0, $sformatf("pattern bank %0d row %0d way %0d after CLEAR",
                                               bank, pattern_row[bank][way][copy], way));
        end
      end
    end
    for (int tile = 0; tile < 4; tile++) begin
      int bank = 4 * tile + random_below(4);
      int row = random_below(256);
      logic [127:0] data = {random64(), random64()};
      entry_write(bank, row, tile % 2, data);
      entry_read(bank, row, tile % 2, seen);
      expect_equal(seen, data, $sformatf("entry written in tile %0d after CLEAR", tile));
    end
    status_idle_expect("STATUS while idle after the pattern CLEAR");
  endtask

  // Register run, the map, entry reads, unknown addresses and commands, and clear
  task automatic test_registers();
    logic [11:0] vrfs[$] = '{12'h0E0, 12'h0E1};
    logic [31:0] pattern [4];
    logic [127:0] seen;
    logic [127:0] previous;
    logic [9:0] unknown[7] = '{10'h006, 10'h007, 10'h00C, 10'h00F, 10'h010, 10'h155, 10'h3FF};
    int hits_before;

    // Staging read-back
    for (int word = 0; word < 4; word++) begin
      pattern[word] = 32'(random64());
      reg_write_word(ADDR_STAGE0 + 10'(word), pattern[word]);
    end
    for (int word = 0; word < 4; word++)
      reg_read_expect(ADDR_STAGE0 + 10'(word), pattern[word], $sformatf("STAGE%0d read-back", word));
    status_idle_expect("STATUS while idle");
    reg_read_expect(ADDR_CMD, 32'd0, "CMD read");

    // Unknown addresses read as zero and ignore writes
    foreach (unknown[i]) begin
      reg_write_word(unknown[i], 32'(random64()));
      reg_read_expect(unknown[i], 32'd0, $sformatf("unknown address 0x%03h", unknown[i]));
    end
    for (int word = 0; word < 4; word++)
      reg_read_expect(ADDR_STAGE0 + 10'(word), pattern[word], $sformatf("STAGE%0d after unknown writes", word));

    // Entries written and read back
    small_table(vrfs, 40, 2);
    tables_reload();
    for (int bank = 0; bank < BANKS; bank++) begin
      bit done = 1'b0;
      for (int row = 0; row < ROWS && !done; row++) begin
        for (int way = 0; way < WAYS && !done; way++) begin
          if (slot_full[bank][row][way]) begin
            entry_read(bank, row, way, seen);
            expect_equal(seen, slot_entry[bank][row][way], $sformatf("ENTRY_READ bank %0d row %0d way %0d", bank, row, way));
            done = 1'b1;
          end
        end
      end
    end
    for (int i = 0; i < 150; i++)
      key_push_for_routes(20, vrfs);
    drain(3000);

    // Commands outside the map complete with no effect
    read_back(previous);
    command(4'd0, 5, 17, 1);
    command(4'd9, 3, 200, 0);
    command(4'd15, 12, 255, 1);
    read_back(seen);
    expect_equal(seen, previous, "read data after unknown commands");
    for (int i = 0; i < 60; i++)
      key_push_for_routes(20, vrfs);
    drain(2000);

    // Clear empties entries and next-hop rows
    table_clear();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (slot_full[bank][row][0] && bank % 5 == 0) begin
          entry_read(bank, row, 0, seen);
          expect_equal(seen, 128'd0, $sformatf("entry bank %0d row %0d after CLEAR", bank, row));
        end
      end
    end
    nexthop_read(nexthop_row_macro[0], nexthop_row_index[0], seen);
    expect_equal(seen, 128'd0, "next-hop row after CLEAR");
    hits_before = results_hit;
    for (int i = 0; i < 100; i++)
      key_push_for_routes(0, vrfs);
    drain(2000);
    checks++;
    if (results_hit != hits_before)
      report_error($sformatf("%0d lookups hit after CLEAR", results_hit - hits_before));
    status_idle_expect("STATUS while idle after CLEAR");

    // CLEAR zeroes every macro
    spread_fill(12'h0E2);
    table_clear();
    spread_expect_empty("CLEAR");
    entry_read_every_bank();
  endtask

  // Register traffic beside the lookups: staging writes and reads, STATUS,
  // an unknown address and COUNTER_READ, which crosses to the core
  bit reg_traffic_on = 1'b0;
  bit reg_traffic_busy = 1'b0;
  int reg_cuts = 0;

  task automatic reg_traffic();
    forever begin
      wait (reg_traffic_on);
      reg_traffic_busy = 1'b1;
      while (reg_traffic_on) begin
        int pick = policy_below(10);
        int word = policy_below(4);
        logic [31:0] data;
        if (pick < 4 || (pick < 6 && !staged_known[word])) begin
          reg_write_word(ADDR_STAGE0 + 10'(word), 32'(random64()));
        end else if (pick < 6) begin
          reg_read_expect(ADDR_STAGE0 + 10'(word), staged[word], $sformatf("STAGE%0d beside the resets", word));
        end else if (pick < 7) begin
          reg_read_word(ADDR_STATUS, data);
        end else if (pick < 8) begin
          reg_read_expect(10'h00D, 32'd0, "unknown address beside the resets");
        end else begin
          command(OP_COUNTER_READ);
          if (!last_access_cut) begin
            for (int tile = 0; tile < 4; tile++)
              reg_read_expect(ADDR_READ0 + 10'(tile), 32'd0, $sformatf("parity counter of tile %0d beside the resets", tile));
          end
        end
        if (last_access_cut)
          reg_cuts++;
      end
      reg_traffic_busy = 1'b0;
    end
  endtask

  task automatic reg_traffic_stop();
    reg_traffic_on = 1'b0;
    wait (!reg_traffic_busy);
  endtask

  // Handshake outputs sampled just after each rising edge, at points
  // through the cycle and just before the next edge: they hold the value
  // that they took at the edge
  task automatic core_output_sampler();
    forever begin
      logic ready_after;
      logic valid_after;
      @(posedge clk);
      #(period_ns * 0.02);
      ready_after = key_ready;
      valid_after = res_valid;
      for (int point = 1; point <= 5; point++) begin
        #(period_ns * 0.19);
        checks++;
        if (judging && (key_ready !== ready_after || res_valid !== valid_after))
          report_error($sformatf("key_ready or res_valid changed within a clk cycle: %b %b after the edge, %b %b now",
                                 ready_after, valid_after, key_ready, res_valid));
      end
    end
  endtask

  task automatic reg_output_sampler();
    forever begin
      logic ack_after;
      @(posedge reg_clk);
      #(reg_period_ns * 0.005);
      ack_after = reg_ack;
      for (int point = 1; point <= 12; point++) begin
        #(reg_period_ns * 0.08);
        checks++;
        if (judging && reg_ack !== ack_after)
          report_error($sformatf("reg_ack changed within a reg_clk cycle: %b after the edge, %b now", ack_after, reg_ack));
      end
    end
  endtask

  // Reset phase run: each reset alone, at phases 0.1 ns apart across its
  // clock cycle, with keys offered in every cycle, res_ready toggling and
  // register accesses going on
  task automatic test_reset_phase();
    logic [11:0] vrfs[$] = '{12'h0B1, 12'h0B2};
    int core_phases = 10;
    int reg_phases = int'(reg_period_ns * 10.0);
    small_table(vrfs, 12, 1);
    tables_reload();
    fork
      core_output_sampler();
      reg_output_sampler();
      reg_traffic();
    join_none
    traffic_vrfs = vrfs;
    traffic_on = 1'b1;
    key_idle_percent = 0;
    ready_percent = 50;
    reg_traffic_on = 1'b1;

    // rst_n alone, then the tables loaded again
    for (int step = 0; step < core_phases; step++) begin
      real phase = period_ns * (0.05 + 0.1 * step);
      core_step(30 + random_below(40));
      @(posedge clk);
      #(phase);
      rst_n = 1'b0;
      model_clear();
      repeat (RESET_MIN_EDGES + step % 3) @(posedge clk);
      #(phase);
      rst_n = 1'b1;
      wait_key_ready(SWEEP_CYCLES + 200);
      core_step(30);
      traffic_on = 1'b0;
      drain(1000);
      reg_traffic_stop();
      tables_reload();
      reg_traffic_on = 1'b1;
      traffic_on = 1'b1;
    end
    $display("INFO rst_n at %0d phases: %0d keys taken after the pin fell, %0d of them on the third edge, %0d results taken after the pin fell, %0d lookups dropped",
             core_phases, keys_in_reset_window, keys_at_last_edge, results_in_reset_window, lookups_dropped);
    checks++;
    if (keys_at_last_edge == 0)
      report_error("no key was taken on the last edge before key_ready fell");

    // reg_rst_n alone, dropping the request in flight or holding it
    for (int step = 0; step < reg_phases; step++) begin
      real phase = 0.05 + 0.1 * step;
      core_step(12 + random_below(24));
      @(posedge reg_clk);
      #(phase);
      reg_rst_n = 1'b0;
      if (step % 2 == 0) begin
        reg_req = 1'b0;
        reg_cut = 1'b1;
      end
      repeat (RESET_MIN_EDGES + step % 2) @(posedge reg_clk);
      #(phase);
      reg_rst_n = 1'b1;
      reg_cut = 1'b0;
    end
    $display("INFO reg_rst_n at %0d phases: %0d register accesses done, %0d cut by the reset", reg_phases, reg_accesses, reg_cuts);
    core_step(100);
    reg_traffic_stop();
    traffic_on = 1'b0;
    drain(2000);
  endtask

  // Location of an entry in the builder's tables
  task automatic slot_of(logic [76:0] word, output int global_bank, output int row, output int way);
    int bank [2];
    int rows [2];
    candidate_buckets(word, bank[0], rows[0], bank[1], rows[1]);
    for (int candidate = 0; candidate < 2; candidate++) begin
      for (int slot_way = 0; slot_way < WAYS; slot_way++) begin
        if (slot_full[bank[candidate]][rows[candidate]][slot_way] && slot_word[bank[candidate]][rows[candidate]][slot_way] == word) begin
          global_bank = bank[candidate];
          row = rows[candidate];
          way = slot_way;
          return;
        end
      end
    end
    fail_now("entry not found in the builder's tables");
  endtask

  // DRAIN with nothing in flight is acknowledged within about 20 cycles
  // of a command that does nothing
  task automatic drain_idle_expect(string when);
    real nothing_time = 1.0e9;
    real drain_time = 0.0;
    for (int i = 0; i < 2; i++) begin
      command(4'd9);
      if (last_ack_time - last_req_time < nothing_time)
        nothing_time = last_ack_time - last_req_time;
      command(OP_DRAIN);
      if (last_ack_time - last_req_time > drain_time)
        drain_time = last_ack_time - last_req_time;
    end
    $display("INFO %s: DRAIN acknowledged in %0.1f ns, a command with no effect in %0.1f ns", when, drain_time, nothing_time);
    checks++;
    if (drain_time > nothing_time + 20 * period_ns + reg_period_ns)
      report_error($sformatf("DRAIN with nothing in flight %s took %0.1f ns, a command with no effect %0.1f ns",
                             when, drain_time, nothing_time));
  endtask

  // Key under the drain run's routes: under the middle route alone, sharing
  // the inner route's first 32 bits alone, under the inner route, or under
  // the outer route alone
  function automatic logic [63:0] drain_key(route_t outer, route_t middle, route_t inner);
    int pick = random_below(20);
    logic [63:0] low = random64();
    logic [63:0] addr;
    if (pick < 8) begin
      addr = middle.addr | (low & ~prefix_mask(24));
      if (((addr ^ inner.addr) & prefix_mask(32)) == 64'd0)
        addr ^= 64'd1 << 32;
    end else if (pick < 14) begin
      addr = (inner.addr & prefix_mask(32)) | (low & ~prefix_mask(32));
      if (((addr ^ inner.addr) & prefix_mask(40)) == 64'd0)
        addr ^= 64'd1 << 24;
    end else if (pick < 17) begin
      addr = inner.addr | (low & ~prefix_mask(40));
    end else begin
      addr = outer.addr | (low & ~prefix_mask(8));
      if (((addr ^ middle.addr) & prefix_mask(24)) == 64'd0)
        addr ^= 64'd1 << 40;
    end
    return addr;
  endfunction

  // Drain run: results held back until finished lookups wait for the
  // result queue, the route of next-hop index N removed, DRAIN, and N
  // reused for a new next hop
  task automatic test_drain();
    logic [11:0] vrf = 12'h0D7;
    route_t outer;
    route_t middle;
    route_t inner;
    logic [76:0] middle_word;
    logic [76:0] marker_word;
    logic [127:0] row_data;
    int bank;
    int slot_row;
    int way;
    int idle_cycles;
    bit drain_done;
    real drain_ack_time;
    real ready_time;
    int results_before;
    nexthop_rows_make(4);
    nexthop_rows_load();
    routes_clear();
    outer = '{vrf: vrf, len: 8, addr: random64() & prefix_mask(8), index: nexthop_pool[0]};
    middle = '{vrf: vrf, len: 24, addr: outer.addr | (random64() & prefix_mask(24) & ~prefix_mask(8)), index: nexthop_pool[5]};
    inner = '{vrf: vrf, len: 40, addr: middle.addr | (random64() & prefix_mask(40) & ~prefix_mask(24)), index: nexthop_pool[10]};
    void'(route_add(outer));
    void'(route_add(middle));
    void'(route_add(inner));
    tables_build();
    tables_load();
    drain_idle_expect("before the lookups");

    // Lookups until finished ones wait behind the full result queue. Each
    // may also give the answer of the table without the middle route,
    // second in the reference list.
    alternate_skip = 1;
    ready_percent = 0;
    for (int i = 0; i < 120; i++)
      key_push(vrf, drain_key(outer, middle, inner));
    idle_cycles = 0;
    while (idle_cycles < 200 && key_queue.size() > 0) begin
      int taken = keys_sent;
      core_step(1);
      idle_cycles = (keys_sent == taken) ? idle_cycles + 1 : 0;
    end
    $display("INFO %0d lookups in flight with res_ready low, %0d keys still waiting", outstanding_count, key_queue.size() + int'(key_valid));
    checks++;
    if (outstanding_count <= 2 * 16)
      report_error($sformatf("only %0d lookups in flight, too few to fill the ingress and result queues of 16 and wait in contexts",
                             outstanding_count));

    // Every entry that refers to index N removed: the route, then the
    // marker that carries it as best match
    middle_word = key_word(vrf, middle.addr, 24);
    marker_word = key_word(vrf, inner.addr, 32);
    slot_of(middle_word, bank, slot_row, way);
    entry_write(bank, slot_row, way, 128'd0);
    slot_of(marker_word, bank, slot_row, way);
    entry_write(bank, slot_row, way, entry_bits(marker_word, 1'b0, 1'b1, outer.index, outer.len));

    // DRAIN waits while res_ready holds the finished lookups back. The new
    // next hop of N (word 1 of next-hop row 1) is staged beforehand.
    row_data = nexthop_rows[1];
    row_data[63:32] = ~row_data[63:32];
    stage(row_data);
    drain_done = 1'b0;
    results_before = results_done;
    fork
      begin
        command(OP_DRAIN);
        drain_done = 1'b1;
        drain_ack_time = last_ack_time;
      end
      begin
        core_step(300);
        checks++;
        if (drain_done)
          report_error("DRAIN acknowledged while res_ready held finished lookups back");
        ready_time = $realtime;
        ready_percent = 10;
      end
    join
    $display("INFO DRAIN acknowledged %0.1f ns after res_ready started to rise, %0d results taken before",
             drain_ack_time - ready_time, results_done - results_before);

    // Index N reused, and the table without the route
    nexthop_write(nexthop_row_macro[1], nexthop_row_index[1], row_data);
    nexthop_rows[1] = row_data;
    alternate_skip = -1;
    reference_clear();
    reference_add(outer);
    reference_add(inner);
    ready_percent = 100;
    for (int i = 0; i < 60; i++)
      key_push(vrf, drain_key(outer, middle, inner));
    drain(4000);
    $display("INFO %0d results gave the answer of the table without the route", results_alternate);
    drain_idle_expect("after the reuse");
    drain_under_traffic(vrf, outer, middle, inner);
  endtask

  // DRAIN while lookups go on starting. With res_ready at 25%, finished
  // lookups wait for a result slot, so lookups that started after the core
  // took the command are in flight all the time. The DRAIN waits only for
  // lookups whose keys were taken before the core took the command: each
  // reads its next hop before its result leaves, within OVERTAKE_LIMIT
  // results of its key's transfer. At most 16 results leave while the
  // command crosses to clk and 16 more while the acknowledge crosses back
  // (one result per clk cycle at most, 16 cycles each way).
  task automatic drain_under_traffic(logic [11:0] vrf, route_t outer, route_t middle, route_t inner);
    localparam int DRAIN_RESULT_LIMIT = OVERTAKE_LIMIT + 2 * 16;
    bit drain_done = 1'b0;
    int results_before;
    int results_at_ack = 0;
    int in_flight_at_write;
    int in_flight_at_ack = 0;
    ready_percent = 25;
    for (int i = 0; i < 8; i++)
      key_push(vrf, drain_key(outer, middle, inner));
    for (int cycle = 0; cycle < 300; cycle++) begin
      while (key_queue.size() < 8)
        key_push(vrf, drain_key(outer, middle, inner));
      core_step(1);
    end
    in_flight_at_write = outstanding_count;
    results_before = results_done;
    fork
      begin
        command(OP_DRAIN);
        drain_done = 1'b1;
        results_at_ack = results_done - results_before;
        in_flight_at_ack = outstanding_count;
      end
      begin
        while (!drain_done && results_done - results_before <= DRAIN_RESULT_LIMIT) begin
          while (key_queue.size() < 8)
            key_push(vrf, drain_key(outer, middle, inner));
          core_step(1);
        end
        checks++;
        if (!drain_done)
          report_error($sformatf("DRAIN under traffic not acknowledged after %0d results (limit %0d), %0d lookups in flight at the write",
                                 results_done - results_before, DRAIN_RESULT_LIMIT, in_flight_at_write));
      end
    join
    $display("INFO DRAIN under traffic acknowledged after %0d results (limit %0d), %0d lookups in flight at the write, %0d at the acknowledge",
             results_at_ack, DRAIN_RESULT_LIMIT, in_flight_at_write, in_flight_at_ack);
    ready_percent = 100;
    drain(4000);
  endtask

  // Watchdog
  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail_now($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit_ns));
  endtask

  real limit_ns = 200000.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    // The workload run loads its table with a faster reg_clk, given here,
    // to keep the run short. Other runs use the specification's 4.0 ns.
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 4.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    hash_init();
    if (hash_rows_a[0] != 12'hDA5 || hash_rows_a[1] != 12'hBAF || hash_rows_b[0] != 12'h21E || hash_rows_b[1] != 12'hDD6)
      report_error("hash rows differ from the specification's first rows");
    if (test_name == "workload")
      limit_ns = 3000000.0;
    $display("INFO run %s, clk %0.3f ns, reg_clk %0.3f ns, seed %0d", test_name, period_ns, reg_period_ns, seed);

    fork
      core_clock_loop();
      reg_clock_loop();
      reg_server();
      run_stopper();
      watchdog(limit_ns);
    join_none

    reset_start();
    if (test_known.exists(test_name)) begin
      test_start = 1'b1;
    end else begin
      report_error($sformatf("unknown test %s", test_name));
      end_run();
    end
  end

  // Each test runs in a process of its own, which keeps every function the
  // simulator compiles small enough for the C++ compiler
  bit test_start = 1'b0;
  bit test_known [string] = '{"workload": 1'b1, "latency": 1'b1, "reset_core": 1'b1, "reset_reg": 1'b1, "backpressure": 1'b1, "bank_conflict": 1'b1, "nexthop": 1'b1, "parity": 1'b1, "edges": 1'b1, "registers": 1'b1, "reset_phase": 1'b1, "drain": 1'b1};

  initial begin
    wait (test_start);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "latency") begin
      test_latency();
      end_run();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reset_core") begin
      test_reset_core();
      end_run();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      end_run();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_run();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "bank_conflict") begin
      test_bank_conflict();
      end_run();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "nexthop") begin
      test_nexthop();
      end_run();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "parity") begin
      test_parity();
      end_run();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "edges") begin
      test_edges();
      end_run();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "registers") begin
      test_registers();
      end_run();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reset_phase") begin
      test_reset_phase();
      end_run();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "drain") begin
      test_drain();
      end_run();
    end
  end

endmodule
