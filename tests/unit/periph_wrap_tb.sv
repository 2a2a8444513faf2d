`timescale 1ns/1ps

module periph_wrap_tb;

  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;
  logic gate_en = 1'b0;
  logic test_en = 1'b0;
  logic gclk;

  always #0.588 clk = ~clk;

  int errors = 0;

  reset_sync u_reset (.clk(clk), .rst_pin_n(rst_pin_n), .test_mode(test_mode), .rst_n(rst_n));
  clock_gate u_gate (.clk(clk), .en(gate_en), .test_en(test_en), .gclk(gclk));

  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;
  sync_2ff #(.WIDTH(3)) u_sync (.clk(clk), .rst_n(rst_n), .d(sync_d), .q(sync_q));

  // memories: one of each size that the design uses
  logic         ce_a, we_a, ce_b, we_b, ce_c, we_c;
  logic [7:0]   addr_a, addr_b;
  logic [5:0]   addr_c;
  logic [127:0] wdata_a, rdata_a;
  logic [63:0]  wdata_b, rdata_b;
  logic [255:0] wdata_c, rdata_c;
  logic         tp_we, tp_re;
  logic [6:0]   tp_waddr, tp_raddr;
  logic [63:0]  tp_wdata, tp_rdata;

  sram_sp #(.WORDS(256), .BITS(128)) u_sp_a (.clk(clk), .ce(ce_a), .we(we_a), .addr(addr_a), .wdata(wdata_a), .rdata(rdata_a));
  sram_sp #(.WORDS(256), .BITS(64))  u_sp_b (.clk(clk), .ce(ce_b), .we(we_b), .addr(addr_b), .wdata(wdata_b), .rdata(rdata_b));
  sram_sp #(.WORDS(64), .BITS(256))  u_sp_c (.clk(clk), .ce(ce_c), .we(we_c), .addr(addr_c), .wdata(wdata_c), .rdata(rdata_c));
  sram_tp #(.WORDS(128), .BITS(64))  u_tp (.clk(clk), .we(tp_we), .waddr(tp_waddr), .wdata(tp_wdata),
                                           .re(tp_re), .raddr(tp_raddr), .rdata(tp_rdata));

  int gated_edges = 0;
  always @(posedge gclk) gated_edges++;

  function automatic logic [255:0] pattern(int seed, int addr);
    return {8{32'(seed * 65537 + addr * 257 + 1)}} ^ {224'd0, 32'(addr)};
  endfunction

  task automatic check(bit ok, string what);
    if (!ok) begin
      $error("%s", what);
      errors++;
    end
  endtask

  initial begin
    {ce_a, we_a, ce_b, we_b, ce_c, we_c, tp_we, tp_re} = '0;
    repeat (3) @(posedge clk);
    #0.1 check(rst_n === 1'b0, "rst_n high while the pin is low");

    // release two edges after the pin, assertion at once
    rst_pin_n = 1'b1;
    @(posedge clk);
    #0.1 check(rst_n === 1'b0, "released after one edge");
    @(posedge clk);
    #0.1 check(rst_n === 1'b1, "not released after two edges");
    sync_d = 3'b101;
    @(posedge clk);
    #0.1 check(sync_q === 3'b000, "synchronizer passed data in one edge");
    @(posedge clk);
    #0.1 check(sync_q === 3'b101, "synchronizer did not pass data in two edges");
    #0.2 rst_pin_n = 1'b0;
    #0.01 check(rst_n === 1'b0, "no asynchronous assertion");
    @(posedge clk);
    #0.1 check(sync_q === 3'b000, "synchronizer not reset");

    // test mode bypasses the flops
    test_mode = 1'b1;
    #0.1 rst_pin_n = 1'b1;
    #0.01 check(rst_n === 1'b1, "test_mode does not bypass");
    test_mode = 1'b0;
    repeat (2) @(posedge clk);

    // clock gate: enable, then test enable alone
    @(negedge clk) gate_en = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk) gate_en = 1'b0;
    repeat (5) @(posedge clk);
    check(gated_edges == 5, $sformatf("gate passed %0d edges for 5 enabled", gated_edges));
    @(negedge clk) test_en = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk) test_en = 1'b0;
    repeat (3) @(posedge clk);
    check(gated_edges == 8, $sformatf("test enable passed %0d edges", gated_edges - 5));

    // single-port memories: write, then read the next cycle
    for (int a = 0; a < 64; a++) begin
      @(negedge clk);
      {ce_a, we_a, ce_b, we_b, ce_c, we_c} = '1;
      addr_a = 8'(a * 4 + 3); addr_b = 8'(255 - a); addr_c = 6'(a);
      wdata_a = pattern(1, a); wdata_b = pattern(2, a); wdata_c = pattern(3, a);
    end
    @(negedge clk);
    {we_a, we_b, we_c} = '0;
    for (int a = 63; a >= 0; a--) begin
      addr_a = 8'(a * 4 + 3); addr_b = 8'(255 - a); addr_c = 6'(a);
      @(negedge clk);
      check(rdata_a === 128'(pattern(1, a)) && rdata_b === 64'(pattern(2, a)) && rdata_c === pattern(3, a),
            $sformatf("single-port read of word %0d", a));
    end
    {ce_a, ce_b, ce_c} = '0;

    // a second write to a word replaces it
    @(negedge clk);
    ce_c = 1'b1; we_c = 1'b1; addr_c = 6'd9; wdata_c = '0;
    @(negedge clk);
    we_c = 1'b0;
    @(negedge clk);
    ce_c = 1'b0;
    check(rdata_c === '0, "rewrite with zeros left bits set");

    // two-port memory: writes and reads in the same cycles
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      tp_we = 1'b1; tp_waddr = 7'(a); tp_wdata = pattern(4, a);
      tp_re = (a > 0); tp_raddr = 7'(a - 1);
      if (a > 1) check(tp_rdata === 64'(pattern(4, a - 2)), $sformatf("two-port read of word %0d", a - 2));
    end
    @(negedge clk);
    tp_we = 1'b0; tp_re = 1'b0;
    check(tp_rdata === 64'(pattern(4, 126)), "two-port read of word 126");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
