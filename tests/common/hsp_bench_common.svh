// REGISTER MAP
localparam bit [15:0] ADDRESS_ID      = 16'h0000;
localparam bit [15:0] ADDRESS_CTRL    = 16'h0001;
localparam bit [15:0] ADDRESS_ZONE    = 16'h0002;
localparam bit [15:0] ADDRESS_SMOOTH  = 16'h0003;
localparam bit [15:0] ADDRESS_STATUS  = 16'h0004;
localparam bit [15:0] ADDRESS_HCENTER = 16'h0010;
localparam bit [15:0] ADDRESS_HSTART  = 16'h0011;
localparam bit [15:0] ADDRESS_HMAP    = 16'h0012;
localparam bit [15:0] ADDRESS_FCENTER = 16'h0020;
localparam bit [15:0] ADDRESS_FSTART  = 16'h0021;
localparam bit [15:0] ADDRESS_FMAP    = 16'h0022;
localparam bit [15:0] ADDRESS_HSTATE  = 16'h0013;
localparam bit [15:0] ADDRESS_FSTATE  = 16'h0023;
localparam bit [31:0] EXPECTED_ID     = 32'h4853_0110;

localparam bit [1:0] OP_WRITE = 2'b01;
localparam bit [1:0] OP_READ  = 2'b10;

localparam int STATUS_ACCEPTED = 1;
localparam int STATUS_BUSY     = 2;
localparam int STATUS_RESET    = 3;
localparam int STATUS_LOST     = -1;

// SWEEP MODES
localparam int MODE_RING = 0;
localparam int MODE_CORE = 1;
localparam int MODE_BOTH = 2;

localparam int ZONE_SET = 0;        // SET_BASE 0x7FF pins every zone end's index here

// CLOCKS AND PORTS
real clk_period  = 12.5;
real ring_period = 40.0;
real ring_phase  = 3.125;           // ring edges stay at least 0.625 ns away from clk edges
real frame_residue = 0.0;           // where an aligned frame's first byte lies in the clk period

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
// The memories start with unknown contents, so a stored word is known only once written. Where
// words 8 to 15 of a set are not stored, they read 0 from the start and keep no write.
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
  return is_library(address) && (UPPER_WORDS_STORED || !address[3]);
endfunction

// String literals of unequal length are padded in a conditional, so these choose with if.
function automatic string describe(bit [15:0] address);
  string kind;
  if (!is_library(address)) return $sformatf("register %h", address);
  kind = "";
  if (!is_stored(address)) kind = ", unstored";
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
      library_known[band][word] = !UPPER_WORDS_STORED && word[3];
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

function automatic void note_write(bit [15:0] address, bit [31:0] value);
  if (is_stored(address)) begin
    library_value[library_band(address)][address[9:0]] = value;
    library_known[library_band(address)][address[9:0]] = 1'b1;
  end
  if (!is_library(address) || is_stored(address)) model.write_register(address, value);
endfunction

// CLOCK CYCLES
// Cycle k is driven from the falling clk edge at k * clk_period and ends with the rising edge half
// a period later, so a reset driven in cycle k falls in it.
function automatic int cycle_of(real at);
  return int'($ceil(at / clk_period - 0.5));
endfunction

function automatic real clk_residue(real at);
  return at - clk_period * $floor(at / clk_period);
endfunction

// CORE CLOCK DOMAIN

typedef struct {
  bit        valid, line_start, polarity;
  bit [15:0] data;
} sample_t;

sample_t samples[$];
sample_t release_samples[$];          // driven from the cycle in which rst_n rises
int      reset_length = 26;           // clk cycles of the shortest legal reset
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
int      configured_zone = -1;        // the midline set-up in the registers, -1 after a core reset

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
  if (rst_n) probe_libraries();
  model.step(cycle, !rst_n, sample.valid, sample.line_start, sample.polarity, sample.data);
end

// LIBRARY PORT PROBES
// The libraries see a first line's start one cycle after its sample, so a start_defer seen in cycle
// k belongs to the first line of cycle k - 1, whose start the model handles at edge k. The probe
// reaches inside the design, which the sign-off command's flattened builds do not keep, so it is
// compiled only with HSP_LIBRARY_PROBE, and start_behind_ring needs it.
int start_defers[2] = '{0, 0};
int defer_cycle[2] = '{-1, -1};     // first sample of the last first line whose start-set burst waited
int grant_cycle[2] = '{-1, -1};     // last cycle in which a ring access took the port

function automatic void probe_libraries();
`ifdef HSP_LIBRARY_PROBE
  logic defer[2];
  logic grant[2];
  defer[0] = dut.u_h_lib.start_defer;
  defer[1] = dut.u_f_lib.start_defer;
  grant[0] = dut.u_h_lib.ring_grant;
  grant[1] = dut.u_f_lib.ring_grant;
  for (int band = 0; band < 2; band++) begin
    if (grant[band] === 1'b1) grant_cycle[band] = cycle;
    if (defer[band] === 1'b1) begin
      start_defers[band]++;
      defer_cycle[band] = cycle - 1;
      model.defer_start(band, cycle - 1);
    end
  end
`endif
endfunction

function automatic void check_core_outputs();
  iq_expect_t word;
  ds_expect_t estimate;
  if (model.iq_expect.exists(cycle)) begin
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
  if (model.ds_expect.exists(cycle)) begin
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

task automatic wait_cycles(input int count);
  repeat (count) @(negedge clk);
endtask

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
  bit [3:0]  hop;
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
real        third_edge = -1.0;            // the third of them
real        ring_release_time = -1.0;     // with RING_RELEASE_ON_EDGE
event       ring_fell;
frame_t     frames[int];
int         frame_count = 0;
event       frame_done;
int         status_count[4] = '{0, 0, 0, 0};
int         lost_frames = 0;
int         foreign_frames = 0;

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
  if (ring_rst_n && ring_edges == 3) third_edge = $realtime;
  captured_live = ring_rst_n && ring_edges >= 3;
  captured = driven;
  if (captured_live && driven.valid && frames.exists(driven.frame))
    frames[driven.frame].taken_at[driven.position] = $realtime;
end

