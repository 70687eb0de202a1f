// Detector slice
module mud_slice #(
  parameter int NUM_CMAC = 3
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        in_valid,
  input  logic        in_start,
  input  logic        in_abort,
  input  logic [1:0]  in_desc,
  input  logic [95:0] in_data,
  output logic        slot_credit,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [95:0] out_data,
  output logic [15:0] out_tag
);

  logic reset_n;

  // Register the reset at the port, because it reaches every control flop of the slice.
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // Cycles from a vector's acceptance by the filter to its beat at the output FIFO
  localparam int VectorLatency = 30;
  localparam int MaxInFlight = NUM_CMAC * ((VectorLatency + 15) / 16);
  localparam int FifoDepth = MaxInFlight + 4;

  // Reception
  logic         receiving;
  logic         reception_begin;
  logic         reception_abort;
  logic         reception_done;
  logic         abort_buffer;
  logic         fill_buffer;
  logic [1:0]   write_even;
  logic [1:0]   write_odd;
  logic [7:0]   write_address;
  logic [63:0]  write_low;
  logic [63:0]  write_high;
  logic         desc_write;
  logic         desc_buffer;
  logic [3:0]   desc_index;
  logic [1:0]   desc_bits;
  logic [25:0]  desc0;
  logic [25:0]  desc1;

  // Buffers and control
  logic [1:0]   buffer_free;
  logic         full_waiting;
  logic         full_buffer;
  logic         process_start;
  logic         process_buffer;
  logic         process_free;
  logic         stream_enable;
  logic         read_enable;
  logic         read_buffer;
  logic [7:0]   read_address;
  logic [191:0] read_data0;
  logic [191:0] read_data1;

  // Correlator and QR sequencer
  logic         corr_valid;
  logic         corr_clear;
  logic [4:0]   corr_index;
  logic [95:0]  corr_data;
  logic [15:0][17:0] c_re;
  logic [15:0][17:0] c_im;
  logic [30:0]  p_sum;
  logic         qr_start;
  logic         qr_captured;
  logic         qr_done;
  logic [3:0]   qr_active_mask;
  logic [3:0]   qr_qam_mask;
  logic [4:0]   qr_llr_scale;

  // Shared CMAC array
  logic                         qr_active;
  logic [NUM_CMAC-1:0]          qr_enable;
  logic [NUM_CMAC-1:0]          qr_clear;
  logic [NUM_CMAC-1:0]          qr_conj;
  logic [NUM_CMAC-1:0][17:0]    qr_a_re;
  logic [NUM_CMAC-1:0][17:0]    qr_a_im;
  logic [NUM_CMAC-1:0][17:0]    qr_b_re;
  logic [NUM_CMAC-1:0][17:0]    qr_b_im;
  logic [NUM_CMAC-1:0][39:0]    cmac_acc_re;
  logic [NUM_CMAC-1:0][39:0]    cmac_acc_im;

  // Detector set-up
  logic [15:0][15:0]     w_re;
  logic [15:0][15:0]     w_im;
  logic [3:0][4:0]       w_shift;
  logic [5:0][17:0]      mult1_re;
  logic [5:0][17:0]      mult1_im;
  logic [5:0][17:0]      mult3_re;
  logic [5:0][17:0]      mult3_im;
  logic [3:0][15:0]      llr_gain;
  logic [3:0][1:0]       order;
  logic [3:0]            layer_qam;
  logic [3:0]            layer_active;

  // Vector stream
  logic         entry_free;
  logic         vec_valid;
  logic         vec_ready;
  logic [95:0]  vec_data;
  logic         vec_last;
  logic         vec_accept;
  logic         u_valid;
  logic [1:0]   u_layer;
  logic         u_last;
  logic [15:0]  u_re;
  logic [15:0]  u_im;
  logic         z_valid;
  logic [1:0]   z_layer;
  logic         z_last;
  logic [17:0]  z_re;
  logic [17:0]  z_im;
  logic         llr_valid;
  logic         llr_last;
  logic [95:0]  llr_data;


  // Output
  logic         tag_select;
  logic [15:0]  tag0;
  logic [15:0]  tag1;
  logic         fifo_read;
  logic         fifo_not_empty;
  logic [95:0]  fifo_data;
  logic         fifo_tag;

  // The flow inserts both scan chains, and the slice has no reset synchronizer for test_mode.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] unused_test;
  assign unused_test = {test_mode, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 2'b00;

  mud_slice_input u_input (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_start        (in_start),
    .in_abort        (in_abort),
    .in_desc         (in_desc),
    .in_data         (in_data),
    .buffer_free     (buffer_free),
    .receiving       (receiving),
    .reception_begin (reception_begin),
    .reception_abort (reception_abort),
    .reception_done  (reception_done),
    .abort_buffer    (abort_buffer),
    .fill_buffer     (fill_buffer),
    .write_even      (write_even),
    .write_odd       (write_odd),
    .write_address   (write_address),
    .write_low       (write_low),
    .write_high      (write_high),
    .desc_write      (desc_write),
    .desc_buffer     (desc_buffer),
    .desc_index      (desc_index),
    .desc_bits       (desc_bits),
    .corr_valid      (corr_valid),
    .corr_clear      (corr_clear),
    .corr_index      (corr_index),
    .corr_data       (corr_data)
  );

  mud_desc_deserializer u_desc (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .write   (desc_write),
    .buffer  (desc_buffer),
    .index   (desc_index),
    .bits    (desc_bits),
    .desc0   (desc0),
    .desc1   (desc1)
  );

  mud_slot_buffer u_slot_buffer (
    .clk           (core_clk),
    .write_even    (write_even),
    .write_odd     (write_odd),
    .write_address (write_address),
    .write_low     (write_low),
    .write_high    (write_high),
    .read_enable   (read_enable),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .read_data0    (read_data0),
    .read_data1    (read_data1)
  );

  mud_buffer_ctrl u_buffer_ctrl (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .receiving       (receiving),
    .reception_begin (reception_begin),
    .reception_abort (reception_abort),
    .reception_done  (reception_done),
    .abort_buffer    (abort_buffer),
    .fill_buffer     (fill_buffer),
    .process_start   (process_start),
    .process_buffer  (process_buffer),
    .process_free    (process_free),
    .qr_captured     (qr_captured),
    .buffer_free     (buffer_free),
    .full_waiting    (full_waiting),
    .full_buffer     (full_buffer),
    .slot_credit     (slot_credit)
  );

  mud_slice_ctrl u_ctrl (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .full_waiting    (full_waiting),
    .full_buffer     (full_buffer),
    .reception_done  (reception_done),
    .fill_buffer     (fill_buffer),
    .desc0           (desc0),
    .desc1           (desc1),
    .process_start   (process_start),
    .process_buffer  (process_buffer),
    .process_free    (process_free),
    .qr_start        (qr_start),
    .qr_done         (qr_done),
    .qr_active_mask  (qr_active_mask),
    .qr_qam_mask     (qr_qam_mask),
    .qr_llr_scale    (qr_llr_scale),
    .stream_enable   (stream_enable),
    .vec_accept      (vec_accept),
    .vec_last        (vec_last),
    .llr_valid       (llr_valid),
    .llr_last        (llr_last),
    .tag_select      (tag_select),
    .tag0            (tag0),
    .tag1            (tag1)
  );

  mud_slot_reader u_reader (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .start         (qr_start),
    .buffer        (process_buffer),
    .stream_enable (stream_enable),
    .read_enable   (read_enable),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .read_data0    (read_data0),
    .read_data1    (read_data1),
    .entry_free    (entry_free),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_data      (vec_data),
    .vec_last      (vec_last)
  );

  assign vec_accept = vec_valid & vec_ready;

  mud_pilot_corr u_corr (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .corr_valid (corr_valid),
    .corr_clear (corr_clear),
    .corr_index (corr_index),
    .corr_data  (corr_data),
    .c_re       (c_re),
    .c_im       (c_im),
    .p_sum      (p_sum)
  );

  mud_qr_seq #(
    .NUM_CMAC (NUM_CMAC)
  ) u_qr (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .qr_start       (qr_start),
    .qr_active_mask (qr_active_mask),
    .qr_qam_mask    (qr_qam_mask),
    .qr_llr_scale   (qr_llr_scale),
    .qr_captured    (qr_captured),
    .qr_done        (qr_done),
    .qr_active      (qr_active),
    .c_re         (c_re),
    .c_im         (c_im),
    .p_sum        (p_sum),
    .qr_enable    (qr_enable),
    .qr_clear     (qr_clear),
    .qr_conj      (qr_conj),
    .qr_a_re      (qr_a_re),
    .qr_a_im      (qr_a_im),
    .qr_b_re      (qr_b_re),
    .qr_b_im      (qr_b_im),
    .cmac_acc_re  (cmac_acc_re),
    .cmac_acc_im  (cmac_acc_im),
    .w_re         (w_re),
    .w_im         (w_im),
    .w_shift      (w_shift),
    .mult1_re     (mult1_re),
    .mult1_im     (mult1_im),
    .mult3_re     (mult3_re),
    .mult3_im     (mult3_im),
    .llr_gain     (llr_gain),
    .order        (order),
    .layer_qam    (layer_qam),
    .layer_active (layer_active)
  );

  mud_filter #(
    .NUM_CMAC (NUM_CMAC)
  ) u_filter (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .vec_valid   (vec_valid),
    .vec_data    (vec_data),
    .vec_last    (vec_last),
    .vec_ready   (vec_ready),
    .w_re        (w_re),
    .w_im        (w_im),
    .w_shift     (w_shift),
    .qr_active   (qr_active),
    .qr_enable   (qr_enable),
    .qr_clear    (qr_clear),
    .qr_conj     (qr_conj),
    .qr_a_re     (qr_a_re),
    .qr_a_im     (qr_a_im),
    .qr_b_re     (qr_b_re),
    .qr_b_im     (qr_b_im),
    .cmac_acc_re (cmac_acc_re),
    .cmac_acc_im (cmac_acc_im),
    .u_valid     (u_valid),
    .u_layer     (u_layer),
    .u_last      (u_last),
    .u_re        (u_re),
    .u_im        (u_im)
  );

  mud_sic u_sic (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .u_valid   (u_valid),
    .u_layer   (u_layer),
    .u_last    (u_last),
    .u_re      (u_re),
    .u_im      (u_im),
    .mult1_re  (mult1_re),
    .mult1_im  (mult1_im),
    .mult3_re  (mult3_re),
    .mult3_im  (mult3_im),
    .layer_qam (layer_qam),
    .z_valid   (z_valid),
    .z_layer   (z_layer),
    .z_last    (z_last),
    .z_re      (z_re),
    .z_im      (z_im)
  );

  mud_llr u_llr (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .z_valid      (z_valid),
    .z_layer      (z_layer),
    .z_last       (z_last),
    .z_re         (z_re),
    .z_im         (z_im),
    .llr_gain     (llr_gain),
    .order        (order),
    .layer_qam    (layer_qam),
    .layer_active (layer_active),
    .llr_valid    (llr_valid),
    .llr_last     (llr_last),
    .llr_data     (llr_data)
  );

  mud_out_fifo #(
    .DEPTH (FifoDepth)
  ) u_fifo (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .reserve    (vec_accept),
    .entry_free (entry_free),
    .write      (llr_valid),
    .write_data (llr_data),
    .write_tag  (tag_select),
    .read       (fifo_read),
    .not_empty  (fifo_not_empty),
    .head_data  (fifo_data),
    .head_tag   (fifo_tag)
  );

  mud_out_port u_out (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .fifo_not_empty (fifo_not_empty),
    .fifo_data      (fifo_data),
    .fifo_tag       (fifo_tag),
    .fifo_read      (fifo_read),
    .tag0           (tag0),
    .tag1           (tag1),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_tag        (out_tag)
  );

endmodule
