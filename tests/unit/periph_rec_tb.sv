`timescale 1ns/1ps

module periph_rec_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rec_valid;
  logic         rec_ready;
  logic         rec_last;
  logic [127:0] rec_data;
  logic         rec_space_ok;
  logic         rec_alloc;
  logic         rw_en;
  logic [4:0]   rw_idx;
  logic [127:0] rw_data;
  logic         rec_commit;
  logic         rec_busy;

  always #0.588 clk = ~clk;

  rec_out dut (.*, .scan_en (1'b0));

  int errors = 0;
  int sent_mb = 0;
  int sent_word = 0;
  int ready_mode = 0;

  function automatic logic [127:0] word_value(int mb, int idx);
    return {32'(mb), 32'(idx), 32'hC0DE0000 + 32'(mb * 32 + idx), ~32'(idx)};
  endfunction

  // link sink: checks order, contents and rec_last
  always @(posedge clk) begin
    if (rst_n && rec_valid && rec_ready) begin
      if (rec_data !== word_value(sent_mb, sent_word)) begin
        $error("macroblock %0d word %0d: got %h", sent_mb, sent_word, rec_data);
        errors++;
      end
      if (rec_last !== (sent_word == 23)) begin
        $error("rec_last %b on word %0d", rec_last, sent_word);
        errors++;
      end
      if (sent_word == 23) begin
        sent_word = 0;
        sent_mb++;
      end else begin
        sent_word++;
      end
    end
  end

  always @(negedge clk) begin
    case (ready_mode)
      0: rec_ready <= 1'b1;
      1: rec_ready <= ($urandom % 3) == 0;
      default: rec_ready <= 1'b0;
    endcase
  end

  task automatic write_mb(int mb, bit reverse);
    @(negedge clk);
    while (!rec_space_ok) @(negedge clk);
    rec_alloc = 1'b1;
    @(negedge clk);
    rec_alloc = 1'b0;
    for (int k = 0; k < 24; k++) begin
      rw_en   = 1'b1;
      rw_idx  = reverse ? 5'(23 - k) : 5'(k);
      rw_data = word_value(mb, reverse ? 23 - k : k);
      rec_commit = (k == 23);
      @(negedge clk);
    end
    rw_en = 1'b0;
    rec_commit = 1'b0;
  endtask

  int seen;

  initial begin
    rec_alloc = 0; rw_en = 0; rw_idx = 0; rw_data = 0; rec_commit = 0; rec_ready = 1;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // in-order release: word 0 leaves while the rest are still being written
    @(negedge clk);
    rec_alloc = 1'b1;
    @(negedge clk);
    rec_alloc = 1'b0;
    rw_en = 1'b1; rw_idx = 0; rw_data = word_value(0, 0);
    @(negedge clk);
    rw_idx = 2; rw_data = word_value(0, 2);
    @(negedge clk);
    rw_en = 1'b0;
    repeat (4) @(negedge clk);
    if (sent_word != 1) begin
      $error("expected word 0 alone to leave, %0d left", sent_word);
      errors++;
    end
    rw_en = 1'b1; rw_idx = 1; rw_data = word_value(0, 1);
    @(negedge clk);
    for (int k = 3; k < 24; k++) begin
      rw_idx = 5'(k); rw_data = word_value(0, k);
      rec_commit = (k == 23);
      @(negedge clk);
    end
    rw_en = 1'b0; rec_commit = 1'b0;
    repeat (30) @(negedge clk);
    if (sent_mb != 1) begin
      $error("first macroblock not sent");
      errors++;
    end

    // reservation under a stalled link: five macroblocks fit, the sixth waits
    ready_mode = 2;
    for (int m = 1; m <= 5; m++) write_mb(m, m[0]);
    repeat (3) @(negedge clk);
    if (rec_space_ok) begin
      $error("space reported with 120 words reserved");
      errors++;
    end
    seen = sent_mb;
    ready_mode = 1;
    write_mb(6, 1'b0);
    write_mb(7, 1'b1);
    ready_mode = 0;
    for (int k = 0; k < 300 && rec_busy; k++) @(negedge clk);
    if (sent_mb != 8 || rec_busy) begin
      $error("sent %0d macroblocks, busy %b", sent_mb, rec_busy);
      errors++;
    end

    // reset with the link stalled: valid falls with the reset pin
    ready_mode = 2;
    write_mb(8, 1'b0);
    repeat (3) @(negedge clk);
    if (!rec_valid) begin
      $error("no word offered before reset");
      errors++;
    end
    #0.2 rst_n = 1'b0;
    #0.01;
    if (rec_valid !== 1'b0) begin
      $error("rec_valid did not fall with rst_n");
      errors++;
    end
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    sent_mb = 9;
    sent_word = 0;
    ready_mode = 0;
    repeat (3) @(negedge clk);
    if (rec_valid || rec_busy) begin
      $error("state left after reset");
      errors++;
    end
    write_mb(9, 1'b1);
    repeat (40) @(negedge clk);
    if (sent_mb != 10) begin
      $error("macroblock after reset not sent");
      errors++;
    end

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
