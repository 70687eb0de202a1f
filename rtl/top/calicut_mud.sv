// Calicut-MUD top level
module calicut_mud (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic [23:0] feed0_sample,
  input  logic        feed0_valid,
  input  logic        feed0_slot,
  input  logic [23:0] feed1_sample,
  input  logic        feed1_valid,
  input  logic        feed1_slot,
  input  logic [23:0] feed2_sample,
  input  logic        feed2_valid,
  input  logic        feed2_slot,
  input  logic [23:0] feed3_sample,
  input  logic        feed3_valid,
  input  logic        feed3_slot,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [95:0] llr_data,
  output logic [15:0] llr_tag,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

endmodule
