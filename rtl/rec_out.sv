module rec_out (
  input  logic         clk,
  input  logic         rst_n,

  // reconstruction link
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic         rec_last,
  output logic [127:0] rec_data,

  // space reservation
  output logic         rec_space_ok,
  input  logic         rec_alloc,

  // block words of the reserved macroblock
  input  logic         rw_en,
  input  logic [4:0]   rw_idx,
  input  logic [127:0] rw_data,
  input  logic         rec_commit,

  output logic         rec_busy
);

endmodule
