// Two-entry skid buffer
module mud_skid_buffer #(
  parameter int WIDTH = 112,
  parameter bit PORT_READY = 1'b0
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

  // Gate the data registers on their loads. Where out_ready comes from a chip port (PORT_READY), it must
  // reach only flop D pins: the main register then holds its data by a mux, and the spare register loads on
  // every push, which the spare's valid flag ignores unless the main entry is busy.
  logic main_load;
  logic spare_load;

  assign main_load = main_free && (spare_valid || push);

  if (PORT_READY) begin : g_port_ready
    assign spare_load = push;
    assign main_clk = clk;
  end else begin : g_flop_ready
    assign spare_load = !main_free && push;

    mud_clock_gate u_main_gate (
      .clk       (clk),
      .enable    (main_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (main_clk)
    );
  end

  mud_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  // Select by the two load conditions instead of a mux, so each bit maps to one AND-OR cell.
  if (PORT_READY) begin : g_port_main
    always_ff @(posedge main_clk) begin
      if (main_load || !rst_n) begin
        out_data <= ({WIDTH{spare_valid}} & spare_data) | ({WIDTH{push}} & in_data);
      end
    end
  end else begin : g_gated_main
    always_ff @(posedge main_clk) begin
      out_data <= ({WIDTH{spare_valid}} & spare_data) | ({WIDTH{push}} & in_data);
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
