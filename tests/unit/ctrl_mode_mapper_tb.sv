`timescale 1ns/1ps

module ctrl_mode_mapper_tb;

  typedef struct packed {
    logic        tag;
    logic [5:0]  mode;
    logic [3:0]  blk;
    logic        left;
    logic        above;
    logic [19:0] cand_mode;
    logic [4:0]  cand_valid;
    logic [1:0]  cmode;
    logic        ctwo;
  } vector_t;

  localparam int WIDTH = $bits(vector_t);
  localparam int DEPTH = 4096;

  logic [5:0]  hevc_mode;
  logic [3:0]  blk;
  logic        mb_left;
  logic        mb_above;
  logic [19:0] cand_mode;
  logic [4:0]  cand_valid;
  logic [1:0]  cmode_mapped;
  logic        cmode_two;

  mode_mapper u_dut (
    .hevc_mode    (hevc_mode),
    .blk          (blk),
    .mb_left      (mb_left),
    .mb_above     (mb_above),
    .cand_mode    (cand_mode),
    .cand_valid   (cand_valid),
    .hevc_cmode   (hevc_mode),
    .cmode_mapped (cmode_mapped),
    .cmode_two    (cmode_two)
  );

  logic [WIDTH-1:0] vectors [DEPTH];
  int               count;
  int               passed;
  int               failed;
  string            cases;

  initial begin
    vector_t v;
    logic    luma_ok;
    logic    chroma_ok;

    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/unit_ctrl";
    for (int i = 0; i < DEPTH; i++)
      vectors[i] = '0;
    $readmemh({cases, "/mode_mapper.hex"}, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][WIDTH-1] === 1'b1)
      count++;

    // the mapped chroma mode matters only when it is a candidate beside DC
    for (int i = 0; i < count; i++) begin
      v = vector_t'(vectors[i]);
      hevc_mode = v.mode;
      blk = v.blk;
      mb_left = v.left;
      mb_above = v.above;
      #1;
      luma_ok = (cand_valid === v.cand_valid) && (cand_mode === v.cand_mode);
      chroma_ok = (cmode_two === v.ctwo) && (!v.ctwo || cmode_mapped === v.cmode);
      if (luma_ok && chroma_ok) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("vector %0d: mode %0d blk %0d left %b above %b: %h/%b chroma %0d/%b, expected %h/%b chroma %0d/%b",
                   i, v.mode, v.blk, v.left, v.above, cand_mode, cand_valid, cmode_mapped, cmode_two,
                   v.cand_mode, v.cand_valid, v.cmode, v.ctwo);
      end
    end

    if (count == 0 || passed + failed != count)
      failed++;
    $display("mode_mapper: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("mode_mapper: %0d vectors differ from the model", failed);
    $finish;
  end

endmodule
