module intra_pred (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pred_en,
  input  logic [15:0]  pred_mode4,
  input  logic         pred_chroma,
  input  logic [1:0]   pred_cblk,
  input  logic [63:0]  nb_above,
  input  logic [63:0]  nb_left,
  input  logic [7:0]   nb_corner,
  input  logic         nb_above_ok,
  input  logic         nb_left_ok,
  output logic [127:0] pred_out,
  input  logic         scan_en
);

  // Directional luma modes read the edge line L K J I M A B C D E F G H,
  // held in edge_line[1:13] with L repeated below and H above. A sample takes
  // the raw value at an index, the two-tap mean of it and the next one, or the
  // three-tap value centred on it. tap_of gives kind * 16 + index.
  localparam int RAW = 0;
  localparam int TWO = 1;
  localparam int THREE = 2;

  function automatic int tap_of(input int mode, input int x, input int y);
    int z;
    int tap;
    case (mode)
      3: tap = THREE * 16 + 7 + x + y;
      4: tap = THREE * 16 + 5 + x - y;
      5: begin
        z = 2 * x - y;
        if (z >= 0 && z % 2 == 0)
          tap = TWO * 16 + 5 + x - (y >> 1);
        else if (z >= 0)
          tap = THREE * 16 + 5 + x - (y >> 1);
        else if (z == -1)
          tap = THREE * 16 + 5;
        else
          tap = THREE * 16 + 6 - y;
      end
      6: begin
        z = 2 * y - x;
        if (z >= 0 && z % 2 == 0)
          tap = TWO * 16 + 4 - y + (x >> 1);
        else if (z >= 0)
          tap = THREE * 16 + 5 - y + (x >> 1);
        else if (z == -1)
          tap = THREE * 16 + 5;
        else
          tap = THREE * 16 + 4 + x;
      end
      7: begin
        if (y % 2 == 0)
          tap = TWO * 16 + 6 + x + (y >> 1);
        else
          tap = THREE * 16 + 7 + x + (y >> 1);
      end
      default: begin
        z = x + 2 * y;
        if (z > 5)
          tap = RAW * 16 + 1;
        else if (z % 2 == 0)
          tap = TWO * 16 + 3 - y - (x >> 1);
        else
          tap = THREE * 16 + 3 - y - (x >> 1);
      end
    endcase
    return tap;
  endfunction

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (pred_en | ~rst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // edge line
  logic [7:0] edge_line [0:14];

  always_comb begin
    edge_line[0] = nb_left[31:24];
    for (int i = 0; i < 4; i++)
      edge_line[4 - i] = nb_left[8 * i +: 8];
    edge_line[5] = nb_corner;
    for (int i = 0; i < 8; i++)
      edge_line[6 + i] = nb_above[8 * i +: 8];
    edge_line[14] = nb_above[63:56];
  end

  // two- and three-tap filters
  logic [7:0] two_tap [1:12];
  logic [7:0] three_tap [1:13];

  always_comb begin
    for (int i = 1; i <= 12; i++)
      two_tap[i] = 8'((9'(edge_line[i]) + 9'(edge_line[i + 1]) + 9'd1) >> 1);
    for (int i = 1; i <= 13; i++)
      three_tap[i] = 8'((10'(edge_line[i - 1]) + {1'b0, edge_line[i], 1'b0} + 10'(edge_line[i + 1]) + 10'd2) >> 2);
  end

  // side samples and sums
  logic [7:0] above [0:7];
  logic [7:0] left [0:7];
  logic [9:0] above_sum [0:1];
  logic [9:0] left_sum [0:1];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      above[i] = nb_above[8 * i +: 8];
      left[i] = nb_left[8 * i +: 8];
    end
    for (int h = 0; h < 2; h++) begin
      above_sum[h] = 10'(above[4 * h]) + 10'(above[4 * h + 1]) + 10'(above[4 * h + 2]) + 10'(above[4 * h + 3]);
      left_sum[h] = 10'(left[4 * h]) + 10'(left[4 * h + 1]) + 10'(left[4 * h + 2]) + 10'(left[4 * h + 3]);
    end
  end

  // dc
  logic       right_half;
  logic       lower_half;
  logic [9:0] top_sum;
  logic [9:0] side_sum;
  logic       use_top;
  logic       use_side;
  logic [7:0] dc_value;

  assign right_half = pred_chroma & pred_cblk[0];
  assign lower_half = pred_chroma & pred_cblk[1];
  assign top_sum = right_half ? above_sum[1] : above_sum[0];
  assign side_sum = lower_half ? left_sum[1] : left_sum[0];

  // chroma blocks 1 and 2 take one side only, the above one for block 1
  always_comb begin
    use_top = nb_above_ok;
    use_side = nb_left_ok;
    if (right_half & ~lower_half)
      use_side = nb_left_ok & ~nb_above_ok;
    if (lower_half & ~right_half)
      use_top = nb_above_ok & ~nb_left_ok;
  end

  always_comb begin
    if (use_top & use_side)
      dc_value = 8'((11'(top_sum) + 11'(side_sum) + 11'd4) >> 3);
    else if (use_top)
      dc_value = 8'((top_sum + 10'd2) >> 2);
    else if (use_side)
      dc_value = 8'((side_sum + 10'd2) >> 2);
    else
      dc_value = 8'd128;
  end

  // chroma plane
  logic signed [8:0]  above_step [0:3];
  logic signed [8:0]  left_step [0:3];
  logic signed [17:0] plane_b_full;
  logic signed [17:0] plane_c_full;
  logic signed [11:0] plane_b;
  logic signed [11:0] plane_c;
  logic signed [15:0] plane_base;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      above_step[i] = $signed({1'b0, above[4 + i]}) - $signed({1'b0, above[2 - i]});
      left_step[i] = $signed({1'b0, left[4 + i]}) - $signed({1'b0, left[2 - i]});
    end
    above_step[3] = $signed({1'b0, above[7]}) - $signed({1'b0, nb_corner});
    left_step[3] = $signed({1'b0, left[7]}) - $signed({1'b0, nb_corner});
  end

  // b = (34 * H + 32) >> 6 as one sum, so that H needs no adder of its own
  assign plane_b_full = 18'sd34 * 18'(above_step[0]) + 18'sd68 * 18'(above_step[1])
                        + 18'sd102 * 18'(above_step[2]) + 18'sd136 * 18'(above_step[3]) + 18'sd32;
  assign plane_c_full = 18'sd34 * 18'(left_step[0]) + 18'sd68 * 18'(left_step[1])
                        + 18'sd102 * 18'(left_step[2]) + 18'sd136 * 18'(left_step[3]) + 18'sd32;
  assign plane_b = 12'(plane_b_full >>> 6);
  assign plane_c = 12'(plane_c_full >>> 6);
  assign plane_base = 16'sd16 * (16'(left[7]) + 16'(above[7])) + 16'sd16;

  // lanes
  logic [7:0] lane [0:15];

  for (genvar y = 0; y < 4; y++) begin : g_row
    logic [3:0] mode;
    logic       plane_mode;

    assign mode = pred_mode4[4 * y +: 4];
    assign plane_mode = pred_chroma & (mode[1:0] == 2'd3);

    for (genvar x = 0; x < 4; x++) begin : g_col
      logic        [7:0]  horizontal;
      logic        [7:0]  vertical;
      logic signed [17:0] plane_sum;
      logic signed [12:0] plane_scaled;
      logic        [7:0]  plane;
      logic        [7:0]  directional [3:8];
      logic        [7:0]  other;
      logic        [7:0]  value;

      assign horizontal = lower_half ? left[4 + y] : left[y];
      assign vertical = right_half ? above[4 + x] : above[x];

      localparam logic signed [17:0] X_STEP = 18'(x - 3);
      localparam logic signed [17:0] Y_STEP = 18'(y - 3);

      assign plane_sum = 18'(plane_base) + 18'(plane_b) * X_STEP + 18'(plane_c) * Y_STEP
                         + (pred_cblk[0] ? 18'(plane_b) <<< 2 : 18'sd0)
                         + (pred_cblk[1] ? 18'(plane_c) <<< 2 : 18'sd0);

      assign plane_scaled = 13'(plane_sum >>> 5);
      assign plane = plane_scaled[12] ? 8'd0 : (|plane_scaled[11:8]) ? 8'd255 : plane_scaled[7:0];

      for (genvar m = 3; m <= 8; m++) begin : g_mode
        localparam int TAP = tap_of(m, x, y);
        localparam int KIND = TAP / 16;
        localparam int INDEX = TAP % 16;

        if (KIND == RAW) begin : g_raw
          assign directional[m] = edge_line[INDEX];
        end else if (KIND == TWO) begin : g_two
          assign directional[m] = two_tap[INDEX];
        end else begin : g_three
          assign directional[m] = three_tap[INDEX];
        end
      end

      always_comb begin
        if (pred_chroma) begin
          case (mode[1:0])
            2'd0: other = dc_value;
            2'd1: other = horizontal;
            default: other = vertical;
          endcase
        end else begin
          case (mode)
            4'd0: other = vertical;
            4'd1: other = horizontal;
            4'd2: other = dc_value;
            4'd3: other = directional[3];
            4'd4: other = directional[4];
            4'd5: other = directional[5];
            4'd6: other = directional[6];
            4'd7: other = directional[7];
            default: other = directional[8];
          endcase
        end
      end

      // plane arrives last, so it takes the final select
      assign value = plane_mode ? plane : other;

      assign lane[4 * y + x] = value;
    end
  end

  // output register
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 16; i++)
      pred_out[8 * i +: 8] <= lane[i];
  end

endmodule
