module imr (
  input  logic clk, rst_n, scan_en, test_mode, hclk, hresetn, hsel, hwrite, hready,
  input  logic src_valid, src_first, iedge_valid, iedge_first, lvl_ready, rec_ready,
  input  logic [17:0] scan_in, input logic [127:0] src_data, iedge_data, input logic [3:0] iedge_seq,
  input  logic [11:0] haddr, input logic [1:0] htrans, input logic [2:0] hsize, input logic [31:0] hwdata,
  output logic [17:0] scan_out, output logic src_ready, iedge_ready, lvl_valid, lvl_first, lvl_last,
  output logic [63:0] lvl_data, output logic rec_valid, rec_last, output logic [127:0] rec_data,
  output logic hreadyout, hresp, output logic [31:0] hrdata
);

  assign scan_out = '0;
  assign iedge_ready = 1'b0;
  assign {hreadyout, hresp, hrdata} = {1'b1, 1'b0, 32'h0};
  assign lvl_first = lvl_valid;
  assign lvl_last = lvl_valid;

  logic [127:0] late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {src_ready, lvl_valid, rec_valid, rec_last, lvl_data, rec_data, late} <= '0;
    end else begin
      src_ready <= 1'b1;
      {lvl_valid, rec_valid, rec_last} <= {src_valid & src_ready, src_valid & src_ready, src_first};
      lvl_data <= src_data[127:64] ^ src_data[63:0];
      late <= src_data;
      rec_data <= late;
    end
  end

endmodule
