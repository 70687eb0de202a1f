// Feed FIFO
module mud_feed_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic        hunting,
  input  logic [24:0] write_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [24:0] head_data,
  output logic        head_strobe,
  output logic        holds_strobe
);

  logic [15:0][24:0] entry;
  logic [15:0] entry_clk;
  logic [3:0]  write_pointer;
  logic [15:0] read_select;
  logic [4:0]  count;
  logic [4:0]  strobe_count;
  logic        full;
  logic        push;
  logic [15:0] entry_strobe;
  logic [15:0] next_select;
  logic        next_strobe;
  logic        head_strobe_flag;

  // While hunting, only a strobe is worth keeping, so the FIFO drains towards it. A full FIFO still takes the
  // write when its head pops at the same edge, since the written entry is the one that the pop frees.
  assign full = count[4];
  assign push = write && (!full || pop) && !(hunting && !write_data[24]);

  // gate each entry's clock on its own write
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_enable;
    logic [24:0] entry_data;

    assign entry_enable = (push && write_pointer == 4'(i)) || !rst_n;

    mud_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_data <= write_data;
    end

    assign entry[i] = entry_data;
    assign entry_strobe[i] = entry_data[24];
  end

  // advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= 16'd1;
      count <= '0;
      strobe_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop && head_valid) begin
        read_select <= {read_select[14:0], read_select[15]};
      end
      count <= count + 5'(push) - 5'(pop && head_valid);
      strobe_count <= strobe_count + 5'(push && write_data[24]) - 5'(pop && head_valid && head_strobe_flag);
    end
  end

  // Keep the head's strobe bit in a flop, so that the deskew's decision does not wait for the head's read
  // multiplexer; the entry after the head is looked up ahead of the pop.
  assign next_select = {read_select[14:0], read_select[15]};
  assign next_strobe = |(next_select & entry_strobe);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_strobe_flag <= 1'b0;
    end else if (pop && head_valid) begin
      head_strobe_flag <= (count == 5'd1) ? (push && write_data[24]) : next_strobe;
    end else if (!head_valid) begin
      head_strobe_flag <= push && write_data[24];
    end
  end

  assign head_strobe = head_valid && head_strobe_flag;

  assign head_valid = count != 5'd0;
  assign holds_strobe = strobe_count != 5'd0;

  // read the head through a one-hot select
  always_comb begin
    head_data = '0;
    for (int i = 0; i < 16; i++) begin
      head_data = head_data | ({25{read_select[i]}} & entry[i]);
    end
  end

endmodule
