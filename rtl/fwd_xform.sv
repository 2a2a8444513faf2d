module fwd_xform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fx_en,
  input  logic [127:0] fx_src,
  input  logic [127:0] fx_pred,
  output logic [255:0] fx_coef,
  input  logic         dc_en,
  input  logic [63:0]  dc_in,
  output logic [63:0]  dc_out
);

endmodule
