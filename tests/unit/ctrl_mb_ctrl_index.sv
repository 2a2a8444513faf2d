module ctrl_mb_ctrl_index #(
  parameter int MB_MODES_BITS = 96,
  parameter int MODES_BITS    = 64,
  parameter int LEFT_BITS     = 16,
  parameter int CAND_BITS     = 32,
  parameter int VALID_BITS    = 8,
  parameter int COST_WORDS    = 2,
  parameter int TERM_WORDS    = 8,
  parameter int LEVELS_BITS   = 256,
  parameter int LANE_BITS     = 64,
  parameter int RES_WORDS     = 2,
  parameter int RES_BITS      = 80,
  parameter int CBF_BITS      = 16,
  parameter int AC_BITS       = 8,
  parameter int DC_BITS       = 2
) (
  input logic        clk,
  input logic [31:0] next_blk,
  input logic [31:0] bx,
  input logic [31:0] by,
  input logic [31:0] lx,
  input logic [31:0] uy,
  input logic [31:0] next_slot,
  input logic [31:0] pred_next_slot,
  input logic [31:0] cost_cand,
  input logic [31:0] term_blk,
  input logic [31:0] dq_grp,
  input logic [31:0] ix_blk,
  input logic [31:0] blk,
  input logic [31:0] lw_idx,
  input logic [31:0] flag_comp,
  input logic [31:0] res_comp
);

  longint checks = 0;
  longint unknown = 0;
  realtime last_unknown = 0;

  task automatic in_range(input string what, input logic [31:0] low, input int count, input int size);
    checks++;
    if ($isunknown(low)) begin
      unknown++;
      last_unknown = $realtime;
    end else begin
      assert (low + count <= size)
        else $error("index: mb_ctrl %s reaches %0d, outside 0 to %0d", what, low + count - 1, size - 1);
    end
  endtask

  always @(posedge clk) begin
    // mode mapper request and predicted mode
    in_range("mb_modes[6*next_blk +: 6]", 6 * next_blk, 6, MB_MODES_BITS);
    in_range("modes[4*{by[1], lx[1], by[0], lx[0]} +: 4]", 4 * {by[1], lx[1], by[0], lx[0]}, 4, MODES_BITS);
    in_range("left_modes[4*by +: 4]", 4 * by, 4, LEFT_BITS);
    in_range("modes[4*{uy[1], bx[1], uy[0], bx[0]} +: 4]", 4 * {uy[1], bx[1], uy[0], bx[0]}, 4, MODES_BITS);

    // candidates
    in_range("cand_mode_wide[4*next_slot +: 4]", 4 * next_slot, 4, CAND_BITS);
    in_range("cand_valid_wide[next_slot]", next_slot, 1, VALID_BITS);
    in_range("cand_mode_wide[4*pred_next_slot +: 4]", 4 * pred_next_slot, 4, CAND_BITS);
    in_range("cand_valid_wide[pred_next_slot]", pred_next_slot, 1, VALID_BITS);

    // chroma pipeline
    in_range("cost_acc[op_cand[S_COST]]", cost_cand, 1, COST_WORDS);
    in_range("dc_term[op_blk[S_COEF]]", term_blk, 1, TERM_WORDS);
    in_range("rq_levels[LW*dq_grp[GW-1:0] +: LW]", LANE_BITS * dq_grp, LANE_BITS, LEVELS_BITS);
    in_range("dc_res[op_blk[S_IX - 1][2]]", 32'(ix_blk[2]), 1, RES_WORDS);
    in_range("dc_res[][20*op_blk[S_IX - 1][1:0] +: 20]", 20 * ix_blk[1:0], 20, RES_BITS);

    // per macroblock results
    in_range("cbf[blk]", blk, 1, CBF_BITS);
    in_range("modes[4*blk +: 4]", 4 * blk, 4, MODES_BITS);
    in_range("ac_flag[lw_idx[2:0]]", 32'(lw_idx[2:0]), 1, AC_BITS);
    in_range("dc_flag[dcp_comp[D_DONE]]", flag_comp, 1, DC_BITS);
    in_range("dc_res[dcp_comp[D_RES]]", res_comp, 1, RES_WORDS);
  end

  final $display("index checks: mb_ctrl %0d at %0d lanes, %0d with an unknown index, the last at %0.3f ns",
                 checks, LANE_BITS / 16, unknown, last_unknown);

endmodule

bind mb_ctrl ctrl_mb_ctrl_index #(
  .MB_MODES_BITS ($bits(mb_modes)),
  .MODES_BITS    ($bits(modes)),
  .LEFT_BITS     ($bits(left_modes)),
  .CAND_BITS     ($bits(cand_mode_wide)),
  .VALID_BITS    ($bits(cand_valid_wide)),
  .COST_WORDS    ($size(cost_acc)),
  .TERM_WORDS    ($size(dc_term)),
  .LEVELS_BITS   ($bits(rq_levels)),
  .LANE_BITS     (LW),
  .RES_WORDS     ($size(dc_res)),
  .RES_BITS      ($bits(dc_res[0])),
  .CBF_BITS      ($bits(cbf)),
  .AC_BITS       ($bits(ac_flag)),
  .DC_BITS       ($bits(dc_flag))
) u_index_check (
  .clk            (clk),
  .next_blk       (32'(next_blk)),
  .bx             (32'(bx)),
  .by             (32'(by)),
  .lx             (32'(lx)),
  .uy             (32'(uy)),
  .next_slot      (32'(next_slot)),
  .pred_next_slot (32'(pred_next_slot)),
  .cost_cand      (32'(op_cand[S_COST])),
  .term_blk       (32'(op_blk[S_COEF])),
  .dq_grp         (32'(dq_grp[GW-1:0])),
  .ix_blk         (32'(op_blk[S_IX - 1])),
  .blk            (32'(blk)),
  .lw_idx         (32'(lw_idx)),
  .flag_comp      (32'(dcp_comp[D_DONE])),
  .res_comp       (32'(dcp_comp[D_RES]))
);
