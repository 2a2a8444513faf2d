module inv_xform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ix_en,
  input  logic [319:0] ix_coef,
  input  logic         ix_dc_sel,
  input  logic [19:0]  ix_dc,
  output logic [255:0] ix_res,
  input  logic         idc_en,
  input  logic [63:0]  idc_lvl,
  input  logic [5:0]   idc_qp,
  output logic [79:0]  idc_out,
  input  logic         scan_en
);

  logic gclk;
  logic row_valid;

  clock_gate u_gate (
    .clk     (clk),
    .en      (ix_en | row_valid | idc_en | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= ix_en;
  end

  // row transform
  // The rounding constant of every residual is added once to term (0,0),
  // which reaches each output with weight one.
  logic signed [20:0] term [0:15];
  logic signed [21:0] row_term [0:15];

  assign term[0] = (ix_dc_sel ? 21'($signed(ix_dc)) : 21'($signed(ix_coef[19:0]))) + 21'sd32;

  for (genvar i = 1; i < 16; i++) begin : g_term
    assign term[i] = 21'($signed(ix_coef[20 * i +: 20]));
  end

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic signed [21:0] even0;
    logic signed [21:0] even1;
    logic signed [21:0] odd0;
    logic signed [21:0] odd1;

    assign even0 = 22'(term[4 * r]) + 22'(term[4 * r + 2]);
    assign even1 = 22'(term[4 * r]) - 22'(term[4 * r + 2]);
    assign odd0 = 22'(term[4 * r + 1] >>> 1) - 22'(term[4 * r + 3]);
    assign odd1 = 22'(term[4 * r + 1]) + 22'(term[4 * r + 3] >>> 1);

    always_ff @(posedge gclk) begin
      row_term[4 * r] <= even0 + odd1;
      row_term[4 * r + 1] <= even1 + odd0;
      row_term[4 * r + 2] <= even1 - odd0;
      row_term[4 * r + 3] <= even0 - odd1;
    end
  end

  // column transform
  // Sums wrap at 22 bits, since only bits 21 to 6 reach the residual.
  for (genvar c = 0; c < 4; c++) begin : g_col
    logic signed [21:0] even0;
    logic signed [21:0] even1;
    logic signed [21:0] odd0;
    logic signed [21:0] odd1;
    logic signed [21:0] column [0:3];

    assign even0 = row_term[c] + row_term[8 + c];
    assign even1 = row_term[c] - row_term[8 + c];
    assign odd0 = (row_term[4 + c] >>> 1) - row_term[12 + c];
    assign odd1 = row_term[4 + c] + (row_term[12 + c] >>> 1);

    assign column[0] = even0 + odd1;
    assign column[1] = even1 + odd0;
    assign column[2] = even1 - odd0;
    assign column[3] = even0 - odd1;

    for (genvar r = 0; r < 4; r++) begin : g_out
      always_ff @(posedge gclk) begin
        ix_res[16 * (4 * r + c) +: 16] <= column[r][21:6];
      end
    end
  end

  // inverse chroma dc and scaling
  logic signed [15:0] level [0:3];
  logic signed [16:0] sum01;
  logic signed [16:0] sum23;
  logic signed [16:0] dif01;
  logic signed [16:0] dif23;
  logic signed [17:0] dc_term [0:3];
  logic [5:0]         qp_div6;
  logic [4:0]         scale_v0;

  for (genvar i = 0; i < 4; i++) begin : g_level
    assign level[i] = idc_lvl[16 * i +: 16];
  end

  assign sum01 = 17'(level[0]) + 17'(level[1]);
  assign sum23 = 17'(level[2]) + 17'(level[3]);
  assign dif01 = 17'(level[0]) - 17'(level[1]);
  assign dif23 = 17'(level[2]) - 17'(level[3]);
  assign dc_term[0] = 18'(sum01) + 18'(sum23);
  assign dc_term[1] = 18'(dif01) + 18'(dif23);
  assign dc_term[2] = 18'(sum01) - 18'(sum23);
  assign dc_term[3] = 18'(dif01) - 18'(dif23);

  assign qp_div6 = idc_qp / 6'd6;

  always_comb begin
    case (6'(idc_qp - qp_div6 * 6'd6))
      6'd0: scale_v0 = 5'd10;
      6'd1: scale_v0 = 5'd11;
      6'd2: scale_v0 = 5'd13;
      6'd3: scale_v0 = 5'd14;
      6'd4: scale_v0 = 5'd16;
      default: scale_v0 = 5'd18;
    endcase
  end

  // only the low 21 bits of each scaled term reach the 20-bit output
  for (genvar i = 0; i < 4; i++) begin : g_dc
    logic [20:0] product;
    logic [20:0] scaled;

    assign product = 21'(dc_term[i]) * 21'(scale_v0);
    assign scaled = product << qp_div6;

    always_ff @(posedge gclk) begin
      idc_out[20 * i +: 20] <= 20'(scaled >> 1);
    end
  end

endmodule
