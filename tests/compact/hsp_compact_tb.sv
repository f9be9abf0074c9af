`timescale 1ns/1ps

module hsp_compact_tb;
  import hsp_model_pkg::*;

  // REGISTER MAP
  localparam bit [15:0] ADDRESS_ID     = 16'h0000;
  localparam bit [15:0] ADDRESS_CTRL   = 16'h0001;
  localparam bit [15:0] ADDRESS_ZONE   = 16'h0002;
  localparam bit [15:0] ADDRESS_SMOOTH = 16'h0003;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0004;
  localparam bit [31:0] EXPECTED_ID    = 32'h4853_0110;

  localparam bit [1:0] OP_WRITE = 2'b01;
  localparam bit [1:0] OP_READ  = 2'b10;

  localparam int STATUS_ACCEPTED = 1;
  localparam int STATUS_BUSY     = 2;
  localparam int STATUS_RESET    = 3;
  localparam int STATUS_LOST     = -1;

  // LIBRARY WORDS OF THE TESTS
  localparam int SWEEP_SET  = 15;
  localparam int SWEEP_WORD = 6;
  localparam int GUARD_WORD = 5;
  localparam int ZONE_SET   = 0;    // every zone end reads it, SET_BASE pins the index there
  localparam int FIRST_SET  = 37;   // START_SET, read at every first line

  // CLOCKS AND PORTS
  real clk_period  = 12.5;
  real ring_period = 40.0;
  real ring_phase  = 3.125;         // ring edges stay at least 0.625 ns away from clk edges
  real frame_residue = 0.0;         // where an aligned frame's first byte lies in the clk period

  // core side
  logic        clk = 1'b0, rst_n = 1'b0;
  logic        rf_valid = 1'b0, rf_line_start = 1'b0, rf_polarity = 1'b0;
  logic [15:0] rf_data = '0;
  wire         iq_valid, iq_band, iq_line_start, ds_valid, ds_band;
  wire  [31:0] iq_data;
  wire  [11:0] ds_data;

  // ring side
  logic        ring_clk = 1'b0, ring_rst_n = 1'b0, ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  // scan, held off
  logic        scan_en = 1'b0, test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  hsp dut (.*);

  hsp_model model;

  string test_name = "";
  string step_name = "start-up";
  int    seed = 1;
  int    cycle = 0;
  int    half = 8;
  bit    ended = 1'b0;

  // The first failure ends the run, so that its line is the one that counts.
  function automatic void fail(string reason);
    if (ended) return;
    ended = 1'b1;
    $display("BENCH FAIL %s: %s: %s (at %0.1f ns, cycle %0d)", test_name, step_name, reason, $realtime, cycle);
    $finish;
  endfunction

  // RANDOM NUMBERS
  int unsigned prng = 32'h2545_F491;

  function automatic int unsigned random32();
    int unsigned next;
    next = prng;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    prng = next;
    return next;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  // A value that no check could confuse with the ones given
  function automatic bit [31:0] fresh_value(bit [31:0] avoid_a, bit [31:0] avoid_b, bit [31:0] avoid_c);
    bit [31:0] value;
    value = random32();
    while (value == 0 || value == avoid_a || value == avoid_b || value == avoid_c) value = random32();
    return value;
  endfunction

  // LIBRARY MIRROR
  // Unstored words read 0 from the start, stored words are unknown until written.
  bit [31:0] library_value[2][1024];
  bit        library_known[2][1024];

  function automatic bit [15:0] library_address(int band, int set, int k);
    return (band == 0 ? 16'h1000 : 16'h2000) + 16'(16 * set + k);
  endfunction

  function automatic bit is_library(bit [15:0] address);
    return (address[15:12] == 4'h1 || address[15:12] == 4'h2) && address[11:10] == 2'b00;
  endfunction

  function automatic int library_band(bit [15:0] address);
    return (address[15:12] == 4'h1) ? 0 : 1;
  endfunction

  function automatic bit is_stored(bit [15:0] address);
    return is_library(address) && !address[3];
  endfunction

  // String literals of unequal length are padded in a conditional, so these choose with if.
  function automatic string describe(bit [15:0] address);
    string kind;
    if (!is_library(address)) return $sformatf("register %h", address);
    kind = "";
    if (address[3]) kind = ", unstored";
    return $sformatf("%s %h (set %0d word %0d%s)", library_band(address) ? "FLIB" : "HLIB", address,
                     address[9:4], address[3:0], kind);
  endfunction

  function automatic string op_name(bit [1:0] op);
    if (op == OP_WRITE) return "write";
    return "read";
  endfunction

  function automatic void clear_mirror();
    for (int band = 0; band < 2; band++)
      for (int word = 0; word < 1024; word++) begin
        library_value[band][word] = '0;
        library_known[band][word] = word[3];
      end
  endfunction

  // What a read of the address returns now, if the bench knows it
  function automatic bit expected_read(bit [15:0] address, output bit [31:0] value);
    bit [31:0] care;
    if (is_library(address)) begin
      value = library_value[library_band(address)][address[9:0]];
      return library_known[library_band(address)][address[9:0]];
    end
    model.read_register(address, value, care);
    return care == '1;
  endfunction

  // CORE CLOCK DOMAIN

  typedef struct {
    bit        valid, line_start, polarity;
    bit [15:0] data;
  } sample_t;

  sample_t samples[$];
  sample_t release_samples[$];         // driven from the cycle in which rst_n rises
  int      reset_length = 26;          // clk cycles of the shortest legal reset
  int      core_reset_cycle = -1;
  int      core_release_cycle = -1;
  int      ring_reset_cycle = -1;
  real     core_falls[$];
  real     core_rises[$];
  real     ring_falls[$];
  bit      outputs_checked = 1'b0;
  int      words_checked[2] = '{0, 0};
  int      estimates_checked = 0;
  int      late_from = 1 << 30;
  int      late_words[2] = '{0, 0};
  int      configured_zone = -1;       // the midline set-up in the registers, -1 after a core reset

  // Inputs are driven and outputs sampled at the falling edge, both for the cycle that the next
  // rising edge ends, as the model counts cycles.
  always @(negedge clk) begin : core_side
    sample_t sample;
    cycle++;
    if (outputs_checked) check_core_outputs();

    // resets
    if (rst_n && cycle == core_reset_cycle) begin
      rst_n = 1'b0;
      core_falls.push_back($realtime);
      core_release_cycle = cycle + reset_length;
      samples.delete();
      configured_zone = -1;
      core_reset_cut();
    end else if (!rst_n && cycle >= core_release_cycle) begin
      rst_n = 1'b1;
      core_rises.push_back($realtime);
      if (release_samples.size() > 0) samples = release_samples;
      release_samples.delete();
    end
    if (ring_rst_n && cycle == ring_reset_cycle) ring_reset_cut();

    // samples
    sample = '{1'b0, 1'b0, 1'b0, 16'h0000};
    if (samples.size() > 0) sample = samples.pop_front();
    if (!sample.valid) begin
      sample.line_start = random32() % 3 == 0;
      sample.polarity = random32() % 2 == 0;
      sample.data = 16'(random32());
    end
    rf_valid = sample.valid;
    rf_line_start = sample.line_start;
    rf_polarity = sample.polarity;
    rf_data = sample.data;
    model.step(cycle, !rst_n, sample.valid, sample.line_start, sample.polarity, sample.data);
  end

  function automatic void check_core_outputs();
    iq_expect_t word;
    ds_expect_t estimate;
    bit         word_due;
    bit         estimate_due;
    word_due = model.iq_expect.exists(cycle);
    estimate_due = model.ds_expect.exists(cycle);
    if (word_due) begin
      word = model.iq_expect[cycle];
      model.iq_expect.delete(cycle);
      if ({iq_valid, iq_band, iq_line_start} !== {1'b1, word.band, word.line_start} || (word.known && iq_data !== word.data))
        fail($sformatf("band %0d word of depth %0d: expected %h (line start %0d), seen valid %b band %b start %b data %h",
                       word.band, word.depth, word.data, word.line_start, iq_valid, iq_band, iq_line_start, iq_data));
      words_checked[word.band]++;
      if (cycle > late_from) late_words[word.band]++;
    end else if (iq_valid !== 1'b0 || iq_band !== 1'b0 || iq_line_start !== 1'b0 || iq_data !== '0) begin
      fail($sformatf("no word expected, seen valid %b band %b start %b data %h", iq_valid, iq_band, iq_line_start, iq_data));
    end
    if (estimate_due) begin
      estimate = model.ds_expect[cycle];
      model.ds_expect.delete(cycle);
      if (ds_valid !== 1'b1 || ds_band !== estimate.band || ds_data !== estimate.data)
        fail($sformatf("band %0d estimate of zone %0d: expected %h, seen valid %b band %b data %h",
                       estimate.band, estimate.zone, estimate.data, ds_valid, ds_band, ds_data));
      estimates_checked++;
    end else if (ds_valid !== 1'b0 || ds_band !== 1'b0 || ds_data !== '0) begin
      fail($sformatf("no estimate expected, seen valid %b band %b data %h", ds_valid, ds_band, ds_data));
    end
    if (scan_out !== 8'h00) fail($sformatf("scan_out %h in functional mode", scan_out));
    if (model.faults.size() > 0) fail({"model: ", model.faults[0]});
  endfunction

  function automatic int next_slot();
    return cycle + 1 + samples.size();
  endfunction

  function automatic sample_t line_sample(bit polarity, int n);
    return '{1'b1, n == 0, (n == 0) ? polarity : random32() % 2 == 0, 16'(random_range(-8000, 8000))};
  endfunction

  task automatic queue_line(input bit polarity, input int length);
    for (int n = 0; n < length; n++) begin
      samples.push_back(line_sample(polarity, n));
      samples.push_back('{1'b0, 1'b0, 1'b0, 16'h0000});
    end
  endtask

  // Returns the cycle of the second line's first sample.
  task automatic queue_pair(input int first_length, input int second_length, output int second_start);
    queue_line(1'b0, first_length);
    second_start = next_slot();
    queue_line(1'b1, second_length);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // After a core reset: a second-line start on the second rising edge, which must not be taken, and
  // a pair from the third.
  function automatic void plan_release_pair(int first_length, int second_length);
    release_samples.delete();
    release_samples.push_back('{1'b0, 1'b0, 1'b0, 16'h0000});
    release_samples.push_back(line_sample(1'b1, 0));
    for (int n = 0; n < first_length; n++) begin
      release_samples.push_back(line_sample(1'b0, n));
      release_samples.push_back('{1'b0, 1'b0, 1'b0, 16'h0000});
    end
    for (int n = 0; n < second_length; n++) begin
      release_samples.push_back(line_sample(1'b1, n));
      release_samples.push_back('{1'b0, 1'b0, 1'b0, 16'h0000});
    end
  endfunction

  task automatic wait_quiet();
    while (samples.size() > 0 || release_samples.size() > 0 || !rst_n || !model.idle()) @(negedge clk);
    wait_cycles(40);
  endtask

  task automatic wait_core_ready();
    while (!rst_n) @(negedge clk);
    wait_cycles(3);
  endtask

  // RING CLOCK DOMAIN

  typedef struct {
    bit       valid;
    bit [7:0] data;
    int       frame;
    int       position;
  } ring_slot_t;

  typedef struct {
    bit [1:0]  op;
    bit [15:0] address;
    bit [7:0]  sent[8];
    bit [7:0]  seen[8];
    real       taken_at[8];    // rising edge that took the byte, -1 if none did
    int        status;
    bit        done;
  } frame_t;

  ring_slot_t ring_queue[$];
  ring_slot_t driven;
  ring_slot_t captured;
  bit         captured_live = 1'b0;
  int         ring_edges = 0;               // rising edges since the ring reset was released
  real        ring_release_time = -1.0;
  frame_t     frames[int];
  int         frame_count = 0;
  event       frame_done;
  int         status_count[4] = '{0, 0, 0, 0};
  int         lost_frames = 0;

  // access in progress and read-hold register as the host knows them
  real        last_accept_time = -1.0e9;
  bit         last_accept_library = 1'b0;
  bit [1:0]   last_accept_op = 2'b00;
  bit [31:0]  hold_value = '0;
  bit         hold_known = 1'b1;
  string      hold_source = "the ring reset";
  bit [31:0]  hold_other = '0;              // the value before the last read
  bit         hold_other_known = 1'b0;
  real        hold_other_until = -1.0;      // refused frames may show it until then
  bit         hold_either = 1'b0;           // a core reset may have dropped the last read

  // An access is over this long after its status byte, including a burst that it waits for.
  function automatic real access_limit(bit to_library);
    return 5.0 * ring_period + (to_library ? real'(2 * half + 10) : 6.0) * clk_period;
  endfunction

  always @(posedge ring_clk) begin : ring_take
    if (ring_rst_n) ring_edges++;
    captured_live = ring_rst_n && ring_edges >= 3;
    captured = driven;
    if (captured_live && driven.valid && frames.exists(driven.frame))
      frames[driven.frame].taken_at[driven.position] = $realtime;
  end

  always @(negedge ring_clk) begin : ring_side
    ring_slot_t next;
    check_ring_output();
    if (!ring_rst_n && ring_release_time >= 0.0 && $realtime >= ring_release_time) begin
      ring_rst_n = 1'b1;
      ring_release_time = -1.0;
      ring_edges = 0;
    end
    next = '{1'b0, 8'h00, -1, 0};
    if (ring_rst_n && ring_edges >= 3 && ring_queue.size() > 0) next = ring_queue.pop_front();
    if (!next.valid) next.data = 8'(random32());
    driven = next;
    ring_in_valid = next.valid;
    ring_in_data = next.data;
  end

  // The byte taken at the last rising edge comes out one cycle later.
  function automatic void check_ring_output();
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00)
        fail($sformatf("ring output %b/%h in ring reset", ring_out_valid, ring_out_data));
      return;
    end
    if (!captured_live || !captured.valid || !frames.exists(captured.frame)) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid 1 after a cycle without a byte");
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring_out_valid 0 for byte %0d of a frame", captured.position));
      return;
    end
    frames[captured.frame].seen[captured.position] = ring_out_data;
    if (captured.position == 7) finish_frame(captured.frame);
  endfunction

  function automatic void finish_frame(int id);
    frame_t frame;
    int status;
    real fall;
    frame = frames[id];
    status = frame.seen[7];
    if (frame.seen[0] !== (frame.sent[0] | 8'h20) || frame.seen[1] !== frame.sent[1] || frame.seen[2] !== frame.sent[2])
      fail($sformatf("frame for %s: header and address came back as %h %h %h", describe(frame.address),
                     frame.seen[0], frame.seen[1], frame.seen[2]));
    if (frame.op == OP_WRITE) begin
      for (int position = 3; position <= 6; position++)
        if (frame.seen[position] !== frame.sent[position])
          fail($sformatf("write frame for %s (status %0d): data byte %0d came back as %h, sent %h",
                         describe(frame.address), status, position, frame.seen[position], frame.sent[position]));
    end else begin
      check_hold_bytes(frame, status);
    end
    judge_status(frame, status);
    if (status >= 1 && status <= 3) status_count[status]++;
    if (status == STATUS_ACCEPTED) begin
      last_accept_time = frame.taken_at[7];
      last_accept_library = is_library(frame.address);
      last_accept_op = frame.op;
      if (frame.op == OP_READ) begin
        hold_other = hold_value;
        hold_other_known = hold_known && !hold_either;
        hold_other_until = frame.taken_at[7] + access_limit(is_library(frame.address));
        hold_known = expected_read(frame.address, hold_value);
        hold_source = describe(frame.address);
        hold_either = 1'b0;

        // a core reset that fell around this frame may have abandoned its read
        foreach (core_falls[i]) begin
          fall = core_falls[i];
          if (fall > frame.taken_at[3] - 4.0 * ring_period) hold_either = 1'b1;
        end
      end
    end
    frames[id].status = status;
    frames[id].done = 1'b1;
    ->frame_done;
  endfunction

  // Every read frame carries the read-hold register, byte by byte as it stands when the byte passes.
  // An accepted frame found the last read complete at byte 3, so only a refused one may still show
  // the value from before it.
  function automatic void check_hold_bytes(frame_t frame, int status);
    bit [7:0] expected;
    bit [7:0] other;
    bit       other_allowed;
    if (!hold_known) return;
    for (int position = 3; position <= 6; position++) begin
      expected = 8'(hold_value >> (8 * (6 - position)));
      other = 8'(hold_other >> (8 * (6 - position)));
      other_allowed = hold_either || (status != STATUS_ACCEPTED && frame.taken_at[position] < hold_other_until);
      if (frame.seen[position] === expected) continue;
      if (other_allowed && (!hold_other_known || frame.seen[position] === other)) continue;
      fail($sformatf("the read of %s returned %h, expected %h%s (data byte %0d of the next read frame, for %s, status %0d)",
                     hold_source, frame_data(frame), hold_value, hold_either ? $sformatf(" or the earlier %h", hold_other) : "",
                     position, describe(frame.address), status));
    end
  endfunction

  // Status 3 needs a core reset around byte 3 or byte 7, and is certain from three ring cycles after
  // the fall until the release. Status 2 needs an access that may still be in progress.
  function automatic void judge_status(frame_t frame, int status);
    real fall;
    real rise;
    real byte3;
    real byte7;
    bit  must_refuse;
    bit  may_refuse;
    bit  may_busy;
    byte3 = frame.taken_at[3];
    byte7 = frame.taken_at[7];
    must_refuse = 1'b0;
    may_refuse = 1'b0;
    foreach (core_falls[i]) begin
      fall = core_falls[i];
      rise = (i < core_rises.size()) ? core_rises[i] : 1.0e18;
      if (byte3 >= fall + 3.0 * ring_period && byte7 <= rise) must_refuse = 1'b1;
      if (byte7 >= fall && byte3 <= rise + 3.0 * clk_period + 4.0 * ring_period) may_refuse = 1'b1;
    end
    may_busy = byte3 < last_accept_time + access_limit(last_accept_library);
    if (!((status == STATUS_ACCEPTED && !must_refuse) || (status == STATUS_BUSY && may_busy) ||
          (status == STATUS_RESET && may_refuse)))
      fail($sformatf("%s frame for %s: status %0d (core reset certain %0d, possible %0d; earlier access possible %0d)",
                     op_name(frame.op), describe(frame.address), status,
                     must_refuse, may_refuse, may_busy));
  endfunction

  // A core reset abandons the access in progress on the ring side, so a read may never land.
  function automatic void core_reset_cut();
    if (last_accept_op == OP_READ && $realtime < last_accept_time + access_limit(last_accept_library))
      hold_either = 1'b1;
  endfunction

  // A ring reset loses the frames in flight and clears the read-hold register.
  function automatic void ring_reset_cut();
    ring_rst_n = 1'b0;
    ring_falls.push_back($realtime);
    ring_release_time = $realtime + 8.0 * ring_period;
    foreach (frames[id])
      if (!frames[id].done) begin
        frames[id].status = STATUS_LOST;
        frames[id].done = 1'b1;
        lost_frames++;
      end
    ring_queue.delete();
    captured_live = 1'b0;
    hold_value = '0;
    hold_known = 1'b1;
    hold_source = "the ring reset";
    hold_other_known = 1'b0;
    hold_other_until = -1.0;
    hold_either = 1'b0;
    last_accept_time = -1.0e9;
    ->frame_done;
  endfunction

  // RING HOST

  int ring_gap = 4;

  function automatic int queue_frame(bit [1:0] op, bit [15:0] address, bit [31:0] data, int lead);
    frame_t frame;
    int id;
    frame.op = op;
    frame.address = address;
    frame.sent = '{{op, 6'd0}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    for (int position = 0; position < 8; position++) begin
      frame.seen[position] = 8'h00;
      frame.taken_at[position] = -1.0;
    end
    frame.status = 0;
    frame.done = 1'b0;
    id = frame_count++;
    frames[id] = frame;
    for (int i = 0; i < lead; i++) ring_queue.push_back('{1'b0, 8'h00, -1, 0});
    for (int position = 0; position < 8; position++) ring_queue.push_back('{1'b1, frame.sent[position], id, position});
    for (int i = 0; i < ring_gap; i++) ring_queue.push_back('{1'b0, 8'h00, -1, 0});
    return id;
  endfunction

  function automatic void queue_idle(int count);
    for (int i = 0; i < count; i++) ring_queue.push_back('{1'b0, 8'h00, -1, 0});
  endfunction

  task automatic wait_frame(input int id, output frame_t frame);
    while (!frames[id].done) @(frame_done);
    frame = frames[id];
    frames.delete(id);
  endtask

  task automatic wait_ring_ready();
    while (!ring_rst_n || ring_edges < 3) @(negedge ring_clk);
  endtask

  function automatic bit [31:0] frame_data(frame_t frame);
    return {frame.seen[3], frame.seen[4], frame.seen[5], frame.seen[6]};
  endfunction

  // Refused frames go again.
  task automatic ring_access(input bit [1:0] op, input bit [15:0] address, input bit [31:0] data,
                             output bit [31:0] returned);
    frame_t frame;
    int tries;
    tries = 0;
    frame.status = 0;
    while (frame.status != STATUS_ACCEPTED && !ended) begin
      if (tries == 64) begin
        fail($sformatf("%s never accepted (last status %0d)", describe(address), frame.status));
        return;
      end
      tries++;
      wait_ring_ready();
      wait_frame(queue_frame(op, address, data, 0), frame);
    end
    returned = frame_data(frame);
  endtask

  task automatic write_word(input bit [15:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    ring_access(OP_WRITE, address, value, ignored);
    if (is_stored(address)) begin
      library_value[library_band(address)][address[9:0]] = value;
      library_known[library_band(address)][address[9:0]] = 1'b1;
    end
    if (!is_library(address) || is_stored(address)) model.write_register(address, value);
  endtask

  // The second frame brings back the first one's read. The hold checks compare both.
  task automatic read_word(input bit [15:0] address, output bit [31:0] value);
    bit [31:0] ignored;
    ring_access(OP_READ, address, random32(), ignored);
    ring_access(OP_READ, address, random32(), value);
  endtask

  // Each frame brings back the read of the one before.
  task automatic read_words(input bit [15:0] addresses[$]);
    bit [31:0] ignored;
    foreach (addresses[i]) ring_access(OP_READ, addresses[i], random32(), ignored);
    ring_access(OP_READ, ADDRESS_ID, random32(), ignored);
  endtask

  // A value the host has just read is what the register holds from now on.
  function automatic void learn_hold(bit [31:0] value, string source);
    hold_value = value;
    hold_known = 1'b1;
    hold_other = value;
    hold_other_known = 1'b1;
    hold_either = 1'b0;
    hold_source = source;
  endfunction

  task automatic check_registers();
    bit [15:0] addresses[$];
    addresses = '{ADDRESS_ID, ADDRESS_CTRL, ADDRESS_ZONE, ADDRESS_SMOOTH, ADDRESS_STATUS, 16'h0010, 16'h0011,
                  16'h0012, 16'h0013, 16'h0020, 16'h0021, 16'h0022, 16'h0023};
    read_words(addresses);
  endtask

  // START-UP
  // Both resets are held from time 0 past the shortest legal length.

  task automatic start_up();
    bit [31:0] id;
    reset_length = int'($ceil(8.0 * ring_period / clk_period));
    core_falls.push_back(0.0);
    ring_falls.push_back(0.0);
    core_release_cycle = reset_length + 4;
    ring_release_time = 9.0 * ring_period;
    wait_cycles(2);
    outputs_checked = 1'b1;
    wait_core_ready();
    wait_ring_ready();
    read_word(ADDRESS_ID, id);
    if (id != EXPECTED_ID) fail($sformatf("ID reads %h, expected %h", id, EXPECTED_ID));
  endtask

  // FILTER SET-UP
  // Zone ends read set 0 (SET_BASE 0x7FF leaves no index above it) and first lines read set 37.

  function automatic bit [31:0] coefficient();
    return {16'(random_range(-6000, 6000)), 16'(random_range(-6000, 6000))};
  endfunction

  task automatic configure_filter();
    for (int band = 0; band < 2; band++)
      for (int k = 0; k < 8; k++) begin
        write_word(library_address(band, ZONE_SET, k), coefficient());
        write_word(library_address(band, FIRST_SET, k), coefficient());
      end
    write_word(16'h0010, 32'd1024);
    write_word(16'h0020, 32'd512);
    write_word(16'h0012, 32'h0000_07FF);
    write_word(16'h0022, 32'h0000_07FF);
    write_word(16'h0011, 32'(FIRST_SET) << 16);
    write_word(16'h0021, 32'(FIRST_SET) << 16);
    write_word(ADDRESS_SMOOTH, 32'h0000_0001);
    write_word(ADDRESS_ZONE, 32'd16);
    write_word(ADDRESS_CTRL, 32'd3);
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

  localparam int MODE_RING = 0;
  localparam int MODE_CORE = 1;
  localparam int MODE_BOTH = 2;
  localparam int KINDS     = 4;     // HLIB write, HLIB read, FLIB write, FLIB read

  int sweep_points = 0;
  int sweep_new = 0;
  int sweep_old = 0;
  int sweep_step = 1;
  bit reached[KINDS][int];

  function automatic string mode_name(int mode);
    if (mode == MODE_RING) return "ring";
    if (mode == MODE_CORE) return "core";
    return "both";
  endfunction

  function automatic string kind_name(int kind);
    string band;
    band = "HLIB";
    if (kind / 2) band = "FLIB";
    if (kind % 2) return {band, " read"};
    return {band, " write"};
  endfunction

  // Cycle k is driven from the falling clk edge at k * clk_period and ends with the rising edge half
  // a period later, so a reset driven in cycle k falls in it.
  function automatic int cycle_of(real at);
    return int'($ceil(at / clk_period - 0.5));
  endfunction

  function automatic bit in_phase(real at);
    real difference;
    difference = at - clk_period * $floor(at / clk_period) - frame_residue;
    return difference < 0.01 && difference > -0.01;
  endfunction

  // Returns the frame and the rising edge planned for its byte 0, no earlier than `earliest`. The
  // frame leaves no gap behind it, so that a probe can follow at once.
  task automatic launch_aligned(input bit [1:0] op, input bit [15:0] address, input bit [31:0] data,
                                input real earliest, output int id, output real first_edge);
    int lead;
    int gap;
    wait_ring_ready();
    while (ring_queue.size() > 0) @(negedge ring_clk);
    @(negedge ring_clk);
    #0.1;
    lead = 1;
    first_edge = $realtime - 0.1 + 2.5 * ring_period;
    while (first_edge < earliest || !in_phase(first_edge)) begin
      lead++;
      first_edge += ring_period;
      if (lead > 400) begin
        fail("bench: no ring_clk edge in phase with the frames");
        return;
      end
    end
    gap = ring_gap;
    ring_gap = 0;
    id = queue_frame(op, address, data, lead);
    ring_gap = gap;
  endtask

  function automatic void check_first_edge(frame_t frame, real first_edge);
    if (frame.taken_at[0] >= 0.0 && (frame.taken_at[0] < first_edge - 0.01 || frame.taken_at[0] > first_edge + 0.01))
      fail($sformatf("bench: first byte taken at %0.2f ns, planned at %0.2f ns", frame.taken_at[0], first_edge));
  endfunction

  // TRANSFER LENGTH
  // A transfer starts in the core cycle of the ring_clk edge that takes the frame's byte 0, and ends
  // in the core cycle of the first ring_clk edge at which the access is no longer in progress. Status
  // 2 tells that an access was still in progress at byte 3 or byte 7 of a later frame, so the bench
  // sends a probe after an undisturbed access, with the probe's byte 3 at ring edge d after the
  // status byte, and takes the first d that the probe finds free. The probe's byte 7 comes later
  // than its byte 3, so a refused probe at d - 1 shows the access in progress at that edge.

  int transfer_last[KINDS];         // last core cycle of the transfer, counted from its first

  task automatic measure_transfer(input int kind);
    bit [15:0] target;
    bit [31:0] value;
    bit [31:0] ignored;
    frame_t    first;
    frame_t    probe;
    int        first_id;
    int        probe_id;
    real       first_edge;
    step_name = $sformatf("transfer length of a %s", kind_name(kind));
    transfer_last[kind] = -1;
    target = library_address(kind / 2, SWEEP_SET, SWEEP_WORD);
    for (int d = 4; d <= 40 && !ended; d++) begin
      value = fresh_value(library_value[kind / 2][target[9:0]], hold_value, 32'h0);
      launch_aligned(kind % 2 ? OP_READ : OP_WRITE, target, value, 0.0, first_id, first_edge);
      probe_id = queue_frame(OP_READ, ADDRESS_ID, random32(), d - 4);
      wait_frame(first_id, first);
      wait_frame(probe_id, probe);
      check_first_edge(first, first_edge);
      if (first.status != STATUS_ACCEPTED) fail($sformatf("bench: undisturbed %s refused (status %0d)", kind_name(kind), first.status));
      if (kind % 2 == 0) begin
        library_value[kind / 2][target[9:0]] = value;
        library_known[kind / 2][target[9:0]] = 1'b1;
        model.write_register(target, value);
      end
      wait_cycles(int'($ceil(access_limit(1'b1) / clk_period)) + 4);
      if (probe.status == STATUS_ACCEPTED) begin
        transfer_last[kind] = cycle_of(first_edge + real'(7 + d) * ring_period) - cycle_of(first_edge);
        break;
      end
      if (probe.status != STATUS_BUSY) fail($sformatf("bench: probe %0d ring cycles after the status byte got status %0d", d, probe.status));
    end
    if (transfer_last[kind] < 0) fail("bench: no probe found the access over");
    ring_access(OP_READ, ADDRESS_ID, random32(), ignored);
  endtask

  task automatic measure_transfers();
    frame_residue = ring_phase + ring_period / 2.0;
    frame_residue = frame_residue - clk_period * $floor(frame_residue / clk_period);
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
    bit        must_old;
    bit        must_new;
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

    // A refused or partial write changes nothing, and one whose access was over before the reset stays.
    if (!is_read) begin
      must_old = frame.status == STATUS_RESET || (frame.status == STATUS_LOST && frame.taken_at[7] < 0.0);
      must_new = frame.status == STATUS_ACCEPTED && fall > frame.taken_at[7] + access_limit(1'b1);
      library_known[band][target[9:0]] = 1'b0;
      read_word(target, value);
      if (must_old && value != old_value)
        fail($sformatf("%s reads %h after a write that never started (status %0d), expected the old %h",
                       describe(target), value, frame.status, old_value));
      if (must_new && value != new_value)
        fail($sformatf("%s reads %h after a write that was over before the reset, expected the new %h",
                       describe(target), value, new_value));
      if (value != old_value && value != new_value)
        fail($sformatf("%s reads %h after a cut write, neither the old %h nor the new %h",
                       describe(target), value, old_value, new_value));
      if (value == new_value) sweep_new++;
      else sweep_old++;
      library_value[band][target[9:0]] = value;
      library_known[band][target[9:0]] = 1'b1;
      model.write_register(target, value);
      learn_hold(value, describe(target));
    end else begin
      read_word(target, value);
    end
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
    int count;
    string summary;
    first_offset = -3;
    last_offset = int'($ceil(7.0 * ring_period / clk_period)) + int'($ceil(access_limit(1'b1) / clk_period)) + 6;
    for (int offset = first_offset; offset <= last_offset && !ended; offset += sweep_step) begin
      sweep_point(mode, 0, 1'b0, offset);
      sweep_point(mode, 1, 1'b1, offset);
      sweep_point(mode, 0, 1'b1, offset);
      sweep_point(mode, 1, 1'b0, offset);
    end
    step_name = $sformatf("%s reset sweep", mode_name(mode));
    summary = "";
    for (int kind = 0; kind < KINDS; kind++) begin
      count = 0;
      for (int offset = 0; offset <= transfer_last[kind]; offset++)
        if (reached[kind].exists(offset)) count++;
        else fail($sformatf("not every cycle of the transfer reached: %s, core cycle %0d of %0d", kind_name(kind),
                            offset, transfer_last[kind] + 1));
      if (kind > 0) summary = {summary, ", "};
      summary = {summary, $sformatf("%s %0d of %0d", kind_name(kind), count, transfer_last[kind] + 1)};
    end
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

  // The core filters lines all through the sweep, which the model checks word by word.
  bit feeding = 1'b0;
  int fed_start;

  task automatic test_ring_reset();
    configure_filter();
    fill_libraries();
    measure_transfers();
    feeding = 1'b1;
    fork
      while (feeding) begin
        if (samples.size() < 400) queue_pair(64, 2000, fed_start);
        @(negedge clk);
      end
    join_none
    wait_cycles(200);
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

  task automatic read_sets(input int sets[$]);
    bit [15:0] addresses[$];
    for (int band = 0; band < 2; band++)
      foreach (sets[i])
        for (int k = 0; k < 16; k++) addresses.push_back(library_address(band, sets[i], k));
    read_words(addresses);
  endtask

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
    int burst_ends[int];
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
    bursts = '{0, 0};
    for (int band = 0; band < 2; band++) begin
      burst_ends = model.burst_end[band];
      foreach (burst_ends[zone_end]) if (zone_end > writes_done) bursts[band]++;
    end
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
  // A core reset at each cycle around a first line's start, a second line's start (16-sample zones,
  // so that zone 0's ends fall among the cuts) and the ends of zone 1 (37-sample zones), up to the
  // last burst of a zone end. The reset is followed either at once by a pair on the registers' reset
  // values, or by a pair on the full set-up after writing it again. Sets 0 to 15 are filled, and
  // SET_SHIFT 7 keeps every index among them.

  localparam int ANCHOR_FIRST  = 0;
  localparam int ANCHOR_SECOND = 1;
  localparam int ANCHOR_ZONE   = 2;

  int midline_points = 0;

  // Lines start only after the last write's access edge, which the bench does not see.
  task automatic settle();
    wait_cycles(int'($ceil(access_limit(1'b1) / clk_period)));
  endtask

  task automatic midline_setup(input int zone_length);
    if (configured_zone == zone_length) return;
    write_word(ADDRESS_ZONE, 32'(zone_length));
    write_word(ADDRESS_SMOOTH, {19'd0, 5'(random_range(0, 12)), 5'd0, 3'(random_range(0, 4))});
    write_word(16'h0010, 32'(random_range(0, 4095)));
    write_word(16'h0020, 32'(random_range(0, 4095)));
    write_word(16'h0012, 32'h0007_0000 | 32'(random_range(0, 255)));
    write_word(16'h0022, 32'h0007_0000 | 32'(random_range(0, 255)));
    write_word(16'h0011, (32'(random_range(0, 15)) << 16) | 32'(random_range(0, 4095)));
    write_word(16'h0021, (32'(random_range(0, 15)) << 16) | 32'(random_range(0, 4095)));
    write_word(ADDRESS_CTRL, 32'd3);
    settle();
    configured_zone = zone_length;
  endtask

  task automatic midline_point(input int anchor, input int zone_length, input int offset, input bit prompt);
    int first_start;
    int second_start;
    int anchor_cycle;
    int cut;
    string anchor_text;
    anchor_text = "first line's start";
    if (anchor == ANCHOR_SECOND) anchor_text = "second line's start";
    else if (anchor == ANCHOR_ZONE) anchor_text = "end of zone 1";
    step_name = $sformatf("core reset %0d cycles from the %s (zone %0d), then a pair on the full set-up", offset,
                          anchor_text, zone_length);
    if (prompt) step_name = $sformatf("core reset %0d cycles from the %s (zone %0d), then a pair at once", offset,
                                      anchor_text, zone_length);
    midline_setup(zone_length);
    while (samples.size() > 0) @(negedge clk);
    for (int i = 0; i < 8; i++) samples.push_back('{1'b0, 1'b0, 1'b0, 16'h0000});
    first_start = next_slot();
    queue_pair(16, 110, second_start);
    anchor_cycle = first_start;
    if (anchor == ANCHOR_SECOND) anchor_cycle = second_start;
    else if (anchor == ANCHOR_ZONE) anchor_cycle = second_start + 2 * (2 * zone_length - 2);
    cut = anchor_cycle + offset;
    core_reset_cycle = cut;
    if (prompt) plan_release_pair(20, 70);
    else release_samples.delete();
    while (cycle <= cut) @(negedge clk);
    if (rst_n) fail("bench: the core reset did not fall");
    wait_quiet();
    midline_setup(zone_length);
    queue_pair(24, 80, second_start);
    wait_quiet();
    midline_points++;
  endtask

  task automatic test_midline();
    step_name = "library fill";
    for (int set = 0; set < 16; set++)
      for (int band = 0; band < 2; band++)
        for (int k = 0; k < 8; k++) write_word(library_address(band, set, k), coefficient());
    for (int offset = -3; offset <= 16 && !ended; offset++)
      for (int prompt = 0; prompt < 2; prompt++) midline_point(ANCHOR_FIRST, 16, offset, prompt[0]);
    for (int offset = -3; offset <= 44 && !ended; offset++)
      for (int prompt = 0; prompt < 2; prompt++) midline_point(ANCHOR_SECOND, 16, offset, prompt[0]);
    for (int offset = -4; offset <= 40 && !ended; offset++)
      for (int prompt = 0; prompt < 2; prompt++) midline_point(ANCHOR_ZONE, 37, offset, prompt[0]);
    step_name = "midline counts";
    if (estimates_checked < 8 * midline_points || words_checked[0] + words_checked[1] < 120 * midline_points)
      fail($sformatf("bench: only %0d words and %0d estimates over %0d points", words_checked[0] + words_checked[1],
                     estimates_checked, midline_points));
  endtask

  // MAIN

  real watchdog_us = 12000.0;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "unstored";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 12.5;
    prng = prng ^ (32'(seed) * 32'h9E37_79B9);
    if (prng == 0) prng = 1;
    clear_mirror();
    model = new();
    model.set_taps(16);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      #(ring_phase) forever #(ring_period / 2.0) ring_clk = ~ring_clk;
    join_none
    start_up();
    case (test_name)
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "unstored":   test_unstored();
      "map":        test_map();
      "both_reset": test_both_reset();
      "midline":    test_midline();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    if (!ended) begin
      $display("%s: %0d frames (%0d busy, %0d reset refusals, %0d lost), %0d sweep points (%0d new, %0d old), %0d midline points, %0d and %0d words, %0d estimates in %0.1f us",
               test_name, frame_count, status_count[STATUS_BUSY], status_count[STATUS_RESET], lost_frames, sweep_points,
               sweep_new, sweep_old, midline_points, words_checked[0], words_checked[1], estimates_checked, $realtime / 1000.0);
      $display("BENCH PASS");
      ended = 1'b1;
    end
    $finish;
  end

  initial begin : watchdog
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: still running after %0.0f us", watchdog_us));
  end

endmodule
