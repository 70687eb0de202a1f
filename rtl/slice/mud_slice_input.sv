// Slot reception
module mud_slice_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_start,
  input  logic         in_abort,
  input  logic [1:0]   in_desc,
  input  logic [95:0]  in_data,

  input  logic [1:0]   buffer_free,

  output logic         receiving,
  output logic         reception_begin,
  output logic         reception_abort,
  output logic         reception_done,
  output logic         abort_buffer,
  output logic         fill_buffer,

  output logic [1:0]   write_even,
  output logic [1:0]   write_odd,
  output logic [7:0]   write_address,
  output logic [63:0]  write_low,
  output logic [63:0]  write_high,

  output logic         desc_write,
  output logic         desc_buffer,
  output logic [3:0]   desc_index,
  output logic [1:0]   desc_bits,

  output logic         corr_valid,
  output logic         corr_clear,
  output logic [4:0]   corr_index,
  output logic [95:0]  corr_data
);

  logic        valid_q;
  logic        start_q;
  logic        abort_q;
  logic [1:0]  desc_q;
  logic [95:0] data_q;
  logic [31:0] upper_q;
  logic        receiving_q;
  logic        buffer_q;
  logic [8:0]  index_q;

  logic        discard;
  logic [1:0]  free_after_abort;
  logic        start_ok;
  logic        new_buffer;
  logic        accept;
  logic        carry_on;
  logic [8:0]  index;
  logic        buffer;
  logic        upper_load;
  logic        upper_clk;

  // Register the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
      abort_q <= 1'b0;
      desc_q <= 2'b00;
    end else begin
      valid_q <= in_valid;
      start_q <= in_start;
      abort_q <= in_abort;
      desc_q <= in_desc;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= in_data;
  end

  // Discard the reception in progress: abort, or a start without one
  assign discard = receiving_q & (abort_q | (valid_q & start_q));

  // Pick a buffer for a new slot after the discard
  assign free_after_abort[0] = buffer_free[0] | (discard & ~buffer_q);
  assign free_after_abort[1] = buffer_free[1] | (discard & buffer_q);
  assign start_ok = valid_q & start_q & (free_after_abort[0] | free_after_abort[1]);
  assign new_buffer = ~free_after_abort[0];

  // Place the vector in the slot
  // A start is index 0 and never the last, so the last-vector check sees only carry_on.
  assign carry_on = valid_q & receiving_q & ~discard;
  assign accept = start_ok | carry_on;
  assign index = start_ok ? 9'd0 : index_q;
  assign buffer = start_ok ? new_buffer : buffer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving_q <= 1'b0;
      buffer_q <= 1'b0;
      index_q <= 9'd0;
    end else begin
      receiving_q <= (start_ok | (receiving_q & ~discard)) & ~reception_done;
      buffer_q <= buffer;
      if (accept) begin
        index_q <= index + 9'd1;
      end
    end
  end

  assign receiving = receiving_q;
  assign reception_begin = start_ok;
  assign reception_abort = discard;
  assign reception_done = carry_on & (index_q == 9'd511);
  assign abort_buffer = buffer_q;
  assign fill_buffer = buffer;

  // Hold the upper third of each even vector, loaded by its clock gate alone
  assign upper_load = accept & ~index[0];

  mud_clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (upper_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_q <= data_q[95:64];
  end

  // Write each vector from the port register as it arrives
  // An even vector writes its low 64 bits to SRAM 0, an odd vector its low 64 bits to SRAM 1
  // and both upper thirds to SRAM 2, so only the even upper third waits in a register.
  assign write_even[0] = accept & ~index[0] & ~buffer;
  assign write_even[1] = accept & ~index[0] & buffer;
  assign write_odd[0] = carry_on & index_q[0] & ~buffer_q;
  assign write_odd[1] = carry_on & index_q[0] & buffer_q;
  assign write_address = index[8:1];
  assign write_low = data_q[63:0];
  assign write_high = {data_q[95:64], upper_q};

  // Deliver the descriptor bits of indices 0 to 12
  assign desc_write = accept & (index < 9'd13);
  assign desc_buffer = buffer;
  assign desc_index = index[3:0];
  assign desc_bits = desc_q;

  // Feed the preamble to the correlator
  assign corr_valid = accept & (index < 9'd32);
  assign corr_clear = start_ok;
  assign corr_index = index[4:0];
  assign corr_data = data_q;

endmodule
