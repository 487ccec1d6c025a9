`timescale 1ns/1ps

module ubd_scan_tb;

  localparam int Chains = 16;
  localparam int Window = 256;
  localparam realtime Period = 5ns;

  logic          core_clk = 1'b0;
  logic          fclk0 = 1'b0;
  logic          fclk1 = 1'b0;
  logic          fclk2 = 1'b0;
  logic          fclk3 = 1'b0;
  logic          scan_clk = 1'b0;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          rst_core_n = 1'b1;
  logic          rst_lg0_n = 1'b1;
  logic          rst_lg1_n = 1'b1;
  logic          rst_lg2_n = 1'b1;
  logic          rst_lg3_n = 1'b1;
  logic [127:0]  lg0_data = '0;
  logic [127:0]  lg1_data = '0;
  logic [127:0]  lg2_data = '0;
  logic [127:0]  lg3_data = '0;
  logic [3:0]    lg0_valid = '0;
  logic [3:0]    lg1_valid = '0;
  logic [3:0]    lg2_valid = '0;
  logic [3:0]    lg3_valid = '0;
  logic          lg0_slot = 1'b0;
  logic          lg1_slot = 1'b0;
  logic          lg2_slot = 1'b0;
  logic          lg3_slot = 1'b0;
  logic          gc_sync = 1'b0;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [11:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [511:0]  cl_data;
  logic [5:0]    cl_tag;
  logic [4:0]    cl_lanes;
  logic          cl_valid;

  ubd dut (.*);

  always #(Period / 2) scan_clk = ~scan_clk;

  // shift
  // Each cycle reads scan_out and then drives scan_in, a quarter period after the rising edge,
  // so that rising- and falling-edge chains both see a settled input and give a settled output.
  int cycles;
  logic [Chains-1:0] inverting;
  logic [Chains-1:0] sent [];
  logic [Chains-1:0] received [];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("inverting=%h", inverting)) begin
      $display("SCAN FAIL: +cycles and +inverting are required");
      $finish;
    end
    sent = new[cycles];
    received = new[cycles];

    #(Period / 4);
    for (int t = 0; t < cycles; t++) begin
      received[t] = scan_out;
      sent[t] = Chains'($urandom);
      scan_in = sent[t];
      #(Period);
    end

    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      length = -1;
      for (int lag = 0; lag <= cycles - Window && length < 0; lag++) begin
        bit delivered;
        delivered = 1'b1;
        for (int t = lag; t < cycles && delivered; t++) begin
          logic [Chains-1:0] expected;
          logic [Chains-1:0] seen;
          expected = sent[t - lag] ^ inverting;
          seen = received[t];
          if (seen[chain] !== expected[chain]) begin
            delivered = 1'b0;
          end
        end
        if (delivered) begin
          length = lag;
        end
      end
      if (length < 0) begin
        $display("SCAN chain %0d none", chain);
      end else begin
        $display("SCAN chain %0d %0d", chain, length);
      end
    end
    $finish;
  end

endmodule
