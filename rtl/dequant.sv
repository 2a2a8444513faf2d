module dequant #(
  parameter int RQ_LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   dq_clear,
  input  logic                   dq_en,
  input  logic [1:0]             dq_grp_idx,
  input  logic [RQ_LANES*16-1:0] dq_lvl,
  input  logic [5:0]             dq_qp,
  output logic [319:0]           dq_coef
);

endmodule
