module satd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         satd_en,
  input  logic [127:0] satd_src,
  input  logic [127:0] satd_pred,
  input  logic [15:0]  satd_lambda,
  input  logic [2:0]   satd_bits,
  input  logic [3:0]   satd_mode,
  input  logic         satd_first,
  input  logic         satd_cmp,
  output logic         satd_valid,
  output logic [15:0]  satd_value,
  output logic [17:0]  satd_cost,
  output logic [15:0]  best_mode4
);

endmodule
