module imr #(
  parameter int RQ_LANES = 4
) (
  // core clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,

  // source link
  input  logic         src_valid,
  output logic         src_ready,
  input  logic         src_first,
  input  logic [127:0] src_data,

  // inter-edge link
  input  logic         iedge_valid,
  output logic         iedge_ready,
  input  logic         iedge_first,
  input  logic [3:0]   iedge_seq,
  input  logic [127:0] iedge_data,

  // levels link
  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic         lvl_first,
  output logic         lvl_last,
  output logic [63:0]  lvl_data,

  // reconstruction link
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic         rec_last,
  output logic [127:0] rec_data,

  // fabric clock, reset and AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

endmodule
