// Data vector reader
module mud_slot_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         buffer,
  input  logic         stream_enable,

  output logic         read_enable,
  output logic         read_buffer,
  output logic [7:0]   read_address,
  input  logic [191:0] read_data0,
  input  logic [191:0] read_data1,

  input  logic         entry_free,
  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [95:0]  vec_data,
  output logic         vec_last
);

  // Data vectors 32 to 511 are words 16 to 255
  localparam logic [7:0] FirstWord = 8'd16;
  localparam logic [7:0] LastWord = 8'd255;

  logic         reading_q;
  logic         read_enable_q;
  logic         read_buffer_q;
  logic [7:0]   address_q;
  logic         held_q;
  logic         held_odd_q;
  logic         held_last_q;
  logic [95:0]  vector_q;
  logic         vector_valid_q;
  logic         vector_last_q;

  logic [191:0] word;
  logic         consume;
  logic         load;
  logic         word_done;
  logic         issue;
  logic         vector_clk;

  assign consume = vec_valid & vec_ready;
  assign load = held_q & (~vector_valid_q | consume);
  assign word_done = load & held_odd_q;

  // Issue a read only once both vectors of the held word are taken
  // The SRAM keeps its output while it is not enabled, so the word waits there and the next read
  // must not overwrite it before its odd vector has moved into the vector register.
  assign issue = reading_q & ~read_enable_q & ~(held_q & ~word_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      read_enable_q <= 1'b0;
      read_buffer_q <= 1'b0;
      address_q <= 8'd0;
      held_q <= 1'b0;
      held_odd_q <= 1'b0;
      held_last_q <= 1'b0;
    end else begin
      read_enable_q <= issue;
      held_q <= read_enable_q | (held_q & ~word_done);
      if (read_enable_q) begin
        held_odd_q <= 1'b0;
        held_last_q <= (address_q == LastWord);
      end else if (load) begin
        held_odd_q <= 1'b1;
      end
      if (start) begin
        reading_q <= 1'b1;
        read_buffer_q <= buffer;
        address_q <= FirstWord;
      end else if (read_enable_q) begin
        reading_q <= (address_q != LastWord);
        address_q <= address_q + 8'd1;
      end
    end
  end

  assign read_enable = read_enable_q;
  assign read_buffer = read_buffer_q;
  assign read_address = address_q;

  // Take one vector of the held word into a full register stage, loaded by its clock gate alone
  // SRAM 0 and the low half of SRAM 2 hold the even vector, SRAM 1 and the high half the odd one.
  assign word = read_buffer_q ? read_data1 : read_data0;

  mud_clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector_q <= held_odd_q ? {word[191:160], word[127:64]} : {word[159:128], word[63:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_valid_q <= 1'b0;
      vector_last_q <= 1'b0;
    end else if (load) begin
      vector_valid_q <= 1'b1;
      vector_last_q <= held_last_q & held_odd_q;
    end else if (consume) begin
      vector_valid_q <= 1'b0;
    end
  end

  // Offer the vector when the filter runs and an output entry is reserved
  assign vec_valid = vector_valid_q & stream_enable & entry_free;
  assign vec_data = vector_q;
  assign vec_last = vector_last_q;

endmodule
