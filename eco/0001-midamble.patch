Midamble phase tracking for the final revision

diff -ruN a/rtl/slice/mud_filter.sv b/rtl/slice/mud_filter.sv
--- a/rtl/slice/mud_filter.sv
+++ b/rtl/slice/mud_filter.sv
@@ -9,6 +9,7 @@
   input  logic                   vec_valid,
   input  logic [95:0]            vec_data,
   input  logic                   vec_last,
+  input  logic                   vec_midamble,
   output logic                   vec_ready,
 
   input  logic [255:0]           w_re,
@@ -29,6 +30,7 @@
   output logic                   u_valid,
   output logic [1:0]             u_layer,
   output logic                   u_last,
+  output logic                   u_midamble,
   output logic [15:0]            u_re,
   output logic [15:0]            u_im
 );
@@ -48,8 +50,10 @@
   logic [NUM_CMAC-1:0] accept;
   logic [NUM_CMAC-1:0] loaded;
   logic [NUM_CMAC-1:0] loaded_last;
+  logic [NUM_CMAC-1:0] loaded_midamble;
   logic [NUM_CMAC-1:0] finishing;
   logic [NUM_CMAC-1:0] finishing_last;
+  logic [NUM_CMAC-1:0] finishing_midamble;
 
   logic [NUM_CMAC-1:0] operand_enable;
   logic [NUM_CMAC-1:0] operand_clear;
@@ -61,6 +65,7 @@
   logic                round_valid;
   logic [1:0]          round_layer;
   logic                round_last;
+  logic                round_midamble;
   logic [4:0]          round_shift;
   logic [31:0]         round_re;
   logic [31:0]         round_im;
@@ -68,6 +73,7 @@
   logic                scaled_valid;
   logic [1:0]          scaled_layer;
   logic                scaled_last;
+  logic                scaled_midamble;
   logic [16:0]         scaled_re;
   logic [16:0]         scaled_im;
   logic                fits_re;
@@ -79,6 +85,7 @@
   logic [1:0]          round_step_layer;
   logic                round_select_valid;
   logic                round_select_last;
+  logic                round_select_midamble;
   logic [31:0]         select_re;
   logic [31:0]         select_im;
   logic [32:0]         shifted_re;
@@ -127,13 +134,17 @@
       if (!rst_n) begin
         loaded[n] <= 1'b0;
         loaded_last[n] <= 1'b0;
+        loaded_midamble[n] <= 1'b0;
         finishing[n] <= 1'b0;
         finishing_last[n] <= 1'b0;
