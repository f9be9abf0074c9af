`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 12.5;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 7.0;   // keeps the two clocks apart
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] rf_data = '0;
  logic        rf_valid = 1'b0;
  logic        rf_line_start = 1'b0;
  logic        rf_polarity = 1'b0;
  logic [31:0] iq_data;
  logic        iq_valid;
  logic        iq_band;
  logic        iq_line_start;
  logic [11:0] ds_data;
  logic        ds_valid;
  logic        ds_band;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  hsp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .rf_data       (rf_data),
    .rf_valid      (rf_valid),
    .rf_line_start (rf_line_start),
    .rf_polarity   (rf_polarity),
    .iq_data       (iq_data),
    .iq_valid      (iq_valid),
    .iq_band       (iq_band),
    .iq_line_start (iq_line_start),
    .ds_data       (ds_data),
    .ds_valid      (ds_valid),
    .ds_band       (ds_band),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // CHECKS
  int failures = 0;
  int reported [string];
  bit clk_checking = 1'b0;
  bit ring_checking = 1'b0;

  // The first failure of each signal is printed
  function automatic void fail(string name, string message);
    failures++;
    if (!reported.exists(name)) begin
      reported[name] = 1;
      $display("FAIL %s %s", name, message);
    end
  endfunction

  function automatic void check_known(string name, logic [31:0] value, string clock_name, int cycle);
    if ($isunknown(value)) begin
      fail(name, $sformatf("is %0h in %s cycle %0d after reset", value, clock_name, cycle));
    end
  endfunction

  // Outputs are registered, so data must be 0 whenever its valid is 0
  function automatic void check_idle(string name, logic [31:0] value, logic valid, string clock_name, int cycle);
    if (valid === 1'b0 && !$isunknown(value) && value != '0) begin
      fail(name, $sformatf("is %0h while its valid is 0 in %s cycle %0d after reset", value, clock_name, cycle));
    end
  endfunction

  // Every output register is reset, so all outputs are 0 by the end of the reset
  function automatic void check_reset(string name, logic [31:0] value, string clock_name);
    if (value !== '0) begin
      fail(name, $sformatf("is %0h at the end of the %s reset", value, clock_name));
    end
  endfunction

  int clk_cycle = 1;
  always @(negedge clk) begin
    if (clk_checking) begin
      check_known("iq_valid", iq_valid, "clk", clk_cycle);
      check_known("iq_band", iq_band, "clk", clk_cycle);
      check_known("iq_line_start", iq_line_start, "clk", clk_cycle);
      check_known("iq_data", iq_data, "clk", clk_cycle);
      check_known("ds_valid", ds_valid, "clk", clk_cycle);
      check_known("ds_band", ds_band, "clk", clk_cycle);
      check_known("ds_data", ds_data, "clk", clk_cycle);
      check_known("scan_out", scan_out, "clk", clk_cycle);
      check_idle("iq_data", iq_data, iq_valid, "clk", clk_cycle);
      check_idle("iq_band", iq_band, iq_valid, "clk", clk_cycle);
      check_idle("iq_line_start", iq_line_start, iq_valid, "clk", clk_cycle);
      check_idle("ds_data", ds_data, ds_valid, "clk", clk_cycle);
      check_idle("ds_band", ds_band, ds_valid, "clk", clk_cycle);
      check_idle("scan_out", scan_out, scan_en, "clk", clk_cycle);
      clk_cycle++;
    end
  end

  int ring_cycle = 1;
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      check_known("ring_out_valid", ring_out_valid, "ring_clk", ring_cycle);
      check_known("ring_out_data", ring_out_data, "ring_clk", ring_cycle);
      check_idle("ring_out_data", ring_out_data, ring_out_valid, "ring_clk", ring_cycle);
      ring_cycle++;
    end
  end

  // SEQUENCE
  // Both resets are held from time 0 for the shortest length allowed, with both clocks running.
  initial begin
    #(RESET_CYCLES * RING_PERIOD_NS);
    fork
      begin
        @(negedge clk);
        check_reset("iq_valid", iq_valid, "clk");
        check_reset("iq_band", iq_band, "clk");
        check_reset("iq_line_start", iq_line_start, "clk");
        check_reset("iq_data", iq_data, "clk");
        check_reset("ds_valid", ds_valid, "clk");
        check_reset("ds_band", ds_band, "clk");
        check_reset("ds_data", ds_data, "clk");
        check_reset("scan_out", scan_out, "clk");
        rst_n = 1'b1;
        #1 clk_checking = 1'b1;
      end
      begin
        @(negedge ring_clk);
        check_reset("ring_out_valid", ring_out_valid, "ring_clk");
        check_reset("ring_out_data", ring_out_data, "ring_clk");
        ring_rst_n = 1'b1;
        #1 ring_checking = 1'b1;
      end
    join

    wait (clk_cycle > CHECK_CYCLES);
    clk_checking = 1'b0;
    ring_checking = 1'b0;
    if (failures > 0) begin
      $error("XCHECK FAIL: %0d unknown or stray output values in %0d clk and %0d ring_clk cycles",
             failures, clk_cycle - 1, ring_cycle - 1);
    end else begin
      $display("XCHECK PASS: every output 0 in reset and known in %0d clk and %0d ring_clk cycles after it", clk_cycle - 1, ring_cycle - 1);
    end
    $finish;
  end

endmodule
