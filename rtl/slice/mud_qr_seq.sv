// QR sequencer
module mud_qr_seq #(
  parameter int NUM_CMAC = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      qr_start,
  input  logic [3:0]                qr_active_mask,
  input  logic [3:0]                qr_qam_mask,
  input  logic [4:0]                qr_llr_scale,
  output logic                      qr_captured,
  output logic                      qr_done,
  output logic                      qr_active,

  input  logic [15:0][17:0]         c_re,
  input  logic [15:0][17:0]         c_im,
  input  logic [30:0]               p_sum,

  output logic [NUM_CMAC-1:0]       qr_enable,
  output logic [NUM_CMAC-1:0]       qr_clear,
  output logic [NUM_CMAC-1:0]       qr_conj,
  output logic [NUM_CMAC-1:0][17:0] qr_a_re,
  output logic [NUM_CMAC-1:0][17:0] qr_a_im,
  output logic [NUM_CMAC-1:0][17:0] qr_b_re,
  output logic [NUM_CMAC-1:0][17:0] qr_b_im,
  input  logic [NUM_CMAC-1:0][39:0] cmac_acc_re,
  input  logic [NUM_CMAC-1:0][39:0] cmac_acc_im,

  output logic [15:0][15:0]         w_re,
  output logic [15:0][15:0]         w_im,
  output logic [3:0][4:0]           w_shift,
  output logic [5:0][17:0]          mult1_re,
  output logic [5:0][17:0]          mult1_im,
  output logic [5:0][17:0]          mult3_re,
  output logic [5:0][17:0]          mult3_im,
  output logic [3:0][15:0]          llr_gain,
  output logic [3:0][1:0]           order,
  output logic [3:0]                layer_qam,
  output logic [3:0]                layer_active
);

  // Destinations of a rounded result
  localparam logic [3:0] DEST_LOAD = 4'd1;
  localparam logic [3:0] DEST_UPDATE = 4'd2;
  localparam logic [3:0] DEST_PROJECTION = 4'd3;
  localparam logic [3:0] DEST_RATIO = 4'd4;
  localparam logic [3:0] DEST_GAP = 4'd5;
  localparam logic [3:0] DEST_PIVOT_RECIP = 4'd6;
  localparam logic [3:0] DEST_GAP_RECIP = 4'd7;
  localparam logic [3:0] DEST_NOISE_RECIP = 4'd8;
  localparam logic [3:0] DEST_ROW_BITS = 4'd9;
  localparam logic [3:0] DEST_ROW = 4'd10;
  localparam logic [3:0] DEST_COEFFICIENT = 4'd11;
  localparam logic [3:0] DEST_MULTIPLE = 4'd12;
  localparam logic [3:0] DEST_SNR = 4'd13;
  localparam logic [3:0] DEST_GAIN = 4'd14;

  // Sources of the rounding unit besides the accumulators
  localparam logic [1:0] SOURCE_UNIT_0 = 2'd0;
  localparam logic [1:0] SOURCE_UNIT_1 = 2'd1;
  localparam logic [1:0] SOURCE_SCALAR = 2'd2;

  // Result widths
  localparam logic [1:0] WIDTH_S16 = 2'd0;
  localparam logic [1:0] WIDTH_S18 = 2'd1;
  localparam logic [1:0] WIDTH_U16 = 2'd3;

  // Stages after issue: operands in the CMAC at 1, accumulator at 4, bit length at 6,
  // rounded result at 9
  localparam int ACC_STAGE = 4;
  localparam int BITS_STAGE = 6;
  localparam int RESULT_STAGE = 9;

  typedef struct packed {
    logic              valid;
    logic [3:0]        dest;
    logic [1:0]        source;
    logic              first;
    logic              last;
    logic              normalize;
    logic              truncate;
    logic              subtract;
    logic [6:0]        distance;
    logic [1:0]        width;
    logic [1:0]        index;
    logic [2:0]        entry;
    logic signed [7:0] adjust;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic       root;
    logic       first;
    logic [1:0] index;
  } capture_t;

  typedef struct packed {
    logic        enable;
    logic        clear;
    logic        conj;
    logic [17:0] a_re;
    logic [17:0] a_im;
    logic [17:0] b_re;
    logic [17:0] b_im;
  } operation_t;

  typedef enum logic [4:0] {
    IDLE,
    ALIGN,
    ENERGY,
    NOISE_START,
    NOISE,
    ROOT,
    LOAD,
    DRAIN,
    SELECT,
    DOT,
    RATIO_WAIT,
    RATIO,
    UPDATE,
    FINISH_WAIT,
    ROWS,
    COEFFICIENTS,
    DONE
  } step_t;

  step_t      step;
  step_t      drain_next;
  logic [6:0] count;
  logic [2:0] phase;
  logic [1:0] layer;
  logic       busy;
  logic       start;

  assign start = qr_start && !busy;

  // descriptor and power, taken at qr_start
  logic [3:0]  active;
  logic [3:0]  qam;
  logic [4:0]  llr_scale;
  logic [16:0] modulation_qpsk;
  logic [16:0] modulation_qam;

  assign modulation_qpsk = {llr_scale, 12'b0};

  always_ff @(posedge clk) begin
    if (start) begin
      active <= qr_active_mask;
      qam <= qr_qam_mask;
      llr_scale <= qr_llr_scale;
    end
    modulation_qam <= (17'(llr_scale) << 10) + (17'(llr_scale) << 9) + (17'(llr_scale) << 8)
                    + (17'(llr_scale) << 5) + (17'(llr_scale) << 3);
  end

  // working matrix
  logic [3:0][17:0] head_re;
  logic [3:0][17:0] head_im;
  logic             store_write;
  logic [1:0]       store_column;
  logic [1:0]       store_old_column;
  logic [17:0]      old_re;
  logic [17:0]      old_im;
  logic signed [19:0] result_re;
  logic signed [19:0] result_im;
  logic signed [6:0]  result_shift;

  mud_qr_store u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .rotate      (busy),
    .capture     (start),
    .capture_re  (c_re),
    .capture_im  (c_im),
    .write_next  (store_write),
    .column_next (store_column),
    .column_old  (store_old_column),
    .value_re    (result_re[17:0]),
    .value_im    (result_im[17:0]),
    .head_re     (head_re),
    .head_im     (head_im),
    .old_re      (old_re),
    .old_im      (old_im)
  );

  // regularization and block scale
  logic        noise_done;
  logic [5:0]  scale;
  logic [14:0] root;
  logic [16:0] entry_or;
  logic [4:0]  entry_bits;
  logic [16:0] row_or;

  mud_qr_noise u_noise (
    .clk        (clk),
    .rst_n      (rst_n),
    .capture    (start),
    .power      (p_sum),
    .start      (step == NOISE_START),
    .energy_0   (cmac_acc_re[0]),
    .energy_1   (cmac_acc_re[1]),
    .entry_bits (entry_bits),
    .done       (noise_done),
    .scale      (scale),
    .root       (root)
  );

  // gather the magnitudes of the active top entries
  always_comb begin
    row_or = '0;
    for (int k = 0; k < 4; k++) begin
      if (active[k]) begin
        row_or = row_or | mud_qr_magnitude(head_re[k]) | mud_qr_magnitude(head_im[k]);
      end
    end
    entry_bits = '0;
    for (int b = 0; b < 17; b++) begin
      if (entry_or[b]) begin
        entry_bits = 5'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry_or <= '0;
    end else if (step == ENERGY && count < 7'd4) begin
      entry_or <= entry_or | row_or;
    end
  end

  // reciprocal units: one for the pivot norms, one for the gaps and s^2
  logic              pivot_recip_start;
  logic              pivot_recip_done;
  logic [16:0]       pivot_recip;
  logic signed [5:0] pivot_exponent;
  logic              pivot_recip_ready;
  logic              gap_recip_start;
  logic              gap_recip_busy;
  logic              gap_recip_done;
  logic [16:0]       gap_recip_quotient;
  logic signed [5:0] gap_recip_exponent;
  logic              gap_recip_noise;

  mud_recip u_pivot_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (pivot_recip_start),
    .divisor  (result_re[15:0]),
    .busy     (),
    .done     (pivot_recip_done),
    .quotient (pivot_recip)
  );

  mud_recip u_gap_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (gap_recip_start),
    .divisor  (result_re[15:0]),
    .busy     (gap_recip_busy),
    .done     (gap_recip_done),
    .quotient (gap_recip_quotient)
  );

  // pivot search, layer values and chains
  logic [3:0]         remaining;
  logic [1:0]         pivot;
  logic [1:0]         others [3];
  logic [1:0]         other_count;
  logic [39:0]        min_norm;
  logic [1:0]         min_index;
  logic [29:0]        root_square;
  logic               gap_borrow;
  logic [5:0]         row_group_bits;
  logic signed [7:0]  row_shift;
  logic signed [7:0]  row_adjust;
  logic [16:0]        noise_recip;
  logic signed [5:0]  noise_exponent;
  logic [17:0]        projection_re [6];
  logic [17:0]        projection_im [6];
  logic signed [6:0]  projection_shift [6];
  logic [17:0]        ratio_re [3];
  logic [17:0]        ratio_im [3];
  logic [16:0]        gap_mantissa [4];
  logic signed [6:0]  gap_shift [4];
  logic [16:0]        gap_recip [4];
  logic signed [5:0]  gap_exponent [4];

  // list the remaining users after the pivot, in ascending order
  always_comb begin
    logic [1:0] fill;
    fill = '0;
    for (int slot = 0; slot < 3; slot++) begin
      others[slot] = '0;
    end
    for (int user = 0; user < 4; user++) begin
      if (remaining[user]) begin
        others[fill] = 2'(user);
        fill = fill + 2'd1;
      end
    end
    other_count = fill;
  end

  // rounding tags by stage
  tag_t [RESULT_STAGE:1] tag;
  tag_t acc_tag;
  tag_t bits_tag;
  tag_t late_tag;

  assign acc_tag = tag[ACC_STAGE];
  assign bits_tag = tag[BITS_STAGE];
  assign late_tag = tag[RESULT_STAGE];

  // issue: operands of units 0 and 1, a rounding tag and capture tags
  operation_t [1:0] operation;
  tag_t       issue_tag;
  capture_t [1:0] issue_capture;
  tag_t       inject_tag;
  logic       inject;

  logic [2:0] row;
  logic [3:0] row_step;
  logic [1:0] load_column;
  logic [6:0] late_count;
  logic [1:0] norm_column;
  logic [1:0] update_slot;
  logic [1:0] norm_slot;
  logic [2:0] projection_position;
  logic [1:0] ratio_position;
  logic [2:0] pair;
  logic [2:0] late_pair;
  logic [3:0] pair_code;
  logic [1:0] pair_layer;
  logic [1:0] late_layer;
  logic [1:0] late_later;
  logic [2:0] pair_entry;
  logic [1:0] row_layer;
  logic [1:0] snr_layer;
  logic [1:0] gain_layer;

  assign row = phase;
  assign row_step = count[3:0];
  assign load_column = count[4:3];
  assign late_count = count - 7'd9;
  assign norm_column = late_count[4:3];
  assign update_slot = count[4:3];
  assign norm_slot = late_count[4:3];
  assign projection_position = 3'd6 - 3'(other_count) + 3'(count[1:0]);
  assign ratio_position = 2'd3 - other_count + update_slot;
  assign pair = count[2:0];
  assign late_pair = late_count[2:0];
  assign row_layer = count[5:4];
  assign snr_layer = 2'(count - 7'd15);
  assign gain_layer = 2'(count - 7'd24);

  logic [2:0] pair_entries [6];

  always_comb begin
    pair_code = mud_qr_pair(pair);
    pair_layer = pair_code[3:2];
    {late_layer, late_later} = mud_qr_pair(late_pair);
    pair_entry = pair_entries[pair];
  end

  // find each pair's projection entry once the order is final
  // The entries are reset because bit 2 of the last one is always written as 1. Without a reset, synthesis
  // replaces that flop by its constant, and the netlist then lacks a register that the RTL has.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 6; p++) begin
        pair_entries[p] <= '0;
      end
    end else if (step == ROWS) begin
      for (int p = 0; p < 6; p++) begin
        logic [1:0] layer_index;
        logic [1:0] later_index;
        {layer_index, later_index} = mud_qr_pair(3'(p));
        pair_entries[p] <= mud_qr_entry(layer_index, later_index, order);
      end
    end
  end

  // pick the columns and register entries that the operands read
  logic [1:0]  column_a0;
  logic [1:0]  column_b0;
  logic [1:0]  column_a1;
  logic [1:0]  column_b1;
  logic [17:0] head_a0_re;
  logic [17:0] head_a0_im;
  logic [17:0] head_b0_re;
  logic [17:0] head_b0_im;
  logic [17:0] head_a1_re;
  logic [17:0] head_a1_im;
  logic [17:0] head_b1_re;
  logic [17:0] head_b1_im;
  logic [2:0]  projection_pick;
  logic [1:0]  recip_pick;
  logic [17:0] projection_pick_re;
  logic [17:0] projection_pick_im;
  logic [16:0] gap_recip_pick;

  always_comb begin
    column_a0 = others[{count[3], 1'b0}];
    column_b0 = pivot;
    column_a1 = others[1];
    column_b1 = pivot;
    case (step)
      ENERGY: begin
        column_a0 = {1'b0, count[3]};
        column_b0 = {1'b0, count[3]};
        column_a1 = {1'b1, count[3]};
        column_b1 = {1'b1, count[3]};
      end
      LOAD: begin
        column_a0 = load_column;
      end
      ROWS: begin
        column_b0 = order[row_layer];
      end
      default: begin
      end
    endcase
    projection_pick = (step == RATIO) ? projection_position : pair_entry;
    recip_pick = (step == ROWS) ? row_layer : pair_layer;
  end

  assign head_a0_re = head_re[column_a0];
  assign head_a0_im = head_im[column_a0];
  assign head_b0_re = head_re[column_b0];
  assign head_b0_im = head_im[column_b0];
  assign head_a1_re = head_re[column_a1];
  assign head_a1_im = head_im[column_a1];
  assign head_b1_re = head_re[column_b1];
  assign head_b1_im = head_im[column_b1];
  assign projection_pick_re = projection_re[projection_pick];
  assign projection_pick_im = projection_im[projection_pick];
  assign gap_recip_pick = gap_recip[recip_pick];

  always_comb begin
    operation[0] = '0;
    operation[1] = '0;
    issue_tag = '0;
    issue_capture[0] = '0;
    issue_capture[1] = '0;

    case (step)
      ENERGY: begin
        operation[0].enable = !count[2] && count < 7'd12;
        operation[0].clear = (count == 7'd0);
        operation[0].conj = 1'b1;
        operation[0].a_re = head_a0_re;
        operation[0].a_im = head_a0_im;
        operation[0].b_re = head_b0_re;
        operation[0].b_im = head_b0_im;
        operation[1].enable = !count[2] && count < 7'd12;
        operation[1].clear = (count == 7'd0);
        operation[1].conj = 1'b1;
        operation[1].a_re = head_a1_re;
        operation[1].a_im = head_a1_im;
        operation[1].b_re = head_b1_re;
        operation[1].b_im = head_b1_im;
      end

      ROOT: begin
        operation[0].enable = (count == 7'd0);
        operation[0].clear = 1'b1;
        operation[0].a_re = 18'(root);
        operation[0].b_re = 18'(root);
        issue_capture[0].valid = (count == 7'd0);
        issue_capture[0].root = 1'b1;
      end

      LOAD: begin
        // unit 0 scales column count/8 into place, unit 1 measures the rows as they are written
        if (count < 7'd32) begin
          operation[0].enable = 1'b1;
          operation[0].clear = 1'b1;
          operation[0].b_re = 18'd1;
          issue_tag.valid = 1'b1;
          issue_tag.dest = DEST_LOAD;
          issue_tag.index = load_column;
          issue_tag.width = WIDTH_S18;
          if (row < 3'd4) begin
            if (active[load_column]) begin
              operation[0].a_re = head_a0_re;
              operation[0].a_im = head_a0_im;
            end
            issue_tag.distance = mud_qr_distance(8'(signed'(scale)));
          end else begin
            if (row[1:0] == load_column) begin
              operation[0].a_re = 18'(root);
            end
            issue_tag.distance = 7'd20;
          end
        end
        if (count >= 7'd9) begin
          operation[1].enable = 1'b1;
          operation[1].clear = (late_count[2:0] == 3'd0);
          operation[1].conj = 1'b1;
          operation[1].a_re = result_re[17:0];
          operation[1].a_im = result_im[17:0];
          operation[1].b_re = result_re[17:0];
          operation[1].b_im = result_im[17:0];
          issue_capture[1].valid = (late_count[2:0] == 3'd7);
          issue_capture[1].first = (norm_column == 2'd0);
          issue_capture[1].index = norm_column;
        end
      end

      DOT: begin
        // unit 0 takes slots 0 and 2, unit 1 takes slot 1 one cycle later
        if (count < 7'd8 || (count < 7'd16 && other_count == 2'd3)) begin
          operation[0].enable = 1'b1;
          operation[0].clear = (count[2:0] == 3'd0);
          operation[0].conj = 1'b1;
          operation[0].a_re = head_a0_re;
          operation[0].a_im = head_a0_im;
          operation[0].b_re = head_b0_re;
          operation[0].b_im = head_b0_im;
          issue_tag.valid = (count[2:0] == 3'd7);
          issue_tag.dest = DEST_PROJECTION;
          issue_tag.source = SOURCE_UNIT_0;
          issue_tag.normalize = 1'b1;
        end
        if (count >= 7'd1 && count < 7'd9 && other_count >= 2'd2) begin
          operation[1].enable = 1'b1;
          operation[1].clear = (count == 7'd1);
          operation[1].conj = 1'b1;
          operation[1].a_re = head_a1_re;
          operation[1].a_im = head_a1_im;
          operation[1].b_re = head_b1_re;
          operation[1].b_im = head_b1_im;
          if (count == 7'd8) begin
            issue_tag.valid = 1'b1;
            issue_tag.dest = DEST_PROJECTION;
            issue_tag.source = SOURCE_UNIT_1;
            issue_tag.normalize = 1'b1;
          end
        end
      end

      RATIO: begin
        operation[0].enable = 1'b1;
        operation[0].clear = 1'b1;
        operation[0].a_re = projection_pick_re;
        operation[0].a_im = projection_pick_im;
        operation[0].b_re = 18'(pivot_recip);
        issue_tag.valid = 1'b1;
        issue_tag.dest = DEST_RATIO;
        issue_tag.width = WIDTH_S18;
        issue_tag.entry = projection_position;
      end

      UPDATE: begin
        // unit 0 updates slot count/8, unit 1 measures the rows of the slot before it as they
        // are written
        if (count < {2'b0, other_count, 3'b000}) begin
          operation[0].enable = 1'b1;
          operation[0].clear = 1'b1;
          operation[0].a_re = ratio_re[ratio_position];
          operation[0].a_im = ratio_im[ratio_position];
          operation[0].b_re = head_b0_re;
          operation[0].b_im = head_b0_im;
          issue_tag.valid = 1'b1;
          issue_tag.dest = DEST_UPDATE;
          issue_tag.index = others[update_slot];
          issue_tag.width = WIDTH_S18;
          issue_tag.subtract = 1'b1;
          issue_tag.distance = 7'd31;
        end
        if (count >= 7'd9) begin
          operation[1].enable = 1'b1;
          operation[1].clear = (late_count[2:0] == 3'd0);
          operation[1].conj = 1'b1;
          operation[1].a_re = result_re[17:0];
          operation[1].a_im = result_im[17:0];
          operation[1].b_re = result_re[17:0];
          operation[1].b_im = result_im[17:0];
          issue_capture[1].valid = (late_count[2:0] == 3'd7);
          issue_capture[1].first = (norm_slot == 2'd0);
          issue_capture[1].index = others[norm_slot];
        end
      end

      ROWS: begin
        // per layer: measure the row's products in one turn, form them in the next
        if (row_step < 4'd4 || (row_step >= 4'd8 && row_step < 4'd12)) begin
          operation[0].enable = 1'b1;
          operation[0].clear = 1'b1;
          operation[0].conj = 1'b1;
          operation[0].a_re = layer_active[row_layer] ? 18'(gap_recip_pick) : 18'd0;
          operation[0].b_re = head_b0_re;
          operation[0].b_im = head_b0_im;
          issue_tag.valid = 1'b1;
          issue_tag.index = row_layer;
          issue_tag.first = (row_step[1:0] == 2'd0);
          issue_tag.last = (row_step[1:0] == 2'd3);
          issue_tag.dest = row_step[3] ? DEST_ROW : DEST_ROW_BITS;
          issue_tag.width = WIDTH_S16;
        end
      end

      COEFFICIENTS: begin
        if (count < 7'd6) begin
          // coefficient mantissas
          operation[0].enable = 1'b1;
          operation[0].clear = 1'b1;
          operation[0].a_re = projection_pick_re;
          operation[0].a_im = projection_pick_im;
          operation[0].b_re = 18'(gap_recip_pick);
          issue_tag.valid = 1'b1;
          issue_tag.dest = DEST_COEFFICIENT;
          issue_tag.normalize = 1'b1;
          issue_tag.index = pair_layer;
          issue_tag.entry = pair_entry;
        end else if (count >= 7'd9 && count < 7'd15) begin
          // multiples, from the mantissa in the rounding unit's output
          operation[0].enable = 1'b1;
          operation[0].clear = 1'b1;
          if (layer_active[late_layer] && layer_active[late_later]) begin
            operation[0].a_re = result_re[17:0];
            operation[0].a_im = result_im[17:0];
          end
          operation[0].b_re = layer_qam[late_later] ? 18'd1832 : 18'd4096;
          issue_tag.valid = 1'b1;
          issue_tag.dest = DEST_MULTIPLE;
          issue_tag.width = WIDTH_S18;
          issue_tag.distance = mud_qr_distance(late_tag.adjust - 8'(result_shift));
        end else if (count >= 7'd15 && count < 7'd19) begin
          // post-detection SINR
          operation[0].enable = 1'b1;
          operation[0].clear = 1'b1;
          operation[0].a_re = 18'(gap_mantissa[snr_layer]);
          operation[0].b_re = 18'(noise_recip);
          issue_tag.valid = 1'b1;
          issue_tag.dest = DEST_SNR;
          issue_tag.normalize = 1'b1;
          issue_tag.index = snr_layer;
        end else if (count >= 7'd24 && count < 7'd28) begin
          // LLR gains, from the SINR in the rounding unit's output
          operation[0].enable = 1'b1;
          operation[0].clear = 1'b1;
          if (layer_active[gain_layer]) begin
            operation[0].a_re = result_re[17:0];
          end
          operation[0].b_re = layer_qam[gain_layer] ? 18'(modulation_qam) : 18'(modulation_qpsk);
          issue_tag.valid = 1'b1;
          issue_tag.dest = DEST_GAIN;
          issue_tag.width = WIDTH_U16;
          issue_tag.distance = mud_qr_distance(late_tag.adjust - 8'(result_shift));
        end
      end

      default: begin
      end
    endcase
  end

  // inject scalars into the rounding unit while the array is idle
  always_comb begin
    inject = 1'b0;
    inject_tag = '0;
    inject_tag.valid = 1'b1;
    inject_tag.normalize = 1'b1;
    inject_tag.source = SOURCE_SCALAR;
    if (step == ROOT && count == 7'd5) begin
      inject = 1'b1;
      inject_tag.dest = DEST_NOISE_RECIP;
      inject_tag.truncate = 1'b1;
    end
    if (step == SELECT && count == 7'd0 && layer != 2'd3) begin
      inject = 1'b1;
      inject_tag.dest = DEST_PIVOT_RECIP;
      inject_tag.truncate = 1'b1;
    end
    if (step == SELECT && count == 7'd3) begin
      inject = 1'b1;
      inject_tag.dest = DEST_GAP;
    end
    if (step == SELECT && count == 7'd4) begin
      inject = 1'b1;
      inject_tag.dest = DEST_GAP_RECIP;
      inject_tag.truncate = 1'b1;
    end
  end

  // operand flops and tag pipelines
  operation_t [1:0] operation_q;
  capture_t [1:0][ACC_STAGE:1] capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_q[0].enable <= 1'b0;
      operation_q[1].enable <= 1'b0;
      tag[1].valid <= 1'b0;
      tag[2].valid <= 1'b0;
      tag[3].valid <= 1'b0;
      tag[4].valid <= 1'b0;
      tag[5].valid <= 1'b0;
      tag[6].valid <= 1'b0;
      tag[7].valid <= 1'b0;
      tag[8].valid <= 1'b0;
      tag[9].valid <= 1'b0;
      capture[0][1].valid <= 1'b0;
      capture[0][2].valid <= 1'b0;
      capture[0][3].valid <= 1'b0;
      capture[0][4].valid <= 1'b0;
      capture[1][1].valid <= 1'b0;
      capture[1][2].valid <= 1'b0;
      capture[1][3].valid <= 1'b0;
      capture[1][4].valid <= 1'b0;
    end else begin
      operation_q[0].enable <= operation[0].enable;
      operation_q[1].enable <= operation[1].enable;
      tag <= {tag[RESULT_STAGE-1:1], issue_tag};
      // form shifts and exponents from the registers that the tag names
      case (tag[1].dest)
        DEST_RATIO: begin
          tag[2].distance <= mud_qr_distance(8'sd20 + 8'(pivot_exponent) - 8'(projection_shift[tag[1].entry]));
        end
        DEST_COEFFICIENT: begin
          tag[2].adjust <= 8'sd31 + 8'(gap_exponent[tag[1].index]) - 8'(projection_shift[tag[1].entry]);
        end
        DEST_SNR: begin
          tag[2].adjust <= 8'sd37 + 8'(noise_exponent) - 8'(gap_shift[tag[1].index]);
        end
        default: begin
        end
      endcase
      if (inject) begin
        tag[ACC_STAGE] <= inject_tag;
      end
      capture[0] <= {capture[0][ACC_STAGE-1:1], issue_capture[0]};
      capture[1] <= {capture[1][ACC_STAGE-1:1], issue_capture[1]};
    end
  end

  // Operands are zero whenever the QR is idle, also right after a one-cycle reset, so the
  // filter can merge them with its own by an OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_q[0].clear <= 1'b0;
      operation_q[0].conj <= 1'b0;
      operation_q[0].a_re <= '0;
      operation_q[0].a_im <= '0;
      operation_q[0].b_re <= '0;
      operation_q[0].b_im <= '0;
      operation_q[1].clear <= 1'b0;
      operation_q[1].conj <= 1'b0;
      operation_q[1].a_re <= '0;
      operation_q[1].a_im <= '0;
      operation_q[1].b_re <= '0;
      operation_q[1].b_im <= '0;
    end else begin
      operation_q[0].clear <= operation[0].clear;
      operation_q[0].conj <= operation[0].conj;
      operation_q[0].a_re <= operation[0].a_re;
      operation_q[0].a_im <= operation[0].a_im;
      operation_q[0].b_re <= operation[0].b_re;
      operation_q[0].b_im <= operation[0].b_im;
      operation_q[1].clear <= operation[1].clear;
      operation_q[1].conj <= operation[1].conj;
      operation_q[1].a_re <= operation[1].a_re;
      operation_q[1].a_im <= operation[1].a_im;
      operation_q[1].b_re <= operation[1].b_re;
      operation_q[1].b_im <= operation[1].b_im;
    end
  end

  // drive the array port; units 2 and 3 stay idle during the QR
  logic [1:0]       used_enable;
  logic [1:0]       used_clear;
  logic [1:0]       used_conj;
  logic [1:0][17:0] used_a_re;
  logic [1:0][17:0] used_a_im;
  logic [1:0][17:0] used_b_re;
  logic [1:0][17:0] used_b_im;

  always_comb begin
    used_enable[0] = operation_q[0].enable;
    used_clear[0] = operation_q[0].clear;
    used_conj[0] = operation_q[0].conj;
    used_a_re[0] = operation_q[0].a_re;
    used_a_im[0] = operation_q[0].a_im;
    used_b_re[0] = operation_q[0].b_re;
    used_b_im[0] = operation_q[0].b_im;
    used_enable[1] = operation_q[1].enable;
    used_clear[1] = operation_q[1].clear;
    used_conj[1] = operation_q[1].conj;
    used_a_re[1] = operation_q[1].a_re;
    used_a_im[1] = operation_q[1].a_im;
    used_b_re[1] = operation_q[1].b_re;
    used_b_im[1] = operation_q[1].b_im;
  end

  for (genvar u = 0; u < NUM_CMAC; u++) begin : g_port
    if (u < 2) begin : g_used
      assign qr_enable[u] = used_enable[u];
      assign qr_clear[u] = used_clear[u];
      assign qr_conj[u] = used_conj[u];
      assign qr_a_re[u] = used_a_re[u];
      assign qr_a_im[u] = used_a_im[u];
      assign qr_b_re[u] = used_b_re[u];
      assign qr_b_im[u] = used_b_im[u];
    end else begin : g_idle
      assign qr_enable[u] = 1'b0;
      assign qr_clear[u] = 1'b0;
      assign qr_conj[u] = 1'b0;
      assign qr_a_re[u] = '0;
      assign qr_a_im[u] = '0;
      assign qr_b_re[u] = '0;
      assign qr_b_im[u] = '0;
    end
  end


  // rounding unit
  logic signed [39:0] round_in_re;
  logic signed [39:0] round_in_im;
  logic [6:0]         round_distance;
  logic [5:0]         round_bits;


  // select the rounding unit's input with flops decoded a stage early
  logic [3:0]  round_source;
  logic        round_row;
  logic [6:0]  row_distance;

  always_ff @(posedge clk) begin
    if (inject) begin
      round_source <= {inject_tag.dest == DEST_NOISE_RECIP, inject_tag.dest != DEST_NOISE_RECIP, 2'b00};
      round_row <= 1'b0;
    end else begin
      round_source <= {2'b00, tag[ACC_STAGE-1].source == SOURCE_UNIT_1, tag[ACC_STAGE-1].source == SOURCE_UNIT_0};
      round_row <= tag[ACC_STAGE-1].dest == DEST_ROW;
    end
    row_distance <= mud_qr_distance(row_shift);
  end

  always_comb begin
    round_in_re = '0;
    round_in_im = '0;
    if (round_source[0]) begin
      round_in_re = cmac_acc_re[0];
      round_in_im = cmac_acc_im[0];
    end
    if (round_source[1]) begin
      round_in_re = cmac_acc_re[1];
      round_in_im = cmac_acc_im[1];
    end
    if (round_source[2]) begin
      round_in_re = min_norm;
    end
    if (round_source[3]) begin
      round_in_re = 40'(root_square);
    end
    round_distance = round_row ? row_distance : acc_tag.distance;
  end

  mud_qr_result u_result (
    .clk            (clk),
    .in_re          (round_in_re),
    .in_im          (round_in_im),
    .normalize      (acc_tag.normalize),
    .truncate       (acc_tag.truncate),
    .subtract       (acc_tag.subtract),
    .old_re         (old_re),
    .old_im         (old_im),
    .given_distance (round_distance),
    .width          (acc_tag.width),
    .raw_bits       (round_bits),
    .result_re      (result_re),
    .result_im      (result_im),
    .result_shift   (result_shift)
  );

  // write back into the working matrix: the controls go one stage ahead of the value
  assign store_write = tag[RESULT_STAGE-1].valid
                       && (tag[RESULT_STAGE-1].dest == DEST_LOAD || tag[RESULT_STAGE-1].dest == DEST_UPDATE);
  assign store_column = tag[RESULT_STAGE-1].index;
  assign store_old_column = tag[6].index;

  // capture norms and s^2 straight from the accumulators
  // Once the rounding unit has taken the pivot norm, the gap n - s^2 replaces it, formed
  // in two halves and clamped at 1.
  always_ff @(posedge clk) begin
    if (step == SELECT && count == 7'd1) begin
      {gap_borrow, min_norm[19:0]} <= {1'b0, min_norm[19:0]} - {1'b0, root_square[19:0]};
    end
    if (step == SELECT && count == 7'd2) begin
      min_norm[39:20] <= min_norm[39:20] - 20'(root_square[29:20]) - 20'(gap_borrow);
    end
    if (step == SELECT && count == 7'd3 && (min_norm[39] || min_norm == '0)) begin
      min_norm <= 40'd1;
    end
    if (capture[1][ACC_STAGE].valid) begin
      if (capture[1][ACC_STAGE].first || cmac_acc_re[1] < min_norm) begin
        min_norm <= cmac_acc_re[1];
        min_index <= capture[1][ACC_STAGE].index;
      end
    end
    if (capture[0][ACC_STAGE].valid) begin
      root_square <= cmac_acc_re[0][29:0];
    end
  end

  // start the reciprocals from the truncated mantissas
  assign pivot_recip_start = late_tag.valid && late_tag.dest == DEST_PIVOT_RECIP;
  assign gap_recip_start = late_tag.valid && (late_tag.dest == DEST_GAP_RECIP || late_tag.dest == DEST_NOISE_RECIP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_recip_ready <= 1'b0;
    end else if (pivot_recip_start) begin
      pivot_recip_ready <= 1'b0;
    end else if (pivot_recip_done) begin
      pivot_recip_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_recip_start) begin
      pivot_exponent <= 6'(result_shift);
    end
    if (gap_recip_start) begin
      gap_recip_exponent <= 6'(result_shift);
      gap_recip_noise <= (late_tag.dest == DEST_NOISE_RECIP);
    end
    if (gap_recip_done && gap_recip_noise) begin
      noise_recip <= gap_recip_quotient;
      noise_exponent <= gap_recip_exponent;
    end
  end

  // chains: projections, ratios, gap mantissas and gap reciprocals, each filled in order
  logic projection_write;
  logic ratio_write;
  logic gap_write;
  logic gap_recip_write;
  logic projection_clk;
  logic ratio_clk;
  logic gap_clk;
  logic gap_recip_clk;

  assign projection_write = late_tag.valid && late_tag.dest == DEST_PROJECTION;
  assign ratio_write = late_tag.valid && late_tag.dest == DEST_RATIO;
  assign gap_write = late_tag.valid && late_tag.dest == DEST_GAP;
  assign gap_recip_write = gap_recip_done && !gap_recip_noise;

  mud_clock_gate u_projection_gate (
    .clk       (clk),
    .enable    (projection_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (projection_clk)
  );

  mud_clock_gate u_ratio_gate (
    .clk       (clk),
    .enable    (ratio_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ratio_clk)
  );

  mud_clock_gate u_gap_gate (
    .clk       (clk),
    .enable    (gap_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gap_clk)
  );

  mud_clock_gate u_gap_recip_gate (
    .clk       (clk),
    .enable    (gap_recip_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gap_recip_clk)
  );

  always_ff @(posedge projection_clk) begin
    projection_re[5] <= result_re[17:0];
    projection_im[5] <= result_im[17:0];
    projection_shift[5] <= result_shift;
    for (int e = 0; e < 5; e++) begin
      projection_re[e] <= projection_re[e+1];
      projection_im[e] <= projection_im[e+1];
      projection_shift[e] <= projection_shift[e+1];
    end
  end

  always_ff @(posedge ratio_clk) begin
    ratio_re[2] <= result_re[17:0];
    ratio_im[2] <= result_im[17:0];
    for (int e = 0; e < 2; e++) begin
      ratio_re[e] <= ratio_re[e+1];
      ratio_im[e] <= ratio_im[e+1];
    end
  end

  always_ff @(posedge gap_clk) begin
    gap_mantissa[3] <= result_re[16:0];
    gap_shift[3] <= result_shift;
    for (int e = 0; e < 3; e++) begin
      gap_mantissa[e] <= gap_mantissa[e+1];
      gap_shift[e] <= gap_shift[e+1];
    end
  end

  always_ff @(posedge gap_recip_clk) begin
    gap_recip[3] <= gap_recip_quotient;
    gap_exponent[3] <= gap_recip_exponent;
    for (int e = 0; e < 3; e++) begin
      gap_recip[e] <= gap_recip[e+1];
      gap_exponent[e] <= gap_exponent[e+1];
    end
  end

  // group bit length of each filter row
  logic [5:0] row_bits_now;

  logic       row_left;
  logic       row_right;
  logic [4:0] row_amount;
  logic [4:0] row_final_shift;

  assign row_bits_now = (bits_tag.first || round_bits > row_group_bits) ? round_bits : row_group_bits;

  // decode the row's final adjustment a cycle after it is formed
  always_ff @(posedge clk) begin
    row_left <= row_adjust < 8'sd0;
    row_right <= row_adjust > 8'sd31;
    if (row_adjust < -8'sd17) begin
      row_amount <= 5'd17;
    end else if (row_adjust < 8'sd0) begin
      row_amount <= 5'(-row_adjust);
    end else if (row_adjust > 8'sd48) begin
      row_amount <= 5'd17;
    end else begin
      row_amount <= 5'(row_adjust - 8'sd31);
    end
    if (row_adjust < 8'sd0) begin
      row_final_shift <= '0;
    end else if (row_adjust > 8'sd31) begin
      row_final_shift <= 5'd31;
    end else begin
      row_final_shift <= 5'(row_adjust);
    end
  end

  always_ff @(posedge clk) begin
    if (bits_tag.valid && bits_tag.dest == DEST_ROW_BITS) begin
      row_group_bits <= row_bits_now;
      if (bits_tag.last) begin
        row_shift <= 8'(row_bits_now) - 8'sd14;
        row_adjust <= 8'sd13 + 8'(signed'(scale)) + 8'(gap_exponent[bits_tag.index]) - 8'(row_bits_now) + 8'sd14;
      end
    end
  end

  // step through the sequence
  logic in_flight;

  always_comb begin
    in_flight = 1'b0;
    in_flight = tag[1].valid | tag[2].valid | tag[3].valid | tag[4].valid | tag[5].valid | tag[6].valid
              | tag[7].valid | tag[8].valid | tag[9].valid;
    in_flight = in_flight | capture[0][1].valid | capture[0][2].valid | capture[0][3].valid
              | capture[0][4].valid | capture[1][1].valid | capture[1][2].valid | capture[1][3].valid
              | capture[1][4].valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      drain_next <= IDLE;
      busy <= 1'b0;
      count <= '0;
      phase <= '0;
      layer <= '0;
      pivot <= '0;
      remaining <= '0;
      qr_done <= 1'b0;
      qr_captured <= 1'b0;
    end else begin
      qr_done <= 1'b0;
      qr_captured <= start;
      count <= count + 7'd1;
      if (busy) begin
        phase <= phase + 3'd1;
      end
      case (step)
        IDLE: begin
          if (start) begin
            step <= ALIGN;
            busy <= 1'b1;
            count <= '0;
            phase <= 3'd7;
            layer <= '0;
            remaining <= 4'hF;
          end
        end
        ALIGN: begin
          step <= ENERGY;
          count <= '0;
        end
        ENERGY: begin
          if (count == 7'd15) begin
            step <= NOISE_START;
          end
        end
        NOISE_START: begin
          step <= NOISE;
        end
        NOISE: begin
          if (noise_done) begin
            step <= ROOT;
            count <= '0;
          end
        end
        ROOT: begin
          if (count == 7'd6) begin
            step <= LOAD;
            count <= '0;
          end
        end
        LOAD: begin
          if (count == 7'd40) begin
            step <= DRAIN;
            drain_next <= SELECT;
          end
        end
        DRAIN: begin
          if (!in_flight) begin
            step <= drain_next;
            count <= '0;
          end
        end
        SELECT: begin
          if (count == 7'd0) begin
            pivot <= min_index;
            remaining[min_index] <= 1'b0;
          end
          if (count == 7'd4) begin
            count <= '0;
            if (layer == 2'd3) begin
              step <= FINISH_WAIT;
            end else begin
              step <= DOT;
            end
          end
        end
        DOT: begin
          if (count == ((layer == 2'd0) ? 7'd15 : 7'd8)) begin
            step <= RATIO_WAIT;
          end
        end
        RATIO_WAIT: begin
          if (!in_flight && pivot_recip_ready) begin
            step <= RATIO;
            count <= '0;
          end
        end
        RATIO: begin
          if (count == 7'(other_count) - 7'd1) begin
            step <= DRAIN;
            drain_next <= UPDATE;
          end
        end
        UPDATE: begin
          if (count == {2'b0, other_count, 3'b000} + 7'd8) begin
            step <= DRAIN;
            drain_next <= SELECT;
            layer <= layer + 2'd1;
          end
        end
        FINISH_WAIT: begin
          if (!in_flight && !gap_recip_busy && phase == 3'd7) begin
            step <= ROWS;
            count <= '0;
          end
        end
        ROWS: begin
          if (count == 7'd63) begin
            step <= COEFFICIENTS;
            count <= '0;
          end
        end
        COEFFICIENTS: begin
          if (count == 7'd27) begin
            step <= DRAIN;
            drain_next <= DONE;
          end
        end
        DONE: begin
          step <= IDLE;
          busy <= 1'b0;
          qr_done <= 1'b1;
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  assign qr_active = busy;

  // layer order and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
      layer_active <= '0;
      layer_qam <= '0;
    end else if (step == SELECT && count == 7'd0) begin
      order[layer] <= min_index;
      layer_active[layer] <= active[min_index];
      layer_qam[layer] <= qam[min_index];
    end
  end

  // filter rows, shifted in row by row behind their final adjustment
  logic signed [15:0] row_re;
  logic signed [15:0] row_im;
  logic               row_write;
  logic [3:0]         row_enable;

  assign row_write = late_tag.valid && late_tag.dest == DEST_ROW;
  assign row_re = mud_qr_adjust(result_re[15:0], row_left, row_right, row_amount);
  assign row_im = mud_qr_adjust(result_im[15:0], row_left, row_right, row_amount);

  for (genvar i = 0; i < 4; i++) begin : g_row
    logic               row_clk;
    logic signed [15:0] entry_re [4];
    logic signed [15:0] entry_im [4];

    assign row_enable[i] = row_write && late_tag.index[1:0] == 2'(i);

    mud_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_enable[i] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      entry_re[3] <= row_re;
      entry_im[3] <= row_im;
      for (int b = 0; b < 3; b++) begin
        entry_re[b] <= entry_re[b+1];
        entry_im[b] <= entry_im[b+1];
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_beam
      assign w_re[4*i+b] = entry_re[b];
      assign w_im[4*i+b] = entry_im[b];
    end
  end

  always_ff @(posedge clk) begin
    if (row_write && late_tag.first) begin
      w_shift[late_tag.index[1:0]] <= layer_active[late_tag.index[1:0]] ? row_final_shift : 5'd0;
    end
  end

  // cancellation multiples, shifted in pair by pair
  logic               multiple_write;
  logic               multiple_clk;
  logic signed [17:0] multiple_re;
  logic signed [17:0] multiple_im;

  assign multiple_write = late_tag.valid && late_tag.dest == DEST_MULTIPLE;
  assign multiple_re = result_re[17:0];
  assign multiple_im = result_im[17:0];

  mud_clock_gate u_multiple_gate (
    .clk       (clk),
    .enable    (multiple_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    mult1_re[5] <= multiple_re;
    mult1_im[5] <= multiple_im;
    mult3_re[5] <= mud_qr_triple(multiple_re);
    mult3_im[5] <= mud_qr_triple(multiple_im);
    for (int p = 0; p < 5; p++) begin
      mult1_re[p] <= mult1_re[p+1];
      mult1_im[p] <= mult1_im[p+1];
      mult3_re[p] <= mult3_re[p+1];
      mult3_im[p] <= mult3_im[p+1];
    end
  end

  // LLR gains, shifted in layer by layer
  logic gain_write;
  logic gain_clk;

  assign gain_write = late_tag.valid && late_tag.dest == DEST_GAIN;

  mud_clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (gain_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    llr_gain[3] <= result_re[15:0];
    for (int i = 0; i < 3; i++) begin
      llr_gain[i] <= llr_gain[i+1];
    end
  end

  // Mantissas are at most 2^14 in magnitude, so a left shift that keeps the value needs
  // at most 15 places and anything further saturates.
  function automatic logic signed [15:0] mud_qr_adjust(input logic signed [15:0] value, input logic left,
                                                        input logic right, input logic [4:0] amount);
    logic [15:0]        magnitude;
    logic [4:0]         length;
    logic signed [16:0] guarded;
    if (left) begin
      magnitude = value[15] ? ~value : value;
      length = '0;
      for (int b = 0; b < 15; b++) begin
        if (magnitude[b]) begin
          length = 5'(b + 1);
        end
      end
      if (6'(length) + 6'(amount) > 6'd15 && value != '0) begin
        return value[15] ? -16'sd32768 : 16'sd32767;
      end
      return value <<< amount[3:0];
    end
    if (right) begin
      guarded = {value, 1'b0} >>> amount;
      return 16'(guarded >>> 1) + 16'(guarded[0]);
    end
    return value;
  endfunction

  function automatic logic signed [17:0] mud_qr_triple(input logic signed [17:0] value);
    logic signed [19:0] tripled;
    tripled = 20'(value) + 20'(value) + 20'(value);
    if (tripled > 20'sd131071) begin
      return 18'sd131071;
    end
    if (tripled < -20'sd131072) begin
      return -18'sd131072;
    end
    return tripled[17:0];
  endfunction

  // helper functions
  function automatic logic [16:0] mud_qr_magnitude(input logic [17:0] value);
    logic [17:0] magnitude;
    magnitude = value[17] ? ~value : value;
    return magnitude[16:0];
  endfunction

  function automatic logic [6:0] mud_qr_distance(input logic signed [7:0] shift);
    if (shift < -8'sd20) begin
      return 7'd0;
    end
    if (shift > 8'sd41) begin
      return 7'd61;
    end
    return 7'(shift + 8'sd20);
  endfunction

  function automatic logic [2:0] mud_qr_base(input logic [1:0] index);
    case (index)
      2'd0: return 3'd0;
      2'd1: return 3'd3;
      default: return 3'd5;
    endcase
  endfunction

  function automatic logic [3:0] mud_qr_pair(input logic [2:0] index);
    case (index)
      3'd0: return {2'd0, 2'd1};
      3'd1: return {2'd0, 2'd2};
      3'd2: return {2'd0, 2'd3};
      3'd3: return {2'd1, 2'd2};
      3'd4: return {2'd1, 2'd3};
      default: return {2'd2, 2'd3};
    endcase
  endfunction

  // projection entry of (layer, later): the rank of the later layer's user among the users
  // that remained after the layer's pivot
  function automatic logic [2:0] mud_qr_entry(input logic [1:0] layer_index, input logic [1:0] later,
                                              input logic [3:0][1:0] chosen);
    logic [1:0] rank;
    rank = '0;
    for (int m = 1; m < 4; m++) begin
      if (m > 32'(layer_index) && chosen[m] < chosen[later]) begin
        rank = rank + 2'd1;
      end
    end
    return mud_qr_base(layer_index) + 3'(rank);
  endfunction

endmodule
