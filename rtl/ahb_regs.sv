module ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hrst_n,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // tables and offsets
  output logic [5:0]   luma_offset,
  output logic [4:0]   chroma_offset,
  output logic [831:0] lambda_mode_tbl,
  output logic [831:0] lambda_rq_tbl,

  // status, already in this domain
  input  logic         hst_busy,
  input  logic         hst_src_err,
  input  logic         hst_iedge_err,
  input  logic [15:0]  hst_mb_count,
  input  logic         scan_en
);

  localparam logic [31:0] ID_VALUE = 32'h494D5201;

  // reference lambda for SATD costs, entry 51 first
  localparam logic [831:0] LAMBDA_MODE_RESET = {
    16'd1335, 16'd1189, 16'd1060, 16'd944, 16'd841, 16'd749, 16'd668, 16'd595,
    16'd530, 16'd472, 16'd421, 16'd375, 16'd334, 16'd297, 16'd265, 16'd236,
    16'd210, 16'd187, 16'd167, 16'd149, 16'd132, 16'd118, 16'd105, 16'd94,
    16'd83, 16'd74, 16'd66, 16'd59, 16'd53, 16'd47, 16'd42, 16'd37,
    16'd33, 16'd30, 16'd26, 16'd23, 16'd21, 16'd19, 16'd17, 16'd15,
    16'd13, 16'd12, 16'd10, 16'd9, 16'd8, 16'd7, 16'd7, 16'd6,
    16'd5, 16'd5, 16'd4, 16'd4
  };

  localparam logic [831:0] LAMBDA_RQ_RESET = {52{16'd35652}};

  localparam logic [9:0] WORD_ID        = 10'h000;
  localparam logic [9:0] WORD_QP_OFFSET = 10'h001;
  localparam logic [9:0] WORD_STATUS    = 10'h002;
  localparam logic [9:0] WORD_MB_COUNT  = 10'h003;
  localparam logic [3:0] PAGE_MODE      = 4'h1;
  localparam logic [3:0] PAGE_RQ        = 4'h2;

  // address phase, taken whenever the bus is ready
  logic       data_valid;
  logic       data_write;
  logic [9:0] data_word;
  logic       data_mapped;
  logic       error_done;
  logic       address_mapped;

  always_comb begin
    case (haddr[11:2])
      WORD_ID,
      WORD_QP_OFFSET,
      WORD_STATUS,
      WORD_MB_COUNT: address_mapped = 1'b1;
      default:       address_mapped = (haddr[11:8] == PAGE_MODE || haddr[11:8] == PAGE_RQ)
                                      && haddr[7:2] < 6'd52;
    endcase
  end

  // no reset: while hresetn is low hreadyout is high and the masters are
  // idle, and a transfer that starts while hrst_n is still low must be kept
  always_ff @(posedge hclk) begin
    if (hready) begin
      data_valid  <= hsel && htrans[1];
      data_write  <= hwrite;
      data_word   <= haddr[11:2];
      data_mapped <= address_mapped;
    end
  end

  // data phase
  logic wait_reset;
  logic error_first;
  logic write_now;

  assign wait_reset  = data_valid && !hrst_n;
  assign error_first = data_valid && hrst_n && !data_mapped && !error_done;
  assign hreadyout   = !hresetn || !(wait_reset || error_first);
  assign hresp       = data_valid && hrst_n && !data_mapped;
  assign write_now   = data_valid && hrst_n && data_mapped && data_write;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      error_done <= 1'b0;
    end else if (error_first) begin
      error_done <= 1'b1;
    end else if (hready) begin
      error_done <= 1'b0;
    end
  end

  // clock gate of the registers
  logic gclk;

  clock_gate u_gate (
    .clk     (hclk),
    .en      (write_now | ~hrst_n),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // registers
  always_ff @(posedge gclk) begin
    if (!hrst_n) begin
      luma_offset   <= '0;
      chroma_offset <= '0;
    end else if (write_now && data_word == WORD_QP_OFFSET) begin
      luma_offset   <= hwdata[5:0];
      chroma_offset <= hwdata[12:8];
    end
  end

  for (genvar qp = 0; qp < 52; qp++) begin : g_lambda
    always_ff @(posedge gclk) begin
      if (!hrst_n) begin
        lambda_mode_tbl[16*qp +: 16] <= LAMBDA_MODE_RESET[16*qp +: 16];
      end else if (write_now && data_word == {PAGE_MODE, 6'(qp)}) begin
        lambda_mode_tbl[16*qp +: 16] <= hwdata[15:0];
      end
    end

    always_ff @(posedge gclk) begin
      if (!hrst_n) begin
        lambda_rq_tbl[16*qp +: 16] <= LAMBDA_RQ_RESET[16*qp +: 16];
      end else if (write_now && data_word == {PAGE_RQ, 6'(qp)}) begin
        lambda_rq_tbl[16*qp +: 16] <= hwdata[15:0];
      end
    end
  end

  // read data
  logic [1023:0] mode_padded;
  logic [1023:0] rq_padded;

  assign mode_padded = {192'd0, lambda_mode_tbl};
  assign rq_padded   = {192'd0, lambda_rq_tbl};

  always_comb begin
    hrdata = '0;
    case (data_word)
      WORD_ID:        hrdata = ID_VALUE;
      WORD_QP_OFFSET: hrdata = {19'd0, chroma_offset, 2'd0, luma_offset};
      WORD_STATUS:    hrdata = {29'd0, hst_iedge_err, hst_src_err, hst_busy};
      WORD_MB_COUNT:  hrdata = {16'd0, hst_mb_count};
      default: begin
        if (data_word[9:6] == PAGE_MODE && data_word[5:0] < 6'd52) begin
          hrdata = {16'd0, mode_padded[16*data_word[5:0] +: 16]};
        end else if (data_word[9:6] == PAGE_RQ && data_word[5:0] < 6'd52) begin
          hrdata = {16'd0, rq_padded[16*data_word[5:0] +: 16]};
        end
      end
    endcase
  end

endmodule
