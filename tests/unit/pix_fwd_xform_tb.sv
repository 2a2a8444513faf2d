`timescale 1ns/1ps

module pix_fwd_xform_tb;

  typedef struct packed {
    logic         tag;
    logic [1:0]   gap;
    logic         fx_en;
    logic [127:0] src;
    logic [127:0] pred;
    logic [255:0] coef;
    logic         dc_en;
    logic [63:0]  dc_in;
    logic [63:0]  dc_out;
  } vector_t;

  localparam int WIDTH = $bits(vector_t);
  localparam int DEPTH = 2048;
  localparam int FX_LATENCY = 2;
  localparam int DC_LATENCY = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  logic         fx_en;
  logic [127:0] fx_src;
  logic [127:0] fx_pred;
  logic [255:0] fx_coef;
  logic         dc_en;
  logic [63:0]  dc_in;
  logic [63:0]  dc_out;

  fwd_xform u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .fx_en   (fx_en),
    .fx_src  (fx_src),
    .fx_pred (fx_pred),
    .fx_coef (fx_coef),
    .dc_en   (dc_en),
    .dc_in   (dc_in),
    .dc_out  (dc_out),
    .scan_en (1'b0)
  );

  logic [WIDTH-1:0] vectors [DEPTH];
  int               fx_due [4 * DEPTH];
  int               dc_due [4 * DEPTH];
  int               count;
  int               expected_checks;
  int               passed;
  int               failed;
  string            cases;

  task automatic idle();
    fx_en = 1'b0;
    fx_src = 'x;
    fx_pred = 'x;
    dc_en = 1'b0;
    dc_in = 'x;
  endtask

  task automatic check_fx(input int index);
    vector_t v;
    v = vector_t'(vectors[index]);
    if (fx_coef === v.coef) begin
      passed++;
    end else begin
      failed++;
      $display("vector %0d: fx_coef %h, expected %h", index, fx_coef, v.coef);
    end
  endtask

  task automatic check_dc(input int index);
    vector_t v;
    v = vector_t'(vectors[index]);
    if (dc_out === v.dc_out) begin
      passed++;
    end else begin
      failed++;
      $display("vector %0d: dc_out %h, expected %h", index, dc_out, v.dc_out);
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
    $readmemh({cases, "/fwd_xform.hex"}, vectors);
    count = 0;
    expected_checks = 0;
    while (count < DEPTH && vectors[count][WIDTH-1] === 1'b1) begin
      v = vector_t'(vectors[count]);
      expected_checks += int'(v.fx_en) + int'(v.dc_en);
      count++;
    end
    for (int i = 0; i < 4 * DEPTH; i++) begin
      fx_due[i] = -1;
      dc_due[i] = -1;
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
      if (fx_due[cycle] >= 0)
        check_fx(fx_due[cycle]);
      if (dc_due[cycle] >= 0)
        check_dc(dc_due[cycle]);
      if (next < count && wait_cycles == 0) begin
        v = vector_t'(vectors[next]);
        idle();
        if (v.fx_en) begin
          fx_en = 1'b1;
          fx_src = v.src;
          fx_pred = v.pred;
          fx_due[cycle + FX_LATENCY] = next;
        end
        if (v.dc_en) begin
          dc_en = 1'b1;
          dc_in = v.dc_in;
          dc_due[cycle + DC_LATENCY] = next;
        end
        last_due = cycle + FX_LATENCY;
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

    if (count == 0 || passed + failed != expected_checks)
      failed++;
    $display("fwd_xform: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("fwd_xform: %0d checks differ from the model", failed);
    $finish;
  end

endmodule
