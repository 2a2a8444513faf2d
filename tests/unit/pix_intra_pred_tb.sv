`timescale 1ns/1ps

module pix_intra_pred_tb;

  typedef struct packed {
    logic         tag;
    logic [1:0]   gap;
    logic [15:0]  mode4;
    logic         chroma;
    logic [1:0]   cblk;
    logic [63:0]  above;
    logic [63:0]  left;
    logic [7:0]   corner;
    logic         above_ok;
    logic         left_ok;
    logic [127:0] expected;
  } vector_t;

  localparam int WIDTH = $bits(vector_t);
  localparam int DEPTH = 2048;
  localparam int LATENCY = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  logic         pred_en;
  logic [15:0]  pred_mode4;
  logic         pred_chroma;
  logic [1:0]   pred_cblk;
  logic [63:0]  nb_above;
  logic [63:0]  nb_left;
  logic [7:0]   nb_corner;
  logic         nb_above_ok;
  logic         nb_left_ok;
  logic [127:0] pred_out;

  intra_pred u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .scan_en     (1'b0)
  );

  logic [WIDTH-1:0] vectors [DEPTH];
  int               due [4 * DEPTH];
  int               count;
  int               passed;
  int               failed;
  string            cases;

  task automatic idle();
    pred_en = 1'b0;
    pred_mode4 = 'x;
    pred_chroma = 'x;
    pred_cblk = 'x;
    nb_above = 'x;
    nb_left = 'x;
    nb_corner = 'x;
    nb_above_ok = 'x;
    nb_left_ok = 'x;
  endtask

  task automatic check(input int index);
    vector_t v;
    v = vector_t'(vectors[index]);
    if (pred_out === v.expected) begin
      passed++;
    end else begin
      failed++;
      $display("vector %0d: mode4 %h chroma %b cblk %0d: got %h, expected %h",
               index, v.mode4, v.chroma, v.cblk, pred_out, v.expected);
    end
  endtask

  initial begin
    vector_t v;
    int      cycle;
    int      next;
    int      wait_cycles;
    int      last_due;

    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/unit_pix";
    for (int i = 0; i < DEPTH; i++)
      vectors[i] = '0;
    $readmemh({cases, "/intra_pred.hex"}, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][WIDTH-1] === 1'b1)
      count++;
    for (int i = 0; i < 4 * DEPTH; i++)
      due[i] = -1;

    idle();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    cycle = 0;
    next = 0;
    last_due = 0;
    v = vector_t'(vectors[0]);
    wait_cycles = int'(v.gap);
    while (next < count || cycle <= last_due) begin
      @(negedge clk);
      if (due[cycle] >= 0)
        check(due[cycle]);
      if (next < count && wait_cycles == 0) begin
        v = vector_t'(vectors[next]);
        pred_en = 1'b1;
        pred_mode4 = v.mode4;
        pred_chroma = v.chroma;
        pred_cblk = v.cblk;
        nb_above = v.above;
        nb_left = v.left;
        nb_corner = v.corner;
        nb_above_ok = v.above_ok;
        nb_left_ok = v.left_ok;
        due[cycle + LATENCY] = next;
        last_due = cycle + LATENCY;
        next++;
        v = vector_t'(vectors[next]);
        wait_cycles = int'(v.gap);
      end else begin
        idle();
        if (wait_cycles > 0)
          wait_cycles--;
      end
      cycle++;
    end

    if (count == 0 || passed + failed != count)
      failed++;
    $display("intra_pred: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("intra_pred: %0d vectors differ from the model", failed);
    $finish;
  end

endmodule
