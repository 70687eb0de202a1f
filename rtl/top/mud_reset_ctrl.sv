// Reset synchronizers and stages
module mud_reset_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic fab_reset_n
);

  logic core_sync_n;
  logic core_stage_n;
  logic fab_sync_n;
  logic fab_stage_n;

  // synchronize the release in each domain
  mud_reset_sync u_core_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_n)
  );

  mud_reset_sync u_fab_sync (
    .clk         (fab_clk),
    .async_rst_n (fab_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (fab_sync_n)
  );

  // Two plain flops after each synchronizer make the assertion synchronous as well.
  always_ff @(posedge core_clk) begin
    core_stage_n <= core_sync_n;
    core_reset_n <= core_stage_n;
  end

  always_ff @(posedge fab_clk) begin
    fab_stage_n <= fab_sync_n;
    fab_reset_n <= fab_stage_n;
  end

endmodule
