// LLR merge node of one column
module mud_merge_node #(
  parameter int UPSTREAM_TURNS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         upstream_valid,
  input  logic         upstream_spare,
  input  logic         upstream_push,
  output logic         upstream_take,
  input  logic [111:0] upstream_data,

  input  logic         a_valid,
  output logic         a_ready,
  input  logic [111:0] a_data,

  input  logic         b_valid,
  output logic         b_ready,
  input  logic [111:0] b_data,

  output logic         out_valid,
  output logic         out_spare,
  output logic         out_push,
  input  logic         out_take,
  output logic [111:0] out_data
);

  localparam int TURN_A = UPSTREAM_TURNS;
  localparam int TURN_B = UPSTREAM_TURNS + 1;

  logic         take_up;
  logic         take_a;
  logic         take_b;
  logic         up_next;
  logic         a_next;
  logic         b_next;
  logic         space_next;
  logic         grant_up;
  logic         grant_a;
  logic         grant_b;
  logic [2:0]   turn;
  logic         push_ready;
  logic [111:0] push_data;

  // Grants are decided a cycle ahead, so every ready is a flop and only known beats are granted.
  assign upstream_take = take_up;
  assign a_ready = take_a;
  assign b_ready = take_b;

  // find the inputs that hold a beat in the next cycle
  if (UPSTREAM_TURNS > 0) begin : g_upstream
    assign up_next = (upstream_valid && !take_up) || upstream_spare || upstream_push;
  end else begin : g_no_upstream
    assign up_next = 1'b0;
  end

  assign a_next = a_valid && !take_a;
  assign b_next = b_valid && !take_b;

  // find room in the output buffer in the next cycle
  assign space_next = !out_valid || out_take || (!out_spare && !out_push);

  // grant the turn's input first, then the next in the order upstream, A, B
  always_comb begin
    grant_up = 1'b0;
    grant_a = 1'b0;
    grant_b = 1'b0;
    if (space_next) begin
      if (turn == 3'(TURN_A)) begin
        grant_a = a_next;
        grant_b = !a_next && b_next;
        grant_up = !a_next && !b_next && up_next;
      end else if (turn == 3'(TURN_B)) begin
        grant_b = b_next;
        grant_up = !b_next && up_next;
        grant_a = !b_next && !up_next && a_next;
      end else begin
        grant_up = up_next;
        grant_a = !up_next && a_next;
        grant_b = !up_next && !a_next && b_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_up <= 1'b0;
      take_a <= 1'b0;
      take_b <= 1'b0;
    end else begin
      take_up <= grant_up;
      take_a <= grant_a;
      take_b <= grant_b;
    end
  end

  // move the turn past the granted input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (grant_a) begin
      turn <= 3'(TURN_B);
    end else if (grant_b) begin
      turn <= '0;
    end else if (grant_up) begin
      if (int'(turn) < UPSTREAM_TURNS) begin
        turn <= turn + 3'd1;
      end else begin
        turn <= 3'd1;
      end
    end
  end

  // take the granted beat into the output buffer
  assign out_push = take_up || take_a || take_b;

  assign push_data = ({112{take_up}} & upstream_data)
                   | ({112{take_a}} & a_data)
                   | ({112{take_b}} & b_data);

  mud_skid_buffer #(
    .WIDTH (112)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (out_push),
    .in_ready  (push_ready),
    .in_data   (push_data),
    .out_valid (out_valid),
    .out_ready (out_take),
    .out_data  (out_data)
  );

  assign out_spare = !push_ready;

endmodule
