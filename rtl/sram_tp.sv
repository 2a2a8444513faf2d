module sram_tp #(
  parameter int WORDS = 128,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] waddr,
  input  logic [BITS-1:0]          wdata,
  input  logic                     re,
  input  logic [$clog2(WORDS)-1:0] raddr,
  output logic [BITS-1:0]          rdata
);

  if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeregfile_128x64 u_ram (
      .wclk      (clk),
      .wen_in    (we),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  ({BITS{1'b1}}),
      .rclk      (clk),
      .ren_in    (re),
      .raddr_in  (raddr),
      .rdata_out (rdata)
    );
  end else begin : g_unsupported
    // no macro of this size: elaboration stops on the missing module
    sram_tp_size_not_in_kit u_ram ();
  end

endmodule
