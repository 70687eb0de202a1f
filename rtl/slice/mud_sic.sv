// Successive cancellation
module mud_sic (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         u_valid,
  input  logic [1:0]   u_layer,
  input  logic         u_last,
  input  logic [15:0]  u_re,
  input  logic [15:0]  u_im,

  input  logic [107:0] mult1_re,
  input  logic [107:0] mult1_im,
  input  logic [107:0] mult3_re,
  input  logic [107:0] mult3_im,
  input  logic [3:0]   layer_qam,

  output logic         z_valid,
  output logic [1:0]   z_layer,
  output logic         z_last,
  output logic [17:0]  z_re,
  output logic [17:0]  z_im
);

  localparam int WIDTH = 21;

  // Coefficient multiples of layer i against decided layer j
  // Pairs are packed (0,1), (0,2), (0,3), (1,2), (1,3), (2,3).
  function automatic logic [17:0] coefficient(
    input logic [107:0] table_bits,
    input int           i,
    input int           j
  );
    int pair;
    pair = (i == 0) ? j - 1 : (i == 1) ? j + 1 : 5;
    return table_bits[pair*18 +: 18];
  endfunction

  logic               active_a;
  logic               active_b;
  logic               active_c;
  logic               active_d;
  logic               last_a;
  logic               last_b;
  logic               last_c;
  logic               last_d;

  logic               hold_clk;
  logic               step_a_clk;
  logic               step_b_clk;
  logic               step_c_clk;
  logic [15:0]        held_re;
  logic [15:0]        held_im;

  logic [3:0]         decision_a;
  logic [3:0]         decision_b;
  logic [3:0]         kept_a;
  logic [3:0]         kept_a_late;
  logic [3:0]         kept_b;

  logic [17:0]        z_re_a;
  logic [17:0]        z_im_a;
  logic [17:0]        z_re_b;
  logic [17:0]        z_im_b;
  logic [17:0]        z_re_c;
  logic [17:0]        z_im_c;
  logic [17:0]        z_re_d;
  logic [17:0]        z_im_d;

  logic [WIDTH-1:0]   sum2_re;
  logic [WIDTH-1:0]   carry2_re;
  logic               extra2_re;
  logic [WIDTH-1:0]   sum2_im;
  logic [WIDTH-1:0]   carry2_im;
  logic               extra2_im;
  logic [WIDTH-1:0]   sum1_re;
  logic [WIDTH-1:0]   carry1_re;
  logic               extra1_re;
  logic [WIDTH-1:0]   sum1_im;
  logic [WIDTH-1:0]   carry1_im;
  logic               extra1_im;
  logic [WIDTH-1:0]   sum0_re;
  logic [WIDTH-1:0]   carry0_re;
  logic               extra0_re;
  logic [WIDTH-1:0]   sum0_im;
  logic [WIDTH-1:0]   carry0_im;
  logic               extra0_im;

  logic [WIDTH-1:0]   next2_sum_re;
  logic [WIDTH-1:0]   next2_carry_re;
  logic               next2_extra_re;
  logic [WIDTH-1:0]   next2_sum_im;
  logic [WIDTH-1:0]   next2_carry_im;
  logic               next2_extra_im;
  logic [WIDTH-1:0]   next1_sum_re;
  logic [WIDTH-1:0]   next1_carry_re;
  logic               next1_extra_re;
  logic [WIDTH-1:0]   next1_sum_im;
  logic [WIDTH-1:0]   next1_carry_im;
  logic               next1_extra_im;
  logic [WIDTH-1:0]   next0_sum_re;
  logic [WIDTH-1:0]   next0_carry_re;
  logic               next0_extra_re;
  logic [WIDTH-1:0]   next0_sum_im;
  logic [WIDTH-1:0]   next0_carry_im;
  logic               next0_extra_im;

  logic [WIDTH:0]     total0_re;
  logic [WIDTH:0]     total0_im;
  logic [WIDTH-1:0]   resolved0_re;
  logic [WIDTH-1:0]   resolved0_im;

  // Track the four steps of a vector
  // Layers arrive 3, 2, 1, 0 in consecutive cycles. Step a decides layer 3 as layer 2 arrives, step b decides
  // layer 2 with layer 1, step c decides layer 1 with layer 0, and step d resolves layer 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_a <= 1'b0;
      active_b <= 1'b0;
      active_c <= 1'b0;
      active_d <= 1'b0;
    end else begin
      active_a <= u_valid & (u_layer == 2'd3);
      active_b <= active_a;
      active_c <= active_b;
      active_d <= active_c;
    end
  end

  // Gate the data banks, each loads once a vector
  mud_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    ((u_valid & (u_layer == 2'd3)) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  mud_clock_gate u_step_a_gate (
    .clk       (clk),
    .enable    (active_a | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (step_a_clk)
  );

  mud_clock_gate u_step_b_gate (
    .clk       (clk),
    .enable    (active_b | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (step_b_clk)
  );

  mud_clock_gate u_step_c_gate (
    .clk       (clk),
    .enable    (active_c | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (step_c_clk)
  );

  // Hold layer 3 for one cycle
  // Data registers from here on carry no reset, the active bits qualify them.
  always_ff @(posedge hold_clk) begin
    held_re <= u_re;
    held_im <= u_im;
  end

  always_ff @(posedge clk) begin
    last_a <= u_last;
    last_b <= last_a;
    last_c <= last_b;
    last_d <= last_c;
  end

  // Decide layer 3, start layer 2
  mud_sic_stage #(
    .EARLY (0),
    .WIDTH (WIDTH)
  ) u_stage_a (
    .qam            (layer_qam[3]),
    .sum_re         ({{(WIDTH-16){held_re[15]}}, held_re}),
    .carry_re       ('0),
    .extra_re       (1'b0),
    .sum_im         ({{(WIDTH-16){held_im[15]}}, held_im}),
    .carry_im       ('0),
    .extra_im       (1'b0),
    .next_u_re      (u_re),
    .next_u_im      (u_im),
    .early_decision ('0),
    .early_mult1_re ('0),
    .early_mult1_im ('0),
    .early_mult3_re ('0),
    .early_mult3_im ('0),
    .late_mult1_re  (coefficient(mult1_re, 2, 3)),
    .late_mult1_im  (coefficient(mult1_im, 2, 3)),
    .late_mult3_re  (coefficient(mult3_re, 2, 3)),
    .late_mult3_im  (coefficient(mult3_im, 2, 3)),
    .decision       (decision_a),
    .z_re           (z_re_a),
    .z_im           (z_im_a),
    .next_sum_re    (next2_sum_re),
    .next_carry_re  (next2_carry_re),
    .next_extra_re  (next2_extra_re),
    .next_sum_im    (next2_sum_im),
    .next_carry_im  (next2_carry_im),
    .next_extra_im  (next2_extra_im)
  );

  always_ff @(posedge step_a_clk) begin
    sum2_re <= next2_sum_re;
    carry2_re <= next2_carry_re;
    extra2_re <= next2_extra_re;
    sum2_im <= next2_sum_im;
    carry2_im <= next2_carry_im;
    extra2_im <= next2_extra_im;
    kept_a <= decision_a;
  end

  // Decide layer 2, start layer 1
  mud_sic_stage #(
    .EARLY (1),
    .WIDTH (WIDTH)
  ) u_stage_b (
    .qam            (layer_qam[2]),
    .sum_re         (sum2_re),
    .carry_re       (carry2_re),
    .extra_re       (extra2_re),
    .sum_im         (sum2_im),
    .carry_im       (carry2_im),
    .extra_im       (extra2_im),
    .next_u_re      (u_re),
    .next_u_im      (u_im),
    .early_decision (kept_a),
    .early_mult1_re (coefficient(mult1_re, 1, 3)),
    .early_mult1_im (coefficient(mult1_im, 1, 3)),
    .early_mult3_re (coefficient(mult3_re, 1, 3)),
    .early_mult3_im (coefficient(mult3_im, 1, 3)),
    .late_mult1_re  (coefficient(mult1_re, 1, 2)),
    .late_mult1_im  (coefficient(mult1_im, 1, 2)),
    .late_mult3_re  (coefficient(mult3_re, 1, 2)),
    .late_mult3_im  (coefficient(mult3_im, 1, 2)),
    .decision       (decision_b),
    .z_re           (z_re_b),
    .z_im           (z_im_b),
    .next_sum_re    (next1_sum_re),
    .next_carry_re  (next1_carry_re),
    .next_extra_re  (next1_extra_re),
    .next_sum_im    (next1_sum_im),
    .next_carry_im  (next1_carry_im),
    .next_extra_im  (next1_extra_im)
  );

  always_ff @(posedge step_b_clk) begin
    sum1_re <= next1_sum_re;
    carry1_re <= next1_carry_re;
    extra1_re <= next1_extra_re;
    sum1_im <= next1_sum_im;
    carry1_im <= next1_carry_im;
    extra1_im <= next1_extra_im;
    kept_a_late <= kept_a;
    kept_b <= decision_b;
  end

  // Decide layer 1, start layer 0
  mud_sic_stage #(
    .EARLY (2),
    .WIDTH (WIDTH)
  ) u_stage_c (
    .qam            (layer_qam[1]),
    .sum_re         (sum1_re),
    .carry_re       (carry1_re),
    .extra_re       (extra1_re),
    .sum_im         (sum1_im),
    .carry_im       (carry1_im),
    .extra_im       (extra1_im),
    .next_u_re      (u_re),
    .next_u_im      (u_im),
    .early_decision ({kept_b, kept_a_late}),
    .early_mult1_re ({coefficient(mult1_re, 0, 2), coefficient(mult1_re, 0, 3)}),
    .early_mult1_im ({coefficient(mult1_im, 0, 2), coefficient(mult1_im, 0, 3)}),
    .early_mult3_re ({coefficient(mult3_re, 0, 2), coefficient(mult3_re, 0, 3)}),
    .early_mult3_im ({coefficient(mult3_im, 0, 2), coefficient(mult3_im, 0, 3)}),
    .late_mult1_re  (coefficient(mult1_re, 0, 1)),
    .late_mult1_im  (coefficient(mult1_im, 0, 1)),
    .late_mult3_re  (coefficient(mult3_re, 0, 1)),
    .late_mult3_im  (coefficient(mult3_im, 0, 1)),
    .decision       (),
    .z_re           (z_re_c),
    .z_im           (z_im_c),
    .next_sum_re    (next0_sum_re),
    .next_carry_re  (next0_carry_re),
    .next_extra_re  (next0_extra_re),
    .next_sum_im    (next0_sum_im),
    .next_carry_im  (next0_carry_im),
    .next_extra_im  (next0_extra_im)
  );

  always_ff @(posedge step_c_clk) begin
    sum0_re <= next0_sum_re;
    carry0_re <= next0_carry_re;
    extra0_re <= next0_extra_re;
    sum0_im <= next0_sum_im;
    carry0_im <= next0_carry_im;
    extra0_im <= next0_extra_im;
  end

  // Resolve layer 0
  // The extra bit enters as the carry-in below an appended 1, so the adder stays a two-operand prefix adder.
  assign total0_re = {sum0_re, 1'b1} + {carry0_re, extra0_re};
  assign total0_im = {sum0_im, 1'b1} + {carry0_im, extra0_im};
  assign resolved0_re = total0_re[WIDTH:1];
  assign resolved0_im = total0_im[WIDTH:1];

  always_comb begin
    z_re_d = resolved0_re[17:0];
    z_im_d = resolved0_im[17:0];
    if (!(&resolved0_re[WIDTH-1:17] || ~|resolved0_re[WIDTH-1:17])) begin
      z_re_d = resolved0_re[WIDTH-1] ? 18'h20000 : 18'h1ffff;
    end
    if (!(&resolved0_im[WIDTH-1:17] || ~|resolved0_im[WIDTH-1:17])) begin
      z_im_d = resolved0_im[WIDTH-1] ? 18'h20000 : 18'h1ffff;
    end
  end

  // Send one layer a cycle to the LLR unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= active_a | active_b | active_c | active_d;
    end
  end

  always_ff @(posedge clk) begin
    z_layer <= {active_a | active_b, active_a | active_c};
    z_last <= (active_a & last_a) | (active_b & last_b) | (active_c & last_c) | (active_d & last_d);
    z_re <= ({18{active_a}} & z_re_a) | ({18{active_b}} & z_re_b) | ({18{active_c}} & z_re_c) | ({18{active_d}} & z_re_d);
    z_im <= ({18{active_a}} & z_im_a) | ({18{active_b}} & z_im_b) | ({18{active_c}} & z_im_c) | ({18{active_d}} & z_im_d);
  end

endmodule
