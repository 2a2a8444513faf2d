module mode_mapper (
  // luma block
  input  logic [5:0]  hevc_mode,
  input  logic [3:0]  blk,
  input  logic        mb_left,
  input  logic        mb_above,
  output logic [19:0] cand_mode,
  output logic [4:0]  cand_valid,

  // chroma
  input  logic [5:0]  hevc_cmode,
  output logic [1:0]  cmode_mapped,
  output logic        cmode_two
);

  localparam logic [3:0] V   = 4'd0;
  localparam logic [3:0] H   = 4'd1;
  localparam logic [3:0] DC  = 4'd2;
  localparam logic [3:0] DDL = 4'd3;
  localparam logic [3:0] DDR = 4'd4;
  localparam logic [3:0] VR  = 4'd5;
  localparam logic [3:0] HD  = 4'd6;
  localparam logic [3:0] VL  = 4'd7;
  localparam logic [3:0] HU  = 4'd8;

  logic [2:0] pos;
  logic       lower_side;
  logic       above_ok;
  logic       left_ok;
  logic       corner_ok;
  logic [3:0] list_mode [5];
  logic [4:0] list_valid;
  logic [2:0] slot;

  function automatic logic [3:0] direction(input logic [2:0] p);
    case (p)
      3'd0:    direction = HU;
      3'd1:    direction = H;
      3'd2:    direction = HD;
      3'd3:    direction = DDR;
      3'd4:    direction = VR;
      3'd5:    direction = V;
      3'd6:    direction = VL;
      default: direction = DDL;
    endcase
  endfunction

  function automatic logic usable(input logic [3:0] m, input logic above, input logic left, input logic corner);
    case (m)
      V, DDL, VL:  usable = above;
      H, HU:       usable = left;
      DDR, VR, HD: usable = corner;
      default:     usable = 1'b1;
    endcase
  endfunction

  // nearest direction
  always_comb begin
    if (hevc_mode < 6'd8)
      pos = 3'd0;
    else
      pos = 3'((hevc_mode - 6'd4) >> 2);
  end

  // centre of position p is 4p + 6
  assign lower_side = ({1'b0, hevc_mode} <= {1'b0, pos, 2'b00} + 7'd6);

  // neighbour availability of this block
  assign above_ok  = blk[3] | blk[1] | mb_above;
  assign left_ok   = blk[2] | blk[0] | mb_left;
  assign corner_ok = above_ok & left_ok;

  // list before availability
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      list_mode[i] = DC;
    end
    list_valid = 5'b0;
    if (hevc_mode < 6'd2) begin
      list_mode[0] = DC;
      list_mode[1] = V;
      list_mode[2] = H;
      list_valid   = 5'b00111;
    end else begin
      list_mode[0]  = direction(pos);
      list_valid[0] = 1'b1;
      list_mode[4]  = DC;
      list_valid[4] = 1'b1;
      if (lower_side) begin
        list_mode[1]  = direction(pos - 3'd1);
        list_valid[1] = (pos != 3'd0);
        list_mode[2]  = direction(pos + 3'd1);
        list_valid[2] = (pos != 3'd7);
        list_mode[3]  = direction(pos - 3'd2);
        list_valid[3] = (pos > 3'd1);
      end else begin
        list_mode[1]  = direction(pos + 3'd1);
        list_valid[1] = (pos != 3'd7);
        list_mode[2]  = direction(pos - 3'd1);
        list_valid[2] = (pos != 3'd0);
        list_mode[3]  = direction(pos + 3'd2);
        list_valid[3] = (pos < 3'd6);
      end
    end
    for (int i = 0; i < 5; i++) begin
      if (!usable(list_mode[i], above_ok, left_ok, corner_ok))
        list_valid[i] = 1'b0;
    end
  end

  // pack the usable entries to the front
  always_comb begin
    cand_mode  = {5{DC}};
    cand_valid = 5'b0;
    slot       = 3'd0;
    for (int i = 0; i < 5; i++) begin
      if (list_valid[i]) begin
        cand_mode[4*slot +: 4] = list_mode[i];
        cand_valid[slot]       = 1'b1;
        slot                   = slot + 3'd1;
      end
    end
  end

  // chroma: mapped mode, then DC
  always_comb begin
    if (hevc_cmode == 6'd0) begin
      cmode_mapped = 2'd3;
      cmode_two    = mb_left & mb_above;
    end else if (hevc_cmode == 6'd1) begin
      cmode_mapped = 2'd0;
      cmode_two    = 1'b0;
    end else if (hevc_cmode < 6'd18) begin
      cmode_mapped = 2'd1;
      cmode_two    = mb_left;
    end else begin
      cmode_mapped = 2'd2;
      cmode_two    = mb_above;
    end
  end

endmodule
