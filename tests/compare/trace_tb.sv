`timescale 1ns / 1ps

module trace_tb;

  localparam int SRC_MAX = 16384;
  localparam int IEDGE_MAX = 8192;
  localparam int DRAIN_CYCLES = 500;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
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
  logic         lvl_first;
  logic         lvl_last;
  logic [63:0]  lvl_data;
  logic         rec_valid;
  logic         rec_last;
  logic [127:0] rec_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  imr dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(18'b0),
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
    .lvl_ready(1'b1),
    .lvl_first(lvl_first),
    .lvl_last(lvl_last),
    .lvl_data(lvl_data),
    .rec_valid(rec_valid),
    .rec_ready(1'b1),
    .rec_last(rec_last),
    .rec_data(rec_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(12'h0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'h0),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  // vectors
  logic [175:0] src_mem [SRC_MAX];
  logic [175:0] iedge_mem [IEDGE_MAX];
  logic [31:0]  meta_mem [8];

  string cases;
  string trace_name;
  int trace_file;
  int src_count;
  int iedge_count;
  int lvl_count;
  int rec_count;
  longint watchdog_cycles;
  int src_gap = 0;
  int iedge_gap = 0;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/workload";
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "trace.txt";
    $readmemh({cases, "/meta.hex"}, meta_mem);
    $readmemh({cases, "/src.hex"}, src_mem);
    $readmemh({cases, "/iedge.hex"}, iedge_mem);
    src_count = int'(meta_mem[0]);
    iedge_count = int'(meta_mem[1]);
    lvl_count = int'(meta_mem[2]);
    rec_count = int'(meta_mem[3]);
    watchdog_cycles = longint'(meta_mem[5]);
    if (src_count == 0 || src_count > SRC_MAX || iedge_count > IEDGE_MAX || watchdog_cycles == 0)
      $fatal(1, "cannot use the vectors in %s", cases);
    src_gap = int'(src_mem[0][175:160]);
    iedge_gap = int'(iedge_mem[0][175:160]);
    trace_file = $fopen(trace_name, "w");
    if (trace_file == 0)
      $fatal(1, "cannot write %s", trace_name);
    $display("vectors %s: %0d source beats, %0d edge beats, %0d level beats, %0d reconstruction beats",
             cases, src_count, iedge_count, lvl_count, rec_count);
  end

  // clocks, with the phases of the testbench
  real period_ns = 1.176;
  real hclk_period_ns = 2.5;

  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // resets
  bit running = 1'b0;

  initial begin
    #2;
    repeat (8) @(posedge hclk);
    #0.9;
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    running = 1'b1;
  end

  // source driver
  int src_index = 0;
  int iedge_index = 0;

  function automatic int edge_header(input int index);
    return int'(iedge_mem[index][159:144]);
  endfunction

  function automatic bit header_taken(input int header);
    return header < src_index || (src_valid && src_ready && header == src_index);
  endfunction

  // an inter header waits while a burst with its seq waits at the edge sender or is partly taken
  function automatic bit inter_held(input int header);
    if (!src_mem[header][128] || src_mem[header][117])
      return 1'b0;
    for (int index = iedge_index + int'(iedge_valid && iedge_ready); index < iedge_count; index++) begin
      if (edge_header(index) >= header)
        break;
      if (iedge_mem[index][135:132] == src_mem[header][121:118])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    int index;
    int gap;
    bit present;
    if (running) begin
      index = src_index;
      gap = src_gap;
      present = src_valid;
      if (src_valid && src_ready) begin
        index++;
        present = 1'b0;
        gap = index < src_count ? int'(src_mem[index][175:160]) : 0;
      end
      if (!present && index < src_count) begin
        if (gap > 0) begin
          gap--;
        end else if (!inter_held(index)) begin
          present = 1'b1;
          src_first <= src_mem[index][128];
          src_data <= src_mem[index][127:0];
        end
      end
      src_index <= index;
      src_gap <= gap;
      src_valid <= present;
    end
  end

  // inter-edge driver
  // a burst follows the take of its header at the source port, from the next cycle on
  always @(posedge clk) begin
    int index;
    int gap;
    bit present;
    if (running) begin
      index = iedge_index;
      gap = iedge_gap;
      present = iedge_valid;
      if (iedge_valid && iedge_ready) begin
        index++;
        present = 1'b0;
        gap = index < iedge_count ? int'(iedge_mem[index][175:160]) : 0;
      end
      if (!present && index < iedge_count) begin
        if (gap > 0) begin
          gap--;
        end else if (header_taken(edge_header(index))) begin
          present = 1'b1;
          iedge_first <= iedge_mem[index][128];
          iedge_seq <= iedge_mem[index][135:132];
          iedge_data <= iedge_mem[index][127:0];
        end
      end
      iedge_index <= index;
      iedge_gap <= gap;
      iedge_valid <= present;
    end
  end

  // output counts and end of run
  longint cycle = 0;
  int lvl_taken = 0;
  int rec_taken = 0;
  int drain = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (lvl_valid)
      lvl_taken <= lvl_taken + 1;
    if (rec_valid)
      rec_taken <= rec_taken + 1;
    if (drain < 0 && src_index >= src_count && lvl_taken >= lvl_count && rec_taken >= rec_count)
      drain <= DRAIN_CYCLES;
    else if (drain > 0)
      drain <= drain - 1;
    if (drain == 0) begin
      $fclose(trace_file);
      $display("TRACE DONE %0d cycles, %0d level and %0d reconstruction beats", cycle, lvl_taken, rec_taken);
      $finish;
    end
    if (drain < 0 && cycle > watchdog_cycles) begin
      $fclose(trace_file);
      $fatal(1, "TRACE INCOMPLETE after %0d cycles: %0d of %0d source, %0d of %0d level and %0d of %0d reconstruction beats",
             cycle, src_index, src_count, lvl_taken, lvl_count, rec_taken, rec_count);
    end
  end

  // ports are sampled mid-cycle, when every output has settled
  always @(negedge clk) begin
    $fwrite(trace_file, "%0d %b %b %b %b %b %h %b %b %h %b %b %h %h\n", cycle, src_ready, iedge_ready,
            lvl_valid, lvl_first, lvl_last, lvl_data, rec_valid, rec_last, rec_data, hreadyout, hresp, hrdata,
            scan_out);
  end

  // the requantizer's width as elaborated, for a compare at a stated width
`ifdef TRACE_LANES
  initial $display("TRACE LANES %0d", dut.RQ_LANES);
`endif

endmodule
