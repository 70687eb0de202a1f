// Core copy of the configuration
module mud_core_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        take,
  input  logic [14:0] take_data,
  output logic        config_enable,
  output logic [13:0] slot_config,
  output logic        config_loaded,
  output logic        core_alive
);

  logic copy_clk;

  // take a transfer into the copy
  mud_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      config_enable <= 1'b0;
      slot_config <= 14'h200F;
    end else begin
      config_enable <= take_data[14];
      slot_config <= take_data[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_loaded <= 1'b0;
    end else if (take) begin
      config_loaded <= 1'b1;
    end
  end

  // flag the core out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

endmodule
