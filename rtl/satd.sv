module satd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         satd_en,
  input  logic [127:0] satd_src,
  input  logic [127:0] satd_pred,
  input  logic [15:0]  satd_lambda,
  input  logic [2:0]   satd_bits,
  input  logic [3:0]   satd_mode,
  input  logic         satd_first,
  input  logic         satd_cmp,
  output logic         satd_valid,
  output logic [15:0]  satd_value,
  output logic [17:0]  satd_cost,
  output logic [15:0]  best_mode4,
  input  logic         scan_en
);

  logic       gclk;
  logic [1:0] stage_valid;

  clock_gate u_gate (
    .clk     (clk),
    .en      (satd_en | (|stage_valid) | satd_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // candidate tags
  logic [14:0] rate [1:2];
  logic [3:0]  mode [1:3];
  logic        first [1:3];
  logic        compare [1:3];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid <= 2'd0;
      satd_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], satd_en};
      satd_valid <= stage_valid[1];
    end
  end

  always_ff @(posedge gclk) begin
    rate[1] <= 15'((19'(satd_lambda) * 19'(satd_bits)) >> 4);
    rate[2] <= rate[1];
    mode[1] <= satd_mode;
    mode[2] <= mode[1];
    mode[3] <= mode[2];
    first[1] <= satd_first;
    first[2] <= first[1];
    first[3] <= first[2];
    compare[1] <= satd_cmp;
    compare[2] <= compare[1];
    compare[3] <= compare[2];
  end

  // difference and horizontal pass
  logic signed [10:0] row_pass [0:15];

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic signed [8:0] diff [0:3];
    logic signed [9:0] sum01;
    logic signed [9:0] sum23;
    logic signed [9:0] dif01;
    logic signed [9:0] dif23;

    for (genvar c = 0; c < 4; c++) begin : g_diff
      assign diff[c] = $signed({1'b0, satd_src[8 * (4 * r + c) +: 8]}) - $signed({1'b0, satd_pred[8 * (4 * r + c) +: 8]});
    end

    assign sum01 = 10'(diff[0]) + 10'(diff[1]);
    assign sum23 = 10'(diff[2]) + 10'(diff[3]);
    assign dif01 = 10'(diff[0]) - 10'(diff[1]);
    assign dif23 = 10'(diff[2]) - 10'(diff[3]);

    always_ff @(posedge gclk) begin
      row_pass[4 * r] <= 11'(sum01) + 11'(sum23);
      row_pass[4 * r + 1] <= 11'(sum01) - 11'(sum23);
      row_pass[4 * r + 2] <= 11'(dif01) - 11'(dif23);
      row_pass[4 * r + 3] <= 11'(dif01) + 11'(dif23);
    end
  end

  // vertical pass and magnitude
  logic [12:0] magnitude [0:15];

  for (genvar c = 0; c < 4; c++) begin : g_col
    logic signed [11:0] sum01;
    logic signed [11:0] sum23;
    logic signed [11:0] dif01;
    logic signed [11:0] dif23;
    logic signed [12:0] coef [0:3];

    assign sum01 = 12'(row_pass[c]) + 12'(row_pass[4 + c]);
    assign sum23 = 12'(row_pass[8 + c]) + 12'(row_pass[12 + c]);
    assign dif01 = 12'(row_pass[c]) - 12'(row_pass[4 + c]);
    assign dif23 = 12'(row_pass[8 + c]) - 12'(row_pass[12 + c]);
    assign coef[0] = 13'(sum01) + 13'(sum23);
    assign coef[1] = 13'(sum01) - 13'(sum23);
    assign coef[2] = 13'(dif01) - 13'(dif23);
    assign coef[3] = 13'(dif01) + 13'(dif23);

    for (genvar k = 0; k < 4; k++) begin : g_abs
      always_ff @(posedge gclk) begin
        magnitude[4 * k + c] <= coef[k] < 0 ? 13'(-coef[k]) : 13'(coef[k]);
      end
    end
  end

  // sum and cost
  // The rounding of the sum is dropped because all 16 terms share the parity
  // of the residual's sum, so the sum of magnitudes is always even.
  logic [15:0] magnitude_sum;
  logic [16:0] cost_sum;

  always_comb begin
    magnitude_sum = 16'd0;
    for (int i = 0; i < 16; i++)
      magnitude_sum = magnitude_sum + 16'(magnitude[i]);
  end

  always_comb begin
    cost_sum = 17'(rate[2]) << 1;
    for (int i = 0; i < 16; i++)
      cost_sum = cost_sum + 17'(magnitude[i]);
  end

  always_ff @(posedge gclk) begin
    satd_value <= 16'(magnitude_sum >> 1);
    satd_cost <= 18'(cost_sum >> 1);
  end

  // running minimum
  logic [17:0] best_cost;
  logic        take;

  assign take = satd_valid & compare[3] & (first[3] | (satd_cost < best_cost));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      best_cost <= 18'd0;
      best_mode4 <= 16'd0;
    end else if (take) begin
      best_cost <= satd_cost;
      best_mode4 <= {4{mode[3]}};
    end
  end

endmodule
