// Reset synchronizer, asynchronous assert and release on the second edge
module fde_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // The cells only have an inverted output, so the first stage resets and
  // the second one sets, which keeps an inverter out of the chain.
  logic first_n;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN(first_n),
    .D(1'b1),
    .RESETN(reset_n_in),
    .SETN(1'b1),
    .CLK(clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN(reset_n_out),
    .D(first_n),
    .RESETN(1'b1),
    .SETN(reset_n_in),
    .CLK(clk)
  );

endmodule
