`timescale 1ns/1ps

// Software side of the testbench: routes, table builder and reference match

package lpm_tb_pkg;

  localparam int BANKS = 16;
  localparam int ROWS = 256;
  localparam int WAYS = 2;
  localparam int SLOTS = BANKS * ROWS * WAYS;
  localparam int MAX_KICKS = 50000;

  typedef struct {
    logic [11:0] vrf;
    int          len;
    logic [63:0] addr;
    logic [11:0] index;
  } route_t;

  typedef struct {
    bit          hit;
    int          len;
    logic [11:0] index;
  } match_t;

  typedef int length_list_t[$];

  // Random source
  // The bench keeps its own generator so that every run repeats exactly,
  // whatever seed the simulator gives $urandom.
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic void random_seed(longint unsigned seed);
    random_state = seed ^ 64'h2545F4914F6CDD1D;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    longint unsigned value = random64() % longint'(limit);
    return int'(value);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // H3 hash rows
  logic [11:0] hash_rows_a [77];
  logic [11:0] hash_rows_b [77];

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void hash_init();
    logic [31:0] state_a = 32'h6A09E667;
    logic [31:0] state_b = 32'hBB67AE85;
    for (int i = 0; i < 77; i++) begin
      state_a = xorshift32(state_a);
      state_b = xorshift32(state_b);
      hash_rows_a[i] = state_a[11:0];
      hash_rows_b[i] = state_b[11:0];
    end
  endfunction

  function automatic logic [11:0] hash_word(logic [76:0] word, bit second);
    logic [11:0] hash = '0;
    for (int i = 0; i < 77; i++) begin
      if (word[i])
        hash ^= second ? hash_rows_b[i] : hash_rows_a[i];
    end
    return hash;
  endfunction

  // Candidate buckets, global bank 4 * tile + bank
  function automatic void candidate_buckets(logic [76:0] word, output int bank_a, output int row_a,
                                            output int bank_b, output int row_b);
    logic [11:0] hash_a = hash_word(word, 1'b0);
    logic [11:0] hash_b = hash_word(word, 1'b1);
    logic [1:0] tile_step = {hash_b[11], ~hash_b[11] | hash_b[10]};
    logic [1:0] tile_b = hash_a[11:10] ^ tile_step;
    bank_a = int'(hash_a[11:8]);
    row_a = int'(hash_a[7:0]);
    bank_b = int'({tile_b, hash_b[9:8]});
    row_b = int'(hash_b[7:0]);
  endfunction

  // Key words in marker-bit form
  function automatic logic [63:0] prefix_mask(int len);
    if (len <= 0)
      return 64'd0;
    return ~64'd0 << (64 - len);
  endfunction

  function automatic logic [76:0] key_word(logic [11:0] vrf, logic [63:0] addr, int len);
    logic [64:0] prefix = {addr & prefix_mask(len), 1'b0};
    prefix[64 - len] = 1'b1;
    return {vrf, prefix};
  endfunction

  function automatic int word_length(logic [76:0] word);
    for (int bit_index = 0; bit_index < 65; bit_index++) begin
      if (word[bit_index])
        return 64 - bit_index;
    end
    return 0;
  endfunction

  function automatic logic [63:0] word_address(logic [76:0] word);
    return word[64:1] & prefix_mask(word_length(word));
  endfunction

  // Entry layout with even parity over all 128 bits
  function automatic logic [127:0] entry_bits(logic [76:0] word, bit is_prefix, bit best_valid,
                                              logic [11:0] best_index, int best_len);
    logic [127:0] entry = '0;
    logic [6:0] best_len_bits = best_len[6:0];
    entry[0] = 1'b1;
    entry[1] = is_prefix;
    entry[2] = best_valid;
    entry[14:3] = word[76:65];
    entry[79:15] = word[64:0];
    entry[91:80] = best_index;
    entry[98:92] = best_len_bits;
    entry[99] = ^entry;
    return entry;
  endfunction

  // Lengths below len that the search probes on its way to len
  function automatic length_list_t marker_lengths(int len);
    length_list_t lengths;
    int low = 1;
    int high = 64;
    while (low <= high) begin
      int middle = (low + high) / 2;
      if (middle < len) begin
        lengths.push_back(middle);
        low = middle + 1;
      end else if (middle > len) begin
        high = middle - 1;
      end else begin
        break;
      end
    end
    return lengths;
  endfunction

  // Route list of the table being built
  route_t table_routes[$];
  bit table_route_words [logic [76:0]];
  bit table_entry_words [logic [76:0]];
  int table_entry_count = 0;
  logic [11:0] nexthop_pool[$];

  function automatic void routes_clear();
    table_routes.delete();
    table_route_words.delete();
    table_entry_words.delete();
    table_entry_count = 0;
  endfunction

  function automatic int route_new_entries(route_t route);
    bit counted [logic [76:0]];
    length_list_t lengths = marker_lengths(route.len);
    lengths.push_back(route.len);
    foreach (lengths[i]) begin
      logic [76:0] word = key_word(route.vrf, route.addr, lengths[i]);
      if (!table_entry_words.exists(word))
        counted[word] = 1'b1;
    end
    return counted.size();
  endfunction

  // Adds a route unless its key word is taken, and returns the entries it added or -1
  function automatic int route_add(route_t route);
    logic [76:0] word;
    length_list_t lengths;
    int added = 0;
    route.addr &= prefix_mask(route.len);
    word = key_word(route.vrf, route.addr, route.len);
    if (table_route_words.exists(word))
      return -1;
    table_routes.push_back(route);
    table_route_words[word] = 1'b1;
    lengths = marker_lengths(route.len);
    lengths.push_back(route.len);
    foreach (lengths[i]) begin
      logic [76:0] entry_word = key_word(route.vrf, route.addr, lengths[i]);
      if (!table_entry_words.exists(entry_word)) begin
        table_entry_words[entry_word] = 1'b1;
        added++;
      end
    end
    table_entry_count += added;
    return added;
  endfunction

  function automatic logic [11:0] random_nexthop_index();
    if (nexthop_pool.size() == 0)
      return 12'(random_below(4096));
    return nexthop_pool[random_below(nexthop_pool.size())];
  endfunction

  function automatic int random_length();
    int pick = random_below(100);
    if (pick < 10)
      return 1 + random_below(15);
    if (pick < 55)
      return 16 + random_below(17);
    return 33 + random_below(32);
  endfunction

  function automatic route_t random_route(logic [11:0] vrfs[$], int nest_percent);
    route_t route;
    if (table_routes.size() > 0 && random_percent(nest_percent)) begin
      route_t base = table_routes[random_below(table_routes.size())];
      route.vrf = base.vrf;
      route.len = (base.len < 64) ? base.len + 1 + random_below(64 - base.len) : 64;
      route.addr = base.addr | (random64() & ~prefix_mask(base.len));
    end else begin
      route.vrf = vrfs[random_below(vrfs.size())];
      route.len = random_length();
      route.addr = random64();
    end
    route.addr &= prefix_mask(route.len);
    route.index = random_nexthop_index();
    return route;
  endfunction

  // Grows the route list until routes and markers fill exactly target entries
  function automatic bit routes_grow(int target, logic [11:0] vrfs[$], int nest_percent);
    int attempts = 0;
    while (table_entry_count < target) begin
      route_t route;
      int remaining = target - table_entry_count;
      attempts++;
      if (attempts > 50 * target + 1000)
        return 1'b0;
      if (remaining <= 8) begin
        route.vrf = vrfs[random_below(vrfs.size())];
        route.len = 32;
        route.addr = random64() & prefix_mask(32);
        route.index = random_nexthop_index();
      end else begin
        route = random_route(vrfs, nest_percent);
      end
      if (route_new_entries(route) <= remaining)
        void'(route_add(route));
    end
    return 1'b1;
  endfunction

  // Table builder: entries with best matches, placed by two-choice cuckoo insertion
  logic [76:0]  slot_word  [BANKS][ROWS][WAYS];
  logic [127:0] slot_entry [BANKS][ROWS][WAYS];
  bit           slot_full  [BANKS][ROWS][WAYS];
  int builder_entries = 0;
  int builder_kicks = 0;

  function automatic void slots_clear();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int way = 0; way < WAYS; way++) begin
          slot_word[bank][row][way] = '0;
          slot_entry[bank][row][way] = '0;
          slot_full[bank][row][way] = 1'b0;
        end
      end
    end
    builder_entries = 0;
    builder_kicks = 0;
  endfunction

  function automatic bit cuckoo_insert(logic [76:0] word, logic [127:0] entry);
    logic [76:0] moving_word = word;
    logic [127:0] moving_entry = entry;
    int from_bank = -1;
    int from_row = -1;
    for (int kick = 0; kick < MAX_KICKS; kick++) begin
      int bank [2];
      int row [2];
      int side;
      int way;
      logic [76:0] evicted_word;
      logic [127:0] evicted_entry;
      candidate_buckets(moving_word, bank[0], row[0], bank[1], row[1]);
      for (int candidate = 0; candidate < 2; candidate++) begin
        for (int free_way = 0; free_way < WAYS; free_way++) begin
          if (!slot_full[bank[candidate]][row[candidate]][free_way]) begin
            slot_word[bank[candidate]][row[candidate]][free_way] = moving_word;
            slot_entry[bank[candidate]][row[candidate]][free_way] = moving_entry;
            slot_full[bank[candidate]][row[candidate]][free_way] = 1'b1;
            return 1'b1;
          end
        end
      end

      // Evict from the bucket the moving entry did not just leave
      side = random_below(2);
      if (bank[side] == from_bank && row[side] == from_row)
        side = 1 - side;
      way = random_below(WAYS);
      evicted_word = slot_word[bank[side]][row[side]][way];
      evicted_entry = slot_entry[bank[side]][row[side]][way];
      slot_word[bank[side]][row[side]][way] = moving_word;
      slot_entry[bank[side]][row[side]][way] = moving_entry;
      moving_word = evicted_word;
      moving_entry = evicted_entry;
      from_bank = bank[side];
      from_row = row[side];
      builder_kicks++;
    end
    return 1'b0;
  endfunction

  function automatic bit build_tables();
    int route_of [logic [76:0]];
    logic [76:0] words[$];
    slots_clear();
    foreach (table_routes[i])
      route_of[key_word(table_routes[i].vrf, table_routes[i].addr, table_routes[i].len)] = i;
    foreach (table_entry_words[word])
      words.push_back(word);

    // Random insertion order
    for (int i = words.size() - 1; i > 0; i--) begin
      int j = random_below(i + 1);
      logic [76:0] swap = words[i];
      words[i] = words[j];
      words[j] = swap;
    end

    foreach (words[i]) begin
      logic [76:0] word = words[i];
      int len = word_length(word);
      logic [11:0] vrf = word[76:65];
      logic [63:0] addr = word_address(word);
      bit best_valid = 1'b0;
      logic [11:0] best_index = '0;
      int best_len = 0;
      for (int shorter = len; shorter >= 1; shorter--) begin
        logic [76:0] shorter_word = key_word(vrf, addr, shorter);
        if (route_of.exists(shorter_word)) begin
          best_valid = 1'b1;
          best_index = table_routes[route_of[shorter_word]].index;
          best_len = shorter;
          break;
        end
      end

      // The best-match fields mean nothing without the valid flag. Filling
      // them with a used next-hop index and a length exposes a search that
      // reads them anyway.
      if (!best_valid) begin
        int filler = int'(hash_word(word, 1'b1));
        best_index = 12'(filler);
        if (nexthop_pool.size() > 0)
          best_index = nexthop_pool[filler % nexthop_pool.size()];
        best_len = 1 + filler % 64;
      end
      if (!cuckoo_insert(word, entry_bits(word, route_of.exists(word), best_valid, best_index, best_len)))
        return 1'b0;
      builder_entries++;
    end
    return 1'b1;
  endfunction

  function automatic bit builder_find(logic [76:0] word, output logic [127:0] entry);
    int bank [2];
    int row [2];
    candidate_buckets(word, bank[0], row[0], bank[1], row[1]);
    entry = '0;
    for (int candidate = 0; candidate < 2; candidate++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (slot_full[bank[candidate]][row[candidate]][way] && slot_word[bank[candidate]][row[candidate]][way] == word) begin
          entry = slot_entry[bank[candidate]][row[candidate]][way];
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // The search as the engine runs it, over the builder's tables
  function automatic match_t builder_search(logic [11:0] vrf, logic [63:0] addr, output int probes);
    match_t best = '{hit: 1'b0, len: 0, index: '0};
    int low = 1;
    int high = 64;
    probes = 0;
    while (low <= high) begin
      int middle = (low + high) / 2;
      logic [127:0] entry;
      probes++;
      if (builder_find(key_word(vrf, addr, middle), entry)) begin
        low = middle + 1;
        if (entry[2])
          best = '{hit: 1'b1, len: int'(entry[98:92]), index: entry[91:80]};
      end else begin
        high = middle - 1;
      end
    end
    return best;
  endfunction

  // Reference: brute-force longest-prefix match over the loaded route list
  // The list is kept in fixed arrays, because the scan runs for every key.
  localparam int REFERENCE_MAX = 8192;
  logic [11:0] reference_vrf [REFERENCE_MAX];
  int          reference_len [REFERENCE_MAX];
  logic [63:0] reference_addr [REFERENCE_MAX];
  logic [11:0] reference_index [REFERENCE_MAX];
  int reference_count = 0;

  function automatic void reference_clear();
    reference_count = 0;
  endfunction

  function automatic void reference_add(route_t route);
    reference_vrf[reference_count] = route.vrf;
    reference_len[reference_count] = route.len;
    reference_addr[reference_count] = route.addr & prefix_mask(route.len);
    reference_index[reference_count] = route.index;
    reference_count++;
  endfunction

  function automatic void reference_from_table();
    reference_clear();
    foreach (table_routes[i])
      reference_add(table_routes[i]);
  endfunction

  // The match with one route of the list left out (skip), or with none (-1)
  function automatic match_t reference_match_except(logic [11:0] vrf, logic [63:0] addr, int skip);
    match_t best = '{hit: 1'b0, len: 0, index: '0};
    for (int i = 0; i < reference_count; i++) begin
      if (i != skip && reference_vrf[i] == vrf && reference_len[i] > best.len
          && (addr & prefix_mask(reference_len[i])) == reference_addr[i])
        best = '{hit: 1'b1, len: reference_len[i], index: reference_index[i]};
    end
    return best;
  endfunction

  function automatic match_t reference_match(logic [11:0] vrf, logic [63:0] addr);
    return reference_match_except(vrf, addr, -1);
  endfunction

endpackage
