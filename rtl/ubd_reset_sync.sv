module ubd_reset_sync #(
  parameter bit FALLING = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic released;

  ubd_sync #(
    .WIDTH(1),
    .FALLING(FALLING)
  ) u_sync (
    .clk(clk),
    .d(rst_n),
    .q(released)
  );

  assign reset = ~released & ~test_mode;

endmodule
