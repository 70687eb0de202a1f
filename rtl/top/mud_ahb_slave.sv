// AHB-Lite slave
module mud_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        snapshot_valid,
  input  logic [31:0] read_value,
  output logic [2:0]  register_index,
  output logic        write_ctrl,
  output logic        write_slot_config
);

  logic       transfer;
  logic       write;
  logic       legal;
  logic       second_cycle;
  logic       read_only;
  logic       counter;
  logic       error;
  logic       complete;

  // take the address phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer <= 1'b0;
    end else if (hready) begin
      transfer <= hsel && htrans[1];
    end
  end

  always_ff @(posedge clk) begin
    if (hready) begin
      write <= hwrite;
      legal <= haddr[11:5] == 7'd0 && haddr[1:0] == 2'd0 && hsize == 3'd2;
      register_index <= haddr[4:2];
    end
  end

  // decode the data phase
  assign read_only = register_index != 3'd1 && register_index != 3'd2;
  assign counter = register_index[2];
  // hold the response through the second cycle, since the snapshot can arrive between the two
  assign error = transfer && (second_cycle || !legal || (write && read_only) || (!write && counter && !snapshot_valid));

  // answer ERROR in two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_cycle <= 1'b0;
    end else begin
      second_cycle <= error && !second_cycle;
    end
  end

  assign hreadyout = rst_n && !(error && !second_cycle);
  assign hresp = rst_n && error;

  // write or read in the last cycle of the data phase
  assign complete = rst_n && transfer && !error;
  assign write_ctrl = complete && write && register_index == 3'd1;
  assign write_slot_config = complete && write && register_index == 3'd2;
  assign hrdata = (complete && !write) ? read_value : 32'd0;

endmodule
