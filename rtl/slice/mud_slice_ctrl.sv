// Slot processing sequencer
module mud_slice_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        full_waiting,
  input  logic        full_buffer,
  input  logic        reception_done,
  input  logic        fill_buffer,
  input  logic [25:0] desc0,
  input  logic [25:0] desc1,

  output logic        process_start,
  output logic        process_buffer,
  output logic        process_free,

  output logic        qr_start,
  input  logic        qr_done,
  output logic [3:0]  qr_active_mask,
  output logic [3:0]  qr_qam_mask,
  output logic [4:0]  qr_llr_scale,

  output logic        stream_enable,
  input  logic        vec_accept,
  input  logic        vec_last,
  input  logic        llr_valid,
  input  logic        llr_last,

  output logic        tag_select,
  output logic [15:0] tag0,
  output logic [15:0] tag1
);

  typedef enum logic [1:0] {
    Idle,
    Qr,
    Filter,
    Drain
  } phase_t;

  phase_t       phase_q;
  logic         qr_start_q;
  logic         stream_q;
  logic         buffer_q;
  logic         tag_select_q;

  logic         start_buffer;
  logic [15:0]  start_tag;
  logic [25:12] setup;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         burst_format;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   tag_load;
  logic [1:0]   tag_clk;

  // Start the oldest complete slot once the datapath is idle
  assign process_start = (phase_q == Idle) & (full_waiting | reception_done);
  assign start_buffer = full_waiting ? full_buffer : fill_buffer;
  assign process_buffer = process_start ? start_buffer : buffer_q;
  assign process_free = vec_accept & vec_last;

  // Step through the phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= Idle;
      qr_start_q <= 1'b0;
      stream_q <= 1'b0;
      buffer_q <= 1'b0;
      tag_select_q <= 1'b0;
    end else begin
      qr_start_q <= process_start;
      case (phase_q)
        Idle: begin
          if (process_start) begin
            phase_q <= Qr;
            buffer_q <= start_buffer;
            tag_select_q <= ~tag_select_q;
          end
        end
        Qr: begin
          if (qr_done) begin
            phase_q <= Filter;
            stream_q <= 1'b1;
          end
        end
        Filter: begin
          if (process_free) begin
            phase_q <= Drain;
            stream_q <= 1'b0;
          end
        end
        default: begin
          if (llr_valid & llr_last) begin
            phase_q <= Idle;
          end
        end
      endcase
    end
  end

  assign qr_start = qr_start_q;
  assign stream_enable = stream_q;

  // Hand the processed slot's descriptor to the QR sequencer
  assign setup = buffer_q ? desc1[25:12] : desc0[25:12];
  assign qr_active_mask = setup[15:12];
  assign qr_qam_mask = setup[19:16];
  assign qr_llr_scale = setup[25:21];

  // The burst format is stored for the final revision, which uses it.
  assign burst_format = setup[20];

  // Keep the tags of the last two slots for the output FIFO, each loaded by its clock gate alone
  assign start_tag = start_buffer ? desc1[15:0] : desc0[15:0];
  assign tag_load[0] = process_start & tag_select_q;
  assign tag_load[1] = process_start & ~tag_select_q;

  for (genvar t = 0; t < 2; t++) begin : g_tag
    logic [15:0] tag_q;

    mud_clock_gate u_gate (
      .clk       (clk),
      .enable    (tag_load[t] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (tag_clk[t])
    );

    always_ff @(posedge tag_clk[t]) begin
      tag_q <= {start_tag[11:0], start_tag[15:12]};
    end
  end

  assign tag_select = tag_select_q;
  assign tag0 = g_tag[0].tag_q;
  assign tag1 = g_tag[1].tag_q;

endmodule
