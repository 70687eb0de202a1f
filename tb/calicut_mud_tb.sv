// Calicut-MUD top-level testbench
`timescale 1ns/1ps

module calicut_mud_tb;

  // case and run limits
  localparam int SLOT_VECTORS = 512;
  localparam int MAX_CASE_SLOTS = 64;
  localparam int MAX_ITEMS = 1024;
  localparam int MAX_CHAINS = 1024;
  localparam int SEQ_SPAN = 4096;
  localparam int RING_SIZE = 64;
  localparam logic [95:0] EMPTY_WORD = {24{4'hE}};

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SLOT_CFG = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_SLOTS_DEALT = 12'h010;
  localparam logic [11:0] REG_SLOTS_DROPPED = 12'h014;
  localparam logic [11:0] REG_FRAMING_ERRORS = 12'h018;
  localparam logic [11:0] REG_DESKEW_ERRORS = 12'h01C;
  localparam logic [31:0] SLOT_CFG_RESET = 32'h0000_200F;
  localparam logic [31:0] SLOT_CFG_FIELDS = 32'h0000_3FFF;

  // item kinds, expectations and dealer outcomes
  localparam int KIND_FULL = 0;
  localparam int KIND_SHORT = 1;
  localparam int EXPECT_MUST = 0;
  localparam int EXPECT_MAY = 1;
  localparam int EXPECT_NEVER = 2;
  localparam int SEEN_YES = 0;
  localparam int SEEN_NO = 1;
  localparam int SEEN_MAYBE = 2;

  // ready patterns on the LLR port
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PERIODIC = 2;
  localparam int READY_BURSTS = 3;

  // figures that the specification fixes
  int core_reset_assert_cycles = 7;
  int core_ready_timeout_fab = 100;
  int counter_settle_fab = 24;
  int ahb_max_waits = 64;
  int skew_limit = 8;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [23:0] feed_sample [4];
  logic [3:0] feed_valid = 4'b0;
  logic [3:0] feed_slot = 4'b0;
  logic llr_valid;
  logic llr_ready = 1'b0;
  logic [95:0] llr_data;
  logic [15:0] llr_tag;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'h0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = 18'h0;
  logic [17:0] scan_out;

  // another slave's data phase on the shared bus
  logic other_slave_active = 1'b0;
  logic other_slave_ready = 1'b1;
  assign ahb_hready = other_slave_active ? other_slave_ready : ahb_hreadyout;

  calicut_mud dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .feed0_sample  (feed_sample[0]),
    .feed0_valid   (feed_valid[0]),
    .feed0_slot    (feed_slot[0]),
    .feed1_sample  (feed_sample[1]),
    .feed1_valid   (feed_valid[1]),
    .feed1_slot    (feed_slot[1]),
    .feed2_sample  (feed_sample[2]),
    .feed2_valid   (feed_valid[2]),
    .feed2_slot    (feed_slot[2]),
    .feed3_sample  (feed_sample[3]),
    .feed3_valid   (feed_valid[3]),
    .feed3_slot    (feed_slot[3]),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_tag       (llr_tag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run options
  string test_name = "workload";
  bit verbose = 1'b0;
  string case_name = "";
  int seed = 1;
  int gap_skew = -1;
  real core_period_ns = 0.909;
  real fab_period_ns = 2.5;
  real fab_phase_ns = 0.0;
  int core_period_ps;
  int core_high_ps;
  int core_low_ps;
  int fab_period_ps;
  int fab_high_ps;
  int fab_low_ps;
  int fab_phase_ps;
  bit clocks_running = 1'b0;

  // pseudo-random source of the bench
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_permille(int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  // failure reporting
  int fail_count = 0;
  bit run_over = 1'b0;

  function automatic void bench_fail(string message);
    if (run_over) begin
      return;
    end
    fail_count++;
    $display("BENCH FAIL %s", message);
    if (fail_count >= 5) begin
      run_over = 1'b1;
      $display("%0d ns: stopping after %0d failures", $time, fail_count);
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
  endfunction

  // case data
  logic [95:0] case_vectors [MAX_CASE_SLOTS*SLOT_VECTORS];
  logic [95:0] case_expect [MAX_CASE_SLOTS*SLOT_VECTORS];
  logic [31:0] case_config [MAX_CASE_SLOTS];
  int case_slot_count = 0;
  int data_vectors = 480;
  bit case_loaded = 1'b0;

  function automatic bit read_case_header(string path);
    int fd;
    int value;
    int found_slots;
    int found_vectors;
    string line;
    found_slots = 0;
    found_vectors = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      bench_fail($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "slots %d", value) == 1) begin
        case_slot_count = value;
        found_slots = 1;
      end
      if ($sscanf(line, "data_vectors %d", value) == 1) begin
        data_vectors = value;
        found_vectors = 1;
      end
    end
    $fclose(fd);
    if (found_slots == 0 || found_vectors == 0) begin
      bench_fail($sformatf("%s lacks the lines 'slots N' and 'data_vectors M'", path));
      return 1'b0;
    end
    if (case_slot_count < 1 || case_slot_count > MAX_CASE_SLOTS) begin
      bench_fail($sformatf("%s: %0d slots, the bench holds 1 to %0d", path, case_slot_count, MAX_CASE_SLOTS));
      return 1'b0;
    end
    if (data_vectors != 480 && data_vectors != 464) begin
      bench_fail($sformatf("%s: data_vectors %0d is neither 480 nor 464", path, data_vectors));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      bench_fail($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    int vector_words;
    int expect_words;
    folder = {"tests/cases/", name, "/"};
    if (!read_case_header({folder, "case.txt"})) begin
      return 1'b0;
    end
    if (!file_exists({folder, "slots.hex"}) || !file_exists({folder, "config.hex"}) || !file_exists({folder, "expect.hex"})) begin
      return 1'b0;
    end

    // fill with a marker so that a short file shows
    for (int i = 0; i < MAX_CASE_SLOTS * SLOT_VECTORS; i++) begin
      case_vectors[i] = EMPTY_WORD;
      case_expect[i] = EMPTY_WORD;
    end
    for (int i = 0; i < MAX_CASE_SLOTS; i++) begin
      case_config[i] = 32'hEEEE_EEEE;
    end
    $readmemh({folder, "slots.hex"}, case_vectors);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "config.hex"}, case_config);

    // check the lengths against case.txt
    vector_words = case_slot_count * SLOT_VECTORS;
    expect_words = case_slot_count * data_vectors;
    if (case_vectors[vector_words - 1] === EMPTY_WORD || case_vectors[0] === EMPTY_WORD) begin
      bench_fail($sformatf("%sslots.hex holds fewer than %0d lines", folder, vector_words));
      return 1'b0;
    end
    if (vector_words < MAX_CASE_SLOTS * SLOT_VECTORS && case_vectors[vector_words] !== EMPTY_WORD) begin
      bench_fail($sformatf("%sslots.hex holds more than %0d lines", folder, vector_words));
      return 1'b0;
    end
    if (case_expect[expect_words - 1] === EMPTY_WORD || case_expect[0] === EMPTY_WORD) begin
      bench_fail($sformatf("%sexpect.hex holds fewer than %0d lines", folder, expect_words));
      return 1'b0;
    end
    if (case_expect[expect_words] !== EMPTY_WORD) begin
      bench_fail($sformatf("%sexpect.hex holds more than %0d lines", folder, expect_words));
      return 1'b0;
    end
    if (case_config[case_slot_count - 1] === 32'hEEEE_EEEE) begin
      bench_fail($sformatf("%sconfig.hex holds fewer than %0d lines", folder, case_slot_count));
      return 1'b0;
    end
    for (int s = 0; s < case_slot_count; s++) begin
      if ((case_config[s] & ~SLOT_CFG_FIELDS) != 0) begin
        bench_fail($sformatf("%sconfig.hex line %0d sets bits outside SLOT_CFG's fields: %08h", folder, s + 1, case_config[s]));
        return 1'b0;
      end
    end

    // warn where two slots open with the same beat
    for (int s = 0; s < case_slot_count; s++) begin
      for (int t = s + 1; t < case_slot_count; t++) begin
        if (case_expect[s * data_vectors] == case_expect[t * data_vectors] && case_config[s][3:0] == case_config[t][3:0]) begin
          $display("note: case slots %0d and %0d open with the same LLR beat; a slot of unknown sequence number is matched to the earlier one", s, t);
        end
      end
    end

    $display("%0d ns: case %s loaded: %0d slots, %0d data vectors each", $time, name, case_slot_count, data_vectors);
    case_loaded = 1'b1;
    return 1'b1;
  endfunction

  function automatic logic [95:0] expected_beat(int case_slot, int beat);
    return case_expect[case_slot * data_vectors + beat];
  endfunction

  function automatic int data_vector_index(int beat);
    if (data_vectors == 464 && beat >= 232) begin
      return beat + 48;
    end
    return beat + 32;
  endfunction

  function automatic int find_case_slot(logic [31:0] config_value, int start);
    for (int s = 0; s < case_slot_count; s++) begin
      if (case_config[(start + s) % case_slot_count] == config_value) begin
        return (start + s) % case_slot_count;
      end
    end
    return -1;
  endfunction

  // slot items, one per strobe that the bench sends
  int item_count = 0;
  int item_case [MAX_ITEMS];
  int item_kind [MAX_ITEMS];
  int item_length [MAX_ITEMS];
  int item_intent [MAX_ITEMS];
  int item_seen [MAX_ITEMS];
  int item_expect [MAX_ITEMS];
  logic [3:0] item_mask [MAX_ITEMS];
  int item_chain [MAX_ITEMS];
  int item_offset [MAX_ITEMS];
  int item_epoch [MAX_ITEMS];
  int item_rx [MAX_ITEMS];
  bit item_cut [MAX_ITEMS];
  bit item_sent [MAX_ITEMS];
  bit item_train [MAX_ITEMS];
  longint item_first_in [MAX_ITEMS];
  longint item_last_in [MAX_ITEMS];
  longint item_rx_first [MAX_ITEMS];
  longint item_rx_last [MAX_ITEMS];

  // sequence-number chains: items whose numbers differ by known steps
  int chain_count = 0;
  int chain_base [MAX_CHAINS];
  int current_chain = -1;
  int current_offset = 0;
  bit chain_broken = 1'b1;
  int seq_item [SEQ_SPAN];
  int epoch = 0;

  function automatic int new_item(int case_slot, int kind, int length, int intent, int expect_outcome);
    int k;
    if (item_count >= MAX_ITEMS) begin
      bench_fail("bench item table full");
      return 0;
    end
    k = item_count;
    item_count++;
    item_case[k] = case_slot;
    item_kind[k] = kind;
    item_length[k] = length;
    item_intent[k] = intent;
    item_seen[k] = SEEN_NO;
    item_expect[k] = expect_outcome;
    item_mask[k] = case_config[case_slot][3:0];
    item_chain[k] = -1;
    item_offset[k] = 0;
    item_epoch[k] = -1;
    item_rx[k] = 0;
    item_cut[k] = 1'b0;
    item_sent[k] = 1'b0;
    item_train[k] = 1'b0;
    item_first_in[k] = 0;
    item_last_in[k] = 0;
    item_rx_first[k] = 0;
    item_rx_last[k] = 0;
    return k;
  endfunction

  function automatic int new_chain(int base);
    int c;
    c = chain_count;
    if (chain_count < MAX_CHAINS - 1) begin
      chain_count++;
    end else begin
      bench_fail("bench chain table full");
    end
    chain_base[c] = base;
    return c;
  endfunction

  function automatic void map_seq(int k);
    int s;
    s = (chain_base[item_chain[k]] + item_offset[k]) % SEQ_SPAN;
    // a lone uncertain slot with the same data took the number first: hand its beats over
    if (seq_item[s] >= 0 && seq_item[s] != k && item_seen[seq_item[s]] == SEEN_MAYBE && item_case[seq_item[s]] == item_case[k] &&
        item_kind[seq_item[s]] == item_kind[k] && item_rx[k] == 0) begin
      int j;
      j = seq_item[s];
      item_rx[k] = item_rx[j];
      item_rx_first[k] = item_rx_first[j];
      item_rx_last[k] = item_rx_last[j];
      item_rx[j] = 0;
      chain_base[item_chain[j]] = -1;
      seq_item[s] = k;
    end
    if (seq_item[s] >= 0 && seq_item[s] != k) begin
      bench_fail($sformatf("sequence numbers overlap: slot items %0d and %0d (case slots %0d and %0d) would both carry %0d",
                           seq_item[s], k, item_case[seq_item[s]], item_case[k], s));
    end
    seq_item[s] = k;
  endfunction

  // open a new epoch after a core reset; base 0 when the bench knows that no strobe reached the dealer since
  function automatic void restart_numbering(bit known_zero);
    for (int s = 0; s < SEQ_SPAN; s++) begin
      seq_item[s] = -1;
    end
    epoch++;
    current_chain = new_chain(known_zero ? 0 : -1);
    current_offset = 0;
    chain_broken = 1'b0;
  endfunction

  // place an item in the numbering when its strobe leaves the feeds
  int core_state_seen = SEEN_YES;
  bit core_restarted = 1'b0;

  function automatic void register_strobe(int k);
    int seen;
    seen = item_intent[k];
    if (core_state_seen == SEEN_NO || seen == SEEN_NO) begin
      seen = SEEN_NO;
    end else if (core_state_seen == SEEN_MAYBE || seen == SEEN_MAYBE) begin
      seen = SEEN_MAYBE;
    end
    item_seen[k] = seen;
    item_epoch[k] = epoch;
    item_sent[k] = 1'b1;
    if (verbose) begin
      $display("%0d ns: slot item %0d (case slot %0d, %0d vectors) strobe sent, dealt %s", $time, k, item_case[k], item_length[k],
               seen == SEEN_YES ? "yes" : seen == SEEN_NO ? "no" : "maybe");
    end
    if (seen == SEEN_NO) begin
      item_expect[k] = EXPECT_NEVER;
      return;
    end
    if (seen == SEEN_MAYBE) begin
      if (item_expect[k] == EXPECT_MUST) begin
        item_expect[k] = EXPECT_MAY;
      end
      item_chain[k] = new_chain(-1);
      item_offset[k] = 0;
      chain_broken = 1'b1;
      return;
    end
    if (chain_broken) begin
      current_chain = new_chain(-1);
      current_offset = 0;
      chain_broken = 1'b0;
    end
    item_chain[k] = current_chain;
    item_offset[k] = current_offset;
    current_offset++;
    if (chain_base[current_chain] >= 0 && !item_train[k]) begin
      map_seq(k);
    end
  endfunction

  // learn a chain's base from a slot found by its first beat
  function automatic void learn_chain(int k, int seq);
    int c;
    c = item_chain[k];
    chain_base[c] = (seq - item_offset[k] + SEQ_SPAN) % SEQ_SPAN;
    if (verbose) begin
      $display("%0d ns: slot item %0d (case slot %0d) found by its first beat with sequence number %0d", $time, k, item_case[k], seq);
    end
    for (int j = 0; j < item_count; j++) begin
      if (item_sent[j] && item_chain[j] == c && item_epoch[j] == epoch) begin
        map_seq(j);
      end
    end
  endfunction

  function automatic int find_floating(int seq, logic [3:0] mask, logic [95:0] data);
    for (int k = 0; k < item_count; k++) begin
      if (!item_sent[k] || item_epoch[k] != epoch || item_chain[k] < 0) begin
        continue;
      end
      if (chain_base[item_chain[k]] >= 0 || item_rx[k] != 0 || item_expect[k] == EXPECT_NEVER) begin
        continue;
      end
      if (item_kind[k] == KIND_FULL && item_mask[k] == mask && expected_beat(item_case[k], 0) == data) begin
        learn_chain(k, seq);
        return k;
      end
    end
    return -1;
  endfunction

  // describe the differing fields of one beat
  function automatic string beat_difference(logic [95:0] expected, logic [95:0] actual);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int u = 0; u < 4; u++) begin
      for (int i = 0; i < 4; i++) begin
        if (expected[24*u + 6*i +: 6] != actual[24*u + 6*i +: 6] && shown < 6) begin
          text = {text, $sformatf(" user %0d llr %0d expected %0d got %0d;", u, i,
                                  $signed(expected[24*u + 6*i +: 6]), $signed(actual[24*u + 6*i +: 6]))};
          shown++;
        end
      end
    end
    return text;
  endfunction

  // check one LLR beat
  longint core_cycle = 0;
  longint beats_total = 0;
  longint last_beat_cycle = 0;

  function automatic void take_beat(logic [15:0] tag, logic [95:0] data);
    int seq;
    int k;
    int beat;
    logic [95:0] expected;
    seq = int'(tag[15:4]);
    beats_total++;
    last_beat_cycle = core_cycle;
    k = seq_item[seq];
    if (k < 0) begin
      k = find_floating(seq, tag[3:0], data);
    end
    if (k < 0) begin
      bench_fail($sformatf("beat with tag %04h (sequence number %0d, users %04b) at cycle %0d matches no slot that was sent; data %024h",
                           tag, seq, tag[3:0], core_cycle, data));
      return;
    end
    beat = item_rx[k];
    if (item_expect[k] == EXPECT_NEVER) begin
      bench_fail($sformatf("beat with sequence number %0d belongs to slot item %0d (case slot %0d), which must give no output (%s)",
                           seq, k, item_case[k], item_kind[k] == KIND_SHORT ? "aborted" : "not dealt"));
      return;
    end
    if (beat >= data_vectors) begin
      bench_fail($sformatf("slot item %0d (sequence number %0d) gave beat %0d, more than its %0d data vectors", k, seq, beat + 1, data_vectors));
      return;
    end
    if (beat == 0) begin
      item_rx_first[k] = core_cycle;
      if (verbose) begin
        $display("%0d ns: slot item %0d (case slot %0d) first beat, sequence number %0d, chain %0d offset %0d", $time, k, item_case[k],
                 seq, item_chain[k], item_offset[k]);
      end
    end
    item_rx_last[k] = core_cycle;
    item_rx[k] = beat + 1;

    // Free a finished slot's number, so that the 12-bit numbers can wrap in a long run.
    if (item_rx[k] == data_vectors && item_seen[k] == SEEN_YES) begin
      seq_item[seq] = -1;
    end
    if (tag[3:0] != item_mask[k]) begin
      bench_fail($sformatf("slot item %0d (case slot %0d, sequence number %0d) beat %0d: tag users %04b, expected %04b",
                           k, item_case[k], seq, beat, tag[3:0], item_mask[k]));
    end
    expected = expected_beat(item_case[k], beat);
    if (data != expected) begin
      bench_fail($sformatf("slot item %0d (case slot %0d, sequence number %0d) beat %0d (vector %0d) at cycle %0d:%s expected %024h got %024h",
                           k, item_case[k], seq, beat, data_vector_index(beat), core_cycle, beat_difference(expected, data), expected, data));
    end
  endfunction

  // aligned stream commands for the feed driver
  typedef struct packed {
    logic [31:0] item;
    logic [31:0] length;
    logic [3:0]  strobe_feeds;
    logic [15:0] extra_index;
    logic [3:0]  extra_feeds;
    logic [15:0] gap_permille;
    logic [19:0] skew;
    logic        train;
  } command_t;

  typedef struct packed {
    logic [23:0] sample;
    logic        strobe;
    logic        first;
    logic        last;
    logic [15:0] index;
    logic [31:0] pushed;
    logic [31:0] item;
  } feed_entry_t;

  command_t command_queue [$];
  command_t active_command;
  bit command_active = 1'b0;
  int command_index = 0;
  int idle_left = 0;
  bit stream_continuous = 1'b0;
  longint starved_cycles = 0;
  longint last_command_end = -1;
  feed_entry_t feed_ring [4][RING_SIZE];
  int feed_head [4];
  int feed_tail [4];
  int feed_skew [4];
  longint feed_hold_until [4];

  // one planned valid gap: feed, slot item, vector index and length
  int gap_feed = -1;
  int gap_item = -1;
  int gap_index = 0;
  int gap_cycles = 0;

  // queue a slot or a pause on the aligned stream
  function automatic void queue_slot(int k, logic [3:0] strobe_feeds, int extra_index, logic [3:0] extra_feeds,
                                     int gap_permille, int skew0, int skew1, int skew2, int skew3);
    command_t command;
    command.item = k;
    command.length = item_length[k];
    command.strobe_feeds = strobe_feeds;
    command.extra_index = 16'(extra_index);
    command.extra_feeds = extra_feeds;
    command.gap_permille = 16'(gap_permille);
    command.skew = {5'(skew3), 5'(skew2), 5'(skew1), 5'(skew0)};
    command.train = item_train[k];
    command_queue.push_back(command);
  endfunction

  function automatic void queue_pause(int cycles);
    command_t command;
    command = '0;
    command.item = 32'hFFFF_FFFF;
    command.length = cycles;
    command_queue.push_back(command);
  endfunction

  function automatic bit stream_idle();
    bit rings_empty;
    rings_empty = 1'b1;
    for (int f = 0; f < 4; f++) begin
      if (feed_head[f] != feed_tail[f]) begin
        rings_empty = 1'b0;
      end
    end
    return !command_active && command_queue.size() == 0 && rings_empty;
  endfunction

  // push one aligned vector into the four feed rings
  function automatic void push_vector(int k, int index, int length, logic [3:0] strobes);
    logic [95:0] vector;
    feed_entry_t entry;
    vector = case_vectors[item_case[k] * SLOT_VECTORS + index];
    for (int f = 0; f < 4; f++) begin
      entry.sample = vector[24*f +: 24];
      entry.strobe = strobes[f];
      entry.first = (index == 0);
      entry.last = (index == length - 1);
      entry.index = 16'(index);
      entry.pushed = 32'(core_cycle);
      entry.item = k;
      if (((feed_tail[f] + 1) % RING_SIZE) == feed_head[f]) begin
        bench_fail("feed ring overflow in the bench");
      end
      feed_ring[f][feed_tail[f]] = entry;
      feed_tail[f] = (feed_tail[f] + 1) % RING_SIZE;
    end
  endfunction

  function automatic void drive_stream();
    bit pushed;
    logic [3:0] strobes;
    pushed = 1'b0;

    // start the next command
    if (!command_active && idle_left == 0 && command_queue.size() > 0) begin
      active_command = command_queue.pop_front();
      if (active_command.item == 32'hFFFF_FFFF) begin
        idle_left = int'(active_command.length);
      end else begin
        if (stream_continuous && last_command_end >= 0) begin
          starved_cycles += core_cycle - last_command_end - 1;
        end
        command_active = 1'b1;
        command_index = 0;
        for (int f = 0; f < 4; f++) begin
          feed_skew[f] = int'(active_command.skew[5*f +: 5]);
        end
      end
    end

    // push a vector or a gap
    if (idle_left > 0) begin
      idle_left--;
    end else if (command_active) begin
      if (command_index == 0 || !random_permille(int'(active_command.gap_permille))) begin
        strobes = 4'b0;
        if (command_index == 0 || active_command.train) begin
          strobes = active_command.strobe_feeds;
        end
        if (active_command.extra_index != 0 && command_index == int'(active_command.extra_index)) begin
          strobes = strobes | active_command.extra_feeds;
        end
        push_vector(int'(active_command.item), command_index, int'(active_command.length), strobes);
        pushed = 1'b1;
        command_index++;
        if (command_index == int'(active_command.length)) begin
          command_active = 1'b0;
          last_command_end = core_cycle;

          // count the train's later strobes
          if (active_command.train && item_seen[int'(active_command.item)] == SEEN_YES) begin
            current_offset += int'(active_command.length) - 1;
          end
        end
      end
    end

    // emit each feed's head once its skew has passed
    for (int f = 0; f < 4; f++) begin
      feed_entry_t entry;
      feed_valid[f] = 1'b0;
      feed_slot[f] = 1'(random32());
      feed_sample[f] = 24'(random32());
      if (feed_head[f] != feed_tail[f] && core_cycle >= feed_hold_until[f]) begin
        entry = feed_ring[f][feed_head[f]];
        if (gap_cycles > 0 && f == gap_feed && int'(entry.item) == gap_item && int'(entry.index) == gap_index &&
            core_cycle >= longint'(entry.pushed) + feed_skew[f]) begin
          // open the planned gap in the cycle that would carry its first sample
          feed_hold_until[f] = core_cycle + gap_cycles;
          gap_cycles = 0;
        end else if (core_cycle >= longint'(entry.pushed) + feed_skew[f]) begin
          feed_head[f] = (feed_head[f] + 1) % RING_SIZE;
          feed_valid[f] = 1'b1;
          feed_slot[f] = entry.strobe;
          feed_sample[f] = entry.sample;
          if (entry.first && !item_sent[entry.item]) begin
            item_first_in[entry.item] = core_cycle;
            register_strobe(int'(entry.item));
          end
          if (entry.last && core_cycle > item_last_in[entry.item]) begin
            item_last_in[entry.item] = core_cycle;
          end
        end
      end
    end
  endfunction

  // LLR port: ready pattern, stability and reset checks
  int ready_mode = READY_ALWAYS;
  int ready_permille = 1000;
  int ready_high_cycles = 1;
  int ready_low_cycles = 0;
  int ready_phase = 0;
  int ready_burst_left = 0;
  bit ready_burst_state = 1'b1;
  longint ready_hold_low_until = 0;
  longint core_reset_since = -1;
  bit     port_reset_seen = 1'b0;
  bit check_valid_in_reset = 1'b1;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [95:0] previous_data = '0;
  logic [15:0] previous_tag = '0;

  function automatic bit next_ready();
    if (core_cycle < ready_hold_low_until) begin
      return 1'b0;
    end
    case (ready_mode)
      READY_RANDOM: begin
        return random_permille(ready_permille);
      end
      READY_PERIODIC: begin
        ready_phase = (ready_phase + 1) % (ready_high_cycles + ready_low_cycles);
        return ready_phase < ready_high_cycles;
      end
      READY_BURSTS: begin
        if (ready_burst_left == 0) begin
          ready_burst_state = !ready_burst_state;
          ready_burst_left = ready_burst_state ? random_range(1, ready_high_cycles) : random_range(1, ready_low_cycles);
        end
        ready_burst_left--;
        return ready_burst_state;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  function automatic void watch_llr_port();
    logic ready;
    ready = next_ready();

    // a beat offered and not taken must stay as it is
    if (previous_valid && !previous_ready && core_reset_since < 0) begin
      if (!llr_valid || llr_data != previous_data || llr_tag != previous_tag) begin
        bench_fail($sformatf("LLR beat withdrawn or changed while llr_ready was low at cycle %0d (tag %04h to %04h, valid %0b)",
                             core_cycle, previous_tag, llr_tag, llr_valid));
      end
    end

    // nothing leaves the port while the core is in reset
    if (core_reset_since >= 0 && core_cycle - core_reset_since > core_reset_assert_cycles && check_valid_in_reset) begin
      if (llr_valid) begin
        bench_fail($sformatf("llr_valid high %0d cycles into a core reset", core_cycle - core_reset_since));
      end
    end

    // A random start state can offer a beat before the first reset acts, so judge the port only after it.
    if (core_reset_since >= 0 && core_cycle - core_reset_since > core_reset_assert_cycles) begin
      port_reset_seen = 1'b1;
    end

    llr_ready = ready;
    if (llr_valid && ready && port_reset_seen) begin
      take_beat(llr_tag, llr_data);
    end
    previous_valid = llr_valid;
    previous_ready = ready;
    previous_data = llr_data;
    previous_tag = llr_tag;
  endfunction

  // core domain, acting between rising edges
  always @(negedge core_clk) begin
    core_cycle++;
    drive_stream();
    watch_llr_port();
    scan_in = 18'(random32());
  end

  // fabric cycle count and AHB protocol checks, sampled at rising edges
  longint fab_cycle = 0;
  logic previous_hresp = 1'b0;
  logic previous_hready = 1'b1;
  bit ahb_checks_on = 1'b0;
  bit monitor_data_phase = 1'b0;
  bit monitor_read = 1'b0;

  always @(negedge fab_clk) begin
    fab_cycle++;
  end

  always @(posedge fab_clk) begin
    if (ahb_checks_on) begin
      if (previous_hresp && !previous_hready && !(ahb_hresp && ahb_hreadyout)) begin
        bench_fail($sformatf("AHB ERROR response not completed in its second cycle at fabric cycle %0d", fab_cycle));
      end
      if (ahb_hresp && ahb_hreadyout && !(previous_hresp && !previous_hready)) begin
        bench_fail($sformatf("AHB ERROR response without its first cycle at fabric cycle %0d", fab_cycle));
      end
      if (!monitor_data_phase && (!ahb_hreadyout || ahb_hresp)) begin
        bench_fail($sformatf("AHB slave not ready with OKAY outside a data phase at fabric cycle %0d", fab_cycle));
      end
      if (!(monitor_data_phase && monitor_read) && ahb_hrdata != 32'h0) begin
        bench_fail($sformatf("ahb_hrdata %08h outside the data phase of a read at fabric cycle %0d", ahb_hrdata, fab_cycle));
      end
    end

    // follow the transfers that the slave takes
    if (monitor_data_phase && ahb_hreadyout) begin
      monitor_data_phase = 1'b0;
    end
    if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
      monitor_data_phase = 1'b1;
      monitor_read = !ahb_hwrite;
    end
    if (!fab_rst_n) begin
      monitor_data_phase = 1'b0;
    end
    previous_hresp = ahb_hresp;
    previous_hready = ahb_hreadyout;
  end

  // one AHB transfer, entered and left just after a falling fab_clk edge
  realtime fab_aligned_time = -1.0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data, input logic [2:0] size,
                              output logic [31:0] read_data, output bit error);
    int waits;

    // start on a falling edge unless this thread already stands on one
    if ($realtime != fab_aligned_time) begin
      @(negedge fab_clk);
    end

    // address phase, held while the bus is not ready
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    while (!ahb_hready) begin
      @(negedge fab_clk);
      waits++;
      if (waits > ahb_max_waits) begin
        bench_fail($sformatf("AHB address phase at %03h not taken in %0d fabric cycles", address, waits));
        break;
      end
    end

    // data phase
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(random32());
    ahb_hwrite = 1'(random32());
    ahb_hwdata = write_data;
    waits = 0;
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
      waits++;
      if (waits > ahb_max_waits) begin
        bench_fail($sformatf("AHB %s at %03h got no response in %0d fabric cycles", write ? "write" : "read", address, waits));
        break;
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    if (ahb_checks_on && waits != (error ? 1 : 0)) begin
      bench_fail($sformatf("AHB %s at %03h: %0d wait states before %s, expected %0d", write ? "write" : "read", address, waits,
                           error ? "ERROR" : "OKAY", error ? 1 : 0));
    end
    @(negedge fab_clk);
    ahb_hwdata = random32();
    fab_aligned_time = $realtime;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, value, 3'd2, unused, error);
    if (error != expect_error) begin
      bench_fail($sformatf("AHB write %08h to %03h: %s response, expected %s", value, address,
                           error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, value, error);
    if (error != expect_error) begin
      bench_fail($sformatf("AHB read of %03h: %s response, expected %s", address,
                           error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] read_value;
    ahb_read(address, read_value, 1'b0);
    if ((read_value & mask) != (value & mask)) begin
      bench_fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, read_value, value, mask));
    end
  endtask

  // wait for the core's copy of the configuration
  task automatic wait_config_loaded(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'h0;
    while (polls < core_ready_timeout_fab) begin
      ahb_read(REG_STATUS, status, 1'b0);
      if (status[0] && !status[1]) begin
        break;
      end
      polls++;
    end
    if (!(status[0] && !status[1])) begin
      bench_fail($sformatf("%s: STATUS %08h, configuration not loaded in the core after %0d reads", what, status, polls));
    end
  endtask

  task automatic fab_cycles(input int count);
    if ($realtime != fab_aligned_time) begin
      @(negedge fab_clk);
    end
    repeat (count) @(negedge fab_clk);
    fab_aligned_time = $realtime;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // read the four status counters
  logic [15:0] count_dealt;
  logic [15:0] count_dropped;
  logic [15:0] count_framing;
  logic [15:0] count_deskew;

  task automatic read_counters();
    logic [31:0] value;
    fab_cycles(counter_settle_fab);
    ahb_read(REG_SLOTS_DEALT, value, 1'b0);
    count_dealt = value[15:0];
    ahb_read(REG_SLOTS_DROPPED, value, 1'b0);
    count_dropped = value[15:0];
    ahb_read(REG_FRAMING_ERRORS, value, 1'b0);
    count_framing = value[15:0];
    ahb_read(REG_DESKEW_ERRORS, value, 1'b0);
    count_deskew = value[15:0];
    $display("%0d ns: counters dealt %0d dropped %0d framing %0d deskew %0d", $time, count_dealt, count_dropped, count_framing, count_deskew);
  endtask

  // resets
  logic [31:0] programmed_config = SLOT_CFG_RESET;

  // true where either clock has an edge at this time in ps
  function automatic bit clock_edge_at(longint time_ps);
    longint core_offset;
    longint fab_offset;
    core_offset = time_ps % core_period_ps;
    fab_offset = (time_ps - fab_phase_ps) % fab_period_ps;
    if (core_offset == 0 || core_offset == core_low_ps) begin
      return 1'b1;
    end
    return time_ps >= fab_phase_ps && (fab_offset == 0 || fab_offset == fab_low_ps);
  endfunction

  // hold a reset for its minimum length plus up to extra_ps, ending off every clock edge
  task automatic hold_reset(input bit core, input int extra_ps);
    longint now_ps;
    int length_ps;
    if (core) begin
      length_ps = (16 * core_period_ps > 5 * fab_period_ps) ? 16 * core_period_ps : 5 * fab_period_ps;
    end else begin
      length_ps = (4 * fab_period_ps > 8 * core_period_ps) ? 4 * fab_period_ps : 8 * core_period_ps;
    end
    length_ps += (extra_ps > 0) ? random_range(0, extra_ps) : 0;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    while (clock_edge_at(now_ps + length_ps)) begin
      length_ps++;
    end
    #(real'(length_ps) / 1000.0);
  endtask

  // wait a random time that never ends on a clock edge
  // The simulator (Verilator 5) loses a clock edge for a process that wakes in the edge's time step and then waits on that clock.
  task automatic random_delay(input int max_ps);
    longint now_ps;
    int delay_ps;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    delay_ps = random_range(1, max_ps);
    while (clock_edge_at(now_ps + delay_ps)) begin
      delay_ps++;
    end
    #(real'(delay_ps) / 1000.0);
  endtask

  task automatic assert_core_reset();
    random_delay(900);
    core_rst_n = 1'b0;
    core_state_seen = SEEN_NO;
    core_reset_since = core_cycle;
    for (int k = 0; k < item_count; k++) begin
      if (item_sent[k] && item_epoch[k] == epoch && item_rx[k] < data_vectors) begin
        item_cut[k] = 1'b1;
      end
    end
  endtask

  task automatic release_core_reset();
    random_delay(900);
    core_rst_n = 1'b1;
    core_reset_since = -1;
    previous_valid = 1'b0;
    core_state_seen = SEEN_MAYBE;
    core_restarted = 1'b1;
    restart_numbering(1'b0);
  endtask

  task automatic assert_fab_reset();
    random_delay(2400);
    fab_rst_n = 1'b0;
    ahb_checks_on = 1'b0;
    programmed_config = SLOT_CFG_RESET;
    if (core_state_seen == SEEN_YES) begin
      core_state_seen = SEEN_MAYBE;
    end
  endtask

  task automatic release_fab_reset();
    random_delay(2400);
    fab_rst_n = 1'b1;
  endtask

  // confirm that the core deals again, after which the numbering is exact
  task automatic confirm_core_running(input string what);
    bit quiet;
    wait_config_loaded(what);
    @(negedge core_clk);
    quiet = 1'b1;
    for (int k = 0; k < item_count; k++) begin
      if (item_sent[k] && item_epoch[k] == epoch && item_seen[k] != SEEN_NO) begin
        quiet = 1'b0;
      end
    end
    if (quiet && core_restarted) begin
      restart_numbering(1'b1);
    end
    core_restarted = 1'b0;
    core_state_seen = SEEN_YES;
    ahb_checks_on = 1'b1;
  endtask

  // bring the design out of reset and enable the dealer
  task automatic bring_up(input logic [31:0] slot_config);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    ahb_checks_on = 1'b0;
    core_state_seen = SEEN_NO;
    core_reset_since = core_cycle;
    hold_reset(1'b1, 3000);
    if (1'(random32())) begin
      release_fab_reset();
      fab_cycles(random_range(0, 6));
      release_core_reset();
    end else begin
      release_core_reset();
      core_cycles(random_range(0, 12));
      release_fab_reset();
    end
    fab_cycles(4);
    ahb_write(REG_SLOT_CFG, slot_config, 1'b0);
    ahb_write(REG_CTRL, 32'h1, 1'b0);
    confirm_core_running("bring-up");
  endtask

  // send one case slot, programming its configuration first
  int safe_vector = 48;

  task automatic wait_stream_room();
    forever begin
      if (command_queue.size() == 0 && (!command_active || command_index >= safe_vector)) begin
        break;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic program_slot(input int case_slot);
    if (case_config[case_slot] != programmed_config) begin
      ahb_write(REG_SLOT_CFG, case_config[case_slot], 1'b0);
      programmed_config = case_config[case_slot];
      wait_config_loaded("slot configuration");
    end
  endtask

  task automatic send_slot(input int case_slot, input int intent, input int expect_outcome, input int gap_permille,
                           input int skew0, input int skew1, input int skew2, input int skew3);
    int k;
    wait_stream_room();
    program_slot(case_slot);
    k = new_item(case_slot, KIND_FULL, SLOT_VECTORS, intent, expect_outcome);
    queue_slot(k, 4'hF, 0, 4'h0, gap_permille, skew0, skew1, skew2, skew3);
  endtask

  // slots that still owe beats: every one that must arrive, and every one that has begun
  function automatic int owed_slots();
    int count;
    count = 0;
    for (int k = 0; k < item_count; k++) begin
      if (item_sent[k] && !item_cut[k] && item_kind[k] != KIND_SHORT && item_expect[k] != EXPECT_NEVER && item_rx[k] < data_vectors &&
          (item_expect[k] == EXPECT_MUST || item_rx[k] > 0)) begin
        count++;
      end
    end
    return count;
  endfunction

  // wait until every slot owed has drained and the port has been quiet for a while
  // The quiet time must exceed a slot's QR phase, or a slot that a slice has yet to start is missed.
  task automatic drain(input int quiet_cycles, input int limit_cycles);
    longint start;
    start = core_cycle;
    while (!stream_idle()) begin
      @(negedge core_clk);
    end
    while ((owed_slots() > 0 || core_cycle - last_beat_cycle < quiet_cycles) && core_cycle - start < limit_cycles && !run_over) begin
      @(negedge core_clk);
    end
    $display("%0d ns: drained after %0d cycles, %0d beats so far", $time, core_cycle - start, beats_total);
  endtask

  // every slot complete, absent or cut; returns the number of dealt-looking slots that are absent
  int absent_slots = 0;

  function automatic void check_items();
    absent_slots = 0;
    for (int k = 0; k < item_count; k++) begin
      if (!item_sent[k] || item_cut[k] || item_kind[k] == KIND_SHORT) begin
        continue;
      end
      if (item_expect[k] == EXPECT_MUST && item_rx[k] != data_vectors) begin
        bench_fail($sformatf("slot item %0d (case slot %0d) lost: %0d of %0d beats left the port", k, item_case[k], item_rx[k], data_vectors));
      end else if (item_rx[k] != 0 && item_rx[k] != data_vectors) begin
        bench_fail($sformatf("slot item %0d (case slot %0d) incomplete: %0d of %0d beats left the port", k, item_case[k], item_rx[k], data_vectors));
      end else if (item_rx[k] == 0 && item_seen[k] == SEEN_YES && item_expect[k] != EXPECT_NEVER) begin
        absent_slots++;
      end
    end
  endfunction

  function automatic int seen_count(int kind, int first, int last);
    int count;
    count = 0;
    for (int k = first; k < last; k++) begin
      if (item_sent[k] && item_kind[k] == kind && item_seen[k] == SEEN_YES) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int maybe_count(int first, int last);
    int count;
    count = 0;
    for (int k = first; k < last; k++) begin
      if (item_sent[k] && item_seen[k] == SEEN_MAYBE) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic finish_run();
    check_items();
    if (fail_count == 0 && !run_over) begin
      $display("%0d ns: %s done, %0d beats checked, %0d slot items", $time, test_name, beats_total, item_count);
      run_over = 1'b1;
      $display("BENCH PASS");
    end else if (!run_over) begin
      run_over = 1'b1;
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    end
    $finish;
  endtask

  // skew patterns on the four feeds
  int pick_skew [4];

  // spread feeds over 0 to span cycles with the given feed latest, or a random one
  function automatic void choose_skews_latest(int span, int latest);
    int earliest;
    earliest = (latest + random_range(1, 3)) % 4;
    for (int f = 0; f < 4; f++) begin
      pick_skew[f] = random_range(0, span);
    end
    pick_skew[earliest] = 0;
    pick_skew[latest] = span;
  endfunction

  // spread feeds over 0 to span cycles, in a random order, with both ends used
  function automatic void choose_skews(int span);
    int order [4];
    int swap;
    int j;
    for (int f = 0; f < 4; f++) begin
      order[f] = f;
    end
    for (int f = 3; f > 0; f--) begin
      j = random_range(0, f);
      swap = order[f];
      order[f] = order[j];
      order[j] = swap;
    end
    pick_skew[order[0]] = 0;
    pick_skew[order[1]] = span;
    pick_skew[order[2]] = random_range(0, span);
    pick_skew[order[3]] = random_range(0, span);
  endfunction

  // queue a slot without touching the configuration
  function automatic int queue_case_slot(int case_slot, int intent, int expect_outcome, int gap_permille);
    int k;
    k = new_item(case_slot, KIND_FULL, SLOT_VECTORS, intent, expect_outcome);
    queue_slot(k, 4'hF, 0, 4'h0, gap_permille, pick_skew[0], pick_skew[1], pick_skew[2], pick_skew[3]);
    return k;
  endfunction

  task automatic send_case_slot(input int case_slot, input int intent, input int expect_outcome, input int gap_permille);
    wait_stream_room();
    program_slot(case_slot);
    void'(queue_case_slot(case_slot, intent, expect_outcome, gap_permille));
  endtask

  function automatic void set_ready_always();
    ready_mode = READY_ALWAYS;
  endfunction

  function automatic string default_case(string name);
    if (case_name != "") begin
      return case_name;
    end
    return name;
  endfunction

  // sustained workload: one vector a cycle on every feed, llr_ready high
  task automatic test_workload();
    int slots;
    longint offered;
    longint accepted;
    longint longest;
    longint output_span;
    longint start_ns;
    longint end_ns;
    longint start_cycle;
    watchdog_cycles = 45000;
    if (!load_case(default_case("base_workload"))) begin
      return;
    end
    slots = (case_slot_count < 24) ? 24 : case_slot_count;
    if (slots > 32) begin
      slots = 32;
    end
    for (int f = 0; f < 4; f++) begin
      pick_skew[f] = 0;
    end
    set_ready_always();
    bring_up(case_config[0]);
    programmed_config = case_config[0];

    // keep the stream unbroken from the first slot to the last
    start_ns = 0;
    start_cycle = core_cycle;
    for (int i = 0; i < slots; i++) begin
      send_case_slot(i % case_slot_count, SEEN_YES, EXPECT_MUST, 0);
      if (i == 0) begin
        stream_continuous = 1'b1;
        start_ns = $time;
      end
      if (i % 8 == 7) begin
        $display("%0d ns: workload: %0d of %0d slots queued, %0d beats", $time, i + 1, slots, beats_total);
      end
    end
    drain(200, 8000);
    stream_continuous = 1'b0;
    end_ns = $time;

    // figures
    offered = 0;
    accepted = 0;
    longest = 0;
    output_span = 0;
    for (int k = 0; k < item_count; k++) begin
      if (item_kind[k] == KIND_FULL && item_sent[k]) begin
        offered += data_vectors;
        accepted += item_rx[k];
        if (item_rx[k] == data_vectors) begin
          if (item_rx_last[k] - item_last_in[k] - 1 > longest) begin
            longest = item_rx_last[k] - item_last_in[k] - 1;
          end
          if (item_rx_last[k] - item_rx_first[k] + 1 > output_span) begin
            output_span = item_rx_last[k] - item_rx_first[k] + 1;
          end
        end
      end
    end
    if (starved_cycles != 0) begin
      bench_fail($sformatf("workload: the feeds paused for %0d cycles between slots, so the load was below one vector a cycle", starved_cycles));
    end
    read_counters();
    if (count_dealt != 16'(slots) || count_dropped != 0 || count_framing != 0 || count_deskew != 0) begin
      bench_fail($sformatf("workload: counters dealt %0d dropped %0d framing %0d deskew %0d, expected %0d 0 0 0",
                           count_dealt, count_dropped, count_framing, count_deskew, slots));
    end
    $display("FIGURE accepted_permille %0d", offered == 0 ? 0 : (accepted * 1000) / offered);
    $display("FIGURE slot_cycles %0d", longest);
    $display("FIGURE slot_output_cycles %0d", output_span);
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", end_ns);
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
  endtask

  // random and long backpressure on llr_ready
  task automatic test_backpressure();
    int slots;
    int first_item;
    int dropped_before;
    longint hold_start;
    watchdog_cycles = 60000;
    if (!load_case(default_case("base_workload"))) begin
      return;
    end
    slots = 24;
    for (int f = 0; f < 4; f++) begin
      pick_skew[f] = 0;
    end
    set_ready_always();
    bring_up(case_config[0]);
    programmed_config = case_config[0];
    read_counters();
    dropped_before = int'(count_dropped);
    first_item = item_count;

    if (seed % 2 == 0) begin
      // llr_ready low for 10,000 cycles from a random point of a slot
      ready_mode = READY_BURSTS;
      ready_high_cycles = 40;
      ready_low_cycles = 6;
      hold_start = core_cycle + random_range(600, 2600);
      fork
        begin
          while (core_cycle < hold_start) begin
            @(negedge core_clk);
          end
          ready_hold_low_until = core_cycle + 10000;
          $display("%0d ns: backpressure: llr_ready low from cycle %0d to %0d", $time, core_cycle, ready_hold_low_until);
        end
      join_none
    end

    for (int i = 0; i < slots; i++) begin
      // a new ready pattern every slot
      if (seed % 2 == 1 || i >= 20) begin
        case (i % 6)
          0: begin
            ready_mode = READY_RANDOM;
            ready_permille = random_range(300, 950);
          end
          1: begin
            // a grant blocked 3 cycles at a time
            ready_mode = READY_PERIODIC;
            ready_high_cycles = random_range(1, 13);
            ready_low_cycles = 3;
          end
          2: begin
            ready_mode = READY_BURSTS;
            ready_high_cycles = random_range(2, 64);
            ready_low_cycles = random_range(2, 200);
          end
          3: begin
            ready_mode = READY_PERIODIC;
            ready_high_cycles = 1;
            ready_low_cycles = random_range(1, 4);
          end
          4: begin
            ready_mode = READY_RANDOM;
            ready_permille = random_range(50, 500);
          end
          default: begin
            ready_mode = READY_ALWAYS;
          end
        endcase
      end
      send_case_slot(i % case_slot_count, SEEN_YES, EXPECT_MAY, 0);
      if (i % 6 == 5) begin
        $display("%0d ns: backpressure: %0d of %0d slots queued, %0d beats", $time, i + 1, slots, beats_total);
      end
    end

    // release the port and let every slice drain
    while (!stream_idle()) begin
      @(negedge core_clk);
    end
    while (seed % 2 == 0 && (core_cycle < hold_start || core_cycle < ready_hold_low_until)) begin
      @(negedge core_clk);
    end
    ready_hold_low_until = 0;
    set_ready_always();
    drain(1500, 15000);
    check_items();
    read_counters();
    $display("%0d ns: backpressure: %0d slots absent at the port, SLOTS_DROPPED rose by %0d", $time, absent_slots,
             int'(count_dropped) - dropped_before);
    if (int'(count_dropped) - dropped_before != absent_slots) begin
      bench_fail($sformatf("backpressure: %0d slots absent but SLOTS_DROPPED rose by %0d", absent_slots, int'(count_dropped) - dropped_before));
    end
    if (int'(count_dealt) != seen_count(KIND_FULL, 0, item_count) - absent_slots) begin
      bench_fail($sformatf("backpressure: SLOTS_DEALT %0d, expected %0d", count_dealt, seen_count(KIND_FULL, 0, item_count) - absent_slots));
    end

    // The long hold has had every slice process a slot from each buffer, so a buffer that is never freed again,
    // or a credit lost or gained, shows in the credit checks.
    if (seed % 2 == 0) begin
      check_credits();
    end
  endtask

  // skew, gaps, missing and extra strobes, short slots
  int expect_framing = 0;
  int expect_deskew = 0;

  function automatic int queue_special(int case_slot, int kind, int length, int intent, int expect_outcome,
                                       logic [3:0] strobe_feeds, int extra_index, logic [3:0] extra_feeds, int gap_permille);
    int k;
    k = new_item(case_slot, kind, length, intent, expect_outcome);
    queue_slot(k, strobe_feeds, extra_index, extra_feeds, gap_permille, pick_skew[0], pick_skew[1], pick_skew[2], pick_skew[3]);
    return k;
  endfunction

  task automatic wait_vector(input int k, input int index);
    while (!(command_active && int'(active_command.item) == k && command_index >= index) && !run_over) begin
      @(negedge core_clk);
    end
  endtask

  task automatic test_feeds();
    int slot_number;
    int feed;
    int k;
    int span;
    int late;
    watchdog_cycles = 70000;
    if (!load_case(default_case("base_workload"))) begin
      return;
    end
    ready_mode = READY_RANDOM;
    ready_permille = 900;
    for (int f = 0; f < 4; f++) begin
      pick_skew[f] = 0;
    end
    bring_up(case_config[0]);
    programmed_config = case_config[0];

    // align once, so that every later time-out counts
    send_case_slot(0, SEEN_YES, EXPECT_MUST, 0);
    slot_number = 1;

    if (seed % 2 == 1) begin
      // skew 0 to 8 in random feed orders, with valid gaps
      for (span = 0; span <= skew_limit; span++) begin
        wait_stream_room();
        queue_pause(24);
        choose_skews(span);
        $display("%0d ns: feeds: skew %0d %0d %0d %0d", $time, pick_skew[0], pick_skew[1], pick_skew[2], pick_skew[3]);
        send_case_slot(slot_number % case_slot_count, SEEN_YES, EXPECT_MUST, span * 5);
        slot_number++;
      end

      // skew 8 with each feed latest
      for (int latest = 0; latest < 4; latest++) begin
        wait_stream_room();
        queue_pause(24);
        choose_skews_latest(skew_limit, latest);
        $display("%0d ns: feeds: skew %0d %0d %0d %0d", $time, pick_skew[0], pick_skew[1], pick_skew[2], pick_skew[3]);
        send_case_slot(slot_number % case_slot_count, SEEN_YES, EXPECT_MUST, 0);
        slot_number++;
      end

      // the longest gap on the latest feed that the FIFOs absorb
      wait_stream_room();
      queue_pause(24);
      span = random_range(0, skew_limit);
      choose_skews(span);
      late = 0;
      for (int f = 0; f < 4; f++) begin
        if (pick_skew[f] == span) begin
          late = f;
        end
      end
      wait_stream_room();
      program_slot(slot_number % case_slot_count);
      k = queue_case_slot(slot_number % case_slot_count, SEEN_YES, EXPECT_MUST, 0);
      slot_number++;
      wait_vector(k, random_range(40, 400));
      feed_hold_until[late] = core_cycle + 15 - span;
      $display("%0d ns: feeds: skew %0d, feed %0d without valid for %0d cycles", $time, span, late, 15 - span);

      // a strobe missing on one feed, then twice on one feed
      wait_stream_room();
      queue_pause(24);
      choose_skews(random_range(0, skew_limit));
      feed = random_range(0, 3);
      $display("%0d ns: feeds: strobe missing on feed %0d", $time, feed);
      wait_stream_room();
      program_slot(slot_number % case_slot_count);
      void'(queue_special(slot_number % case_slot_count, KIND_FULL, SLOT_VECTORS, SEEN_NO, EXPECT_NEVER, 4'hF & ~(4'h1 << feed), 0, 4'h0, 0));
      expect_deskew++;
      slot_number++;
      send_case_slot(slot_number % case_slot_count, SEEN_YES, EXPECT_MUST, 0);
      slot_number++;
      for (int i = 0; i < 2; i++) begin
        wait_stream_room();
        program_slot(slot_number % case_slot_count);
        void'(queue_special(slot_number % case_slot_count, KIND_FULL, SLOT_VECTORS, SEEN_NO, EXPECT_NEVER, 4'hF & ~(4'h1 << feed), 0, 4'h0, 0));
        expect_deskew++;
        slot_number++;
      end
      send_case_slot(slot_number % case_slot_count, SEEN_YES, EXPECT_MUST, 0);
      slot_number++;

      // a strobe on one feed only, inside a slot: a time-out, then an early strobe
      feed = random_range(0, 3);
      wait_stream_room();
      program_slot(slot_number % case_slot_count);
      void'(queue_special(slot_number % case_slot_count, KIND_FULL, SLOT_VECTORS, SEEN_YES, EXPECT_NEVER, 4'hF, random_range(40, 470), 4'h1 << feed, 0));
      expect_deskew++;
      expect_framing++;
      slot_number++;
      $display("%0d ns: feeds: extra strobe on feed %0d", $time, feed);
      send_case_slot(slot_number % case_slot_count, SEEN_YES, EXPECT_MUST, 0);
      slot_number++;

      // double strobes and short slots, each aborted by the next strobe
      for (int i = 0; i < 4; i++) begin
        int length;
        case (i)
          0: length = 1;
          1: length = random_range(2, 12);
          2: length = random_range(13, 300);
          default: length = 511;
        endcase
        wait_stream_room();
        program_slot(slot_number % case_slot_count);
        void'(queue_special(slot_number % case_slot_count, KIND_SHORT, length, SEEN_YES, EXPECT_NEVER, 4'hF, 0, 4'h0, 0));
        expect_framing++;
        slot_number++;
        $display("%0d ns: feeds: slot of %0d vectors", $time, length);
        send_case_slot(slot_number % case_slot_count, SEEN_YES, EXPECT_MUST, 20);
        slot_number++;
      end
    end else begin
      // skew 9 to 16: the slot is lost with two time-outs
      for (span = skew_limit + 1; span <= 16; span++) begin
        wait_stream_room();
        queue_pause(40);
        choose_skews(span);
        $display("%0d ns: feeds: skew %0d %0d %0d %0d", $time, pick_skew[0], pick_skew[1], pick_skew[2], pick_skew[3]);
        send_case_slot(slot_number % case_slot_count, SEEN_NO, EXPECT_NEVER, 0);
        expect_deskew += 2;
        slot_number++;
      end

      // back within the limit: the feeds align at the next strobe
      wait_stream_room();
      queue_pause(40);
      choose_skews(random_range(0, skew_limit));
      $display("%0d ns: feeds: skew %0d %0d %0d %0d", $time, pick_skew[0], pick_skew[1], pick_skew[2], pick_skew[3]);
      for (int i = 0; i < 3; i++) begin
        send_case_slot(slot_number % case_slot_count, SEEN_YES, EXPECT_MUST, 10);
        slot_number++;
      end
    end

    drain(1500, 15000);
    check_items();
    read_counters();
    check_feed_counters();

    if (seed % 2 == 0) begin
      // a core reset released while the skew is beyond the limit, then back within it
      wait_stream_room();
      queue_pause(40);
      choose_skews(random_range(skew_limit + 1, 16));
      $display("%0d ns: feeds: core reset during skew %0d %0d %0d %0d", $time, pick_skew[0], pick_skew[1], pick_skew[2], pick_skew[3]);
      fork
        begin
          for (int i = 0; i < 3; i++) begin
            wait_stream_room();
            void'(queue_case_slot(programmed_slot(), SEEN_NO, EXPECT_NEVER, 0));
          end
        end
        begin
          core_cycles(random_range(200, 900));
          assert_core_reset();
          hold_reset(1'b1, 0);
          release_core_reset();
          confirm_core_running("core reset during skew beyond the limit");
        end
      join
      wait_stream_room();
      queue_pause(40);
      choose_skews(random_range(0, skew_limit));
      for (int i = 0; i < 3; i++) begin
        send_case_slot(slot_number % case_slot_count, SEEN_YES, EXPECT_MUST, 0);
        slot_number++;
      end
      drain(1500, 15000);
      check_items();
      read_counters();
      if (count_deskew != 0 || count_framing != 0 || count_dropped != 0 || int'(count_dealt) != 3) begin
        bench_fail($sformatf("feeds: after the core reset, counters dealt %0d dropped %0d framing %0d deskew %0d, expected 3 0 0 0",
                             count_dealt, count_dropped, count_framing, count_deskew));
      end
    end
  endtask

  // the case slot whose configuration the core holds
  function automatic int programmed_slot();
    int s;
    s = find_case_slot(programmed_config, 0);
    return (s < 0) ? 0 : s;
  endfunction

  function automatic void check_feed_counters();
    if (int'(count_framing) != expect_framing) begin
      bench_fail($sformatf("feeds: FRAMING_ERRORS %0d, expected %0d", count_framing, expect_framing));
    end
    if (int'(count_deskew) != expect_deskew) begin
      bench_fail($sformatf("feeds: DESKEW_ERRORS %0d, expected %0d", count_deskew, expect_deskew));
    end
    if (count_dropped != 0) begin
      bench_fail($sformatf("feeds: SLOTS_DROPPED %0d, expected 0", count_dropped));
    end
    if (int'(count_dealt) != seen_count(KIND_FULL, 0, item_count) + seen_count(KIND_SHORT, 0, item_count)) begin
      bench_fail($sformatf("feeds: SLOTS_DEALT %0d, expected %0d", count_dealt,
                           seen_count(KIND_FULL, 0, item_count) + seen_count(KIND_SHORT, 0, item_count)));
    end
  endfunction

  // a slot that shows the core's configuration, on a quiet stream
  task automatic probe_slot(input int case_slot, input string what, input bit first_after_reset);
    int k;
    longint start;
    wait_stream_room();
    k = queue_case_slot(case_slot, SEEN_YES, EXPECT_MUST, 0);
    start = core_cycle;
    while (item_rx[k] < 4 && core_cycle - start < 5000 && !run_over) begin
      @(negedge core_clk);
    end
    if (item_rx[k] < 4) begin
      bench_fail($sformatf("%s: slot item %0d (case slot %0d) gave %0d beats in 5000 cycles", what, k, case_slot, item_rx[k]));
    end
    if (first_after_reset && seq_item[0] != k) begin
      bench_fail($sformatf("%s: the first slot after a core reset did not carry sequence number 0", what));
    end
  endtask

  // the case slots that show one configuration from another
  int slot_a = -1;
  int slot_b = -1;
  int slot_default = -1;

  function automatic bit pick_reset_slots();
    slot_default = find_case_slot(SLOT_CFG_RESET, 0);
    for (int s = 0; s < case_slot_count; s++) begin
      if (slot_a < 0 && case_config[s] != SLOT_CFG_RESET && case_config[s][3:0] != 0) begin
        slot_a = s;
      end
    end
    for (int s = 0; s < case_slot_count; s++) begin
      if (slot_a >= 0 && slot_b < 0 && case_config[s] != SLOT_CFG_RESET && case_config[s][3:0] != 0 &&
          case_config[s][3:0] != case_config[slot_a][3:0]) begin
        slot_b = s;
      end
    end
    if (slot_a < 0 || slot_b < 0 || slot_default < 0) begin
      bench_fail("resets: the case needs two slots with different non-default user masks and one with SLOT_CFG 0000200F");
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // resets alone, together, mid-traffic, at minimum length and during transfers
  task automatic test_resets();
    int k;
    int first_cycle;
    logic [31:0] value;
    watchdog_cycles = 90000;
    if (!load_case(default_case("base_reset")) || !pick_reset_slots()) begin
      return;
    end
    for (int f = 0; f < 4; f++) begin
      pick_skew[f] = 0;
    end
    ready_mode = READY_RANDOM;
    ready_permille = 850;

    if (seed == 3) begin
      // from the state that the simulator's random start left, both resets at their minimum together
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      core_state_seen = SEEN_NO;
      core_reset_since = 0;
      hold_reset(1'b1, 0);
      fork
        release_core_reset();
        release_fab_reset();
      join
      ahb_write(REG_SLOT_CFG, case_config[slot_a], 1'b0);
      ahb_write(REG_CTRL, 32'h1, 1'b0);
      programmed_config = case_config[slot_a];
      confirm_core_running("random start");
    end else begin
      bring_up(case_config[slot_a]);
      programmed_config = case_config[slot_a];
    end

    if (seed == 1) begin
      // core reset alone in mid-traffic, slots of one configuration on every feed
      $display("%0d ns: resets: core reset in mid-traffic", $time);
      choose_skews(random_range(0, skew_limit));
      fork
        begin
          for (int i = 0; i < 14; i++) begin
            wait_stream_room();
            void'(queue_case_slot(find_case_slot(case_config[slot_a], i), SEEN_YES, EXPECT_MUST, 10));
          end
        end
        begin
          core_cycles(random_range(3500, 5500));
          assert_core_reset();
          fab_cycles(8);
          ahb_read(REG_SLOTS_DEALT, value, 1'b1);
          ahb_check(REG_STATUS, 32'h3, 32'h2, "STATUS during a core reset");
          ahb_write(REG_SLOT_CFG, case_config[slot_a], 1'b0);
          release_core_reset();
          confirm_core_running("core reset in mid-traffic");
        end
      join
      drain(1500, 10000);

      // core reset at its minimum on a quiet stream: a write during it, a slot in its first cycles
      first_cycle = random_range(0, 7);
      $display("%0d ns: resets: core reset at minimum length, slot strobe %0d cycles after it", $time, first_cycle + 1);
      assert_core_reset();
      fork
        hold_reset(1'b1, 0);
        begin
          fab_cycles(1);
          ahb_write(REG_SLOT_CFG, case_config[slot_b], 1'b0);
          ahb_read(REG_FRAMING_ERRORS, value, 1'b1);
        end
      join
      programmed_config = case_config[slot_b];
      core_rst_n = 1'b1;
      core_reset_since = -1;
      previous_valid = 1'b0;
      core_state_seen = SEEN_NO;
      core_restarted = 1'b1;
      restart_numbering(1'b0);
      core_cycles(first_cycle);
      k = new_item(slot_b, KIND_FULL, SLOT_VECTORS, SEEN_NO, EXPECT_NEVER);
      queue_slot(k, 4'hF, 0, 4'h0, 0, 0, 0, 0, 0);
      ahb_check(REG_STATUS, 32'h1, 32'h0, "STATUS right after a core reset");
      core_cycles(12 - first_cycle);
      core_state_seen = SEEN_MAYBE;
      while (!stream_idle()) begin
        @(negedge core_clk);
      end
      confirm_core_running("core reset on a quiet stream");
      probe_slot(slot_b, "first slot after a core reset", 1'b1);
      drain(200, 6000);

      // fabric reset alone at its minimum in mid-traffic, then a write in each of its first four cycles
      for (int cycle = 0; cycle < 4; cycle++) begin
        $display("%0d ns: resets: fabric reset in mid-traffic, write %0d cycles after it", $time, cycle);
        program_slot(slot_b);
        fork
          begin
            for (int i = 0; i < 3; i++) begin
              wait_stream_room();
              void'(queue_case_slot(slot_b, SEEN_YES, EXPECT_MUST, 0));
            end
          end
          begin
            core_cycles(random_range(400, 1200));
            assert_fab_reset();
            hold_reset(1'b0, 0);
            fab_rst_n = 1'b1;
            fab_cycles(cycle);
            ahb_write(REG_SLOT_CFG, case_config[slot_b], 1'b0);
            ahb_check(REG_SLOT_CFG, 32'hFFFF_FFFF, case_config[slot_b], "SLOT_CFG written right after a fabric reset");
            ahb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a fabric reset");
            programmed_config = case_config[slot_b];
            ahb_write(REG_CTRL, 32'h1, 1'b0);
            confirm_core_running("fabric reset in mid-traffic");
          end
        join
      end
      drain(1500, 10000);

      // both resets together at minimum length, released in each order
      for (int order = 0; order < 3; order++) begin
        $display("%0d ns: resets: both resets at minimum length, release order %0d", $time, order);
        fork
          assert_core_reset();
          assert_fab_reset();
        join
        fork
          hold_reset(1'b1, 0);
          hold_reset(1'b0, 0);
        join
        case (order)
          0: begin
            release_core_reset();
            fab_cycles(random_range(0, 3));
            release_fab_reset();
          end
          1: begin
            release_fab_reset();
            fab_cycles(random_range(0, 3));
            ahb_write(REG_SLOT_CFG, case_config[slot_a], 1'b0);
            ahb_check(REG_SLOT_CFG, 32'hFFFF_FFFF, case_config[slot_a], "SLOT_CFG with the core in reset");
            ahb_read(REG_SLOTS_DEALT, value, 1'b1);
            release_core_reset();
          end
          default: begin
            fork
              release_core_reset();
              release_fab_reset();
            join
          end
        endcase
        ahb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a fabric reset");
        ahb_write(REG_SLOT_CFG, case_config[slot_a], 1'b0);
        ahb_write(REG_CTRL, 32'h1, 1'b0);
        programmed_config = case_config[slot_a];
        confirm_core_running("both resets");
        probe_slot(slot_a, "first slot after both resets", 1'b1);
      end
      drain(200, 6000);
      read_counters();
    end else begin
      // a reset at its minimum in each cycle of a configuration transfer
      for (int offset = seed % 2; offset < 36; offset += 2) begin
        int case_slot;
        case_slot = (offset % 4 < 2) ? slot_a : slot_b;
        ahb_write(REG_SLOT_CFG, case_config[case_slot], 1'b0);
        programmed_config = case_config[case_slot];
        core_cycles(offset);
        assert_core_reset();
        hold_reset(1'b1, 0);
        release_core_reset();
        confirm_core_running("core reset during a transfer");
        probe_slot(case_slot, $sformatf("core reset %0d core cycles into a transfer", offset), 1'b1);
        if (offset % 12 >= 10) begin
          $display("%0d ns: resets: core reset at transfer offsets up to %0d done", $time, offset);
        end
      end
      for (int offset = seed % 2; offset < 12; offset += 2) begin
        ahb_write(REG_SLOT_CFG, case_config[(offset % 4 < 2) ? slot_a : slot_b], 1'b0);
        fab_cycles(offset);
        assert_fab_reset();
        hold_reset(1'b0, 0);
        release_fab_reset();
        ahb_check(REG_SLOT_CFG, 32'hFFFF_FFFF, SLOT_CFG_RESET, "SLOT_CFG after a fabric reset");
        ahb_write(REG_CTRL, 32'h1, 1'b0);
        confirm_core_running("fabric reset during a transfer");
        probe_slot(slot_default, $sformatf("fabric reset %0d fabric cycles into a transfer", offset), 1'b0);
      end
      $display("%0d ns: resets: fabric reset at every transfer offset done", $time);
      drain(200, 6000);
    end
  endtask

  // registers, responses, wait states and mid-slot changes
  task automatic test_config();
    logic [31:0] value;
    bit error;
    int slot_x;
    int slot_y;
    int k;
    watchdog_cycles = 60000;
    if (!load_case(default_case("base_workload"))) begin
      return;
    end
    for (int f = 0; f < 4; f++) begin
      pick_skew[f] = 0;
    end
    set_ready_always();

    // fabric out of reset, core held
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_reset_since = 0;
    core_state_seen = SEEN_NO;
    hold_reset(1'b0, 2000);
    release_fab_reset();
    fab_cycles(6);
    ahb_checks_on = 1'b1;
    ahb_check(REG_ID, 32'hFFFF_FFFF, data_vectors == 464 ? 32'h4D55_4402 : 32'h4D55_4401, "ID");
    ahb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    ahb_check(REG_SLOT_CFG, 32'hFFFF_FFFF, SLOT_CFG_RESET, "SLOT_CFG reset value");
    ahb_check(REG_STATUS, 32'hFFFF_FFFF, 32'h2, "STATUS with the core in reset");
    ahb_read(REG_SLOTS_DEALT, value, 1'b1);
    ahb_read(REG_DESKEW_ERRORS, value, 1'b1);

    // field widths
    ahb_write(REG_CTRL, 32'hFFFF_FFFF, 1'b0);
    ahb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL written with ones");
    ahb_write(REG_CTRL, 32'h0, 1'b0);
    ahb_write(REG_SLOT_CFG, 32'hFFFF_FFFF, 1'b0);
    ahb_check(REG_SLOT_CFG, 32'hFFFF_FFFF, SLOT_CFG_FIELDS, "SLOT_CFG written with ones");
    ahb_write(REG_SLOT_CFG, 32'h0, 1'b0);
    ahb_check(REG_SLOT_CFG, 32'hFFFF_FFFF, 32'h0, "SLOT_CFG written with zeros");

    // ERROR responses
    $display("%0d ns: config: ERROR responses", $time);
    ahb_read(12'h020, value, 1'b1);
    ahb_write(12'h024, 32'h1, 1'b1);
    ahb_read(12'hFFC, value, 1'b1);
    ahb_write(12'h808, 32'h1, 1'b1);
    ahb_write(12'h006, 32'h1, 1'b1);
    ahb_read(12'h00A, value, 1'b1);
    ahb_write(REG_ID, 32'h0, 1'b1);
    ahb_write(REG_STATUS, 32'h0, 1'b1);
    ahb_write(REG_SLOTS_DEALT, 32'h0, 1'b1);
    ahb_write(REG_DESKEW_ERRORS, 32'h0, 1'b1);
    ahb_transfer(1'b0, REG_CTRL, 32'h0, 3'd0, value, error);
    if (!error) begin
      bench_fail("config: byte read of CTRL without ERROR");
    end
    ahb_transfer(1'b1, REG_SLOT_CFG, 32'h0000_1234, 3'd1, value, error);
    if (!error) begin
      bench_fail("config: halfword write of SLOT_CFG without ERROR");
    end
    ahb_transfer(1'b1, REG_SLOT_CFG, 32'h0000_1234, 3'd3, value, error);
    if (!error) begin
      bench_fail("config: doubleword write of SLOT_CFG without ERROR");
    end
    ahb_check(REG_SLOT_CFG, 32'hFFFF_FFFF, 32'h0, "SLOT_CFG after refused writes");

    // a transfer addressed to another slave, then wait states from another slave
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_SLOT_CFG;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_0ABC;
    other_slave_active = 1'b1;
    other_slave_ready = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_SLOT_CFG;
    ahb_hwrite = 1'b1;
    fab_cycles(3);
    other_slave_ready = 1'b1;
    @(negedge fab_clk);
    other_slave_active = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_0123;
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
    end
    fab_cycles(1);
    ahb_check(REG_SLOT_CFG, 32'hFFFF_FFFF, 32'h0000_0123, "SLOT_CFG after a write held by another slave's wait states");

    // BUSY does nothing
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b01;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h1;
    fab_cycles(1);
    ahb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a BUSY transfer");

    // back-to-back write and read of one register
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    while (!ahb_hready) begin
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hwdata = 32'h1;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b0;
    while (!ahb_hready) begin
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (!ahb_hready) begin
      @(negedge fab_clk);
    end
    if (ahb_hrdata != 32'h1 || ahb_hresp) begin
      bench_fail($sformatf("config: read right behind a write of CTRL returned %08h", ahb_hrdata));
    end
    fab_cycles(1);
    ahb_write(REG_CTRL, 32'h0, 1'b0);

    // a write taken by the bus during a fabric reset has no effect
    $display("%0d ns: config: write taken by the bus during a fabric reset", $time);
    assert_fab_reset();
    fab_cycles(3);
    other_slave_active = 1'b1;
    other_slave_ready = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_SLOT_CFG;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    other_slave_active = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_0456;
    hold_reset(1'b0, 0);
    release_fab_reset();
    k = 0;
    @(negedge fab_clk);
    while (!ahb_hreadyout && k < 16) begin
      @(negedge fab_clk);
      k++;
    end
    if (!ahb_hreadyout || ahb_hresp) begin
      bench_fail("config: a transfer taken during a fabric reset did not end with OKAY after it");
    end
    fab_cycles(1);
    ahb_checks_on = 1'b1;
    ahb_check(REG_SLOT_CFG, 32'hFFFF_FFFF, SLOT_CFG_RESET, "SLOT_CFG after a write taken during a fabric reset");

    // core out of reset: enable and deal
    $display("%0d ns: config: core out of reset", $time);
    release_core_reset();
    ahb_write(REG_SLOT_CFG, case_config[0], 1'b0);
    programmed_config = case_config[0];
    ahb_write(REG_CTRL, 32'h1, 1'b0);
    confirm_core_running("config");
    read_counters();
    if (count_dealt != 0 || count_dropped != 0 || count_framing != 0 || count_deskew != 0) begin
      bench_fail("config: counters not zero after reset");
    end

    // the next slot's configuration written while a slot's descriptor is still on the bus
    slot_x = 0;
    for (int i = 0; i < 6; i++) begin
      int at_vector;
      slot_y = (slot_x + 1) % case_slot_count;
      wait_stream_room();
      program_slot(slot_x);
      k = queue_case_slot(slot_x, SEEN_YES, EXPECT_MUST, 0);
      at_vector = (i < 4) ? random_range(1, 12) : random_range(13, 400);
      wait_vector(k, at_vector);
      ahb_write(REG_SLOT_CFG, case_config[slot_y], 1'b0);
      programmed_config = case_config[slot_y];
      $display("%0d ns: config: SLOT_CFG for the next slot written at vector %0d", $time, at_vector);
      slot_x = slot_y;
    end
    send_case_slot(slot_x, SEEN_YES, EXPECT_MUST, 0);

    // dealer disabled and enabled again in mid-traffic
    $display("%0d ns: config: CTRL.enable cleared and set in mid-traffic", $time);
    wait_stream_room();
    ahb_write(REG_CTRL, 32'h0, 1'b0);
    wait_config_loaded("enable cleared");
    for (int i = 0; i < 2; i++) begin
      wait_stream_room();
      void'(queue_case_slot((slot_x + 1 + i) % case_slot_count, SEEN_NO, EXPECT_NEVER, 0));
    end
    slot_x = (slot_x + 3) % case_slot_count;
    wait_stream_room();
    program_slot(slot_x);
    k = queue_case_slot(slot_x, SEEN_NO, EXPECT_NEVER, 0);
    wait_vector(k, random_range(1, 400));
    core_state_seen = SEEN_MAYBE;
    ahb_write(REG_CTRL, 32'h1, 1'b0);
    confirm_core_running("enable set");
    for (int i = 1; i <= 3; i++) begin
      send_case_slot((slot_x + i) % case_slot_count, SEEN_YES, EXPECT_MUST, 0);
    end
    drain(1500, 10000);
    read_counters();
    if (int'(count_dealt) != seen_count(KIND_FULL, 0, item_count)) begin
      bench_fail($sformatf("config: SLOTS_DEALT %0d, expected %0d", count_dealt, seen_count(KIND_FULL, 0, item_count)));
    end

    // a core reset clears the counters
    assert_core_reset();
    hold_reset(1'b1, 0);
    release_core_reset();
    confirm_core_running("counter clear");
    read_counters();
    if (count_dealt != 0 || count_framing != 0 || count_deskew != 0 || count_dropped != 0) begin
      bench_fail("config: counters not cleared by a core reset");
    end
  endtask

  // split a comma-separated list of names
  function automatic void split_names(input string text, ref string names [$]);
    string name;
    name = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(text[i])};
      end
    end
    if (name != "") begin
      names.push_back(name);
    end
  endfunction

  // every slot of several cases in turn, port always ready
  task automatic test_cases();
    string names [$];
    watchdog_cycles = 60000;
    split_names(case_name, names);
    if (names.size() == 0) begin
      bench_fail("cases: no case named with +case=");
      return;
    end
    for (int f = 0; f < 4; f++) begin
      pick_skew[f] = 0;
    end
    set_ready_always();
    foreach (names[n]) begin
      if (!load_case(names[n])) begin
        return;
      end
      if (n == 0) begin
        bring_up(case_config[0]);
        programmed_config = case_config[0];
      end
      for (int i = 0; i < case_slot_count; i++) begin
        send_case_slot(i, SEEN_YES, EXPECT_MUST, 0);
      end
      drain(200, 8000);
      check_items();
      $display("%0d ns: cases: %s done, %0d beats so far", $time, names[n], beats_total);
    end
  endtask

  // train of one-vector slots
  function automatic int queue_train(int case_slot, int length);
    int k;
    k = new_item(case_slot, KIND_SHORT, length, SEEN_YES, EXPECT_NEVER);
    item_train[k] = 1'b1;
    queue_slot(k, 4'hF, 0, 4'h0, 0, 0, 0, 0, 0);
    return k;
  endfunction

  // end a train after its next vector
  function automatic void stop_train(int k);
    if (command_active && int'(active_command.item) == k && command_index + 1 < int'(active_command.length)) begin
      active_command.length = 32'(command_index + 1);
      item_length[k] = command_index + 1;
    end
  endfunction

  // counters since the last read_counters
  int dealt_mark = 0;
  int dropped_mark = 0;
  int framing_mark = 0;

  task automatic check_counter_steps(input string what, input int dealt, input int dropped, input int dealt_or_dropped,
                                     input int framing);
    int dealt_step;
    int dropped_step;
    int framing_step;
    read_counters();
    dealt_step = int'(count_dealt) - dealt_mark;
    dropped_step = int'(count_dropped) - dropped_mark;
    framing_step = int'(count_framing) - framing_mark;
    $display("%0d ns: credits: %s: %0d dealt, %0d dropped, %0d framing errors", $time, what, dealt_step, dropped_step, framing_step);
    if ((dealt >= 0 && dealt_step != dealt) || (dropped >= 0 && dropped_step != dropped) ||
        dealt_step + dropped_step != dealt_or_dropped || framing_step != framing || count_deskew != 0) begin
      bench_fail($sformatf("credits: %s: %0d dealt, %0d dropped, %0d framing and %0d deskew errors; expected %0d, %0d, %0d together, %0d and 0",
                           what, dealt_step, dropped_step, framing_step, count_deskew, dealt, dropped, dealt_or_dropped, framing));
    end
    dealt_mark = int'(count_dealt);
    dropped_mark = int'(count_dropped);
    framing_mark = int'(count_framing);
  endtask

  // slot credits after the long hold
  task automatic check_credits();
    int fill_item;
    int train;
    int train_length;
    bit waiting;
    set_ready_always();
    read_counters();
    dealt_mark = int'(count_dealt);
    dropped_mark = int'(count_dropped);
    framing_mark = int'(count_framing);

    // Fill both buffers of every slice with the port held. Each slice must take exactly two slots, and no strobe
    // of the train behind them may find a credit.
    $display("%0d ns: credits: 16 slots with llr_ready held low", $time);
    ready_hold_low_until = 64'h7FFF_FFFF_FFFF_FFFF;
    fill_item = item_count;
    for (int i = 0; i < 16; i++) begin
      send_case_slot(i % case_slot_count, SEEN_YES, EXPECT_MUST, 0);
    end
    wait_stream_room();
    void'(queue_train(programmed_slot(), 16));
    while (!stream_idle()) begin
      @(negedge core_clk);
    end
    check_counter_steps("fill", 16, 16, 32, 15);

    // Release the port under a strobe in every cycle, so that each slice is offered a one-vector slot every 8
    // cycles. A credit returned while the slot in the other buffer still waits for its QR sequence would start a
    // reception that clears the waiting slot's correlator results, and its beats would then differ from the model.
    $display("%0d ns: credits: llr_ready released under a strobe every cycle", $time);
    train = queue_train(programmed_slot(), 12000);
    while (!(command_active && int'(active_command.item) == train) && !run_over) begin
      @(negedge core_clk);
    end
    ready_hold_low_until = 0;

    // end the train once the second slot of every slice has begun to leave the port
    waiting = 1'b1;
    while (waiting && command_active && int'(active_command.item) == train && !run_over) begin
      @(negedge core_clk);
      waiting = 1'b0;
      for (int k = fill_item + 8; k < fill_item + 16; k++) begin
        if (item_rx[k] == 0) begin
          waiting = 1'b1;
        end
      end
    end
    if (waiting) begin
      bench_fail("credits: the train ended before every slice's second slot reached the port");
    end
    stop_train(train);
    while (!stream_idle()) begin
      @(negedge core_clk);
    end
    train_length = item_length[train];
    $display("%0d ns: credits: train of %0d strobes ended, every slice's second slot is on the port", $time, train_length);

    // Every slice now has at least one free buffer and its credit, so each strobe of a train of 32-vector slots,
    // which reaches a slice every 256 cycles, must be dealt.
    check_counter_steps("release", -1, -1, train_length, train_length);
    $display("%0d ns: credits: 16 slots of 32 vectors", $time);
    for (int i = 0; i < 16; i++) begin
      void'(queue_special(programmed_slot(), KIND_SHORT, 32, SEEN_YES, EXPECT_NEVER, 4'hF, 0, 4'h0, 0));
    end
    while (!stream_idle()) begin
      @(negedge core_clk);
    end
    check_counter_steps("one free buffer", 16, 0, 16, 16);

    // Cut the second slots with a core reset once each has given 64 beats, instead of draining them. A slot whose
    // correlator results were cleared differs from the model from its first beat.
    waiting = 1'b1;
    while (waiting && !run_over) begin
      @(negedge core_clk);
      waiting = 1'b0;
      for (int k = fill_item + 8; k < fill_item + 16; k++) begin
        if (item_rx[k] < 64) begin
          waiting = 1'b1;
        end
      end
    end
    assert_core_reset();
    hold_reset(1'b1, 0);
    release_core_reset();
  endtask

  // back-to-back counter reads across the first snapshot after a reset
  int train_count = 0;
  int window_count = 0;
  int race_count = 0;
  int rule_breaks = 0;

  // Print the first break of the response rules as a failure and the others as plain lines, so that a
  // run shows every break of one cause before its summary fails it.
  function automatic void train_break(string what, string text);
    if (rule_breaks == 0) begin
      bench_fail($sformatf("counter_error: %s: %s", what, text));
    end else begin
      $display("%0d ns: counter_error: %s: %s", $time, what, text);
    end
    rule_breaks++;
  endfunction

  // Hold a word read of SLOTS_DEALT in the address phase, with ahb_hready driven from ahb_hreadyout, until two
  // reads after the first ERROR answer OKAY, and judge the response in every fabric cycle. A read before the
  // first ERROR must return old_count, and one after it new_count.
  task automatic counter_read_train(input string what, input int start_cycles, input logic [31:0] old_count,
                                    input logic [31:0] new_count);
    bit presenting;
    bit taken;
    bit second;
    int errors;
    int okays;
    int cycles;
    logic response;
    logic ready;
    logic [31:0] data;
    logic [31:0] expected;

    // present the first read
    fab_cycles(start_cycles);
    ahb_checks_on = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_SLOTS_DEALT;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    presenting = 1'b1;
    taken = 1'b0;
    second = 1'b0;
    errors = 0;
    okays = 0;
    cycles = 0;
    train_count++;

    forever begin
      response = ahb_hresp;
      ready = ahb_hreadyout;
      data = ahb_hrdata;

      // judge the cycle that the last rising edge began
      if (second) begin
        if (!(response && ready && data == 32'h0)) begin
          if (!response && ready) begin
            race_count++;
          end
          train_break(what, $sformatf("second cycle of an ERROR at fabric cycle %0d: hresp %0b hreadyout %0b hrdata %08h, expected 1 1 00000000",
                                      fab_cycle, response, ready, data));
        end
      end else if (taken) begin
        expected = (errors > 0) ? new_count : old_count;
        if (response && !ready) begin
          if (data != 32'h0) begin
            train_break(what, $sformatf("first cycle of an ERROR at fabric cycle %0d: hrdata %08h, expected 0", fab_cycle, data));
          end
          if (okays > 0) begin
            train_break(what, $sformatf("ERROR at fabric cycle %0d after %0d OKAY reads of the new snapshot", fab_cycle, okays));
          end
          errors++;
        end else if (!response && ready) begin
          if (data != expected) begin
            train_break(what, $sformatf("OKAY read at fabric cycle %0d returns %08h, expected %08h", fab_cycle, data, expected));
          end
          if (errors > 0) begin
            if (okays == 0) begin
              window_count++;
            end
            okays++;
          end
        end else begin
          train_break(what, $sformatf("first data cycle at fabric cycle %0d: hresp %0b hreadyout %0b", fab_cycle, response, ready));
        end
      end else if (response || data != 32'h0) begin
        train_break(what, $sformatf("outside a data phase at fabric cycle %0d: hresp %0b hrdata %08h", fab_cycle, response, data));
      end
      if (!presenting) begin
        break;
      end

      // end with two reads of the new snapshot
      if (okays >= 2 || cycles >= 64) begin
        presenting = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      second = response && !ready;
      taken = presenting && ready;
      @(negedge fab_clk);
      cycles++;
    end
    fab_aligned_time = $realtime;
    ahb_checks_on = 1'b1;
    $display("%0d ns: counter_error: %s: %0d ERROR reads, then %0d OKAY in %0d fabric cycles", $time, what, errors, okays, cycles);
    if (errors == 0) begin
      bench_fail($sformatf("counter_error: %s: no read got ERROR, so the train began after the first snapshot", what));
    end else if (okays == 0) begin
      bench_fail($sformatf("counter_error: %s: no OKAY read in %0d fabric cycles", what, cycles));
    end
  endtask

  // ERROR responses whose snapshot arrives between their two cycles
  task automatic test_counter_error();
    int case_slot;
    watchdog_cycles = core_cycle + 20000;
    if (!load_case(default_case("base_reset"))) begin
      return;
    end
    case_slot = find_case_slot(SLOT_CFG_RESET, 0);
    if (case_slot < 0) begin
      bench_fail("counter_error: the case needs a slot with SLOT_CFG 0000200F");
      return;
    end
    for (int f = 0; f < 4; f++) begin
      pick_skew[f] = 0;
    end
    set_ready_always();

    // read from power-up on, through both resets
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_state_seen = SEEN_NO;
    core_reset_since = core_cycle;
    fork
      counter_read_train("power-up", 2, 32'h0, 32'h0);
      begin
        hold_reset(1'b1, 3000);
        fork
          release_core_reset();
          release_fab_reset();
        join
      end
    join

    // deal one slot and leave it incomplete, so that SLOTS_DEALT reads 1 across fabric resets
    ahb_write(REG_CTRL, 32'h1, 1'b0);
    confirm_core_running("power-up");
    void'(queue_special(case_slot, KIND_SHORT, 40, SEEN_YES, EXPECT_NEVER, 4'hF, 0, 4'h0, 0));
    while (!stream_idle()) begin
      @(negedge core_clk);
    end
    read_counters();
    if (count_dealt != 1) begin
      bench_fail($sformatf("counter_error: SLOTS_DEALT %0d after one slot, expected 1", count_dealt));
    end

    // Start every second train one fabric cycle later, so that the snapshot meets both cycles of an ERROR.
    // Edge 5 after a fabric reset is the first that takes a transfer, and a later start can follow the snapshot.
    for (int i = 0; i < 8; i++) begin
      assert_fab_reset();
      hold_reset(1'b0, 0);
      release_fab_reset();
      counter_read_train($sformatf("fabric reset %0d", i), 4 + i % 2, 32'h1, 32'h1);
    end

    // read through each core reset from the point at which the fabric sees it
    for (int i = 0; i < 8; i++) begin
      assert_core_reset();
      fab_cycles(6);
      fork
        begin
          hold_reset(1'b1, 0);
          release_core_reset();
        end
        counter_read_train($sformatf("core reset %0d", i), i % 4, (i == 0) ? 32'h1 : 32'h0, 32'h0);
      join
    end

    $display("%0d ns: counter_error: %0d trains, %0d from ERROR to OKAY, %0d ERROR responses ended with OKAY in their second cycle",
             $time, train_count, window_count, race_count);
    $display("FIGURE counter_error_windows %0d", window_count);
    $display("FIGURE counter_error_races %0d", race_count);
    if (window_count != train_count) begin
      bench_fail($sformatf("counter_error: %0d of %0d trains went from ERROR to OKAY", window_count, train_count));
    end
    if (rule_breaks > 1) begin
      bench_fail($sformatf("counter_error: %0d cycles broke the response rules, %0d of them an ERROR ended with OKAY", rule_breaks, race_count));
    end
  endtask

  // a valid gap of 15 cycles less the skew on the latest feed
  task automatic test_feed_gap();
    int first_slot;
    int second_slot;
    int skew;
    int skews [$];
    int k;
    watchdog_cycles = core_cycle + 20000;
    if (!load_case(default_case("base_reset"))) begin
      return;
    end
    first_slot = find_case_slot(SLOT_CFG_RESET, 0);
    second_slot = find_case_slot(SLOT_CFG_RESET, first_slot + 1);
    if (first_slot < 0 || second_slot == first_slot) begin
      bench_fail("feed_gap: the case needs two slots with SLOT_CFG 0000200F");
      return;
    end
    skews = '{0, 3, 7, 8};
    if (gap_skew >= 0) begin
      skews = '{gap_skew};
    end
    set_ready_always();
    bring_up(SLOT_CFG_RESET);
    programmed_config = SLOT_CFG_RESET;

    // Align on the first slot, hold feed 1 from vector 185 of the second, and pad with 20 vectors without a
    // strobe, so that the early FIFOs stay full to the end of the second slot.
    foreach (skews[i]) begin
      skew = skews[i];
      wait_stream_room();
      if (i > 0) begin
        queue_pause(24);
      end
      pick_skew[0] = 0;
      pick_skew[1] = skew;
      pick_skew[2] = 0;
      pick_skew[3] = 0;
      void'(queue_case_slot(first_slot, SEEN_YES, EXPECT_MUST, 0));
      k = queue_case_slot(second_slot, SEEN_YES, EXPECT_MUST, 0);
      gap_feed = 1;
      gap_item = k;
      gap_index = 185;
      gap_cycles = 15 - skew;
      void'(queue_special(first_slot, KIND_SHORT, 20, SEEN_NO, EXPECT_NEVER, 4'h0, 0, 4'h0, 0));
      $display("%0d ns: feed_gap: skew %0d, feed 1 without valid for %0d cycles from vector 185 of slot item %0d", $time, skew,
               15 - skew, k);
    end
    drain(200, 8000);
    check_items();
    read_counters();
    if (int'(count_dealt) != 2 * skews.size() || count_dropped != 0 || count_framing != 0 || count_deskew != 0) begin
      bench_fail($sformatf("feed_gap: counters dealt %0d dropped %0d framing %0d deskew %0d, expected %0d 0 0 0",
                           count_dealt, count_dropped, count_framing, count_deskew, 2 * skews.size()));
    end
  endtask

  // run the named tests in turn
  task automatic run_test();
    string names [$];
    split_names(test_name, names);
    foreach (names[n]) begin
      case (names[n])
        "workload": test_workload();
        "backpressure": test_backpressure();
        "feeds": test_feeds();
        "resets": test_resets();
        "config": test_config();
        "cases": test_cases();
        "counter_error": test_counter_error();
        "feed_gap": test_feed_gap();
        default: bench_fail($sformatf("unknown test %s", names[n]));
      endcase
    end
    finish_run();
  endtask

  // watchdog
  longint watchdog_cycles = 60000;

  initial begin : watchdog
    wait (clocks_running);
    #0.3;
    forever begin
      #(1000.0 * core_period_ns);
      if (core_cycle > watchdog_cycles && !run_over) begin
        run_over = 1'b1;
        $display("BENCH FAIL watchdog: %s still running after %0d core cycles", test_name, watchdog_cycles);
        $finish;
      end
    end
  end

  // run options and clocks
  initial begin : main
    for (int f = 0; f < 4; f++) begin
      feed_sample[f] = 24'h0;
      feed_head[f] = 0;
      feed_tail[f] = 0;
      feed_skew[f] = 0;
      feed_hold_until[f] = 0;
    end
    for (int s = 0; s < SEQ_SPAN; s++) begin
      seq_item[s] = -1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("skew=%d", gap_skew));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0F0F);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    repeat (4) void'(random32());

    // fabric clock within 0.8% of 2.5 ns, random phase
    core_period_ps = int'(core_period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_high_ps;
    fab_period_ps = 2500 + 2500 * random_range(-8, 8) / 1000;
    fab_high_ps = fab_period_ps / 2;
    fab_low_ps = fab_period_ps - fab_high_ps;
    fab_phase_ps = random_range(1, 2499);
    fab_period_ns = real'(fab_period_ps) / 1000.0;
    fab_phase_ns = real'(fab_phase_ps) / 1000.0;
    $display("%0d ns: test %s seed %0d, core_clk %0d ps, fab_clk %0d ps with phase %0d ps", $time, test_name, seed,
             core_period_ps, fab_period_ps, fab_phase_ps);
    clocks_running = 1'b1;
    run_test();
  end

  initial begin : core_clock
    wait (clocks_running);
    forever begin
      #(real'(core_low_ps) / 1000.0);
      core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin : fab_clock
    wait (clocks_running);
    #(fab_phase_ns);
    forever begin
      #(real'(fab_low_ps) / 1000.0);
      fab_clk = 1'b1;
      #(real'(fab_high_ps) / 1000.0);
      fab_clk = 1'b0;
    end
  end

endmodule
