module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic released;
  logic in_reset;

  // both flops have only an inverted output, so the second one holds
  // the reset active high and its output is inverted once
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_pin_n),
    .QN     (released)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (released),
    .RESETN (rst_pin_n),
    .SETN   (1'b1),
    .QN     (in_reset)
  );

  assign rst_n = test_mode ? rst_pin_n : !in_reset;

endmodule
