`timescale 1ns/1ps

module periph_cfg_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_pin_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         rst_n;
  logic         hrst_n;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  logic [5:0]   luma_offset;
  logic [4:0]   chroma_offset;
  logic [831:0] lambda_mode_tbl;
  logic [831:0] lambda_rq_tbl;
  logic         hst_busy;
  logic         hst_src_err;
  logic         hst_iedge_err;
  logic [15:0]  hst_mb_count;

  logic         fetch_req;
  logic [5:0]   fetch_qp;
  logic         fetch_ack;
  logic [43:0]  fetch_cfg;
  logic         st_busy;
  logic         st_src_err;
  logic         st_iedge_err;
  logic [15:0]  st_mb_count;

  always #0.588 clk = ~clk;
  always #1.25 hclk = ~hclk;

  reset_sync u_core_reset (.clk(clk), .rst_pin_n(rst_pin_n), .test_mode(1'b0), .rst_n(rst_n));
  reset_sync u_fabric_reset (.clk(hclk), .rst_pin_n(hresetn), .test_mode(1'b0), .rst_n(hrst_n));

  ahb_regs u_regs (
    .hclk, .hresetn, .hrst_n, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata,
    .hready (hreadyout), .hreadyout, .hresp, .hrdata,
    .luma_offset, .chroma_offset, .lambda_mode_tbl, .lambda_rq_tbl,
    .hst_busy, .hst_src_err, .hst_iedge_err, .hst_mb_count, .scan_en (1'b0)
  );

  cfg_cdc u_cdc (
    .clk, .rst_n, .hclk, .hrst_n,
    .fetch_req, .fetch_qp, .fetch_ack, .fetch_cfg,
    .st_busy, .st_src_err, .st_iedge_err, .st_mb_count,
    .luma_offset, .chroma_offset, .lambda_mode_tbl, .lambda_rq_tbl,
    .hst_busy, .hst_src_err, .hst_iedge_err, .hst_mb_count, .scan_en (1'b0)
  );

  int errors = 0;

  // reference values
  int ref_mode [52];
  int ref_rq [52];
  int ref_luma = 0;
  int ref_chroma = 0;

  function automatic int reset_mode(int qp);
    return int'($floor(16.0 * $sqrt(0.85 * (2.0 ** ((qp - 12) / 3.0))) + 0.5));
  endfunction

  task automatic reset_refs();
    for (int q = 0; q < 52; q++) begin
      ref_mode[q] = reset_mode(q);
      ref_rq[q] = 35652;
    end
    ref_luma = 0;
    ref_chroma = 0;
  endtask

  function automatic int clip(int low, int high, int v);
    return (v < low) ? low : (v > high) ? high : v;
  endfunction

  function automatic logic [43:0] ref_answer(int qp);
    int chroma_table [22] = '{29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36, 36, 37, 37, 37, 38, 38,
                              38, 39, 39, 39, 39};
    int qp_y;
    int qp_i;
    int qp_c;
    qp_y = clip(0, 51, qp + ref_luma);
    qp_i = clip(0, 51, qp_y + ref_chroma);
    qp_c = (qp_i < 30) ? qp_i : chroma_table[qp_i - 30];
    return {16'(ref_rq[qp_y]), 16'(ref_mode[qp_y]), 6'(qp_c), 6'(qp_y)};
  endfunction

  // AHB-Lite master, one transfer at a time; returns the response seen in each data cycle
  logic [31:0] rdata;
  bit          error_resp;
  int          data_cycles;

  task automatic ahb(bit write, logic [11:0] addr, logic [31:0] wdata);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'b0;
    hwdata = wdata;
    data_cycles = 0;
    error_resp = 0;
    forever begin
      @(negedge hclk);
      data_cycles++;
      if (hresp) error_resp = 1;
      if (hreadyout) begin
        rdata = hrdata;
        break;
      end
      if (data_cycles == 1 && hresp && hreadyout) begin
        $error("ERROR response in one cycle");
        errors++;
      end
    end
    @(posedge hclk);
    #0.1;
    hwdata = 'x;
  endtask

  task automatic check_read(logic [11:0] addr, logic [31:0] value, string what);
    ahb(0, addr, '0);
    if (error_resp || rdata !== value) begin
      $error("%s: read %h at %h (error %b), expected %h", what, rdata, addr, error_resp, value);
      errors++;
    end
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] value);
    ahb(1, addr, value);
    if (error_resp) begin
      $error("write to %h answered with ERROR", addr);
      errors++;
    end
    if (addr == 12'h004) begin
      ref_luma = int'($signed(value[5:0]));
      ref_chroma = int'($signed(value[12:8]));
    end else if (addr[11:8] == 4'h1) begin
      ref_mode[addr[7:2]] = value[15:0];
    end else if (addr[11:8] == 4'h2) begin
      ref_rq[addr[7:2]] = value[15:0];
    end
  endtask

  task automatic check_tables(string what);
    check_read(12'h000, 32'h494D5201, what);
    check_read(12'h004, {19'd0, 5'(ref_chroma), 2'd0, 6'(ref_luma)}, what);
    for (int q = 0; q < 52; q++) begin
      check_read(12'h100 + 12'(4 * q), 32'(ref_mode[q]), what);
      check_read(12'h200 + 12'(4 * q), 32'(ref_rq[q]), what);
    end
  endtask

  task automatic check_unmapped(logic [11:0] addr);
    ahb(1, addr, 32'hFFFFFFFF);
    if (!error_resp || data_cycles != 2) begin
      $error("write to %h: error %b over %0d cycles", addr, error_resp, data_cycles);
      errors++;
    end
    ahb(0, addr, '0);
    if (!error_resp || data_cycles != 2 || rdata !== 32'd0) begin
      $error("read of %h: error %b over %0d cycles, data %h", addr, error_resp, data_cycles, rdata);
      errors++;
    end
  endtask

  // fetch as the ingest unit makes it
  logic [43:0] answer;

  task automatic fetch(logic [5:0] qp, int limit);
    @(negedge clk);
    fetch_req = 1'b1;
    fetch_qp = qp;
    for (int k = 0; k < limit; k++) begin
      @(posedge clk);
      #0.1;
      if (fetch_ack) begin
        answer = fetch_cfg;
        break;
      end
      if (k == limit - 1) begin
        $error("fetch of QP %0d not answered", qp);
        errors++;
      end
    end
    fetch_req = 1'b0;
  endtask

  int fetch_cycles;

  task automatic check_fetch(logic [5:0] qp, string what);
    int start;
    start = $time;
    fetch(qp, 200);
    fetch_cycles = int'(($time - start) / 1.176);
    if (answer !== ref_answer(qp)) begin
      $error("%s: answer %h for QP %0d, expected %h", what, answer, qp, ref_answer(qp));
      errors++;
    end
  endtask

  logic [43:0] before_reset;

  // the answer must hold still while the fabric's acknowledge is high
  logic        ack_seen = 1'b0;
  logic [43:0] ack_answer;
  always @(posedge hclk) begin
    if (ack_seen && u_cdc.ack_fabric && fetch_cfg !== ack_answer) begin
      $error("answer changed while the acknowledge was high");
      errors++;
    end
    ack_seen   <= u_cdc.ack_fabric;
    ack_answer <= fetch_cfg;
  end

  initial begin
    hsel = 0; haddr = 0; htrans = 0; hwrite = 0; hsize = 0; hwdata = 0;
    fetch_req = 0; fetch_qp = 0;
    st_busy = 0; st_src_err = 0; st_iedge_err = 0; st_mb_count = 0;
    reset_refs();
    repeat (3) @(posedge hclk);
    if (hreadyout !== 1'b1) begin
      $error("hreadyout low while hresetn is low");
      errors++;
    end
    #0.3 rst_pin_n = 1'b1;
    #0.7 hresetn = 1'b1;

    // first transfer right after the fabric reset: held, then done
    write_reg(12'h004, 32'h0000_1F3E);
    if (data_cycles < 2) begin
      $error("transfer in the first cycle after reset was not held");
      errors++;
    end
    check_read(12'h004, 32'h0000_1F3E, "first write after reset");

    // map and reset values
    write_reg(12'h004, 32'h0000_0000);
    check_tables("reset values");
    check_read(12'h008, 32'd0, "status");
    check_read(12'h00C, 32'd0, "count");
    check_unmapped(12'h010);
    check_unmapped(12'h0FC);
    check_unmapped(12'h1D0);
    check_unmapped(12'h2D0);
    check_unmapped(12'h300);
    check_unmapped(12'hFFC);
    write_reg(12'h000, 32'h0);
    check_read(12'h000, 32'h494D5201, "ID after write");
    write_reg(12'h004, 32'hFFFF_E0C0);
    check_read(12'h004, 32'h0, "offset bits outside the fields");
    for (int q = 0; q < 52; q += 5) begin
      write_reg(12'h100 + 12'(4 * q), 32'hABCD_0000 + 32'(q * 13));
      write_reg(12'h200 + 12'(4 * q), 32'h1234_0000 + 32'(q * 17 + 1));
    end
    check_tables("written tables");

    // fetches: offsets and the chroma table
    for (int q = 0; q < 52; q += 3) check_fetch(6'(q), "no offset");
    $display("fetch took %0d clk cycles", fetch_cycles);
    write_reg(12'h004, {19'd0, 5'd7, 2'd0, 6'd9});
    for (int q = 0; q < 52; q += 4) check_fetch(6'(q), "positive offsets");
    write_reg(12'h004, {19'd0, 5'h10, 2'd0, 6'h20});
    for (int q = 0; q < 52; q += 4) check_fetch(6'(q), "negative offsets");
    write_reg(12'h004, {19'd0, 5'd15, 2'd0, 6'd31});
    check_fetch(6'd40, "clipped high");

    // table writes that meet fetches: either value may be taken
    write_reg(12'h004, 32'h0);
    for (int k = 0; k < 20; k++) begin
      logic [43:0] old_answer;
      old_answer = ref_answer(12);
      fork
        fetch(6'd12, 200);
        begin
          repeat (k) @(posedge hclk);
          write_reg(12'h100 + 12'(4 * 12), 32'(500 + k));
        end
      join
      if (answer !== old_answer && answer !== ref_answer(12)) begin
        $error("fetch meeting a table write: answer %h", answer);
        errors++;
      end
    end

    // fabric reset at every phase of a fetch
    for (int d = 0; d < 24; d++) begin
      write_reg(12'h100 + 12'(4 * 20), 32'h0000_7777);
      write_reg(12'h004, 32'h0);
      before_reset = ref_answer(20);
      fork
        fetch(6'd20, 400);
        begin
          repeat (d) @(posedge clk);
          #0.2 hresetn = 1'b0;
          if (hreadyout !== 1'b1) begin
            $error("hreadyout low while hresetn is low");
            errors++;
          end
          repeat (2) @(posedge hclk);
          #0.3 hresetn = 1'b1;
        end
      join
      reset_refs();
      if (answer !== before_reset && answer !== ref_answer(20)) begin
        $error("fabric reset %0d cycles into a fetch: answer %h", d, answer);
        errors++;
      end
      check_fetch(6'd33, "fetch after a fabric reset");
    end
    check_tables("after fabric resets");

    // core reset with a request open, then a fetch of another QP
    for (int d = 0; d < 16; d++) begin
      write_reg(12'h100 + 12'(4 * 5), 32'(100 + d));
      fork
        fetch(6'd5, 30);
        begin
          repeat (d) @(posedge clk);
          #0.2 rst_pin_n = 1'b0;
          @(posedge clk);
          #0.2 rst_pin_n = 1'b1;
        end
      join_any
      disable fork;
      fetch_req = 1'b0;
      repeat (2) @(posedge clk);
      check_fetch(6'd44, "fetch after a core reset");
    end

    // status crossing
    st_busy = 1;
    st_src_err = 1;
    for (int k = 0; k < 300; k++) begin
      @(posedge clk);
      #0.1 st_mb_count = st_mb_count + 16'd1;
      if (k % 7 == 0) @(posedge clk);
    end
    repeat (10) @(posedge hclk);
    check_read(12'h008, 32'd3, "status busy and src_err");
    check_read(12'h00C, 32'd300, "count");
    st_busy = 0;
    st_src_err = 0;
    st_iedge_err = 1;
    st_mb_count = 16'hFFFF;
    repeat (10) @(posedge hclk);
    check_read(12'h008, 32'd4, "status iedge_err");
    check_read(12'h00C, 32'h0000FFFF, "count at its top");
    #0.2 rst_pin_n = 1'b0;
    st_iedge_err = 0;
    st_mb_count = 0;
    repeat (2) @(posedge clk);
    #0.2 rst_pin_n = 1'b1;
    repeat (10) @(posedge hclk);
    check_read(12'h008, 32'd0, "status after core reset");
    check_read(12'h00C, 32'd0, "count after core reset");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #400000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
