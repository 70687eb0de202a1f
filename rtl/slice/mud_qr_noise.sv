// Regularization and block scale
module mud_qr_noise (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture,
  input  logic [30:0] power,
  input  logic        start,
  input  logic [39:0] energy_0,
  input  logic [39:0] energy_1,
  input  logic [4:0]  entry_bits,
  output logic        done,
  output logic [5:0]  scale,
  output logic [14:0] root
);

  // The wide arithmetic runs in four 14-bit segments whose carries are registered. Each
  // operand is registered before its add, so the sum settles four cycles after the last
  // operand is chosen.
  typedef enum logic [3:0] {
    IDLE,
    LOAD_POWER,
    SUBTRACT_0,
    SUBTRACT_1,
    SETTLE,
    CLAMP,
    HORNER,
    DOUBLE,
    REGULARIZE,
    SCALE,
    ROUND,
    SHIFT,
    ROOT,
    FINISH
  } state_t;

  state_t      state;
  state_t      after_settle;
  logic [55:0] total;
  logic [3:0]  carry;
  logic [1:0]  settle_count;
  logic [2:0]  horner_count;
  logic [5:0]  shift_count;
  logic [18:0] partial;
  logic [3:0]  root_count;

  logic [55:0] addend;
  logic [55:0] augend;
  logic        carry_in;
  logic [1:0]  shift_code;
  logic        request;
  logic [55:0] addend_q;
  logic        carry_in_q;
  logic [1:0]  shift_q;
  logic        add_q;
  logic [55:0] segment_sum;
  logic [3:0]  segment_carry;

  // choose the next operand; the add itself runs a cycle later from registers
  always_comb begin
    // The residual R stays in the operand register through the Horner steps.
    request = 1'b1;
    shift_code = 2'd0;
    addend = addend_q;
    carry_in = 1'b0;
    case (state)
      SUBTRACT_0: begin
        addend = ~{16'b0, energy_0};
        carry_in = 1'b1;
      end
      SUBTRACT_1: begin
        addend = ~{16'b0, energy_1};
        carry_in = 1'b1;
      end
      CLAMP: begin
        request = 1'b0;
        addend = total[55] ? '0 : {19'b0, total[36:0]};
      end
      HORNER: begin
        shift_code = 2'd1;
      end
      DOUBLE: begin
        shift_code = 2'd2;
        addend = 56'd16384;
      end
      ROUND: begin
        addend = 56'd1 << (2 * scale - 6'd1);
      end
      default: begin
        request = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_q <= 1'b0;
    end else begin
      add_q <= request;
    end
    addend_q <= addend;
    carry_in_q <= carry_in;
    shift_q <= shift_code;
  end

  always_comb begin
    case (shift_q)
      2'd1: augend = {total[52:0], 3'b0};
      2'd2: augend = {total[54:0], 1'b0};
      default: augend = total;
    endcase
  end

  // add segment by segment
  always_comb begin
    logic [14:0] piece;
    for (int s = 0; s < 4; s++) begin
      piece = {1'b0, augend[14*s +: 14]} + {1'b0, add_q ? addend_q[14*s +: 14] : 14'd0}
            + 15'(s == 0 ? (add_q && carry_in_q) : carry[s]);
      segment_sum[14*s +: 14] = piece[13:0];
      segment_carry[s] = piece[14];
    end
  end

  // find the bit length of the regularization
  logic [5:0] mu2_length;
  logic [4:0] mu2_bits;
  logic [4:0] larger_bits;

  always_comb begin
    mu2_length = '0;
    for (int b = 0; b < 36; b++) begin
      if (total[b]) begin
        mu2_length = 6'(b + 1);
      end
    end
  end

  assign mu2_bits = 5'((mu2_length + 6'd1) >> 1);
  assign larger_bits = (mu2_bits > entry_bits) ? mu2_bits : entry_bits;

  // take one root digit a cycle
  logic [18:0] partial_next;
  logic [18:0] trial;
  logic [19:0] remainder;

  assign partial_next = {partial[16:0], total[29:28]};
  assign trial = {2'b0, root, 2'b01};
  assign remainder = {1'b0, partial_next} - {1'b0, trial};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD_POWER;
          end
        end
        LOAD_POWER: begin
          state <= SUBTRACT_0;
        end
        SUBTRACT_0: begin
          state <= SUBTRACT_1;
        end
        SUBTRACT_1: begin
          state <= SETTLE;
          after_settle <= CLAMP;
        end
        SETTLE: begin
          if (settle_count == 2'd3) begin
            state <= after_settle;
          end
        end
        CLAMP: begin
          state <= HORNER;
        end
        HORNER: begin
          state <= SETTLE;
          if (horner_count == 3'd3) begin
            after_settle <= DOUBLE;
          end else begin
            after_settle <= HORNER;
          end
        end
        DOUBLE: begin
          state <= SETTLE;
          after_settle <= REGULARIZE;
        end
        REGULARIZE: begin
          state <= SCALE;
        end
        SCALE: begin
          if (larger_bits > 5'd14) begin
            state <= ROUND;
          end else begin
            state <= SHIFT;
          end
        end
        ROUND: begin
          state <= SETTLE;
          after_settle <= SHIFT;
        end
        SHIFT: begin
          if (shift_count == 6'd0) begin
            state <= ROOT;
          end
        end
        ROOT: begin
          if (root_count == 4'd14) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // step the datapath
  always_ff @(posedge clk) begin
    case (state)
      LOAD_POWER: begin
        horner_count <= '0;
        settle_count <= '0;
      end
      SUBTRACT_0, SUBTRACT_1, HORNER, DOUBLE, ROUND: begin
        settle_count <= '0;
        if (state == HORNER) begin
          horner_count <= horner_count + 3'd1;
        end
      end
      SETTLE: begin
        settle_count <= settle_count + 2'd1;
      end
      CLAMP: begin
        total <= total[55] ? '0 : total;
      end
      REGULARIZE: begin
        total <= (total[50:15] == '0) ? 56'd1 : {20'b0, total[50:15]};
      end
      SCALE: begin
        scale <= 6'(larger_bits) - 6'd14;
      end
      SHIFT: begin
        if (shift_count != 6'd0) begin
          shift_count <= shift_count - 6'd1;
          if (scale[5]) begin
            total <= {total[53:0], 2'b0};
          end else begin
            total <= {2'b0, total[55:2]};
          end
        end
        partial <= '0;
        root <= '0;
        root_count <= '0;
      end
      ROOT: begin
        total <= {total[53:0], 2'b0};
        root_count <= root_count + 4'd1;
        if (!remainder[19]) begin
          partial <= remainder[18:0];
          root <= {root[13:0], 1'b1};
        end else begin
          partial <= partial_next;
          root <= {root[13:0], 1'b0};
        end
      end
      FINISH: begin
        if (root == '0) begin
          root <= 15'd1;
        end
      end
      default: begin
      end
    endcase
    if (add_q || state == SETTLE) begin
      total <= segment_sum;
      carry <= {segment_carry[2:0], 1'b0};
    end
    // take 64 P at qr_start, while the correlator still holds it
    if (capture) begin
      total <= {19'b0, power, 6'b0};
      carry <= '0;
    end
    if (state == SCALE) begin
      shift_count <= (larger_bits >= 5'd14) ? 6'(larger_bits - 5'd14) : 6'(5'd14 - larger_bits);
    end
  end

endmodule
