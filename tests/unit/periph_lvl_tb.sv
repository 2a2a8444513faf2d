`timescale 1ns/1ps

module periph_lvl_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lvl_valid;
  logic         lvl_ready;
  logic         lvl_first;
  logic         lvl_last;
  logic [63:0]  lvl_data;
  logic         lvl_slot_ok;
  logic         lvl_alloc;
  logic         lw_en;
  logic [4:0]   lw_idx;
  logic [255:0] lw_data;
  logic         lh_en;
  logic [63:0]  lh_modes;
  logic [1:0]   lh_cmode;
  logic [5:0]   lh_qp_y;
  logic [5:0]   lh_qp_c;
  logic [15:0]  lh_cbf;
  logic [7:0]   lh_ac;
  logic [1:0]   lh_dc;
  logic         lvl_busy;

  always #0.588 clk = ~clk;

  lvl_out dut (.*, .scan_en (1'b0));

  int errors = 0;
  int ready_mode = 0;
  int beats_taken = 0;
  int collisions = 0;

  // expected beats: {first, last, data}
  logic [65:0] expected [$];

  function automatic logic [255:0] unit_word(int mb, int idx);
    logic [255:0] w;
    for (int i = 0; i < 16; i++) w[16*i +: 16] = 16'(mb * 1000 + idx * 20 + i);
    return w;
  endfunction

  always @(posedge clk) begin
    if (rst_n && lvl_valid && lvl_ready) begin
      if (expected.size() == 0) begin
        $error("unexpected beat %h", lvl_data);
        errors++;
      end else begin
        if ({lvl_first, lvl_last, lvl_data} !== expected[0]) begin
          $error("beat %0d: got %b %b %h, expected %b %b %h", beats_taken, lvl_first, lvl_last,
                 lvl_data, expected[0][65], expected[0][64], expected[0][63:0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      beats_taken++;
    end
    if (rst_n && lw_en && dut.read_issue == 1'b0
        && (dut.state == dut.HEADER_READ || dut.state == dut.UNIT_READ)
        && dut.write_slot[0] == dut.read_slot[0]) begin
      collisions++;
    end
  end

  // the output must hold while not taken
  logic        held_valid = 1'b0;
  logic [65:0] held_beat;
  always @(posedge clk) begin
    if (rst_n && held_valid && !(lvl_valid && {lvl_first, lvl_last, lvl_data} == held_beat)) begin
      $error("beat changed or withdrawn before it was taken");
      errors++;
    end
    held_valid <= rst_n && lvl_valid && !lvl_ready;
    held_beat  <= {lvl_first, lvl_last, lvl_data};
  end

  always @(negedge clk) begin
    case (ready_mode)
      0: lvl_ready <= 1'b1;
      1: lvl_ready <= ($urandom % 4) == 0;
      default: lvl_ready <= 1'b0;
    endcase
  end

  task automatic send_mb(int mb, logic [15:0] cbf, logic [7:0] ac, logic [1:0] dc);
    logic [63:0] modes;
    logic [63:0] beat1;
    logic [255:0] w;
    modes = {32'(mb), 32'hFACE0000 + 32'(mb)};
    @(negedge clk);
    while (!lvl_slot_ok) @(negedge clk);
    lvl_alloc = 1'b1;
    @(negedge clk);
    lvl_alloc = 1'b0;
    for (int k = 24; k >= 0; k--) begin
      lw_en = 1'b1;
      lw_idx = 5'(k);
      lw_data = unit_word(mb, k);
      @(negedge clk);
      lw_en = 1'b0;
      if (k % 3 == 0) @(negedge clk);
    end
    lh_en = 1'b1;
    lh_modes = modes;
    lh_cmode = 2'(mb);
    lh_qp_y = 6'(mb + 10);
    lh_qp_c = 6'(mb + 20);
    lh_cbf = cbf;
    lh_ac = ac;
    lh_dc = dc;
    beat1 = {24'd0, dc, ac, cbf, 6'(mb + 20), 6'(mb + 10), 2'(mb)};
    expected.push_back({1'b1, 1'b0, modes});
    expected.push_back({1'b0, (cbf == 0 && ac == 0 && dc == 0), beat1});
    for (int u = 0; u < 26; u++) begin
      logic coded;
      int   word;
      int   nbeats;
      int   first_quarter;
      coded = (u < 16) ? cbf[u] : (u < 18) ? dc[u - 16] : ac[u - 18];
      word = (u < 16) ? u : (u < 18) ? 24 : u - 2;
      nbeats = (u == 16 || u == 17) ? 1 : 4;
      first_quarter = (u == 17) ? 1 : 0;
      if (coded) begin
        w = unit_word(mb, word);
        for (int j = 0; j < nbeats; j++) begin
          expected.push_back({1'b0, 1'b0, w[64*(first_quarter + j) +: 64]});
        end
      end
    end
    expected[$][64] = 1'b1;
    @(negedge clk);
    lh_en = 1'b0;
  endtask

  initial begin
    lvl_alloc = 0; lw_en = 0; lw_idx = 0; lw_data = 0; lh_en = 0; lvl_ready = 1;
    lh_modes = 0; lh_cmode = 0; lh_qp_y = 0; lh_qp_c = 0; lh_cbf = 0; lh_ac = 0; lh_dc = 0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // formats: nothing coded, everything coded, single units
    send_mb(0, 16'h0000, 8'h00, 2'b00);
    send_mb(1, 16'hFFFF, 8'hFF, 2'b11);
    send_mb(2, 16'h0001, 8'h00, 2'b00);
    send_mb(3, 16'h0000, 8'h00, 2'b10);
    send_mb(4, 16'h0000, 8'h80, 2'b01);
    send_mb(5, 16'h8000, 8'h01, 2'b00);
    for (int k = 0; k < 200 && expected.size() != 0; k++) @(negedge clk);

    // back-pressure: slots fill, the engine waits, writes meet buffer reads
    ready_mode = 2;
    for (int m = 6; m < 10; m++) send_mb(m, 16'(m * 4099), 8'(m * 37), 2'(m));
    repeat (3) @(negedge clk);
    if (lvl_slot_ok) begin
      $error("slot reported free with four slots held");
      errors++;
    end
    ready_mode = 1;
    for (int m = 10; m < 30; m++) send_mb(m, 16'($urandom), 8'($urandom), 2'($urandom));
    for (int k = 0; k < 3000 && expected.size() != 0; k++) @(negedge clk);
    ready_mode = 0;
    for (int k = 0; k < 300 && expected.size() != 0; k++) @(negedge clk);
    repeat (3) @(negedge clk);
    if (expected.size() != 0 || lvl_busy) begin
      $error("%0d beats missing, busy %b", expected.size(), lvl_busy);
      errors++;
    end
    if (collisions == 0) begin
      $error("no engine write met a buffer read");
      errors++;
    end

    // reset with a stalled link
    ready_mode = 2;
    send_mb(30, 16'hFFFF, 8'h00, 2'b00);
    repeat (4) @(negedge clk);
    #0.2 rst_n = 1'b0;
    #0.01;
    if (lvl_valid !== 1'b0) begin
      $error("lvl_valid did not fall with rst_n");
      errors++;
    end
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    expected.delete();
    ready_mode = 0;
    repeat (3) @(negedge clk);
    if (lvl_valid || lvl_busy || !lvl_slot_ok) begin
      $error("state left after reset");
      errors++;
    end
    send_mb(31, 16'h1234, 8'h21, 2'b01);
    for (int k = 0; k < 300 && expected.size() != 0; k++) @(negedge clk);
    if (expected.size() != 0) begin
      $error("macroblock after reset not sent");
      errors++;
    end

    $display("collisions %0d, beats %0d", collisions, beats_taken);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
