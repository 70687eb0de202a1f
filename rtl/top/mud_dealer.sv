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
  logic [11:0] sequence_number;
  logic [23:0] desc_shift;
  logic [1:0]  credit [8];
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
  assign credit_ok = credit[pointer] != 2'd0;
  assign deal = seen && credit_ok;
  assign drop = seen && !credit_ok;
  assign continue_slot = vector_valid && !vector_start && slot_open;
  assign descriptor = {slot_config[13:9], slot_config[8], slot_config[7:4], slot_config[3:0], sequence_number};

  // drive the slot bus
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      bus_valid[s] = (deal && pointer == 3'(s)) || (continue_slot && dealing && target == 3'(s));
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
      sequence_number <= '0;
    end else if (start) begin
      slot_open <= 1'b1;
      vector_index <= 9'd1;
      dealing <= deal;
      if (seen) begin
        target <= pointer;
        pointer <= pointer + 3'd1;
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
  for (genvar s = 0; s < 8; s++) begin : g_credit
    logic [2:0] credit_sum;

    assign credit_sum = {1'b0, credit[s]} + 3'(credit_return[s]) - 3'(deal && pointer == 3'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= '0;
      end else if (credit_sum > 3'd2) begin
        credit[s] <= 2'd2;
      end else begin
        credit[s] <= credit_sum[1:0];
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
