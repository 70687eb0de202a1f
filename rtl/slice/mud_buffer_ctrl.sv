// Slot buffer states and credits
module mud_buffer_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       receiving,
  input  logic       reception_begin,
  input  logic       reception_abort,
  input  logic       reception_done,
  input  logic       abort_buffer,
  input  logic       fill_buffer,

  input  logic       process_start,
  input  logic       process_buffer,
  input  logic       process_free,
  input  logic       qr_captured,

  output logic [1:0] buffer_free,
  output logic       full_waiting,
  output logic       full_buffer,
  output logic       slot_credit
);

  typedef enum logic [1:0] {
    Free,
    Filling,
    Full,
    Processing
  } state_t;

  state_t     state_q [2];
  logic       capture_pending_q;
  logic [1:0] reset_credits_q;
  logic [1:0] owed_q;
  logic       credit_q;

  logic [1:0] freed;
  logic       hold;
  logic       send;

  // Move each buffer through its states
  for (genvar b = 0; b < 2; b++) begin : g_state
    logic own_abort;
    logic own_fill;
    logic own_process;

    assign own_abort = (abort_buffer == 1'(b));
    assign own_fill = (fill_buffer == 1'(b));
    assign own_process = (process_buffer == 1'(b));
    assign freed[b] = (reception_abort & own_abort & (state_q[b] == Filling))
                    | (process_free & own_process);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[b] <= Free;
      end else if (process_start & own_process) begin
        state_q[b] <= Processing;
      end else if (reception_begin & own_fill) begin
        state_q[b] <= Filling;
      end else if (reception_done & own_fill) begin
        state_q[b] <= Full;
      end else if (freed[b]) begin
        state_q[b] <= Free;
      end
    end

    assign buffer_free[b] = (state_q[b] == Free);
  end

  assign full_waiting = (state_q[0] == Full) | (state_q[1] == Full);
  assign full_buffer = (state_q[1] == Full);

  // Wait for the QR sequencer to copy the correlator results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pending_q <= 1'b0;
    end else if (reception_done) begin
      capture_pending_q <= 1'b1;
    end else if (qr_captured) begin
      capture_pending_q <= 1'b0;
    end
  end

  // Return credits one cycle apart
  // A freed buffer's credit waits while a reception runs or a slot waits for capture, so that the
  // dealer can never start a reception that would clear correlator results still needed.
  assign hold = receiving | reception_begin | capture_pending_q | reception_done;
  assign send = ~credit_q & ((reset_credits_q != 2'd0) | ((owed_q != 2'd0) & ~hold));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_credits_q <= 2'd2;
      owed_q <= 2'd0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= send;
      if (send & (reset_credits_q != 2'd0)) begin
        reset_credits_q <= reset_credits_q - 2'd1;
      end
      owed_q <= owed_q + 2'(freed[0]) + 2'(freed[1]) - 2'(send & (reset_credits_q == 2'd0));
    end
  end

  assign slot_credit = credit_q;

endmodule
