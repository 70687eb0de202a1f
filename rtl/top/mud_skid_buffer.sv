// Two-entry skid buffer
module mud_skid_buffer #(
  parameter int WIDTH = 112
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             main_free;
  logic             main_clk;
  logic             spare_clk;

  assign in_ready = !spare_valid;
  assign push = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;

  // refill the main entry from the spare first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      out_valid <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  // gate the data registers on their loads
  mud_clock_gate u_main_gate (
    .clk       (clk),
    .enable    ((main_free && (spare_valid || push)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  mud_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    ((!main_free && push) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  // Select by the two load conditions instead of a mux, so each bit maps to one AND-OR cell.
  always_ff @(posedge main_clk) begin
    out_data <= ({WIDTH{spare_valid}} & spare_data) | ({WIDTH{push}} & in_data);
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
