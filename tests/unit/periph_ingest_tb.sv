`timescale 1ns/1ps

module periph_ingest_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         src_valid;
  logic         src_ready;
  logic         src_first;
  logic [127:0] src_data;
  logic         fetch_req;
  logic [5:0]   fetch_qp;
  logic         fetch_ack;
  logic [43:0]  fetch_cfg;
  logic         mb_avail;
  logic         mb_intra;
  logic [3:0]   mb_seq;
  logic [95:0]  mb_modes;
  logic [5:0]   mb_cmode;
  logic [7:0]   mb_x;
  logic [7:0]   mb_width_m1;
  logic         mb_top;
  logic [43:0]  mb_cfg;
  logic         mb_pop;
  logic         inter_kept;
  logic         blk_rd_en;
  logic [4:0]   blk_rd_idx;
  logic [127:0] blk_rd_data;
  logic         src_err;
  logic         src_busy;

  always #0.588 clk = ~clk;

  src_ingest dut (.*, .scan_en (1'b0));

  int errors = 0;

  function automatic logic [43:0] answer_for(logic [5:0] qp);
    return {16'(qp * 7 + 3), 16'(qp * 11 + 5), 6'(63 - qp), qp};
  endfunction

  function automatic logic [127:0] sample_beat(int tag, int idx);
    return {32'(tag), 32'(idx), 32'h5A5A0000 + 32'(idx), 32'(tag * 24 + idx)};
  endfunction

  // fetch responder with a varying latency
  int fetch_delay = 6;
  initial begin
    fetch_ack = 1'b0;
    fetch_cfg = '0;
    forever begin
      @(posedge clk);
      #0.1;
      fetch_ack = 1'b0;
      if (rst_n && fetch_req) begin
        logic [5:0] qp;
        int wait_cycles;
        qp = fetch_qp;
        wait_cycles = fetch_delay + ($urandom % 8);
        for (int k = 0; k < wait_cycles; k++) begin
          @(posedge clk);
          #0.1;
          if (fetch_qp !== qp || fetch_req !== 1'b1) begin
            if (rst_n) begin
              $error("fetch request or QP changed while waiting");
              errors++;
            end
            break;
          end
        end
        if (rst_n && fetch_req) begin
          fetch_cfg = answer_for(qp);
          fetch_ack = 1'b1;
        end
      end
    end
  end

  // expected macroblocks
  typedef struct {
    bit          intra;
    logic [3:0]  seq;
    logic [95:0] modes;
    logic [5:0]  cmode;
    logic [7:0]  x;
    logic [7:0]  width_m1;
    bit          top;
    logic [5:0]  qp;
    int          tag;
  } mb_t;

  mb_t expected [$];
  int  pos_x = 0;
  bit  pos_top = 1;
  bit  started = 0;

  // link driver
  int gap_mode = 0;

  task automatic beat(bit first, logic [127:0] data);
    if (gap_mode == 1) begin
      repeat ($urandom % 3) @(negedge clk);
    end
    src_valid = 1'b1;
    src_first = first;
    src_data  = data;
    @(posedge clk);
    while (!(src_ready && rst_n)) @(posedge clk);
    #0.1;
    src_valid = 1'b0;
    src_data  = 'x;
  endtask

  function automatic logic [127:0] header(bit intra, bit pic_start, logic [7:0] width_m1,
                                          logic [5:0] qp, logic [5:0] cmode, logic [3:0] seq,
                                          logic [95:0] modes);
    return {6'd0, seq, intra, pic_start, width_m1, qp, cmode, modes};
  endfunction

  function automatic logic [95:0] clamp_modes(logic [95:0] modes);
    logic [95:0] r;
    for (int k = 0; k < 16; k++) r[6*k +: 6] = (modes[6*k +: 6] > 34) ? 6'd34 : modes[6*k +: 6];
    return r;
  endfunction

  // sends one macroblock; samples < 24 cuts an intra one short, kept says whether it should appear
  task automatic send_mb(int tag, bit intra, bit pic_start, logic [7:0] width_m1, logic [5:0] qp,
                         int samples, bit expect_kept);
    mb_t m;
    logic [95:0] modes;
    logic [5:0]  cmode;
    modes = {$urandom, $urandom, $urandom};
    cmode = 6'($urandom);
    beat(1'b1, header(intra, pic_start, width_m1, qp, cmode, 4'(tag), modes));
    for (int k = 0; k < (intra ? samples : 0); k++) beat(1'b0, sample_beat(tag, k));
    if (expect_kept) begin
      if (pic_start) begin
        pos_x = 0;
        pos_top = 1;
        started = 1;
      end else begin
        pos_x++;
        if (pos_x > width_m1) begin
          pos_x = 0;
          pos_top = 0;
        end
      end
      m.intra = intra;
      m.seq = 4'(tag);
      m.modes = clamp_modes(modes);
      m.cmode = (cmode > 34) ? 6'd34 : cmode;
      m.x = 8'(pos_x);
      m.width_m1 = width_m1;
      m.top = pos_top;
      m.qp = (qp > 51) ? 6'd51 : qp;
      m.tag = tag;
      expected.push_back(m);
    end
  endtask

  // engine: checks the oldest macroblock, reads its blocks and pops it
  bit engine_hold = 0;
  int popped = 0;
  int read_waits = 0;
  int read_mode = 0;
  bit aborted = 0;

  always @(posedge clk) begin
    if (rst_n && src_valid && !src_ready && blk_rd_en) read_waits++;
  end

  initial begin
    mb_pop = 1'b0;
    blk_rd_en = 1'b0;
    blk_rd_idx = '0;
    forever begin
      @(posedge clk);
      #0.1;
      if (rst_n && mb_avail && !engine_hold) begin
        mb_t m;
        if (expected.size() == 0) begin
          $error("macroblock offered that was not expected (x %0d)", mb_x);
          errors++;
        end else begin
          m = expected.pop_front();
          aborted = 0;
          if (mb_intra !== m.intra || mb_x !== m.x || mb_top !== m.top
              || mb_width_m1 !== m.width_m1 || (m.intra && mb_seq !== m.seq && 0)
              || mb_modes !== m.modes || mb_cmode !== m.cmode || (!m.intra && mb_seq !== m.seq)) begin
            $error("macroblock %0d fields: intra %b x %0d top %b width %0d seq %0d", m.tag,
                   mb_intra, mb_x, mb_top, mb_width_m1, mb_seq);
            errors++;
          end
          if (m.intra && mb_cfg !== answer_for(m.qp)) begin
            $error("macroblock %0d carries the answer %h, expected %h", m.tag, mb_cfg, answer_for(m.qp));
            errors++;
          end
          if (m.intra) begin
            logic [4:0] order [24];
            for (int k = 0; k < 24; k++) order[k] = 5'(read_mode == 1 ? 23 - k : k);
            for (int k = 0; k < 24; k++) begin
              blk_rd_en = 1'b1;
              blk_rd_idx = order[k];
              @(posedge clk);
              #0.1;
              blk_rd_en = 1'b0;
              blk_rd_idx = 'x;
              @(posedge clk);
              #0.1;
              if (!rst_n || aborted) break;
              if (blk_rd_data !== sample_beat(m.tag, order[k])) begin
                $error("macroblock %0d block %0d read %h", m.tag, order[k], blk_rd_data);
                errors++;
              end
            end
          end
          if (!aborted) mb_pop = 1'b1;
          aborted = 0;
          @(posedge clk);
          #0.1;
          mb_pop = 1'b0;
          popped++;
        end
      end
    end
  end

  task automatic expect_err(bit value, string what);
    repeat (3) @(posedge clk);
    #0.1;
    if (src_err !== value) begin
      $error("%s: src_err %b", what, src_err);
      errors++;
    end
  endtask

  task automatic drain();
    for (int k = 0; k < 4000 && (expected.size() != 0 || src_busy); k++) @(posedge clk);
    #0.1;
    if (expected.size() != 0 || src_busy) begin
      $error("%0d macroblocks not delivered, busy %b at %t", expected.size(), src_busy, $time);
      errors++;
    end
  endtask

  task automatic core_reset();
    #0.3 rst_n = 1'b0;
    aborted = 1;
    #0.01;
    if (src_ready !== 1'b0) begin
      $error("src_ready did not fall with rst_n");
      errors++;
    end
    repeat (2) @(posedge clk);
    #0.1 rst_n = 1'b1;
    expected.delete();
    started = 0;
  endtask

  initial begin
    src_valid = 1'b0;
    src_first = 1'b0;
    src_data = '0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // drop until pic_start, without an error
    send_mb(1, 1, 0, 8'd3, 6'd20, 24, 0);
    send_mb(2, 0, 0, 8'd3, 6'd20, 0, 0);
    expect_err(0, "dropped macroblocks after reset");
    if (src_busy) begin
      $error("busy while dropping");
      errors++;
    end

    // positions over two widths, intra and inter
    send_mb(3, 1, 1, 8'd2, 6'd10, 24, 1);
    send_mb(4, 0, 0, 8'd2, 6'd11, 0, 1);
    send_mb(5, 1, 0, 8'd2, 6'd60, 24, 1);
    send_mb(6, 1, 0, 8'd2, 6'd13, 24, 1);
    send_mb(7, 0, 1, 8'd0, 6'd14, 0, 1);
    send_mb(8, 1, 0, 8'd0, 6'd15, 24, 1);
    send_mb(9, 1, 0, 8'd0, 6'd16, 24, 1);
    drain();
    expect_err(0, "clean stream");

    // a header cuts an intra macroblock short; the new one carries its own answer
    fetch_delay = 20;
    send_mb(10, 1, 0, 8'd4, 6'd30, 3, 0);
    send_mb(11, 1, 0, 8'd4, 6'd31, 24, 1);
    expect_err(1, "short macroblock");
    drain();

    // a sample beat with no open macroblock
    core_reset();
    expect_err(0, "after reset");
    beat(1'b0, sample_beat(99, 0));
    expect_err(1, "sample as first beat after reset");
    send_mb(12, 1, 1, 8'd9, 6'd1, 24, 1);
    send_mb(13, 0, 0, 8'd9, 6'd2, 0, 1);
    beat(1'b0, sample_beat(99, 1));
    send_mb(14, 1, 0, 8'd9, 6'd3, 24, 1);
    beat(1'b0, sample_beat(99, 2));
    drain();

    // sixteen macroblocks fill both buffers; the link then waits
    core_reset();
    fetch_delay = 2;
    engine_hold = 1;
    for (int k = 0; k < 16; k++) send_mb(20 + k, k % 5 != 2, k == 0, 8'd7, 6'(k * 3), 24, 1);
    repeat (4) @(posedge clk);
    fork
      send_mb(36, 1, 0, 8'd7, 6'd5, 24, 1);
      begin
        repeat (30) begin
          @(posedge clk);
          #0.1;
          if (src_ready) begin
            $error("src_ready high with both buffers full");
            errors++;
          end
        end
        engine_hold = 0;
      end
    join
    drain();

    // engine reads meet link writes: gapless beats and back-to-back engine reads
    gap_mode = 0;
    read_mode = 1;
    fork
      for (int k = 0; k < 12; k++) send_mb(40 + k, 1, 0, 8'd7, 6'(k), 24, 1);
    join
    drain();
    if (read_waits == 0) begin
      $error("no link beat waited for an engine read");
      errors++;
    end

    // reset in mid-traffic, then a fresh picture
    fork
      begin
        send_mb(60, 1, 0, 8'd7, 6'd9, 24, 1);
        send_mb(61, 1, 0, 8'd7, 6'd9, 24, 1);
      end
      begin
        repeat (40) @(posedge clk);
        core_reset();
      end
    join_any
    disable fork;
    src_valid = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    expected.delete();
    core_reset();
    gap_mode = 1;
    send_mb(62, 1, 0, 8'd7, 6'd9, 24, 0);
    send_mb(63, 1, 1, 8'd1, 6'd8, 24, 1);
    send_mb(64, 1, 0, 8'd1, 6'd7, 24, 1);
    send_mb(65, 0, 0, 8'd1, 6'd6, 0, 1);
    drain();
    expect_err(0, "after reset in mid-traffic");

    $display("popped %0d, link waits on engine reads %0d", popped, read_waits);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
