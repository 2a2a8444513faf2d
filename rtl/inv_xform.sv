module inv_xform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ix_en,
  input  logic [319:0] ix_coef,
  input  logic         ix_dc_sel,
  input  logic [19:0]  ix_dc,
  output logic [255:0] ix_res,
  input  logic         idc_en,
  input  logic [63:0]  idc_lvl,
  input  logic [5:0]   idc_qp,
  output logic [79:0]  idc_out
);

endmodule
