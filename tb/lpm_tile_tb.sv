`timescale 1ns/1ps

// Self-checking testbench of lpm_tile at its own ports
module lpm_tile_tb;

  // Tile operations
  localparam logic [2:0] OP_STAGE_WRITE = 3'd0;
  localparam logic [2:0] OP_ENTRY_WRITE = 3'd1;
  localparam logic [2:0] OP_ENTRY_READ = 3'd2;
  localparam logic [2:0] OP_STAGE_READ = 3'd3;
  localparam logic [2:0] OP_CLEAR = 3'd4;
  localparam int SWEEP_CYCLES = 256;
  localparam int OPERATION_TIMEOUT = 2000;
  localparam int ERROR_LIMIT = 30;

  // Room of a bank queue as the sender counts it. Like the top's arbiter,
  // the bench keeps its own copy of the tile's QUEUE_DEPTH.
  localparam int QUEUE_DEPTH = 8;

  // Entry kinds
  localparam int ENTRY_GOOD = 0;
  localparam int ENTRY_INVALID = 1;
  localparam int ENTRY_BAD_PARITY = 2;

  // Run settings
  string test_name = "traffic";
  real period_ns = 1.0;
  longint unsigned seed = 1;
  longint cycle_limit = 60000;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [307:0] probe_word = '0;
  logic [23:0] probe_ctx = '0;
  logic [3:0] probe_valid = '0;
  logic [7:0] probe_bank = '0;
  logic [31:0] probe_row = '0;
  wire [3:0] resp_valid;
  wire [23:0] resp_ctx;
  wire [3:0] resp_hit;
  wire [3:0] resp_bm_valid;
  wire [47:0] resp_bm_index;
  wire [27:0] resp_bm_len;
  wire [3:0] resp_perr;
  logic cfg_valid = 1'b0;
  logic [2:0] cfg_op = '0;
  logic [1:0] cfg_bank = '0;
  logic [7:0] cfg_row = '0;
  logic cfg_way = 1'b0;
  logic [1:0] cfg_word = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire cfg_busy;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  lpm_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .probe_word(probe_word),
    .probe_ctx(probe_ctx),
    .probe_valid(probe_valid),
    .probe_bank(probe_bank),
    .probe_row(probe_row),
    .resp_valid(resp_valid),
    .resp_ctx(resp_ctx),
    .resp_hit(resp_hit),
    .resp_bm_valid(resp_bm_valid),
    .resp_bm_index(resp_bm_index),
    .resp_bm_len(resp_bm_len),
    .resp_perr(resp_perr),
    .cfg_valid(cfg_valid),
    .cfg_op(cfg_op),
    .cfg_bank(cfg_bank),
    .cfg_row(cfg_row),
    .cfg_way(cfg_way),
    .cfg_word(cfg_word),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_busy(cfg_busy),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Random numbers
  // The bench keeps its own generator, because gate simulation reseeds
  // $urandom and the stimulus must stay the same there.
  longint unsigned random_state = 1;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [76:0] random_word();
    logic [63:0] high = random64();
    return {high[12:0], random64()};
  endfunction

  // Check tally
  int checks = 0;
  int errors = 0;
  longint cycle = 0;
  int probes_sent = 0;
  int probes_dropped = 0;
  int responses_seen = 0;
  int hits_seen = 0;
  int parity_errors_seen = 0;
  int operations_done = 0;
  int operations_dropped = 0;
  int longest_wait = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void expect_value(logic [31:0] seen, logic [31:0] expected, string what);
    checks++;
    if (seen !== expected)
      report_error($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  task automatic end_run();
    $display("INFO run %s: %0d cycles, %0d checks, %0d errors, %0d probes sent, %0d dropped by reset, %0d responses (%0d hits, %0d parity errors), %0d operations, %0d dropped, longest operation wait %0d cycles",
             test_name, cycle, checks, errors, probes_sent, probes_dropped, responses_seen, hits_seen,
             parity_errors_seen, operations_done, operations_dropped, longest_wait);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Tile model
  typedef struct {
    logic [76:0] word;
    logic [5:0] context_number;
    logic [7:0] row;
  } probe_t;

  typedef struct {
    longint due;
    logic [5:0] context_number;
    logic hit;
    logic best_valid;
    logic [11:0] best_index;
    logic [6:0] best_length;
    logic parity_error;
  } response_t;

  logic [127:0] table_model [4][2][256];
  logic [31:0] staging_model [4];
  probe_t bank_queue [4][$];
  response_t response_due [4][$];

  // cfg_busy in the cycle ahead, and the sweep rows still to write
  bit model_busy = 1'b0;
  int sweep_left = 0;
  bit checking = 1'b0;

  // Operation
  bit op_outstanding = 1'b0;
  bit op_running = 1'b0;
  logic [2:0] op_code;
  logic [1:0] op_bank;
  logic [7:0] op_row;
  logic op_way;
  logic [1:0] op_word;
  logic [31:0] op_wdata;
  longint op_start = 0;
  longint ack_due = -1;
  bit ack_has_data = 1'b0;
  logic [31:0] ack_data;
  bit hold_wdata = 1'b0;

  // Inputs as the last edge took them
  bit edge_rst_n = 1'b0;
  bit edge_rst_n_before = 1'b0;
  logic [307:0] edge_probe_word;
  logic [23:0] edge_probe_ctx;
  logic [3:0] edge_probe_valid;
  logic [7:0] edge_probe_bank;
  logic [31:0] edge_probe_row;
  logic edge_cfg_valid;
  logic [2:0] edge_cfg_op;
  logic [1:0] edge_cfg_bank;
  logic [7:0] edge_cfg_row;
  logic edge_cfg_way;
  logic [1:0] edge_cfg_word;
  logic [31:0] edge_cfg_wdata;

  function automatic void take_inputs();
    edge_rst_n_before = edge_rst_n;
    edge_rst_n = rst_n;
    edge_probe_word = probe_word;
    edge_probe_ctx = probe_ctx;
    edge_probe_valid = probe_valid;
    edge_probe_bank = probe_bank;
    edge_probe_row = probe_row;
    edge_cfg_valid = cfg_valid;
    edge_cfg_op = cfg_op;
    edge_cfg_bank = cfg_bank;
    edge_cfg_row = cfg_row;
    edge_cfg_way = cfg_way;
    edge_cfg_word = cfg_word;
    edge_cfg_wdata = cfg_wdata;
  endfunction

  function automatic bit entry_matches(logic [127:0] entry, logic [76:0] word);
    return entry[0] && !(^entry) && {entry[14:3], entry[79:15]} == word;
  endfunction

  function automatic response_t lookup(int bank, probe_t probe);
    response_t response;
    logic [127:0] way0 = table_model[bank][0][probe.row];
    logic [127:0] way1 = table_model[bank][1][probe.row];
    bit match0 = entry_matches(way0, probe.word);
    bit match1 = entry_matches(way1, probe.word);
    logic [127:0] chosen = match0 ? way0 : way1;
    response.due = cycle + 2;
    response.context_number = probe.context_number;
    response.hit = match0 | match1;
    response.best_valid = (match0 | match1) & chosen[2];
    response.best_index = chosen[91:80];
    response.best_length = chosen[98:92];
    response.parity_error = (^way0) | (^way1);
    return response;
  endfunction

  function automatic void check_response(int bank);
    bit expected = response_due[bank].size() != 0 && response_due[bank][0].due == cycle;
    string name = $sformatf("bank %0d response", bank);
    if (response_due[bank].size() != 0 && response_due[bank][0].due < cycle)
      report_error($sformatf("%s: bench lost a response", name));
    if (checking) begin
      checks++;
      if (resp_valid[bank] !== expected) begin
        report_error($sformatf("%s: resp_valid %b, expected %b", name, resp_valid[bank], expected));
      end else if (expected) begin
        response_t response = response_due[bank][0];
        responses_seen++;
        hits_seen += int'(response.hit);
        parity_errors_seen += int'(response.parity_error);
        expect_value(32'(resp_ctx[6*bank +: 6]), 32'(response.context_number), {name, " context"});
        expect_value(32'(resp_hit[bank]), 32'(response.hit), {name, " hit"});
        expect_value(32'(resp_perr[bank]), 32'(response.parity_error), {name, " parity error"});
        expect_value(32'(resp_bm_valid[bank]), 32'(response.best_valid), {name, " best-match valid"});
        if (response.best_valid) begin
          expect_value(32'(resp_bm_index[12*bank +: 12]), 32'(response.best_index), {name, " best-match index"});
          expect_value(32'(resp_bm_len[7*bank +: 7]), 32'(response.best_length), {name, " best-match length"});
        end
      end
    end
    if (expected)
      void'(response_due[bank].pop_front());
  endfunction

  function automatic void model_reset();
    for (int bank = 0; bank < 4; bank++) begin
      probes_dropped += bank_queue[bank].size() + response_due[bank].size();
      bank_queue[bank].delete();
      response_due[bank].delete();
      for (int row = 0; row < 256; row++) begin
        table_model[bank][0][row] = '0;
        table_model[bank][1][row] = '0;
      end
    end
    for (int word = 0; word < 4; word++)
      staging_model[word] = '0;
    if (op_outstanding)
      operations_dropped++;
    op_outstanding = 1'b0;
    op_running = 1'b0;
    ack_due = -1;
    hold_wdata = 1'b0;
    model_busy = 1'b1;
    sweep_left = SWEEP_CYCLES;
    checking = 1'b1;
  endfunction

  function automatic void operation_finish(int latency, bit has_data, logic [31:0] data);
    op_running = 1'b0;
    ack_due = cycle + latency;
    ack_has_data = has_data;
    ack_data = data;
    if (int'(cycle - op_start) > longest_wait)
      longest_wait = int'(cycle - op_start);
  endfunction

  // Carries out the operation if nothing holds it this cycle, and tells
  // whether a clear started
  function automatic bit operation_step(bit busy_now, logic [3:0] requested);
    case (op_code)
      OP_STAGE_WRITE: begin
        if (!busy_now) begin
          staging_model[op_word] = op_wdata;
          operation_finish(1, 1'b0, '0);
        end
      end
      OP_STAGE_READ: begin
        operation_finish(1, 1'b1, staging_model[op_word]);
      end
      OP_ENTRY_WRITE: begin
        if (!busy_now && !requested[op_bank]) begin
          table_model[op_bank][op_way][op_row] = {staging_model[3], staging_model[2], staging_model[1], staging_model[0]};
          operation_finish(1, 1'b0, '0);
        end
      end
      OP_ENTRY_READ: begin
        if (!busy_now && !requested[op_bank]) begin
          {staging_model[3], staging_model[2], staging_model[1], staging_model[0]} = table_model[op_bank][op_way][op_row];
          operation_finish(2, 1'b0, '0);
        end
      end
      OP_CLEAR: begin
        if (!busy_now) begin
          for (int word = 0; word < 4; word++)
            staging_model[word] = '0;
          operation_finish(SWEEP_CYCLES + 1, 1'b0, '0);
          return 1'b1;
        end
      end
      default: begin
        operation_finish(1, 1'b0, '0);
      end
    endcase
    return 1'b0;
  endfunction

  // Outputs of the cycle that the last edge began, then the model's step
  // through that cycle
  function automatic void observe();
    bit busy_now = model_busy;
    bit ack_expected;
    bit taking;
    bit clear_start = 1'b0;
    logic [3:0] requested;
    cycle++;

    // Sweep level
    if (checking) begin
      checks++;
      if (cfg_busy !== busy_now)
        report_error($sformatf("cfg_busy %b, expected %b", cfg_busy, busy_now));
    end

    // Responses
    for (int bank = 0; bank < 4; bank++)
      check_response(bank);

    // Acknowledge
    ack_expected = ack_due == cycle;
    if (checking) begin
      checks++;
      if (cfg_ack !== ack_expected)
        report_error($sformatf("cfg_ack %b, expected %b (operation %0d)", cfg_ack, ack_expected, op_code));
      else if (ack_expected && ack_has_data)
        expect_value(cfg_rdata, ack_data, $sformatf("cfg_rdata of stage word %0d", op_word));
    end
    if (ack_expected) begin
      op_outstanding = 1'b0;
      ack_due = -1;
      operations_done++;
    end

    if (!edge_rst_n) begin
      probes_dropped += $countones(edge_probe_valid);
      model_reset();
      return;
    end

    // The tile registers rst_n, so the first edge with rst_n high still
    // finds the tile's inputs in reset.
    taking = edge_rst_n_before;

    // Arrivals, queued in lane order
    for (int lane = 0; lane < 4; lane++) begin
      if (edge_probe_valid[lane]) begin
        probe_t probe;
        int bank = int'(edge_probe_bank[2*lane +: 2]);
        probe.word = edge_probe_word[77*lane +: 77];
        probe.context_number = edge_probe_ctx[6*lane +: 6];
        probe.row = edge_probe_row[8*lane +: 8];
        if (taking) begin
          bank_queue[bank].push_back(probe);
          if (bank_queue[bank].size() > QUEUE_DEPTH + (busy_now ? 0 : 1))
            report_error($sformatf("bench overfilled bank %0d", bank));
        end else begin
          probes_dropped++;
        end
      end
    end

    // Operation taken at the edge
    if (edge_cfg_valid) begin
      if (!taking) begin
        op_outstanding = 1'b0;
        operations_dropped++;
      end else begin
        if (op_running || ack_due >= 0)
          report_error("bench sent an operation before the last one's acknowledge");
        op_running = 1'b1;
        op_start = cycle;
        op_code = edge_cfg_op;
        op_bank = edge_cfg_bank;
        op_row = edge_cfg_row;
        op_way = edge_cfg_way;
        op_word = edge_cfg_word;
        op_wdata = edge_cfg_wdata;
      end
    end

    // A bank reads its queue's head in every cycle outside a sweep
    for (int bank = 0; bank < 4; bank++)
      requested[bank] = bank_queue[bank].size() != 0;
    if (!busy_now) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_queue[bank].size() != 0)
          response_due[bank].push_back(lookup(bank, bank_queue[bank].pop_front()));
      end
    end

    if (op_running)
      clear_start = operation_step(busy_now, requested);

    // Sweep
    if (busy_now) begin
      sweep_left--;
      model_busy = sweep_left > 0;
    end
    if (clear_start) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int row = 0; row < 256; row++) begin
          table_model[bank][0][row] = '0;
          table_model[bank][1][row] = '0;
        end
      end
      model_busy = 1'b1;
      sweep_left = SWEEP_CYCLES;
    end
  endfunction

  // Stimulus
  // Inputs change at the falling edge, where the outputs are also read.
  // A field without its valid bit is random, so the tile must take each
  // field in its own valid cycle.
  int staged [4] = '{0, 0, 0, 0};
  logic [7:0] used_rows [4][$];

  function automatic void free_inputs();
    logic [63:0] high = random64();
    probe_valid = '0;
    probe_word = {high[51:0], random64(), random64(), random64(), random64()};
    probe_ctx = 24'(random64());
    probe_bank = 8'(random64());
    probe_row = 32'(random64());
    cfg_valid = 1'b0;
    cfg_op = 3'(random64());
    cfg_bank = 2'(random64());
    cfg_row = 8'(random64());
    cfg_way = 1'(random64());
    cfg_word = 2'(random64());
    if (!hold_wdata)
      cfg_wdata = 32'(random64());
    for (int bank = 0; bank < 4; bank++)
      staged[bank] = 0;
  endfunction

  // The model runs in a process of its own, so that the simulator compiles
  // it once and not into every caller
  event cycle_done;

  always @(posedge clk)
    take_inputs();

  always @(negedge clk) begin
    observe();
    if (!op_outstanding)
      hold_wdata = 1'b0;
    free_inputs();
    ->cycle_done;
  end

  task automatic tick();
    @(cycle_done);
    if (cycle >= cycle_limit) begin
      report_error("watchdog: cycle limit reached");
      end_run();
    end
  endtask

  function automatic int room(int bank);
    return QUEUE_DEPTH + (model_busy ? 0 : 1) - bank_queue[bank].size() - staged[bank];
  endfunction

  function automatic void put_probe(int lane, int bank, logic [7:0] row, logic [5:0] context_number, logic [76:0] word);
    probe_valid[lane] = 1'b1;
    probe_bank[2*lane +: 2] = 2'(bank);
    probe_row[8*lane +: 8] = row;
    probe_ctx[6*lane +: 6] = context_number;
    probe_word[77*lane +: 77] = word;
    staged[bank]++;
    probes_sent++;
  endfunction

  // Mostly stored key words, some with one bit changed, some random
  function automatic void random_probe(int lane, int bank, bit nonzero_context);
    logic [7:0] row;
    logic [127:0] entry;
    logic [76:0] word;
    logic [5:0] context_number = 6'(random64());
    if (used_rows[bank].size() != 0 && chance(80))
      row = used_rows[bank][random_below(used_rows[bank].size())];
    else
      row = 8'(random64());
    entry = table_model[bank][random_below(2)][row];
    if (entry != '0 && chance(75)) begin
      word = {entry[14:3], entry[79:15]};
      if (chance(10))
        word[random_below(77)] ^= 1'b1;
    end else begin
      word = random_word();
    end
    if (nonzero_context && context_number == '0)
      context_number = 6'(1 + random_below(63));
    put_probe(lane, bank, row, context_number, word);
  endfunction

  // Each lane probes with the given chance, at one bank or any
  function automatic void traffic(int percent, int only_bank = -1, bit nonzero_context = 1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      if (!probe_valid[lane] && chance(percent)) begin
        int bank = only_bank >= 0 ? only_bank : random_below(4);
        if (room(bank) > 0)
          random_probe(lane, bank, nonzero_context);
      end
    end
  endfunction

  function automatic void put_operation(logic [2:0] op, int bank, int row, int way, int word, logic [31:0] wdata);
    cfg_valid = 1'b1;
    cfg_op = op;
    cfg_bank = 2'(bank);
    cfg_row = 8'(row);
    cfg_way = 1'(way);
    cfg_word = 2'(word);
    cfg_wdata = wdata;
    op_outstanding = 1'b1;
    hold_wdata = op == OP_STAGE_WRITE;
  endfunction

  task automatic wait_operation(int percent = 0, int only_bank = -1);
    int waited = 0;
    while (op_outstanding && waited < OPERATION_TIMEOUT) begin
      traffic(percent, only_bank);
      tick();
      waited++;
    end
    if (op_outstanding) begin
      report_error($sformatf("operation %0d not acknowledged in %0d cycles", op_code, OPERATION_TIMEOUT));
      end_run();
    end
  endtask

  task automatic operation(logic [2:0] op, int bank = 0, int row = 0, int way = 0, int word = 0,
                           logic [31:0] wdata = '0, int percent = 0);
    wait_operation(percent);
    put_operation(op, bank, row, way, word, wdata);
    traffic(percent);
    tick();
    wait_operation(percent);
  endtask

  function automatic logic [127:0] make_entry(int kind);
    logic [127:0] entry = '0;
    logic [76:0] word = random_word();
    entry[0] = kind != ENTRY_INVALID;
    entry[1] = chance(50);
    entry[2] = chance(75);
    entry[14:3] = word[76:65];
    entry[79:15] = word[64:0];
    entry[91:80] = 12'(random64());
    entry[98:92] = 7'(1 + random_below(64));
    entry[99] = ^entry;
    if (kind == ENTRY_BAD_PARITY)
      entry[random_below(128)] ^= 1'b1;
    return entry;
  endfunction

  function automatic int random_kind();
    int pick = random_below(100);
    return pick < 80 ? ENTRY_GOOD : pick < 90 ? ENTRY_INVALID : ENTRY_BAD_PARITY;
  endfunction

  task automatic stage_entry(logic [127:0] data, int percent);
    int first = random_below(4);
    for (int i = 0; i < 4; i++) begin
      int word = (first + i) % 4;
      operation(OP_STAGE_WRITE, random_below(4), random_below(256), random_below(2), word, data[32*word +: 32], percent);
    end
  endtask

  task automatic write_entry(int bank, int row, int way, logic [127:0] data, int percent);
    stage_entry(data, percent);
    operation(OP_ENTRY_WRITE, bank, row, way, random_below(4), '0, percent);
    used_rows[bank].push_back(8'(row));
  endtask

  // Stage reads return the model's staging words, so an entry read is
  // checked through them
  task automatic read_entry(int bank, int row, int way, int percent);
    operation(OP_ENTRY_READ, bank, row, way, random_below(4), '0, percent);
    for (int word = 0; word < 4; word++)
      operation(OP_STAGE_READ, random_below(4), random_below(256), random_below(2), word, '0, percent);
  endtask

  task automatic write_random_entry(int percent);
    int bank = random_below(4);
    int row = chance(50) && used_rows[bank].size() != 0 ? int'(used_rows[bank][random_below(used_rows[bank].size())]) : random_below(256);
    write_entry(bank, row, random_below(2), make_entry(random_kind()), percent);
  endtask

  task automatic read_random_entry(int percent);
    int bank = random_below(4);
    int row = used_rows[bank].size() != 0 ? int'(used_rows[bank][random_below(used_rows[bank].size())]) : random_below(256);
    read_entry(bank, row, random_below(2), percent);
  endtask

  task automatic idle(int cycles, int percent = 0, bit nonzero_context = 1'b0);
    repeat (cycles) begin
      traffic(percent, -1, nonzero_context);
      tick();
    end
  endtask

  // rst_n low for the given edges, with probes that the reset drops
  task automatic reset_tile(int low_edges, int percent = 0);
    rst_n = 1'b0;
    repeat (low_edges) begin
      traffic(percent);
      tick();
    end
    rst_n = 1'b1;
  endtask

  // Waits with traffic until the sweep has ended and the queues are empty
  task automatic settle(int percent = 0);
    int waited = 0;
    while (model_busy && waited < 2 * SWEEP_CYCLES + 10) begin
      traffic(percent);
      tick();
      waited++;
    end
    idle(QUEUE_DEPTH + 4);
  endtask

  // Every bank queue filled to QUEUE_DEPTH during a sweep, a few probes at
  // a time so that queued probes stay in their slots for many cycles
  task automatic fill_queues_in_sweep(int cycles);
    repeat (cycles) begin
      if (model_busy) begin
        for (int lane = 0; lane < 4; lane++) begin
          int bank = random_below(4);
          if (chance(30) && room(bank) > 0)
            random_probe(lane, bank, 1'b1);
        end
      end
      tick();
    end
    for (int bank = 0; bank < 4; bank++) begin
      while (model_busy && room(bank) > 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (room(bank) > 0)
            random_probe(lane, bank, 1'b1);
        end
        tick();
      end
    end
  endtask

  // A burst on one bank while an entry operation to that bank waits for it
  task automatic entry_behind_burst(logic [2:0] op, int burst_cycles);
    int bank = random_below(4);
    int row = used_rows[bank].size() != 0 && chance(50) ? int'(used_rows[bank][random_below(used_rows[bank].size())]) : random_below(256);
    int way = random_below(2);
    if (op == OP_ENTRY_WRITE)
      stage_entry(make_entry(random_kind()), 20);
    wait_operation();
    repeat (3) begin
      traffic(100, bank);
      tick();
    end
    put_operation(op, bank, row, way, random_below(4), '0);
    repeat (burst_cycles) begin
      traffic(100, bank);
      traffic(30);
      tick();
    end
    wait_operation(20);
    if (op == OP_ENTRY_WRITE)
      used_rows[bank].push_back(8'(row));
    else
      for (int word = 0; word < 4; word++)
        operation(OP_STAGE_READ, 0, 0, 0, word, '0, 20);
  endtask

  task automatic other_operation(int percent);
    operation(3'(5 + random_below(3)), random_below(4), random_below(256), random_below(2), random_below(4), 32'(random64()), percent);
  endtask

  task automatic stage_round_trip(int percent);
    int word = random_below(4);
    operation(OP_STAGE_WRITE, random_below(4), random_below(256), random_below(2), word, 32'(random64()), percent);
    operation(OP_STAGE_READ, random_below(4), random_below(256), random_below(2), word, '0, percent);
  endtask

  // Tests
  task automatic test_traffic();
    // Reset with probes dropped, then probes queued in the sweep
    reset_tile(5, 40);
    settle(25);

    // Table load under traffic
    repeat (120)
      write_random_entry(25);
    repeat (16)
      read_random_entry(40);

    // Operations in mixed traffic
    repeat (160) begin
      int pick = random_below(100);
      if (pick < 35)
        write_random_entry(40);
      else if (pick < 50)
        read_random_entry(40);
      else if (pick < 60)
        other_operation(50);
      else if (pick < 70)
        stage_round_trip(50);
      else if (pick < 80)
        entry_behind_burst(chance(50) ? OP_ENTRY_WRITE : OP_ENTRY_READ, 2 + random_below(12));
      else
        idle(5 + random_below(20), 60 + random_below(41));
    end

    // Reset in full traffic, with an operation waiting behind a burst
    idle(20, 90);
    put_operation(OP_ENTRY_READ, 0, 0, 0, 0, '0);
    idle(2, 100);
    reset_tile(4, 50);

    // Inputs at the first edge with rst_n high are dropped, and the next
    // edge's are taken
    traffic(100);
    put_operation(OP_STAGE_WRITE, 0, 0, 0, 1, 32'hA5A5_0001);
    tick();
    traffic(100, -1, 1'b1);
    put_operation(OP_STAGE_READ, 0, 0, 0, random_below(4), '0);
    tick();
    wait_operation(20);
    settle(20);

    // The reset cleared the table
    repeat (8)
      read_random_entry(40);
    idle(100, 60);
  endtask

  task automatic test_sweep();
    int bank;

    // First edges after the reset, and probes queued through the sweep
    reset_tile(5);
    traffic(100);
    put_operation(OP_STAGE_WRITE, 0, 0, 0, 2, 32'h5A5A_0002);
    tick();
    traffic(100, -1, 1'b1);
    put_operation(OP_STAGE_READ, 0, 0, 0, 2, '0);
    tick();
    wait_operation();

    // Codes without an operation are answered during the sweep
    for (int code = 5; code < 8; code++)
      operation(3'(code), random_below(4), random_below(256), random_below(2), random_below(4), 32'(random64()));

    // A stage write waits for the sweep, which must still write zeros
    put_operation(OP_STAGE_WRITE, 0, 0, 0, 1 + random_below(3), 32'(random64()) | 32'h1);
    fill_queues_in_sweep(60);
    wait_operation();
    for (int word = 0; word < 4; word++)
      operation(OP_STAGE_READ, 0, 0, 0, word);
    read_entry(random_below(4), 255, random_below(2), 0);
    read_entry(random_below(4), 200 + random_below(55), random_below(2), 0);

    // A clear arriving in the reset sweep runs a sweep of its own
    reset_tile(4);
    tick();
    operation(OP_STAGE_READ, 0, 0, 0, random_below(4));
    put_operation(OP_CLEAR, 0, 0, 0, 0, '0);
    fill_queues_in_sweep(40);
    wait_operation();
    idle(QUEUE_DEPTH + 4);

    // A clear with probes queued and more arriving through its sweep
    repeat (12)
      write_random_entry(20);
    repeat (2) begin
      traffic(100);
      tick();
    end
    traffic(100);
    put_operation(OP_CLEAR, 0, 0, 0, 0, '0);
    tick();
    fill_queues_in_sweep(80);
    wait_operation(20);
    operation(OP_STAGE_READ, 0, 0, 0, random_below(4));
    idle(60, 60);

    // An entry operation waits for the sweep and then for its bank's queue,
    // which is fed for a few cycles after the sweep
    repeat (8)
      write_random_entry(20);
    reset_tile(4);
    tick();
    bank = random_below(4);
    put_operation(OP_ENTRY_READ, bank, used_rows[bank].size() != 0 ? int'(used_rows[bank][0]) : 0, random_below(2), 0, '0);
    fill_queues_in_sweep(40);
    while (model_busy)
      tick();
    repeat (6) begin
      traffic(100, bank);
      tick();
    end
    wait_operation();
    for (int word = 0; word < 4; word++)
      operation(OP_STAGE_READ, 0, 0, 0, word);

    // A reset during a clear drops the clear, its acknowledge and the queued
    // probes, and the reset's own sweep gives no acknowledge
    repeat (8)
      write_random_entry(20);
    put_operation(OP_CLEAR, 0, 0, 0, 0, '0);
    tick();
    fill_queues_in_sweep(50);
    idle(30);
    reset_tile(4);
    tick();
    fill_queues_in_sweep(30);
    settle();

    // A reset drops an entry write that waits in a sweep
    stage_round_trip(0);
    reset_tile(4);
    tick();
    put_operation(OP_ENTRY_WRITE, random_below(4), random_below(256), random_below(2), 0, '0);
    idle(40, 20, 1'b1);
    reset_tile(4);
    settle(20);

    // Tables after all of it
    repeat (6)
      read_random_entry(30);
    repeat (12)
      write_random_entry(30);
    idle(80, 70);
  endtask

  // Drains every probe and operation, then ends the run
  task automatic finish_run();
    int waited = 0;
    bit pending = 1'b1;
    while (pending && waited < 2 * SWEEP_CYCLES + 100) begin
      pending = op_outstanding || model_busy;
      for (int bank = 0; bank < 4; bank++)
        pending |= bank_queue[bank].size() != 0 || response_due[bank].size() != 0;
      tick();
      waited++;
    end
    if (pending)
      report_error("tile did not drain");
    idle(8);
    end_run();
  endtask

  task automatic clock_loop();
    forever begin
      #(period_ns * 0.5);
      clk = ~clk;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    $display("INFO run %s, clk %0.3f ns, seed %0d, queue depth %0d", test_name, period_ns, seed, QUEUE_DEPTH);

    fork
      clock_loop();
    join_none

    free_inputs();
    if (test_known.exists(test_name)) begin
      test_start = 1'b1;
    end else begin
      report_error($sformatf("unknown test %s", test_name));
      end_run();
    end
  end

  // Each test runs in a process of its own, which keeps every function
  // that the simulator compiles small
  bit test_start = 1'b0;
  bit test_known [string] = '{"traffic": 1'b1, "sweep": 1'b1};

  initial begin
    wait (test_start);
    if (test_name == "traffic") begin
      test_traffic();
      finish_run();
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "sweep") begin
      test_sweep();
      finish_run();
    end
  end

endmodule
