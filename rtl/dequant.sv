module dequant #(
  parameter int RQ_LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   dq_clear,
  input  logic                   dq_en,
  input  logic [1:0]             dq_grp_idx,
  input  logic [RQ_LANES*16-1:0] dq_lvl,
  input  logic [5:0]             dq_qp,
  output logic [319:0]           dq_coef,
  input  logic                   scan_en
);

  localparam int LANES = RQ_LANES;
  localparam int GROUPS = 16 / RQ_LANES;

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

  function automatic logic [4:0] v_value(input logic [2:0] rem, input logic [1:0] scale);
    case ({rem, scale})
      {3'd0, 2'd0}: v_value = 5'd10;
      {3'd0, 2'd1}: v_value = 5'd16;
      {3'd0, 2'd2}: v_value = 5'd13;
      {3'd1, 2'd0}: v_value = 5'd11;
      {3'd1, 2'd1}: v_value = 5'd18;
      {3'd1, 2'd2}: v_value = 5'd14;
      {3'd2, 2'd0}: v_value = 5'd13;
      {3'd2, 2'd1}: v_value = 5'd20;
      {3'd2, 2'd2}: v_value = 5'd16;
      {3'd3, 2'd0}: v_value = 5'd14;
      {3'd3, 2'd1}: v_value = 5'd23;
      {3'd3, 2'd2}: v_value = 5'd18;
      {3'd4, 2'd0}: v_value = 5'd16;
      {3'd4, 2'd1}: v_value = 5'd25;
      {3'd4, 2'd2}: v_value = 5'd20;
      {3'd5, 2'd0}: v_value = 5'd18;
      {3'd5, 2'd1}: v_value = 5'd29;
      default:      v_value = 5'd23;
    endcase
  endfunction

  logic [3:0]  qp_per;
  logic [2:0]  qp_rem;
  logic [19:0] term [LANES];
  logic [19:0] coef [16];

  assign qp_per = 4'(dq_qp / 6);
  assign qp_rem = 3'(dq_qp % 6);

  // clock gate
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (dq_en | dq_clear | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // level * V << qp / 6, kept to the 20 bits that valid levels need
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [1:0]  scale;
    logic [19:0] product;

    always_comb begin
      scale = scale_class(zigzag(i));
      for (int g = 1; g < GROUPS; g++) begin
        if (dq_grp_idx == 2'(g))
          scale = scale_class(zigzag(g*LANES + i));
      end
    end

    assign product = 20'(signed'(dq_lvl[16*i +: 16])) * 20'(v_value(qp_rem, scale));
    assign term[i] = product << qp_per;
  end

  // every term is cleared with the first group of a unit, and the group
  // written in the same cycle lands over the cleared register
  for (genvar k = 0; k < 16; k++) begin : g_term
    localparam int RASTER = int'(zigzag(k));

    always_ff @(posedge gclk) begin
      if (dq_en && dq_grp_idx == 2'(k / LANES))
        coef[RASTER] <= term[k % LANES];
      else if (dq_clear)
        coef[RASTER] <= 20'd0;
    end

    assign dq_coef[20*RASTER +: 20] = coef[RASTER];
  end

endmodule
