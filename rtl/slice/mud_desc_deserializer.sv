// Slot descriptor deserializer
module mud_desc_deserializer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic        buffer,
  input  logic [3:0]  index,
  input  logic [1:0]  bits,

  output logic [25:0] desc0,
  output logic [25:0] desc1
);

  logic [1:0]  bank_load;
  logic [1:0]  bank_clk;

  assign bank_load[0] = write & ~buffer;
  assign bank_load[1] = write & buffer;

  // Fill each buffer's descriptor two bits at a time
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [25:0] desc_q;

    mud_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_load[b] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      for (int i = 0; i < 13; i++) begin
        if (bank_load[b] && index == 4'(i)) begin
          desc_q[2*i +: 2] <= bits;
        end
      end
    end
  end

  assign desc0 = g_bank[0].desc_q;
  assign desc1 = g_bank[1].desc_q;

endmodule
