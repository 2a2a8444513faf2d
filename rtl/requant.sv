module requant #(
  parameter int RQ_LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rq_start,
  input  logic [1:0]             rq_kind,
  input  logic [5:0]             rq_qp,
  input  logic [15:0]            rq_lambda,
  input  logic [255:0]           rq_coef,
  output logic                   rq_grp_valid,
  output logic [1:0]             rq_grp_idx,
  output logic [RQ_LANES*16-1:0] rq_grp_lvl,
  output logic                   rq_done,
  output logic                   rq_coded,
  output logic [255:0]           rq_levels,
  input  logic                   scan_en
);

  localparam int LANES = RQ_LANES;
  localparam int GROUPS = 16 / RQ_LANES;
  localparam logic [1:0] KIND_AC = 2'd1;
  localparam logic [1:0] KIND_DC = 2'd2;

  function automatic logic [3:0] zigzag(input int k);
    case (k)
      0:       zigzag = 4'd0;
      1:       zigzag = 4'd1;
      2:       zigzag = 4'd4;
      3:       zigzag = 4'd8;
      4:       zigzag = 4'd5;
      5:       zigzag = 4'd2;
      6:       zigzag = 4'd3;
      7:       zigzag = 4'd6;
      8:       zigzag = 4'd9;
      9:       zigzag = 4'd12;
      10:      zigzag = 4'd13;
      11:      zigzag = 4'd10;
      12:      zigzag = 4'd7;
      13:      zigzag = 4'd11;
      14:      zigzag = 4'd14;
      default: zigzag = 4'd15;
    endcase
  endfunction

  function automatic logic [1:0] scale_class(input logic [3:0] raster);
    if (!raster[2] && !raster[0])
      scale_class = 2'd0;
    else if (raster[2] && raster[0])
      scale_class = 2'd1;
    else
      scale_class = 2'd2;
  endfunction

  function automatic logic [13:0] mf_value(input logic [2:0] rem, input logic [1:0] scale);
    case ({rem, scale})
      {3'd0, 2'd0}: mf_value = 14'd13107;
      {3'd0, 2'd1}: mf_value = 14'd5243;
      {3'd0, 2'd2}: mf_value = 14'd8066;
      {3'd1, 2'd0}: mf_value = 14'd11916;
      {3'd1, 2'd1}: mf_value = 14'd4660;
      {3'd1, 2'd2}: mf_value = 14'd7490;
      {3'd2, 2'd0}: mf_value = 14'd10082;
      {3'd2, 2'd1}: mf_value = 14'd4194;
      {3'd2, 2'd2}: mf_value = 14'd6554;
      {3'd3, 2'd0}: mf_value = 14'd9362;
      {3'd3, 2'd1}: mf_value = 14'd3647;
      {3'd3, 2'd2}: mf_value = 14'd5825;
      {3'd4, 2'd0}: mf_value = 14'd8192;
      {3'd4, 2'd1}: mf_value = 14'd3355;
      {3'd4, 2'd2}: mf_value = 14'd5243;
      {3'd5, 2'd0}: mf_value = 14'd7282;
      {3'd5, 2'd1}: mf_value = 14'd2893;
      default:      mf_value = 14'd4559;
    endcase
  endfunction

  function automatic logic [3:0] bit_length(input logic [12:0] value);
    bit_length = 4'd0;
    for (int b = 0; b < 13; b++) begin
      if (value[b])
        bit_length = 4'(b + 1);
    end
  endfunction

  function automatic logic [4:0] product_length(input logic [27:0] value);
    product_length = 5'd0;
    for (int b = 0; b < 28; b++) begin
      if (value[b])
        product_length = 5'(b + 1);
    end
  endfunction

  function automatic logic [19:0] majority(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    logic [20:0] carries;
    carries = (a & b) | (a & c) | (b & c);
    majority = carries[19:0];
  endfunction

  function automatic logic [6:0] zero_threshold(input logic [18:0] rate_hi, input logic [18:0] rate_lo);
    logic [14:0] rate_gap;
    rate_gap = rate_hi[18:4] - rate_lo[18:4];
    if (rate_gap[14:8] > 7'd63)
      zero_threshold = 7'd127;
    else
      zero_threshold = 7'd64 + rate_gap[14:8];
  endfunction

  // group issue

  logic [1:0]  issue_count;
  logic        s1_valid;
  logic [1:0]  s1_group;
  logic [1:0]  s1_kind;
  logic [5:0]  s1_qp;
  logic [15:0] s1_lambda;
  logic [1:0]  unit_kind;
  logic [5:0]  unit_qp;
  logic [15:0] unit_lambda;
  logic [13:0] unit_mf [3];
  logic [2:0]  start_qp_rem;
  logic        gclk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_count <= 2'd0;
    else if (rq_start)
      issue_count <= 2'd1;
    else if (issue_count == 2'(GROUPS - 1))
      issue_count <= 2'd0;
    else if (issue_count != 2'd0)
      issue_count <= issue_count + 2'd1;
  end

  assign start_qp_rem = 3'(rq_qp % 6);

  always_ff @(posedge gclk) begin
    if (rq_start) begin
      unit_kind <= rq_kind;
      unit_qp <= rq_qp;
      unit_lambda <= rq_lambda;
      for (int n = 0; n < 3; n++)
        unit_mf[n] <= mf_value(start_qp_rem, 2'(n));
    end
  end

  assign s1_valid = rq_start | (issue_count != 2'd0);
  assign s1_group = rq_start ? 2'd0 : issue_count;
  assign s1_kind = rq_start ? rq_kind : unit_kind;
  assign s1_qp = rq_start ? rq_qp : unit_qp;
  assign s1_lambda = rq_start ? rq_lambda : unit_lambda;

  // stage 1: scaling product

  logic [3:0]  s1_qp_per;
  logic [18:0] s1_lambda5;
  logic [18:0] s1_lambda6;
  logic [6:0]  s1_zero_threshold [4];
  logic [6:0]  s1_pow_threshold;
  logic [6:0]  s1_pow_threshold_up;
  logic [27:0] s1_product [LANES];
  logic        s1_negative [LANES];
  logic        s1_active [LANES];

  assign s1_qp_per = 4'(s1_qp / 6);

  // lo + 1 wins exactly when e passes a threshold, because (128 - e)^2 - e^2
  // is 256 (64 - e) and the rate gap is fixed by lambda, lo and the context

  // lo = 0, by context
  assign s1_lambda5 = {s1_lambda, 2'b00} + 19'(s1_lambda);
  assign s1_lambda6 = {s1_lambda, 2'b00} + {s1_lambda, 1'b0};
  assign s1_zero_threshold[0] = zero_threshold(19'({s1_lambda, 2'b00}), 19'(s1_lambda));
  assign s1_zero_threshold[1] = zero_threshold(s1_lambda5, 19'(s1_lambda));
  assign s1_zero_threshold[2] = zero_threshold(s1_lambda5, {2'b00, s1_lambda, 1'b0});
  assign s1_zero_threshold[3] = zero_threshold(s1_lambda6, {2'b00, s1_lambda, 1'b0});

  // lo = 2^L - 1, where the rate grows by two
  assign s1_pow_threshold = 7'd64 + 7'(s1_lambda[15:11]);
  assign s1_pow_threshold_up = 7'd64 + 7'(s1_lambda[15:11]) + 7'(&s1_lambda[10:3]);

  // the operands of groups after the first are lined up a cycle ahead, so
  // the product starts from a two-way choice
  for (genvar i = 0; i < LANES; i++) begin : g_s1
    logic [15:0] next_coef;
    logic [13:0] next_mf;
    logic [15:0] start_coef;
    logic        start_active;
    logic [15:0] coef;
    logic [13:0] mf;
    logic        active;
    logic [13:0] magnitude;

    always_comb begin
      start_coef = rq_coef[16*zigzag(i) +: 16];
      start_active = 1'b1;
      if (rq_kind == KIND_DC) begin
        start_coef = rq_coef[16*i +: 16];
        start_active = (i < 4);
      end else if (rq_kind == KIND_AC) begin
        start_active = (i != 0);
      end
    end

    if (GROUPS == 2) begin : g_two
      localparam bit DC_PRODUCT = (i > 0) && (i < 4);
      logic        ahead;
      logic [15:0] any_coef;
      logic [13:0] any_mf;
      logic [27:0] any_product;
      logic [27:0] dc_product;
      logic        dc_start;

      always_ff @(posedge gclk) begin
        if (rq_start) begin
          next_coef <= rq_coef[16*zigzag(LANES+i) +: 16];
          next_mf <= mf_value(start_qp_rem, scale_class(zigzag(LANES+i)));
        end
      end

      // the operands are chosen by the local group count, and the kind is
      // applied after the product, so neither rq_start nor rq_kind reaches
      // the multiplier
      assign ahead = (issue_count != 2'd0);
      assign any_coef = ahead ? next_coef : rq_coef[16*zigzag(i) +: 16];
      assign any_mf = ahead ? next_mf : mf_value(start_qp_rem, scale_class(zigzag(i)));
      assign any_product = 14'(any_coef[13:0] ^ {14{any_coef[15]}}) * any_mf + (any_coef[15] ? 28'(any_mf) : 28'd0);

      // chroma dc lanes that differ from the scan order or the scale class
      if (DC_PRODUCT) begin : g_dc
        logic [15:0] dc_coef;
        logic [13:0] dc_mf;

        assign dc_coef = rq_coef[16*i +: 16];
        assign dc_mf = mf_value(start_qp_rem, 2'd0);
        assign dc_product = 14'(dc_coef[13:0] ^ {14{dc_coef[15]}}) * dc_mf + (dc_coef[15] ? 28'(dc_mf) : 28'd0);
        assign dc_start = rq_start & (rq_kind == KIND_DC);
      end else begin : g_scan
        assign dc_product = any_product;
        assign dc_start = 1'b0;
      end

      assign coef = dc_start ? rq_coef[16*i +: 16] : any_coef;
      assign active = rq_start ? start_active : (unit_kind != KIND_DC);
      assign s1_negative[i] = active & coef[15];
      assign s1_active[i] = active;
      assign s1_product[i] = !active ? 28'd0 : dc_start ? dc_product : any_product;
    end else begin : g_four
      logic [15:0] later_coef [2];

      always_ff @(posedge gclk) begin
        if (rq_start) begin
          next_coef <= rq_coef[16*zigzag(LANES+i) +: 16];
          next_mf <= mf_value(start_qp_rem, scale_class(zigzag(LANES+i)));
          later_coef[0] <= rq_coef[16*zigzag(2*LANES+i) +: 16];
          later_coef[1] <= rq_coef[16*zigzag(3*LANES+i) +: 16];
        end else if (issue_count == 2'd1) begin
          next_coef <= later_coef[0];
          next_mf <= unit_mf[scale_class(zigzag(2*LANES+i))];
        end else if (issue_count == 2'd2) begin
          next_coef <= later_coef[1];
          next_mf <= unit_mf[scale_class(zigzag(3*LANES+i))];
        end
      end

      assign coef = rq_start ? start_coef : next_coef;
      assign mf = rq_start ? mf_value(start_qp_rem, (rq_kind == KIND_DC) ? 2'd0 : scale_class(zigzag(i))) : next_mf;
      assign active = rq_start ? start_active : (unit_kind != KIND_DC);

      // |w| * MF as (~w) * MF + MF for negative w, so no negation precedes the product
      assign magnitude = active ? (coef[13:0] ^ {14{coef[15]}}) : 14'd0;
      assign s1_negative[i] = active & coef[15];
      assign s1_active[i] = active;
      assign s1_product[i] = magnitude * mf + (s1_negative[i] ? 28'(mf) : 28'd0);
    end
  end

  logic        s2_valid;
  logic [1:0]  s2_group;
  logic [3:0]  s2_shift;
  logic [15:0] s2_lambda;
  logic [6:0]  s2_zero_threshold [4];
  logic [6:0]  s2_pow_threshold;
  logic [6:0]  s2_pow_threshold_up;
  logic [27:0] s2_product [LANES];
  logic        s2_negative [LANES];
  logic        s2_active [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge gclk) begin
    if (s1_valid) begin
      s2_group <= s1_group;
      s2_shift <= s1_qp_per + 4'(s1_kind == KIND_DC);
      s2_lambda <= s1_lambda;
      s2_pow_threshold <= s1_pow_threshold;
      s2_pow_threshold_up <= s1_pow_threshold_up;
      for (int k = 0; k < 4; k++)
        s2_zero_threshold[k] <= s1_zero_threshold[k];
      for (int i = 0; i < LANES; i++) begin
        s2_product[i] <= s1_product[i];
        s2_negative[i] <= s1_negative[i];
        s2_active[i] <= s1_active[i];
      end
    end
  end

  // stage 2: level candidates, distortions and context decisions

  logic [12:0] s2_lo [LANES];
  logic [11:0] s2_ez [LANES];
  logic [13:0] s2_distortion_lo [LANES];
  logic [14:0] s2_distortion_hi [LANES];
  logic [19:0] s2_rate_len [LANES];
  logic        s2_lo_nonzero [LANES];
  logic        s2_lo_pow [LANES];
  logic [3:0]  s2_choose [LANES];
  logic [18:0] s2_lambda3;
  logic [18:0] s2_lambda5;

  assign s2_lambda3 = 19'({s2_lambda, 1'b0}) + 19'(s2_lambda);
  assign s2_lambda5 = {s2_lambda, 2'b00} + 19'(s2_lambda);

  for (genvar i = 0; i < LANES; i++) begin : g_s2
    logic [19:0] scaled;
    logic [6:0]  e;
    logic [7:0]  e_hi;
    logic [3:0]  length;
    logic [3:0]  rate_low [3];
    logic        rate_carry [3];

    assign scaled = 20'(s2_product[i] >> (5'd8 + 5'(s2_shift)));
    assign s2_lo[i] = scaled[19:7];
    assign e = scaled[6:0];
    assign s2_ez[i] = (scaled[19:12] != 8'd0) ? 12'd4095 : scaled[11:0];
    // at eight lanes the length of lo is that of the product less the shift,
    // so the rate's multiplier does not wait for the shifter
    if (LANES == 8) begin : g_length
      logic [5:0] excess;

      assign excess = 6'(product_length(s2_product[i])) - 6'(5'd15 + 5'(s2_shift));
      assign length = excess[5] ? 4'd0 : excess[3:0];
    end else begin : g_lo_length
      assign length = bit_length(s2_lo[i]);
    end
    assign s2_lo_nonzero[i] = (s2_lo[i] != 13'd0);
    assign s2_lo_pow[i] = &(~s2_lo[i][12:1] | s2_lo[i][11:0]);
    assign s2_rate_len[i] = s2_lambda * length;
    assign e_hi = 8'd128 - 8'(e);
    assign s2_distortion_lo[i] = e * e;
    assign s2_distortion_hi[i] = 15'(e_hi) * 15'(e_hi);

    // for lo = 2^L - 1 the two rates differ by 2 * lambda, and whether the
    // floor gains one more step depends on the low bits of lambda * R(lo)
    for (genvar n = 0; n < 3; n++) begin : g_class
      logic [3:0] rate;
      logic [4:0] low_sum;
      assign rate = 4'(n + 2) + {length[2:0], 1'b0};
      assign rate_low[n] = 4'(s2_lambda[3:0] * rate);
      assign low_sum = 5'(rate_low[n]) + {1'b0, s2_lambda[2:0], 1'b0};
      assign rate_carry[n] = low_sum[4];
    end

    for (genvar t = 0; t < 4; t++) begin : g_context
      localparam int N_CLASS = (t == 0) ? 0 : (t == 3) ? 2 : 1;
      logic [6:0] threshold;
      always_comb begin
        if (!s2_lo_nonzero[i])
          threshold = s2_zero_threshold[t];
        else if (s2_lo_pow[i])
          threshold = rate_carry[N_CLASS] ? s2_pow_threshold_up : s2_pow_threshold;
        else
          threshold = 7'd64;
      end
      assign s2_choose[i][t] = (e > threshold);
    end
  end

  logic        s3_valid;
  logic [1:0]  s3_group;
  logic [15:0] s3_lambda;
  logic [18:0] s3_lambda3;
  logic [18:0] s3_lambda5;
  logic [12:0] s3_lo [LANES];
  logic [11:0] s3_ez [LANES];
  logic [13:0] s3_distortion_lo [LANES];
  logic [14:0] s3_distortion_hi [LANES];
  logic [19:0] s3_rate_len [LANES];
  logic        s3_lo_nonzero [LANES];
  logic        s3_lo_pow [LANES];
  logic [3:0]  s3_choose [LANES];
  logic        s3_negative [LANES];
  logic        s3_active [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge gclk) begin
    if (s2_valid) begin
      s3_group <= s2_group;
      s3_lambda <= s2_lambda;
      s3_lambda3 <= s2_lambda3;
      s3_lambda5 <= s2_lambda5;
      for (int i = 0; i < LANES; i++) begin
        s3_lo[i] <= s2_lo[i];
        s3_ez[i] <= s2_ez[i];
        s3_distortion_lo[i] <= s2_distortion_lo[i];
        s3_distortion_hi[i] <= s2_distortion_hi[i];
        s3_rate_len[i] <= s2_rate_len[i];
        s3_lo_nonzero[i] <= s2_lo_nonzero[i];
        s3_lo_pow[i] <= s2_lo_pow[i];
        s3_choose[i] <= s2_choose[i];
        s3_negative[i] <= s2_negative[i];
        s3_active[i] <= s2_active[i];
      end
    end
  end

  // stage 3: costs and the group's outcome for every incoming context

  logic [17:0] s3_cost [LANES][4];
  logic [1:0]  s3_next [LANES][4];
  logic [20:0] s3_group_sum [4];
  logic [20:0] s3_group_carry [4];
  logic [1:0]  s3_context_out [4];
  logic [LANES-1:0] s3_round_up [4];
  logic [26:0] s3_skip_cost;
  logic [15:0] s3_level_lo [LANES];
  logic [15:0] s3_level_hi [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_s3
    logic [18:0] base_lo [4];
    logic [18:0] base_hi [4];
    logic [21:0] sum_lo [4];
    logic [21:0] sum_hi [4];

    // lambda * R with R = N[t] + 2 length(v), or Z[t] for a zero magnitude
    always_comb begin
      if (s3_lo_nonzero[i]) begin
        base_lo[0] = {2'b00, s3_lambda, 1'b0};
        base_lo[1] = s3_lambda3;
        base_lo[2] = s3_lambda3;
        base_lo[3] = {1'b0, s3_lambda, 2'b00};
      end else begin
        base_lo[0] = 19'(s3_lambda);
        base_lo[1] = 19'(s3_lambda);
        base_lo[2] = {2'b00, s3_lambda, 1'b0};
        base_lo[3] = {2'b00, s3_lambda, 1'b0};
      end
      if (s3_lo_pow[i]) begin
        base_hi[0] = {1'b0, s3_lambda, 2'b00};
        base_hi[1] = s3_lambda5;
        base_hi[2] = s3_lambda5;
        base_hi[3] = {s3_lambda3[17:0], 1'b0};
      end else begin
        base_hi[0] = {2'b00, s3_lambda, 1'b0};
        base_hi[1] = s3_lambda3;
        base_hi[2] = s3_lambda3;
        base_hi[3] = {1'b0, s3_lambda, 2'b00};
      end
    end

    for (genvar t = 0; t < 4; t++) begin : g_context
      assign sum_lo[t] = {4'd0, s3_distortion_lo[i], 4'd0} + {1'b0, s3_rate_len[i], 1'b0} + 22'(base_lo[t]);
      assign sum_hi[t] = {3'd0, s3_distortion_hi[i], 4'd0} + {1'b0, s3_rate_len[i], 1'b0} + 22'(base_hi[t]);
      assign s3_cost[i][t] = !s3_active[i] ? 18'd0 : s3_choose[i][t] ? sum_hi[t][21:4] : sum_lo[t][21:4];
      assign s3_next[i][t] = (t == 3) ? 2'd3 : 2'(t) + 2'(s3_active[i] & (s3_lo_nonzero[i] | s3_choose[i][t]));
    end

    assign s3_level_lo[i] = s3_negative[i] ? -16'(s3_lo[i]) : 16'(s3_lo[i]);
    assign s3_level_hi[i] = s3_negative[i] ? ~16'(s3_lo[i]) : 16'(s3_lo[i]) + 16'd1;
  end

  // each block of four lanes is resolved for every incoming context, and the
  // sums stay in carry-save form until stage 4
  localparam int BLOCKS = LANES / 4;

  logic [20:0] block_sum [BLOCKS][4];
  logic [20:0] block_carry [BLOCKS][4];
  logic [1:0]  block_context [BLOCKS][4];
  logic [3:0]  block_round_up [BLOCKS][4];

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    for (genvar c = 0; c < 4; c++) begin : g_context
      logic [1:0]  context_at [5];
      logic [20:0] cost [4];
      logic [20:0] first_sum;
      logic [20:0] first_carry;

      always_comb begin
        context_at[0] = 2'(c);
        for (int j = 0; j < 4; j++) begin
          context_at[j+1] = s3_next[4*b+j][context_at[j]];
          cost[j] = 21'(s3_cost[4*b+j][context_at[j]]);
          block_round_up[b][c][j] = s3_active[4*b+j] & s3_choose[4*b+j][context_at[j]];
        end
      end

      assign first_sum = cost[0] ^ cost[1] ^ cost[2];
      assign first_carry = {majority(cost[0], cost[1], cost[2]), 1'b0};
      assign block_sum[b][c] = first_sum ^ first_carry ^ cost[3];
      assign block_carry[b][c] = {majority(first_sum, first_carry, cost[3]), 1'b0};
      assign block_context[b][c] = context_at[4];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_speculate
    if (BLOCKS == 1) begin : g_one
      assign s3_group_sum[c] = block_sum[0][c];
      assign s3_group_carry[c] = block_carry[0][c];
      assign s3_context_out[c] = block_context[0][c];
      assign s3_round_up[c] = block_round_up[0][c];
    end else begin : g_two
      logic [1:0]  middle;
      logic [20:0] first_sum;
      logic [20:0] first_carry;

      assign middle = block_context[0][c];
      assign first_sum = block_sum[0][c] ^ block_carry[0][c] ^ block_sum[1][middle];
      assign first_carry = {majority(block_sum[0][c], block_carry[0][c], block_sum[1][middle]), 1'b0};
      assign s3_group_sum[c] = first_sum ^ first_carry ^ block_carry[1][middle];
      assign s3_group_carry[c] = {majority(first_sum, first_carry, block_carry[1][middle]), 1'b0};
      assign s3_context_out[c] = block_context[1][middle];
      assign s3_round_up[c] = {block_round_up[1][middle], block_round_up[0][c]};
    end
  end

  always_comb begin
    s3_skip_cost = 27'd0;
    for (int i = 0; i < 4; i++)
      s3_skip_cost = s3_skip_cost + 27'(24'(s3_ez[i]) * 24'(s3_ez[i]));
  end

  // at eight lanes the skip cost is summed as two halves of four lanes, which
  // stage 4 subtracts one after the other
  if (LANES == 8) begin : g_skip_upper
    logic [25:0] upper_cost;
    logic [25:0] s4_skip_upper;

    always_comb begin
      upper_cost = 26'd0;
      for (int i = 4; i < 8; i++)
        upper_cost = upper_cost + 26'(24'(s3_ez[i]) * 24'(s3_ez[i]));
    end

    always_ff @(posedge gclk) begin
      if (s3_valid)
        s4_skip_upper <= upper_cost;
    end
  end

  logic        s4_valid;
  logic [1:0]  s4_group;
  logic [11:0] s4_lambda_skip;
  logic [20:0] s4_group_sum [4];
  logic [20:0] s4_group_carry [4];
  logic [1:0]  s4_context_out [4];
  logic [LANES-1:0] s4_round_up [4];
  logic [26:0] s4_skip_cost;
  logic [15:0] s4_level_lo [LANES];
  logic [15:0] s4_level_hi [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge gclk) begin
    if (s3_valid) begin
      s4_group <= s3_group;
      s4_lambda_skip <= s3_lambda[15:4];
      s4_skip_cost <= s3_skip_cost;
      for (int k = 0; k < 4; k++) begin
        s4_group_sum[k] <= s3_group_sum[k];
        s4_group_carry[k] <= s3_group_carry[k];
        s4_context_out[k] <= s3_context_out[k];
        s4_round_up[k] <= s3_round_up[k];
      end
      for (int i = 0; i < LANES; i++) begin
        s4_level_lo[i] <= s3_level_lo[i];
        s4_level_hi[i] <= s3_level_hi[i];
      end
    end
  end

  // clock gate
  // the valid chain and the output flags stay on the free clock, because they
  // must clear while the unit is idle
  logic active;

  assign active = s1_valid | s2_valid | s3_valid | s4_valid;

  clock_gate u_gate (
    .clk     (clk),
    .en      (active | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // stage 4: select with the real context, accumulate and decide

  logic [1:0]  context_q;
  logic [29:0] margin_q;
  logic [1:0]  context_in;
  logic [29:0] margin_in;
  logic [29:0] margin_next;
  logic [1:0]  context_next;
  logic [LANES-1:0] round_up;
  logic [15:0] level [LANES];
  logic        last;
  logic        coded;
  logic [15:0] held [16-LANES];
  logic [255:0] final_levels;

  // the margin is coding cost minus skip cost, so a negative sum codes the unit
  assign context_in = (s4_group == 2'd0) ? 2'd0 : context_q;
  assign margin_in = (s4_group == 2'd0) ? -30'(s4_lambda_skip) : margin_q;
  if (LANES == 8) begin : g_margin_eight
    assign margin_next = margin_in + 30'(s4_group_sum[context_in]) + 30'(s4_group_carry[context_in]) - 30'(s4_skip_cost) - 30'(g_skip_upper.s4_skip_upper);
  end else begin : g_margin_four
    assign margin_next = margin_in + 30'(s4_group_sum[context_in]) + 30'(s4_group_carry[context_in]) - 30'(s4_skip_cost);
  end
  assign context_next = s4_context_out[context_in];
  assign round_up = s4_round_up[context_in];
  assign last = (s4_group == 2'(GROUPS - 1));
  assign coded = (context_next != 2'd0) & margin_next[29];

  for (genvar i = 0; i < LANES; i++) begin : g_level
    assign level[i] = round_up[i] ? s4_level_hi[i] : s4_level_lo[i];
    assign final_levels[16*(16-LANES+i) +: 16] = level[i];
  end

  for (genvar k = 0; k < 16 - LANES; k++) begin : g_held
    always_ff @(posedge gclk) begin
      if (s4_valid && s4_group == 2'(k / LANES))
        held[k] <= level[k % LANES];
    end
    assign final_levels[16*k +: 16] = held[k];
  end

  always_ff @(posedge gclk) begin
    if (s4_valid) begin
      context_q <= context_next;
      margin_q <= margin_next;
    end
  end

  // outputs

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_grp_valid <= 1'b0;
      rq_done <= 1'b0;
      rq_coded <= 1'b0;
    end else begin
      rq_grp_valid <= s4_valid;
      rq_done <= s4_valid & last;
      if (s4_valid && last)
        rq_coded <= coded;
    end
  end

  always_ff @(posedge gclk) begin
    if (s4_valid) begin
      rq_grp_idx <= s4_group;
      for (int i = 0; i < LANES; i++)
        rq_grp_lvl[16*i +: 16] <= level[i];
    end
  end

  // a decision that meets a reset is dropped, so the held levels change only with rq_done
  always_ff @(posedge gclk) begin
    if (rst_n && s4_valid && last)
      rq_levels <= coded ? final_levels : 256'd0;
  end

  assert property (@(posedge clk) disable iff (!rst_n) rq_start |-> (issue_count == 2'd0));

endmodule
