// Pilot correlator and preamble power
module mud_pilot_corr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         corr_valid,
  input  logic         corr_clear,
  input  logic [4:0]   corr_index,
  input  logic [95:0]  corr_data,

  output logic [287:0] c_re,
  output logic [287:0] c_im,
  output logic [30:0]  p_sum
);

  // Preamble symbols, bit n set where the part is -1
  // User k at [32k +: 32].
  localparam logic [127:0] PILOT_RE = 128'h8CD42D89_4018E145_7C24DD79_B0E811B5;
  localparam logic [127:0] PILOT_IM = 128'hE542441F_267E8723_EAB24BEF_D68E77D3;

  function automatic logic [45:0] compress(
    input logic [22:0] a,
    input logic [22:0] b,
    input logic [22:0] d
  );
    return {((a & b) | (a & d) | (b & d)) << 1, a ^ b ^ d};
  endfunction

  // Square of a 12-bit sample
  // With x = y ^ sign (the ones' complement magnitude), y^2 = x^2 + sign * (2x + 1).
  function automatic logic [22:0] square(
    input logic [11:0] sample
  );
    logic [10:0]        magnitude;
    logic [22:0]        rows [12];
    logic [45:0]        pair;
    int                 count;
    int                 next;
    magnitude = sample[10:0] ^ {11{sample[11]}};
    for (int i = 0; i < 11; i++) begin
      rows[i] = '0;
      rows[i][2*i] = magnitude[i];
      for (int j = i + 1; j < 11; j++) begin
        rows[i][i+j+1] = magnitude[i] & magnitude[j];
      end
    end
    rows[11] = sample[11] ? {11'd0, magnitude, 1'b1} : '0;
    count = 12;
    while (count > 2) begin
      next = 0;
      for (int r = 0; r + 2 < count; r += 3) begin
        pair = compress(rows[r], rows[r+1], rows[r+2]);
        rows[next] = pair[22:0];
        rows[next+1] = pair[45:23];
        next += 2;
      end
      for (int r = count - count % 3; r < count; r++) begin
        rows[next] = rows[r];
        next += 1;
      end
      count = next;
    end
    return rows[0] + rows[1];
  endfunction

  // Add the eight squares to the power by a 3:2 tree and one adder
  // Square r of the operand is at [23r +: 23].
  function automatic logic [30:0] add_power(
    input logic [30:0]  base,
    input logic [183:0] values
  );
    logic [30:0] rows [9];
    logic [30:0] sum_bits;
    logic [30:0] carry_bits;
    int          count;
    int          next;
    for (int r = 0; r < 8; r++) begin
      rows[r] = 31'(values[23*r +: 23]);
    end
    rows[8] = base;
    count = 9;
    while (count > 2) begin
      next = 0;
      for (int r = 0; r + 2 < count; r += 3) begin
        sum_bits = rows[r] ^ rows[r+1] ^ rows[r+2];
        carry_bits = ((rows[r] & rows[r+1]) | (rows[r] & rows[r+2]) | (rows[r+1] & rows[r+2])) << 1;
        rows[next] = sum_bits;
        rows[next+1] = carry_bits;
        next += 2;
      end
      for (int r = count - count % 3; r < count; r++) begin
        rows[next] = rows[r];
        next += 1;
      end
      count = next;
    end
    return rows[0] + rows[1];
  endfunction

  logic               loaded;
  logic               loaded_clear;
  logic [95:0]        samples;
  logic [12:0]        sum_iq [4];
  logic [12:0]        difference_iq [4];
  logic [3:0]         negate_re;
  logic [3:0]         negate_im;
  logic               input_clk;

  logic               draining;
  logic               fresh;
  logic [183:0]       squares;
  logic               summed;
  logic               summed_clear;
  logic               correlation_clk;
  logic               power_clk;

  // Register the vector and the pilot signs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= corr_valid;
    end
  end

  mud_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (corr_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  // These registers carry no reset, loaded qualifies them
  always_ff @(posedge input_clk) begin
    loaded_clear <= corr_clear;
    samples <= corr_data;
    for (int k = 0; k < 4; k++) begin
      negate_re[k] <= PILOT_RE[32*k + corr_index];
      negate_im[k] <= PILOT_IM[32*k + corr_index];
    end
  end

  // Accumulate y * conj(p) for every beam and user
  // The updates re += a*yI + b*yQ and im += a*yQ - b*yI each add a signed copy of yI + yQ or yI - yQ. Each
  // accumulator is two 9-bit halves, and the low half's carry is registered and added to the high half one
  // cycle later to keep the adders short. The cycle after the last vector adds the pending carries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else begin
      draining <= loaded;
    end
  end

  assign fresh = loaded & loaded_clear;

  for (genvar b = 0; b < 4; b++) begin : g_sum
    assign sum_iq[b] = {samples[24*b+23], samples[24*b+12 +: 12]} + {samples[24*b+11], samples[24*b +: 12]};
    assign difference_iq[b] = {samples[24*b+23], samples[24*b+12 +: 12]} - {samples[24*b+11], samples[24*b +: 12]};
  end

  mud_clock_gate u_correlation_gate (
    .clk       (clk),
    .enable    (loaded | draining | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (correlation_clk)
  );

  // Add a term to one split accumulator, returning {carry, high half, low half}
  function automatic logic [18:0] accumulate(
    input logic [17:0] sum,
    input logic        pending,
    input logic [17:0] term,
    input logic        carry_in,
    input logic        add,
    input logic        start
  );
    logic [17:0] base;
    logic [17:0] addend;
    logic [10:0] low;
    logic [9:0]  high;
    base = start ? '0 : sum;
    addend = add ? term : '0;
    low = {1'b0, base[8:0], 1'b1} + {1'b0, addend[8:0], add & carry_in};
    high = {base[17:9], 1'b1} + {addend[17:9], pending & ~start};
    return {low[10], high[9:1], low[9:1]};
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_beam
    for (genvar k = 0; k < 4; k++) begin : g_user
      logic        same;
      logic [17:0] term_re;
      logic [17:0] term_im;
      logic        carry_re;
      logic        carry_im;
      logic        pending_re;
      logic        pending_im;
      logic [18:0] next_re;
      logic [18:0] next_im;

      assign same = negate_re[k] == negate_im[k];
      assign carry_re = negate_re[k];
      assign carry_im = ~negate_im[k];
      assign term_re = 18'(signed'(same ? sum_iq[b] : difference_iq[b])) ^ {18{carry_re}};
      assign term_im = 18'(signed'(same ? difference_iq[b] : sum_iq[b])) ^ {18{carry_im}};
      assign next_re = accumulate(c_re[(4*b+k)*18 +: 18], pending_re, term_re, carry_re, loaded, fresh);
      assign next_im = accumulate(c_im[(4*b+k)*18 +: 18], pending_im, term_im, carry_im, loaded, fresh);

      always_ff @(posedge correlation_clk) begin
        c_re[(4*b+k)*18 +: 18] <= next_re[17:0];
        c_im[(4*b+k)*18 +: 18] <= next_im[17:0];
        pending_re <= next_re[18];
        pending_im <= next_im[18];
      end
    end
  end

  // Square the samples, then add the squares to the power
  always_ff @(posedge correlation_clk) begin
    summed_clear <= fresh;
    for (int b = 0; b < 4; b++) begin
      squares[46*b +: 23] <= square(samples[24*b+12 +: 12]);
      squares[46*b+23 +: 23] <= square(samples[24*b +: 12]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summed <= 1'b0;
    end else begin
      summed <= loaded;
    end
  end

  mud_clock_gate u_power_gate (
    .clk       (clk),
    .enable    (summed | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (power_clk)
  );

  always_ff @(posedge power_clk) begin
    p_sum <= add_power(summed_clear ? 31'd0 : p_sum, squares);
  end

endmodule
