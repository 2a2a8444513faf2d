module src_ingest (
  input  logic         clk,
  input  logic         rst_n,

  // source link
  input  logic         src_valid,
  output logic         src_ready,
  input  logic         src_first,
  input  logic [127:0] src_data,

  // configuration fetch
  output logic         fetch_req,
  output logic [5:0]   fetch_qp,
  input  logic         fetch_ack,
  input  logic [43:0]  fetch_cfg,

  // oldest macroblock
  output logic         mb_avail,
  output logic         mb_intra,
  output logic [3:0]   mb_seq,
  output logic [95:0]  mb_modes,
  output logic [5:0]   mb_cmode,
  output logic [7:0]   mb_x,
  output logic [7:0]   mb_width_m1,
  output logic         mb_top,
  output logic [43:0]  mb_cfg,
  input  logic         mb_pop,

  // engine block read
  input  logic         blk_rd_en,
  input  logic [4:0]   blk_rd_idx,
  output logic [127:0] blk_rd_data,

  // status
  output logic         src_err,
  output logic         src_busy
);

endmodule
