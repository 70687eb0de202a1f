// Detector slice
module mud_slice #(
  parameter int NUM_CMAC = 3
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        in_valid,
  input  logic        in_start,
  input  logic        in_abort,
  input  logic [1:0]  in_desc,
  input  logic [95:0] in_data,
  output logic        slot_credit,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [95:0] out_data,
  output logic [15:0] out_tag
);

endmodule