+        finishing_midamble[n] <= 1'b0;
       end else if (int'(phase) == 4 * n) begin
         loaded[n] <= accept[n];
         loaded_last[n] <= accept[n] & vec_last;
+        loaded_midamble[n] <= accept[n] & vec_midamble;
         finishing[n] <= loaded[n];
         finishing_last[n] <= loaded_last[n];
+        finishing_midamble[n] <= loaded_midamble[n];
       end
     end
 
@@ -237,12 +248,14 @@
   always_comb begin
     round_select_valid = 1'b0;
     round_select_last = 1'b0;
+    round_select_midamble = 1'b0;
     select_re = '0;
     select_im = '0;
     for (int n = 0; n < NUM_CMAC; n++) begin
       if (int'(round_unit) == n) begin
         round_select_valid = finishing[n];
         round_select_last = finishing_last[n];
+        round_select_midamble = finishing_midamble[n];
         select_re = cmac_acc_re[n*40 +: 32];
         select_im = cmac_acc_im[n*40 +: 32];
       end
@@ -260,6 +273,7 @@
   always_ff @(posedge clk) begin
     round_layer <= round_step_layer;
     round_last <= round_select_last;
+    round_midamble <= round_select_midamble;
     round_shift <= w_shift[round_step_layer*5 +: 5];
     round_re <= select_re;
     round_im <= select_im;
@@ -280,6 +294,7 @@
   always_ff @(posedge clk) begin
     scaled_layer <= round_layer;
     scaled_last <= round_last;
+    scaled_midamble <= round_midamble;
     scaled_re <= shifted_re[16:0];
     scaled_im <= shifted_im[16:0];
     fits_re <= &shifted_re[32:16] | ~|shifted_re[32:16];
@@ -314,6 +329,7 @@
   always_ff @(posedge clk) begin
     u_layer <= scaled_layer;
     u_last <= scaled_last;
+    u_midamble <= scaled_midamble;
     u_re <= round_saturate(scaled_re, fits_re, negative_re);
     u_im <= round_saturate(scaled_im, fits_im, negative_im);
   end
diff -ruN a/rtl/slice/mud_midamble_corr.sv b/rtl/slice/mud_midamble_corr.sv
--- a/rtl/slice/mud_midamble_corr.sv
+++ b/rtl/slice/mud_midamble_corr.sv
@@ -0,0 +1,117 @@
+// Midamble correlator
+module mud_midamble_corr (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             scan_en,
+
+  input  logic             u_valid,
+  input  logic             u_midamble,
+  input  logic [1:0]       u_layer,
+  input  logic [15:0]      u_re,
+  input  logic [15:0]      u_im,
+  input  logic [3:0][1:0]  order,
+
+  output logic             done,
+  output logic [3:0][21:0] m_re,
+  output logic [3:0][21:0] m_im
+);
+
+  // Midamble of user k at bits [16k+15:16k], bit n set where symbol n is -1
+  localparam logic [63:0] SEQUENCE_I = 64'hBA19_76D5_4AE9_8625;
+  localparam logic [63:0] SEQUENCE_Q = 64'hD38F_10B3_DC7F_E043;
+
+  logic               take;
+  logic [3:0]         symbol;
+  logic [1:0]         user;
+  logic               negate_i;
+  logic               negate_q;
+  logic [17:0]        value_i;
+  logic [17:0]        value_q;
+  logic [17:0]        flip_i;
+  logic [17:0]        flip_q;
+
+  logic               term_valid;
+  logic [1:0]         term_layer;
+  logic               term_first;
+  logic               term_last;
+  logic signed [17:0] term_re;
+  logic signed [17:0] term_im;
+  logic signed [21:0] total_re;
+  logic signed [21:0] total_im;
+
+  assign take = u_valid & u_midamble;
+
+  // Count the midamble vectors, layers arrive 3 to 0
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      symbol <= '0;
+    end else if (take && u_layer == 2'd0) begin
+      symbol <= symbol + 4'd1;
+    end
+  end
+
+  // Multiply by the conjugate of this layer's user symbol
+  // The term is a uI + b uQ and a uQ - b uI with a and b of +-1. Each negation is an inversion
+  // whose +1 joins the other's in a constant, so each part is one three-operand add.
+  assign user = order[u_layer];
+  assign negate_i = SEQUENCE_I[{user, symbol}];
+  assign negate_q = SEQUENCE_Q[{user, symbol}];
+  assign value_i = 18'(signed'(u_re));
+  assign value_q = 18'(signed'(u_im));
+  assign flip_i = {18{negate_i}};
+  assign flip_q = {18{negate_q}};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      term_valid <= 1'b0;
+    end else begin
+      term_valid <= take;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    term_layer <= u_layer;
+    term_first <= (symbol == 4'd0);
+    term_last <= (symbol == 4'd15) && (u_layer == 2'd0);
+    term_re <= (value_i ^ flip_i) + (value_q ^ flip_q) + {16'd0, negate_i & negate_q, negate_i ^ negate_q};
+    term_im <= (value_q ^ flip_i) + (value_i ^ ~flip_q) + {16'd0, negate_i & ~negate_q, negate_i ^ ~negate_q};
+  end
+
+  // Accumulate per layer, restarting at the first symbol
+  assign total_re = (term_first ? 22'sd0 : signed'(m_re[term_layer])) + 22'(term_re);
+  assign total_im = (term_first ? 22'sd0 : signed'(m_im[term_layer])) + 22'(term_im);
+
+  for (genvar l = 0; l < 4; l++) begin : g_layer
+    logic        load;
+    logic        sum_clk;
+    logic [21:0] sum_re;
+    logic [21:0] sum_im;
+
+    assign load = term_valid & (term_layer == 2'(l));
+
+    mud_clock_gate u_sum_gate (
+      .clk       (clk),
+      .enable    (load | ~rst_n),
+      .scan_en   (scan_en),
+      .gated_clk (sum_clk)
+    );
+
+    always_ff @(posedge sum_clk) begin
+      sum_re <= total_re;
+      sum_im <= total_im;
+    end
+
+    assign m_re[l] = sum_re;
+    assign m_im[l] = sum_im;
+  end
+
+  // Report the sums once layer 0 of the last symbol is in
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      done <= 1'b0;
+    end else begin
+      done <= term_valid & term_last;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/slice/mud_qr_seq.sv b/rtl/slice/mud_qr_seq.sv
--- a/rtl/slice/mud_qr_seq.sv
+++ b/rtl/slice/mud_qr_seq.sv
@@ -18,6 +18,10 @@
   input  logic [15:0][17:0]         c_im,
   input  logic [30:0]               p_sum,
 
+  input  logic                      turn_start,
+  input  logic [3:0][21:0]          m_re,
+  input  logic [3:0][21:0]          m_im,
+
   output logic [NUM_CMAC-1:0]       qr_enable,
   output logic [NUM_CMAC-1:0]       qr_clear,
   output logic [NUM_CMAC-1:0]       qr_conj,
@@ -42,25 +46,32 @@
 );
 
   // Destinations of a rounded result
-  localparam logic [3:0] DEST_LOAD = 4'd1;
-  localparam logic [3:0] DEST_UPDATE = 4'd2;
-  localparam logic [3:0] DEST_PROJECTION = 4'd3;
-  localparam logic [3:0] DEST_RATIO = 4'd4;
-  localparam logic [3:0] DEST_GAP = 4'd5;
-  localparam logic [3:0] DEST_PIVOT_RECIP = 4'd6;
-  localparam logic [3:0] DEST_GAP_RECIP = 4'd7;
-  localparam logic [3:0] DEST_NOISE_RECIP = 4'd8;
-  localparam logic [3:0] DEST_ROW_BITS = 4'd9;
-  localparam logic [3:0] DEST_ROW = 4'd10;
-  localparam logic [3:0] DEST_COEFFICIENT = 4'd11;
-  localparam logic [3:0] DEST_MULTIPLE = 4'd12;
-  localparam logic [3:0] DEST_SNR = 4'd13;
-  localparam logic [3:0] DEST_GAIN = 4'd14;
+  localparam logic [4:0] DEST_LOAD = 5'd1;
+  localparam logic [4:0] DEST_UPDATE = 5'd2;
+  localparam logic [4:0] DEST_PROJECTION = 5'd3;
+  localparam logic [4:0] DEST_RATIO = 5'd4;
+  localparam logic [4:0] DEST_GAP = 5'd5;
+  localparam logic [4:0] DEST_PIVOT_RECIP = 5'd6;
+  localparam logic [4:0] DEST_GAP_RECIP = 5'd7;
+  localparam logic [4:0] DEST_NOISE_RECIP = 5'd8;
+  localparam logic [4:0] DEST_ROW_BITS = 5'd9;
+  localparam logic [4:0] DEST_ROW = 5'd10;
+  localparam logic [4:0] DEST_COEFFICIENT = 5'd11;
+  localparam logic [4:0] DEST_MULTIPLE = 5'd12;
+  localparam logic [4:0] DEST_SNR = 5'd13;
+  localparam logic [4:0] DEST_GAIN = 5'd14;
+  localparam logic [4:0] DEST_PHASE_MANTISSA = 5'd15;
+  localparam logic [4:0] DEST_PHASE = 5'd16;
+  localparam logic [4:0] DEST_ROW_TURN = 5'd17;
+  localparam logic [4:0] DEST_DIFFERENCE = 5'd18;
+  localparam logic [4:0] DEST_TURN_COEFFICIENT = 5'd19;
+  localparam logic [4:0] DEST_TURNED = 5'd20;
 
   // Sources of the rounding unit besides the accumulators
   localparam logic [1:0] SOURCE_UNIT_0 = 2'd0;
   localparam logic [1:0] SOURCE_UNIT_1 = 2'd1;
   localparam logic [1:0] SOURCE_SCALAR = 2'd2;
+  localparam logic [1:0] SOURCE_PHASE = 2'd3;
 
   // Result widths
   localparam logic [1:0] WIDTH_S16 = 2'd0;
@@ -75,7 +86,7 @@
 
   typedef struct packed {
     logic              valid;
-    logic [3:0]        dest;
+    logic [4:0]        dest;
     logic [1:0]        source;
     logic              first;
     logic              last;
@@ -92,6 +103,7 @@
   typedef struct packed {
     logic       valid;
     logic       root;
+    logic       square;
     logic       first;
     logic [1:0] index;
   } capture_t;
@@ -123,6 +135,11 @@
     FINISH_WAIT,
     ROWS,
     COEFFICIENTS,
+    TURN_LAYER,
+    TURN_ROOT,
+    TURN_RECIP,
+    TURN_ROWS,
+    TURN_PAIRS,
     DONE
   } step_t;
 
@@ -289,6 +306,22 @@
   logic [16:0]        gap_recip [4];
   logic signed [5:0]  gap_exponent [4];
 
+  // midamble phase and the turned set-up
+  logic               turn_skip;
+  logic               modulus_start;
+  logic               modulus_done;
+  logic [16:0]        modulus;
+  logic [17:0]        mantissa_re;
+  logic [17:0]        mantissa_im;
+  logic [3:0][17:0]   rotation_re;
+  logic [3:0][17:0]   rotation_im;
+  logic               phasor_issue;
+  logic [17:0]        difference_re;
+  logic [17:0]        difference_im;
+  logic [2:0]         difference_pair;
+  logic [1:0]         turned_layer;
+  logic [1:0]         turned_later;
+
   // list the remaining users after the pivot, in ascending order
   always_comb begin
     logic [1:0] fill;
@@ -335,6 +368,7 @@
   logic [2:0] late_pair;
   logic [3:0] pair_code;
   logic [1:0] pair_layer;
+  logic [1:0] pair_later;
   logic [1:0] late_layer;
   logic [1:0] late_later;
   logic [2:0] pair_entry;
@@ -351,7 +385,7 @@
   assign norm_slot = late_count[4:3];
   assign projection_position = 3'd6 - 3'(other_count) + 3'(count[1:0]);
   assign ratio_position = 2'd3 - other_count + update_slot;
-  assign pair = count[2:0];
+  assign pair = (step == TURN_PAIRS) ? count[4:2] : count[2:0];
   assign late_pair = late_count[2:0];
   assign row_layer = count[5:4];
   assign snr_layer = 2'(count - 7'd15);
@@ -362,6 +396,7 @@
   always_comb begin
     pair_code = mud_qr_pair(pair);
     pair_layer = pair_code[3:2];
+    pair_later = pair_code[1:0];
     {late_layer, late_later} = mud_qr_pair(late_pair);
     pair_entry = pair_entries[pair];
   end
@@ -649,11 +684,117 @@
         end
       end
 
+      TURN_RECIP: begin
+        // the unit phasor conj(mm) / |mm|
+        if (phasor_issue) begin
+          operation[0].enable = 1'b1;
+          operation[0].clear = 1'b1;
+          operation[0].conj = 1'b1;
+          operation[0].a_re = 18'(pivot_recip);
+          operation[0].b_re = mantissa_re;
+          operation[0].b_im = mantissa_im;
+          issue_tag.valid = 1'b1;
+          issue_tag.dest = DEST_PHASE;
+          issue_tag.index = layer;
+          issue_tag.width = WIDTH_S18;
+          issue_tag.distance = mud_qr_distance(8'sd15 + 8'(pivot_exponent));
+        end
+      end
+
+      TURN_ROWS: begin
+        // row count/4 turned by its own phasor, beam by beam
+        operation[0].enable = 1'b1;
+        operation[0].clear = 1'b1;
+        operation[0].a_re = 18'(signed'(w_re[count[3:0]]));
+        operation[0].a_im = 18'(signed'(w_im[count[3:0]]));
+        operation[0].b_re = rotation_re[count[3:2]];
+        operation[0].b_im = rotation_im[count[3:2]];
+        issue_tag.valid = 1'b1;
+        issue_tag.dest = DEST_ROW_TURN;
+        issue_tag.index = count[3:2];
+        issue_tag.width = WIDTH_S16;
+        issue_tag.distance = mud_qr_distance(8'sd16);
+      end
+
+      TURN_PAIRS: begin
+        // per pair, four cycles apart: the phase difference, then the coefficient mantissa again
+        if (count[1:0] == 2'd0) begin
+          operation[0].enable = 1'b1;
+          operation[0].clear = 1'b1;
+          operation[0].conj = 1'b1;
+          operation[0].a_re = rotation_re[pair_layer];
+          operation[0].a_im = rotation_im[pair_layer];
+          operation[0].b_re = rotation_re[pair_later];
+          operation[0].b_im = rotation_im[pair_later];
+          issue_tag.valid = 1'b1;
+          issue_tag.dest = DEST_DIFFERENCE;
+          issue_tag.entry = pair;
+          issue_tag.width = WIDTH_S18;
+          issue_tag.distance = mud_qr_distance(8'sd16);
+        end
+        if (count[1:0] == 2'd1) begin
+          operation[0].enable = 1'b1;
+          operation[0].clear = 1'b1;
+          operation[0].a_re = projection_pick_re;
+          operation[0].a_im = projection_pick_im;
+          operation[0].b_re = 18'(gap_recip_pick);
+          issue_tag.valid = 1'b1;
+          issue_tag.dest = DEST_TURN_COEFFICIENT;
+          issue_tag.normalize = 1'b1;
+          issue_tag.index = pair_layer;
+          issue_tag.entry = pair_entry;
+        end
+      end
+
       default: begin
       end
     endcase
+
+    // Chain the midamble steps on the rounding unit's output
+    // These issues fall in cycles that the counted issues above leave free: a square follows each
+    // phase mantissa, and in TURN_PAIRS the coefficient results arrive at count 4p + 10 and the
+    // turned coefficients at 4p + 19.
+    if (late_tag.valid && late_tag.dest == DEST_PHASE_MANTISSA) begin
+      operation[0].enable = 1'b1;
+      operation[0].clear = 1'b1;
+      operation[0].conj = 1'b1;
+      operation[0].a_re = result_re[17:0];
+      operation[0].a_im = result_im[17:0];
+      operation[0].b_re = result_re[17:0];
+      operation[0].b_im = result_im[17:0];
+      issue_capture[0].valid = 1'b1;
+      issue_capture[0].square = 1'b1;
+    end
+    if (late_tag.valid && late_tag.dest == DEST_TURN_COEFFICIENT) begin
+      operation[0].enable = 1'b1;
+      operation[0].clear = 1'b1;
+      operation[0].a_re = result_re[17:0];
+      operation[0].a_im = result_im[17:0];
+      operation[0].b_re = difference_re;
+      operation[0].b_im = difference_im;
+      issue_tag.valid = 1'b1;
+      issue_tag.dest = DEST_TURNED;
+      issue_tag.normalize = 1'b1;
+      issue_tag.entry = difference_pair;
+      issue_tag.adjust = late_tag.adjust - 8'(result_shift) + 8'sd16;
+    end
+    if (late_tag.valid && late_tag.dest == DEST_TURNED) begin
+      operation[0].enable = 1'b1;
+      operation[0].clear = 1'b1;
+      if (layer_active[turned_layer] && layer_active[turned_later]) begin
+        operation[0].a_re = result_re[17:0];
+        operation[0].a_im = result_im[17:0];
+      end
+      operation[0].b_re = layer_qam[turned_later] ? 18'd1832 : 18'd4096;
+      issue_tag.valid = 1'b1;
+      issue_tag.dest = DEST_MULTIPLE;
+      issue_tag.width = WIDTH_S18;
+      issue_tag.distance = mud_qr_distance(late_tag.adjust - 8'(result_shift));
+    end
   end
 
+  assign {turned_layer, turned_later} = mud_qr_pair(late_tag.entry);
+
   // inject scalars into the rounding unit while the array is idle
   always_comb begin
     inject = 1'b0;
@@ -680,6 +821,17 @@
       inject_tag.dest = DEST_GAP_RECIP;
       inject_tag.truncate = 1'b1;
     end
+    if (step == TURN_LAYER && !turn_skip) begin
+      inject = 1'b1;
+      inject_tag.dest = DEST_PHASE_MANTISSA;
+      inject_tag.source = SOURCE_PHASE;
+    end
+    if (step == TURN_ROOT && modulus_done) begin
+      inject = 1'b1;
+      inject_tag.dest = DEST_PIVOT_RECIP;
+      inject_tag.source = SOURCE_PHASE;
+      inject_tag.truncate = 1'b1;
+    end
   end
 
   // operand flops and tag pipelines
@@ -716,7 +868,7 @@
         DEST_RATIO: begin
           tag[2].distance <= mud_qr_distance(8'sd20 + 8'(pivot_exponent) - 8'(projection_shift[tag[1].entry]));
         end
-        DEST_COEFFICIENT: begin
+        DEST_COEFFICIENT, DEST_TURN_COEFFICIENT: begin
           tag[2].adjust <= 8'sd31 + 8'(gap_exponent[tag[1].index]) - 8'(projection_shift[tag[1].entry]);
         end
         DEST_SNR: begin
@@ -820,16 +972,24 @@
 
 
   // select the rounding unit's input with flops decoded a stage early
-  logic [3:0]  round_source;
+  logic [5:0]  round_source;
   logic        round_row;
   logic [6:0]  row_distance;
+  logic        inject_scalar;
+  logic        inject_sum;
+
+  // A phase injection takes the layer's midamble sum for its mantissa and the root for its reciprocal.
+  assign inject_scalar = (inject_tag.source == SOURCE_SCALAR);
+  assign inject_sum = (inject_tag.dest == DEST_PHASE_MANTISSA);
 
   always_ff @(posedge clk) begin
     if (inject) begin
-      round_source <= {inject_tag.dest == DEST_NOISE_RECIP, inject_tag.dest != DEST_NOISE_RECIP, 2'b00};
+      round_source <= {!inject_scalar && !inject_sum, !inject_scalar && inject_sum,
+                       inject_scalar && inject_tag.dest == DEST_NOISE_RECIP, inject_scalar && inject_tag.dest != DEST_NOISE_RECIP,
+                       2'b00};
       round_row <= 1'b0;
     end else begin
-      round_source <= {2'b00, tag[ACC_STAGE-1].source == SOURCE_UNIT_1, tag[ACC_STAGE-1].source == SOURCE_UNIT_0};
+      round_source <= {4'b0000, tag[ACC_STAGE-1].source == SOURCE_UNIT_1, tag[ACC_STAGE-1].source == SOURCE_UNIT_0};
       round_row <= tag[ACC_STAGE-1].dest == DEST_ROW;
     end
     row_distance <= mud_qr_distance(row_shift);
@@ -852,6 +1012,13 @@
     if (round_source[3]) begin
       round_in_re = 40'(root_square);
     end
+    if (round_source[4]) begin
+      round_in_re = 40'(signed'(m_re[layer]));
+      round_in_im = 40'(signed'(m_im[layer]));
+    end
+    if (round_source[5]) begin
+      round_in_re = 40'(modulus);
+    end
     round_distance = round_row ? row_distance : acc_tag.distance;
   end
 
@@ -897,11 +1064,85 @@
         min_index <= capture[1][ACC_STAGE].index;
       end
     end
-    if (capture[0][ACC_STAGE].valid) begin
+    if (capture[0][ACC_STAGE].valid && capture[0][ACC_STAGE].root) begin
       root_square <= cmac_acc_re[0][29:0];
     end
   end
 
+  // take the root of |mm|^2 straight from unit 0
+  assign modulus_start = capture[0][ACC_STAGE].valid && capture[0][ACC_STAGE].square;
+
+  mud_sqrt u_sqrt (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .start    (modulus_start),
+    .radicand (cmac_acc_re[0][33:0]),
+    .done     (modulus_done),
+    .root     (modulus)
+  );
+
+  // keep the phase mantissa, the phasors and the pair's difference
+  // An inactive layer, or a midamble sum of zero, keeps its phase: the phasor is 65536 + 0j.
+  logic       mantissa_write;
+  logic [3:0] rotation_write;
+  logic       difference_write;
+  logic       mantissa_clk;
+  logic [3:0] rotation_clk;
+  logic       difference_clk;
+
+  assign turn_skip = !layer_active[layer] || (m_re[layer] == '0 && m_im[layer] == '0);
+  assign mantissa_write = late_tag.valid && late_tag.dest == DEST_PHASE_MANTISSA;
+  assign difference_write = late_tag.valid && late_tag.dest == DEST_DIFFERENCE;
+
+  mud_clock_gate u_mantissa_gate (
+    .clk       (clk),
+    .enable    (mantissa_write | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (mantissa_clk)
+  );
+
+  always_ff @(posedge mantissa_clk) begin
+    mantissa_re <= result_re[17:0];
+    mantissa_im <= result_im[17:0];
+  end
+
+  for (genvar i = 0; i < 4; i++) begin : g_rotation
+    logic        unit_write;
+    logic [17:0] phasor_re;
+    logic [17:0] phasor_im;
+
+    assign unit_write = (step == TURN_LAYER) && turn_skip && layer == 2'(i);
+    assign rotation_write[i] = unit_write || (late_tag.valid && late_tag.dest == DEST_PHASE && late_tag.index == 2'(i));
+
+    mud_clock_gate u_rotation_gate (
+      .clk       (clk),
+      .enable    (rotation_write[i] | ~rst_n),
+      .scan_en   (scan_en),
+      .gated_clk (rotation_clk[i])
+    );
+
+    always_ff @(posedge rotation_clk[i]) begin
+      phasor_re <= unit_write ? 18'd65536 : result_re[17:0];
+      phasor_im <= unit_write ? 18'd0 : result_im[17:0];
+    end
+
+    assign rotation_re[i] = phasor_re;
+    assign rotation_im[i] = phasor_im;
+  end
+
+  mud_clock_gate u_difference_gate (
+    .clk       (clk),
+    .enable    (difference_write | ~rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (difference_clk)
+  );
+
+  always_ff @(posedge difference_clk) begin
+    difference_re <= result_re[17:0];
+    difference_im <= result_im[17:0];
+    difference_pair <= late_tag.entry;
+  end
+
   // start the reciprocals from the truncated mantissas
   assign pivot_recip_start = late_tag.valid && late_tag.dest == DEST_PIVOT_RECIP;
   assign gap_recip_start = late_tag.valid && (late_tag.dest == DEST_GAP_RECIP || late_tag.dest == DEST_NOISE_RECIP);
@@ -1056,6 +1297,8 @@
   // step through the sequence
   logic in_flight;
 
+  assign phasor_issue = (step == TURN_RECIP) && !in_flight && pivot_recip_ready;
+
   always_comb begin
     in_flight = 1'b0;
     in_flight = tag[1].valid | tag[2].valid | tag[3].valid | tag[4].valid | tag[5].valid | tag[6].valid
@@ -1093,6 +1336,11 @@
             phase <= 3'd7;
             layer <= '0;
             remaining <= 4'hF;
+          end else if (turn_start) begin
+            step <= TURN_LAYER;
+            busy <= 1'b1;
+            count <= '0;
+            layer <= '0;
           end
         end
         ALIGN: begin
@@ -1187,6 +1435,45 @@
             drain_next <= DONE;
           end
         end
+        TURN_LAYER: begin
+          if (!turn_skip) begin
+            step <= TURN_ROOT;
+          end else begin
+            layer <= layer + 2'd1;
+            if (layer == 2'd3) begin
+              step <= TURN_ROWS;
+              count <= '0;
+            end
+          end
+        end
+        TURN_ROOT: begin
+          if (modulus_done) begin
+            step <= TURN_RECIP;
+          end
+        end
+        TURN_RECIP: begin
+          if (phasor_issue) begin
+            step <= DRAIN;
+            layer <= layer + 2'd1;
+            if (layer == 2'd3) begin
+              drain_next <= TURN_ROWS;
+            end else begin
+              drain_next <= TURN_LAYER;
+            end
+          end
+        end
+        TURN_ROWS: begin
+          if (count == 7'd15) begin
+            step <= DRAIN;
+            drain_next <= TURN_PAIRS;
+          end
+        end
+        TURN_PAIRS: begin
+          if (count == 7'd23) begin
+            step <= DRAIN;
+            drain_next <= DONE;
+          end
+        end
         DONE: begin
           step <= IDLE;
           busy <= 1'b0;
@@ -1219,10 +1506,12 @@
   logic signed [15:0] row_im;
   logic               row_write;
   logic [3:0]         row_enable;
+  logic               row_turn;
 
-  assign row_write = late_tag.valid && late_tag.dest == DEST_ROW;
-  assign row_re = mud_qr_adjust(result_re[15:0], row_left, row_right, row_amount);
-  assign row_im = mud_qr_adjust(result_im[15:0], row_left, row_right, row_amount);
+  assign row_turn = (late_tag.dest == DEST_ROW_TURN);
+  assign row_write = late_tag.valid && (late_tag.dest == DEST_ROW || row_turn);
+  assign row_re = row_turn ? result_re[15:0] : mud_qr_adjust(result_re[15:0], row_left, row_right, row_amount);
+  assign row_im = row_turn ? result_im[15:0] : mud_qr_adjust(result_im[15:0], row_left, row_right, row_amount);
 
   for (genvar i = 0; i < 4; i++) begin : g_row
     logic               row_clk;
diff -ruN a/rtl/slice/mud_slice.sv b/rtl/slice/mud_slice.sv
--- a/rtl/slice/mud_slice.sv
+++ b/rtl/slice/mud_slice.sv
@@ -61,6 +61,7 @@
   logic         process_buffer;
   logic         process_free;
   logic         stream_enable;
+  logic         burst_format;
   logic         read_enable;
   logic         read_buffer;
   logic [7:0]   read_address;
@@ -107,16 +108,26 @@
   logic [3:0]            layer_qam;
   logic [3:0]            layer_active;
 
+  // Midamble
+  logic                  midamble_done;
+  logic [3:0][21:0]      m_re;
+  logic [3:0][21:0]      m_im;
+
   // Vector stream
   logic         entry_free;
   logic         vec_valid;
   logic         vec_ready;
   logic [95:0]  vec_data;
   logic         vec_last;
+  logic         vec_midamble;
+  logic         vec_midamble_last;
   logic         vec_accept;
+  logic         vec_reserve;
   logic         u_valid;
   logic [1:0]   u_layer;
   logic         u_last;
+  logic         u_midamble;
+  logic         sic_valid;
   logic [15:0]  u_re;
   logic [15:0]  u_im;
   logic         z_valid;
@@ -240,8 +251,10 @@
     .qr_qam_mask     (qr_qam_mask),
     .qr_llr_scale    (qr_llr_scale),
     .stream_enable   (stream_enable),
+    .burst_format    (burst_format),
     .vec_accept      (vec_accept),
     .vec_last        (vec_last),
+    .vec_midamble_last (vec_midamble_last),
     .llr_valid       (llr_valid),
     .llr_last        (llr_last),
     .tag_select      (tag_select),
@@ -256,6 +269,7 @@
     .start         (qr_start),
     .buffer        (process_buffer),
     .stream_enable (stream_enable),
+    .burst_format  (burst_format),
     .read_enable   (read_enable),
     .read_buffer   (read_buffer),
     .read_address  (read_address),
@@ -265,11 +279,16 @@
     .vec_valid     (vec_valid),
     .vec_ready     (vec_ready),
     .vec_data      (vec_data),
-    .vec_last      (vec_last)
+    .vec_last      (vec_last),
+    .vec_midamble  (vec_midamble),
+    .vec_midamble_last (vec_midamble_last)
   );
 
   assign vec_accept = vec_valid & vec_ready;
 
+  // Midamble vectors give no beat, so they take no output entry
+  assign vec_reserve = vec_accept & ~vec_midamble;
+
   mud_pilot_corr u_corr (
     .clk        (core_clk),
     .rst_n      (reset_n),
@@ -299,6 +318,9 @@
     .c_re         (c_re),
     .c_im         (c_im),
     .p_sum        (p_sum),
+    .turn_start   (midamble_done),
+    .m_re         (m_re),
+    .m_im         (m_im),
     .qr_enable    (qr_enable),
     .qr_clear     (qr_clear),
     .qr_conj      (qr_conj),
@@ -330,6 +352,7 @@
     .vec_valid   (vec_valid),
     .vec_data    (vec_data),
     .vec_last    (vec_last),
+    .vec_midamble (vec_midamble),
     .vec_ready   (vec_ready),
     .w_re        (w_re),
     .w_im        (w_im),
@@ -347,15 +370,34 @@
     .u_valid     (u_valid),
     .u_layer     (u_layer),
     .u_last      (u_last),
+    .u_midamble  (u_midamble),
     .u_re        (u_re),
     .u_im        (u_im)
   );
 
+  mud_midamble_corr u_midamble_corr (
+    .clk        (core_clk),
+    .rst_n      (reset_n),
+    .scan_en    (scan_en),
+    .u_valid    (u_valid),
+    .u_midamble (u_midamble),
+    .u_layer    (u_layer),
+    .u_re       (u_re),
+    .u_im       (u_im),
+    .order      (order),
+    .done       (midamble_done),
+    .m_re       (m_re),
+    .m_im       (m_im)
+  );
+
+  // Send only data vectors on to the cancellation unit
+  assign sic_valid = u_valid & ~u_midamble;
+
   mud_sic u_sic (
     .clk       (core_clk),
     .rst_n     (reset_n),
     .scan_en   (scan_en),
-    .u_valid   (u_valid),
+    .u_valid   (sic_valid),
     .u_layer   (u_layer),
     .u_last    (u_last),
     .u_re      (u_re),
@@ -395,7 +437,7 @@
     .clk        (core_clk),
     .rst_n      (reset_n),
     .scan_en    (scan_en),
-    .reserve    (vec_accept),
+    .reserve    (vec_reserve),
     .entry_free (entry_free),
     .write      (llr_valid),
     .write_data (llr_data),
diff -ruN a/rtl/slice/mud_slice_ctrl.sv b/rtl/slice/mud_slice_ctrl.sv
--- a/rtl/slice/mud_slice_ctrl.sv
+++ b/rtl/slice/mud_slice_ctrl.sv
@@ -22,8 +22,10 @@
   output logic [4:0]  qr_llr_scale,
 
   output logic        stream_enable,
+  output logic        burst_format,
   input  logic        vec_accept,
   input  logic        vec_last,
+  input  logic        vec_midamble_last,
   input  logic        llr_valid,
   input  logic        llr_last,
 
@@ -32,10 +34,11 @@
   output logic [15:0] tag1
 );
 
-  typedef enum logic [1:0] {
+  typedef enum logic [2:0] {
     Idle,
     Qr,
     Filter,
+    Turn,
     Drain
   } phase_t;
 
@@ -48,9 +51,6 @@
   logic         start_buffer;
   logic [15:0]  start_tag;
   logic [25:12] setup;
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic         burst_format;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic [1:0]   tag_load;
   logic [1:0]   tag_clk;
 
@@ -88,6 +88,15 @@
           if (process_free) begin
             phase_q <= Drain;
             stream_q <= 1'b0;
+          end else if (vec_accept & vec_midamble_last) begin
+            phase_q <= Turn;
+            stream_q <= 1'b0;
+          end
+        end
+        Turn: begin
+          if (qr_done) begin
+            phase_q <= Filter;
+            stream_q <= 1'b1;
           end
         end
         default: begin
@@ -108,7 +117,7 @@
   assign qr_qam_mask = setup[19:16];
   assign qr_llr_scale = setup[25:21];
 
-  // The burst format is stored for the final revision, which uses it.
+  // Mark the midamble for the slot reader
   assign burst_format = setup[20];
 
   // Keep the tags of the last two slots for the output FIFO, each loaded by its clock gate alone
diff -ruN a/rtl/slice/mud_slot_reader.sv b/rtl/slice/mud_slot_reader.sv
--- a/rtl/slice/mud_slot_reader.sv
+++ b/rtl/slice/mud_slot_reader.sv
@@ -7,6 +7,7 @@
   input  logic         start,
   input  logic         buffer,
   input  logic         stream_enable,
+  input  logic         burst_format,
 
   output logic         read_enable,
   output logic         read_buffer,
@@ -18,13 +19,19 @@
   output logic         vec_valid,
   input  logic         vec_ready,
   output logic [95:0]  vec_data,
-  output logic         vec_last
+  output logic         vec_last,
+  output logic         vec_midamble,
+  output logic         vec_midamble_last
 );
 
   // Data vectors 32 to 511 are words 16 to 255
   localparam logic [7:0] FirstWord = 8'd16;
   localparam logic [7:0] LastWord = 8'd255;
 
+  // Midamble vectors 264 to 279 are words 132 to 139
+  localparam logic [7:0] MidambleFirstWord = 8'd132;
+  localparam logic [7:0] MidambleLastWord = 8'd139;
+
   logic         reading_q;
   logic         read_enable_q;
   logic         read_buffer_q;
@@ -32,9 +39,13 @@
   logic         held_q;
   logic         held_odd_q;
   logic         held_last_q;
+  logic         held_midamble_q;
+  logic         held_midamble_end_q;
   logic [95:0]  vector_q;
   logic         vector_valid_q;
   logic         vector_last_q;
+  logic         vector_midamble_q;
+  logic         vector_midamble_last_q;
 
   logic [191:0] word;
   logic         consume;
@@ -61,12 +72,16 @@
       held_q <= 1'b0;
       held_odd_q <= 1'b0;
       held_last_q <= 1'b0;
+      held_midamble_q <= 1'b0;
+      held_midamble_end_q <= 1'b0;
     end else begin
       read_enable_q <= issue;
       held_q <= read_enable_q | (held_q & ~word_done);
       if (read_enable_q) begin
         held_odd_q <= 1'b0;
         held_last_q <= (address_q == LastWord);
+        held_midamble_q <= burst_format & (address_q >= MidambleFirstWord) & (address_q <= MidambleLastWord);
+        held_midamble_end_q <= burst_format & (address_q == MidambleLastWord);
       end else if (load) begin
         held_odd_q <= 1'b1;
       end
@@ -104,9 +119,13 @@
     if (!rst_n) begin
       vector_valid_q <= 1'b0;
       vector_last_q <= 1'b0;
+      vector_midamble_q <= 1'b0;
+      vector_midamble_last_q <= 1'b0;
     end else if (load) begin
       vector_valid_q <= 1'b1;
       vector_last_q <= held_last_q & held_odd_q;
+      vector_midamble_q <= held_midamble_q;
+      vector_midamble_last_q <= held_midamble_end_q & held_odd_q;
     end else if (consume) begin
       vector_valid_q <= 1'b0;
     end
@@ -116,5 +135,7 @@
   assign vec_valid = vector_valid_q & stream_enable & entry_free;
   assign vec_data = vector_q;
   assign vec_last = vector_last_q;
+  assign vec_midamble = vector_midamble_q;
+  assign vec_midamble_last = vector_midamble_last_q;
 
 endmodule
diff -ruN a/rtl/slice/mud_sqrt.sv b/rtl/slice/mud_sqrt.sv
--- a/rtl/slice/mud_sqrt.sv
+++ b/rtl/slice/mud_sqrt.sv
@@ -0,0 +1,58 @@
+// Square root by digit recurrence
+module mud_sqrt (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        start,
+  input  logic [33:0] radicand,
+  output logic        done,
+  output logic [16:0] root
+);
+
+  // The floor of the root takes one bit a cycle, from bit 16 down to bit 0, on two
+  // radicand bits at a time.
+  logic        busy;
+  logic [4:0]  count;
+  logic [33:0] radicand_q;
+  logic [18:0] remainder;
+  logic [20:0] partial;
+  logic [20:0] trial;
+  logic [21:0] difference;
+
+  assign partial = {remainder, radicand_q[33:32]};
+  assign trial = {2'b00, root, 2'b01};
+  assign difference = {1'b0, partial} - {1'b0, trial};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      busy <= 1'b0;
+      done <= 1'b0;
+    end else begin
+      done <= busy && (count == 5'd16);
+      if (start) begin
+        busy <= 1'b1;
+      end else if (busy && count == 5'd16) begin
+        busy <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      radicand_q <= radicand;
+      remainder <= '0;
+      root <= '0;
+      count <= '0;
+    end else if (busy) begin
+      count <= count + 5'd1;
+      radicand_q <= {radicand_q[31:0], 2'b00};
+      if (!difference[21]) begin
+        remainder <= difference[18:0];
+        root <= {root[15:0], 1'b1};
+      end else begin
+        remainder <= partial[18:0];
+        root <= {root[15:0], 1'b0};
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top/mud_config_regs.sv b/rtl/top/mud_config_regs.sv
--- a/rtl/top/mud_config_regs.sv
+++ b/rtl/top/mud_config_regs.sv
@@ -105,7 +105,7 @@
 
   always_comb begin
     case (register_index)
-      3'd0:    read_value = 32'h4D55_4401;
+      3'd0:    read_value = 32'h4D55_4402;
       3'd1:    read_value = {31'd0, enable};
       3'd2:    read_value = {18'd0, slot_config};
       3'd3:    read_value = status;
