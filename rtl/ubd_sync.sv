module ubd_sync #(
  parameter int WIDTH   = 1,
  parameter bit FALLING = 1'b0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  if (FALLING) begin : g_falling
    always_ff @(negedge clk) begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end else begin : g_rising
    always_ff @(posedge clk) begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
