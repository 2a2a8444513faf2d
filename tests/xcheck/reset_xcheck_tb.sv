`timescale 1ns/1ps

module reset_xcheck_tb;

  // expected values of a control output
  localparam int LOW = 0;
  localparam int HIGH = 1;
  localparam int KNOWN = 2;
  localparam int READY = 3;

  localparam int OUTPUTS = 9;
  localparam string NAMES [OUTPUTS] = '{
    "src_ready", "iedge_ready", "lvl_valid", "lvl_first", "lvl_last",
    "rec_valid", "rec_last", "hreadyout", "hresp"
  };
  localparam int RULES [OUTPUTS] = '{READY, READY, LOW, KNOWN, KNOWN, LOW, KNOWN, HIGH, LOW};
  localparam int FIRST_FABRIC = 7;

  // run length
  int reset_cycles = 8;
  int fabric_reset_cycles = 4;
  int settle_cycles = 2;
  int cycles = 500;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.588 clk = !clk;

  // the fabric clock starts off the core clock's grid, so no edges of the two ever meet
  initial begin
    #0.301;
    forever #1.25 hclk = !hclk;
  end

  // resets and idle inputs
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  wire [17:0] scan_out;
  wire        src_ready;
  wire        iedge_ready;
  wire        lvl_valid;
  wire        lvl_first;
  wire        lvl_last;
  wire [63:0] lvl_data;
  wire        rec_valid;
  wire        rec_last;
  wire [127:0] rec_data;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;

  imr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (18'd0),
    .scan_out    (scan_out),
    .src_valid   (1'b0),
    .src_ready   (src_ready),
    .src_first   (1'b0),
    .src_data    (128'd0),
    .iedge_valid (1'b0),
    .iedge_ready (iedge_ready),
    .iedge_first (1'b0),
    .iedge_seq   (4'd0),
    .iedge_data  (128'd0),
    .lvl_valid   (lvl_valid),
    .lvl_ready   (1'b1),
    .lvl_first   (lvl_first),
    .lvl_last    (lvl_last),
    .lvl_data    (lvl_data),
    .rec_valid   (rec_valid),
    .rec_ready   (1'b1),
    .rec_last    (rec_last),
    .rec_data    (rec_data),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       (12'd0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata)
  );

  wire [OUTPUTS-1:0] observed = {hresp, hreadyout, rec_last, rec_valid, lvl_last, lvl_first, lvl_valid,
                                 iedge_ready, src_ready};

  // cycle counts
  int clk_cycle = 0;
  int hclk_cycle = 0;
  int released_at = -1;
  realtime core_release = -1.0;
  realtime fabric_release = -1.0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // checks
  int samples [OUTPUTS];
  int high [OUTPUTS];
  int unknown [OUTPUTS];
  int wrong [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime first_wrong [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      high[i] = 0;
      unknown[i] = 0;
      wrong[i] = 0;
      first_unknown[i] = -1.0;
      first_wrong[i] = -1.0;
    end
  end

  // a ready must stay low until the second core clock edge after rst_n rises,
  // where the two-stage synchronizer lets go
  function automatic bit in_core_reset();
    return released_at < 0 || clk_cycle < released_at + 2;
  endfunction

  function automatic void check(int index);
    logic value;
    logic expected;
    value = observed[index];
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first_unknown[index] < 0) first_unknown[index] = $realtime;
      return;
    end
    if (value) high[index]++;
    case (RULES[index])
      LOW:     expected = 1'b0;
      HIGH:    expected = 1'b1;
      READY:   expected = in_core_reset() ? 1'b0 : value;
      default: expected = value;
    endcase
    if (value !== expected) begin
      wrong[index]++;
      if (first_wrong[index] < 0) first_wrong[index] = $realtime;
    end
  endfunction

  bit running = 1'b1;

  always @(negedge clk) begin
    if (running && clk_cycle >= settle_cycles) begin
      for (int i = 0; i < FIRST_FABRIC; i++) check(i);
    end
  end

  always @(negedge hclk) begin
    if (running && hclk_cycle >= settle_cycles) begin
      for (int i = FIRST_FABRIC; i < OUTPUTS; i++) check(i);
    end
  end

  // reset sequence
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("cycles=%d", cycles));
    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        released_at = clk_cycle;
        core_release = $realtime;
      end
      begin
        repeat (fabric_reset_cycles) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        fabric_release = $realtime;
      end
    join
    repeat (cycles) @(posedge clk);
    @(posedge clk);
    running = 1'b0;
    report();
    $finish;
  end

  task automatic report();
    int failures = 0;
    $display("xcheck release rst_n %0.3f hresetn %0.3f end %0.3f", core_release, fabric_release, $realtime);
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("xcheck %s samples %0d high %0d unknown %0d first %0.3f wrong %0d first %0.3f",
               NAMES[i], samples[i], high[i], unknown[i], first_unknown[i], wrong[i], first_wrong[i]);
      if (unknown[i] != 0 || wrong[i] != 0 || samples[i] == 0) failures++;
    end
    if (failures != 0) $error("%0d control outputs unknown or off their idle value", failures);
  endtask

endmodule
