// Cancellation step of one layer
module mud_sic_stage #(
  parameter int EARLY = 0,
  parameter int WIDTH = 21,
  localparam int SLOTS = (EARLY > 0) ? EARLY : 1
) (
  input  logic                 qam,
  input  logic [WIDTH-1:0]     sum_re,
  input  logic [WIDTH-1:0]     carry_re,
  input  logic                 extra_re,
  input  logic [WIDTH-1:0]     sum_im,
  input  logic [WIDTH-1:0]     carry_im,
  input  logic                 extra_im,
  input  logic [15:0]          next_u_re,
  input  logic [15:0]          next_u_im,
  input  logic [SLOTS*4-1:0]   early_decision,
  input  logic [SLOTS*18-1:0]  early_mult1_re,
  input  logic [SLOTS*18-1:0]  early_mult1_im,
  input  logic [SLOTS*18-1:0]  early_mult3_re,
  input  logic [SLOTS*18-1:0]  early_mult3_im,
  input  logic [17:0]          late_mult1_re,
  input  logic [17:0]          late_mult1_im,
  input  logic [17:0]          late_mult3_re,
  input  logic [17:0]          late_mult3_im,
  output logic [3:0]           decision,
  output logic [17:0]          z_re,
  output logic [17:0]          z_im,
  output logic [WIDTH-1:0]     next_sum_re,
  output logic [WIDTH-1:0]     next_carry_re,
  output logic                 next_extra_re,
  output logic [WIDTH-1:0]     next_sum_im,
  output logic [WIDTH-1:0]     next_carry_im,
  output logic                 next_extra_im
);

  // 16QAM threshold 2/sqrt(5) in Q.12
  localparam logic [WIDTH-1:0] THRESHOLD = WIDTH'(3664);

  localparam int TERMS = 2 * EARLY + 2;

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] d
  );
    logic [WIDTH-1:0] sum_bits;
    logic [WIDTH-1:0] carry_bits;
    sum_bits = a ^ b ^ d;
    carry_bits = ((a & b) | (a & d) | (b & d)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  // Add a carry-save pair and its extra bit
  // The extra bit enters as the carry-in below an appended 1, so the adder stays a two-operand prefix adder.
  function automatic logic [WIDTH-1:0] resolve(
    input logic [WIDTH-1:0] s,
    input logic [WIDTH-1:0] c,
    input logic             e
  );
    logic [WIDTH:0] total;
    total = {s, 1'b1} + {c, e};
    return total[WIDTH:1];
  endfunction

  function automatic logic sign_of(
    input logic [WIDTH-1:0] s,
    input logic [WIDTH-1:0] c,
    input logic             e
  );
    logic [WIDTH-1:0] total;
    total = resolve(s, c, e);
    return total[WIDTH-1];
  endfunction

  function automatic logic [17:0] saturate(
    input logic [WIDTH-1:0] value
  );
    if (&value[WIDTH-1:17] || ~|value[WIDTH-1:17]) begin
      return value[17:0];
    end
    return value[WIDTH-1] ? 18'h20000 : 18'h1ffff;
  endfunction

  // Slice one axis of the carry-save value
  // The sign and both threshold tests are carry-outs of the pair, the threshold folded in by a 3:2 row,
  // so no resolved sum sits in front of the selection. Returns {negative, magnitude 3}.
  function automatic logic [1:0] slice_axis(
    input logic             qam_layer,
    input logic [WIDTH-1:0] s,
    input logic [WIDTH-1:0] c,
    input logic             e
  );
    logic [2*WIDTH-1:0] upper_pair;
    logic [2*WIDTH-1:0] lower_pair;
    logic               above;
    logic               below;
    upper_pair = compress(s, c, -THRESHOLD);
    lower_pair = compress(s, c, THRESHOLD - WIDTH'(1));
    above = ~sign_of(upper_pair[WIDTH-1:0], upper_pair[2*WIDTH-1:WIDTH], e);
    below = sign_of(lower_pair[WIDTH-1:0], lower_pair[2*WIDTH-1:WIDTH], e);
    return {sign_of(s, c, e), qam_layer & (above | below)};
  endfunction

  // Pick mult1 or mult3, inverted where the term is negated (its carry-in goes elsewhere)
  function automatic logic [WIDTH-1:0] pick(
    input logic        outer,
    input logic        invert,
    input logic [17:0] multiple1,
    input logic [17:0] multiple3
  );
    logic [17:0] chosen;
    chosen = outer ? multiple3 : multiple1;
    return {{(WIDTH-18){chosen[17]}}, chosen} ^ {WIDTH{invert}};
  endfunction

  logic [WIDTH-1:0] terms_re [TERMS];
  logic [WIDTH-1:0] terms_im [TERMS];
  logic [TERMS-1:0] inverts_re;
  logic [TERMS-1:0] inverts_im;

  // Decide this layer
  assign decision[3:2] = slice_axis(qam, sum_re, carry_re, extra_re);
  assign decision[1:0] = slice_axis(qam, sum_im, carry_im, extra_im);

  // Resolve this layer for the LLR
  assign z_re = saturate(resolve(sum_re, carry_re, extra_re));
  assign z_im = saturate(resolve(sum_im, carry_im, extra_im));

  // Form the terms of c * x for every decided layer, this one last
  // The update is re -= cr*xr - ci*xi and im -= ci*xr + cr*xi. A decision is {neg_re, large_re, neg_im, large_im}.
  always_comb begin
    for (int k = 0; k <= EARLY; k++) begin
      logic [3:0]  x;
      logic [17:0] m1r;
      logic [17:0] m1i;
      logic [17:0] m3r;
      logic [17:0] m3i;
      if (k < EARLY) begin
        x = early_decision[k*4 +: 4];
        m1r = early_mult1_re[k*18 +: 18];
        m1i = early_mult1_im[k*18 +: 18];
        m3r = early_mult3_re[k*18 +: 18];
        m3i = early_mult3_im[k*18 +: 18];
      end else begin
        x = decision;
        m1r = late_mult1_re;
        m1i = late_mult1_im;
        m3r = late_mult3_re;
        m3i = late_mult3_im;
      end
      inverts_re[2*k] = ~x[3];
      inverts_re[2*k+1] = x[1];
      inverts_im[2*k] = ~x[3];
      inverts_im[2*k+1] = ~x[1];
      terms_re[2*k] = pick(x[2], ~x[3], m1r, m3r);
      terms_re[2*k+1] = pick(x[0], x[1], m1i, m3i);
      terms_im[2*k] = pick(x[2], ~x[3], m1i, m3i);
      terms_im[2*k+1] = pick(x[0], ~x[1], m1r, m3r);
    end
  end

  // Compress the next layer's u and all terms, latest terms last
  // Every 3:2 row frees bit 0 of its carry word for the carry-in of an earlier term, and the last carry-in
  // is kept as the extra bit of the result.
  always_comb begin
    logic [WIDTH-1:0]   s_re;
    logic [WIDTH-1:0]   c_re;
    logic               pending_re;
    logic [WIDTH-1:0]   s_im;
    logic [WIDTH-1:0]   c_im;
    logic               pending_im;
    logic [2*WIDTH-1:0] pair;
    s_re = {{(WIDTH-16){next_u_re[15]}}, next_u_re};
    c_re = '0;
    pending_re = 1'b0;
    s_im = {{(WIDTH-16){next_u_im[15]}}, next_u_im};
    c_im = '0;
    pending_im = 1'b0;
    for (int t = 0; t < TERMS; t++) begin
      pair = compress(s_re, c_re, terms_re[t]);
      s_re = pair[WIDTH-1:0];
      c_re = pair[2*WIDTH-1:WIDTH] | WIDTH'(pending_re);
      pending_re = inverts_re[t];
      pair = compress(s_im, c_im, terms_im[t]);
      s_im = pair[WIDTH-1:0];
      c_im = pair[2*WIDTH-1:WIDTH] | WIDTH'(pending_im);
      pending_im = inverts_im[t];
    end
    next_sum_re = s_re;
    next_carry_re = c_re;
    next_extra_re = pending_re;
    next_sum_im = s_im;
    next_carry_im = c_im;
    next_extra_im = pending_im;
  end

endmodule
