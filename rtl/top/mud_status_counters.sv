// Status counters
module mud_status_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_dealt,
  input  logic        slot_dropped,
  input  logic        framing_error,
  input  logic        deskew_error,
  output logic [63:0] counts
);

  logic [3:0] event_pulse;

  assign event_pulse = {deskew_error, framing_error, slot_dropped, slot_dealt};

  // count each event, saturating
  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic [15:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (event_pulse[i] && count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign counts[16*i +: 16] = count;
  end

endmodule
