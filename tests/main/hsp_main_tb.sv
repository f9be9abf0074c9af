`timescale 1ns/1ps

module hsp_main_tb;
  import hsp_model_pkg::*;

  // BENCH SETTINGS
  localparam int  KINDS                = 6;        // both libraries and ZONE, each written and read
  localparam bit  UPPER_WORDS_STORED   = 1'b1;
  localparam int  RING_WAIT_EDGES      = 2;        // the third rising edge takes the first byte
  localparam bit  RING_RELEASE_ON_EDGE = 1'b0;
  localparam bit  GAP_BEHIND_FRAME     = 1'b0;
  localparam real WATCHDOG_US          = 30000.0;

  `include "hsp_bench_common.svh"

  // LIBRARY SETS OF THE TESTS
  int first_set = 37;               // START_SET, drawn per run
  int sweep_set = 15;               // read by no burst, drawn per run

  // Ring edges keep 0.3 ns from every clk edge, so that no two edges race.
  function automatic bit phase_clear(real phase);
    real edge_time;
    real distance;
    for (int j = 1; j < 400; j++) begin
      edge_time = phase + real'(j) * ring_period / 2.0;
      distance = edge_time - (clk_period / 2.0) * $floor(edge_time / (clk_period / 2.0));
      if (distance < 0.3 || distance > clk_period / 2.0 - 0.3) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ACCESS KINDS

  function automatic bit [15:0] kind_address(int kind, int k);
    if (!kind_library(kind)) return ADDRESS_ZONE;
    return library_address(kind / 2, sweep_set, k);
  endfunction

  function automatic bit [15:0] transfer_target(int kind);
    return kind_address(kind, random_range(0, 15));
  endfunction

  function automatic bit [31:0] transfer_value(int kind, bit [15:0] target);
    return kind_library(kind) ? fresh_value(0, 0, 0) : 32'(random_range(16, 128));
  endfunction

  // TEST: RESET SWEEPS
  // Each point launches one access of a kind, with the reset falling `offset` core cycles after the
  // first cycle of its transfer, and the next access in the first cycle in which the reset lets one
  // be taken. The offsets run in steps of sweep_step from a few cycles before the transfer to a few
  // after it, past a burst's wait in the ring sweep.

  int  sweep_step = 1;
  int  scramble_index = 0;
  int  zone_window = 1600;          // cycles without a second-line start around a ZONE access

  // Random values in two registers, and ORPHAN, before each core reset
  bit [15:0] scrambled[$];

  task automatic scramble_registers();
    bit [15:0] addresses[9];
    bit [31:0] value;
    bit [15:0] address;
    scrambled.delete();
    addresses = '{ADDRESS_CTRL, ADDRESS_ZONE, ADDRESS_SMOOTH, ADDRESS_HCENTER, ADDRESS_HSTART, ADDRESS_HMAP,
                  ADDRESS_FCENTER, ADDRESS_FSTART, ADDRESS_FMAP};
    for (int i = 0; i < 2; i++) begin
      address = addresses[scramble_index % 9];
      scramble_index++;
      value = random32();
      if (address == ADDRESS_ZONE) value = 32'(random_range(16, 255));
      write_word(address, value);
      scrambled.push_back(address);
    end
    samples.push_back('{1'b1, 1'b0, 1'b0, 16'h1234});
    wait_cycles(4);
  endtask

  function automatic int next_second_start();
    for (int i = 0; i < samples.size(); i++)
      if (samples[i].valid && samples[i].line_start && samples[i].polarity) return cycle + 1 + i;
    return 1 << 30;
  endfunction

  // The core reads ZONE when a paired second line starts, and the bench learns a cut write's outcome
  // only from the read-back, so ZONE points of the ring sweep keep clear of second-line starts.
  task automatic wait_zone_window();
    int start;
    start = next_second_start();
    while (start < cycle + zone_window || samples.size() < zone_window) begin
      if (start < cycle + zone_window) wait_cycles(start - cycle + 4);
      else @(negedge clk);
      start = next_second_start();
    end
  endtask

  task automatic sweep_point(input int mode, input int kind, input int offset);
    bit [15:0] target;
    bit [15:0] guards[$];
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    bit [31:0] care;
    frame_t    frame;
    frame_t    follow;
    int        id;
    int        follow_id;
    int        foreign_id;
    int        reset_cycle;
    int        window_end;
    int        k;
    real       first_edge;
    real       fall;
    bit        is_read;
    is_read = kind_read(kind);
    k = random_range(0, 15);
    target = kind_address(kind, k);
    step_name = $sformatf("%s reset %0d core cycles into a %s of %s", mode_name(mode), offset, op_name(is_read ? OP_READ : OP_WRITE),
                          describe(target));

    // set-up
    if (mode != MODE_RING) scramble_registers();
    window_end = 1 << 30;
    if (mode == MODE_RING && !kind_library(kind)) begin
      wait_zone_window();
      window_end = next_second_start();
      if (window_end > cycle + 1 + samples.size()) window_end = cycle + 1 + samples.size();
    end
    if (kind_library(kind)) old_value = library_value[kind / 2][target[9:0]];
    else model.read_register(ADDRESS_ZONE, old_value, care);
    if (kind_library(kind)) new_value = fresh_value(old_value, hold_value, 32'h0);
    else new_value = (old_value == 32'd16) ? 32'd128 : 32'(random_range(16, 127));
    if (kind_library(kind)) guards = '{library_address(kind / 2, sweep_set, k ^ 1), library_address(kind / 2, sweep_set, k ^ 8)};
    else guards = '{ADDRESS_CTRL, ADDRESS_SMOOTH};

    // the cut access
    launch_aligned(is_read ? OP_READ : OP_WRITE, target, is_read ? random32() : new_value,
                   $realtime + real'(8 - offset) * clk_period + ring_period, id, first_edge);
    reset_cycle = cycle_of(first_edge) + offset;
    if (reset_cycle <= cycle + 1) fail("bench: reset point already passed");
    if (!is_read && kind_library(kind)) library_known[kind / 2][target[9:0]] = 1'b0;
    if (!is_read && !kind_library(kind) && mode == MODE_RING) model.loosen_register(target);
    if (mode != MODE_CORE) ring_reset_cycle = reset_cycle;
    if (mode != MODE_RING) begin
      core_reset_cycle = reset_cycle;
      plan_release_pair(20, 70);
    end
    wait_frame(id, frame);
    check_first_edge(frame, first_edge);
    while (cycle <= reset_cycle) @(negedge clk);
    fall = (mode == MODE_CORE) ? core_falls[core_falls.size() - 1] : ring_falls[ring_falls.size() - 1];
    if (cycle_of(fall) != reset_cycle) fail($sformatf("bench: reset fell in cycle %0d, planned for %0d", cycle_of(fall), reset_cycle));
    reached[kind][cycle_of(fall) - cycle_of(first_edge)] = 1'b1;

    // first access after the reset
    if (mode == MODE_CORE) begin
      foreign_id = queue_frame(OP_WRITE, ADDRESS_CTRL, random32(), 0, 4'(random_range(1, 15)));
      queue_idle(ring_gap);
      wait_frame(foreign_id, follow);
    end else begin
      follow_id = queue_frame(OP_READ, target, random32(), 0, 4'd0);
      queue_idle(ring_gap);
      wait_frame(follow_id, follow);
      if (follow.taken_at[0] < third_edge - 0.01 || follow.taken_at[0] > third_edge + 0.01)
        fail($sformatf("bench: first frame after the ring reset taken at %0.3f ns, not at the third edge %0.3f ns",
                       follow.taken_at[0], third_edge));
    end
    while (!rst_n) @(negedge clk);

    // read-back, judged after a cut write unless a core reset restores ZONE
    read_word(target, value);
    if (!is_read && (kind_library(kind) || mode == MODE_RING))
      check_cut_write(frame, fall, target, value, old_value, new_value);

    // guard words, registers and a clean access
    read_words(guards);
    if (mode != MODE_RING) begin
      wait_quiet();
      if (kind_library(kind)) read_words('{scrambled[0], scrambled[1], ADDRESS_STATUS});
      else check_registers();
    end
    if (kind_library(kind)) write_word(target, fresh_value(library_value[kind / 2][target[9:0]], hold_value, 32'h0));
    else write_word(target, 32'(random_range(16, 128)));
    read_word(target, value);
    if (cycle + 1 >= window_end)
      fail("bench: a second line started during a ZONE access of the ring sweep");
    sweep_points++;
  endtask

  task automatic sweep(input int mode);
    int first_offset;
    int last_offset;
    int longest;
    string summary;
    longest = 0;
    for (int kind = 0; kind < KINDS; kind++) if (transfer_last[kind] > longest) longest = transfer_last[kind];
    first_offset = -4;
    last_offset = longest + ((mode == MODE_RING) ? half + 8 : 4);
    for (int offset = first_offset; offset <= last_offset && !ended; offset += sweep_step)
      for (int kind = 0; kind < KINDS && !ended; kind++) sweep_point(mode, kind, offset);

    summary = reached_summary(mode);
    $display("%s_sweep at %0.1f ns: transfer cycles reached: %s; %0d points from offset %0d to %0d", mode_name(mode),
             clk_period, summary, sweep_points, first_offset, last_offset);
  endtask

  // Random registers and library sets, then the transfer measured for every kind
  task automatic sweep_start_state(input int mode);
    bit [31:0] value;
    step_name = "random start state";
    fill_set(sweep_set, 0, 15);
    if (mode == MODE_RING) begin
      fill_set(ZONE_SET, 0, 7);
      fill_set(first_set, 0, 7);
      write_word(ADDRESS_HCENTER, random32());
      write_word(ADDRESS_FCENTER, random32());
      write_word(ADDRESS_HMAP, (random32() & 32'hFFF8_F000) | 32'h0000_07FF);
      write_word(ADDRESS_FMAP, (random32() & 32'hFFF8_F000) | 32'h0000_07FF);
      write_word(ADDRESS_HSTART, (random32() & 32'hFFC0_FFFF) | (32'(first_set) << 16));
      write_word(ADDRESS_FSTART, (random32() & 32'hFFC0_FFFF) | (32'(first_set) << 16));
      write_word(ADDRESS_SMOOTH, random32() & 32'hFFFF_E0FF);
      write_word(ADDRESS_ZONE, 32'(random_range(16, 128)));
      write_word(ADDRESS_CTRL, 32'd3);
      settle();
    end else begin
      for (int i = 0; i < 9; i++) scramble_registers();
    end
    for (int kind = 0; kind < KINDS; kind++) measure_transfer(kind);
    $display("transfer at %0.1f ns (ring_clk phase %0.3f ns): %0d/%0d/%0d/%0d/%0d/%0d core cycles, access over %0d/%0d/%0d/%0d/%0d/%0d ring edges after the status byte",
             clk_period, ring_phase, transfer_last[0] + 1, transfer_last[1] + 1, transfer_last[2] + 1, transfer_last[3] + 1,
             transfer_last[4] + 1, transfer_last[5] + 1, transfer_edges[0], transfer_edges[1], transfer_edges[2],
             transfer_edges[3], transfer_edges[4], transfer_edges[5]);
  endtask

  task automatic test_sweep(input int mode);
    sweep_start_state(mode);
    if (mode == MODE_RING) feed_lines(3 * zone_window);
    sweep(mode);
    feeding = 1'b0;
    wait_quiet();
    step_name = $sformatf("after the %s reset sweep", mode_name(mode));
    if (mode == MODE_RING && (words_checked[0] < 10000 || words_checked[1] < 10000))
      fail($sformatf("bench: only %0d and %0d words checked during the sweep", words_checked[0], words_checked[1]));
    read_sets('{sweep_set});
    check_registers();
  endtask

  // TEST: LIBRARY ALIAS
  // Each set holds 16 words, of which the bursts read words 0 to 7. Words k and k - 8 of the sets in
  // use get different values, first the upper half while the bursts run (legal, as no burst reads
  // it), then the lower half with the retune off. A word that lands on its alias shows in the
  // read-back and, for the lower half, in the filter words.

  task automatic write_half(input int set, input int first_word);
    int alias_word;
    for (int k = first_word; k < first_word + 8; k++)
      for (int band = 0; band < 2; band++) begin
        alias_word = 16 * set + (k ^ 8);
        write_word(library_address(band, set, k),
                   fresh_value(library_value[band][alias_word], hold_value, library_value[band][16 * set + k]));
      end
  endtask

  task automatic test_library_alias();
    int second_start;
    int writes_done;
    int bursts;
    int sets[$];
    sets = '{ZONE_SET, first_set};
    step_name = "set-up";
    write_word(ADDRESS_CTRL, 32'd0);
    fill_set(ZONE_SET, 0, 7);
    fill_set(first_set, 0, 7);
    write_filter_registers(first_set);
    settle();

    // upper words while the bursts read the sets
    queue_pair(64, 3000, second_start);
    while (cycle < second_start + 100) @(negedge clk);
    step_name = $sformatf("words 8 to 15 of start set %0d during a line", first_set);
    write_half(first_set, 8);
    read_sets('{first_set});
    step_name = $sformatf("words 8 to 15 of zone set %0d while the bursts read it", ZONE_SET);
    write_half(ZONE_SET, 8);
    writes_done = cycle;
    late_from = writes_done + 40;
    read_sets('{ZONE_SET});
    if (samples.size() < 400) fail("bench: the line ended before the writes and reads were done");
    while (samples.size() > 0) @(negedge clk);
    step_name = "pair after the upper writes";
    queue_pair(64, 400, second_start);
    wait_quiet();
    bursts = bursts_after(0, writes_done) + bursts_after(1, writes_done);
    if (late_words[0] < 600 || late_words[1] < 600 || bursts < 40)
      fail($sformatf("bench: after the upper writes only %0d/%0d words and %0d zone bursts were checked",
                     late_words[0], late_words[1], bursts));
    $display("library_alias: upper words, then %0d and %0d words and %0d zone bursts", late_words[0], late_words[1],
             bursts);

    // lower words after the upper ones, with the retune off
    step_name = "words 0 to 7 after words 8 to 15";
    write_word(ADDRESS_CTRL, 32'd0);
    write_half(ZONE_SET, 0);
    write_half(first_set, 0);
    read_sets(sets);
    write_word(ADDRESS_CTRL, 32'd3);
    settle();
    writes_done = cycle;
    late_from = writes_done;
    late_words = '{0, 0};
    step_name = "pair after the lower writes";
    queue_pair(64, 600, second_start);
    wait_quiet();
    bursts = bursts_after(0, writes_done) + bursts_after(1, writes_done);
    if (late_words[0] < 300 || late_words[1] < 300 || bursts < 30)
      fail($sformatf("bench: after the lower writes only %0d/%0d words and %0d zone bursts were checked",
                     late_words[0], late_words[1], bursts));
    $display("library_alias: lower words, then %0d and %0d words and %0d zone bursts", late_words[0], late_words[1],
             bursts);
    step_name = "read-back at the end";
    read_sets(sets);
    check_registers();
  endtask

  // TEST: MID-LINE RESETS

  task automatic test_midline();
    step_name = "library fill";
    write_word(ADDRESS_CTRL, 32'd0);
    for (int set = 0; set < 16; set++) fill_set(set, 0, 7);
    midline_sweep();
  endtask

  // MAIN

  initial begin : main
    real phase;
    open_run("midline", 1'b1);

    // a random ring_clk phase, the sets of the run
    phase = real'(random_range(0, 39999)) / 1000.0;
    while (!phase_clear(phase)) phase = real'(random_range(0, 39999)) / 1000.0;
    ring_phase = phase;
    frame_residue = clk_residue(ring_phase + ring_period / 2.0);
    first_set = random_range(1, 63);
    sweep_set = random_range(1, 63);
    while (sweep_set == first_set) sweep_set = random_range(1, 63);

    start_clocks();
    start_up();
    case (test_name)
      "ring_sweep":    test_sweep(MODE_RING);
      "core_sweep":    test_sweep(MODE_CORE);
      "both_sweep":    test_sweep(MODE_BOTH);
      "library_alias": test_library_alias();
      "midline":       test_midline();
      "core_reset_status":  test_core_reset_status();
      "library_starve":     test_library_starve();
      "ring_reset_library": test_ring_reset_library();
      "start_behind_ring":  test_start_behind_ring();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    close_run($sformatf("%s: %0d frames (%0d busy, %0d reset refusals, %0d lost, %0d for other blocks), %0d sweep points (%0d new, %0d old), %0d midline points, %0d and %0d words, %0d estimates, %0d and %0d start-set bursts behind a ring access in %0.1f us",
                        test_name, frame_count, status_count[STATUS_BUSY], status_count[STATUS_RESET], lost_frames,
                        foreign_frames, sweep_points, sweep_new, sweep_old, midline_points, words_checked[0],
                        words_checked[1], estimates_checked, start_defers[0], start_defers[1], $realtime / 1000.0));
  end

endmodule
