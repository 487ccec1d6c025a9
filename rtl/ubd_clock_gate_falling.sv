module ubd_clock_gate_falling (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // the falling edges of clk pass as the rising edges of gated_clk
  logic clk_inverted;

  assign clk_inverted = ~clk;

  ubd_clock_gate u_clock_gate (
    .clk         (clk_inverted),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
