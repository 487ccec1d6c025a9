module ubd_lane_capture (
  input  logic         fclk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [127:0] lane_data,
  input  logic [3:0]   lane_valid,
  input  logic         lane_slot,
  input  logic [1:0]   read_pointer_gray,
  output logic [531:0] entries,
  output logic [1:0]   write_pointer_gray,
  output logic         overflow_toggle
);

  logic [1:0]   read_pointer_sync;
  logic [1:0]   read_binary;
  logic [1:0]   read_previous;
  logic [1:0]   read_step;
  logic [1:0]   quiet;
  logic [2:0]   occupancy;
  logic [2:0]   occupancy_left;
  logic [1:0]   next_pointer_gray;
  logic [3:0]   write_select;
  logic         stopped;
  logic         drained;
  logic         full;
  logic         advance;

  ubd_sync #(
    .WIDTH(2),
    .FALLING(1'b1)
  ) u_read_pointer_sync (
    .clk(fclk),
    .d(read_pointer_gray),
    .q(read_pointer_sync)
  );

  // occupancy as seen through the synchronizer
  // The read pointer arrives two to three cycles late, so in operation up to five entries of the
  // four count as unread here (seven with both synchronizers resolving late). Full is therefore
  // taken at eight, which only a stopped or slow reader reaches.
  assign read_binary = {read_pointer_sync[1], ^read_pointer_sync};
  assign read_step = read_binary - read_previous;
  assign occupancy_left = occupancy - {1'b0, read_step};
  assign full = occupancy_left == 3'd7;

  // After an overflow the reader may stand a whole turn behind, where both pointers look equal.
  // Writing resumes once the pointers agree and no read has moved for three cycles, and the count
  // starts again from zero, so the entries of that turn are abandoned.
  assign drained = (quiet == 2'd3) & (write_pointer_gray == read_pointer_sync);

  // write pointer
  // The write side announces a word in every cycle, strobe or not, so that lane_slot reaches
  // nothing but its capture flops. The read side ignores the words before the first strobe.
  assign next_pointer_gray = {write_pointer_gray[0], ~write_pointer_gray[1]};
  assign advance = ~full & ~stopped;

  always_ff @(negedge fclk) begin
    read_previous <= read_binary;
    if (reset) begin
      write_pointer_gray <= 2'b00;
      write_select <= 4'b0001;
      stopped <= 1'b0;
      overflow_toggle <= 1'b0;
      occupancy <= 3'd0;
      quiet <= 2'd0;
    end else begin
      if (advance) begin
        write_pointer_gray <= next_pointer_gray;
        write_select <= {write_select[2:0], write_select[3]};
      end
      overflow_toggle <= overflow_toggle ^ (full & ~stopped);

      if (read_step != 2'd0) begin
        quiet <= 2'd0;
      end else if (quiet != 2'd3) begin
        quiet <= quiet + 2'd1;
      end

      if (full) begin
        stopped <= 1'b1;
      end else if (drained) begin
        stopped <= 1'b0;
      end

      if (stopped && drained) begin
        occupancy <= 3'd0;
      end else begin
        occupancy <= occupancy_left + {2'b00, advance};
      end
    end
  end

  // capture entries
  // Each entry loads on the falling edge of fclk through a clock gate of its own, in place of
  // an enable multiplexer on each of its 133 flops.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         gated_clk;
    logic [132:0] entry;

    ubd_clock_gate_falling u_clock_gate (
      .clk         (fclk),
      .enable      (write_select[e]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= {lane_slot, lane_valid, lane_data};
    end

    assign entries[133*e +: 133] = entry;
  end

endmodule
