// Four-state reset check of Calicut-MUD
`timescale 1ns/1ps

module calicut_mud_xcheck_tb;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;
  logic llr_valid;
  logic [95:0] llr_data;
  logic [15:0] llr_tag;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [17:0] scan_out;
  logic [23:0] sample = 24'h0;
  logic feed_valid = 1'b0;
  logic feed_slot = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [1:0] ahb_htrans = 2'b00;
  bit skip_reset;
  bit checking = 1'b0;
  bit checking_fab = 1'b0;
  int unknown_count = 0;
  int core_edges = 0;

  calicut_mud dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .feed0_sample  (sample),
    .feed0_valid   (feed_valid),
    .feed0_slot    (feed_slot),
    .feed1_sample  (sample),
    .feed1_valid   (feed_valid),
    .feed1_slot    (feed_slot),
    .feed2_sample  (sample),
    .feed2_valid   (feed_valid),
    .feed2_slot    (feed_slot),
    .feed3_sample  (sample),
    .feed3_valid   (feed_valid),
    .feed3_slot    (feed_slot),
    .llr_valid     (llr_valid),
    .llr_ready     (1'b1),
    .llr_data      (llr_data),
    .llr_tag       (llr_tag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (12'h00C),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (18'h0),
    .scan_out      (scan_out)
  );

  // clocks at their nominal periods, asynchronous
  always #0.4545 core_clk = ~core_clk;

  initial begin
    #0.7;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // every control output of the top and of each slice
  wire [17:0] core_controls = {llr_valid,
                               dut.u_slice0.out_valid, dut.u_slice0.slot_credit,
                               dut.u_slice1.out_valid, dut.u_slice1.slot_credit,
                               dut.u_slice2.out_valid, dut.u_slice2.slot_credit,
                               dut.u_slice3.out_valid, dut.u_slice3.slot_credit,
                               dut.u_slice4.out_valid, dut.u_slice4.slot_credit,
                               dut.u_slice5.out_valid, dut.u_slice5.slot_credit,
                               dut.u_slice6.out_valid, dut.u_slice6.slot_credit,
                               dut.u_slice7.out_valid, dut.u_slice7.slot_credit,
                               1'b0};
  wire [1:0] fab_controls = {ahb_hreadyout, ahb_hresp};

  always @(negedge core_clk) begin
    core_edges = core_edges + 1;
    if (checking && ^core_controls === 1'bx) begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 5) begin
        $display("xcheck: %0t ps: core control outputs unknown: %b", $time, core_controls);
      end
    end
  end

  always @(negedge fab_clk) begin
    if (checking_fab && ^fab_controls === 1'bx) begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 5) begin
        $display("xcheck: %0t ps: ahb_hreadyout, ahb_hresp unknown: %b", $time, fab_controls);
      end
    end
  end

  // from all-X, both resets at their minimum length together
  initial begin
    skip_reset = $test$plusargs("no_reset");
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #3.3;
    if (!skip_reset) begin
      core_rst_n = 1'b0;
      fab_rst_n = 1'b0;
    end
    $display("xcheck: %s", skip_reset ? "resets never asserted" : "both resets asserted for 16 core cycles");

    // every domain has reset its logic by edge 8 after the fall, the slices a few edges later
    repeat (10) @(negedge core_clk);
    checking = 1'b1;
    checking_fab = 1'b1;
    repeat (6) @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    // idle traffic, then one status read
    repeat (200) @(negedge core_clk);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (100) @(negedge core_clk);
    $display("xcheck: %0d core cycles checked, %0d unknown samples", core_edges - 10, unknown_count);
    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
