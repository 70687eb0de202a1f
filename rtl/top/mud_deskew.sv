// Feed deskew
module mud_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [23:0] feed_sample [4],
  input  logic [3:0]  feed_valid,
  input  logic [3:0]  feed_slot,

  output logic        vector_valid,
  output logic        vector_start,
  output logic [95:0] vector_data,
  output logic        deskew_error
);

  logic [3:0]  head_valid;
  logic [3:0]  head_strobe;
  logic [23:0] head_sample [4];
  logic [3:0]  pop;
  logic [3:0]  wait_count;
  logic        aligned;
  logic        aligned_once;
  logic        all_strobe;
  logic        any_strobe;
  logic        all_valid;
  logic        timeout;
  logic        pop_together;
  logic [23:0] sample_in [4];
  logic [3:0]  valid_in;
  logic [3:0]  slot_in;

  // Register the feeds at the ports
  // The FIFO entries sit behind clock gates whose enables come from the feed's valid and strobe; from the port
  // those enables missed the gates' early clock by up to 217 ps (top-base-r8).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= '0;
      slot_in <= '0;
    end else begin
      valid_in <= feed_valid;
      slot_in <= feed_slot;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_sample
    always_ff @(posedge clk) begin
      sample_in[n] <= feed_sample[n];
    end
  end

  // one FIFO per feed
  for (genvar n = 0; n < 4; n++) begin : g_feed
    logic [24:0] head_data;
    logic        holds_strobe;

    mud_feed_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (valid_in[n]),
      .hunting    (!aligned && !holds_strobe),
      .write_data ({slot_in[n], sample_in[n]}),
      .pop        (pop[n]),
      .head_valid (head_valid[n]),
      .head_data  (head_data),
      .head_strobe (head_strobe[n]),
      .holds_strobe (holds_strobe)
    );

    assign head_sample[n] = head_data[23:0];
  end

  // classify the heads
  assign all_strobe = &head_strobe;
  assign any_strobe = |head_strobe;
  assign all_valid = &head_valid;
  assign timeout = any_strobe && !all_strobe && wait_count == 4'd8;
  assign pop_together = all_strobe || (!any_strobe && aligned && all_valid);

  // pop together, discard towards a strobe, or flush on a time-out
  always_comb begin
    if (pop_together) begin
      pop = 4'b1111;
    end else if (timeout) begin
      pop = head_valid;
    end else if (any_strobe || !aligned) begin
      pop = head_valid & ~head_strobe;
    end else begin
      pop = 4'b0000;
    end
  end

  // count the wait and track alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      aligned <= 1'b0;
      aligned_once <= 1'b0;
      deskew_error <= 1'b0;
    end else begin
      if (any_strobe && !all_strobe && !timeout) begin
        wait_count <= wait_count + 4'd1;
      end else begin
        wait_count <= '0;
      end
      if (all_strobe) begin
        aligned <= 1'b1;
        aligned_once <= 1'b1;
      end else if (timeout) begin
        aligned <= 1'b0;
      end
      deskew_error <= timeout && aligned_once;
    end
  end

  // register the vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
      vector_start <= 1'b0;
    end else begin
      vector_valid <= pop_together;
      vector_start <= all_strobe;
    end
  end

  // Load the data in every cycle, because nothing reads it without vector_valid.
  always_ff @(posedge clk) begin
    vector_data <= {head_sample[3], head_sample[2], head_sample[1], head_sample[0]};
  end

endmodule
