// Output FIFO with entry reservation
module mud_out_fifo #(
  parameter int DEPTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  output logic        entry_free,

  input  logic        write,
  input  logic [95:0] write_data,
  input  logic        write_tag,

  input  logic        read,
  output logic        not_empty,
  output logic [95:0] head_data,
  output logic        head_tag
);

  localparam int PointerWidth = $clog2(DEPTH);
  localparam int CountWidth = $clog2(DEPTH + 1);
  localparam logic [PointerWidth-1:0] LastEntry = PointerWidth'(DEPTH - 1);

  logic [PointerWidth-1:0] write_pointer_q;
  logic [PointerWidth-1:0] read_pointer_q;
  logic [CountWidth-1:0]   count_q;
  logic [CountWidth-1:0]   reserved_q;
  logic [CountWidth-1:0]   reserved_next;
  logic                    read_q;
  logic                    entry_free_q;
  logic [96:0]             entry [DEPTH];

  // Reserve an entry for every vector that the filter accepts
  // The count falls one cycle after a read, which keeps out_ready off this path at the cost of
  // one cycle of reservation.
  assign reserved_next = reserved_q + CountWidth'(reserve) - CountWidth'(read_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
      read_q <= 1'b0;
      entry_free_q <= 1'b1;
    end else begin
      reserved_q <= reserved_next;
      read_q <= read;
      entry_free_q <= (reserved_next < CountWidth'(DEPTH));
    end
  end

  assign entry_free = entry_free_q;

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (write) begin
        write_pointer_q <= (write_pointer_q == LastEntry) ? '0 : write_pointer_q + 1'b1;
      end
      if (read) begin
        read_pointer_q <= (read_pointer_q == LastEntry) ? '0 : read_pointer_q + 1'b1;
      end
      if (write != read) begin
        count_q <= write ? count_q + 1'b1 : count_q - 1'b1;
      end
    end
  end

  assign not_empty = (count_q != '0);

  // Store each beat behind its own clock gate
  // The gate is the only load enable. The entries have no reset and take whatever is on
  // write_data while rst_n is low, which nothing reads.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic [96:0] entry_q;

    assign load = write & (write_pointer_q == PointerWidth'(e));

    mud_clock_gate u_gate (
      .clk       (clk),
      .enable    (load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {write_tag, write_data};
    end

    assign entry[e] = entry_q;
  end

  assign head_data = entry[read_pointer_q][95:0];
  assign head_tag = entry[read_pointer_q][96];

endmodule
