`timescale 1ps/1ps

module ubd_xcheck_tb;

  logic         core_clk = 1'b0;
  logic [3:0]   fclk = 4'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [3:0]   rst_lane_n = 4'b0;
  logic [127:0] lane_data = '0;
  logic [3:0]   lane_valid = '0;
  logic         lane_slot = 1'b0;
  logic         gc_sync = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [511:0] cl_data;
  logic [5:0]   cl_tag;
  logic         cl_valid;
  logic [4:0]   cl_lanes;
  logic [15:0]  scan_out;
  int           unknown = 0;
  int           checked = 0;
  bit           judging = 1'b0;

  always #470 core_clk = ~core_clk;
  always #640 fclk[0] = ~fclk[0];
  always #640 fclk[1] = ~fclk[1];
  always #640 fclk[2] = ~fclk[2];
  always #640 fclk[3] = ~fclk[3];

  ubd dut (
    .core_clk (core_clk),
    .fclk0 (fclk[0]),
    .fclk1 (fclk[1]),
    .fclk2 (fclk[2]),
    .fclk3 (fclk[3]),
    .lg0_data (lane_data),
    .lg0_valid (lane_valid),
    .lg0_slot (lane_slot),
    .lg1_data (lane_data),
    .lg1_valid (lane_valid),
    .lg1_slot (lane_slot),
    .lg2_data (lane_data),
    .lg2_valid (lane_valid),
    .lg2_slot (lane_slot),
    .lg3_data (lane_data),
    .lg3_valid (lane_valid),
    .lg3_slot (lane_slot),
    .rst_core_n (rst_core_n),
    .rst_lg0_n (rst_lane_n[0]),
    .rst_lg1_n (rst_lane_n[1]),
    .rst_lg2_n (rst_lane_n[2]),
    .rst_lg3_n (rst_lane_n[3]),
    .gc_sync (gc_sync),
    .reg_req (reg_req),
    .reg_we (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .cl_data (cl_data),
    .cl_tag (cl_tag),
    .cl_valid (cl_valid),
    .cl_lanes (cl_lanes),
    .scan_clk (scan_clk),
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in (16'h0),
    .scan_out (scan_out)
  );

  // control outputs, sampled on every core edge once reset has acted
  // A reduction XOR is used because Icarus reports $isunknown on wide concatenations wrongly.
  always @(posedge core_clk) begin
    if (judging) begin
      checked++;
      if ((^{cl_valid, cl_tag, cl_lanes, reg_ack}) === 1'bx) begin
        unknown++;
        if (unknown <= 5) $display("unknown control output at %0t: valid %b tag %b lanes %b ack %b", $time, cl_valid, cl_tag, cl_lanes, reg_ack);
      end
    end
  end

  initial begin
    repeat (12) @(posedge fclk[0]);
    rst_core_n = 1'b1;
    rst_lane_n = 4'hf;
    repeat (4) @(posedge core_clk);
    judging = 1'b1;

    // a register read, a slot strobe and a grant-cycle sync with no map loaded
    @(negedge core_clk);
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge core_clk);
    reg_req = 1'b0;
    @(negedge fclk[0]);
    lane_slot = 1'b1;
    lane_valid = 4'hf;
    @(negedge fclk[0]);
    lane_slot = 1'b0;
    @(negedge core_clk);
    gc_sync = 1'b1;
    @(negedge core_clk);
    gc_sync = 1'b0;
    repeat (200) @(posedge core_clk);

    if (unknown == 0 && checked > 0) begin
      $display("XCHECK PASS: %0d cycles, no unknown control output after reset", checked);
    end else begin
      $display("XCHECK FAIL: %0d of %0d cycles with an unknown control output", unknown, checked);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
