module recon (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rc_en,
  input  logic [127:0] rc_pred,
  input  logic [255:0] rc_res,
  input  logic         rc_add,
  output logic [127:0] rc_out
);

endmodule
