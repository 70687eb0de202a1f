// Skid buffer equivalence miter
module skid_miter #(
  parameter int WIDTH = 112,
  parameter bit PORT_READY = 1'b1,
  parameter bit COMMON_START = 1'b1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             in_valid,
  input logic [WIDTH-1:0] in_data,
  input logic             out_ready
);

  logic             ref_in_ready;
  logic             ref_out_valid;
  logic [WIDTH-1:0] ref_out_data;
  logic             new_in_ready;
  logic             new_out_valid;
  logic [WIDTH-1:0] new_out_data;

  mud_skid_buffer_ref #(
    .WIDTH (WIDTH)
  ) u_ref (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (ref_in_ready),
    .in_data   (in_data),
    .out_valid (ref_out_valid),
    .out_ready (out_ready),
    .out_data  (ref_out_data)
  );

  mud_skid_buffer #(
    .WIDTH      (WIDTH),
    .PORT_READY (PORT_READY)
  ) u_new (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (new_in_ready),
    .in_data   (in_data),
    .out_valid (new_out_valid),
    .out_ready (out_ready),
    .out_data  (new_out_data)
  );

  // count the first clock edges
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  // Start both copies in one arbitrary state with any inputs, or in two unrelated states with rst_n low at
  // the first two edges. Two unrelated states give unrelated out_data until the second edge in reset, because
  // the first reset edge loads out_data from the old spare entry, so data is compared from that edge on.
  logic flags_checked;
  logic data_checked;

  if (COMMON_START) begin : g_common_start
    assign flags_checked = 1'b1;
    assign data_checked = 1'b1;

    always_comb begin
      if (edges == 2'd0) begin
        assume (u_new.out_valid == u_ref.out_valid);
        assume (u_new.spare_valid == u_ref.spare_valid);
        assume (u_new.out_data == u_ref.out_data);
        assume (u_new.spare_data == u_ref.spare_data);
      end
    end
  end else begin : g_reset_start
    assign flags_checked = edges >= 2'd1;
    assign data_checked = edges >= 2'd2;

    always_comb begin
      if (edges < 2'd2) begin
        assume (!rst_n);
      end
    end
  end

  // compare every output
  always_comb begin
    if (flags_checked) begin
      assert (new_in_ready == ref_in_ready);
      assert (new_out_valid == ref_out_valid);
    end
    if (data_checked) begin
      assert (new_out_data == ref_out_data);
    end
  end

  // The spare entries differ after a push into a free main entry, which only the new copy stores. They must
  // agree whenever the spare entry is valid, which makes the comparison inductive.
  always_comb begin
    if (data_checked && u_ref.spare_valid) begin
      assert (u_new.spare_data == u_ref.spare_data);
    end
  end

endmodule
