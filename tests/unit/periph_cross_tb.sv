`timescale 1ns/1ps

module periph_cross_tb;

  localparam realtime CLK_PERIOD  = 1.176;
  localparam realtime HCLK_PERIOD = 2.5;

  // status bounds of the Interface chapter (AHB-Lite registers, Fabric reset alone)
  localparam realtime CLEAR_FROM   = 2 * CLK_PERIOD + 3 * HCLK_PERIOD;
  localparam realtime CLEAR_UNTIL  = 8 * CLK_PERIOD + 1 * HCLK_PERIOD;
  localparam realtime FABRIC_ZERO  = 5 * HCLK_PERIOD;
  localparam realtime FABRIC_SYNC  = 3 * HCLK_PERIOD;
  localparam realtime SETTLE       = 10 * HCLK_PERIOD;
  localparam realtime NEVER        = 1.0e15;

  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_MB_COUNT = 12'h00C;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_pin_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         rst_n;
  logic         hrst_n;

  logic         hsel = 1'b0;
  logic [11:0]  haddr = ADDR_STATUS;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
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

  logic         fetch_req = 1'b0;
  logic [5:0]   fetch_qp = '0;
  logic         fetch_ack;
  logic [43:0]  fetch_cfg;
  logic         st_busy = 1'b0;
  logic         st_src_err = 1'b0;
  logic         st_iedge_err = 1'b0;
  logic [15:0]  st_mb_count = '0;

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

  // random numbers from +seed
  int unsigned seed = 1;
  int          trials = 4000;
  int unsigned random_state;
  bit          configured = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // clocks
  // hclk starts at an odd number of picoseconds, so no hclk edge ever meets a clk edge
  realtime hclk_start;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    wait (configured);
    #(hclk_start);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // miss reporting
  int errors = 0;
  int misses [string];

  function automatic void miss(string kind, string text);
    errors++;
    if (misses.exists(kind)) begin
      misses[kind]++;
    end else begin
      misses[kind] = 1;
    end
    if (misses[kind] <= 10) begin
      $display("MISS %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // history of the core status
  // the crossing registers are loaded from these inputs, so every value that
  // the fabric may show is one of these entries
  localparam int LOG_SIZE = 1 << 20;

  realtime     log_time [LOG_SIZE];
  logic [15:0] log_count [LOG_SIZE];
  logic [2:0]  log_status [LOG_SIZE];
  int          log_length = 0;
  int          core_count = 0;
  logic [2:0]  core_status = '0;

  task automatic set_status(int count, logic [2:0] status);
    st_mb_count  <= 16'(count);
    {st_iedge_err, st_src_err, st_busy} <= status;
    core_count  = count;
    core_status = status;
    if (log_length == LOG_SIZE) begin
      miss("bench", "status history full");
    end else begin
      log_time[log_length]   = $realtime;
      log_count[log_length]  = 16'(count);
      log_status[log_length] = status;
      log_length++;
    end
  endtask

  function automatic bit core_had(bit is_count, int value, realtime earliest, realtime latest);
    realtime next_time;
    next_time = NEVER;
    for (int i = log_length - 1; i >= 0; i--) begin
      if (next_time <= earliest) begin
        return 1'b0;
      end
      if (log_time[i] <= latest) begin
        if (is_count ? (int'(log_count[i]) == value) : (int'(log_status[i]) == value)) begin
          return 1'b1;
        end
      end
      next_time = log_time[i];
    end
    return 1'b0;
  endfunction

  // reset times
  // reset k falls at fall_time[k] and its synchronized release is rise_time[k]
  localparam int MAX_RESETS = 1 << 16;

  realtime fall_time [MAX_RESETS];
  realtime rise_time [MAX_RESETS];
  int      resets = 0;
  realtime fabric_rise = NEVER;

  always @(posedge rst_n) begin
    rise_time[resets] = $realtime;
  end

  always @(posedge hrst_n) begin
    if (fabric_rise != NEVER && $realtime - fabric_rise > FABRIC_SYNC) begin
      miss("fabric reset", $sformatf("synchronized fabric reset ended %0.3f ns after hresetn rose", $realtime - fabric_rise));
    end
  end

  function automatic int reset_before(realtime t);
    int k;
    k = resets;
    while (k > 0 && fall_time[k] > t) k--;
    return k;
  endfunction

  // legal value of a status register for a read whose data phase ends at t
  // and so began one hclk cycle earlier, at the edge that set the value
  int checked_zero_window = 0;
  int checked_fabric_reset = 0;

  function automatic int window_of(realtime t);
    int k;
    k = reset_before(t);
    for (int j = k; j >= 0 && j >= k - 1; j--) begin
      if (t - HCLK_PERIOD >= fall_time[j] + CLEAR_FROM && t <= rise_time[j] + CLEAR_UNTIL) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic void check_value(bit is_count, int value, realtime t, bit fabric_reset, string source);
    int    j;
    bit    fabric_zero;
    string name;
    name = is_count ? "MB_COUNT" : "STATUS";
    j = window_of(t);
    fabric_zero = value == 0 && t >= fabric_rise && t < fabric_rise + FABRIC_ZERO;
    if (fabric_reset) begin
      checked_fabric_reset++;
      if (value != 0) begin
        miss("fabric reset", $sformatf("%s %s %0d after an edge in the fabric reset", source, name, value));
      end
    end else if (j >= 0) begin
      checked_zero_window++;
      if (value != 0) begin
        miss("core reset window", $sformatf("%s %s %0d in a data phase from %0.3f ns after rst_n fell to %s",
                       source, name, value, t - HCLK_PERIOD - fall_time[j],
                       (rise_time[j] == NEVER) ? "within the synchronized core reset"
                       : $sformatf("%0.3f ns after the synchronized core reset ended", t - rise_time[j])));
      end
    end else if (!fabric_zero && !core_had(is_count, value, t - SETTLE, t)) begin
      if (value == 0 && t < fabric_rise + FABRIC_ZERO + SETTLE) begin
        miss("fabric reset", $sformatf("%s %s 0 read %0.3f ns after hresetn rose (core %0d)",
                       source, name, t - fabric_rise, is_count ? core_count : int'(core_status)));
      end else begin
        miss("value", $sformatf("%s %s %0d, which the core did not have in the last 10 hclk cycles (core %0d)",
                       source, name, value, is_count ? core_count : int'(core_status)));
      end
    end
  endfunction

  // fabric outputs, sampled in the middle of each hclk cycle
  bit      monitor_on = 1'b0;
  bit      reset_at_edge = 1'b0;
  realtime edge_time;
  int      samples = 0;

  always @(posedge hclk) begin
    reset_at_edge = !hrst_n;
    edge_time = $realtime;
    if (!hrst_n) begin
      monitor_on = 1'b1;
    end
  end

  always @(negedge hclk) begin
    if (monitor_on) begin
      samples++;
      check_value(1'b1, int'(hst_mb_count), edge_time + HCLK_PERIOD, reset_at_edge, "output");
      check_value(1'b0, int'({hst_iedge_err, hst_src_err, hst_busy}), edge_time + HCLK_PERIOD, reset_at_edge, "output");
    end
  end

  // AHB-Lite master reading STATUS and MB_COUNT back to back
  bit         read_open = 1'b0;
  logic [11:0] read_addr;
  bit         reset_now = 1'b0;
  bit         reset_last = 1'b0;
  int         reads = 0;
  int         held_reads = 0;

  always @(posedge hclk) begin
    reset_last = reset_now;
    reset_now = !hrst_n;
    if (!hresetn) begin
      read_open = 1'b0;
      hsel   <= 1'b0;
      htrans <= 2'b00;
    end else if (!hreadyout) begin
      held_reads++;
    end else begin
      if (read_open) begin
        reads++;
        if (hresp) begin
          miss("bus", $sformatf("read of %h answered with ERROR", read_addr));
        end
        if (read_addr == ADDR_MB_COUNT) begin
          if (hrdata[31:16] != 0) miss("bus", $sformatf("MB_COUNT read %h", hrdata));
          check_value(1'b1, int'(hrdata[15:0]), $realtime, reset_last, "read");
        end else begin
          if (hrdata[31:3] != 0) miss("bus", $sformatf("STATUS read %h", hrdata));
          check_value(1'b0, int'(hrdata[2:0]), $realtime, reset_last, "read");
        end
      end
      read_open = hsel && htrans[1];
      read_addr = haddr;
      hsel   <= 1'b1;
      htrans <= 2'b10;
      haddr  <= (haddr == ADDR_STATUS) ? ADDR_MB_COUNT : ADDR_STATUS;
    end
  end

  // QP taken by the fabric side
  // qp_fabric is internal to cfg_cdc and is read through the hierarchy,
  // because no port shows which QP the fabric side took. A load that takes
  // the new value of fetch_qp at the first hclk edge after it changed shows
  // that the fabric samples bits that may still be settling, which could
  // give a mix of the old and the new QP.
  logic [5:0] qp_seen;
  int         qp_recent [4] = '{0, 0, 0, 0};
  int         qp_old = 0;
  int         qp_new = 0;
  realtime    qp_changed = -NEVER;
  int         qp_loads = 0;
  int         qp_loads_in_reset = 0;

  always @(negedge hclk) begin
    if (monitor_on && u_cdc.qp_fabric !== qp_seen) begin
      int taken;
      taken = int'(u_cdc.qp_fabric);
      qp_loads++;
      if (edge_time - fall_time[reset_before(edge_time)] < 20.0) begin
        qp_loads_in_reset++;
      end
      if (taken == qp_new && qp_changed > edge_time - HCLK_PERIOD && qp_changed < edge_time) begin
        miss("qp", $sformatf("fabric took QP %0d %0.3f ns after fetch_qp changed to it from %0d, %0.3f ns after rst_n fell",
                       taken, edge_time - qp_changed, qp_old, edge_time - fall_time[reset_before(qp_changed)]));
      end else if (!(taken inside {qp_recent[0], qp_recent[1], qp_recent[2], qp_recent[3]})) begin
        miss("qp", $sformatf("fabric took QP %0d, which none of the last four fetches had", taken));
      end
      qp_seen = u_cdc.qp_fabric;
    end
  end

  // core side: status events and configuration fetches, one era per core reset
  int fetches_started = 0;
  int fetches_done = 0;

  // a new QP differs from the last one in two bits or more, so that a mix of the two can be told apart
  function automatic int next_qp();
    int qp;
    do begin
      qp = pick(0, 51);
    end while ($countones(6'(qp ^ qp_new)) < 2 || 6'(qp) === u_cdc.qp_fabric);
    return qp;
  endfunction

  // one status bit changes at a time, at least three clk cycles after the
  // last change. The synchronizer model may take any change one edge late,
  // even one made nearly an hclk cycle before the edge, so changes closer
  // together could be read out of order, which a real first stage would not do.
  task automatic status_activity(int era);
    repeat (pick(1, 11)) @(posedge clk);
    forever begin
      int action;
      @(posedge clk);
      if (resets != era) return;
      action = pick(0, 9);
      if (action == 6 || action == 7) begin
        set_status(core_count, core_status ^ 3'b001);
      end else if (action == 8 && !core_status[1]) begin
        set_status(core_count, core_status | 3'b010);
      end else if (action == 9 && !core_status[2]) begin
        set_status(core_count, core_status | 3'b100);
      end else begin
        set_status(core_count + 1, core_status);
      end
      repeat (pick(2, 8)) @(posedge clk);
    end
  endtask

  // fetches as the source ingest makes them: the QP changes with the request
  // and has no reset. After a core reset the port takes a header at the first
  // clk edge, writes it at the second and starts its fetch at the third.
  task automatic fetch_activity(int era);
    repeat ((pick(0, 2) == 0) ? 2 : pick(2, 10)) @(posedge clk);
    forever begin
      int qp;
      int cycles;
      @(posedge clk);
      if (resets != era) return;
      qp = next_qp();
      qp_old = qp_new;
      qp_new = qp;
      qp_changed = $realtime;
      qp_recent = '{qp, qp_recent[0], qp_recent[1], qp_recent[2]};
      fetch_qp  <= 6'(qp);
      fetch_req <= 1'b1;
      fetches_started++;
      cycles = 0;
      do begin
        @(posedge clk);
        if (resets != era) return;
        cycles++;
        if (cycles == 200) begin
          miss("fetch", $sformatf("fetch of QP %0d not answered in 200 clk cycles", qp));
        end
      end while (!fetch_ack);
      if (fetch_cfg[5:0] !== 6'(qp)) begin
        miss("fetch", $sformatf("fetch of QP %0d answered for qp_y %0d", qp, fetch_cfg[5:0]));
      end
      fetch_req <= 1'b0;
      fetches_done++;
      repeat (pick(0, 12)) @(posedge clk);
    end
  endtask

  // resets
  int fabric_resets = 0;
  int multi_bit_clears = 0;
  int resets_in_fetch = 0;

  task automatic fabric_reset();
    #(0.001 * pick(1, 2499));
    hresetn = 1'b0;
    fabric_resets++;
    repeat (pick(1, 4)) @(posedge hclk);
    #(0.001 * pick(1, 2499));
    hresetn = 1'b1;
    fabric_rise = $realtime;
    repeat (16) @(posedge hclk);
  endtask

  task automatic core_reset();
    int low;
    rst_pin_n = 1'b0;
    resets++;
    fall_time[resets] = $realtime;
    rise_time[resets] = NEVER;
    if ($countones(16'(core_count ^ (core_count >> 1))) > 1) begin
      multi_bit_clears++;
    end
    if (fetch_req) begin
      resets_in_fetch++;
    end

    // the core clears its status and drops the request at the next clk edge
    @(posedge clk);
    set_status(0, 3'b000);
    fetch_req <= 1'b0;
    low = pick(1, 4);
    repeat (low - 1) @(posedge clk);
    #(0.001 * pick(1, 1175));
    rst_pin_n = 1'b1;
    wait (rst_n === 1'b1);
  endtask

  // trials
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    trials = (trials < MAX_RESETS - 1) ? trials : MAX_RESETS - 2;
    random_state = seed * 32'd2654435761 + 32'd977;
    if (random_state == 0) random_state = 1;
    hclk_start = 0.001 * (2 * pick(0, 1249) + 1);
    $display("seed %0d, %0d trials, hclk starts at %0.3f ns", seed, trials, hclk_start);
    fall_time[0] = 0;
    rise_time[0] = NEVER;
    log_time[0] = 0;
    log_count[0] = '0;
    log_status[0] = '0;
    log_length = 1;
    configured = 1'b1;

    repeat (3) @(posedge hclk);
    #(0.001 * pick(1, 2499));
    hresetn = 1'b1;
    fabric_rise = $realtime;
    repeat (pick(0, 3)) @(posedge clk);
    #(0.001 * pick(1, 1175));
    rst_pin_n = 1'b1;
    wait (rst_n === 1'b1);

    for (int trial = 0; trial < trials; trial++) begin
      int era;
      int target;
      era = resets;
      fork
        status_activity(era);
        fetch_activity(era);
      join_none

      // a fabric reset in mid-traffic in one era of four
      if (pick(0, 3) == 0) begin
        repeat (pick(5, 60)) @(posedge clk);
        fabric_reset();
      end

      // the core reset, timed against the start of a fetch
      target = fetches_started + pick(1, 2);
      fork
        wait (fetches_started >= target);
        repeat (400) @(posedge clk);
      join_any
      if (fetches_started < target) begin
        miss("fetch", "no fetch started in 400 clk cycles");
      end
      if (pick(0, 1) == 0) begin
        repeat (pick(0, 4)) @(posedge clk);
      end else begin
        repeat (pick(0, 40)) @(posedge clk);
      end
      #(0.001 * pick(1, 1175));
      core_reset();
    end

    repeat (40) @(posedge hclk);
    $display("%0d core resets, %0d clearing two or more Gray bits, %0d with a fetch open", resets,
             multi_bit_clears, resets_in_fetch);
    $display("%0d fabric resets, %0d fetches answered, %0d QP loads (%0d within 20 ns of a core reset)",
             fabric_resets, fetches_done, qp_loads, qp_loads_in_reset);
    $display("%0d output samples (%0d in a core reset window, %0d in a fabric reset), %0d reads, %0d held cycles",
             samples, checked_zero_window, checked_fabric_reset, reads, held_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (misses[kind]) begin
        $display("%0d misses of kind %s", misses[kind], kind);
      end
      $error("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (configured);
    #(1000.0 * (trials + 1));
    $display("MISS %0.3f ns: watchdog", $realtime);
    $error("BENCH FAIL");
    $finish;
  end

endmodule
