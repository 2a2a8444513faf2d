module cfg_cdc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hrst_n,

  // core side
  input  logic         fetch_req,
  input  logic [5:0]   fetch_qp,
  output logic         fetch_ack,
  output logic [43:0]  fetch_cfg,
  input  logic         st_busy,
  input  logic         st_src_err,
  input  logic         st_iedge_err,
  input  logic [15:0]  st_mb_count,

  // fabric side
  input  logic [5:0]   luma_offset,
  input  logic [4:0]   chroma_offset,
  input  logic [831:0] lambda_mode_tbl,
  input  logic [831:0] lambda_rq_tbl,
  output logic         hst_busy,
  output logic         hst_src_err,
  output logic         hst_iedge_err,
  output logic [15:0]  hst_mb_count
);

endmodule
