`timescale 1ns/1ps

module pix_inv_xform_tb;

  typedef struct packed {
    logic         tag;
    logic [1:0]   gap;
    logic         ix_en;
    logic [319:0] coef;
    logic         dc_sel;
    logic [19:0]  dc;
    logic [255:0] res;
    logic         idc_en;
    logic [63:0]  levels;
    logic [5:0]   qp;
    logic [79:0]  dc_terms;
  } vector_t;

  localparam int WIDTH = $bits(vector_t);
  localparam int DEPTH = 2048;
  localparam int IX_LATENCY = 2;
  localparam int IDC_LATENCY = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  logic         ix_en;
  logic [319:0] ix_coef;
  logic         ix_dc_sel;
  logic [19:0]  ix_dc;
  logic [255:0] ix_res;
  logic         idc_en;
  logic [63:0]  idc_lvl;
  logic [5:0]   idc_qp;
  logic [79:0]  idc_out;

  inv_xform u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ix_en     (ix_en),
    .ix_coef   (ix_coef),
    .ix_dc_sel (ix_dc_sel),
    .ix_dc     (ix_dc),
    .ix_res    (ix_res),
    .idc_en    (idc_en),
    .idc_lvl   (idc_lvl),
    .idc_qp    (idc_qp),
    .idc_out   (idc_out),
    .scan_en   (1'b0)
  );

  logic [WIDTH-1:0] vectors [DEPTH];
  int               ix_due [4 * DEPTH];
  int               idc_due [4 * DEPTH];
  int               count;
  int               expected_checks;
  int               passed;
  int               failed;
  string            cases;

  task automatic idle();
    ix_en = 1'b0;
    ix_coef = 'x;
    ix_dc_sel = 'x;
    ix_dc = 'x;
    idc_en = 1'b0;
    idc_lvl = 'x;
    idc_qp = 'x;
  endtask

  task automatic check_ix(input int index);
    vector_t v;
    v = vector_t'(vectors[index]);
    if (ix_res === v.res) begin
      passed++;
    end else begin
      failed++;
      $display("vector %0d: ix_res %h, expected %h", index, ix_res, v.res);
    end
  endtask

  task automatic check_idc(input int index);
    vector_t v;
    v = vector_t'(vectors[index]);
    if (idc_out === v.dc_terms) begin
      passed++;
    end else begin
      failed++;
      $display("vector %0d: qp %0d idc_out %h, expected %h", index, v.qp, idc_out, v.dc_terms);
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
    $readmemh({cases, "/inv_xform.hex"}, vectors);
    count = 0;
    expected_checks = 0;
    while (count < DEPTH && vectors[count][WIDTH-1] === 1'b1) begin
      v = vector_t'(vectors[count]);
      expected_checks += int'(v.ix_en) + int'(v.idc_en);
      count++;
    end
    for (int i = 0; i < 4 * DEPTH; i++) begin
      ix_due[i] = -1;
      idc_due[i] = -1;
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
      if (ix_due[cycle] >= 0)
        check_ix(ix_due[cycle]);
      if (idc_due[cycle] >= 0)
        check_idc(idc_due[cycle]);
      if (next < count && wait_cycles == 0) begin
        v = vector_t'(vectors[next]);
        idle();
        if (v.ix_en) begin
          ix_en = 1'b1;
          ix_coef = v.coef;
          ix_dc_sel = v.dc_sel;
          ix_dc = v.dc;
          ix_due[cycle + IX_LATENCY] = next;
        end
        if (v.idc_en) begin
          idc_en = 1'b1;
          idc_lvl = v.levels;
          idc_qp = v.qp;
          idc_due[cycle + IDC_LATENCY] = next;
        end
        last_due = cycle + IX_LATENCY;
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
    $display("inv_xform: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("inv_xform: %0d checks differ from the model", failed);
    $finish;
  end

endmodule
