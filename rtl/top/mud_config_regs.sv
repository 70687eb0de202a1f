// Fabric configuration and status registers
module mud_config_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [2:0]  register_index,
  input  logic        write_ctrl,
  input  logic        write_slot_config,
  input  logic [31:0] write_data,
  output logic [31:0] read_value,
  output logic        snapshot_valid,

  output logic        config_start,
  output logic [14:0] config_data,
  input  logic        config_idle,
  input  logic        config_busy,

  input  logic        snapshot_take,
  input  logic [63:0] snapshot_data,

  input  logic        core_alive,
  input  logic        core_loaded
);

  logic        enable;
  logic [13:0] slot_config;
  logic        pending;
  logic        alive_sync;
  logic        loaded_sync;
  logic        slot_config_clk;
  logic        snapshot_clk;
  logic [63:0] snapshot;
  logic [31:0] status;

  // CTRL and SLOT_CFG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_ctrl) begin
      enable <= write_data[0];
    end
  end

  mud_clock_gate u_slot_config_gate (
    .clk       (clk),
    .enable    (write_slot_config || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (slot_config_clk)
  );

  always_ff @(posedge slot_config_clk) begin
    if (!rst_n) begin
      slot_config <= 14'h200F;
    end else begin
      slot_config <= write_data[13:0];
    end
  end

  // see the core's state
  mud_sync #(
    .WIDTH (2)
  ) u_core_state_sync (
    .clk      (clk),
    .async_in ({core_loaded, core_alive}),
    .sync_out ({loaded_sync, alive_sync})
  );

  // send the configuration after every write and every core reset
  assign config_start = pending && alive_sync;
  assign config_data = {enable, slot_config};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b1;
    end else if (write_ctrl || write_slot_config || !alive_sync) begin
      pending <= 1'b1;
    end else if (config_start && config_idle) begin
      pending <= 1'b0;
    end
  end

  // keep the last snapshot of the counters
  mud_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= rst_n ? snapshot_data : 64'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !alive_sync) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_valid <= 1'b1;
    end
  end

  // select the read value
  assign status = {30'd0, pending || config_busy, loaded_sync};

  always_comb begin
    case (register_index)
      3'd0:    read_value = 32'h4D55_4401;
      3'd1:    read_value = {31'd0, enable};
      3'd2:    read_value = {18'd0, slot_config};
      3'd3:    read_value = status;
      3'd4:    read_value = {16'd0, snapshot[15:0]};
      3'd5:    read_value = {16'd0, snapshot[31:16]};
      3'd6:    read_value = {16'd0, snapshot[47:32]};
      default: read_value = {16'd0, snapshot[63:48]};
    endcase
  end

endmodule
