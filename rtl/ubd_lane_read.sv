module ubd_lane_read (
  input  logic         clk,
  input  logic         reset,
  input  logic [531:0] entries,
  input  logic [1:0]   write_pointer_gray,
  input  logic         overflow_toggle,
  output logic [1:0]   read_pointer_gray,
  output logic         word_present,
  output logic [127:0] word_data,
  output logic [3:0]   word_valid,
  output logic         slot_start,
  output logic         loss
);

  logic [1:0]   write_pointer_sync;
  logic         overflow_sync;
  logic         overflow_previous;
  logic [3:0]   read_select;
  logic [132:0] selected;
  logic         started;

  ubd_sync #(
    .WIDTH(2),
    .FALLING(1'b0)
  ) u_write_pointer_sync (
    .clk(clk),
    .d(write_pointer_gray),
    .q(write_pointer_sync)
  );

  ubd_sync #(
    .WIDTH(1),
    .FALLING(1'b0)
  ) u_overflow_sync (
    .clk(clk),
    .d(overflow_toggle),
    .q(overflow_sync)
  );

  // read pointer
  assign word_present = (write_pointer_sync != read_pointer_gray) & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer_gray <= 2'b00;
      read_select <= 4'b0001;
    end else if (word_present) begin
      read_pointer_gray <= {read_pointer_gray[0], ~read_pointer_gray[1]};
      read_select <= {read_select[2:0], read_select[3]};
    end
  end

  // entry select
  always_comb begin
    selected = '0;
    for (int e = 0; e < 4; e++) begin
      selected = selected | (entries[133*e +: 133] & {133{read_select[e]}});
    end
  end

  assign word_data = selected[127:0];
  assign word_valid = selected[131:128] & {4{word_present & (started | selected[132])}};
  assign slot_start = selected[132] & word_present;

  // overflow report
  // A reset of this side always comes with a reset of the write side, which clears the toggle,
  // and the cleared toggle arrives here while this side is still in reset. A change is therefore
  // reported only outside reset, while the previous value follows the toggle throughout.
  always_ff @(posedge clk) begin
    overflow_previous <= overflow_sync;
  end

  assign loss = (overflow_sync ^ overflow_previous) & ~reset;

  // words count from the first strobe after reset or loss
  always_ff @(posedge clk) begin
    if (reset || loss) begin
      started <= 1'b0;
    end else if (slot_start) begin
      started <= 1'b1;
    end
  end

endmodule
