module intra_pred (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pred_en,
  input  logic [15:0]  pred_mode4,
  input  logic         pred_chroma,
  input  logic [1:0]   pred_cblk,
  input  logic [63:0]  nb_above,
  input  logic [63:0]  nb_left,
  input  logic [7:0]   nb_corner,
  input  logic         nb_above_ok,
  input  logic         nb_left_ok,
  output logic [127:0] pred_out
);

endmodule
