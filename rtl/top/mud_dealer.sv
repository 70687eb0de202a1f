// Slot dealer
module mud_dealer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vector_valid,
  input  logic        vector_start,
  input  logic [95:0] vector_data,

  input  logic        config_loaded,
  input  logic        config_enable,
  input  logic [13:0] slot_config,
  input  logic [7:0]  credit_return,

  output logic [7:0]  bus_valid,
  output logic        bus_start,
  output logic        bus_abort,
  output logic [1:0]  bus_desc,
  output logic [95:0] bus_data,

  output logic        slot_dealt,
  output logic        slot_dropped,
  output logic        framing_error
);

  logic        slot_open;
  logic [8:0]  vector_index;
  logic        dealing;
  logic [2:0]  target;
  logic [2:0]  pointer;
  logic [7:0]  pointer_select;
  logic [11:0] sequence_number;
  logic [23:0] desc_shift;
  logic [7:0]  credit_one;
  logic [7:0]  credit_two;
  logic [7:0]  take;
  logic [25:0] descriptor;
  logic        start;
  logic        early;
  logic        seen;
  logic        credit_ok;
  logic        deal;
  logic        drop;
  logic        continue_slot;

  // decode the vector
  assign start = vector_valid && vector_start;
  assign early = start && slot_open;
  assign seen = start && config_loaded && config_enable;
  assign credit_ok = |(pointer_select & credit_one);
  assign deal = seen && credit_ok;
  assign drop = seen && !credit_ok;
  assign continue_slot = vector_valid && !vector_start && slot_open;
  assign descriptor = {slot_config[13:9], slot_config[8], slot_config[7:4], slot_config[3:0], sequence_number};

  // drive the slot bus
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      bus_valid[s] = take[s] || (continue_slot && dealing && target == 3'(s));
    end
  end

  assign bus_start = start;
  assign bus_abort = early;
  assign bus_desc = start ? descriptor[1:0] : desc_shift[1:0];
  assign bus_data = vector_data;

  // frame the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
      vector_index <= '0;
      dealing <= 1'b0;
      target <= '0;
      pointer <= '0;
      pointer_select <= 8'd1;
      sequence_number <= '0;
    end else if (start) begin
      slot_open <= 1'b1;
      vector_index <= 9'd1;
      dealing <= deal;
      if (seen) begin
        target <= pointer;
        pointer <= pointer + 3'd1;
        pointer_select <= {pointer_select[6:0], pointer_select[7]};
        sequence_number <= sequence_number + 12'd1;
      end
    end else if (continue_slot) begin
      vector_index <= vector_index + 9'd1;
      if (vector_index == 9'd511) begin
        slot_open <= 1'b0;
      end
    end
  end

  // shift the descriptor out two bits a vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_shift <= '0;
    end else if (start) begin
      desc_shift <= descriptor[25:2];
    end else if (continue_slot) begin
      desc_shift <= {2'b00, desc_shift[23:2]};
    end
  end

  // count credits per slice
  // Each slice's two credits are kept as a thermometer code (at least one, two), with the pointer one-hot
  // beside its binary count, so that the credit test and update are a few gates deep.
  assign take = deal ? pointer_select : 8'd0;

  for (genvar s = 0; s < 8; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_one[s] <= 1'b0;
        credit_two[s] <= 1'b0;
      end else if (credit_return[s] && !take[s]) begin
        credit_one[s] <= 1'b1;
        credit_two[s] <= credit_one[s];
      end else if (take[s] && !credit_return[s]) begin
        credit_one[s] <= credit_two[s];
        credit_two[s] <= 1'b0;
      end
    end
  end

  // register the counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_dealt <= 1'b0;
      slot_dropped <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      slot_dealt <= deal;
      slot_dropped <= drop;
      framing_error <= early;
    end
  end

endmodule
