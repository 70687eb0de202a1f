// Calicut-MUD top level
module calicut_mud (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic [23:0] feed0_sample,
  input  logic        feed0_valid,
  input  logic        feed0_slot,
  input  logic [23:0] feed1_sample,
  input  logic        feed1_valid,
  input  logic        feed1_slot,
  input  logic [23:0] feed2_sample,
  input  logic        feed2_valid,
  input  logic        feed2_slot,
  input  logic [23:0] feed3_sample,
  input  logic        feed3_valid,
  input  logic        feed3_slot,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [95:0] llr_data,
  output logic [15:0] llr_tag,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  logic         core_reset_n;
  logic         fab_reset_n;

  logic [23:0]  feed_sample [4];
  logic         vector_valid;
  logic         vector_start;
  logic [95:0]  vector_data;
  logic         deskew_error;

  logic         config_enable;
  logic [13:0]  slot_config;
  logic         config_loaded;
  logic         core_alive;
  logic         config_take;
  logic [14:0]  config_take_data;
  logic         config_start;
  logic [14:0]  config_data;
  logic         config_idle;
  logic         config_busy;

  logic         slot_dealt;
  logic         slot_dropped;
  logic         framing_error;
  logic [63:0]  counts;
  logic         snapshot_take;
  logic [63:0]  snapshot_data;
  logic         snapshot_valid;

  logic [2:0]   register_index;
  logic         write_ctrl;
  logic         write_slot_config;
  logic [31:0]  read_value;

  logic         stage_reset_n [5];
  logic [7:0]   stage_valid [5];
  logic         stage_start [5];
  logic         stage_abort [5];
  logic [1:0]   stage_desc [5];
  logic [95:0]  stage_data [5];
  logic [7:0]   stage_credit [5];

  logic [7:0]   slice_credit;
  logic [7:0]   slice_out_valid;
  logic [7:0]   slice_out_ready;
  logic [111:0] slice_out_beat [8];

  logic         merge_valid [4];
  logic         merge_spare [4];
  logic         merge_push [4];
  logic         merge_take [4];
  logic [111:0] merge_data [4];
  logic [111:0] llr_beat;

  // resets
  mud_reset_ctrl u_reset (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .test_mode    (test_mode),
    .core_reset_n (core_reset_n),
    .fab_reset_n  (fab_reset_n)
  );

  // deskew
  assign feed_sample[0] = feed0_sample;
  assign feed_sample[1] = feed1_sample;
  assign feed_sample[2] = feed2_sample;
  assign feed_sample[3] = feed3_sample;

  mud_deskew u_deskew (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .feed_sample  (feed_sample),
    .feed_valid   ({feed3_valid, feed2_valid, feed1_valid, feed0_valid}),
    .feed_slot    ({feed3_slot, feed2_slot, feed1_slot, feed0_slot}),
    .vector_valid (vector_valid),
    .vector_start (vector_start),
    .vector_data  (vector_data),
    .deskew_error (deskew_error)
  );

  // dealer
  mud_dealer u_dealer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .vector_valid  (vector_valid),
    .vector_start  (vector_start),
    .vector_data   (vector_data),
    .config_loaded (config_loaded),
    .config_enable (config_enable),
    .slot_config   (slot_config),
    .credit_return (stage_credit[0]),
    .bus_valid     (stage_valid[0]),
    .bus_start     (stage_start[0]),
    .bus_abort     (stage_abort[0]),
    .bus_desc      (stage_desc[0]),
    .bus_data      (stage_data[0]),
    .slot_dealt    (slot_dealt),
    .slot_dropped  (slot_dropped),
    .framing_error (framing_error)
  );

  assign stage_reset_n[0] = core_reset_n;
  assign stage_credit[4] = 8'd0;

  // configuration, fabric side
  mud_ahb_slave u_ahb (
    .clk               (fab_clk),
    .rst_n             (fab_reset_n),
    .hsel              (ahb_hsel),
    .haddr             (ahb_haddr),
    .htrans            (ahb_htrans),
    .hwrite            (ahb_hwrite),
    .hsize             (ahb_hsize),
    .hready            (ahb_hready),
    .hreadyout         (ahb_hreadyout),
    .hrdata            (ahb_hrdata),
    .hresp             (ahb_hresp),
    .snapshot_valid    (snapshot_valid),
    .read_value        (read_value),
    .register_index    (register_index),
    .write_ctrl        (write_ctrl),
    .write_slot_config (write_slot_config)
  );

  mud_config_regs u_config_regs (
    .clk               (fab_clk),
    .rst_n             (fab_reset_n),
    .scan_en           (scan_en),
    .register_index    (register_index),
    .write_ctrl        (write_ctrl),
    .write_slot_config (write_slot_config),
    .write_data        (ahb_hwdata),
    .read_value        (read_value),
    .snapshot_valid    (snapshot_valid),
    .config_start      (config_start),
    .config_data       (config_data),
    .config_idle       (config_idle),
    .config_busy       (config_busy),
    .snapshot_take     (snapshot_take),
    .snapshot_data     (snapshot_data),
    .core_alive        (core_alive),
    .core_loaded       (config_loaded)
  );

  // configuration crossing and core copy
  mud_handshake #(
    .WIDTH (15)
  ) u_config_handshake (
    .src_clk   (fab_clk),
    .src_rst_n (fab_reset_n),
    .src_start (config_start),
    .src_data  (config_data),
    .src_idle  (config_idle),
    .src_busy  (config_busy),
    .dst_clk   (core_clk),
    .dst_rst_n (core_reset_n),
    .dst_take  (config_take),
    .dst_data  (config_take_data)
  );

  mud_core_config u_core_config (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .take          (config_take),
    .take_data     (config_take_data),
    .config_enable (config_enable),
    .slot_config   (slot_config),
    .config_loaded (config_loaded),
    .core_alive    (core_alive)
  );

  // status counters and their crossing
  mud_status_counters u_status (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .slot_dealt    (slot_dealt),
    .slot_dropped  (slot_dropped),
    .framing_error (framing_error),
    .deskew_error  (deskew_error),
    .counts        (counts)
  );

  mud_handshake #(
    .WIDTH (64)
  ) u_status_handshake (
    .src_clk   (core_clk),
    .src_rst_n (core_reset_n),
    .src_start (1'b1),
    .src_data  (counts),
    .src_idle  (),
    .src_busy  (),
    .dst_clk   (fab_clk),
    .dst_rst_n (fab_reset_n),
    .dst_take  (snapshot_take),
    .dst_data  (snapshot_data)
  );

  // column 0
  mud_bus_stage #(
    .COLUMN (0)
  ) u_bus_col0 (
    .clk          (core_clk),
    .reset_in_n   (stage_reset_n[0]),
    .valid_in     (stage_valid[0]),
    .start_in     (stage_start[0]),
    .abort_in     (stage_abort[0]),
    .desc_in      (stage_desc[0]),
    .data_in      (stage_data[0]),
    .credit_west  (stage_credit[0]),
    .reset_out_n  (stage_reset_n[1]),
    .valid_out    (stage_valid[1]),
    .start_out    (stage_start[1]),
    .abort_out    (stage_abort[1]),
    .desc_out     (stage_desc[1]),
    .data_out     (stage_data[1]),
    .credit_east  (stage_credit[1]),
    .slice_credit (slice_credit[1:0])
  );

  mud_slice u_slice0 (
    .core_clk    (core_clk),
    .rst_n       (stage_reset_n[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .in_valid    (stage_valid[1][0]),
    .in_start    (stage_start[1]),
    .in_abort    (stage_abort[1]),
    .in_desc     (stage_desc[1]),
    .in_data     (stage_data[1]),
    .slot_credit (slice_credit[0]),
    .out_valid   (slice_out_valid[0]),
    .out_ready   (slice_out_ready[0]),
    .out_data    (slice_out_beat[0][95:0]),
    .out_tag     (slice_out_beat[0][111:96])
  );

  mud_slice u_slice1 (
    .core_clk    (core_clk),
    .rst_n       (stage_reset_n[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .in_valid    (stage_valid[1][1]),
    .in_start    (stage_start[1]),
    .in_abort    (stage_abort[1]),
    .in_desc     (stage_desc[1]),
    .in_data     (stage_data[1]),
    .slot_credit (slice_credit[1]),
    .out_valid   (slice_out_valid[1]),
    .out_ready   (slice_out_ready[1]),
    .out_data    (slice_out_beat[1][95:0]),
    .out_tag     (slice_out_beat[1][111:96])
  );

  mud_merge_node #(
    .UPSTREAM_TURNS (0)
  ) u_merge_col0 (
    .clk            (core_clk),
    .rst_n          (stage_reset_n[1]),
    .scan_en        (scan_en),
    .upstream_valid (1'b0),
    .upstream_spare (1'b0),
    .upstream_push  (1'b0),
    .upstream_take  (),
    .upstream_data  (112'd0),
    .a_valid        (slice_out_valid[0]),
    .a_ready        (slice_out_ready[0]),
    .a_data         (slice_out_beat[0]),
    .b_valid        (slice_out_valid[1]),
    .b_ready        (slice_out_ready[1]),
    .b_data         (slice_out_beat[1]),
    .out_valid      (merge_valid[0]),
    .out_spare      (merge_spare[0]),
    .out_push       (merge_push[0]),
    .out_take       (merge_take[0]),
    .out_data       (merge_data[0])
  );

  // column 1
  mud_bus_stage #(
    .COLUMN (1)
  ) u_bus_col1 (
    .clk          (core_clk),
    .reset_in_n   (stage_reset_n[1]),
    .valid_in     (stage_valid[1]),
    .start_in     (stage_start[1]),
    .abort_in     (stage_abort[1]),
    .desc_in      (stage_desc[1]),
    .data_in      (stage_data[1]),
    .credit_west  (stage_credit[1]),
    .reset_out_n  (stage_reset_n[2]),
    .valid_out    (stage_valid[2]),
    .start_out    (stage_start[2]),
    .abort_out    (stage_abort[2]),
    .desc_out     (stage_desc[2]),
    .data_out     (stage_data[2]),
    .credit_east  (stage_credit[2]),
    .slice_credit (slice_credit[3:2])
  );

  mud_slice u_slice2 (
    .core_clk    (core_clk),
    .rst_n       (stage_reset_n[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .in_valid    (stage_valid[2][2]),
    .in_start    (stage_start[2]),
    .in_abort    (stage_abort[2]),
    .in_desc     (stage_desc[2]),
    .in_data     (stage_data[2]),
    .slot_credit (slice_credit[2]),
    .out_valid   (slice_out_valid[2]),
    .out_ready   (slice_out_ready[2]),
    .out_data    (slice_out_beat[2][95:0]),
    .out_tag     (slice_out_beat[2][111:96])
  );

  mud_slice u_slice3 (
    .core_clk    (core_clk),
    .rst_n       (stage_reset_n[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .in_valid    (stage_valid[2][3]),
    .in_start    (stage_start[2]),
    .in_abort    (stage_abort[2]),
    .in_desc     (stage_desc[2]),
    .in_data     (stage_data[2]),
    .slot_credit (slice_credit[3]),
    .out_valid   (slice_out_valid[3]),
    .out_ready   (slice_out_ready[3]),
    .out_data    (slice_out_beat[3][95:0]),
    .out_tag     (slice_out_beat[3][111:96])
  );

  mud_merge_node #(
    .UPSTREAM_TURNS (2)
  ) u_merge_col1 (
    .clk            (core_clk),
    .rst_n          (stage_reset_n[2]),
    .scan_en        (scan_en),
    .upstream_valid (merge_valid[0]),
    .upstream_spare (merge_spare[0]),
    .upstream_push  (merge_push[0]),
    .upstream_take  (merge_take[0]),
    .upstream_data  (merge_data[0]),
    .a_valid        (slice_out_valid[2]),
    .a_ready        (slice_out_ready[2]),
    .a_data         (slice_out_beat[2]),
    .b_valid        (slice_out_valid[3]),
    .b_ready        (slice_out_ready[3]),
    .b_data         (slice_out_beat[3]),
    .out_valid      (merge_valid[1]),
    .out_spare      (merge_spare[1]),
    .out_push       (merge_push[1]),
    .out_take       (merge_take[1]),
    .out_data       (merge_data[1])
  );

  // column 2
  mud_bus_stage #(
    .COLUMN (2)
  ) u_bus_col2 (
    .clk          (core_clk),
    .reset_in_n   (stage_reset_n[2]),
    .valid_in     (stage_valid[2]),
    .start_in     (stage_start[2]),
    .abort_in     (stage_abort[2]),
    .desc_in      (stage_desc[2]),
    .data_in      (stage_data[2]),
    .credit_west  (stage_credit[2]),
    .reset_out_n  (stage_reset_n[3]),
    .valid_out    (stage_valid[3]),
    .start_out    (stage_start[3]),
    .abort_out    (stage_abort[3]),
    .desc_out     (stage_desc[3]),
    .data_out     (stage_data[3]),
    .credit_east  (stage_credit[3]),
    .slice_credit (slice_credit[5:4])
  );

  mud_slice u_slice4 (
    .core_clk    (core_clk),
    .rst_n       (stage_reset_n[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8]),
    .in_valid    (stage_valid[3][4]),
    .in_start    (stage_start[3]),
    .in_abort    (stage_abort[3]),
    .in_desc     (stage_desc[3]),
    .in_data     (stage_data[3]),
    .slot_credit (slice_credit[4]),
    .out_valid   (slice_out_valid[4]),
    .out_ready   (slice_out_ready[4]),
    .out_data    (slice_out_beat[4][95:0]),
    .out_tag     (slice_out_beat[4][111:96])
  );

  mud_slice u_slice5 (
    .core_clk    (core_clk),
    .rst_n       (stage_reset_n[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10]),
    .in_valid    (stage_valid[3][5]),
    .in_start    (stage_start[3]),
    .in_abort    (stage_abort[3]),
    .in_desc     (stage_desc[3]),
    .in_data     (stage_data[3]),
    .slot_credit (slice_credit[5]),
    .out_valid   (slice_out_valid[5]),
    .out_ready   (slice_out_ready[5]),
    .out_data    (slice_out_beat[5][95:0]),
    .out_tag     (slice_out_beat[5][111:96])
  );

  mud_merge_node #(
    .UPSTREAM_TURNS (4)
  ) u_merge_col2 (
    .clk            (core_clk),
    .rst_n          (stage_reset_n[3]),
    .scan_en        (scan_en),
    .upstream_valid (merge_valid[1]),
    .upstream_spare (merge_spare[1]),
    .upstream_push  (merge_push[1]),
    .upstream_take  (merge_take[1]),
    .upstream_data  (merge_data[1]),
    .a_valid        (slice_out_valid[4]),
    .a_ready        (slice_out_ready[4]),
    .a_data         (slice_out_beat[4]),
    .b_valid        (slice_out_valid[5]),
    .b_ready        (slice_out_ready[5]),
    .b_data         (slice_out_beat[5]),
    .out_valid      (merge_valid[2]),
    .out_spare      (merge_spare[2]),
    .out_push       (merge_push[2]),
    .out_take       (merge_take[2]),
    .out_data       (merge_data[2])
  );

  // column 3
  mud_bus_stage #(
    .COLUMN (3)
  ) u_bus_col3 (
    .clk          (core_clk),
    .reset_in_n   (stage_reset_n[3]),
    .valid_in     (stage_valid[3]),
    .start_in     (stage_start[3]),
    .abort_in     (stage_abort[3]),
    .desc_in      (stage_desc[3]),
    .data_in      (stage_data[3]),
    .credit_west  (stage_credit[3]),
    .reset_out_n  (stage_reset_n[4]),
    .valid_out    (stage_valid[4]),
    .start_out    (stage_start[4]),
    .abort_out    (stage_abort[4]),
    .desc_out     (stage_desc[4]),
    .data_out     (stage_data[4]),
    .credit_east  (stage_credit[4]),
    .slice_credit (slice_credit[7:6])
  );

  mud_slice u_slice6 (
    .core_clk    (core_clk),
    .rst_n       (stage_reset_n[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12]),
    .in_valid    (stage_valid[4][6]),
    .in_start    (stage_start[4]),
    .in_abort    (stage_abort[4]),
    .in_desc     (stage_desc[4]),
    .in_data     (stage_data[4]),
    .slot_credit (slice_credit[6]),
    .out_valid   (slice_out_valid[6]),
    .out_ready   (slice_out_ready[6]),
    .out_data    (slice_out_beat[6][95:0]),
    .out_tag     (slice_out_beat[6][111:96])
  );

  mud_slice u_slice7 (
    .core_clk    (core_clk),
    .rst_n       (stage_reset_n[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14]),
    .in_valid    (stage_valid[4][7]),
    .in_start    (stage_start[4]),
    .in_abort    (stage_abort[4]),
    .in_desc     (stage_desc[4]),
    .in_data     (stage_data[4]),
    .slot_credit (slice_credit[7]),
    .out_valid   (slice_out_valid[7]),
    .out_ready   (slice_out_ready[7]),
    .out_data    (slice_out_beat[7][95:0]),
    .out_tag     (slice_out_beat[7][111:96])
  );

  mud_merge_node #(
    .UPSTREAM_TURNS (6)
  ) u_merge_col3 (
    .clk            (core_clk),
    .rst_n          (stage_reset_n[4]),
    .scan_en        (scan_en),
    .upstream_valid (merge_valid[2]),
    .upstream_spare (merge_spare[2]),
    .upstream_push  (merge_push[2]),
    .upstream_take  (merge_take[2]),
    .upstream_data  (merge_data[2]),
    .a_valid        (slice_out_valid[6]),
    .a_ready        (slice_out_ready[6]),
    .a_data         (slice_out_beat[6]),
    .b_valid        (slice_out_valid[7]),
    .b_ready        (slice_out_ready[7]),
    .b_data         (slice_out_beat[7]),
    .out_valid      (merge_valid[3]),
    .out_spare      (merge_spare[3]),
    .out_push       (merge_push[3]),
    .out_take       (merge_take[3]),
    .out_data       (merge_data[3])
  );

  // Last merge stage ahead of the port. llr_ready reaches only flop D pins here: behind a clock gate's enable it
  // had the gate's early clock as its capture edge and missed setup by 62 ps (run top-base-r14's sign-off).
  mud_skid_buffer #(
    .WIDTH      (112),
    .PORT_READY (1'b1)
  ) u_merge_out (
    .clk       (core_clk),
    .rst_n     (stage_reset_n[4]),
    .scan_en   (scan_en),
    .in_valid  (merge_valid[3]),
    .in_ready  (merge_take[3]),
    .in_data   (merge_data[3]),
    .out_valid (llr_valid),
    .out_ready (llr_ready),
    .out_data  (llr_beat)
  );

  assign llr_data = llr_beat[95:0];
  assign llr_tag = llr_beat[111:96];

  // The flow inserts chains 16 and 17.
  assign scan_out[17:16] = 2'b00;

endmodule
