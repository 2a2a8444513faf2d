module mb_ctrl #(
  parameter int RQ_LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // oldest macroblock
  input  logic                   mb_avail,
  input  logic                   mb_intra,
  input  logic [3:0]             mb_seq,
  input  logic [95:0]            mb_modes,
  input  logic [7:0]             mb_x,
  input  logic                   mb_top,
  input  logic [43:0]            mb_cfg,
  output logic                   mb_pop,

  // source block reads
  output logic                   blk_rd_en,
  output logic [4:0]             blk_rd_idx,
  input  logic [127:0]           blk_rd_data,

  // output buffers
  input  logic                   lvl_slot_ok,
  output logic                   lvl_alloc,
  input  logic                   rec_space_ok,
  output logic                   rec_alloc,
  output logic                   lw_en,
  output logic [4:0]             lw_idx,
  output logic [255:0]           lw_data,
  output logic                   lh_en,
  output logic [63:0]            lh_modes,
  output logic [1:0]             lh_cmode,
  output logic [5:0]             lh_qp_y,
  output logic [5:0]             lh_qp_c,
  output logic [15:0]            lh_cbf,
  output logic [7:0]             lh_ac,
  output logic [1:0]             lh_dc,
  output logic                   rw_en,
  output logic [4:0]             rw_idx,
  output logic                   rec_commit,

  // mode mapper
  output logic [5:0]             mm_mode,
  output logic [3:0]             mm_blk,
  output logic                   mm_left,
  output logic                   mm_above,
  input  logic [19:0]            mm_cand_mode,
  input  logic [4:0]             mm_cand_valid,
  input  logic [1:0]             mm_cmode,
  input  logic                   mm_ctwo,

  // edge store
  output logic                   es_fetch,
  output logic                   es_store,
  output logic                   es_lwr,
  output logic [3:0]             es_lwr_blk,
  output logic                   es_cwr,
  output logic [2:0]             es_cwr_blk,
  output logic                   es_sel_en,
  output logic                   es_sel_chroma,
  output logic                   es_sel_comp,
  output logic [3:0]             es_sel_blk,
  output logic                   es_inter_start,
  output logic [3:0]             es_inter_seq,
  input  logic                   es_inter_done,

  // predictor
  output logic                   pred_en,
  output logic [15:0]            pred_mode4,
  output logic                   pred_chroma,
  output logic [1:0]             pred_cblk,
  input  logic [127:0]           pred_out,

  // satd
  output logic                   satd_en,
  output logic [127:0]           satd_src,
  output logic [15:0]            satd_lambda,
  output logic [2:0]             satd_bits,
  output logic [3:0]             satd_mode,
  output logic                   satd_first,
  output logic                   satd_cmp,
  input  logic [15:0]            satd_value,
  input  logic [17:0]            satd_cost,
  input  logic [15:0]            best_mode4,

  // forward transforms
  output logic                   fx_en,
  output logic [127:0]           fx_src,
  input  logic [255:0]           fx_coef,
  output logic                   dc_en,
  output logic [63:0]            dc_in,
  input  logic [63:0]            dc_out,

  // requantizer
  output logic                   rq_start,
  output logic [1:0]             rq_kind,
  output logic [5:0]             rq_qp,
  output logic [15:0]            rq_lambda,
  output logic [255:0]           rq_coef,
  input  logic [RQ_LANES*16-1:0] rq_grp_lvl,
  input  logic                   rq_coded,
  input  logic [255:0]           rq_levels,

  // dequantizer
  output logic                   dq_clear,
  output logic                   dq_en,
  output logic [1:0]             dq_grp_idx,
  output logic [RQ_LANES*16-1:0] dq_lvl,
  output logic [5:0]             dq_qp,

  // inverse transforms
  output logic                   ix_en,
  output logic                   ix_dc_sel,
  output logic [19:0]            ix_dc,
  output logic                   idc_en,
  output logic [63:0]            idc_lvl,
  output logic [5:0]             idc_qp,
  input  logic [79:0]            idc_out,

  // reconstruction
  output logic                   rc_en,
  output logic [127:0]           rc_pred,
  output logic                   rc_add,

  // status
  output logic                   busy,
  output logic [15:0]            mb_count
);

  localparam int G     = 16 / RQ_LANES;
  localparam int LW    = RQ_LANES * 16;
  localparam int GW    = $clog2(G);
  localparam int LOOP  = 20 + G;

  // luma loop cycles
  localparam int C_WIN  = 9;
  localparam int C_FX   = 10;
  localparam int C_RQ   = 12;
  localparam int C_DQ   = 16;
  localparam int C_DONE = 15 + G;
  localparam int C_IX   = 16 + G;
  localparam int C_RC   = 18 + G;
  localparam int C_WR   = 19 + G;
  localparam int C_SRC  = LOOP - 3;

  // chroma operation stages, counted from the decision to issue
  localparam int S_READ  = 1;
  localparam int S_PRED  = 2;
  localparam int S_XFORM = 3;
  localparam int S_COEF  = 5;
  localparam int S_COST  = 6;
  localparam int S_DONE  = 8 + G;
  localparam int S_IX    = 8 + 2 * G;
  localparam int S_PRED2 = 9 + 2 * G;
  localparam int S_RC    = 10 + 2 * G;
  localparam int S_OUT   = 11 + 2 * G;

  // chroma DC stages, counted from the DC transform
  localparam int D_RQ   = 1;
  localparam int D_DONE = 4 + G;
  localparam int D_RES  = 5 + G;

  localparam logic [1:0] K_COST = 2'd0;
  localparam logic [1:0] K_DCF  = 2'd1;
  localparam logic [1:0] K_AC   = 2'd2;

  localparam logic [1:0] RQ_LUMA = 2'd0;
  localparam logic [1:0] RQ_AC   = 2'd1;
  localparam logic [1:0] RQ_DC   = 2'd2;

  localparam logic [3:0] MODE_DC = 4'd2;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    PREP,
    RUN,
    FINISH,
    INTER
  } state_t;

  state_t        state;
  logic          gclk;
  logic          start_now;
  logic          inter_now;
  logic          run;
  logic          block_end;

  logic [3:0]    blk;
  logic [4:0]    cyc;
  logic [3:0]    next_blk;

  logic [5:0]    qp_y;
  logic [5:0]    qp_c;
  logic [15:0]   lambda_mode;
  logic [15:0]   lambda_rq;
  logic          mb_left;
  logic          mb_above;

  logic [63:0]   modes;
  logic [15:0]   left_modes;
  logic [15:0]   cbf;
  logic [7:0]    ac_flag;
  logic [1:0]    dc_flag;
  logic [19:0]   cand_mode;
  logic [4:0]    cand_valid;
  logic [31:0]   cand_mode_wide;
  logic [7:0]    cand_valid_wide;
  logic [3:0]    pred_mode;
  logic [3:0]    next_pred_mode;
  logic [1:0]    bx;
  logic [1:0]    by;
  logic [1:0]    lx;
  logic [1:0]    uy;
  logic [3:0]    mode_a;
  logic [3:0]    mode_b;
  logic          a_ok;

  logic          src_next;
  logic          src_read;
  logic [1:0]    src_wait;
  logic [127:0]  src_reg;
  logic [127:0]  win_pred;

  logic          pred_next;
  logic          pred_next_luma;
  logic          pred_next_chroma;
  logic [1:0]    pred_next_cblk;
  logic [3:0]    pred_next_mode;
  logic          pred_next_win;
  logic [2:0]    pred_next_slot;
  logic [3:0]    pred_sel_mode;
  logic          pred_win;

  logic [1:0]    cwin;
  logic [19:0]   cost_acc [2];
  logic [15:0]   dc_term [8];
  logic [79:0]   dc_res [2];
  logic [63:0]   cb_dc_lvl;

  // chroma operation pipeline
  logic          issue;
  logic [1:0]    issue_kind;
  logic          issue_cand;
  logic [2:0]    issue_blk;
  logic          op_valid [1:S_OUT];
  logic [2:0]    op_blk [1:S_OUT];
  logic [1:0]    op_kind [1:S_COST];
  logic          op_cand [1:S_COST];
  logic          c_dcap;
  logic          c_acc;

  // chroma DC pipeline
  logic          dcp_valid [D_RES+1];
  logic          dcp_comp [D_RES+1];

  // events of the next cycle
  logic [2:0]    next_slot;
  logic [3:0]    next_cand;
  logic          next_satd_luma;
  logic          next_satd_chroma;
  logic          next_fx_luma;
  logic          next_fx_chroma;
  logic          next_rq_luma;
  logic          next_rq_chroma;
  logic          next_dq_luma;
  logic          next_dq_chroma;
  logic [1:0]    next_dq_grp;
  logic          next_ix_luma;
  logic          next_ix_chroma;
  logic          next_rc_luma;
  logic          next_rc_chroma;
  logic          next_lw_luma;
  logic          next_lw_chroma;
  logic          next_lw_dc;
  logic          next_rw_luma;
  logic          next_rw_chroma;

  // events of this cycle
  logic          satd_luma;
  logic          fx_luma;
  logic          dq_luma;
  logic [1:0]    dq_grp;
  logic          rc_luma;
  logic          lw_luma;
  logic          lw_chroma;
  logic          lw_dc;
  logic          rw_luma;
  logic          rw_chroma;

  assign qp_y        = mb_cfg[5:0];
  assign qp_c        = mb_cfg[11:6];
  assign lambda_mode = mb_cfg[27:12];
  assign lambda_rq   = mb_cfg[43:28];
  assign mb_left     = (mb_x != 8'd0);
  assign mb_above    = !mb_top;

  assign start_now = (state == IDLE) && mb_avail && mb_intra && lvl_slot_ok && rec_space_ok;
  assign inter_now = (state == IDLE) && mb_avail && !mb_intra;
  assign run       = (state == RUN);
  assign block_end = run && cyc == 5'(LOOP - 1);

  clock_gate u_cg (
    .clk     (clk),
    .en      ((state != IDLE) | mb_avail | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // macroblock schedule
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state    <= IDLE;
      blk      <= 4'd0;
      cyc      <= 5'd0;
      mb_count <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_now)
            state <= FETCH;
          else if (inter_now)
            state <= INTER;
        end
        FETCH: begin
          state <= PREP;
        end
        PREP: begin
          state <= RUN;
          blk   <= 4'd0;
          cyc   <= 5'd0;
        end
        RUN: begin
          if (block_end) begin
            cyc <= 5'd0;
            blk <= blk + 4'd1;
            if (blk == 4'd15)
              state <= FINISH;
          end else begin
            cyc <= cyc + 5'd1;
          end
        end
        FINISH: begin
          state    <= IDLE;
          mb_count <= mb_count + 16'd1;
        end
        INTER: begin
          if (es_inter_done) begin
            state    <= IDLE;
            mb_count <= mb_count + 16'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy           = (state != IDLE);
  assign mb_pop         = (state == FINISH) || (state == INTER && es_inter_done);
  assign lvl_alloc      = start_now;
  assign rec_alloc      = start_now;
  assign es_fetch       = start_now;
  assign es_store       = (state == FINISH);
  assign es_inter_start = inter_now;
  assign es_inter_seq   = mb_seq;

  // candidate list and predicted mode of the next block
  assign next_blk = run ? blk + 4'd1 : 4'd0;
  assign mm_blk   = next_blk;
  assign mm_mode  = mb_modes[6*next_blk +: 6];
  assign mm_left  = mb_left;
  assign mm_above = mb_above;

  always_comb begin
    bx     = {next_blk[2], next_blk[0]};
    by     = {next_blk[3], next_blk[1]};
    lx     = bx - 2'd1;
    uy     = by - 2'd1;
    a_ok   = 1'b1;
    mode_a = MODE_DC;
    mode_b = MODE_DC;
    if (bx != 2'd0)
      mode_a = modes[4*{by[1], lx[1], by[0], lx[0]} +: 4];
    else if (mb_left)
      mode_a = left_modes[4*by +: 4];
    else
      a_ok = 1'b0;
    if (by != 2'd0)
      mode_b = modes[4*{uy[1], bx[1], uy[0], bx[0]} +: 4];
    if (!a_ok)
      next_pred_mode = MODE_DC;
    else if (by == 2'd0 || mode_a < mode_b)
      next_pred_mode = mode_a;
    else
      next_pred_mode = mode_b;
  end

  always_ff @(posedge gclk) begin
    if ((state == PREP) || block_end) begin
      cand_mode  <= mm_cand_mode;
      cand_valid <= mm_cand_valid;
      pred_mode  <= next_pred_mode;
    end
  end

  assign cand_mode_wide  = {12'b0, cand_mode};
  assign cand_valid_wide = {3'b0, cand_valid};

  // chroma slot table: costing in blocks 0 and 1, DC terms in block 2, AC chains in blocks 3 to 6
  always_comb begin
    issue      = 1'b0;
    issue_kind = K_COST;
    issue_cand = 1'b0;
    issue_blk  = 3'(cyc - 5'd10);
    if (run && cyc >= 5'd10 && cyc <= 5'd17) begin
      if (blk == 4'd0) begin
        issue = mm_ctwo;
      end else if (blk == 4'd1) begin
        issue      = 1'b1;
        issue_cand = 1'b1;
      end else if (blk == 4'd2) begin
        issue      = 1'b1;
        issue_kind = K_DCF;
      end
    end
    if (run && blk >= 4'd3 && blk <= 4'd6 && (cyc == 5'd15 || cyc == 5'd19)) begin
      issue      = 1'b1;
      issue_kind = K_AC;
      issue_blk  = {blk[1:0] - 2'd3, cyc == 5'd19};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      for (int i = 1; i <= S_OUT; i++) begin
        op_valid[i] <= 1'b0;
      end
      for (int i = 0; i <= D_RES; i++) begin
        dcp_valid[i] <= 1'b0;
      end
    end else begin
      op_valid[1] <= issue;
      for (int i = 2; i <= S_OUT; i++) begin
        if (i == S_COST + 1)
          op_valid[i] <= op_valid[i-1] && op_kind[i-1] == K_AC;
        else
          op_valid[i] <= op_valid[i-1];
      end

      dcp_valid[0] <= c_dcap && op_blk[S_COEF][1:0] == 2'd3;
      for (int i = 1; i <= D_RES; i++) begin
        dcp_valid[i] <= dcp_valid[i-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    op_blk[1]  <= issue_blk;
    op_kind[1] <= issue_kind;
    op_cand[1] <= issue_cand;
    for (int i = 2; i <= S_OUT; i++) begin
      op_blk[i] <= op_blk[i-1];
    end
    for (int i = 2; i <= S_COST; i++) begin
      op_kind[i] <= op_kind[i-1];
      op_cand[i] <= op_cand[i-1];
    end
    dcp_comp[0] <= op_blk[S_COEF][2];
    for (int i = 1; i <= D_RES; i++) begin
      dcp_comp[i] <= dcp_comp[i-1];
    end
  end

  assign c_dcap = op_valid[S_COEF] && op_kind[S_COEF] == K_DCF;
  assign c_acc  = op_valid[S_COST] && op_kind[S_COST] == K_COST;

  // unit controls leave registers, so every event is decided one cycle ahead
  assign next_slot        = cyc[2:0];
  assign next_cand        = cand_mode_wide[4*next_slot +: 4];
  assign next_satd_luma   = run && cyc <= 5'd4 && cand_valid_wide[next_slot];
  assign next_satd_chroma = op_valid[S_XFORM - 1] && op_kind[S_XFORM - 1] == K_COST;
  assign next_fx_luma     = run && cyc == 5'(C_FX - 1);
  assign next_fx_chroma   = op_valid[S_XFORM - 1] && op_kind[S_XFORM - 1] != K_COST;
  assign next_rq_luma     = run && cyc == 5'(C_RQ - 1);
  assign next_rq_chroma   = op_valid[S_COEF - 1] && op_kind[S_COEF - 1] == K_AC;
  assign next_dq_luma     = run && cyc >= 5'(C_DQ - 1) && cyc <= 5'(C_DONE - 1);
  assign next_ix_luma     = run && cyc == 5'(C_IX - 1);
  assign next_ix_chroma   = op_valid[S_IX - 1];
  assign next_rc_luma     = run && cyc == 5'(C_RC - 1);
  assign next_rc_chroma   = op_valid[S_RC - 1];
  assign next_lw_luma     = run && cyc == 5'(C_DONE - 1);
  assign next_lw_chroma   = op_valid[S_DONE - 1];
  assign next_lw_dc       = dcp_valid[D_DONE - 1] && dcp_comp[D_DONE - 1];
  assign next_rw_luma     = run && cyc == 5'(C_WR - 1);
  assign next_rw_chroma   = op_valid[S_OUT - 1];

  always_comb begin
    next_dq_chroma = 1'b0;
    next_dq_grp    = 2'(cyc - 5'(C_DQ - 1));
    for (int g = 0; g < G; g++) begin
      if (op_valid[S_DONE - 1 + g]) begin
        next_dq_chroma = 1'b1;
        next_dq_grp    = 2'(g);
      end
    end
  end

  // source reads
  assign src_next = start_now || (run && cyc == 5'(C_SRC - 1) && blk != 4'd15);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      src_read  <= 1'b0;
      src_wait  <= 2'b0;
      blk_rd_en <= 1'b0;
    end else begin
      src_read  <= src_next;
      src_wait  <= {src_wait[0], src_read};
      blk_rd_en <= src_next || issue;
    end
    if (src_next)
      blk_rd_idx <= {1'b0, next_blk};
    else
      blk_rd_idx <= {2'b10, issue_blk};
    if (src_wait[1])
      src_reg <= blk_rd_data;
  end

  // predictor controls, with the neighbours registered in the edge store
  assign pred_next_slot = cyc[2:0] + 3'd1;

  always_comb begin
    pred_next        = 1'b0;
    pred_next_chroma = 1'b0;
    pred_next_cblk   = op_blk[S_READ][1:0];
    pred_next_mode   = cand_mode_wide[4*pred_next_slot +: 4];
    pred_next_win    = run && cyc == 5'(C_WIN - 1);
    es_sel_chroma    = 1'b0;
    es_sel_comp      = op_blk[S_READ][2];
    es_sel_blk       = (state == PREP) ? 4'd0 : (block_end ? blk + 4'd1 : blk);

    if ((state == PREP) || (block_end && blk != 4'd15)) begin
      pred_next      = mm_cand_valid[0];
      pred_next_mode = mm_cand_mode[3:0];
    end else if (run && cyc < 5'd4) begin
      pred_next = cand_valid_wide[pred_next_slot];
    end

    if (pred_next_win)
      pred_next = 1'b1;
    pred_next_luma = pred_next;

    if (op_valid[S_READ]) begin
      pred_next        = 1'b1;
      pred_next_chroma = 1'b1;
      es_sel_chroma    = 1'b1;
      if (op_kind[S_READ] == K_COST && !op_cand[S_READ])
        pred_next_mode = {2'b00, mm_cmode};
      else if (op_kind[S_READ] == K_COST)
        pred_next_mode = 4'd0;
      else
        pred_next_mode = {2'b00, cwin};
    end

    if (op_valid[S_PRED2 - 1]) begin
      pred_next        = 1'b1;
      pred_next_chroma = 1'b1;
      pred_next_cblk   = op_blk[S_PRED2 - 1][1:0];
      pred_next_mode   = {2'b00, cwin};
      es_sel_chroma    = 1'b1;
      es_sel_comp      = op_blk[S_PRED2 - 1][2];
    end
  end

  assign es_sel_en = (state == PREP) || run;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pred_en  <= 1'b0;
      pred_win <= 1'b0;
    end else begin
      pred_en  <= pred_next;
      pred_win <= pred_next_win;
    end
    pred_chroma   <= pred_next_chroma;
    pred_cblk     <= pred_next_cblk;
    pred_sel_mode <= pred_next_mode;
  end

  // the winner comes straight from the running minimum
  assign pred_mode4 = pred_win ? best_mode4 : {4{pred_sel_mode}};

  // candidate costs
  always_ff @(posedge gclk) begin
    if (!rst_n)
      satd_en <= 1'b0;
    else
      satd_en <= next_satd_luma || next_satd_chroma;
    satd_luma  <= next_satd_luma;
    satd_first <= next_satd_luma && cyc == 5'd0;
    satd_cmp   <= next_satd_luma;
    if (next_satd_luma) begin
      satd_mode <= next_cand;
      satd_bits <= (next_cand == pred_mode) ? 3'd1 : 3'd4;
    end else begin
      satd_mode <= {2'b00, op_cand[S_XFORM - 1] ? 2'd0 : mm_cmode};
      satd_bits <= op_cand[S_XFORM - 1] ? 3'd1 : 3'd3;
    end
  end

  assign satd_src    = satd_luma ? src_reg : blk_rd_data;
  assign satd_lambda = lambda_mode;

  // the mode bits are counted once per chroma candidate, through the cost of its first block
  always_ff @(posedge gclk) begin
    if (start_now) begin
      cost_acc[0] <= 20'd0;
      cost_acc[1] <= 20'd0;
    end else if (c_acc) begin
      if (op_blk[S_COST] == 3'd0)
        cost_acc[op_cand[S_COST]] <= cost_acc[op_cand[S_COST]] + 20'(satd_cost);
      else
        cost_acc[op_cand[S_COST]] <= cost_acc[op_cand[S_COST]] + 20'(satd_value);
    end

    if (run && blk == 4'd2 && cyc == 5'd5) begin
      if (mm_ctwo && cost_acc[0] <= cost_acc[1])
        cwin <= mm_cmode;
      else
        cwin <= 2'd0;
    end
  end

  // forward transforms
  always_ff @(posedge gclk) begin
    if (!rst_n)
      fx_en <= 1'b0;
    else
      fx_en <= next_fx_luma || next_fx_chroma;
    fx_luma <= next_fx_luma;
  end

  assign fx_src = fx_luma ? src_reg : blk_rd_data;
  assign dc_en  = dcp_valid[0];
  assign dc_in  = dcp_comp[0] ? {dc_term[7], dc_term[6], dc_term[5], dc_term[4]}
                              : {dc_term[3], dc_term[2], dc_term[1], dc_term[0]};

  always_ff @(posedge gclk) begin
    if (c_dcap)
      dc_term[op_blk[S_COEF]] <= fx_coef[15:0];
  end

  // requantizer
  always_ff @(posedge gclk) begin
    if (!rst_n)
      rq_start <= 1'b0;
    else
      rq_start <= next_rq_luma || next_rq_chroma || dcp_valid[D_RQ - 1];
    if (next_rq_luma) begin
      rq_kind <= RQ_LUMA;
      rq_qp   <= qp_y;
    end else begin
      rq_kind <= next_rq_chroma ? RQ_AC : RQ_DC;
      rq_qp   <= qp_c;
    end
  end

  assign rq_lambda = lambda_rq;
  assign rq_coef   = (rq_kind == RQ_DC) ? {192'b0, dc_out} : fx_coef;

  // dequantizer: luma from the group outputs, chroma from the final levels
  always_ff @(posedge gclk) begin
    if (!rst_n)
      dq_en <= 1'b0;
    else
      dq_en <= next_dq_luma || next_dq_chroma;
    dq_luma <= next_dq_luma;
    dq_grp  <= next_dq_grp;
    dq_qp   <= next_dq_luma ? qp_y : qp_c;
  end

  assign dq_clear   = 1'b0;
  assign dq_grp_idx = dq_grp;
  // dq_grp counts on past G - 1 in the cycles between groups, so the read of
  // rq_levels takes only the bits that number a group
  assign dq_lvl     = dq_luma ? rq_grp_lvl : rq_levels[LW*dq_grp[GW-1:0] +: LW];

  // inverse transforms
  always_ff @(posedge gclk) begin
    if (!rst_n)
      ix_en <= 1'b0;
    else
      ix_en <= next_ix_luma || next_ix_chroma;
    ix_dc_sel <= next_ix_chroma;
    ix_dc     <= dc_res[op_blk[S_IX - 1][2]][20*op_blk[S_IX - 1][1:0] +: 20];
  end

  assign idc_en  = dcp_valid[D_DONE];
  assign idc_lvl = rq_levels[63:0];
  assign idc_qp  = qp_c;

  // reconstruction
  always_ff @(posedge gclk) begin
    if (!rst_n)
      rc_en <= 1'b0;
    else
      rc_en <= next_rc_luma || next_rc_chroma;
    rc_luma <= next_rc_luma;
    rc_add  <= next_rc_luma ? cbf[blk] : 1'b1;
  end

  assign rc_pred = rc_luma ? win_pred : pred_out;

  // output buffers and edge writes
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lw_luma   <= 1'b0;
      lw_chroma <= 1'b0;
      lw_dc     <= 1'b0;
      rw_luma   <= 1'b0;
      rw_chroma <= 1'b0;
    end else begin
      lw_luma   <= next_lw_luma;
      lw_chroma <= next_lw_chroma;
      lw_dc     <= next_lw_dc;
      rw_luma   <= next_rw_luma;
      rw_chroma <= next_rw_chroma;
    end
    if (next_lw_luma)
      lw_idx <= {1'b0, blk};
    else if (next_lw_chroma)
      lw_idx <= {2'b10, op_blk[S_DONE - 1]};
    else
      lw_idx <= 5'd24;
    if (next_rw_luma)
      rw_idx <= {1'b0, blk};
    else
      rw_idx <= {2'b10, op_blk[S_OUT - 1]};
  end

  assign lw_en      = lw_luma || lw_chroma || lw_dc;
  assign lw_data    = lw_dc ? {128'b0, rq_levels[63:0], cb_dc_lvl} : rq_levels;
  assign rw_en      = rw_luma || rw_chroma;
  assign rec_commit = rw_luma && blk == 4'd15;
  assign es_lwr     = rw_luma;
  assign es_lwr_blk = blk;
  assign es_cwr     = rw_chroma;
  assign es_cwr_blk = rw_idx[2:0];

  // per macroblock results
  always_ff @(posedge gclk) begin
    if (pred_win)
      modes[4*blk +: 4] <= best_mode4[3:0];

    if (fx_luma)
      win_pred <= pred_out;

    if (lw_luma)
      cbf[blk] <= rq_coded;

    if (lw_chroma)
      ac_flag[lw_idx[2:0]] <= rq_coded;

    if (dcp_valid[D_DONE]) begin
      dc_flag[dcp_comp[D_DONE]] <= rq_coded;
      if (!dcp_comp[D_DONE])
        cb_dc_lvl <= rq_levels[63:0];
    end

    if (dcp_valid[D_RES])
      dc_res[dcp_comp[D_RES]] <= idc_out;
  end

  // right column modes for the next macroblock; an inter macroblock counts as DC
  always_ff @(posedge gclk) begin
    if (!rst_n)
      left_modes <= {4{MODE_DC}};
    else if (state == FINISH)
      left_modes <= {modes[63:60], modes[55:52], modes[31:28], modes[23:20]};
    else if (state == INTER && es_inter_done)
      left_modes <= {4{MODE_DC}};
  end

  // slot table: no unit gets two operations in one cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(src_next && issue));
      assert (!(pred_next_luma && (op_valid[S_READ] || op_valid[S_PRED2 - 1])));
      assert (!(op_valid[S_READ] && op_valid[S_PRED2 - 1]));
      assert (!(next_satd_luma && next_satd_chroma));
      assert (!(next_fx_luma && next_fx_chroma));
      assert (!(next_rq_luma && (next_rq_chroma || dcp_valid[D_RQ - 1])));
      assert (!(next_rq_chroma && dcp_valid[D_RQ - 1]));
      assert (!(next_dq_luma && next_dq_chroma));
      assert (!(next_ix_luma && next_ix_chroma));
      assert (!(next_rc_luma && next_rc_chroma));
      assert (!(next_lw_luma && (next_lw_chroma || next_lw_dc)));
      assert (!(next_lw_chroma && next_lw_dc));
      assert (!(next_rw_luma && next_rw_chroma));
    end
  end

  assign lh_en    = (state == FINISH);
  assign lh_modes = modes;
  assign lh_cmode = cwin;
  assign lh_qp_y  = qp_y;
  assign lh_qp_c  = qp_c;
  assign lh_cbf   = cbf;
  assign lh_ac    = ac_flag;
  assign lh_dc    = dc_flag;

endmodule
