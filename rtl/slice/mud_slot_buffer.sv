// Two slot buffers of three SRAMs
module mud_slot_buffer (
  input  logic         clk,

  input  logic [1:0]   write_even,
  input  logic [1:0]   write_odd,
  input  logic [7:0]   write_address,
  input  logic [63:0]  write_low,
  input  logic [63:0]  write_high,

  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [7:0]   read_address,

  output logic [191:0] read_data0,
  output logic [191:0] read_data1
);

  logic [1:0] read_here;
  logic [1:0] even_enable;
  logic [1:0] odd_enable;
  logic [7:0] address [2];

  // Steer each buffer to the writer or the reader
  // A buffer is written only while it fills and read only while it is processed, so the two never meet.
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign read_here[b] = read_enable & (read_buffer == 1'(b));
    assign even_enable[b] = write_even[b] | read_here[b];
    assign odd_enable[b] = write_odd[b] | read_here[b];
    assign address[b] = (write_even[b] | write_odd[b]) ? write_address : read_address;
  end

  // Buffer 0, west column
  mud_sram_256x64 u_buf0_sram0 (
    .clk        (clk),
    .enable     (even_enable[0]),
    .write      (write_even[0]),
    .address    (address[0]),
    .write_data (write_low),
    .read_data  (read_data0[63:0])
  );

  mud_sram_256x64 u_buf0_sram1 (
    .clk        (clk),
    .enable     (odd_enable[0]),
    .write      (write_odd[0]),
    .address    (address[0]),
    .write_data (write_low),
    .read_data  (read_data0[127:64])
  );

  mud_sram_256x64 u_buf0_sram2 (
    .clk        (clk),
    .enable     (odd_enable[0]),
    .write      (write_odd[0]),
    .address    (address[0]),
    .write_data (write_high),
    .read_data  (read_data0[191:128])
  );

  // Buffer 1, east column
  mud_sram_256x64 u_buf1_sram0 (
    .clk        (clk),
    .enable     (even_enable[1]),
    .write      (write_even[1]),
    .address    (address[1]),
    .write_data (write_low),
    .read_data  (read_data1[63:0])
  );

  mud_sram_256x64 u_buf1_sram1 (
    .clk        (clk),
    .enable     (odd_enable[1]),
    .write      (write_odd[1]),
    .address    (address[1]),
    .write_data (write_low),
    .read_data  (read_data1[127:64])
  );

  mud_sram_256x64 u_buf1_sram2 (
    .clk        (clk),
    .enable     (odd_enable[1]),
    .write      (write_odd[1]),
    .address    (address[1]),
    .write_data (write_high),
    .read_data  (read_data1[191:128])
  );

endmodule
