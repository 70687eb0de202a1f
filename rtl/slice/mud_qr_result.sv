// Accumulator rounding and normalization
module mud_qr_result (
  input  logic               clk,
  input  logic signed [39:0] in_re,
  input  logic signed [39:0] in_im,
  input  logic               normalize,
  input  logic               truncate,
  input  logic               subtract,
  input  logic [6:0]         given_distance,
  input  logic [1:0]         width,
  input  logic signed [17:0] old_re,
  input  logic signed [17:0] old_im,
  output logic [5:0]         raw_bits,
  output logic signed [19:0] result_re,
  output logic signed [19:0] result_im,
  output logic signed [6:0]  result_shift
);

  // Normalization keeps 16 bits: the shift is the bit length less 16.
  // Widths: 0 = 16-bit signed, 1 = 18-bit signed, 2 = 19-bit signed, 3 = 16-bit unsigned.
  // A given shift s arrives as distance = clamp(s, -20, 41) + 20; beyond that range every
  // result is already zero or saturated. A subtraction returns old - result, 18-bit; old
  // arrives two cycles before the result.
  logic signed [39:0] value_re;
  logic signed [39:0] value_im;
  logic               normalize_q1;
  logic               truncate_q1;
  logic               subtract_q1;
  logic [6:0]         given_q1;
  logic [1:0]         width_q1;

  // stage 1: register the value
  always_ff @(posedge clk) begin
    value_re <= in_re;
    value_im <= in_im;
    normalize_q1 <= normalize;
    truncate_q1 <= truncate;
    subtract_q1 <= subtract;
    given_q1 <= given_distance;
    width_q1 <= width;
  end

  // stage 2: measure the value and pick the shift
  // The larger bit length is the bit length of the OR of both magnitudes.
  logic [5:0]         bits_re;
  logic [5:0]         bits_im;
  logic [5:0]         bits_max;
  logic signed [39:0] value_re_q2;
  logic signed [39:0] value_im_q2;
  logic [5:0]         bits_re_q2;
  logic [5:0]         bits_im_q2;
  logic               zero_re_q2;
  logic               zero_im_q2;
  logic [6:0]         distance_q2;
  logic               normalize_q2;
  logic [5:0]         limit_q2;
  logic               truncate_q2;
  logic               subtract_q2;
  logic [1:0]         width_q2;


  assign bits_re = mud_qr_bits(value_re);
  assign bits_im = mud_qr_bits(value_im);
  assign bits_max = mud_qr_bits((value_re[39] ? ~value_re : value_re) | (value_im[39] ? ~value_im : value_im));

  always_ff @(posedge clk) begin
    value_re_q2 <= value_re;
    value_im_q2 <= value_im;
    bits_re_q2 <= bits_re;
    bits_im_q2 <= bits_im;
    raw_bits <= bits_max;
    zero_re_q2 <= (value_re == '0);
    zero_im_q2 <= (value_im == '0);
    distance_q2 <= normalize_q1 ? 7'(bits_max) : given_q1;
    normalize_q2 <= normalize_q1;
    truncate_q2 <= truncate_q1;
    subtract_q2 <= subtract_q1;
    width_q2 <= normalize_q1 ? 2'd1 : width_q1;
    case (normalize_q1 ? 2'd1 : width_q1)
      2'd0: limit_q2 <= 6'd15;
      2'd1: limit_q2 <= subtract_q1 ? 6'd18 : 6'd17;
      2'd2: limit_q2 <= 6'd18;
      default: limit_q2 <= 6'd16;
    endcase
  end

  // stage 3: shift with one guard bit and flag overflow
  logic signed [20:0] kept_re_q3;
  logic signed [20:0] kept_im_q3;
  logic               over_re_q3;
  logic               over_im_q3;
  logic               sign_re_q3;
  logic               sign_im_q3;
  logic               truncate_q3;
  logic               subtract_q3;
  logic [1:0]         width_q3;
  logic signed [6:0]  shift_q3;

  always_ff @(posedge clk) begin
    kept_re_q3 <= mud_qr_align(value_re_q2, distance_q2, normalize_q2);
    kept_im_q3 <= mud_qr_align(value_im_q2, distance_q2, normalize_q2);
    over_re_q3 <= !normalize_q2 && !zero_re_q2 && (8'(bits_re_q2) + 8'd20 - 8'(limit_q2) > 8'(distance_q2));
    over_im_q3 <= !normalize_q2 && !zero_im_q2 && (8'(bits_im_q2) + 8'd20 - 8'(limit_q2) > 8'(distance_q2));
    sign_re_q3 <= value_re_q2[39];
    sign_im_q3 <= value_im_q2[39];
    truncate_q3 <= truncate_q2;
    subtract_q3 <= subtract_q2;
    width_q3 <= width_q2;
    shift_q3 <= 7'(distance_q2) - (normalize_q2 ? 7'd16 : 7'd20);
  end

  // stage 4: round half up and subtract if asked
  logic signed [20:0] sum_re_q4;
  logic signed [20:0] sum_im_q4;
  logic               over_re_q4;
  logic               over_im_q4;
  logic               sign_re_q4;
  logic               sign_im_q4;
  logic [1:0]         width_q4;
  logic signed [6:0]  shift_q4;

  always_ff @(posedge clk) begin
    sum_re_q4 <= mud_qr_sum(kept_re_q3, truncate_q3, subtract_q3, old_re);
    sum_im_q4 <= mud_qr_sum(kept_im_q3, truncate_q3, subtract_q3, old_im);
    over_re_q4 <= over_re_q3;
    over_im_q4 <= over_im_q3;
    sign_re_q4 <= sign_re_q3 ^ subtract_q3;
    sign_im_q4 <= sign_im_q3 ^ subtract_q3;
    width_q4 <= width_q3;
    shift_q4 <= shift_q3;
  end

  // stage 5: saturate
  always_ff @(posedge clk) begin
    result_re <= mud_qr_saturate(sum_re_q4, over_re_q4, sign_re_q4, width_q4);
    result_im <= mud_qr_saturate(sum_im_q4, over_im_q4, sign_im_q4, width_q4);
    result_shift <= shift_q4;
  end

  // form old - (floor + guard) or floor + guard in one add
  function automatic logic signed [20:0] mud_qr_sum(input logic signed [20:0] kept, input logic floor,
                                                    input logic take, input logic signed [17:0] old);
    logic               guard;
    logic signed [20:0] base;
    logic signed [20:0] part;
    guard = kept[0] && !floor;
    base = take ? 21'(old) : 21'sd0;
    part = take ? ~21'(kept >>> 1) : 21'(kept >>> 1);
    return base + part + 21'(take ? !guard : guard);
  endfunction

  // A subtrahend beyond 19 bits saturates the difference either way, so an overflow
  // decides the bound from the sign of the difference; the bits above the width are
  // tested instead of comparing.
  function automatic logic signed [19:0] mud_qr_saturate(input logic signed [20:0] sum, input logic over,
                                                         input logic sign, input logic [1:0] size);
    logic signed [19:0] high;
    logic signed [19:0] low;
    logic               fits;
    case (size)
      2'd0: begin
        high = 20'sd32767;
        low = -20'sd32768;
        fits = (sum[20:15] == '0) || (sum[20:15] == '1);
      end
      2'd1: begin
        high = 20'sd131071;
        low = -20'sd131072;
        fits = (sum[20:17] == '0) || (sum[20:17] == '1);
      end
      2'd2: begin
        high = 20'sd262143;
        low = -20'sd262144;
        fits = (sum[20:18] == '0) || (sum[20:18] == '1);
      end
      default: begin
        high = 20'sd65535;
        low = 20'sd0;
        fits = (sum[20:16] == '0);
      end
    endcase
    if (over) begin
      return sign ? low : high;
    end
    if (!fits) begin
      return sum[20] ? low : high;
    end
    return 20'(sum);
  endfunction

  // bit length of the ones' complement magnitude, found by halving
  function automatic logic [5:0] mud_qr_bits(input logic signed [39:0] value);
    logic [63:0] wide;
    logic [31:0] half_32;
    logic [15:0] half_16;
    logic [7:0]  half_8;
    logic [3:0]  half_4;
    logic [1:0]  half_2;
    logic [5:0]  position;
    wide = {24'b0, value[39] ? ~value : value};
    position[5] = |wide[63:32];
    half_32 = position[5] ? wide[63:32] : wide[31:0];
    position[4] = |half_32[31:16];
    half_16 = position[4] ? half_32[31:16] : half_32[15:0];
    position[3] = |half_16[15:8];
    half_8 = position[3] ? half_16[15:8] : half_16[7:0];
    position[2] = |half_8[7:4];
    half_4 = position[2] ? half_8[7:4] : half_8[3:0];
    position[1] = |half_4[3:2];
    half_2 = position[1] ? half_4[3:2] : half_4[1:0];
    position[0] = half_2[1];
    return (half_2 == 2'b00) ? 6'd0 : position + 6'd1;
  endfunction

  // shift right by distance - 20, keeping a guard bit
  // Only the low 21 bits survive, so each stage keeps just the bits that later stages
  // can still move into them; larger values are flagged as overflow.
  // A normalization shifts by its bit length plus 4; the fixed 4 is taken first, which
  // loses nothing because the low 21 bits of the widened value are zero.
  function automatic logic signed [20:0] mud_qr_align(input logic signed [39:0] value, input logic [6:0] distance,
                                                      input logic offset);
    logic signed [60:0] widened;
    logic signed [60:0] far;
    logic [51:0]        stage_32;
    logic [35:0]        stage_16;
    logic [27:0]        stage_8;
    logic [23:0]        stage_4;
    logic [21:0]        stage_2;
    widened = offset ? {{4{value[39]}}, value, 17'b0} : {value, 21'b0};
    far = widened >>> 32;
    stage_32 = distance[5] ? far[51:0] : widened[51:0];
    stage_16 = distance[4] ? stage_32[51:16] : stage_32[35:0];
    stage_8 = distance[3] ? stage_16[35:8] : stage_16[27:0];
    stage_4 = distance[2] ? stage_8[27:4] : stage_8[23:0];
    stage_2 = distance[1] ? stage_4[23:2] : stage_4[21:0];
    mud_qr_align = distance[0] ? stage_2[21:1] : stage_2[20:0];
  endfunction

endmodule
