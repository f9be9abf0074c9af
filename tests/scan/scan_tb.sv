`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int CLOCK_CHAINS = 7;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 17.0;   // keeps the two shift clocks apart
  localparam int RESET_CYCLES = 8;
  localparam int MARGIN = 64;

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
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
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
  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(SHIFT_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // EXPECTED LENGTHS
  int expected [CHAINS];
  int domain_total [2];
  int measured [CHAINS];
  bit chain_passed [CHAINS];
  int longest;

  task automatic read_lengths();
    string path;
    string name;
    int file;
    int index;
    int count;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "FAIL no +lengths= file of chain lengths");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d", index, count) != 2 || index != chain) begin
        $fatal(1, "FAIL %s has no length for chain %0d", path, chain);
      end
      expected[chain] = count;
    end
    for (int domain = 0; domain < 2; domain++) begin
      if ($fscanf(file, "%s %d", name, count) != 2) begin
        $fatal(1, "FAIL %s has no flop count for each clock", path);
      end
      domain_total[domain] = count;
    end
    $fclose(file);
  endtask

  // ONE SHIFT CYCLE
  // Inputs change and outputs are read at the falling edge, half a period away from the shifting edge.
  task automatic shift(input int chain, input logic value, output logic observed);
    if (chain < CLOCK_CHAINS) begin
      @(negedge clk);
    end else begin
      @(negedge ring_clk);
    end
    observed = scan_out[chain];
    scan_in[chain] = value;
  endtask

  // ONE CHAIN
  task automatic check_chain(input int chain);
    logic observed;
    logic [31:0] state;
    logic pattern [$];
    int limit;
    int length;
    int errors;
    string clock_name;

    clock_name = chain < CLOCK_CHAINS ? "clk" : "ring_clk";
    limit = longest + MARGIN;

    // flush with zeros
    for (int cycle = 0; cycle < limit; cycle++) begin
      shift(chain, 1'b0, observed);
    end
    shift(chain, 1'b1, observed);
    if (observed !== 1'b0) begin
      $display("FAIL chain %0d: scan_out is %b after %0d clocks of zeros", chain, observed, limit);
      return;
    end

    // shift ones until the first comes out
    length = 0;
    for (int cycle = 1; cycle <= limit; cycle++) begin
      shift(chain, 1'b1, observed);
      if (observed === 1'b1) begin
        length = cycle;
        break;
      end
      if (observed !== 1'b0) begin
        $display("FAIL chain %0d: scan_out is %b in clock %0d of the ones", chain, observed, cycle);
        return;
      end
    end
    measured[chain] = length;
    if (length == 0) begin
      $display("FAIL chain %0d: no one came out within %0d clocks of %s", chain, limit, clock_name);
      return;
    end

    // pseudo-random pattern, then zeros until all of it is out
    state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
    for (int bit_index = 0; bit_index < length + MARGIN; bit_index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern.push_back(state[0]);
    end
    errors = 0;
    for (int cycle = 0; cycle < pattern.size() + length; cycle++) begin
      logic wanted;
      shift(chain, cycle < pattern.size() ? pattern[cycle] : 1'b0, observed);
      wanted = cycle < length ? 1'b1 : pattern[cycle - length];
      if (observed !== wanted) begin
        if (errors < 3) begin
          $display("FAIL chain %0d: pattern bit %0d came out as %b, not %b", chain, cycle - length, observed, wanted);
        end
        errors++;
      end
    end
    if (errors > 0) begin
      $display("FAIL chain %0d: %0d of %0d pattern bits changed", chain, errors, pattern.size());
      return;
    end

    if (expected[chain] != length) begin
      $display("FAIL chain %0d: %0d flops on %s, but the netlist has %0d", chain, length, clock_name, expected[chain]);
      return;
    end
    chain_passed[chain] = 1'b1;
    $display("PASS chain %0d: %0d flops on %s, %0d pattern bits out unchanged", chain, length, clock_name, pattern.size());
  endtask

  // SEQUENCE
  initial begin
    int failures;
    int core_flops;

    read_lengths();
    longest = 0;
    foreach (expected[chain]) begin
      longest = expected[chain] > longest ? expected[chain] : longest;
    end

    // reset with both clocks running, then released at the falling edges
    #(RESET_CYCLES * SHIFT_PERIOD_NS);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    fork
      check_chain(0);
      check_chain(1);
      check_chain(2);
      check_chain(3);
      check_chain(4);
      check_chain(5);
      check_chain(6);
      check_chain(7);
    join

    failures = 0;
    foreach (chain_passed[chain]) begin
      failures += !chain_passed[chain];
    end
    core_flops = 0;
    for (int chain = 0; chain < CLOCK_CHAINS; chain++) begin
      core_flops += measured[chain];
    end
    if (core_flops != domain_total[0]) begin
      $display("FAIL clk: chains 0 to 6 hold %0d flops, but the netlist has %0d on clk", core_flops, domain_total[0]);
      failures++;
    end
    if (measured[7] != domain_total[1]) begin
      $display("FAIL ring_clk: chain 7 holds %0d flops, but the netlist has %0d on ring_clk", measured[7], domain_total[1]);
      failures++;
    end

    if (failures > 0) begin
      $error("SCAN FAIL: %0d failures", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1ms);
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
