// Complex multiply-accumulate unit
module mud_cmac #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter int ACC_WIDTH = 40
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 enable,
  input  logic                 clear,
  input  logic                 conj,
  input  logic                 interleave,
  input  logic [A_WIDTH-1:0]   a_re,
  input  logic [A_WIDTH-1:0]   a_im,
  input  logic [B_WIDTH-1:0]   b_re,
  input  logic [B_WIDTH-1:0]   b_im,

  output logic [ACC_WIDTH-1:0] acc_re,
  output logic [ACC_WIDTH-1:0] acc_im
);

  localparam int PRODUCT = A_WIDTH + B_WIDTH + 1;
  localparam int GROUPS = B_WIDTH / 2;
  localparam int ROWS = 2 * GROUPS + 1;
  localparam int RING = (ACC_WIDTH < 30) ? ACC_WIDTH : 30;

  // Sign-extension correction of all Booth rows of two products
  // Each row is added as {~sign, A_WIDTH bits} at 2j, which is 2^(A_WIDTH+2j) too large.
  function automatic logic [PRODUCT-1:0] row_correction();
    logic [PRODUCT-1:0] total;
    total = '0;
    for (int j = 0; j < GROUPS; j++) begin
      total = total - (PRODUCT'(1) << (A_WIDTH + 1 + 2 * j));
    end
    return total;
  endfunction

  localparam logic [PRODUCT-1:0] CORRECTION = row_correction();

  function automatic logic [2*PRODUCT-1:0] compress(
    input logic [PRODUCT-1:0] a,
    input logic [PRODUCT-1:0] b,
    input logic [PRODUCT-1:0] d
  );
    logic [PRODUCT-1:0] sum_bits;
    logic [PRODUCT-1:0] carry_bits;
    sum_bits = a ^ b ^ d;
    carry_bits = ((a & b) | (a & d) | (b & d)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  // Booth radix-4 rows of multiplicand times multiplier, negated when flip is set
  // Row j holds {~x[A], x[A-1:0]} at bit 2j and the negation bit of row j-1 at bit 2j-2; the last
  // negation bit is returned apart.
  function automatic logic [GROUPS*PRODUCT:0] booth_rows(
    input logic [A_WIDTH-1:0] multiplicand,
    input logic [B_WIDTH-1:0] multiplier,
    input logic               flip
  );
    logic [GROUPS*PRODUCT:0] rows;
    logic [A_WIDTH:0]        single;
    logic [A_WIDTH:0]        double;
    logic [B_WIDTH+1:0]      bits;
    logic                    previous_negate;
    single = {multiplicand[A_WIDTH-1], multiplicand};
    double = {multiplicand, 1'b0};
    bits = {multiplier[B_WIDTH-1], multiplier, 1'b0};
    rows = '0;
    previous_negate = 1'b0;
    for (int j = 0; j < GROUPS; j++) begin
      logic [2:0]         group;
      logic               one;
      logic               two;
      logic               negate;
      logic [A_WIDTH:0]   chosen;
      logic [PRODUCT-1:0] row;
      group = bits[2*j +: 3];
      one = group[1] ^ group[0];
      two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      negate = group[2] ^ flip;
      chosen = ({(A_WIDTH+1){one}} & single) | ({(A_WIDTH+1){two}} & double);
      chosen = chosen ^ {(A_WIDTH+1){negate}};
      row = PRODUCT'({~chosen[A_WIDTH], chosen[A_WIDTH-1:0]}) << (2 * j);
      if (j > 0) begin
        row[2*j-2] = previous_negate;
      end
      rows[j*PRODUCT +: PRODUCT] = row;
      previous_negate = negate;
    end
    rows[GROUPS*PRODUCT] = previous_negate;
    return rows;
  endfunction

  // Reduce the rows of one component to a carry-save pair
  function automatic logic [2*PRODUCT-1:0] reduce(
    input logic [GROUPS*PRODUCT:0] first,
    input logic [GROUPS*PRODUCT:0] second
  );
    logic [PRODUCT-1:0]   level [ROWS];
    logic [2*PRODUCT-1:0] pair;
    int                   count;
    int                   next;
    for (int j = 0; j < GROUPS; j++) begin
      level[j] = first[j*PRODUCT +: PRODUCT];
      level[GROUPS+j] = second[j*PRODUCT +: PRODUCT];
    end
    level[ROWS-1] = CORRECTION;
    level[ROWS-1][2*GROUPS-2] = first[GROUPS*PRODUCT] ^ second[GROUPS*PRODUCT];
    level[ROWS-1][2*GROUPS-1] = first[GROUPS*PRODUCT] & second[GROUPS*PRODUCT];
    count = ROWS;
    while (count > 2) begin
      next = 0;
      for (int r = 0; r + 2 < count; r += 3) begin
        pair = compress(level[r], level[r+1], level[r+2]);
        level[next] = pair[PRODUCT-1:0];
        level[next+1] = pair[2*PRODUCT-1:PRODUCT];
        next += 2;
      end
      for (int r = count - count % 3; r < count; r++) begin
        level[next] = level[r];
        next += 1;
      end
      count = next;
    end
    return {level[1], level[0]};
  endfunction

  logic [2*PRODUCT-1:0] pair_re;
  logic [2*PRODUCT-1:0] pair_im;

  logic                 valid_compress;
  logic                 clear_compress;
  logic                 interleave_compress;
  logic [2*PRODUCT-1:0] held_re;
  logic [2*PRODUCT-1:0] held_im;

  logic                 valid_product;
  logic                 clear_product;
  logic                 interleave_product;
  logic [PRODUCT-1:0]   product_re;
  logic [PRODUCT-1:0]   product_im;

  logic [ACC_WIDTH-1:0] base_re;
  logic [ACC_WIDTH-1:0] base_im;
  logic [RING-1:0]      ring_re [3];
  logic [RING-1:0]      ring_im [3];
  logic                 gated_clk;

  // Form and compress the partial products
  // The parts are re = a_re*b_re - a_im*b_im and im = a_im*b_re + a_re*b_im, and conj negates the b_im products.
  assign pair_re = reduce(booth_rows(a_re, b_re, 1'b0), booth_rows(a_im, b_im, ~conj));
  assign pair_im = reduce(booth_rows(a_im, b_re, 1'b0), booth_rows(a_re, b_im, conj));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_compress <= 1'b0;
      valid_product <= 1'b0;
    end else begin
      valid_compress <= enable;
      valid_product <= valid_compress;
    end
  end

  // Pipeline data carries no reset, the valid bits qualify it
  always_ff @(posedge clk) begin
    clear_compress <= clear;
    interleave_compress <= interleave;
    held_re <= pair_re;
    held_im <= pair_im;
  end

  // Add the carry-save pair
  always_ff @(posedge clk) begin
    clear_product <= clear_compress;
    interleave_product <= interleave_compress;
    product_re <= held_re[PRODUCT-1:0] + held_re[2*PRODUCT-1:PRODUCT];
    product_im <= held_im[PRODUCT-1:0] + held_im[2*PRODUCT-1:PRODUCT];
  end

  // Accumulate onto the last result or onto the one four products back
  // Interleaved accumulation serves the filter's four layers. A ring entry holds at most three products of a
  // 16-bit weight and a 12-bit sample, below 2^29 in magnitude, so 30 bits are exact.
  always_comb begin
    if (clear_product) begin
      base_re = '0;
      base_im = '0;
    end else if (interleave_product) begin
      base_re = ACC_WIDTH'(signed'(ring_re[2]));
      base_im = ACC_WIDTH'(signed'(ring_im[2]));
    end else begin
      base_re = acc_re;
      base_im = acc_im;
    end
  end

  mud_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (valid_product | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    acc_re <= base_re + ACC_WIDTH'(signed'(product_re));
    acc_im <= base_im + ACC_WIDTH'(signed'(product_im));
    ring_re[0] <= acc_re[RING-1:0];
    ring_im[0] <= acc_im[RING-1:0];
    for (int k = 1; k < 3; k++) begin
      ring_re[k] <= ring_re[k-1];
      ring_im[k] <= ring_im[k-1];
    end
  end

endmodule
