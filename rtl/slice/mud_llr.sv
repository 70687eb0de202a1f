// Max-log LLR unit
module mud_llr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        z_valid,
  input  logic [1:0]  z_layer,
  input  logic        z_last,
  input  logic [17:0] z_re,
  input  logic [17:0] z_im,

  input  logic [63:0] llr_gain,
  input  logic [7:0]  order,
  input  logic [3:0]  layer_qam,
  input  logic [3:0]  layer_active,

  output logic        llr_valid,
  output logic        llr_last,
  output logic [95:0] llr_data
);

  localparam int WIDTH = 36;
  localparam int GROUPS = 9;
  localparam int THRESHOLD_WIDTH = 28;

  // 16QAM threshold 2/sqrt(5) in Q.12
  localparam logic signed [18:0] THRESHOLD = 19'sd3664;

  // The outer sign metric 2z - 3664 saturates to 18 bits beyond these
  localparam logic signed [17:0] CLIP_HIGH = 18'sd67368;
  localparam logic signed [17:0] CLIP_LOW = -18'sd67369;

  // Sign-extension correction of the Booth rows
  function automatic logic [WIDTH-1:0] row_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < GROUPS; j++) begin
      total = total - (WIDTH'(1) << (17 + 2 * j));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = row_correction();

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

  // Reduce rows to a carry-save pair with a tree of 3:2 rows
  // Row r of the operand is at [r*WIDTH +: WIDTH].
  function automatic logic [2*WIDTH-1:0] reduce(
    input logic [(GROUPS+1)*WIDTH-1:0] rows,
    input int                          count
  );
    logic [WIDTH-1:0]   level [GROUPS+1];
    logic [2*WIDTH-1:0] pair;
    int                 remaining;
    int                 next;
    for (int r = 0; r <= GROUPS; r++) begin
      level[r] = rows[r*WIDTH +: WIDTH];
    end
    remaining = count;
    while (remaining > 2) begin
      next = 0;
      for (int r = 0; r + 2 < remaining; r += 3) begin
        pair = compress(level[r], level[r+1], level[r+2]);
        level[next] = pair[WIDTH-1:0];
        level[next+1] = pair[2*WIDTH-1:WIDTH];
        next += 2;
      end
      for (int r = remaining - remaining % 3; r < remaining; r++) begin
        level[next] = level[r];
        next += 1;
      end
      remaining = next;
    end
    return {level[1], level[0]};
  endfunction

  // Metric times gain as a carry-save pair, Booth radix-4 on the metric
  function automatic logic [2*WIDTH-1:0] scale(
    input logic [17:0] metric,
    input logic [15:0] gain
  );
    logic [(GROUPS+1)*WIDTH-1:0] rows;
    logic [WIDTH-1:0] row;
    logic [17:0]      single;
    logic [17:0]      double;
    logic [19:0]      bits;
    logic             previous_negate;
    single = {2'b00, gain};
    double = {1'b0, gain, 1'b0};
    bits = {metric[17], metric, 1'b0};
    previous_negate = 1'b0;
    for (int j = 0; j < GROUPS; j++) begin
      logic [2:0]  group;
      logic        one;
      logic        two;
      logic        negate;
      logic [17:0] chosen;
      group = bits[2*j +: 3];
      one = group[1] ^ group[0];
      two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      negate = group[2];
      chosen = (({18{one}} & single) | ({18{two}} & double)) ^ {18{negate}};
      row = WIDTH'({~chosen[17], chosen[16:0]}) << (2 * j);
      if (j > 0) begin
        row[2*j-2] = previous_negate;
      end
      rows[j*WIDTH +: WIDTH] = row;
      previous_negate = negate;
    end
    row = CORRECTION;
    row[16] = previous_negate;
    rows[GROUPS*WIDTH +: WIDTH] = row;
    return reduce(rows, GROUPS + 1);
  endfunction

  // 3664 times gain as a carry-save pair
  function automatic logic [2*WIDTH-1:0] threshold_scale(
    input logic [15:0] gain
  );
    logic [(GROUPS+1)*WIDTH-1:0] rows;
    rows = '0;
    rows[0*WIDTH +: WIDTH] = WIDTH'(gain) << 11;
    rows[1*WIDTH +: WIDTH] = WIDTH'(gain) << 10;
    rows[2*WIDTH +: WIDTH] = WIDTH'(gain) << 9;
    rows[3*WIDTH +: WIDTH] = WIDTH'(gain) << 6;
    rows[4*WIDTH +: WIDTH] = WIDTH'(gain) << 4;
    return reduce(rows, 5);
  endfunction

  // Per-axis state through the pipeline
  typedef struct packed {
    logic        negative;
    logic        inner;
    logic        clip_high;
    logic        clip_low;
  } axis_flags_t;

  // The per-layer settings are looked up again in each stage, they stay fixed while a slot is detected
  typedef struct packed {
    logic        last;
    logic [1:0]  layer;
    axis_flags_t flags_re;
    axis_flags_t flags_im;
  } layer_info_t;

  function automatic axis_flags_t classify(
    input logic [17:0] value
  );
    axis_flags_t flags;
    logic [18:0] amplitude;
    flags.negative = value[17];
    amplitude = THRESHOLD - (value[17] ? -19'(signed'(value)) : 19'(signed'(value)));
    flags.inner = ~amplitude[18];
    flags.clip_high = signed'(value) >= CLIP_HIGH;
    flags.clip_low = signed'(value) <= CLIP_LOW;
    return flags;
  endfunction

  // Amplitude metric 3664 - |z| of 16QAM, or z itself for QPSK
  function automatic logic [17:0] metric_of(
    input logic [17:0] value,
    input logic        qam
  );
    logic [18:0] amplitude;
    amplitude = THRESHOLD - (value[17] ? -19'(signed'(value)) : 19'(signed'(value)));
    return qam ? amplitude[17:0] : value;
  endfunction

  logic               valid_metric;
  logic               valid_product;
  logic               valid_resolved;
  logic               valid_rounded;
  layer_info_t        info_metric;
  layer_info_t        info_product;
  layer_info_t        info_resolved;
  layer_info_t        info_rounded;
  logic [15:0]        gain_metric;
  logic [17:0]        metric_re;
  logic [17:0]        metric_im;
  logic [2*WIDTH-1:0] pair_re;
  logic [2*WIDTH-1:0] pair_im;
  logic [2*WIDTH-1:0] pair_threshold;
  logic [WIDTH-1:0]   scaled_re;
  logic [WIDTH-1:0]   scaled_im;
  logic [THRESHOLD_WIDTH-1:0] scaled_threshold;
  logic [15:0]        sign_re;
  logic [15:0]        sign_im;
  logic [15:0]        amplitude_re;
  logic [15:0]        amplitude_im;

  // Look up the layer and form the metric
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_metric <= 1'b0;
    end else begin
      valid_metric <= z_valid;
    end
  end

  // Data registers carry no reset, the valid bits qualify them
  always_ff @(posedge clk) begin
    info_metric.last <= z_last;
    info_metric.layer <= z_layer;
    gain_metric <= llr_gain[z_layer*16 +: 16];
    info_metric.flags_re <= classify(z_re);
    info_metric.flags_im <= classify(z_im);
    metric_re <= metric_of(z_re, layer_qam[z_layer]);
    metric_im <= metric_of(z_im, layer_qam[z_layer]);
  end

  // Multiply by the gain, compress to carry-save
  assign pair_re = scale(metric_re, gain_metric);
  assign pair_im = scale(metric_im, gain_metric);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
    end else begin
      valid_product <= valid_metric;
    end
  end

  logic [2*WIDTH-1:0] held_re;
  logic [2*WIDTH-1:0] held_im;

  always_ff @(posedge clk) begin
    info_product <= info_metric;
    held_re <= pair_re;
    held_im <= pair_im;
  end

  // Form 3664 times the gain beside the final adds
  assign pair_threshold = threshold_scale(llr_gain[info_product.layer*16 +: 16]);

  // Resolve the products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_resolved <= 1'b0;
    end else begin
      valid_resolved <= valid_product;
    end
  end

  always_ff @(posedge clk) begin
    info_resolved <= info_product;
    scaled_re <= held_re[WIDTH-1:0] + held_re[2*WIDTH-1:WIDTH];
    scaled_im <= held_im[WIDTH-1:0] + held_im[2*WIDTH-1:WIDTH];
    scaled_threshold <= THRESHOLD_WIDTH'(pair_threshold[WIDTH-1:0] + pair_threshold[2*WIDTH-1:WIDTH]);
  end

  // Form the sign-bit metric times gain from Q = metric * gain and K = 3664 * gain, and round
  // With D_a = 3664 - |z| an inner point gives D_s*g = sign*(K - Q) and an outer one sign*(K - 2Q), and a
  // clipped metric gives 131071*g or -131072*g. Each case is op1 + op2 + 2^19 + carry, one 3:2 row and one adder.
  function automatic logic [15:0] round_sign(
    input logic             qam,
    input axis_flags_t      flags,
    input logic [WIDTH-1:0] product,
    input logic [WIDTH-1:0] threshold,
    input logic [15:0]      gain
  );
    logic [WIDTH-1:0]   first;
    logic [WIDTH-1:0]   second;
    logic [WIDTH-1:0]   constant;
    logic [WIDTH-1:0]   multiple;
    logic [2*WIDTH-1:0] pair;
    logic [WIDTH-1:0]   total;
    constant = WIDTH'(1) << 19;
    multiple = flags.inner ? product : product << 1;
    if (!qam) begin
      first = product;
      second = '0;
    end else if (flags.clip_high) begin
      first = WIDTH'(gain) << 17;
      second = ~WIDTH'(gain);
      constant[0] = 1'b1;
    end else if (flags.clip_low) begin
      first = ~(WIDTH'(gain) << 17);
      second = '0;
      constant[0] = 1'b1;
    end else begin
      first = flags.negative ? ~threshold : threshold;
      second = flags.negative ? multiple : ~multiple;
      constant[0] = 1'b1;
    end
    pair = compress(first, second, constant);
    total = pair[WIDTH-1:0] + pair[2*WIDTH-1:WIDTH];
    return total[WIDTH-1:20];
  endfunction

  function automatic logic [15:0] round_amplitude(
    input logic [WIDTH-1:0] product
  );
    logic [WIDTH-1:0] total;
    total = product + (WIDTH'(1) << 19);
    return total[WIDTH-1:20];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_rounded <= 1'b0;
    end else begin
      valid_rounded <= valid_resolved;
    end
  end

  always_ff @(posedge clk) begin
    info_rounded <= info_resolved;
    sign_re <= round_sign(layer_qam[info_resolved.layer], info_resolved.flags_re, scaled_re,
                          WIDTH'(scaled_threshold), llr_gain[info_resolved.layer*16 +: 16]);
    sign_im <= round_sign(layer_qam[info_resolved.layer], info_resolved.flags_im, scaled_im,
                          WIDTH'(scaled_threshold), llr_gain[info_resolved.layer*16 +: 16]);
    amplitude_re <= round_amplitude(scaled_re);
    amplitude_im <= round_amplitude(scaled_im);
  end

  // Saturate to +-31 and place the user's fields
  function automatic logic [5:0] saturate(
    input logic [15:0] value
  );
    if (!value[15] && value > 16'd31) begin
      return 6'd31;
    end
    if (value[15] && value < 16'hffe1) begin
      return 6'h21;
    end
    return value[5:0];
  endfunction

  logic [23:0] fields;

  always_comb begin
    fields = '0;
    if (layer_active[info_rounded.layer]) begin
      fields[5:0] = saturate(sign_re);
      fields[11:6] = saturate(sign_im);
      if (layer_qam[info_rounded.layer]) begin
        fields[17:12] = saturate(amplitude_re);
        fields[23:18] = saturate(amplitude_im);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= valid_rounded & (info_rounded.layer == 2'd0);
    end
  end

  // Every user's field is written once per vector, layers 3 to 0
  logic [1:0] user;

  assign user = order[info_rounded.layer*2 +: 2];

  // Write the field by a compare per user, because a computed part-select index was read at two bits wide.
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      if (valid_rounded && user == 2'(u)) begin
        llr_data[u*24 +: 24] <= fields;
      end
    end
    llr_last <= info_rounded.last;
  end

endmodule
