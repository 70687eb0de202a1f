// MMSE filter on the CMAC array
module mud_filter #(
  parameter int NUM_CMAC = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   vec_valid,
  input  logic [95:0]            vec_data,
  input  logic                   vec_last,
  output logic                   vec_ready,

  input  logic [255:0]           w_re,
  input  logic [255:0]           w_im,
  input  logic [19:0]            w_shift,

  input  logic                   qr_active,
  input  logic [NUM_CMAC-1:0]    qr_enable,
  input  logic [NUM_CMAC-1:0]    qr_clear,
  input  logic [NUM_CMAC-1:0]    qr_conj,
  input  logic [NUM_CMAC*18-1:0] qr_a_re,
  input  logic [NUM_CMAC*18-1:0] qr_a_im,
  input  logic [NUM_CMAC*18-1:0] qr_b_re,
  input  logic [NUM_CMAC*18-1:0] qr_b_im,
  output logic [NUM_CMAC*40-1:0] cmac_acc_re,
  output logic [NUM_CMAC*40-1:0] cmac_acc_im,

  output logic                   u_valid,
  output logic [1:0]             u_layer,
  output logic                   u_last,
  output logic [15:0]            u_re,
  output logic [15:0]            u_im
);

  localparam int QR_UNITS = 2;

  // Schedule
  // Unit n takes a vector only when the phase is 4n and runs 16 steps, beam-major and layers 3 to 0 within
  // a beam, into its four interleaved accumulators. Units thus finish four cycles apart and the rounding
  // stage sees exactly one layer a cycle, in the order 3, 2, 1, 0 that the cancellation needs.
  logic [3:0]          phase;
  logic [3:0]          step_phase;
  logic [1:0]          step_layer;
  logic [63:0]         row_re;
  logic [63:0]         row_im;

  logic [NUM_CMAC-1:0] accept;
  logic [NUM_CMAC-1:0] loaded;
  logic [NUM_CMAC-1:0] loaded_last;
  logic [NUM_CMAC-1:0] finishing;
  logic [NUM_CMAC-1:0] finishing_last;

  logic [NUM_CMAC-1:0] operand_enable;
  logic [NUM_CMAC-1:0] operand_clear;
  logic [15:0]         operand_w_re [NUM_CMAC];
  logic [15:0]         operand_w_im [NUM_CMAC];
  logic [11:0]         operand_y_re [NUM_CMAC];
  logic [11:0]         operand_y_im [NUM_CMAC];

  logic                round_valid;
  logic [1:0]          round_layer;
  logic                round_last;
  logic [4:0]          round_shift;
  logic [31:0]         round_re;
  logic [31:0]         round_im;

  logic                scaled_valid;
  logic [1:0]          scaled_layer;
  logic                scaled_last;
  logic [16:0]         scaled_re;
  logic [16:0]         scaled_im;
  logic                fits_re;
  logic                fits_im;
  logic                negative_re;
  logic                negative_im;

  logic [2:0]          round_unit;
  logic [1:0]          round_step_layer;
  logic                round_select_valid;
  logic                round_select_last;
  logic [31:0]         select_re;
  logic [31:0]         select_im;
  logic [32:0]         shifted_re;
  logic [32:0]         shifted_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign vec_ready = ~qr_active && phase[1:0] == 2'd0 && int'(phase[3:2]) < NUM_CMAC;

  // Select the weight row of this cycle's layer
  // The step presented now is (phase - 1 - 4n) mod 16 for unit n, so the layer is common to all units.
  assign step_phase = phase - 4'd1;
  assign step_layer = 2'd3 - step_phase[1:0];
  assign row_re = w_re[step_layer*64 +: 64];
  assign row_im = w_im[step_layer*64 +: 64];

  for (genvar n = 0; n < NUM_CMAC; n++) begin : g_unit
    logic [95:0]  held;
    logic         held_clk;
    logic [1:0]   beam;
    logic [15:0]  weight_re;
    logic [15:0]  weight_im;
    logic [23:0]  sample;

    assign accept[n] = vec_valid & vec_ready & (int'(phase[3:2]) == n);

    // Hold the vector for its 16 steps
    mud_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (accept[n] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= vec_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loaded[n] <= 1'b0;
        loaded_last[n] <= 1'b0;
        finishing[n] <= 1'b0;
        finishing_last[n] <= 1'b0;
      end else if (int'(phase) == 4 * n) begin
        loaded[n] <= accept[n];
        loaded_last[n] <= accept[n] & vec_last;
        finishing[n] <= loaded[n];
        finishing_last[n] <= loaded_last[n];
      end
    end

    // Pick this step's weight and beam
    assign beam = step_phase[3:2] - 2'(n);
    assign weight_re = row_re[beam*16 +: 16];
    assign weight_im = row_im[beam*16 +: 16];
    assign sample = held[beam*24 +: 24];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        operand_enable[n] <= 1'b0;
      end else begin
        operand_enable[n] <= loaded[n];
      end
    end

    // Keep the operands at zero while the unit is idle, so the QR sequencer's can be ORed in
    // They need no reset of their own, loaded is cleared by the first reset edge and zeroes them at the next.
    always_ff @(posedge clk) begin
      operand_clear[n] <= loaded[n] & (beam == 2'd0);
      operand_w_re[n] <= loaded[n] ? weight_re : '0;
      operand_w_im[n] <= loaded[n] ? weight_im : '0;
      operand_y_re[n] <= loaded[n] ? sample[23:12] : '0;
      operand_y_im[n] <= loaded[n] ? sample[11:0] : '0;
    end

    // Hand the first units to the QR sequencer while it is active
    // The QR sequencer keeps its operands of units 0 and 1 at zero while qr_active is low, and the filter's are
    // zero while it is high (no vector is loaded then), so the two sources are merged by an OR and qr_active
    // only sets the accumulation mode. The QR sequencer uses units 0 and 1 only, so the others are built for
    // the filter's 16-bit weights and 12-bit samples, with 31-bit accumulators; their QR inputs are unused.
    if (n < QR_UNITS) begin : g_shared
      logic         enable;
      logic         clear;
      logic [17:0]  a_re;
      logic [17:0]  a_im;
      logic [17:0]  b_re;
      logic [17:0]  b_im;

      assign enable = qr_enable[n] | operand_enable[n];
      assign clear = qr_clear[n] | operand_clear[n];
      assign a_re = qr_a_re[n*18 +: 18] | {{2{operand_w_re[n][15]}}, operand_w_re[n]};
      assign a_im = qr_a_im[n*18 +: 18] | {{2{operand_w_im[n][15]}}, operand_w_im[n]};
      assign b_re = qr_b_re[n*18 +: 18] | {{6{operand_y_re[n][11]}}, operand_y_re[n]};
      assign b_im = qr_b_im[n*18 +: 18] | {{6{operand_y_im[n][11]}}, operand_y_im[n]};

      mud_cmac #(
        .A_WIDTH   (18),
        .B_WIDTH   (18),
        .ACC_WIDTH (40)
      ) u_cmac (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (enable),
        .clear      (clear),
        .conj       (qr_conj[n]),
        .interleave (~qr_active),
        .a_re       (a_re),
        .a_im       (a_im),
        .b_re       (b_re),
        .b_im       (b_im),
        .acc_re     (cmac_acc_re[n*40 +: 40]),
        .acc_im     (cmac_acc_im[n*40 +: 40])
      );
    end else begin : g_filter_only
      logic [30:0] acc_re;
      logic [30:0] acc_im;

      mud_cmac #(
        .A_WIDTH   (16),
        .B_WIDTH   (12),
        .ACC_WIDTH (31)
      ) u_cmac (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (operand_enable[n]),
        .clear      (operand_clear[n]),
        .conj       (1'b0),
        .interleave (1'b1),
        .a_re       (operand_w_re[n]),
        .a_im       (operand_w_im[n]),
        .b_re       (operand_y_re[n]),
        .b_im       (operand_y_im[n]),
        .acc_re     (acc_re),
        .acc_im     (acc_im)
      );

      assign cmac_acc_re[n*40 +: 40] = 40'(signed'(acc_re));
      assign cmac_acc_im[n*40 +: 40] = 40'(signed'(acc_im));
    end
  end

  // Take the finished layer of the unit whose turn it is
  // Unit n shows layer 3 of its vector in its accumulator when the phase is 4n + 1, layer 0 at 4n + 4.
  assign round_unit = {1'b0, step_phase[3:2]};
  assign round_step_layer = 2'd3 - step_phase[1:0];

  always_comb begin
    round_select_valid = 1'b0;
    round_select_last = 1'b0;
    select_re = '0;
    select_im = '0;
    for (int n = 0; n < NUM_CMAC; n++) begin
      if (int'(round_unit) == n) begin
        round_select_valid = finishing[n];
        round_select_last = finishing_last[n];
        select_re = cmac_acc_re[n*40 +: 32];
        select_im = cmac_acc_im[n*40 +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= round_select_valid & ~qr_active;
    end
  end

  always_ff @(posedge clk) begin
    round_layer <= round_step_layer;
    round_last <= round_select_last;
    round_shift <= w_shift[round_step_layer*5 +: 5];
    round_re <= select_re;
    round_im <= select_im;
  end

  // Shift right by w_shift, keeping the rounding bit below
  assign shifted_re = $signed({round_re, 1'b0}) >>> round_shift;
  assign shifted_im = $signed({round_im, 1'b0}) >>> round_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_layer <= round_layer;
    scaled_last <= round_last;
    scaled_re <= shifted_re[16:0];
    scaled_im <= shifted_im[16:0];
    fits_re <= &shifted_re[32:16] | ~|shifted_re[32:16];
    fits_im <= &shifted_im[32:16] | ~|shifted_im[32:16];
    negative_re <= shifted_re[32];
    negative_im <= shifted_im[32];
  end

  // Round half up and saturate to 16 bits
  function automatic logic [15:0] round_saturate(
    input logic [16:0] scaled,
    input logic        fits,
    input logic        negative
  );
    if (!fits) begin
      return negative ? 16'h8000 : 16'h7fff;
    end
    if (scaled[16:1] == 16'h7fff) begin
      return 16'h7fff;
    end
    return scaled[16:1] + 16'(scaled[0]);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    u_layer <= scaled_layer;
    u_last <= scaled_last;
    u_re <= round_saturate(scaled_re, fits_re, negative_re);
    u_im <= round_saturate(scaled_im, fits_im, negative_im);
  end

endmodule
