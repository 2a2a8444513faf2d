`timescale 1ns / 1ps

module imr_tb;

  localparam int SRC_MAX = 16384;
  localparam int IEDGE_MAX = 8192;
  localparam int LVL_MAX = 32768;
  localparam int REC_MAX = 16384;
  localparam int CMD_MAX = 2048;

  // the specification's macroblock and block loop budgets
  localparam int MB_CYCLES_MAX = 420;
  localparam int LOOP_CYCLES_MAX = 24;

  // after a core reset a presented inter-edge beat is discarded within two cycles, once the
  // two synchronizer stages have let the reset go
  localparam int DISCARD_WAIT_MAX = 4;

  // the specification's bound on the register read of a fetch, from its header in the source buffer
  localparam int FETCH_READ_CLK_CYCLES = 2;
  localparam int FETCH_READ_HCLK_CYCLES = 5;

  // command codes
  localparam int OP_END = 0;
  localparam int OP_WAIT_CLK = 1;
  localparam int OP_WAIT_HCLK = 2;
  localparam int OP_AHB_WRITE = 3;
  localparam int OP_AHB_READ = 4;
  localparam int OP_AHB_WRITE_ERROR = 5;
  localparam int OP_AHB_READ_ERROR = 6;
  localparam int OP_RELEASE = 7;
  localparam int OP_WAIT_BARRIER = 8;
  localparam int OP_WAIT_OUTPUT = 9;
  localparam int OP_STALL = 10;
  localparam int OP_HOLD = 11;
  localparam int OP_CORE_RESET = 12;
  localparam int OP_FABRIC_RESET = 13;
  localparam int OP_WAIT_IDLE = 14;
  localparam int OP_FIGURES = 15;
  localparam int OP_WAIT_SOURCE = 16;
  localparam int OP_WAIT_EDGES = 17;
  localparam int OP_TEST_MODE = 18;
  localparam int OP_FOREIGN_WAITS = 19;
  localparam int OP_FABRIC_ASSERT = 20;
  localparam int OP_FABRIC_RELEASE = 21;
  localparam int OP_FENCE_ARM = 22;
  localparam int OP_FENCE = 23;
  localparam int OP_WAIT_IEDGE_READY = 24;

  // links
  localparam int LINK_SRC = 0;
  localparam int LINK_IEDGE = 1;
  localparam int LINK_LVL = 2;
  localparam int LINK_REC = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic         src_first = 1'b0;
  logic [127:0] src_data = '0;
  logic         iedge_valid = 1'b0;
  logic         iedge_ready;
  logic         iedge_first = 1'b0;
  logic [3:0]   iedge_seq = '0;
  logic [127:0] iedge_data = '0;
  logic         lvl_valid;
  logic         lvl_ready = 1'b0;
  logic         lvl_first;
  logic         lvl_last;
  logic [63:0]  lvl_data;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic         rec_last;
  logic [127:0] rec_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  // another slave's data phase drives hready while foreign is set
  bit foreign = 1'b0;
  bit foreign_ready = 1'b1;

  assign hready = foreign ? foreign_ready : hreadyout;

  imr dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_first(src_first),
    .src_data(src_data),
    .iedge_valid(iedge_valid),
    .iedge_ready(iedge_ready),
    .iedge_first(iedge_first),
    .iedge_seq(iedge_seq),
    .iedge_data(iedge_data),
    .lvl_valid(lvl_valid),
    .lvl_ready(lvl_ready),
    .lvl_first(lvl_first),
    .lvl_last(lvl_last),
    .lvl_data(lvl_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_last(rec_last),
    .rec_data(rec_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  // progress
  int src_index = 0;
  int src_gap = 0;
  int src_jumped = 0;
  int iedge_index = 0;
  int iedge_gap = 0;
  int lvl_index = 0;
  int rec_index = 0;

  // run files
  logic [175:0] src_mem [SRC_MAX];
  logic [175:0] iedge_mem [IEDGE_MAX];
  logic [79:0]  lvl_mem [LVL_MAX];
  logic [143:0] rec_mem [REC_MAX];
  logic [127:0] cmd_mem [CMD_MAX];
  logic [31:0]  meta_mem [8];

  string test_name;
  string revision = "";
  int src_count;
  int iedge_count;
  int lvl_count;
  int rec_count;
  int cmd_count;
  longint watchdog_cycles;
  int seed;
  real period_ns = 1.176;
  real hclk_period_ns = 2.5;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    // the ECO revision is checked against its own expected outputs
    if ($test$plusargs("eco")) revision = "_eco";
    $readmemh($sformatf("tests/cases/%s/meta.hex", test_name), meta_mem);
    $readmemh($sformatf("tests/cases/%s/src.hex", test_name), src_mem);
    $readmemh($sformatf("tests/cases/%s/iedge.hex", test_name), iedge_mem);
    $readmemh($sformatf("tests/cases/%s/lvl%s.hex", test_name, revision), lvl_mem);
    $readmemh($sformatf("tests/cases/%s/rec%s.hex", test_name, revision), rec_mem);
    $readmemh($sformatf("tests/cases/%s/cmd.hex", test_name), cmd_mem);
    src_count = int'(meta_mem[0]);
    iedge_count = int'(meta_mem[1]);
    lvl_count = revision == "" ? int'(meta_mem[2]) : int'(meta_mem[7]);
    rec_count = int'(meta_mem[3]);
    cmd_count = int'(meta_mem[4]);
    watchdog_cycles = longint'(meta_mem[5]);
    seed = int'(meta_mem[6]);
    src_gap = int'(src_mem[0][175:160]);
    iedge_gap = int'(iedge_mem[0][175:160]);
    void'($value$plusargs("seed=%d", seed));
    if (cmd_count == 0 || src_count > SRC_MAX || iedge_count > IEDGE_MAX || lvl_count > LVL_MAX ||
        rec_count > REC_MAX || cmd_count > CMD_MAX)
      fail($sformatf("cannot use the case files of run %s", test_name));
    $display("run %s%s: %0d source beats, %0d edge beats, %0d level beats, %0d reconstruction beats, %0d commands",
             test_name, revision, src_count, iedge_count, lvl_count, rec_count, cmd_count);
  end

  // clocks
  // hclk starts at an odd phase so that its edges drift against clk
  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  longint cycle = 0;
  longint hcycle = 0;
  bit running = 1'b0;
  bit finished = 1'b0;
  int command_index = 0;

  int inter_held = -1;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL at %0.3f ns, cycle %0d, command %0d: %s", $realtime, cycle, command_index, message);
      $display("  level beats %0d of %0d, reconstruction beats %0d of %0d, source beats %0d of %0d, edge beats %0d of %0d",
               lvl_index, lvl_count, rec_index, rec_count, src_index, src_count, iedge_index, iedge_count);
      if (inter_held >= 0)
        $display("  the inter header at source beat %0d is held while a burst with its seq %0d waits",
                 inter_held, src_mem[inter_held][121:118]);
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (running && cycle > watchdog_cycles)
      fail("watchdog expired");
  end

  always @(posedge hclk) hcycle <= hcycle + 1;

  // stall pattern generator
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  int stall_level [4] = '{0, 0, 0, 0};
  bit hold [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [31:0] stall_draw [4];

  always @(posedge clk) begin
    logic [31:0] value;
    value = random_state;
    for (int link = 0; link < 4; link++) begin
      value = next_random(value);
      stall_draw[link] <= value;
    end
    random_state <= value;
  end

  function automatic bit stalled(input int link);
    return hold[link] || (int'(stall_draw[link][15:8]) < stall_level[link]);
  endfunction

  // reset bookkeeping
  int era = 0;
  int core_resets = 0;
  bit reset_between = 1'b0;
  int released_barrier = 0;

  // source driver
  localparam int RESUME_MAX = 64;
  int resume_index [RESUME_MAX];

  initial begin
    int found;
    #0.5;
    found = 0;
    for (int index = 0; index < src_count; index++)
      if (src_mem[index][129] && found < RESUME_MAX) begin
        resume_index[found] = index;
        found++;
      end
    for (int rest = found; rest < RESUME_MAX; rest++)
      resume_index[rest] = src_count;
  end

  function automatic int src_barrier(input int index);
    return int'(src_mem[index][159:144]);
  endfunction

  // source beats taken, for the edge sender
  bit src_sent [SRC_MAX];

  function automatic bit header_taken(input int header);
    return src_sent[header] || (src_valid && src_ready && src_index == header);
  endfunction

  function automatic bit inter_header(input int index);
    return src_mem[index][128] && !src_mem[index][117];
  endfunction

  // edge sender state, kept by its driver below
  int iedge_drop_below = 0;
  bit iedge_started = 1'b0;

  function automatic int edge_header(input int index);
    return int'(iedge_mem[index][159:144]);
  endfunction

  function automatic bit edge_dropped(input int index);
    return edge_header(index) < iedge_drop_below && !(iedge_started && edge_header(index) == edge_header(iedge_index));
  endfunction

  // a burst of a taken header, with the given seq, still waits at the edge sender or is partly taken
  function automatic bit seq_waiting(input logic [3:0] seq, input int header);
    int start;
    start = iedge_index + int'(iedge_valid && iedge_ready);
    for (int index = start; index < iedge_count; index++) begin
      if (edge_header(index) >= header)
        break;
      if (header_taken(edge_header(index)) && !edge_dropped(index) && iedge_mem[index][135:132] == seq)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    int index;
    int gap;
    bit present;
    if (running && !finished) begin
      index = src_index;
      gap = src_gap;
      present = src_valid;
      if (src_valid && src_ready) begin
        if (!rst_n)
          fail("source beat taken while rst_n is low");
        src_sent[index] <= 1'b1;
        index++;
        present = 1'b0;
        gap = index < src_count ? int'(src_mem[index][175:160]) : 0;
      end else if (rst_n && src_jumped != core_resets) begin
        // the sender restarts at the segment that follows this reset
        index = core_resets <= RESUME_MAX ? resume_index[core_resets - 1] : src_count;
        present = 1'b0;
        gap = 0;
        src_jumped <= core_resets;
      end
      if (!present && index < src_count) begin
        if (gap > 0)
          gap--;
        else if (src_barrier(index) <= released_barrier && !stalled(LINK_SRC)) begin
          // an inter header waits while a burst with its seq is still at the edge sender
          if (inter_header(index) && seq_waiting(src_mem[index][121:118], index)) begin
            inter_held <= index;
          end else begin
            present = 1'b1;
            inter_held <= -1;
            src_first <= src_mem[index][128];
            src_data <= src_mem[index][127:0];
          end
        end
      end
      src_index <= index;
      src_gap <= gap;
      src_valid <= present;
    end
  end

  // intra headers at the source port
  // the link register holds one beat, so a header is in its source buffer by the
  // first later edge at which src_ready is high
  localparam int HEADER_MAX = 64;
  int headers_seen = 0;
  bit header_open = 1'b0;
  real header_stored [HEADER_MAX];
  bit fence_armed = 1'b0;
  int fence_next = 0;

  always @(posedge clk) begin
    if (header_open && src_ready) begin
      header_stored[headers_seen % HEADER_MAX] = $realtime;
      headers_seen++;
      header_open = 1'b0;
    end
    if (src_valid && src_ready && src_first && src_data[117])
      header_open = 1'b1;
  end

  // inter-edge driver
  // the bursts of a header follow its take at the source port, from the next cycle on. Bursts of
  // headers that the source skipped at a restart are never sent.
  always @(posedge clk) begin
    int index;
    int gap;
    int header;
    bit present;
    bit started;
    if (running && !finished) begin
      index = iedge_index;
      gap = iedge_gap;
      present = iedge_valid;
      started = iedge_started;
      if (iedge_valid && iedge_ready) begin
        if (!rst_n)
          fail("inter-edge beat taken while rst_n is low");
        index++;
        present = 1'b0;
        if (index < iedge_count && edge_header(index) != edge_header(index - 1))
          started = 1'b0;
        gap = index < iedge_count ? int'(iedge_mem[index][175:160]) : 0;
      end

      // bursts dropped at a reset or of skipped headers
      while (!started && index < iedge_count &&
             (edge_header(index) < iedge_drop_below ||
              (edge_header(index) < src_index && !src_sent[edge_header(index)]))) begin
        header = edge_header(index);
        while (index < iedge_count && edge_header(index) == header)
          index++;
        gap = index < iedge_count ? int'(iedge_mem[index][175:160]) : 0;
      end

      if (!present && index < iedge_count) begin
        if (gap > 0)
          gap--;
        else if ((started || header_taken(edge_header(index))) && !stalled(LINK_IEDGE)) begin
          present = 1'b1;
          started = 1'b1;
          iedge_first <= iedge_mem[index][128];
          iedge_seq <= iedge_mem[index][135:132];
          iedge_data <= iedge_mem[index][127:0];
        end
      end
      iedge_index <= index;
      iedge_gap <= gap;
      iedge_valid <= present;
      iedge_started <= started;
    end
  end

  // discard after a core reset
  // every beat presented from a core reset until the take of the first inter header that IMR
  // keeps, the first one at or after a pic_start header, must be taken
  bit discarding = 1'b1;
  bit picture_started = 1'b0;
  int discard_wait = 0;

  always @(posedge clk) begin
    if (running && !finished) begin
      if (discarding && rst_n && iedge_valid && !iedge_ready) begin
        discard_wait++;
        if (discard_wait > DISCARD_WAIT_MAX)
          fail($sformatf("inter-edge beat %0d (seq %0d) waited %0d cycles after a core reset, before any kept inter header, without being taken",
                         iedge_index, iedge_seq, discard_wait));
      end else begin
        discard_wait = 0;
      end
      if (src_valid && src_ready && src_first) begin
        if (src_data[116])
          picture_started = 1'b1;
        if (!src_data[117] && picture_started)
          discarding = 1'b0;
      end
    end
  end

  // output sinks
  always @(posedge clk) begin
    if (running) begin
      lvl_ready <= !stalled(LINK_LVL);
      rec_ready <= !stalled(LINK_REC);
    end
  end

  // levels checker
  int lvl_blocks = 0;
  logic lvl_waiting = 1'b0;
  logic [65:0] lvl_held;

  always @(posedge clk) begin
    if (running && !finished) begin
      if (lvl_waiting && !reset_between && rst_n && (!lvl_valid || {lvl_last, lvl_first, lvl_data} != lvl_held))
        fail($sformatf("levels beat %0d changed or withdrawn before it was taken", lvl_index));
      if (lvl_valid && lvl_ready) begin
        if (!rst_n)
          fail("levels beat taken while rst_n is low");
        else if (lvl_index >= lvl_count || int'(lvl_mem[lvl_index][79:72]) != era)
          fail($sformatf("levels beat %0d is not expected (%h first %b last %b)", lvl_index, lvl_data, lvl_first, lvl_last));
        else if (fence_armed && lvl_index > 0 && lvl_mem[lvl_index - 1][64] && lvl_data[13:2] !== lvl_mem[lvl_index][13:2])
          fail($sformatf("levels beat %0d has qp_y %0d and qp_c %0d, expected %0d and %0d: the fetch saw a QP_OFFSET written after its read bound",
                         lvl_index, lvl_data[7:2], lvl_data[13:8], lvl_mem[lvl_index][7:2], lvl_mem[lvl_index][13:8]));
        else if ({lvl_last, lvl_first, lvl_data} !== lvl_mem[lvl_index][65:0])
          fail($sformatf("levels beat %0d is %b %b %h, expected %b %b %h", lvl_index,
                         lvl_first, lvl_last, lvl_data, lvl_mem[lvl_index][64], lvl_mem[lvl_index][65],
                         lvl_mem[lvl_index][63:0]));
        lvl_index <= lvl_index + 1;
        if (lvl_last)
          lvl_blocks <= lvl_blocks + 1;
      end
      lvl_waiting <= lvl_valid && !lvl_ready && rst_n;
      lvl_held <= {lvl_last, lvl_first, lvl_data};
    end
  end

  // reconstruction checker and throughput figures
  int rec_blocks = 0;
  int rec_beat = 0;
  logic rec_waiting = 1'b0;
  logic [128:0] rec_held;
  longint rec_start = -1;
  longint rec_previous = -1;
  longint mb_cycles = 0;
  longint loop_cycles = 0;
  int mb_intervals = 0;

  always @(posedge clk) begin
    if (running && !finished) begin
      if (rec_waiting && !reset_between && rst_n && (!rec_valid || {rec_last, rec_data} != rec_held))
        fail($sformatf("reconstruction beat %0d changed or withdrawn before it was taken", rec_index));
      if (rec_valid && rec_ready) begin
        if (!rst_n)
          fail("reconstruction beat taken while rst_n is low");
        else if (rec_index >= rec_count || int'(rec_mem[rec_index][143:136]) != era)
          fail($sformatf("reconstruction beat %0d is not expected (%h last %b)", rec_index, rec_data, rec_last));
        else if ({rec_last, rec_data} !== rec_mem[rec_index][128:0])
          fail($sformatf("reconstruction beat %0d (block %0d of its macroblock) is %b %h, expected %b %h",
                         rec_index, rec_beat, rec_last, rec_data, rec_mem[rec_index][128], rec_mem[rec_index][127:0]));
        rec_index <= rec_index + 1;
        if (rec_beat == 0) begin
          if (rec_start >= 0) begin
            mb_intervals <= mb_intervals + 1;
            if (cycle - rec_start > mb_cycles)
              mb_cycles <= cycle - rec_start;
          end
          rec_start <= cycle;
        end else if (rec_beat < 16) begin
          if (cycle - rec_previous > loop_cycles)
            loop_cycles <= cycle - rec_previous;
        end
        rec_previous <= cycle;
        rec_beat <= rec_last ? 0 : rec_beat + 1;
        if (rec_last)
          rec_blocks <= rec_blocks + 1;
      end
      rec_waiting <= rec_valid && !rec_ready && rst_n;
      rec_held <= {rec_last, rec_data};
    end
  end

  always @(posedge clk) reset_between <= 1'b0;

  // fabric reset keeps the slave ready
  always @(posedge hclk) begin
    if (running && !hresetn && !hreadyout)
      fail("hreadyout is low while hresetn is low");
  end

  // AHB-Lite master
  bit ahb_after_reset = 1'b0;
  int foreign_waits = 0;

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output int waits);
    int count;
    bit error_first;
    // inputs change a little after the edge, so that the slave never samples them mid-update
    #0.1;
    if (foreign_waits > 0) begin
      // a transfer to another slave, whose data phase overlaps this address phase
      hsel = 1'b0;
      htrans = 2'b10;
      haddr = ~address;
      hwrite = !write;
      hsize = 3'd2;
      count = 0;
      do begin
        @(posedge hclk);
        count++;
        if (count > 1000) fail("AHB address phase never accepted");
      end while (!hreadyout);
      #0.1;
      foreign = 1'b1;
      foreign_ready = 1'b0;
      hwdata = ~wdata;
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    if (foreign_waits > 0) begin
      repeat (foreign_waits) @(posedge hclk);
      #0.1;
      foreign_ready = 1'b1;
    end
    count = 0;
    do begin
      @(posedge hclk);
      count++;
      if (count > 1000) fail("AHB address phase never accepted");
    end while (!hready);
    #0.1;
    foreign = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'h0;
    waits = 0;
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      if (hreadyout) break;
      if (hresp) error_first = 1'b1;
      waits++;
      if (waits > 1000) begin
        fail($sformatf("AHB transfer at %h never completed", address));
        break;
      end
    end
    rdata = hrdata;
    error = hresp;
    if (hresp && (waits != 1 || !error_first))
      fail($sformatf("ERROR response at %h is not two cycles", address));
    if (!hresp && waits != 0 && !ahb_after_reset)
      fail($sformatf("AHB transfer at %h took %0d wait states", address, waits));
    ahb_after_reset = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] rdata;
    bit error;
    int waits;
    ahb_transfer(address, 1'b1, data, size, rdata, error, waits);
    if (error) fail($sformatf("write to %h got an ERROR response", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb_transfer(address, 1'b0, 32'h0, 3'd2, data, error, waits);
    if (error) fail($sformatf("read of %h got an ERROR response", address));
  endtask

  // core reset, asserted and released between clk edges
  // with drop set the edge sender drops its queued bursts, all but one whose beat it presents
  task automatic core_reset(input int cycles, input logic [3:0] expect_valid, input bit drop);
    logic [3:0] seen;
    @(posedge clk);
    #(period_ns * 0.31);
    seen = {rec_valid, lvl_valid, iedge_valid, src_valid};
    if ((seen & expect_valid) != expect_valid)
      fail($sformatf("valid was not high on the links %b at the core reset (saw %b)", expect_valid, seen));
    rst_n = 1'b0;
    $display("core reset %0d at cycle %0d: valid %b (rec, lvl, iedge, src), %0d level and %0d reconstruction beats taken, inter-edge beat %0d",
             core_resets + 1, cycle, seen, lvl_index, rec_index, iedge_index);
    discarding = 1'b1;
    picture_started = 1'b0;
    discard_wait = 0;
    if (drop)
      iedge_drop_below = src_index;
    era++;
    core_resets++;
    reset_between = 1'b1;
    while (lvl_index < lvl_count && int'(lvl_mem[lvl_index][79:72]) < era) lvl_index++;
    while (rec_index < rec_count && int'(rec_mem[rec_index][143:136]) < era) rec_index++;
    rec_beat = 0;
    rec_start = -1;
    lvl_waiting = 1'b0;
    rec_waiting = 1'b0;
    #(period_ns * 0.2);
    if (src_ready || iedge_ready || lvl_valid || rec_valid)
      fail($sformatf("src_ready %b iedge_ready %b lvl_valid %b rec_valid %b after rst_n fell",
                     src_ready, iedge_ready, lvl_valid, rec_valid));
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b1;
    for (int link = 0; link < 4; link++) hold[link] = 1'b0;
  endtask

  // fabric reset, then a write and its read-back from the first cycle after release
  task automatic fabric_reset(input int cycles, input logic [11:0] address, input logic [31:0] data);
    fabric_assert();
    repeat (cycles - 1) @(posedge hclk);
    fabric_release(address, data);
  endtask

  task automatic fabric_assert();
    @(posedge hclk);
    #(hclk_period_ns * 0.27);
    hresetn = 1'b0;
    #(hclk_period_ns * 0.1);
    if (!hreadyout) fail("hreadyout is low after hresetn fell");
  endtask

  task automatic fabric_release(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit error;
    int waits;
    @(posedge hclk);
    #(hclk_period_ns * 0.61);
    hresetn = 1'b1;
    ahb_after_reset = 1'b1;
    ahb_transfer(address, 1'b1, data, 3'd2, value, error, waits);
    if (error) fail($sformatf("write to %h after the fabric reset got an ERROR response", address));
    $display("fabric reset at hclk cycle %0d: the write to %h took %0d wait states", hcycle, address, waits);
    ahb_after_reset = 1'b1;
    ahb_read(address, value);
    if (value !== data)
      fail($sformatf("register %h read %h after the fabric reset, expected %h", address, value, data));
  endtask

  // QP_OFFSET write whose data phase ends just after the read bound of the next fenced
  // intra header's fetch, which must therefore not see it
  task automatic fence(input logic [31:0] data);
    real start;
    while (!finished && headers_seen <= fence_next) @(posedge clk);
    start = header_stored[fence_next % HEADER_MAX] + FETCH_READ_CLK_CYCLES * period_ns
            + (FETCH_READ_HCLK_CYCLES - 1) * hclk_period_ns - 0.1;
    if ($realtime > start)
      fail($sformatf("the fence of intra header %0d came too late", fence_next));
    #(start - $realtime);
    ahb_write(12'h004, data, 3'd2);
    fence_next++;
  endtask

  // command sequencer
  bit figures = 1'b0;

  initial begin
    logic [127:0] command;
    int op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] value;
    bit error;
    int waits;
    longint start;

    #2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #0.9;
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    running = 1'b1;
    random_state = 32'h9E3779B9 ^ seed;
    repeat (4) @(posedge clk);

    for (command_index = 0; command_index < cmd_count && !finished; command_index++) begin
      command = cmd_mem[command_index];
      op = int'(command[31:0]);
      a = command[63:32];
      b = command[95:64];
      c = command[127:96];
      case (op)
        OP_END: begin
          while (!finished && (lvl_index < lvl_count || rec_index < rec_count || src_index < src_count))
            @(posedge clk);
          repeat (500) @(posedge clk);
          if (figures) begin
            $display("FIGURE mb_cycles %0d", mb_cycles);
            $display("FIGURE loop_cycles %0d", loop_cycles);
            if (mb_intervals == 0) fail("no macroblock interval was measured");
            if (mb_cycles > MB_CYCLES_MAX) fail($sformatf("a macroblock took %0d cycles", mb_cycles));
            if (loop_cycles > LOOP_CYCLES_MAX) fail($sformatf("a block loop took %0d cycles", loop_cycles));
          end
          if (!finished) begin
            $display("%0d levels beats, %0d macroblocks of levels and %0d of reconstruction in %0d cycles",
                     lvl_index, lvl_blocks, rec_blocks, cycle);
            $display("BENCH PASS");
            finished = 1'b1;
            $finish;
          end
        end
        OP_WAIT_CLK: repeat (a) @(posedge clk);
        OP_WAIT_HCLK: repeat (a) @(posedge hclk);
        OP_AHB_WRITE: ahb_write(a[11:0], b, c[2:0]);
        OP_AHB_READ: begin
          ahb_read(a[11:0], value);
          if ((value & c) !== b)
            fail($sformatf("register %h read %h, expected %h under mask %h", a[11:0], value, b, c));
        end
        OP_AHB_WRITE_ERROR: begin
          ahb_transfer(a[11:0], 1'b1, b, 3'd2, value, error, waits);
          if (!error) fail($sformatf("write to %h was not answered with ERROR", a[11:0]));
        end
        OP_AHB_READ_ERROR: begin
          ahb_transfer(a[11:0], 1'b0, 32'h0, 3'd2, value, error, waits);
          if (!error) fail($sformatf("read of %h was not answered with ERROR", a[11:0]));
          if (value !== 32'h0) fail($sformatf("read of %h returned %h with ERROR", a[11:0], value));
        end
        OP_RELEASE: released_barrier = int'(a);
        OP_WAIT_BARRIER:
          while (!finished && !(src_index < src_count && src_barrier(src_index) == int'(a) && !src_valid))
            @(posedge clk);
        OP_WAIT_OUTPUT:
          while (!finished && (lvl_index < int'(revision == "" ? a : c) || rec_index < int'(b))) @(posedge clk);
        OP_STALL: stall_level[a[1:0]] = int'(b);
        OP_HOLD: hold[a[1:0]] = b[0];
        OP_CORE_RESET: core_reset(int'(a), b[3:0], c[0]);
        OP_FABRIC_RESET: fabric_reset(int'(a), b[11:0], c);
        OP_WAIT_IDLE: begin
          start = hcycle;
          do begin
            ahb_read(12'h008, value);
            if (hcycle - start > 100000) fail("STATUS.busy never fell");
          end while (!finished && value[0]);
        end
        OP_FIGURES: figures = 1'b1;
        OP_WAIT_SOURCE: while (!finished && src_index < int'(a)) @(posedge clk);
        OP_WAIT_EDGES: while (!finished && iedge_index < int'(a)) @(posedge clk);
        OP_TEST_MODE: test_mode = a[0];
        OP_FOREIGN_WAITS: foreign_waits = int'(a);
        OP_FABRIC_ASSERT: fabric_assert();
        OP_FABRIC_RELEASE: fabric_release(a[11:0], b);
        OP_FENCE_ARM: begin
          fence_armed = a[0];
          fence_next = headers_seen;
        end
        OP_FENCE: fence(a);
        OP_WAIT_IEDGE_READY: while (!finished && !iedge_ready) @(posedge clk);
        default: fail($sformatf("unknown command %0d", op));
      endcase
    end
    if (!finished) fail("command list ended without END");
  end

endmodule
