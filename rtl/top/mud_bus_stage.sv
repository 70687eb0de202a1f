// Slot bus stage of one column
module mud_bus_stage #(
  parameter int COLUMN = 0
) (
  input  logic        clk,

  input  logic        reset_in_n,
  input  logic [7:0]  valid_in,
  input  logic        start_in,
  input  logic        abort_in,
  input  logic [1:0]  desc_in,
  input  logic [95:0] data_in,
  output logic [7:0]  credit_west,

  output logic        reset_out_n,
  output logic [7:0]  valid_out,
  output logic        start_out,
  output logic        abort_out,
  output logic [1:0]  desc_out,
  output logic [95:0] data_out,
  input  logic [7:0]  credit_east,

  input  logic [1:0]  slice_credit
);

  localparam int FIRST = 2 * COLUMN;

  // stage the column's reset
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

  // register the bus for this column and the east
  always_ff @(posedge clk) begin
    if (!reset_out_n) begin
      valid_out <= '0;
      start_out <= 1'b0;
      abort_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
      start_out <= start_in;
      abort_out <= abort_in;
    end
  end

  always_ff @(posedge clk) begin
    desc_out <= desc_in;
    data_out <= data_in;
  end

  // return credits west, this column's own in place of the east's
  always_ff @(posedge clk) begin
    if (!reset_out_n) begin
      credit_west <= '0;
    end else begin
      credit_west <= credit_east;
      credit_west[FIRST] <= slice_credit[0];
      credit_west[FIRST + 1] <= slice_credit[1];
    end
  end

endmodule