// Bytes go out from the falling edge after rising edge RING_WAIT_EDGES since the release.
always @(negedge ring_clk) begin : ring_side
  ring_slot_t next;
  check_ring_output();
  if (!ring_rst_n && ring_release_time >= 0.0 && $realtime >= ring_release_time) begin
    ring_rst_n = 1'b1;
    ring_release_time = -1.0;
    ring_edges = 0;
  end
  next = '{1'b0, 8'h00, -1, 0};
  if (ring_rst_n && ring_edges >= RING_WAIT_EDGES && ring_queue.size() > 0) next = ring_queue.pop_front();
  if (!next.valid) next.data = 8'(random32());
  driven = next;
  ring_in_valid = next.valid;
  ring_in_data = next.data;
end

// Without RING_RELEASE_ON_EDGE a ring reset is released exactly 8 ring_clk periods after it falls.
always @(ring_fell) begin : ring_release
  #(8.0 * ring_period);
  ring_rst_n = 1'b1;
  ring_edges = 0;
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

  // another block's frame passes with its hop count one lower
  if (frame.hop != 0) begin
    if (frame.seen[0] !== frame.sent[0] - 8'd1)
      fail($sformatf("frame for another block: header %h came back as %h", frame.sent[0], frame.seen[0]));
    for (int position = 1; position < 8; position++)
      if (frame.seen[position] !== frame.sent[position])
        fail($sformatf("frame for another block: byte %0d came back as %h, sent %h", position,
                       frame.seen[position], frame.sent[position]));
    foreign_frames++;
    frames[id].done = 1'b1;
    ->frame_done;
    return;
  end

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
  if (RING_RELEASE_ON_EDGE) ring_release_time = $realtime + 8.0 * ring_period;
  else ->ring_fell;
  foreach (frames[id])
    if (!frames[id].done) begin
      frames[id].status = STATUS_LOST;
      frames[id].done = 1'b1;
      lost_frames++;
    end
  ring_queue.delete();
  captured_live = 1'b0;
  third_edge = -1.0;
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

function automatic int queue_frame(bit [1:0] op, bit [15:0] address, bit [31:0] data, int lead, bit [3:0] hop);
  frame_t frame;
  int id;
  frame.op = op;
  frame.hop = hop;
  frame.address = address;
  frame.sent = '{{op, 2'b00, hop}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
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
  while (!ring_rst_n || ring_edges < RING_WAIT_EDGES) @(negedge ring_clk);
endtask

function automatic bit [31:0] frame_data(frame_t frame);
  return {frame.seen[3], frame.seen[4], frame.seen[5], frame.seen[6]};
endfunction

// Refused frames go again. The gap behind a frame is queued with its bytes (GAP_BEHIND_FRAME) or
// once its status byte is back, which spaces the frames one ring cycle further apart.
task automatic ring_access(input bit [1:0] op, input bit [15:0] address, input bit [31:0] data,
                           output bit [31:0] returned);
  frame_t frame;
  int tries;
  int id;
  tries = 0;
  frame.status = 0;
  while (frame.status != STATUS_ACCEPTED && !ended) begin
    if (tries == 64) begin
      fail($sformatf("%s never accepted (last status %0d)", describe(address), frame.status));
      return;
    end
    tries++;
    wait_ring_ready();
    id = queue_frame(op, address, data, 0, 4'd0);
    if (GAP_BEHIND_FRAME) queue_idle(ring_gap);
    wait_frame(id, frame);
    if (!GAP_BEHIND_FRAME) queue_idle(ring_gap);
  end
  returned = frame_data(frame);
endtask

task automatic write_word(input bit [15:0] address, input bit [31:0] value);
  bit [31:0] ignored;
  ring_access(OP_WRITE, address, value, ignored);
  note_write(address, value);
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

task automatic read_sets(input int sets[$]);
  bit [15:0] addresses[$];
  for (int band = 0; band < 2; band++)
    foreach (sets[i])
      for (int k = 0; k < 16; k++) addresses.push_back(library_address(band, sets[i], k));
  read_words(addresses);
endtask

task automatic check_registers();
  bit [15:0] addresses[$];
  addresses = '{ADDRESS_ID, ADDRESS_CTRL, ADDRESS_ZONE, ADDRESS_SMOOTH, ADDRESS_STATUS, 16'h0010, 16'h0011,
                16'h0012, 16'h0013, 16'h0020, 16'h0021, 16'h0022, 16'h0023};
  read_words(addresses);
endtask

// START-UP
// Both resets are held from time 0 past the shortest legal length. ring_fell goes out a nanosecond
// in, because the release block may not be waiting for it yet at time 0.

task automatic start_up();
  bit [31:0] id;
  reset_length = int'($ceil(8.0 * ring_period / clk_period));
  core_falls.push_back(0.0);
  ring_falls.push_back(0.0);
  core_release_cycle = reset_length + 4;
  if (RING_RELEASE_ON_EDGE) begin
    ring_release_time = 9.0 * ring_period;
  end else begin
    #1;
    ->ring_fell;
  end
  wait_cycles(2);
  outputs_checked = 1'b1;
  wait_core_ready();
  wait_ring_ready();
  read_word(ADDRESS_ID, id);
  if (id != EXPECTED_ID) fail($sformatf("ID reads %h, expected %h", id, EXPECTED_ID));
endtask

// FILTER SET-UP

// Lines start only after the last write's access edge, which the bench does not see.
task automatic settle();
  wait_cycles(int'($ceil(access_limit(1'b1) / clk_period)));
endtask

function automatic bit [31:0] coefficient();
  return {16'(random_range(-6000, 6000)), 16'(random_range(-6000, 6000))};
endfunction

task automatic fill_set(input int set, input int first_word, input int last_word);
  for (int band = 0; band < 2; band++)
    for (int k = first_word; k <= last_word; k++) write_word(library_address(band, set, k), coefficient());
endtask

