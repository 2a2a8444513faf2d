module recon (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rc_en,
  input  logic [127:0] rc_pred,
  input  logic [255:0] rc_res,
  input  logic         rc_add,
  output logic [127:0] rc_out,
  input  logic         scan_en
);

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (rc_en | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  for (genvar i = 0; i < 16; i++) begin : g_sample
    logic signed [16:0] sum;
    logic        [7:0]  sample;

    assign sum = $signed({9'd0, rc_pred[8 * i +: 8]}) + 17'($signed(rc_res[16 * i +: 16]));

    always_comb begin
      if (!rc_add)
        sample = rc_pred[8 * i +: 8];
      else if (sum < 0)
        sample = 8'd0;
      else if (sum > 17'sd255)
        sample = 8'd255;
      else
        sample = sum[7:0];
    end

    always_ff @(posedge gclk) begin
      rc_out[8 * i +: 8] <= sample;
    end
  end

endmodule
