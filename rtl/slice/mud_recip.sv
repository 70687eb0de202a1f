// Reciprocal by digit recurrence
module mud_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [16:0] quotient
);

  // The divisor has its leading one at bit 15. The quotient floor(2^31 / divisor)
  // takes one bit a cycle, from bit 16 down to bit 0.
  logic [15:0] divisor_q;
  logic [16:0] remainder;
  logic [4:0]  count;
  logic [17:0] difference;

  assign difference = {1'b0, remainder} - {2'b0, divisor_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && (count == 5'd16);
      if (start) begin
        busy <= 1'b1;
      end else if (busy && count == 5'd16) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder <= 17'h08000;
      quotient <= '0;
      count <= '0;
    end else if (busy) begin
      count <= count + 5'd1;
      if (!difference[17]) begin
        remainder <= {difference[15:0], 1'b0};
        quotient <= {quotient[15:0], 1'b1};
      end else begin
        remainder <= {remainder[15:0], 1'b0};
        quotient <= {quotient[15:0], 1'b0};
      end
    end
  end

endmodule
