module ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hrst_n,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // tables and offsets
  output logic [5:0]   luma_offset,
  output logic [4:0]   chroma_offset,
  output logic [831:0] lambda_mode_tbl,
  output logic [831:0] lambda_rq_tbl,

  // status, already in this domain
  input  logic         hst_busy,
  input  logic         hst_src_err,
  input  logic         hst_iedge_err,
  input  logic [15:0]  hst_mb_count
);

endmodule
