// Scan shift bench for the placed and routed netlists
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 2;
`endif
  localparam real HALF_PERIOD = 5.0;
  localparam int DOMAINS = 2;
  localparam int MAX_EDGES = 65536;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  int domain [CHAINS];
  bit stream [CHAINS][MAX_EDGES + 1];
  bit observed [CHAINS][MAX_EDGES + 1];
  int failures = 0;

`ifdef TOP_LEVEL
  logic llr_valid;
  logic [95:0] llr_data;
  logic [15:0] llr_tag;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  calicut_mud dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .feed0_sample  (24'h0),
    .feed0_valid   (1'b0),
    .feed0_slot    (1'b0),
    .feed1_sample  (24'h0),
    .feed1_valid   (1'b0),
    .feed1_slot    (1'b0),
    .feed2_sample  (24'h0),
    .feed2_valid   (1'b0),
    .feed2_slot    (1'b0),
    .feed3_sample  (24'h0),
    .feed3_valid   (1'b0),
    .feed3_slot    (1'b0),
    .llr_valid     (llr_valid),
    .llr_ready     (1'b1),
    .llr_data      (llr_data),
    .llr_tag       (llr_tag),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  logic slot_credit;
  logic out_valid;
  logic [95:0] out_data;
  logic [15:0] out_tag;

  mud_slice dut (
    .core_clk    (core_clk),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (1'b0),
    .in_start    (1'b0),
    .in_abort    (1'b0),
    .in_desc     (2'b00),
    .in_data     (96'h0),
    .slot_credit (slot_credit),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_data    (out_data),
    .out_tag     (out_tag)
  );
`endif

  // Read the chain table from the netlist trace
  task automatic read_table();
    string path;
    int handle;
    int index;
    int chain_length;
    int chain_inverted;
    int chain_domain;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains= table");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    while ($fscanf(handle, "%d %d %d %d", index, chain_length, chain_inverted, chain_domain) == 4) begin
      length[index] = chain_length;
      inverted[index] = chain_inverted;
      domain[index] = chain_domain;
    end
    $fclose(handle);
  endtask

  // Build each chain's stream: a flush of zeros, a walking one, zeros, a pseudo-random word, zeros
  task automatic build_streams(input int clock, output int fill, output int edges);
    int longest = 1;
    int random_bits;
    logic [31:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] == clock && length[chain] > longest) longest = length[chain];
    end
    fill = longest + 8;
    random_bits = longest + 61;
    edges = fill + 1 + longest + random_bits + longest + 8;
    if (edges > MAX_EDGES) begin
      $display("SCAN SHIFT FAIL: %0d edges exceed the bench's %0d", edges, MAX_EDGES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] != clock) continue;
      lfsr = 32'hACE1_0000 ^ (chain * 32'h9E37_79B9) ^ 32'h1;
      // stream[chain][i] enters at edge i
      for (int i = 1; i <= edges; i++) begin
        bit value;
        value = 1'b0;
        if (i == fill + 1) begin
          value = 1'b1;
        end else if (i > fill + 1 + longest && i <= fill + 1 + longest + random_bits) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          value = lfsr[0];
        end
        stream[chain][i] = value;
      end
    end
  endtask

  // Shift every chain of one clock, one bit an edge, and record scan_out after each edge
  task automatic shift(input int clock, input int edges);
    for (int i = 1; i <= edges; i++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] == clock) scan_in[chain] = stream[chain][i];
      end
      #(HALF_PERIOD);
      if (clock == 0) core_clk = 1'b1;
      else fab_clk = 1'b1;
      #(HALF_PERIOD);
      if (clock == 0) core_clk = 1'b0;
      else fab_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] == clock) observed[chain][i] = scan_out[chain];
      end
      if (i % 2000 == 0) $display("scan_shift: %s edge %0d of %0d", clock == 0 ? "core_clk" : "fab_clk", i, edges);
    end
  endtask

  // Measure length and polarity from the walking one, then compare the whole stream
  task automatic judge(input int chain, input int fill, input int edges);
    int polarity;
    int measured = -1;
    int mismatches = 0;
    int first_mismatch = -1;
    bit pass;
    // observed[chain][t] holds scan_out after edge t
    polarity = observed[chain][fill];
    for (int t = fill + 1; t <= edges; t++) begin
      if (observed[chain][t] != polarity) begin
        measured = t - fill;
        break;
      end
    end
    for (int t = length[chain]; t <= edges; t++) begin
      if (t < 1) continue;
      if (observed[chain][t] != (stream[chain][t - length[chain] + 1] ^ inverted[chain][0])) begin
        if (first_mismatch < 0) first_mismatch = t;
        mismatches++;
      end
    end
    pass = measured == length[chain] && polarity == inverted[chain] && mismatches == 0 && length[chain] > 0;
    if (!pass) failures++;
    $display("scan_shift: chain %2d  %s  netlist %0d flops %s, measured %0d %s, %0d of %0d bits wrong%s  %s",
             chain, domain[chain] == 0 ? "core_clk" : "fab_clk ", length[chain],
             inverted[chain] ? "inverting" : "non-inverting", measured,
             polarity ? "inverting" : "non-inverting", mismatches, edges - length[chain] + 1,
             first_mismatch < 0 ? "" : $sformatf(" (first after edge %0d)", first_mismatch),
             pass ? "PASS" : "FAIL");
  endtask

  initial begin
    int fill;
    int edges;
    read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("scan_shift: chain %2d has no traced length  FAIL", chain);
        failures++;
        domain[chain] = -1;
      end
    end
    for (int clock = 0; clock < DOMAINS; clock++) begin
      int count;
      count = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] == clock) count++;
      end
      if (count == 0) continue;
      build_streams(clock, fill, edges);
      $display("scan_shift: shifting %0d chains on %s for %0d edges", count, clock == 0 ? "core_clk" : "fab_clk", edges);
      shift(clock, edges);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] == clock) judge(chain, fill, edges);
      end
    end
    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule
