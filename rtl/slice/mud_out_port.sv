// LLR output register
module mud_out_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_not_empty,
  input  logic [95:0] fifo_data,
  input  logic        fifo_tag,
  output logic        fifo_read,
  input  logic [15:0] tag0,
  input  logic [15:0] tag1,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [95:0] out_data,
  output logic [15:0] out_tag
);

  logic        valid_q;
  logic [95:0] data_q;
  logic [15:0] tag_q;
  logic        advance;

  // Refill the register when it is empty or its beat is taken
  // out_ready goes straight to this enable and the FIFO read, with no register in between. The
  // data also loads from an empty FIFO, which keeps the FIFO's state off the enable.
  assign advance = ~valid_q | out_ready;
  assign fifo_read = advance & fifo_not_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q <= '0;
      tag_q <= '0;
    end else begin
      if (advance) begin
        valid_q <= fifo_not_empty;
        data_q <= fifo_data;
        tag_q <= fifo_tag ? tag1 : tag0;
      end
    end
  end

  assign out_valid = valid_q;
  assign out_data = data_q;
  assign out_tag = tag_q;

endmodule
