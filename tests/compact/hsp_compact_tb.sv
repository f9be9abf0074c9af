`timescale 1ns/1ps

module hsp_compact_tb;
  import hsp_model_pkg::*;

  // BENCH SETTINGS
  localparam int  KINDS                = 4;        // both libraries, each written and read
  localparam bit  UPPER_WORDS_STORED   = 1'b0;     // words 8 to 15 of a set are not stored
  localparam int  RING_WAIT_EDGES      = 3;        // the fourth rising edge takes the first byte
  localparam bit  RING_RELEASE_ON_EDGE = 1'b1;
  localparam bit  GAP_BEHIND_FRAME     = 1'b1;
  localparam real WATCHDOG_US          = 12000.0;

  `include "hsp_bench_common.svh"

  // LIBRARY WORDS OF THE TESTS
  localparam int SWEEP_SET  = 15;
  localparam int SWEEP_WORD = 6;
  localparam int GUARD_WORD = 5;
  localparam int FIRST_SET  = 37;   // START_SET, read at every first line

  // FILTER SET-UP
  // Zone ends read set 0 (SET_BASE 0x7FF leaves no index above it) and first lines read set 37.

  task automatic configure_filter();
    for (int band = 0; band < 2; band++)
      for (int k = 0; k < 8; k++) begin
        write_word(library_address(band, ZONE_SET, k), coefficient());
        write_word(library_address(band, FIRST_SET, k), coefficient());
      end
    write_filter_registers(FIRST_SET);
    wait_cycles(20);
  endtask

  // TEST: RESET SWEEPS
  // One library access per point, with rst_n, ring_rst_n or both falling at the clk edge `offset`
  // cycles after the first cycle of the access's transfer. Every frame of a sweep takes its first
  // byte at a ring_clk edge that lies at the same place in the clk period (every fifth edge at
  // 12.5 ns), so that the step against the core's access edge is exactly one cycle and each offset
  // is the same core cycle of the transfer at every point. The guard word beside the target must
  // never change, the block must serve clean accesses afterwards, and every stored word of both
  // libraries is read back at the end of the sweep.

  int sweep_step = 1;

  function automatic bit [15:0] transfer_target(int kind);
    return library_address(kind / 2, SWEEP_SET, SWEEP_WORD);
  endfunction

  function automatic bit [31:0] transfer_value(int kind, bit [15:0] target);
    return fresh_value(library_value[kind / 2][target[9:0]], hold_value, 32'h0);
  endfunction

  task automatic measure_transfers();
    frame_residue = clk_residue(ring_phase + ring_period / 2.0);
    for (int kind = 0; kind < KINDS; kind++) measure_transfer(kind);
    $display("transfer at %0.1f ns: %0d/%0d/%0d/%0d core cycles", clk_period, transfer_last[0] + 1, transfer_last[1] + 1,
             transfer_last[2] + 1, transfer_last[3] + 1);
  endtask

  task automatic sweep_point(input int mode, input int band, input bit is_read, input int offset);
    bit [15:0] target;
    bit [15:0] guard;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] guard_value;
    bit [31:0] value;
    frame_t    frame;
    int        id;
    int        reset_cycle;
    real       origin;
    real       fall;
    bit        ring_cut;
    bit        core_cut;
    ring_cut = mode != MODE_CORE;
    core_cut = mode != MODE_RING;
    target = library_address(band, SWEEP_SET, SWEEP_WORD);
    guard = library_address(band, SWEEP_SET, GUARD_WORD);
    step_name = $sformatf("%s reset %0d clk cycles into the transfer of a %s of %s", mode_name(mode),
                          offset, op_name(is_read ? OP_READ : OP_WRITE), describe(target));
    old_value = library_value[band][target[9:0]];
    guard_value = fresh_value(old_value, hold_value, 32'h0);
    write_word(guard, guard_value);
    if (is_read) read_word(guard, value);
    if (core_cut && sweep_points % 5 == 0) write_word(ADDRESS_CTRL, 32'd2);
    new_value = fresh_value(old_value, guard_value, hold_value);

    launch_aligned(is_read ? OP_READ : OP_WRITE, target, is_read ? random32() : new_value,
                   $realtime + real'(8 - offset) * clk_period + ring_period, id, origin);
    queue_idle(ring_gap);
    reset_cycle = cycle_of(origin) + offset;
    if (reset_cycle <= cycle + 1) fail("bench: reset point already passed");
    if (ring_cut) ring_reset_cycle = reset_cycle;
    if (core_cut) core_reset_cycle = reset_cycle;
    wait_frame(id, frame);
    check_first_edge(frame, origin);
    while (cycle <= reset_cycle) @(negedge clk);
    fall = ring_cut ? ring_falls[ring_falls.size() - 1] : core_falls[core_falls.size() - 1];
    if (cycle_of(fall) != reset_cycle) fail($sformatf("bench: reset fell in cycle %0d, planned for %0d", cycle_of(fall), reset_cycle));
    reached[band * 2 + is_read][cycle_of(fall) - cycle_of(origin)] = 1'b1;
    if (ring_cut) wait_ring_ready();
    if (core_cut) wait_core_ready();

    // the target, whose value a cut write leaves unknown until read
    if (!is_read) library_known[band][target[9:0]] = 1'b0;
    read_word(target, value);
    if (!is_read) check_cut_write(frame, fall, target, value, old_value, new_value);
    if (core_cut && sweep_points % 5 == 0) begin
      step_name = {step_name, ", CTRL back at reset"};
      check_registers();
    end

    // guard word and a clean access
    read_word(guard, value);
    write_word(target, fresh_value(library_value[band][target[9:0]], guard_value, hold_value));
    read_word(target, value);
    sweep_points++;
  endtask

  // From a few cycles before the first byte to a few after the access is surely over, then a check
  // that the resets fell in every core cycle of each kind's measured transfer
  task automatic sweep(input int mode);
    int first_offset;
    int last_offset;
    string summary;
    first_offset = -3;
    last_offset = int'($ceil(7.0 * ring_period / clk_period)) + int'($ceil(access_limit(1'b1) / clk_period)) + 6;
    for (int offset = first_offset; offset <= last_offset && !ended; offset += sweep_step) begin
      sweep_point(mode, 0, 1'b0, offset);
      sweep_point(mode, 1, 1'b1, offset);
      sweep_point(mode, 0, 1'b1, offset);
      sweep_point(mode, 1, 1'b0, offset);
    end
    summary = reached_summary(mode);
    $display("%s reset sweep at %0.1f ns: transfer cycles reached: %s; offsets %0d to %0d", mode_name(mode), clk_period,
             summary, first_offset, last_offset);
  endtask

  // Words that a test has not set yet get a value of their own.
  task automatic fill_libraries();
    step_name = "library fill";
    for (int band = 0; band < 2; band++)
      for (int word = 0; word < 1024; word++)
        if (!library_known[band][word]) write_word(library_address(band, word / 16, word % 16), fresh_value(0, 0, 0));
  endtask

  task automatic check_libraries(input string what);
    bit [15:0] addresses[$];
    step_name = what;
    for (int band = 0; band < 2; band++)
      for (int word = 0; word < 1024; word++)
        if (word % 16 < 8) addresses.push_back(library_address(band, word / 16, word % 16));
    read_words(addresses);
  endtask

  task automatic test_core_reset();
    fill_libraries();
    measure_transfers();
    sweep(MODE_CORE);
    check_libraries("libraries after the core reset sweep");
    step_name = "registers after the core reset sweep";
    check_registers();
  endtask

  task automatic test_both_reset();
    fill_libraries();
    measure_transfers();
    sweep(MODE_BOTH);
    check_libraries("libraries after the sweep of both resets");
    step_name = "registers after the sweep of both resets";
    check_registers();
  endtask

  task automatic test_ring_reset();
    configure_filter();
    fill_libraries();
    measure_transfers();
    feed_lines(400);
    sweep(MODE_RING);
    feeding = 1'b0;
    wait_quiet();
    step_name = "after the ring reset sweep";
    if (words_checked[0] < 10000 || words_checked[1] < 10000)
      fail($sformatf("bench: only %0d and %0d words checked during the sweep", words_checked[0], words_checked[1]));
    check_libraries("libraries after the ring reset sweep");
    step_name = "registers after the ring reset sweep";
    check_registers();
  endtask

  // TEST: UNSTORED WORDS
  // Words 8 to 15 of the sets that the bursts read are written while a line runs. The start set is
  // read back at once, before any burst reads it again. The zone set is in use by a burst every 32
  // cycles, and the model knows only its words 0 to 7, so a write that lands on a stored word shows
  // in the filter words as well as in the read-back.

  task automatic write_unstored(input int set);
    for (int k = 8; k < 16; k++)
      for (int band = 0; band < 2; band++)
        write_word(library_address(band, set, k),
                   fresh_value(library_value[band][16 * set + k - 8], hold_value, 32'hFFFF_FFFF));
  endtask

  task automatic test_unstored();
    int second_start;
    int writes_done;
    int bursts[2];
    int sets[$];
    sets = '{ZONE_SET, FIRST_SET};
    step_name = "set-up";
    configure_filter();
    step_name = "unstored words before any write";
    read_sets(sets);

    queue_pair(64, 3000, second_start);
    while (cycle < second_start + 100) @(negedge clk);
    step_name = $sformatf("unstored writes to start set %0d during a line", FIRST_SET);
    write_unstored(FIRST_SET);
    step_name = $sformatf("read-back of start set %0d after its unstored writes", FIRST_SET);
    read_sets('{FIRST_SET});
    step_name = $sformatf("unstored writes to zone set %0d while the bursts read it", ZONE_SET);
    write_unstored(ZONE_SET);
    writes_done = cycle;
    late_from = writes_done + 40;
    step_name = $sformatf("read-back of zone set %0d during the line", ZONE_SET);
    read_sets('{ZONE_SET});
    if (samples.size() < 400) fail("bench: the line ended before the writes and reads were done");

    // a new pair reads the start set again
    while (samples.size() > 0) @(negedge clk);
    step_name = "pair after the unstored writes";
    queue_pair(64, 400, second_start);
    wait_quiet();
    for (int band = 0; band < 2; band++) bursts[band] = bursts_after(band, writes_done);
    if (late_words[0] < 600 || late_words[1] < 600 || bursts[0] < 20 || bursts[1] < 20)
      fail($sformatf("bench: after the writes only %0d/%0d words and %0d/%0d zone bursts were checked",
                     late_words[0], late_words[1], bursts[0], bursts[1]));
    step_name = "read-back at the end";
    read_sets(sets);
    check_registers();
    $display("unstored: %0d and %0d words, %0d and %0d zone bursts after the writes", late_words[0], late_words[1],
             bursts[0], bursts[1]);
  endtask

  // TEST: ADDRESS MAP
  // Sets with walking ones and zeros in the set index. Every stored word is written before every
  // unstored one, and the read-back goes in address order, so that word 8 follows word 7.

  task automatic test_map();
    int sets[$];
    sets = '{0, 1, 2, 4, 8, 16, 32, 63, 62, 61, 59, 55, 47, 31};
    step_name = "stored words";
    for (int band = 0; band < 2; band++)
      foreach (sets[i])
        for (int k = 0; k < 8; k++) write_word(library_address(band, sets[i], k), fresh_value(0, 0, 0));
    step_name = "unstored words";
    for (int band = 0; band < 2; band++)
      foreach (sets[i])
        for (int k = 8; k < 16; k++) write_word(library_address(band, sets[i], k), fresh_value(0, 0, 0));
    step_name = "read-back";
    read_sets(sets);
    step_name = "registers after the library writes";
    check_registers();
  endtask

  // TEST: MID-LINE RESETS

  task automatic test_midline();
    step_name = "library fill";
    for (int set = 0; set < 16; set++) fill_set(set, 0, 7);
    midline_sweep();
  endtask

  // MAIN

  initial begin : main
    open_run("unstored", 1'b0);
    start_clocks();
    start_up();
    case (test_name)
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "unstored":   test_unstored();
      "map":        test_map();
      "both_reset": test_both_reset();
      "midline":    test_midline();
      "core_reset_status":  test_core_reset_status();
      "library_starve":     test_library_starve();
      "ring_reset_library": test_ring_reset_library();
      "start_behind_ring":  test_start_behind_ring();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    close_run($sformatf("%s: %0d frames (%0d busy, %0d reset refusals, %0d lost), %0d sweep points (%0d new, %0d old), %0d midline points, %0d and %0d words, %0d estimates, %0d and %0d start-set bursts behind a ring access in %0.1f us",
                        test_name, frame_count, status_count[STATUS_BUSY], status_count[STATUS_RESET], lost_frames,
                        sweep_points, sweep_new, sweep_old, midline_points, words_checked[0], words_checked[1],
                        estimates_checked, start_defers[0], start_defers[1], $realtime / 1000.0));
  end

endmodule
