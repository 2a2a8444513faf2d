module ctrl_edge_store_index #(
  parameter int CE_WORDS     = 4,
  parameter int WE_WORDS     = 4,
  parameter int WDATA_WORDS  = 4,
  parameter int ROW_BITS     = 128,
  parameter int COL_BITS     = 128,
  parameter int GRID_ROWS    = 4,
  parameter int GRID_COLUMNS = 4,
  parameter int RIGHT_WORDS  = 2,
  parameter int RIGHT_BITS   = 64,
  parameter int BOTTOM_WORDS = 2,
  parameter int ABOVE_WORDS  = 2,
  parameter int LEFT_WORDS   = 2,
  parameter int CORNER_WORDS = 2
) (
  input logic        clk,
  input logic        es_lwr,
  input logic [31:0] cwr_comp,
  input logic [31:0] cwr_block,
  input logic [31:0] take_beat,
  input logic [31:0] wr_x,
  input logic [31:0] wr_y,
  input logic [31:0] sel_x,
  input logic [31:0] sel_y,
  input logic [31:0] far_x,
  input logic [31:0] es_sel_comp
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
        else $error("index: edge_store %s reaches %0d, outside 0 to %0d", what, low + count - 1, size - 1);
    end
  endtask

  always @(posedge clk) begin
    // line memory ports
    in_range("ram_ce[2 + cwr_comp]", 2 + cwr_comp, 1, CE_WORDS);
    in_range("ram_we[2 + cwr_comp]", 2 + cwr_comp, 1, WE_WORDS);
    in_range("ram_wdata[2 + cwr_comp]", 2 + cwr_comp, 1, WDATA_WORDS);
    in_range("ram_ce[take_beat]", take_beat, 1, CE_WORDS);
    in_range("ram_we[take_beat]", take_beat, 1, WE_WORDS);
    in_range("ram_wdata[take_beat]", take_beat, 1, WDATA_WORDS);
    in_range("ram_ce[take_beat | 2'd1]", take_beat | 32'd1, 1, CE_WORDS);
    in_range("ram_we[take_beat | 2'd1]", take_beat | 32'd1, 1, WE_WORDS);
    in_range("ram_wdata[take_beat | 2'd1]", take_beat | 32'd1, 1, WDATA_WORDS);

    // block writes
    in_range("luma_row_next[32*wr_x +: 32]", 32 * wr_x, 32, ROW_BITS);
    in_range("luma_col_next[32*wr_y +: 32]", 32 * wr_y, 32, COL_BITS);
    in_range("chroma_bottom[cwr_comp]", cwr_comp, 1, BOTTOM_WORDS);
    in_range("chroma_right[cwr_comp]", cwr_comp, 1, RIGHT_WORDS);
    in_range("chroma_right[][32*cwr_block[1] +: 32]", 32 * cwr_block[1], 32, RIGHT_BITS);

    // the corner write is guarded against row and column 3, so the sum is taken here without its 2-bit wrap
    if (es_lwr && wr_x != 3 && wr_y != 3) begin
      in_range("corner_grid[wr_y + 2'd1]", wr_y + 1, 1, GRID_ROWS);
      in_range("corner_grid[][wr_x + 2'd1]", wr_x + 1, 1, GRID_COLUMNS);
    end

    // neighbours
    in_range("luma_row_next[32*sel_x +: 32]", 32 * sel_x, 32, ROW_BITS);
    in_range("luma_row_next[32*far_x +: 32]", 32 * far_x, 32, ROW_BITS);
    in_range("luma_col_next[32*sel_y +: 32]", 32 * sel_y, 32, COL_BITS);
    in_range("corner_grid[sel_y]", sel_y, 1, GRID_ROWS);
    in_range("corner_grid[][sel_x]", sel_x, 1, GRID_COLUMNS);
    in_range("chroma_above[es_sel_comp]", es_sel_comp, 1, ABOVE_WORDS);
    in_range("chroma_left[es_sel_comp]", es_sel_comp, 1, LEFT_WORDS);
    in_range("chroma_corner[es_sel_comp]", es_sel_comp, 1, CORNER_WORDS);
  end

  final $display("index checks: edge_store %0d, %0d with an unknown index, the last at %0.3f ns", checks, unknown, last_unknown);

endmodule

bind edge_store ctrl_edge_store_index #(
  .CE_WORDS     ($size(ram_ce)),
  .WE_WORDS     ($size(ram_we)),
  .WDATA_WORDS  ($size(ram_wdata)),
  .ROW_BITS     ($bits(luma_row_next)),
  .COL_BITS     ($bits(luma_col_next)),
  .GRID_ROWS    ($size(corner_grid, 1)),
  .GRID_COLUMNS ($size(corner_grid, 2)),
  .RIGHT_WORDS  ($size(chroma_right)),
  .RIGHT_BITS   ($bits(chroma_right[0])),
  .BOTTOM_WORDS ($size(chroma_bottom)),
  .ABOVE_WORDS  ($size(chroma_above)),
  .LEFT_WORDS   ($size(chroma_left)),
  .CORNER_WORDS ($size(chroma_corner))
) u_index_check (
  .clk         (clk),
  .es_lwr      (es_lwr),
  .cwr_comp    (32'(cwr_comp)),
  .cwr_block   (32'(cwr_block)),
  .take_beat   (32'(take_beat)),
  .wr_x        (32'(wr_x)),
  .wr_y        (32'(wr_y)),
  .sel_x       (32'(sel_x)),
  .sel_y       (32'(sel_y)),
  .far_x       (32'(far_x)),
  .es_sel_comp (32'(es_sel_comp))
);
