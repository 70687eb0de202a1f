// Request/acknowledge crossing with held data
module mud_handshake #(
  parameter int WIDTH = 16
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_start,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_idle,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_take,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             armed;
  logic [WIDTH-1:0] held_data;

  // source side
  mud_sync u_acknowledge_sync (
    .clk      (src_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign src_idle = !request && !acknowledge_sync;
  assign src_busy = !src_idle;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_start && src_idle) begin
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Held data has no reset and loads only while the other side is seen idle.
  always_ff @(posedge src_clk) begin
    if (src_rst_n && src_start && src_idle) begin
      held_data <= src_data;
    end
  end

  // destination side
  mud_sync u_request_sync (
    .clk      (dst_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else if (request_sync && !acknowledge) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
      armed <= 1'b1;
    end
  end

  // A request that was already high when this side left reset is acknowledged and discarded.
  assign dst_take = dst_rst_n && armed && request_sync && !acknowledge;
  assign dst_data = held_data;

endmodule
