module edge_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // position of the engine's macroblock
  input  logic [7:0]   mb_x,
  input  logic [7:0]   mb_width_m1,
  input  logic         mb_top,

  // engine requests
  input  logic         es_fetch,
  input  logic         es_store,
  input  logic         es_lwr,
  input  logic [3:0]   es_lwr_blk,
  input  logic         es_cwr,
  input  logic [2:0]   es_cwr_blk,
  input  logic [127:0] es_wdata,

  // neighbours of the block predicted in the next cycle
  input  logic         es_sel_en,
  input  logic         es_sel_chroma,
  input  logic         es_sel_comp,
  input  logic [3:0]   es_sel_blk,
  output logic [63:0]  nb_above,
  output logic [63:0]  nb_left,
  output logic [7:0]   nb_corner,
  output logic         nb_above_ok,
  output logic         nb_left_ok,

  // inter macroblock edges
  input  logic         es_inter_start,
  input  logic [3:0]   es_inter_seq,
  output logic         es_inter_done,
  input  logic         inter_kept,

  // inter-edge link
  input  logic         iedge_valid,
  output logic         iedge_ready,
  input  logic         iedge_first,
  input  logic [3:0]   iedge_seq,
  input  logic [127:0] iedge_data,

  output logic         iedge_err
);

  logic         gclk;
  logic         active;

  logic         mb_left;
  logic         mb_above;
  logic         mb_above_right;

  logic         fetch_row;
  logic         fetch_right;
  logic         inter_corner;
  logic         waiting;
  logic         in_sync;
  logic [1:0]   beat;
  logic         seq_match;
  logic         take;
  logic         take_match;
  logic [1:0]   take_beat;
  logic         flushing;
  logic         flush_take;

  logic [127:0] luma_row;
  logic [127:0] luma_col;
  logic [127:0] luma_row_next;
  logic [127:0] luma_col_next;
  logic [31:0]  luma_right;
  logic [7:0]   corner_grid [4][4];
  logic [7:0]   luma_corner;
  logic [63:0]  chroma_above [2];
  logic [63:0]  chroma_left [2];
  logic [63:0]  chroma_right [2];
  logic [31:0]  chroma_bottom [2];
  logic [7:0]   chroma_corner [2];

  logic         ram_ce [4];
  logic         ram_we [4];
  logic [7:0]   ram_addr [4];
  logic [63:0]  ram_wdata [4];
  logic [63:0]  ram_rdata [4];

  logic [1:0]   wr_x;
  logic [1:0]   wr_y;
  logic [31:0]  wr_bottom;
  logic [31:0]  wr_right;
  logic         cwr_comp;
  logic [1:0]   cwr_block;

  logic [1:0]   sel_x;
  logic [1:0]   sel_y;
  logic [1:0]   far_x;
  logic [31:0]  above_near;
  logic [31:0]  above_far;
  logic         above_far_ok;

  assign mb_left        = (mb_x != 8'd0);
  assign mb_above       = !mb_top;
  assign mb_above_right = !mb_top && (mb_x < mb_width_m1);

  // clock gate
  assign active = es_fetch | fetch_row | fetch_right | es_store | es_lwr | es_cwr | es_sel_en
                | es_inter_start | inter_corner | es_inter_done | (waiting & iedge_valid)
                | (flushing & (iedge_valid | inter_kept)) | flush_take;

  clock_gate u_cg (
    .clk     (clk),
    .en      (active | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // block write fields
  assign wr_x      = {es_lwr_blk[2], es_lwr_blk[0]};
  assign wr_y      = {es_lwr_blk[3], es_lwr_blk[1]};
  assign wr_bottom = es_wdata[127:96];
  assign wr_right  = {es_wdata[127:120], es_wdata[95:88], es_wdata[63:56], es_wdata[31:24]};
  assign cwr_comp  = es_cwr_blk[2];
  assign cwr_block = es_cwr_blk[1:0];

  // inter-edge link
  assign iedge_ready = rst_n & (waiting | flush_take);
  assign take        = iedge_valid & waiting;
  assign take_beat   = iedge_first ? 2'd0 : beat;
  assign take_match  = take & (iedge_first ? (iedge_seq == es_inter_seq) : (in_sync & (beat != 2'd0) & seq_match));

  // line memories: luma left half, luma right half, Cb, Cr
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      ram_ce[m]    = 1'b0;
      ram_we[m]    = 1'b0;
      ram_addr[m]  = mb_x;
      ram_wdata[m] = 64'b0;
    end

    if (es_fetch) begin
      for (int m = 0; m < 4; m++) begin
        ram_ce[m] = 1'b1;
      end
    end

    if (fetch_row) begin
      ram_ce[0]   = mb_above_right;
      ram_addr[0] = mb_x + 8'd1;
    end

    if (es_inter_start) begin
      for (int m = 1; m < 4; m++) begin
        ram_ce[m] = 1'b1;
      end
    end

    if (es_store) begin
      ram_ce[0]    = 1'b1;
      ram_we[0]    = 1'b1;
      ram_wdata[0] = luma_row[63:0];
      ram_ce[1]    = 1'b1;
      ram_we[1]    = 1'b1;
      ram_wdata[1] = luma_row[127:64];
    end

    if (es_cwr && cwr_block == 2'd3) begin
      ram_ce[2 + cwr_comp]    = 1'b1;
      ram_we[2 + cwr_comp]    = 1'b1;
      ram_wdata[2 + cwr_comp] = {es_wdata[127:96], chroma_bottom[cwr_comp]};
    end

    if (take_match && take_beat[0] == 1'b0) begin
      ram_ce[take_beat]        = 1'b1;
      ram_we[take_beat]        = 1'b1;
      ram_wdata[take_beat]     = iedge_data[63:0];
      ram_ce[take_beat | 2'd1]    = 1'b1;
      ram_we[take_beat | 2'd1]    = 1'b1;
      ram_wdata[take_beat | 2'd1] = iedge_data[127:64];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_line
    sram_sp #(
      .WORDS (256),
      .BITS  (64)
    ) u_line (
      .clk   (clk),
      .ce    (ram_ce[m]),
      .we    (ram_we[m]),
      .addr  (ram_addr[m]),
      .wdata (ram_wdata[m]),
      .rdata (ram_rdata[m])
    );
  end

  // fetch and link state
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fetch_row     <= 1'b0;
      fetch_right   <= 1'b0;
      inter_corner  <= 1'b0;
      waiting       <= 1'b0;
      in_sync       <= 1'b0;
      beat          <= 2'd0;
      seq_match     <= 1'b0;
      es_inter_done <= 1'b0;
      iedge_err     <= 1'b0;
    end else begin
      fetch_row     <= es_fetch;
      fetch_right   <= fetch_row;
      inter_corner  <= es_inter_start;
      es_inter_done <= 1'b0;

      if (inter_corner)
        waiting <= 1'b1;

      if (take) begin
        if (iedge_first) begin
          if (in_sync && beat != 2'd0)
            iedge_err <= 1'b1;
          in_sync   <= 1'b1;
          beat      <= 2'd1;
          seq_match <= (iedge_seq == es_inter_seq);
        end else if (in_sync) begin
          if (beat == 2'd0) begin
            iedge_err <= 1'b1;
            in_sync   <= 1'b0;
          end else begin
            beat <= beat + 2'd1;
            if (beat == 2'd3 && seq_match) begin
              waiting       <= 1'b0;
              es_inter_done <= 1'b1;
            end
          end
        end
      end
    end
  end

  // discard after a core reset
  // the sender can still hold bursts of dropped macroblocks. Every beat is
  // discarded until the first kept inter header is in the link register,
  // before which no burst of a kept macroblock can be presented. The ready is
  // registered, so a beat is judged in the cycle before it is taken.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      flushing   <= 1'b1;
      flush_take <= 1'b0;
    end else begin
      if (inter_kept)
        flushing <= 1'b0;
      flush_take <= flushing && !inter_kept && iedge_valid && !flush_take;
    end
  end

  // luma edges; the next state carries only the block write, which the neighbours of the next cycle need
  always_comb begin
    luma_row_next = luma_row;
    luma_col_next = luma_col;
    if (es_lwr) begin
      luma_row_next[32*wr_x +: 32] = wr_bottom;
      luma_col_next[32*wr_y +: 32] = wr_right;
    end
  end

  always_ff @(posedge gclk) begin
    if (fetch_row)
      luma_row <= {ram_rdata[1], ram_rdata[0]};
    else
      luma_row <= luma_row_next;

    if (take_match && take_beat == 2'd1)
      luma_col <= iedge_data;
    else
      luma_col <= luma_col_next;

    if (fetch_row) begin
      luma_corner       <= ram_rdata[1][63:56];
      corner_grid[0][0] <= luma_corner;
      corner_grid[0][1] <= ram_rdata[0][31:24];
      corner_grid[0][2] <= ram_rdata[0][63:56];
      corner_grid[0][3] <= ram_rdata[1][31:24];
      corner_grid[1][0] <= luma_col[31:24];
      corner_grid[2][0] <= luma_col[63:56];
      corner_grid[3][0] <= luma_col[95:88];
    end

    if (fetch_right)
      luma_right <= ram_rdata[0][31:0];

    if (inter_corner)
      luma_corner <= ram_rdata[1][63:56];

    if (es_lwr && wr_x != 2'd3 && wr_y != 2'd3)
      corner_grid[wr_y + 2'd1][wr_x + 2'd1] <= es_wdata[127:120];
  end

  // chroma edges
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++) begin
      if (fetch_row)
        chroma_above[k] <= ram_rdata[2 + k];

      if (inter_corner)
        chroma_corner[k] <= ram_rdata[2 + k][63:56];

      if (es_store) begin
        chroma_left[k]   <= chroma_right[k];
        chroma_corner[k] <= chroma_above[k][63:56];
      end

      if (take_match && take_beat == 2'd3)
        chroma_left[k] <= iedge_data[64*k +: 64];
    end

    if (es_cwr) begin
      if (cwr_block[0])
        chroma_right[cwr_comp][32*cwr_block[1] +: 32] <= wr_right;
      if (cwr_block == 2'd2)
        chroma_bottom[cwr_comp] <= es_wdata[127:96];
    end
  end

  // neighbours for the predictor, taken from the next state so that edges written now are seen
  assign sel_x = {es_sel_blk[2], es_sel_blk[0]};
  assign sel_y = {es_sel_blk[3], es_sel_blk[1]};
  assign far_x = sel_x + 2'd1;

  assign above_near = luma_row_next[32*sel_x +: 32];

  // above-right: inside the row store, from the upper-right macroblock for block 5, or repeated
  always_comb begin
    if (es_sel_blk == 4'd5)
      above_far = luma_right;
    else
      above_far = luma_row_next[32*far_x +: 32];

    if (sel_y == 2'd0)
      above_far_ok = (sel_x == 2'd3) ? mb_above_right : mb_above;
    else
      above_far_ok = !(sel_x[0] && (sel_x[1] || sel_y[0]));
  end

  always_ff @(posedge gclk) begin
    if (es_sel_en) begin
      if (es_sel_chroma) begin
        nb_above    <= chroma_above[es_sel_comp];
        nb_left     <= chroma_left[es_sel_comp];
        nb_corner   <= chroma_corner[es_sel_comp];
        nb_above_ok <= mb_above;
        nb_left_ok  <= mb_left;
      end else begin
        nb_above    <= {above_far_ok ? above_far : {4{above_near[31:24]}}, above_near};
        nb_left     <= {32'b0, luma_col_next[32*sel_y +: 32]};
        nb_corner   <= corner_grid[sel_y][sel_x];
        nb_above_ok <= (sel_y != 2'd0) | mb_above;
        nb_left_ok  <= (sel_x != 2'd0) | mb_left;
      end
    end
  end

endmodule
