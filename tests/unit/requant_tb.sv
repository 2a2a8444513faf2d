module requant_tb #(
  parameter int RQ_LANES = 4
);

  localparam int GROUPS = 16 / RQ_LANES;
  localparam int MAX_UNITS = 2048;
  localparam int RECORD_BITS = 1120;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  logic                   rq_start;
  logic [1:0]             rq_kind;
  logic [5:0]             rq_qp;
  logic [15:0]            rq_lambda;
  logic [255:0]           rq_coef;
  logic                   rq_grp_valid;
  logic [1:0]             rq_grp_idx;
  logic [RQ_LANES*16-1:0] rq_grp_lvl;
  logic                   rq_done;
  logic                   rq_coded;
  logic [255:0]           rq_levels;
  logic [5:0]             dq_qp;
  logic [319:0]           dq_coef;

  requant #(.RQ_LANES(RQ_LANES)) u_requant (
    .clk          (clk),
    .rst_n        (rst_n),
    .rq_start     (rq_start),
    .rq_kind      (rq_kind),
    .rq_qp        (rq_qp),
    .rq_lambda    (rq_lambda),
    .rq_coef      (rq_coef),
    .rq_grp_valid (rq_grp_valid),
    .rq_grp_idx   (rq_grp_idx),
    .rq_grp_lvl   (rq_grp_lvl),
    .rq_done      (rq_done),
    .rq_coded     (rq_coded),
    .rq_levels    (rq_levels),
    .scan_en      (1'b0)
  );

  // the dequantizer takes the groups as the 4x4 loop gives them
  dequant #(.RQ_LANES(RQ_LANES)) u_dequant (
    .clk        (clk),
    .rst_n      (rst_n),
    .dq_clear   (rq_grp_valid && rq_grp_idx == 2'd0),
    .dq_en      (rq_grp_valid),
    .dq_grp_idx (rq_grp_idx),
    .dq_lvl     (rq_grp_lvl),
    .dq_qp      (dq_qp),
    .dq_coef    (dq_coef),
    .scan_en    (1'b0)
  );

  logic [RECORD_BITS-1:0] units [MAX_UNITS];
  logic [31:0]            count_word [1];
  int                     unit_count;

  function automatic logic [1:0] kind_of(int n);
    return 2'(units[n][1119:1116]);
  endfunction

  function automatic logic [5:0] qp_of(int n);
    return 6'(units[n][1115:1108]);
  endfunction

  function automatic logic [15:0] lambda_of(int n);
    return units[n][1107:1092];
  endfunction

  function automatic logic [255:0] coef_of(int n);
    return units[n][1091:836];
  endfunction

  function automatic logic [255:0] chosen_of(int n);
    return units[n][835:580];
  endfunction

  function automatic logic coded_of(int n);
    return units[n][576];
  endfunction

  function automatic logic [255:0] final_of(int n);
    return units[n][575:320];
  endfunction

  function automatic logic [319:0] terms_of(int n);
    return units[n][319:0];
  endfunction

  int cycle;
  int issue_cycle [MAX_UNITS];
  int issued;
  int errors;
  int group_unit;
  int group_index;
  int done_unit;
  int dequant_due;
  int dequant_unit;
  int dropped;
  int resets;
  logic [255:0] levels_held;
  logic rst_sampled;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_sampled <= rst_n;
  end

  // stimulus, back to back with occasional gaps
  initial begin
    string cases;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/unit_requant";
    $readmemh({cases, "/units.hex"}, units);
    $readmemh({cases, "/count.hex"}, count_word);
    unit_count = int'(count_word[0]);
    if (unit_count == 0 || unit_count > MAX_UNITS)
      $fatal(1, "bad unit count %0d", unit_count);
    cycle = 0;
    issued = 0;
    dropped = 0;
    resets = 0;
    rq_start = 1'b0;
    rq_kind = 2'd0;
    rq_qp = 6'd0;
    rq_lambda = 16'd0;
    rq_coef = '0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    while (issued < unit_count) begin
      rq_start = 1'b1;
      rq_kind = kind_of(issued);
      rq_qp = qp_of(issued);
      rq_lambda = lambda_of(issued);
      rq_coef = coef_of(issued);
      issue_cycle[issued] = cycle;
      issued++;
      @(posedge clk);
      #0.1;
      rq_start = 1'b0;
      rq_coef = {8{$urandom()}};
      rq_kind = 2'($urandom());
      rq_qp = 6'($urandom());
      rq_lambda = 16'($urandom());
      // a reset in the middle of a unit drops every unit in flight, and the
      // next unit starts in the first cycle after it
      if (issued % 400 == 0) begin
        repeat (issued % 3) begin
          @(posedge clk);
          #0.1;
        end
        rst_n = 1'b0;
        dropped = issued;
        resets++;
        repeat (3) begin
          @(posedge clk);
          #0.1;
        end
        rst_n = 1'b1;
        continue;
      end
      repeat (GROUPS - 1) begin
        @(posedge clk);
        #0.1;
      end
      if (($urandom() % 8) == 0) begin
        repeat ($urandom() % 3 + 1) begin
          @(posedge clk);
          #0.1;
        end
      end
    end
    repeat (12) @(posedge clk);
    if (group_unit != unit_count || done_unit != unit_count)
      $error("outputs stopped at unit %0d groups, %0d decisions of %0d", group_unit, done_unit, unit_count);
    if (errors == 0 && group_unit == unit_count && done_unit == unit_count)
      $display("PASS requant RQ_LANES=%0d units=%0d resets=%0d", RQ_LANES, unit_count, resets);
    else
      $error("FAIL requant RQ_LANES=%0d errors=%0d", RQ_LANES, errors);
    $finish;
  end

  // checks in the middle of each cycle
  initial begin
    group_unit = 0;
    group_index = 0;
    done_unit = 0;
    dequant_due = -1;
    dequant_unit = 0;
    errors = 0;
    levels_held = '0;
    forever begin
      @(negedge clk);
      if (!rst_sampled) begin
        if (rq_grp_valid !== 1'b0 || rq_done !== 1'b0 || rq_coded !== 1'b0) begin
          $error("outputs active in reset in cycle %0d", cycle);
          errors++;
        end
        group_unit = dropped;
        group_index = 0;
        done_unit = dropped;
        dequant_due = -1;
        continue;
      end
      if ($isunknown({rq_grp_valid, rq_done, rq_coded})) begin
        $error("control output unknown in cycle %0d", cycle);
        errors++;
      end

      // group levels before the decision
      if (group_unit < issued && cycle == issue_cycle[group_unit] + 4 + group_index) begin
        if (rq_grp_valid !== 1'b1 || rq_grp_idx !== 2'(group_index)) begin
          $error("unit %0d group %0d missing in cycle %0d", group_unit, group_index, cycle);
          errors++;
        end else if (rq_grp_lvl !== chosen_of(group_unit)[RQ_LANES*16*group_index +: RQ_LANES*16]) begin
          $error("unit %0d group %0d levels %h, model %h", group_unit, group_index, rq_grp_lvl,
                 chosen_of(group_unit)[RQ_LANES*16*group_index +: RQ_LANES*16]);
          errors++;
        end
        if (group_index == GROUPS - 1) begin
          dequant_due = cycle + 1;
          dequant_unit = group_unit;
          group_index = 0;
          group_unit++;
        end else begin
          group_index++;
        end
      end else if (rq_grp_valid !== 1'b0) begin
        $error("unexpected group in cycle %0d", cycle);
        errors++;
      end

      // unit decision
      if (done_unit < issued && cycle == issue_cycle[done_unit] + 3 + GROUPS) begin
        if (rq_done !== 1'b1) begin
          $error("unit %0d decision missing in cycle %0d", done_unit, cycle);
          errors++;
        end else if (rq_coded !== coded_of(done_unit) || rq_levels !== final_of(done_unit)) begin
          $error("unit %0d coded %b levels %h, model %b %h", done_unit, rq_coded, rq_levels,
                 coded_of(done_unit), final_of(done_unit));
          errors++;
        end
        levels_held = final_of(done_unit);
        done_unit++;
      end else if (rq_done !== 1'b0) begin
        $error("unexpected decision in cycle %0d", cycle);
        errors++;
      end else if (done_unit > 0 && rq_levels !== levels_held) begin
        $error("final levels not held in cycle %0d", cycle);
        errors++;
      end

      // dequantized terms, one cycle after the last group
      if (cycle == dequant_due && kind_of(dequant_unit) != 2'd2) begin
        if (dq_coef !== terms_of(dequant_unit)) begin
          $error("unit %0d dequantized %h, model %h", dequant_unit, dq_coef, terms_of(dequant_unit));
          errors++;
        end
      end
    end
  end

  // the dequantizer's qp follows the unit whose groups it takes
  int qp_unit = 0;

  always @(posedge clk) begin
    if (!rst_n)
      qp_unit <= dropped;
    else if (rq_grp_valid && rq_grp_idx == 2'(GROUPS - 1))
      qp_unit <= qp_unit + 1;
  end

  assign dq_qp = qp_of(qp_unit);

endmodule
