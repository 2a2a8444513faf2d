`timescale 1ns/1ps

module pix_recon_tb;

  typedef struct packed {
    logic         tag;
    logic [1:0]   gap;
    logic [127:0] pred;
    logic [255:0] res;
    logic         add;
    logic [127:0] expected;
  } vector_t;

  localparam int WIDTH = $bits(vector_t);
  localparam int DEPTH = 2048;
  localparam int LATENCY = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  logic         rc_en;
  logic [127:0] rc_pred;
  logic [255:0] rc_res;
  logic         rc_add;
  logic [127:0] rc_out;

  recon u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .rc_en   (rc_en),
    .rc_pred (rc_pred),
    .rc_res  (rc_res),
    .rc_add  (rc_add),
    .rc_out  (rc_out),
    .scan_en (1'b0)
  );

  logic [WIDTH-1:0] vectors [DEPTH];
  int               due [4 * DEPTH];
  int               count;
  int               passed;
  int               failed;
  string            cases;

  task automatic idle();
    rc_en = 1'b0;
    rc_pred = 'x;
    rc_res = 'x;
    rc_add = 'x;
  endtask

  task automatic check(input int index);
    vector_t v;
    v = vector_t'(vectors[index]);
    if (rc_out === v.expected) begin
      passed++;
    end else begin
      failed++;
      $display("vector %0d: add %b rc_out %h, expected %h", index, v.add, rc_out, v.expected);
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
    $readmemh({cases, "/recon.hex"}, vectors);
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
        rc_en = 1'b1;
        rc_pred = v.pred;
        rc_res = v.res;
        rc_add = v.add;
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
    $display("recon: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("recon: %0d vectors differ from the model", failed);
    $finish;
  end

endmodule
