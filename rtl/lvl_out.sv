module lvl_out (
  input  logic         clk,
  input  logic         rst_n,

  // levels link
  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic         lvl_first,
  output logic         lvl_last,
  output logic [63:0]  lvl_data,

  // slot reservation
  output logic         lvl_slot_ok,
  input  logic         lvl_alloc,

  // level words of the reserved slot
  input  logic         lw_en,
  input  logic [4:0]   lw_idx,
  input  logic [255:0] lw_data,

  // macroblock header, commits the slot
  input  logic         lh_en,
  input  logic [63:0]  lh_modes,
  input  logic [1:0]   lh_cmode,
  input  logic [5:0]   lh_qp_y,
  input  logic [5:0]   lh_qp_c,
  input  logic [15:0]  lh_cbf,
  input  logic [7:0]   lh_ac,
  input  logic [1:0]   lh_dc,

  output logic         lvl_busy
);

endmodule