// Zone ends read ZONE_SET and first lines read the start set.
task automatic write_filter_registers(input int start_set);
  write_word(ADDRESS_HCENTER, 32'd1024);
  write_word(ADDRESS_FCENTER, 32'd512);
  write_word(ADDRESS_HMAP, 32'h0000_07FF);
  write_word(ADDRESS_FMAP, 32'h0000_07FF);
  write_word(ADDRESS_HSTART, 32'(start_set) << 16);
  write_word(ADDRESS_FSTART, 32'(start_set) << 16);
  write_word(ADDRESS_SMOOTH, 32'h0000_0001);
  write_word(ADDRESS_ZONE, 32'd16);
  write_word(ADDRESS_CTRL, 32'd3);
endtask

function automatic int bursts_after(int band, int from);
  int count;
  int burst_ends[int];
  count = 0;
  burst_ends = model.burst_end[band];
  foreach (burst_ends[zone_end]) if (zone_end > from) count++;
  return count;
endfunction

// ALIGNED FRAMES
// Every frame of the measurement and of the sweeps takes its first byte at a ring_clk edge that
// lies at the same place in the clk period (frame_residue), so that each reset point falls in the
// same core cycle of its transfer as in the measurement. At 12.5 ns that is every fifth ring edge.

function automatic bit in_phase(real at);
  real difference;
  difference = clk_residue(at) - frame_residue;
  return difference < 0.01 && difference > -0.01;
endfunction

// Returns the frame and the rising edge planned for its byte 0, no earlier than `earliest`. The
// frame leaves no gap behind it, so that a probe can follow at once.
task automatic launch_aligned(input bit [1:0] op, input bit [15:0] address, input bit [31:0] data,
                              input real earliest, output int id, output real first_edge);
  real now;
  int lead;
  wait_ring_ready();
  while (ring_queue.size() > 0) @(negedge ring_clk);
  @(negedge ring_clk);
  #0.1;
  now = $realtime - 0.1;
  lead = 1;
  first_edge = now + 2.5 * ring_period;
  while (first_edge < earliest || !in_phase(first_edge)) begin
    lead++;
    first_edge += ring_period;
    if (lead > 400) begin
      fail("bench: no ring_clk edge in phase with the frames");
      return;
    end
  end
  id = queue_frame(op, address, data, lead, 4'd0);
endtask

function automatic void check_first_edge(frame_t frame, real first_edge);
  if (frame.taken_at[0] >= 0.0 && (frame.taken_at[0] < first_edge - 0.01 || frame.taken_at[0] > first_edge + 0.01))
    fail($sformatf("bench: first byte taken at %0.3f ns, planned at %0.3f ns", frame.taken_at[0], first_edge));
endfunction

// ACCESS KINDS
// HLIB write, HLIB read, FLIB write, FLIB read, then ZONE write and ZONE read where KINDS is 6

function automatic bit kind_library(int kind);
  return kind < 4;
endfunction

function automatic bit kind_read(int kind);
  return kind % 2 == 1;
endfunction

function automatic string kind_name(int kind);
  string band;
  band = "ZONE";
  if (kind < 2) band = "HLIB";
  else if (kind < 4) band = "FLIB";
  if (kind_read(kind)) return {band, " read"};
  return {band, " write"};
endfunction

// TRANSFER LENGTH
// A transfer starts in the core cycle of the ring_clk edge that takes the frame's byte 0, and ends
// in the core cycle of the first ring_clk edge at which the access is no longer in progress. Status
// 2 tells that an access was still in progress at byte 3 or byte 7 of a later frame, so the bench
// sends a probe after an undisturbed access, with the probe's byte 3 at ring edge d after the
// status byte, and takes the first d that the probe finds free. The probe's byte 7 comes later
// than its byte 3, so a refused probe at d - 1 shows the access in progress at that edge. Each
// bench picks the address and value of the measured access (transfer_target, transfer_value).

int transfer_last[KINDS];           // last core cycle of the transfer, counted from its first
int transfer_edges[KINDS];          // ring edges from the status byte to the end

task automatic measure_transfer(input int kind);
  bit [15:0] target;
  bit [31:0] value;
  bit [31:0] ignored;
  frame_t    first;
  frame_t    probe;
  int        first_id;
  int        probe_id;
  real       first_edge;
  real       end_edge;
  step_name = $sformatf("transfer length of a %s", kind_name(kind));
  transfer_last[kind] = -1;
  for (int d = 4; d <= 40 && !ended; d++) begin
    target = transfer_target(kind);
    value = transfer_value(kind, target);
    launch_aligned(kind_read(kind) ? OP_READ : OP_WRITE, target, value, 0.0, first_id, first_edge);
    probe_id = queue_frame(OP_READ, ADDRESS_ID, random32(), d - 4, 4'd0);
    queue_idle(ring_gap);
    wait_frame(first_id, first);
    wait_frame(probe_id, probe);
    check_first_edge(first, first_edge);
    if (first.status != STATUS_ACCEPTED) fail($sformatf("bench: undisturbed %s refused (status %0d)", kind_name(kind), first.status));
    if (!kind_read(kind)) note_write(target, value);
    wait_cycles(int'($ceil(access_limit(1'b1) / clk_period)) + 4);
    if (probe.status == STATUS_ACCEPTED) begin
      end_edge = first_edge + real'(7 + d) * ring_period;
      transfer_edges[kind] = d;
      transfer_last[kind] = cycle_of(end_edge) - cycle_of(first_edge);
      break;
    end
    if (probe.status != STATUS_BUSY) fail($sformatf("bench: probe %0d ring cycles after the status byte got status %0d", d, probe.status));
  end
  if (transfer_last[kind] < 0) fail("bench: no probe found the access over");
  ring_access(OP_READ, ADDRESS_ID, random32(), ignored);
endtask

// RESET SWEEPS

bit reached[KINDS][int];            // core cycles of each kind's transfer in which a reset fell
int sweep_points = 0;
int sweep_new = 0;
int sweep_old = 0;
bit feeding = 1'b0;
int feed_level = 0;
int fed_start;

function automatic string mode_name(int mode);
  if (mode == MODE_RING) return "ring";
  if (mode == MODE_CORE) return "core";
  return "both";
endfunction

// The core filters lines all through a sweep, which the model checks word by word.
task automatic feed_lines(input int level);
  feed_level = level;
  feeding = 1'b1;
  fork
    while (feeding) begin
      if (samples.size() < feed_level) queue_pair(64, 2000, fed_start);
      @(negedge clk);
    end
  join_none
  wait_cycles(200);
endtask

// A refused or partial write changes nothing, and one whose access was over before the reset stays.
function automatic void check_cut_write(frame_t frame, real fall, bit [15:0] target, bit [31:0] value,
                                        bit [31:0] old_value, bit [31:0] new_value);
  bit must_old;
  bit must_new;
  must_old = frame.status == STATUS_RESET || (frame.status == STATUS_LOST && frame.taken_at[7] < 0.0);
  must_new = frame.status == STATUS_ACCEPTED && fall > frame.taken_at[7] + access_limit(is_library(target));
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
  note_write(target, value);
  learn_hold(value, describe(target));
endfunction

// Fails unless a reset fell in every core cycle of each kind's measured transfer
function automatic string reached_summary(int mode);
  int count;
  string summary;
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
  return summary;
endfunction

// MID-LINE RESETS
// A core reset at each cycle around a first line's start, a second line's start (16-sample zones,
// so that zone 0's ends fall among the cuts) and the ends of zone 1 (37-sample zones), up to the
// last burst of a zone end. The reset is followed either at once by a pair on the registers' reset
// values, or by a pair on the full set-up after writing it again. Sets 0 to 15 must be filled
// beforehand, and SET_SHIFT 7 keeps every index among them.

localparam int ANCHOR_FIRST  = 0;
localparam int ANCHOR_SECOND = 1;
localparam int ANCHOR_ZONE   = 2;

int midline_points = 0;

task automatic midline_setup(input int zone_length);
  if (configured_zone == zone_length) return;
  write_word(ADDRESS_ZONE, 32'(zone_length));
  write_word(ADDRESS_SMOOTH, {19'd0, 5'(random_range(0, 12)), 5'd0, 3'(random_range(0, 4))});
  write_word(ADDRESS_HCENTER, 32'(random_range(0, 4095)));
  write_word(ADDRESS_FCENTER, 32'(random_range(0, 4095)));
  write_word(ADDRESS_HMAP, 32'h0007_0000 | 32'(random_range(0, 255)));
  write_word(ADDRESS_FMAP, 32'h0007_0000 | 32'(random_range(0, 255)));
  write_word(ADDRESS_HSTART, (32'(random_range(0, 15)) << 16) | 32'(random_range(0, 4095)));
  write_word(ADDRESS_FSTART, (32'(random_range(0, 15)) << 16) | 32'(random_range(0, 4095)));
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

task automatic midline_sweep();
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

// ACCESS BOUNDS
// An access is in progress from its status byte until the core's acknowledge has crossed back.

function automatic real progress_bound(bit to_library);
  return 5.0 * ring_period + (to_library ? real'(half + 10) : 5.0) * clk_period;
endfunction

// Returns the frame and the rising edge planned for its status byte, no earlier than `earliest`.
task automatic launch_status_at(input bit [1:0] op, input bit [15:0] address, input bit [31:0] data,
                                input real earliest, output int id, output real status_edge);
  real now;
  int lead;
  wait_ring_ready();
  while (ring_queue.size() > 0) @(negedge ring_clk);
  @(negedge ring_clk);
  #0.1;
  now = $realtime - 0.1;
  lead = 1;
  status_edge = now + 9.5 * ring_period;
  while (status_edge < earliest) begin
    lead++;
    status_edge += ring_period;
  end
  id = queue_frame(op, address, data, lead, 4'd0);
endtask

// A frame refused as busy shows the access whose status byte came at `since` still in progress at
// the frame's byte 3, when no other access was accepted in between.
function automatic void check_progress(frame_t frame, real since, bit to_library, string what);
  real length;
  length = frame.taken_at[3] - since;
  if (frame.status == STATUS_BUSY && length > progress_bound(to_library))
    fail($sformatf("%s still in progress at ring edge %0d after its status byte (%0.1f ns, %0.1f clk cycles), over the bound of %0.1f ns (5 ring_clk and %0d clk cycles)",
                   what, int'(length / ring_period), length, length / clk_period, progress_bound(to_library),
                   to_library ? half + 10 : 5));
endfunction

// TEST: CORE RESET AGAINST THE STATUS BYTE
// rst_n falls a given time before the ring_clk edge that takes a frame's status byte, in the middle
// of the core's cycle where it lands. A frame whose status byte comes RESET_REFUSAL_DELAY or more
// after the fall must be refused with status 3 and launch nothing, so that the host sends it again
// once the core is back.

localparam real RESET_REFUSAL_DELAY = 8.0;
localparam int  RESET_SET           = 3;
localparam int  RESET_WORD          = 4;

int reset_status_points = 0;

// HCENTER read, HCENTER write, HLIB write, HLIB read
function automatic bit [15:0] reset_status_target(int kind);
  if (kind < 2) return ADDRESS_HCENTER;
  return library_address(0, RESET_SET, RESET_WORD);
endfunction

function automatic bit reset_status_read(int kind);
  return kind == 0 || kind == 3;
endfunction

// The core side releases rst_n after reset_length cycles, at a falling clk edge.
task automatic core_reset_at(input real at);
  #(at - $realtime);
  rst_n = 1'b0;
  core_falls.push_back($realtime);
  core_release_cycle = cycle_of($realtime) + reset_length + 1;
  samples.delete();
  configured_zone = -1;
  core_reset_cut();
endtask

task automatic reset_status_point(input int kind, input real lead_time);
  bit [15:0] target;
  bit [31:0] value;
  bit [31:0] expected;
  bit [31:0] refused_value;
  bit [31:0] id_value;
  bit        is_read;
  frame_t    frame;
  int        id;
  real       status_edge;
  real       fall;
  real       distance;
  target = reset_status_target(kind);
  is_read = reset_status_read(kind);
  step_name = $sformatf("%s frame for %s with a core reset before its status byte", op_name(is_read ? OP_READ : OP_WRITE),
                        describe(target));

  // ordinary traffic, read-hold left at ID
  write_word(ADDRESS_HCENTER, 32'(random_range(1, 4095)));
  read_word(ADDRESS_ID, id_value);
  wait_cycles(int'($ceil(access_limit(1'b1) / clk_period)));

  // the frame and the fall
  // A fall within 0.3 ns of a clk edge goes 0.6 ns earlier, so that the core side and the model see
  // it in the same cycle.
  refused_value = random32();
  if (!is_read && is_library(target)) refused_value = fresh_value(library_value[0][target[9:0]], 32'h0, 32'h0);
  else if (!is_read) refused_value = 32'(random_range(1, 4095));
  launch_status_at(is_read ? OP_READ : OP_WRITE, target, refused_value, $realtime + lead_time + 5.0, id, status_edge);
  fall = status_edge - lead_time;
  distance = fall - (clk_period / 2.0) * $floor(fall / (clk_period / 2.0) + 0.5);
  if (distance < 0.3 && distance > -0.3) fall -= 0.6;
  fork
    core_reset_at(fall);
  join_none
  wait_frame(id, frame);
  if (frame.taken_at[7] < status_edge - 0.01 || frame.taken_at[7] > status_edge + 0.01)
    fail($sformatf("bench: status byte taken at %0.3f ns, planned at %0.3f ns", frame.taken_at[7], status_edge));
  if (frame.status != STATUS_RESET)
    fail($sformatf("status %0d, expected 3 (refused, core in reset), rst_n fell %0.1f ns before the status byte's edge",
                   frame.status, frame.taken_at[7] - fall));

  // two read frames once the core is back
  while (!rst_n) @(negedge clk);
  wait_core_ready();
  step_name = {step_name, ", read-back"};
  void'(expected_read(target, expected));
  read_word(target, value);
  if (value != expected)
    fail($sformatf("%s reads %h after the reset, expected %h", describe(target), value, expected));

  // a refused write sent again
  if (!is_read) begin
    write_word(target, refused_value);
    read_word(target, value);
    if (value != refused_value)
      fail($sformatf("%s reads %h after the write was sent again, expected %h", describe(target), value, refused_value));
  end
  reset_status_points++;
endtask

task automatic test_core_reset_status();
  real lead_times[$];
  lead_times = '{RESET_REFUSAL_DELAY, 9.0, 10.0, 12.5, 15.0, 20.0, 25.0, 30.0, 40.0, 50.0, 60.0, 80.0, 100.0,
                 120.0, 160.0, 200.0, 240.0};
  step_name = "set-up";
  write_word(library_address(0, RESET_SET, RESET_WORD), fresh_value(0, 0, 0));
  foreach (lead_times[i])
    for (int kind = 0; kind < 4 && !ended; kind++) reset_status_point(kind, lead_times[i]);
  step_name = "registers at the end";
  check_registers();
  $display("core_reset_status: %0d frames refused with status 3, rst_n falling %0.1f to %0.1f ns before the status byte",
           reset_status_points, lead_times[0], lead_times[lead_times.size() - 1]);
endtask

// TEST: LIBRARY ACCESS AMONG START-SET BURSTS
// One-sample first lines in every second cycle, with both retune enables set, start a start-set
// burst in both bands at every line. A library access sent among them must still end within its
// bound. The bench sees an access in progress only through frames refused as busy, so each access
// is repeated with a probe whose byte 3 comes d ring edges after the access's status byte, as in
// measure_transfer. The first d at which the probe is accepted gives the access's length, d - 1
// ring_clk cycles from the status byte to the edge at which the acknowledge has crossed back.

localparam int STARVE_LINES = 300;
localparam int STARVE_SET   = 9;      // word 0x091 of each library
localparam int STARVE_WORD  = 1;

bit starve_feeding = 1'b0;
int starve_longest[4] = '{0, 0, 0, 0};
int starve_trials = 0;

task automatic queue_first_lines(input int count);
  for (int i = 0; i < count; i++) begin
    samples.push_back('{1'b1, 1'b1, 1'b0, 16'(random_range(-8000, 8000))});
    samples.push_back('{1'b0, 1'b0, 1'b0, 16'h0000});
  end
endtask

task automatic feed_first_lines();
  starve_feeding = 1'b1;
  fork
    while (starve_feeding) begin
      if (samples.size() < 8) queue_first_lines(4);
      @(negedge clk);
    end
  join_none
  wait_cycles(100);
endtask

task automatic stop_first_lines();
  starve_feeding = 1'b0;
  wait_quiet();
endtask

// One access of a kind with its probe d ring edges after the status byte, and a second probe right
// behind it, whose byte 3 comes after the bound. The second probe writes ID, which ignores writes,
// because a read frame's data bytes after the bound would fail the read-hold check first. Without
// the feed, the access's first byte comes `lead` cycles after the first of STARVE_LINES first lines.
task automatic starve_trial(input int kind, input int lead, input int d, input bit fed, output int probe_status);
  bit [15:0] target;
  bit [31:0] value;
  bit [31:0] back;
  frame_t    frame;
  frame_t    probe;
  frame_t    follow;
  int        id;
  int        probe_id;
  int        follow_id;
  int        start;
  real       first_edge;
  real       status_edge;
  string     what;
  target = library_address(kind / 2, STARVE_SET, STARVE_WORD);
  value = kind_read(kind) ? random32() : fresh_value(library_value[kind / 2][target[9:0]], hold_value, 32'h0);
  what = $sformatf("%s of %s", op_name(kind_read(kind) ? OP_READ : OP_WRITE), describe(target));

  // the access and its probe
  if (fed) begin
    launch_aligned(kind_read(kind) ? OP_READ : OP_WRITE, target, value, 0.0, id, first_edge);
  end else begin
    while (samples.size() > 0) @(negedge clk);
    launch_aligned(kind_read(kind) ? OP_READ : OP_WRITE, target, value,
                   $realtime + real'(lead + 8) * clk_period + 2.0 * ring_period, id, first_edge);
    start = cycle_of(first_edge) - lead;
    while (next_slot() < start) samples.push_back('{1'b0, 1'b0, 1'b0, 16'h0000});
    queue_first_lines(STARVE_LINES);
  end
  probe_id = queue_frame(OP_READ, ADDRESS_ID, random32(), d - 4, 4'd0);
  follow_id = queue_frame(OP_WRITE, ADDRESS_ID, random32(), 0, 4'd0);
  queue_idle(ring_gap);
  wait_frame(id, frame);
  check_first_edge(frame, first_edge);
  if (frame.status != STATUS_ACCEPTED) fail($sformatf("bench: %s refused (status %0d)", what, frame.status));
  if (!kind_read(kind)) note_write(target, value);
  status_edge = frame.taken_at[7];
  wait_frame(probe_id, probe);
  if (probe.taken_at[3] < status_edge + real'(d) * ring_period - 0.01 || probe.taken_at[3] > status_edge + real'(d) * ring_period + 0.01)
    fail($sformatf("bench: probe's byte 3 taken at %0.3f ns, planned %0d ring edges after %0.3f ns", probe.taken_at[3], d, status_edge));
  wait_frame(follow_id, follow);
  probe_status = probe.status;
  starve_trials++;

  // bound, then the read's value or the written word
  check_progress(probe, status_edge, 1'b1, what);
  if (probe.status == STATUS_BUSY) check_progress(follow, status_edge, 1'b1, what);
  if (probe.status == STATUS_ACCEPTED) begin
    if (kind_read(kind) && frame_data(probe) != library_value[kind / 2][target[9:0]])
      fail($sformatf("the %s returned %h, expected %h", what, frame_data(probe), library_value[kind / 2][target[9:0]]));
  end else if (probe.status != STATUS_BUSY || follow.status != STATUS_ACCEPTED) begin
    fail($sformatf("bench: probes after the %s got status %0d and %0d", what, probe.status, follow.status));
  end
  if (!kind_read(kind)) begin
    read_word(target, back);
    if (back != value) fail($sformatf("%s reads %h after its write, expected %h", describe(target), back, value));
  end
  wait_cycles(int'($ceil(access_limit(1'b1) / clk_period)));
endtask

task automatic starve_measure(input int kind, input int lead, input bit fed);
  int status;
  int length;
  step_name = "first lines in every second cycle that keep coming";
  if (!fed) step_name = $sformatf("%0d first lines in every second cycle, the access's first byte %0d cycles after the first",
                                  STARVE_LINES, lead);
  for (int d = 4; !ended; d++) begin
    starve_trial(kind, lead, d, fed, status);
    if (status == STATUS_ACCEPTED) begin
      length = d - 1;
      if (length > starve_longest[kind]) starve_longest[kind] = length;
      break;
    end
  end
endtask

task automatic test_library_starve();
  bit [31:0] ignored;
  frame_residue = clk_residue(ring_phase + ring_period / 2.0);
  step_name = "set-up";
  fill_set(0, 0, half - 1);
  for (int band = 0; band < 2; band++) write_word(library_address(band, STARVE_SET, STARVE_WORD), fresh_value(0, 0, 0));
  write_word(ADDRESS_CTRL, 32'd3);
  settle();

  // STARVE_LINES first lines around each access
  for (int kind = 0; kind < 4 && !ended; kind++)
    for (int lead = 60; lead <= 61 && !ended; lead++) starve_measure(kind, lead, 1'b0);

  // first lines all through, then the retune cleared over the ring
  feed_first_lines();
  for (int kind = 0; kind < 4 && !ended; kind++) starve_measure(kind, 0, 1'b1);
  step_name = "CTRL cleared among first lines";
  write_word(ADDRESS_CTRL, 32'd0);
  read_word(ADDRESS_CTRL, ignored);
  stop_first_lines();
  step_name = "read-back at the end";
  read_sets('{STARVE_SET});
  check_registers();
  $display("library_starve: %0d trials; longest in progress %0d/%0d/%0d/%0d ring_clk cycles (%0.1f/%0.1f/%0.1f/%0.1f clk cycles) for HLIB write/read, FLIB write/read, bound %0.1f ns",
           starve_trials, starve_longest[0], starve_longest[1], starve_longest[2], starve_longest[3],
           real'(starve_longest[0]) * ring_period / clk_period, real'(starve_longest[1]) * ring_period / clk_period,
           real'(starve_longest[2]) * ring_period / clk_period, real'(starve_longest[3]) * ring_period / clk_period,
           progress_bound(1'b1));
endtask

// TEST: RING RESET DURING A LIBRARY ACCESS
// A library access is launched among first lines, and ring_rst_n falls RING_CUT_CYCLES core cycles
// after its status byte, when its request has reached the core. The access must still be performed
// there, and the register write that is the first frame after the ring reset must not reach the
// library. Every word of both libraries is read back after each case.

localparam int        RING_CUT_CYCLES  = 7;
localparam int        CUT_GUARD_SET    = 1;              // word 0x010, which HCENTER's address aliases
localparam int        CUT_GUARD_WORD   = 0;
localparam int        CUT_SET          = 5;              // word 0x052
localparam int        CUT_WORD         = 2;
localparam bit [31:0] CUT_GUARD_VALUE  = 32'h1111_1111;
localparam bit [31:0] CUT_OLD_VALUE    = 32'h2222_2222;
localparam bit [31:0] CUT_VALUE        = 32'hAAAA_5555;
localparam bit [31:0] CUT_CENTER_VALUE = 32'h0000_0ABC;

int ring_cut_cases = 0;

task automatic fill_all_words();
  for (int band = 0; band < 2; band++)
    for (int word = 0; word < 1024; word++)
      if (!library_known[band][word]) write_word(library_address(band, word / 16, word % 16), fresh_value(0, 0, 0));
endtask

task automatic read_all_words();
  bit [15:0] addresses[$];
  for (int band = 0; band < 2; band++)
    for (int word = 0; word < 1024; word++) addresses.push_back(library_address(band, word / 16, word % 16));
  read_words(addresses);
endtask

task automatic ring_cut_case(input int band, input bit is_read);
  bit [15:0] guard;
  bit [15:0] target;
  bit [31:0] guard_value;
  bit [31:0] target_value;
  bit [31:0] expected;
  frame_t    frame;
  int        id;
  guard = library_address(band, CUT_GUARD_SET, CUT_GUARD_WORD);
  target = library_address(band, CUT_SET, CUT_WORD);
  expected = is_read ? CUT_OLD_VALUE : CUT_VALUE;
  step_name = $sformatf("ring reset during a %s of %s among first lines", op_name(is_read ? OP_READ : OP_WRITE), describe(target));
  write_word(ADDRESS_CTRL, 32'd0);
  write_word(guard, CUT_GUARD_VALUE);
  write_word(target, CUT_OLD_VALUE);
  write_word(ADDRESS_CTRL, 32'd3);
  feed_first_lines();

  // the access, then the ring reset
  id = queue_frame(is_read ? OP_READ : OP_WRITE, target, is_read ? random32() : CUT_VALUE, 0, 4'd0);
  queue_idle(ring_gap);
  wait_frame(id, frame);
  if (frame.status != STATUS_ACCEPTED) fail($sformatf("bench: access refused (status %0d)", frame.status));
  ring_reset_cycle = cycle_of(frame.taken_at[7]) + RING_CUT_CYCLES;
  while (ring_rst_n) @(negedge clk);

  // the first frame after the release, behind one idle cycle
  wait_ring_ready();
  id = queue_frame(OP_WRITE, ADDRESS_HCENTER, CUT_CENTER_VALUE, 1, 4'd0);
  queue_idle(ring_gap);
  wait_frame(id, frame);
  if (frame.status != STATUS_ACCEPTED) write_word(ADDRESS_HCENTER, CUT_CENTER_VALUE);
  else note_write(ADDRESS_HCENTER, CUT_CENTER_VALUE);
  stop_first_lines();

  // both words, left out of the hold checks so that one line shows both
  library_known[band][guard[9:0]] = 1'b0;
  library_known[band][target[9:0]] = 1'b0;
  read_word(guard, guard_value);
  read_word(target, target_value);
  if (guard_value != CUT_GUARD_VALUE || target_value != expected)
    fail($sformatf("%s reads %h (expected %h) and %s reads %h (expected %h)", describe(guard), guard_value, CUT_GUARD_VALUE,
                   describe(target), target_value, expected));
  note_write(guard, CUT_GUARD_VALUE);
  note_write(target, expected);

  step_name = {step_name, ", read-back of both libraries"};
  read_all_words();
  check_registers();
  ring_cut_cases++;
endtask

task automatic test_ring_reset_library();
  step_name = "library fill";
  write_word(ADDRESS_CTRL, 32'd0);
  fill_all_words();
  for (int band = 0; band < 2 && !ended; band++)
    for (int is_read = 0; is_read < 2 && !ended; is_read++) ring_cut_case(band, is_read[0]);
  $display("ring_reset_library: %0d cases, both libraries read back after each", ring_cut_cases);
endtask

// TEST: START-SET BURST BEHIND A RING ACCESS
// A ring library access that takes its band's port in the cycle in which the library sees a first
// line's start (cycle f + 1, as the library decodes the start from the pins) goes first, and that
// band's start-set burst writes the shadow one cycle later. Each trial launches an aligned
// access and starts a first line `offset` cycles after the access's first byte, followed at once by
// a second line of BEHIND_SECOND samples in zones of BEHIND_ZONE. The offsets run across the
// crossing, so that some trials meet the start (start_defer) and others take the port before it or
// wait behind its burst. HSTATE and FSTATE, read in the middle of zone 0, show by their
// shadow-complete flag whether the band's first boundary took the start set.

localparam int BEHIND_ZONE   = 128;
localparam int BEHIND_SECOND = 136;   // reaches the boundaries of zone 1
localparam int BEHIND_TARGET = 23;    // set of the ring accesses, read by no burst
localparam int BEHIND_SETS[3] = '{20, 21, 22};

int behind_trials = 0;
int behind_hits[2][2] = '{'{0, 0}, '{0, 0}};     // band, first line one sample longer
int behind_before[2] = '{0, 0};                   // port taken one cycle before the start
int behind_waited[2] = '{0, 0};                   // port taken after the start set's burst
int behind_late_flags = 0;

// The start set is active from the band's first word when its last shadow write, at edge
// f + 4 + H or one later, comes before edge c + 5 of the band's first sample of the second line.
function automatic bit start_in_first_zone(int band, int first_length, bit deferred);
  return 4 + half + int'(deferred) < 2 * first_length + 2 * band + 5;
endfunction

// The shortest first line whose start set reaches the band's first word, unless deferred
function automatic int deciding_length(int band);
  return half / 2 - band;
endfunction

function automatic bit set_is_active(int band, int set);
  bit [31:0] word;
  for (int k = 0; k < half; k++) begin
    word = library_value[band][16 * set + k];
    if (model.active_re[band][k] != int'($signed(word[15:0])) || model.active_im[band][k] != int'($signed(word[31:16])))
      return 1'b0;
  end
  return 1'b1;
endfunction

// A start set that is active in neither band, so that its swap shows in the words
task automatic behind_start_set();
  int set;
  set = -1;
  foreach (BEHIND_SETS[i])
    if (set < 0 && !set_is_active(0, BEHIND_SETS[i]) && !set_is_active(1, BEHIND_SETS[i])) set = BEHIND_SETS[i];
  if (set < 0) begin
    fail("bench: every start set is already active");
    return;
  end
  write_word(ADDRESS_HSTART, 32'(set) << 16);
  write_word(ADDRESS_FSTART, 32'(set) << 16);
  settle();
endtask

task automatic behind_trial(input int kind, input int first_length, input int offset);
  bit [15:0] target;
  bit [31:0] value;
  bit [31:0] state[2];
  bit [31:0] ignored;
  frame_t    frame;
  int        id;
  int        band;
  int        first_start;
  int        second_start;
  int        delta;
  bit        hit;
  bit        expected;
  real       first_edge;
  band = kind / 2;
  target = library_address(band, BEHIND_TARGET, random_range(0, 7));
  value = kind_read(kind) ? random32() : fresh_value(library_value[band][target[9:0]], hold_value, 32'h0);
  step_name = $sformatf("%s of %s, first line of %0d samples %0d cycles after the frame's first byte",
                        op_name(kind_read(kind) ? OP_READ : OP_WRITE), describe(target), first_length, offset);
  behind_start_set();
  while (samples.size() > 0) @(negedge clk);

  // the access and the pair
  grant_cycle[band] = -1;
  launch_aligned(kind_read(kind) ? OP_READ : OP_WRITE, target, value, 0.0, id, first_edge);
  first_start = cycle_of(first_edge) + offset;
  if (first_start < next_slot()) fail("bench: first line's start already passed");
  while (next_slot() < first_start) samples.push_back('{1'b0, 1'b0, 1'b0, 16'h0000});
  queue_pair(first_length, BEHIND_SECOND, second_start);
  wait_frame(id, frame);
  check_first_edge(frame, first_edge);
  if (frame.status != STATUS_ACCEPTED) fail($sformatf("bench: access refused (status %0d)", frame.status));
  if (!kind_read(kind)) note_write(target, value);

  // both flags in the middle of zone 0
  while (cycle < second_start + 8) @(negedge clk);
  ring_access(OP_READ, ADDRESS_HSTATE, random32(), ignored);
  ring_access(OP_READ, ADDRESS_FSTATE, random32(), state[0]);
  ring_access(OP_READ, ADDRESS_ID, random32(), state[1]);
  if (cycle > second_start + 2 * BEHIND_ZONE) fail("bench: HSTATE and FSTATE read after zone 0");

  // the port's order against the start
  if (grant_cycle[band] < 0) fail("bench: no ring access took the port");
  delta = grant_cycle[band] - (first_start + 1);
  hit = defer_cycle[band] == first_start;
  if (hit != (delta == 0))
    fail($sformatf("start-set burst deferred %0d, while the ring access took the port %0d cycles after the start", hit, delta));
  if (defer_cycle[1 - band] == first_start) fail("the other band's start-set burst deferred");
  for (int b = 0; b < 2; b++) begin
    expected = start_in_first_zone(b, first_length, hit && b == band);
    if (state[b][24] != !expected)
      fail($sformatf("%s reads %h in zone 0: shadow complete %0d, expected %0d (start set %s from the first word, ring access %0d cycles after the start)",
                     b ? "FSTATE" : "HSTATE", state[b], state[b][24], !expected, expected ? "active" : "not active", delta));
    if (state[b][24]) behind_late_flags++;
  end

  // counts
  if (hit) behind_hits[band][first_length - deciding_length(band)]++;
  if (first_length == deciding_length(band) && delta == -1) behind_before[band]++;
  if (first_length == deciding_length(band) && delta > 0 && delta <= half) behind_waited[band]++;
  behind_trials++;
  wait_quiet();
endtask

task automatic test_start_behind_ring();
  int status_offset;
`ifndef HSP_LIBRARY_PROBE
  fail("start_behind_ring needs the library probe (HSP_LIBRARY_PROBE)");
  return;
`endif
  frame_residue = clk_residue(ring_phase + ring_period / 2.0);
  step_name = "set-up";
  fill_set(ZONE_SET, 0, half - 1);
  fill_set(BEHIND_TARGET, 0, half - 1);
  foreach (BEHIND_SETS[i]) fill_set(BEHIND_SETS[i], 0, half - 1);
  write_filter_registers(BEHIND_SETS[0]);
  write_word(ADDRESS_ZONE, BEHIND_ZONE);
  settle();

  // offsets around the status byte, past the crossing and a burst's length
  status_offset = int'($floor(7.0 * ring_period / clk_period));
  for (int kind = 0; kind < 4 && !ended; kind++)
    for (int longer = 0; longer < 2 && !ended; longer++)
      for (int offset = status_offset - 6; offset <= status_offset + half + 10 && !ended; offset++)
        behind_trial(kind, deciding_length(kind / 2) + longer, offset);

  step_name = "start-set bursts behind a ring access";
  for (int band = 0; band < 2; band++) begin
    for (int longer = 0; longer < 2; longer++)
      if (behind_hits[band][longer] == 0)
        fail($sformatf("no ring access took the %s port in the cycle of a first line's start (first line of %0d samples)",
                       band ? "FLIB" : "HLIB", deciding_length(band) + longer));
    if (behind_before[band] == 0 || behind_waited[band] == 0)
      fail($sformatf("%s: %0d accesses took the port one cycle before the start and %0d waited behind its burst",
                     band ? "FLIB" : "HLIB", behind_before[band], behind_waited[band]));
  end
  step_name = "read-back at the end";
  read_sets('{BEHIND_TARGET});
  check_registers();
  $display("start_behind_ring: %0d trials; start-set burst deferred in %0d/%0d (HLIB, first line of %0d/%0d samples) and %0d/%0d (FLIB, %0d/%0d samples); port taken one cycle before the start %0d/%0d, behind its burst %0d/%0d; %0d shadow flags still set in zone 0",
           behind_trials, behind_hits[0][0], behind_hits[0][1], deciding_length(0), deciding_length(0) + 1,
           behind_hits[1][0], behind_hits[1][1], deciding_length(1), deciding_length(1) + 1, behind_before[0],
           behind_before[1], behind_waited[0], behind_waited[1], behind_late_flags);
endtask

// RUN CONTROL

function automatic void open_run(string default_test, bit name_in_seed);
  if (!$value$plusargs("test=%s", test_name)) test_name = default_test;
  if (!$value$plusargs("seed=%d", seed)) seed = 1;
  if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 12.5;
  prng = prng ^ (32'(seed) * 32'h9E37_79B9);
  if (name_in_seed)
    for (int i = 0; i < test_name.len(); i++) prng = prng * 32'd31 + 32'(test_name[i]);
  if (prng == 0) prng = 1;
  clear_mirror();
  model = new();
  model.set_taps(16);
endfunction

task automatic start_clocks();
  fork
    forever #(clk_period / 2.0) clk = ~clk;
    #(ring_phase) forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  join_none
endtask

// The summary is printed only if no check has failed.
function automatic void close_run(string summary);
  if (!ended) begin
    $display("%s", summary);
    $display("BENCH PASS");
    ended = 1'b1;
  end
  $finish;
endfunction

initial begin : watchdog
  #(WATCHDOG_US * 1000.0);
  fail($sformatf("watchdog: still running after %0.0f us", WATCHDOG_US));
end
