module fwd_xform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fx_en,
  input  logic [127:0] fx_src,
  input  logic [127:0] fx_pred,
  output logic [255:0] fx_coef,
  input  logic         dc_en,
  input  logic [63:0]  dc_in,
  output logic [63:0]  dc_out,
  input  logic         scan_en
);

  logic gclk;
  logic row_valid;

  clock_gate u_gate (
    .clk     (clk),
    .en      (fx_en | row_valid | dc_en | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= fx_en;
  end

  // residual and row transform
  logic signed [11:0] row_coef [0:15];

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic signed [8:0] residual [0:3];
    logic signed [9:0] sum03;
    logic signed [9:0] sum12;
    logic signed [9:0] dif03;
    logic signed [9:0] dif12;

    for (genvar c = 0; c < 4; c++) begin : g_residual
      assign residual[c] = $signed({1'b0, fx_src[8 * (4 * r + c) +: 8]}) - $signed({1'b0, fx_pred[8 * (4 * r + c) +: 8]});
    end

    assign sum03 = 10'(residual[0]) + 10'(residual[3]);
    assign sum12 = 10'(residual[1]) + 10'(residual[2]);
    assign dif03 = 10'(residual[0]) - 10'(residual[3]);
    assign dif12 = 10'(residual[1]) - 10'(residual[2]);

    always_ff @(posedge gclk) begin
      row_coef[4 * r] <= 12'(sum03) + 12'(sum12);
      row_coef[4 * r + 1] <= (12'(dif03) <<< 1) + 12'(dif12);
      row_coef[4 * r + 2] <= 12'(sum03) - 12'(sum12);
      row_coef[4 * r + 3] <= 12'(dif03) - (12'(dif12) <<< 1);
    end
  end

  // column transform
  for (genvar c = 0; c < 4; c++) begin : g_col
    logic signed [12:0] sum03;
    logic signed [12:0] sum12;
    logic signed [12:0] dif03;
    logic signed [12:0] dif12;

    assign sum03 = 13'(row_coef[c]) + 13'(row_coef[12 + c]);
    assign sum12 = 13'(row_coef[4 + c]) + 13'(row_coef[8 + c]);
    assign dif03 = 13'(row_coef[c]) - 13'(row_coef[12 + c]);
    assign dif12 = 13'(row_coef[4 + c]) - 13'(row_coef[8 + c]);

    always_ff @(posedge gclk) begin
      fx_coef[16 * c +: 16] <= 16'(sum03) + 16'(sum12);
      fx_coef[16 * (4 + c) +: 16] <= (16'(dif03) <<< 1) + 16'(dif12);
      fx_coef[16 * (8 + c) +: 16] <= 16'(sum03) - 16'(sum12);
      fx_coef[16 * (12 + c) +: 16] <= 16'(dif03) - (16'(dif12) <<< 1);
    end
  end

  // chroma dc
  logic signed [15:0] dc_term [0:3];
  logic signed [15:0] dc_sum01;
  logic signed [15:0] dc_sum23;
  logic signed [15:0] dc_dif01;
  logic signed [15:0] dc_dif23;

  for (genvar i = 0; i < 4; i++) begin : g_dc
    assign dc_term[i] = dc_in[16 * i +: 16];
  end

  assign dc_sum01 = dc_term[0] + dc_term[1];
  assign dc_sum23 = dc_term[2] + dc_term[3];
  assign dc_dif01 = dc_term[0] - dc_term[1];
  assign dc_dif23 = dc_term[2] - dc_term[3];

  always_ff @(posedge gclk) begin
    dc_out[15:0] <= dc_sum01 + dc_sum23;
    dc_out[31:16] <= dc_dif01 + dc_dif23;
    dc_out[47:32] <= dc_sum01 - dc_sum23;
    dc_out[63:48] <= dc_dif01 - dc_dif23;
  end

endmodule
