`timescale 1ns/1ps

module periph_hold_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic         src_first = 1'b0;
  logic [127:0] src_data = '0;
  logic         fetch_req;
  logic [5:0]   fetch_qp;
  logic         fetch_ack = 1'b0;
  logic [43:0]  fetch_cfg = '0;
  logic         mb_avail;
  logic         mb_intra;
  logic [3:0]   mb_seq;
  logic [95:0]  mb_modes;
  logic [5:0]   mb_cmode;
  logic [7:0]   mb_x;
  logic [7:0]   mb_width_m1;
  logic         mb_top;
  logic [43:0]  mb_cfg;
  logic         mb_pop = 1'b0;
  logic         inter_kept;
  logic         blk_rd_en = 1'b0;
  logic [4:0]   blk_rd_idx = '0;
  logic [127:0] blk_rd_data;
  logic         src_err;
  logic         src_busy;

  always #0.588 clk = ~clk;

  src_ingest dut (.*, .scan_en (1'b0));

  localparam logic [5:0] HELD_QP = 6'd12;

  int errors = 0;

  function automatic logic [43:0] answer_for(logic [5:0] qp);
    return {16'(qp * 7 + 3), 16'(qp * 11 + 5), 6'(63 - qp), qp};
  endfunction

  function automatic logic [127:0] header(bit intra, bit pic_start, logic [5:0] qp, logic [3:0] seq);
    return {6'd0, seq, intra, pic_start, 8'd7, qp, 6'd0, 96'd0};
  endfunction

  task automatic beat(bit first, logic [127:0] data);
    src_valid = 1'b1;
    src_first = first;
    src_data  = data;
    @(posedge clk);
    while (!src_ready) @(posedge clk);
    #0.1;
    src_valid = 1'b0;
  endtask

  task automatic send_mb(int tag, bit intra, bit pic_start, logic [5:0] qp);
    beat(1'b1, header(intra, pic_start, qp, 4'(tag)));
    for (int k = 0; k < (intra ? 24 : 0); k++) beat(1'b0, {32'(tag), 32'(k), 64'h0});
  endtask

  // fetch responder, which keeps the answer for HELD_QP until released
  bit release_held = 0;

  initial begin
    forever begin
      @(posedge clk);
      #0.1;
      fetch_ack = 1'b0;
      if (rst_n && fetch_req && (fetch_qp != HELD_QP || release_held)) begin
        fetch_cfg = answer_for(fetch_qp);
        fetch_ack = 1'b1;
        @(posedge clk);
        #0.1;
        fetch_ack = 1'b0;
      end
    end
  end

  // the case under test: an answer waits behind engine reads while a header
  // is taken into an entry of the other buffer
  int reached = 0;

  always @(posedge clk) begin
    if (rst_n && dut.hold_valid && !dut.hold_write && dut.header_taken && dut.keep_header
        && dut.hold_entry != dut.tail)
      reached++;
  end

  task automatic take(int tag, bit intra, logic [5:0] qp);
    int waited = 0;
    while (!mb_avail && waited < 400) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    if (!mb_avail) begin
      $error("macroblock %0d not offered after %0d cycles", tag, waited);
      errors++;
      return;
    end
    if (mb_seq !== 4'(tag) || mb_intra !== intra) begin
      $error("macroblock %0d offered as seq %0d intra %b", tag, mb_seq, mb_intra);
      errors++;
    end
    if (intra && mb_cfg !== answer_for(qp)) begin
      $error("macroblock %0d carries the answer %h, expected %h", tag, mb_cfg, answer_for(qp));
      errors++;
    end
    mb_pop = 1'b1;
    @(posedge clk);
    #0.1;
    mb_pop = 1'b0;
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // entries 0 and 2 in buffer 0, entry 1 in buffer 1
    send_mb(1, 1, 1, 6'd10);
    send_mb(2, 0, 0, 6'd11);
    send_mb(3, 1, 0, HELD_QP);

    // engine reads of entry 0 in every cycle, so that the answer of entry 2 waits
    repeat (4) @(posedge clk);
    while (!mb_avail) @(posedge clk);
    #0.1;
    blk_rd_en = 1'b1;
    blk_rd_idx = 5'd0;
    release_held = 1;
    while (!dut.hold_valid) @(posedge clk);
    #0.1;

    // entry 3 goes to buffer 1 while the answer is held
    send_mb(4, 0, 0, 6'd13);
    repeat (6) @(posedge clk);
    #0.1;
    blk_rd_en = 1'b0;

    take(1, 1, 6'd10);
    take(2, 0, 6'd11);
    take(3, 1, HELD_QP);
    take(4, 0, 6'd13);

    if (reached == 0) begin
      $error("no header was taken while an answer waited for its buffer");
      errors++;
    end
    $display("header taken beside a held answer in %0d cycles", reached);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
