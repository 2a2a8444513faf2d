`timescale 1ns/1ps

module pix_satd_tb;

  typedef struct packed {
    logic         tag;
    logic [1:0]   gap;
    logic [127:0] src;
    logic [127:0] pred;
    logic [15:0]  lambda;
    logic [2:0]   bits;
    logic [3:0]   mode;
    logic         first;
    logic         cmp;
    logic [15:0]  value;
    logic [17:0]  cost;
    logic [3:0]   best;
  } vector_t;

  localparam int WIDTH = $bits(vector_t);
  localparam int DEPTH = 2048;
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  logic         satd_en;
  logic [127:0] satd_src;
  logic [127:0] satd_pred;
  logic [15:0]  satd_lambda;
  logic [2:0]   satd_bits;
  logic [3:0]   satd_mode;
  logic         satd_first;
  logic         satd_cmp;
  logic         satd_valid;
  logic [15:0]  satd_value;
  logic [17:0]  satd_cost;
  logic [15:0]  best_mode4;

  satd u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .satd_en     (satd_en),
    .satd_src    (satd_src),
    .satd_pred   (satd_pred),
    .satd_lambda (satd_lambda),
    .satd_bits   (satd_bits),
    .satd_mode   (satd_mode),
    .satd_first  (satd_first),
    .satd_cmp    (satd_cmp),
    .satd_valid  (satd_valid),
    .satd_value  (satd_value),
    .satd_cost   (satd_cost),
    .best_mode4  (best_mode4),
    .scan_en     (1'b0)
  );

  logic [WIDTH-1:0] vectors [DEPTH];
  int               due [4 * DEPTH];
  int               best_due [4 * DEPTH];
  int               count;
  int               passed;
  int               failed;
  int               checked;
  string            cases;

  task automatic idle();
    satd_en = 1'b0;
    satd_src = 'x;
    satd_pred = 'x;
    satd_lambda = 'x;
    satd_bits = 'x;
    satd_mode = 'x;
    satd_first = 'x;
    satd_cmp = 'x;
  endtask

  task automatic check_cost(input int index);
    vector_t v;
    v = vector_t'(vectors[index]);
    checked++;
    if (satd_valid === 1'b1 && satd_value === v.value && satd_cost === v.cost) begin
      passed++;
    end else begin
      failed++;
      $display("vector %0d: valid %b value %0d cost %0d, expected value %0d cost %0d",
               index, satd_valid, satd_value, satd_cost, v.value, v.cost);
    end
  endtask

  task automatic check_best(input int index);
    vector_t v;
    v = vector_t'(vectors[index]);
    if (best_mode4 !== {4{v.best}}) begin
      failed++;
      $display("vector %0d: best_mode4 %h, expected mode %0d", index, best_mode4, v.best);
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
    $readmemh({cases, "/satd.hex"}, vectors);
    count = 0;
    while (count < DEPTH && vectors[count][WIDTH-1] === 1'b1)
      count++;
    for (int i = 0; i < 4 * DEPTH; i++) begin
      due[i] = -1;
      best_due[i] = -1;
    end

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
      if (due[cycle] >= 0) begin
        check_cost(due[cycle]);
      end else if (satd_valid !== 1'b0) begin
        failed++;
        $display("cycle %0d: satd_valid %b with no candidate due", cycle, satd_valid);
      end
      if (best_due[cycle] >= 0)
        check_best(best_due[cycle]);
      if (next < count && wait_cycles == 0) begin
        v = vector_t'(vectors[next]);
        satd_en = 1'b1;
        satd_src = v.src;
        satd_pred = v.pred;
        satd_lambda = v.lambda;
        satd_bits = v.bits;
        satd_mode = v.mode;
        satd_first = v.first;
        satd_cmp = v.cmp;
        due[cycle + LATENCY] = next;
        best_due[cycle + LATENCY + 1] = next;
        last_due = cycle + LATENCY + 1;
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

    if (count == 0 || checked != count)
      failed++;
    $display("satd: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("satd: %0d checks differ from the model", failed);
    $finish;
  end

endmodule
