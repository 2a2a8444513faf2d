// The requantizer's width: 4 coefficients a cycle, or 8 for the eight-lane
// derivative, whose design file defines IMR_RQ_LANES.
`ifndef IMR_RQ_LANES
`define IMR_RQ_LANES 4
`endif

module imr #(
  parameter int RQ_LANES = `IMR_RQ_LANES
) (
  // core clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,

  // source link
  input  logic         src_valid,
  output logic         src_ready,
  input  logic         src_first,
  input  logic [127:0] src_data,

  // inter-edge link
  input  logic         iedge_valid,
  output logic         iedge_ready,
  input  logic         iedge_first,
  input  logic [3:0]   iedge_seq,
  input  logic [127:0] iedge_data,

  // levels link
  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic         lvl_first,
  output logic         lvl_last,
  output logic [63:0]  lvl_data,

  // reconstruction link
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic         rec_last,
  output logic [127:0] rec_data,

  // fabric clock, reset and AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

  // resets
  logic core_rst_n;
  logic hrst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_pin_n (hresetn),
    .test_mode (test_mode),
    .rst_n     (hrst_n)
  );

  assign scan_out = 18'b0;

  // source ingest and configuration
  logic         fetch_req;
  logic [5:0]   fetch_qp;
  logic         fetch_ack;
  logic [43:0]  fetch_cfg;
  logic         mb_avail;
  logic         mb_intra;
  logic [3:0]   mb_seq;
  logic [95:0]  mb_modes;
  logic [5:0]   mb_cmode;
  logic [7:0]   mb_x;
  logic [7:0]   mb_width_m1;
  logic         mb_top;
  logic [43:0]  mb_cfg;
  logic         mb_pop;
  logic         inter_kept;
  logic         blk_rd_en;
  logic [4:0]   blk_rd_idx;
  logic [127:0] blk_rd_data;
  logic         src_err;
  logic         src_busy;

  src_ingest u_src_ingest (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_first   (src_first),
    .src_data    (src_data),
    .fetch_req   (fetch_req),
    .fetch_qp    (fetch_qp),
    .fetch_ack   (fetch_ack),
    .fetch_cfg   (fetch_cfg),
    .mb_avail    (mb_avail),
    .mb_intra    (mb_intra),
    .mb_seq      (mb_seq),
    .mb_modes    (mb_modes),
    .mb_cmode    (mb_cmode),
    .mb_x        (mb_x),
    .mb_width_m1 (mb_width_m1),
    .mb_top      (mb_top),
    .mb_cfg      (mb_cfg),
    .mb_pop      (mb_pop),
    .inter_kept  (inter_kept),
    .blk_rd_en   (blk_rd_en),
    .blk_rd_idx  (blk_rd_idx),
    .blk_rd_data (blk_rd_data),
    .src_err     (src_err),
    .src_busy    (src_busy),
    .scan_en     (scan_en)
  );

  logic         st_busy;
  logic         iedge_err;
  logic         engine_busy;
  logic         lvl_busy;
  logic         rec_busy;
  logic [15:0]  mb_count;
  logic [5:0]   luma_offset;
  logic [4:0]   chroma_offset;
  logic [831:0] lambda_mode_tbl;
  logic [831:0] lambda_rq_tbl;
  logic         hst_busy;
  logic         hst_src_err;
  logic         hst_iedge_err;
  logic [15:0]  hst_mb_count;

  assign st_busy = src_busy | engine_busy | lvl_busy | rec_busy;

  cfg_cdc u_cfg_cdc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .fetch_req       (fetch_req),
    .fetch_qp        (fetch_qp),
    .fetch_ack       (fetch_ack),
    .fetch_cfg       (fetch_cfg),
    .st_busy         (st_busy),
    .st_src_err      (src_err),
    .st_iedge_err    (iedge_err),
    .st_mb_count     (mb_count),
    .luma_offset     (luma_offset),
    .chroma_offset   (chroma_offset),
    .lambda_mode_tbl (lambda_mode_tbl),
    .lambda_rq_tbl   (lambda_rq_tbl),
    .hst_busy        (hst_busy),
    .hst_src_err     (hst_src_err),
    .hst_iedge_err   (hst_iedge_err),
    .hst_mb_count    (hst_mb_count),
    .scan_en         (scan_en)
  );

  ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hrst_n          (hrst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .luma_offset     (luma_offset),
    .chroma_offset   (chroma_offset),
    .lambda_mode_tbl (lambda_mode_tbl),
    .lambda_rq_tbl   (lambda_rq_tbl),
    .hst_busy        (hst_busy),
    .hst_src_err     (hst_src_err),
    .hst_iedge_err   (hst_iedge_err),
    .hst_mb_count    (hst_mb_count),
    .scan_en         (scan_en)
  );

  // sequencer
  logic                   lvl_slot_ok;
  logic                   lvl_alloc;
  logic                   rec_space_ok;
  logic                   rec_alloc;
  logic                   lw_en;
  logic [4:0]             lw_idx;
  logic [255:0]           lw_data;
  logic                   lh_en;
  logic [63:0]            lh_modes;
  logic [1:0]             lh_cmode;
  logic [5:0]             lh_qp_y;
  logic [5:0]             lh_qp_c;
  logic [15:0]            lh_cbf;
  logic [7:0]             lh_ac;
  logic [1:0]             lh_dc;
  logic                   rw_en;
  logic [4:0]             rw_idx;
  logic                   rec_commit;

  logic [5:0]             mm_mode;
  logic [3:0]             mm_blk;
  logic                   mm_left;
  logic                   mm_above;
  logic [19:0]            mm_cand_mode;
  logic [4:0]             mm_cand_valid;
  logic [1:0]             mm_cmode;
  logic                   mm_ctwo;

  logic                   es_fetch;
  logic                   es_store;
  logic                   es_lwr;
  logic [3:0]             es_lwr_blk;
  logic                   es_cwr;
  logic [2:0]             es_cwr_blk;
  logic                   es_sel_en;
  logic                   es_sel_chroma;
  logic                   es_sel_comp;
  logic [3:0]             es_sel_blk;
  logic                   es_inter_start;
  logic [3:0]             es_inter_seq;
  logic                   es_inter_done;

  logic                   pred_en;
  logic [15:0]            pred_mode4;
  logic                   pred_chroma;
  logic [1:0]             pred_cblk;
  logic [63:0]            nb_above;
  logic [63:0]            nb_left;
  logic [7:0]             nb_corner;
  logic                   nb_above_ok;
  logic                   nb_left_ok;
  logic [127:0]           pred_out;

  logic                   satd_en;
  logic [127:0]           satd_src;
  logic [15:0]            satd_lambda;
  logic [2:0]             satd_bits;
  logic [3:0]             satd_mode;
  logic                   satd_first;
  logic                   satd_cmp;
  logic                   satd_valid;
  logic [15:0]            satd_value;
  logic [17:0]            satd_cost;
  logic [15:0]            best_mode4;

  logic                   fx_en;
  logic [127:0]           fx_src;
  logic [255:0]           fx_coef;
  logic                   dc_en;
  logic [63:0]            dc_in;
  logic [63:0]            dc_out;

  logic                   rq_start;
  logic [1:0]             rq_kind;
  logic [5:0]             rq_qp;
  logic [15:0]            rq_lambda;
  logic [255:0]           rq_coef;
  logic                   rq_grp_valid;
  logic [1:0]             rq_grp_idx;
  logic [RQ_LANES*16-1:0] rq_grp_lvl;
  logic                   rq_done;
  logic                   rq_coded;
  logic [255:0]           rq_levels;

  logic                   dq_clear;
  logic                   dq_en;
  logic [1:0]             dq_grp_idx;
  logic [RQ_LANES*16-1:0] dq_lvl;
  logic [5:0]             dq_qp;
  logic [319:0]           dq_coef;

  logic                   ix_en;
  logic                   ix_dc_sel;
  logic [19:0]            ix_dc;
  logic [255:0]           ix_res;
  logic                   idc_en;
  logic [63:0]            idc_lvl;
  logic [5:0]             idc_qp;
  logic [79:0]            idc_out;

  logic                   rc_en;
  logic [127:0]           rc_pred;
  logic                   rc_add;
  logic [127:0]           rc_out;

  mb_ctrl #(
    .RQ_LANES (RQ_LANES)
  ) u_mb_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .mb_avail       (mb_avail),
    .mb_intra       (mb_intra),
    .mb_seq         (mb_seq),
    .mb_modes       (mb_modes),
    .mb_x           (mb_x),
    .mb_top         (mb_top),
    .mb_cfg         (mb_cfg),
    .mb_pop         (mb_pop),
    .blk_rd_en      (blk_rd_en),
    .blk_rd_idx     (blk_rd_idx),
    .blk_rd_data    (blk_rd_data),
    .lvl_slot_ok    (lvl_slot_ok),
    .lvl_alloc      (lvl_alloc),
    .rec_space_ok   (rec_space_ok),
    .rec_alloc      (rec_alloc),
    .lw_en          (lw_en),
    .lw_idx         (lw_idx),
    .lw_data        (lw_data),
    .lh_en          (lh_en),
    .lh_modes       (lh_modes),
    .lh_cmode       (lh_cmode),
    .lh_qp_y        (lh_qp_y),
    .lh_qp_c        (lh_qp_c),
    .lh_cbf         (lh_cbf),
    .lh_ac          (lh_ac),
    .lh_dc          (lh_dc),
    .rw_en          (rw_en),
    .rw_idx         (rw_idx),
    .rec_commit     (rec_commit),
    .mm_mode        (mm_mode),
    .mm_blk         (mm_blk),
    .mm_left        (mm_left),
    .mm_above       (mm_above),
    .mm_cand_mode   (mm_cand_mode),
    .mm_cand_valid  (mm_cand_valid),
    .mm_cmode       (mm_cmode),
    .mm_ctwo        (mm_ctwo),
    .es_fetch       (es_fetch),
    .es_store       (es_store),
    .es_lwr         (es_lwr),
    .es_lwr_blk     (es_lwr_blk),
    .es_cwr         (es_cwr),
    .es_cwr_blk     (es_cwr_blk),
    .es_sel_en      (es_sel_en),
    .es_sel_chroma  (es_sel_chroma),
    .es_sel_comp    (es_sel_comp),
    .es_sel_blk     (es_sel_blk),
    .es_inter_start (es_inter_start),
    .es_inter_seq   (es_inter_seq),
    .es_inter_done  (es_inter_done),
    .pred_en        (pred_en),
    .pred_mode4     (pred_mode4),
    .pred_chroma    (pred_chroma),
    .pred_cblk      (pred_cblk),
    .pred_out       (pred_out),
    .satd_en        (satd_en),
    .satd_src       (satd_src),
    .satd_lambda    (satd_lambda),
    .satd_bits      (satd_bits),
    .satd_mode      (satd_mode),
    .satd_first     (satd_first),
    .satd_cmp       (satd_cmp),
    .satd_value     (satd_value),
    .satd_cost      (satd_cost),
    .best_mode4     (best_mode4),
    .fx_en          (fx_en),
    .fx_src         (fx_src),
    .fx_coef        (fx_coef),
    .dc_en          (dc_en),
    .dc_in          (dc_in),
    .dc_out         (dc_out),
    .rq_start       (rq_start),
    .rq_kind        (rq_kind),
    .rq_qp          (rq_qp),
    .rq_lambda      (rq_lambda),
    .rq_coef        (rq_coef),
    .rq_grp_lvl     (rq_grp_lvl),
    .rq_coded       (rq_coded),
    .rq_levels      (rq_levels),
    .dq_clear       (dq_clear),
    .dq_en          (dq_en),
    .dq_grp_idx     (dq_grp_idx),
    .dq_lvl         (dq_lvl),
    .dq_qp          (dq_qp),
    .ix_en          (ix_en),
    .ix_dc_sel      (ix_dc_sel),
    .ix_dc          (ix_dc),
    .idc_en         (idc_en),
    .idc_lvl        (idc_lvl),
    .idc_qp         (idc_qp),
    .idc_out        (idc_out),
    .rc_en          (rc_en),
    .rc_pred        (rc_pred),
    .rc_add         (rc_add),
    .busy           (engine_busy),
    .mb_count       (mb_count)
  );

  mode_mapper u_mode_mapper (
    .hevc_mode    (mm_mode),
    .blk          (mm_blk),
    .mb_left      (mm_left),
    .mb_above     (mm_above),
    .cand_mode    (mm_cand_mode),
    .cand_valid   (mm_cand_valid),
    .hevc_cmode   (mb_cmode),
    .cmode_mapped (mm_cmode),
    .cmode_two    (mm_ctwo)
  );

  edge_store u_edge_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .mb_x           (mb_x),
    .mb_width_m1    (mb_width_m1),
    .mb_top         (mb_top),
    .es_fetch       (es_fetch),
    .es_store       (es_store),
    .es_lwr         (es_lwr),
    .es_lwr_blk     (es_lwr_blk),
    .es_cwr         (es_cwr),
    .es_cwr_blk     (es_cwr_blk),
    .es_wdata       (rc_out),
    .es_sel_en      (es_sel_en),
    .es_sel_chroma  (es_sel_chroma),
    .es_sel_comp    (es_sel_comp),
    .es_sel_blk     (es_sel_blk),
    .nb_above       (nb_above),
    .nb_left        (nb_left),
    .nb_corner      (nb_corner),
    .nb_above_ok    (nb_above_ok),
    .nb_left_ok     (nb_left_ok),
    .es_inter_start (es_inter_start),
    .es_inter_seq   (es_inter_seq),
    .es_inter_done  (es_inter_done),
    .inter_kept     (inter_kept),
    .iedge_valid    (iedge_valid),
    .iedge_ready    (iedge_ready),
    .iedge_first    (iedge_first),
    .iedge_seq      (iedge_seq),
    .iedge_data     (iedge_data),
    .iedge_err      (iedge_err)
  );

  // pixel datapath
  intra_pred u_intra_pred (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pred_en     (pred_en),
    .pred_mode4  (pred_mode4),
    .pred_chroma (pred_chroma),
    .pred_cblk   (pred_cblk),
    .nb_above    (nb_above),
    .nb_left     (nb_left),
    .nb_corner   (nb_corner),
    .nb_above_ok (nb_above_ok),
    .nb_left_ok  (nb_left_ok),
    .pred_out    (pred_out),
    .scan_en     (scan_en)
  );

  satd u_satd (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .satd_en     (satd_en),
    .satd_src    (satd_src),
    .satd_pred   (pred_out),
    .satd_lambda (satd_lambda),
    .satd_bits   (satd_bits),
    .satd_mode   (satd_mode),
    .satd_first  (satd_first),
    .satd_cmp    (satd_cmp),
    .satd_valid  (satd_valid),
    .satd_value  (satd_value),
    .satd_cost   (satd_cost),
    .best_mode4  (best_mode4),
    .scan_en     (scan_en)
  );

  fwd_xform u_fwd_xform (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .fx_en   (fx_en),
    .fx_src  (fx_src),
    .fx_pred (pred_out),
    .fx_coef (fx_coef),
    .dc_en   (dc_en),
    .dc_in   (dc_in),
    .dc_out  (dc_out),
    .scan_en (scan_en)
  );

  requant #(
    .RQ_LANES (RQ_LANES)
  ) u_requant (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rq_start     (rq_start),
    .rq_kind      (rq_kind),
    .rq_qp        (rq_qp),
    .rq_lambda    (rq_lambda),
    .rq_coef      (rq_coef),
    .rq_grp_valid (rq_grp_valid),
    .rq_grp_idx   (rq_grp_idx),
    .rq_grp_lvl   (rq_grp_lvl),
    .rq_done      (rq_done),
    .rq_coded     (rq_coded),
    .rq_levels    (rq_levels),
    .scan_en      (scan_en)
  );

  dequant #(
    .RQ_LANES (RQ_LANES)
  ) u_dequant (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .dq_clear   (dq_clear),
    .dq_en      (dq_en),
    .dq_grp_idx (dq_grp_idx),
    .dq_lvl     (dq_lvl),
    .dq_qp      (dq_qp),
    .dq_coef    (dq_coef),
    .scan_en    (scan_en)
  );

  inv_xform u_inv_xform (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .ix_en     (ix_en),
    .ix_coef   (dq_coef),
    .ix_dc_sel (ix_dc_sel),
    .ix_dc     (ix_dc),
    .ix_res    (ix_res),
    .idc_en    (idc_en),
    .idc_lvl   (idc_lvl),
    .idc_qp    (idc_qp),
    .idc_out   (idc_out),
    .scan_en   (scan_en)
  );

  recon u_recon (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .rc_en   (rc_en),
    .rc_pred (rc_pred),
    .rc_res  (ix_res),
    .rc_add  (rc_add),
    .rc_out  (rc_out),
    .scan_en (scan_en)
  );

  // output buffers
  lvl_out u_lvl_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lvl_valid   (lvl_valid),
    .lvl_ready   (lvl_ready),
    .lvl_first   (lvl_first),
    .lvl_last    (lvl_last),
    .lvl_data    (lvl_data),
    .lvl_slot_ok (lvl_slot_ok),
    .lvl_alloc   (lvl_alloc),
    .lw_en       (lw_en),
    .lw_idx      (lw_idx),
    .lw_data     (lw_data),
    .lh_en       (lh_en),
    .lh_modes    (lh_modes),
    .lh_cmode    (lh_cmode),
    .lh_qp_y     (lh_qp_y),
    .lh_qp_c     (lh_qp_c),
    .lh_cbf      (lh_cbf),
    .lh_ac       (lh_ac),
    .lh_dc       (lh_dc),
    .lvl_busy    (lvl_busy),
    .scan_en     (scan_en)
  );

  rec_out u_rec_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_last     (rec_last),
    .rec_data     (rec_data),
    .rec_space_ok (rec_space_ok),
    .rec_alloc    (rec_alloc),
    .rw_en        (rw_en),
    .rw_idx       (rw_idx),
    .rw_data      (rc_out),
    .rec_commit   (rec_commit),
    .rec_busy     (rec_busy),
    .scan_en      (scan_en)
  );

endmodule
