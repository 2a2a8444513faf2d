module requant #(
  parameter int RQ_LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rq_start,
  input  logic [1:0]             rq_kind,
  input  logic [5:0]             rq_qp,
  input  logic [15:0]            rq_lambda,
  input  logic [255:0]           rq_coef,
  output logic                   rq_grp_valid,
  output logic [1:0]             rq_grp_idx,
  output logic [RQ_LANES*16-1:0] rq_grp_lvl,
  output logic                   rq_done,
  output logic                   rq_coded,
  output logic [255:0]           rq_levels
);

endmodule
