// QR working matrix
module mud_qr_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              rotate,
  input  logic              capture,
  input  logic [15:0][17:0] capture_re,
  input  logic [15:0][17:0] capture_im,
  input  logic              write_next,
  input  logic [1:0]        column_next,
  input  logic [1:0]        column_old,
  input  logic [17:0]       value_re,
  input  logic [17:0]       value_im,
  output logic [3:0][17:0]  head_re,
  output logic [3:0][17:0]  head_im,
  output logic [17:0]       old_re,
  output logic [17:0]       old_im
);

  // Each column is a ring of eight rows that turns once every eight cycles while the
  // sequencer runs, so entry 7 holds row (phase) and entry 7-d holds row (phase+d).
  // A row read at the head is written back nine cycles later, into entry 1, and reaches
  // the head with its new value sixteen cycles after the read.
  // A capture puts rows 0 to 3 (beam b, user k at 4*b+k) into entries 6 to 3, so row 0
  // reaches the head one cycle later.
  logic signed [17:0] ring_re [4][8];
  logic signed [17:0] ring_im [4][8];
  logic               ring_clk;
  logic               write;
  logic [3:0]         column;

  mud_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (rotate | capture | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  // take the write controls a cycle ahead of the value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= write_next;
    end
    column <= 4'b0001 << column_next;
  end

  // hand out the entry that the rounding unit subtracts from, a cycle before its result
  always_ff @(posedge clk) begin
    old_re <= ring_re[column_old][5];
    old_im <= ring_im[column_old][5];
  end

  always_ff @(posedge ring_clk) begin
    for (int k = 0; k < 4; k++) begin
      ring_re[k][0] <= ring_re[k][7];
      ring_im[k][0] <= ring_im[k][7];
      for (int e = 1; e < 8; e++) begin
        if (e == 1 && write && column[k]) begin
          ring_re[k][e] <= value_re;
          ring_im[k][e] <= value_im;
        end else if (capture && e >= 3 && e <= 6) begin
          ring_re[k][e] <= capture_re[4*(6-e)+k];
          ring_im[k][e] <= capture_im[4*(6-e)+k];
        end else begin
          ring_re[k][e] <= ring_re[k][e-1];
          ring_im[k][e] <= ring_im[k][e-1];
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_head
    assign head_re[k] = ring_re[k][7];
    assign head_im[k] = ring_im[k][7];
  end

endmodule
