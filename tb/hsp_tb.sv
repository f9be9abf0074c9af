`timescale 1ns/1ps

module hsp_tb;
  import hsp_model_pkg::*;

  // REGISTER MAP
  localparam bit [15:0] ADDR_ID     = 16'h0000;
  localparam bit [15:0] ADDR_CTRL   = 16'h0001;
  localparam bit [15:0] ADDR_ZONE   = 16'h0002;
  localparam bit [15:0] ADDR_SMOOTH = 16'h0003;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam int        REG_CENTER  = 0;
  localparam int        REG_START   = 1;
  localparam int        REG_MAP     = 2;
  localparam int        REG_STATE   = 3;

  localparam bit [1:0]  OP_WRITE = 2'b01;
  localparam bit [1:0]  OP_READ  = 2'b10;

  // SIGNAL KINDS
  localparam int SIGNAL_ECHO     = 0;
  localparam int SIGNAL_RANDOM   = 1;
  localparam int SIGNAL_ZERO     = 2;
  localparam int SIGNAL_SAME     = 3;
  localparam int SIGNAL_INVERTED = 4;
  localparam int SIGNAL_GATED    = 5;
  localparam int SIGNAL_SWEEP    = 6;

  // RING BYTE CHECKS
  localparam int CHECK_IDLE     = 0;
  localparam int CHECK_EXACT    = 1;
  localparam int CHECK_DEFERRED = 2;
  localparam int CHECK_STATUS   = 3;

  localparam int STATUS_LOST    = -1;
  localparam int STATUS_PARTIAL = -2;

  // CLOCKS AND PORTS
  real clk_period  = 12.5;
  real ring_period = 40.0;
  real ring_phase  = 0.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [15:0] rf_data = '0;
  logic        rf_valid = 1'b0;
  logic        rf_line_start = 1'b0;
  logic        rf_polarity = 1'b0;
  wire  [31:0] iq_data;
  wire         iq_valid;
  wire         iq_band;
  wire         iq_line_start;
  wire  [11:0] ds_data;
  wire         ds_valid;
  wire         ds_band;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  hsp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rf_data        (rf_data),
    .rf_valid       (rf_valid),
    .rf_line_start  (rf_line_start),
    .rf_polarity    (rf_polarity),
    .iq_data        (iq_data),
    .iq_valid       (iq_valid),
    .iq_band        (iq_band),
    .iq_line_start  (iq_line_start),
    .ds_data        (ds_data),
    .ds_valid       (ds_valid),
    .ds_band        (ds_band),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  hsp_model model;

  string test_name = "";
  int    seed = 1;
  int    taps = 24;
  int    half = 12;

  // ERRORS AND FIGURES
  int errors = 0;
  int words_checked = 0;
  int estimates_checked = 0;
  int frames_checked = 0;
  int refusals_busy = 0;
  int refusals_reset = 0;
  int latency_max = 0;
  int latency_low[2] = '{1000, 1000};
  int latency_high[2] = '{0, 0};
  int retune_bound_min = 1000;
  int retune_observed = 0;
  int saturated_words = 0;
  int ds_count[2];
  int reads_checked = 0;
  int cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("ERROR at %0.1f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  // RANDOM NUMBERS
  int unsigned prng_state = 32'h1234_5678;

  function automatic int unsigned random32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // CORE CLOCK DOMAIN

  typedef struct {
    bit        valid;
    bit        line_start;
    bit        polarity;
    bit [15:0] data;
  } stimulus_t;

  stimulus_t stimulus[$];
  int  stimulus_start = 0;
  bit  checking = 1'b0;
  real rst_assert_time = -1.0;
  int  rst_assert_cycle = -1;
  int  rst_hold_cycles = 26;
  int  rst_release_cycle = -1;
  real core_fall[$];
  real core_rise[$];
  int  first_sample_cycle = -1;
  int  last_sample_cycle = -1;
  int  sample_count = 0;

  // Outputs are sampled and inputs driven at the falling edge, so both belong to the cycle that the
  // next rising edge ends.
  always @(negedge clk) begin : core_driver
    stimulus_t entry;
    cycle++;
    if (checking) check_outputs();

    // core reset
    if (rst_n && ((rst_assert_time >= 0.0 && $realtime >= rst_assert_time) ||
                  (rst_assert_cycle >= 0 && cycle >= rst_assert_cycle))) begin
      rst_n = 1'b0;
      rst_assert_time = -1.0;
      rst_assert_cycle = -1;
      rst_release_cycle = cycle + rst_hold_cycles;
      core_fall.push_back($realtime);
      abandon_access();
    end else if (!rst_n && rst_release_cycle >= 0 && cycle >= rst_release_cycle) begin
      rst_n = 1'b1;
      rst_release_cycle = -1;
      core_rise.push_back($realtime);
    end

    // samples
    if (stimulus.size() > 0 && cycle >= stimulus_start) begin
      entry = stimulus.pop_front();
    end else begin
      entry.valid = 1'b0;
      entry.line_start = 1'b0;
      entry.polarity = 1'b0;
      entry.data = '0;
    end
    if (!entry.valid) begin
      entry.data = 16'(random32());
      entry.line_start = random32() % 4 == 0;
      entry.polarity = random32() % 2 == 0;
    end else begin
      if (first_sample_cycle < 0) first_sample_cycle = cycle;
      last_sample_cycle = cycle;
      sample_count++;
    end
    rf_valid = entry.valid;
    rf_line_start = entry.line_start;
    rf_polarity = entry.polarity;
    rf_data = entry.data;
    model.step(cycle, !rst_n, entry.valid, entry.line_start, entry.polarity, entry.data);
  end

  function automatic void note_latency(int band, int cycles);
    if (cycles < latency_low[band]) latency_low[band] = cycles;
    if (cycles > latency_high[band]) latency_high[band] = cycles;
  endfunction

  function automatic void check_outputs();
    iq_expect_t word;
    ds_expect_t estimate;
    if (model.iq_expect.exists(cycle)) begin
      word = model.iq_expect[cycle];
      model.iq_expect.delete(cycle);
      if (iq_valid !== 1'b1 || iq_band !== word.band || iq_line_start !== word.line_start ||
          (word.known && iq_data !== word.data)) begin
        fail($sformatf("iq word band %0d depth %0d (sample cycle %0d): expected valid 1 band %0d start %0d data %h, seen valid %b band %b start %b data %h",
                       word.band, word.depth, word.sample_cycle, word.band, word.line_start, word.data,
                       iq_valid, iq_band, iq_line_start, iq_data));
      end else begin
        words_checked++;
        if (iq_data[31:16] == 16'h7FFF || iq_data[31:16] == 16'h8000 || iq_data[15:0] == 16'h7FFF || iq_data[15:0] == 16'h8000)
          saturated_words++;

        // the word is the first of its band to hold sample n-1, two cycles older than sample n
        if (cycle - word.sample_cycle + (word.depth > 0 ? 2 : 0) > latency_max)
          latency_max = cycle - word.sample_cycle + (word.depth > 0 ? 2 : 0);
        if (!word.zero) note_latency(word.band, cycle - word.sample_cycle);
        if (word.depth > 0) note_latency(word.band, cycle - word.sample_cycle + 2);
        if (word.retune_bound >= 0) begin
          retune_observed++;
          if (word.retune_bound < retune_bound_min) retune_bound_min = word.retune_bound;
        end
      end
    end else if (iq_valid !== 1'b0 || iq_data !== '0 || iq_band !== 1'b0 || iq_line_start !== 1'b0) begin
      fail($sformatf("no iq word expected, seen valid %b band %b start %b data %h", iq_valid, iq_band, iq_line_start, iq_data));
    end
    if (model.ds_expect.exists(cycle)) begin
      estimate = model.ds_expect[cycle];
      model.ds_expect.delete(cycle);
      if (ds_valid !== 1'b1 || ds_band !== estimate.band || ds_data !== estimate.data) begin
        fail($sformatf("estimate band %0d zone %0d: expected %h, seen valid %b band %b data %h",
                       estimate.band, estimate.zone, estimate.data, ds_valid, ds_band, ds_data));
      end else begin
        estimates_checked++;
        ds_count[estimate.band]++;
      end
    end else if (ds_valid !== 1'b0 || ds_data !== '0 || ds_band !== 1'b0) begin
      fail($sformatf("no estimate expected, seen valid %b band %b data %h", ds_valid, ds_band, ds_data));
    end
    if (!test_mode && scan_out !== '0) fail($sformatf("scan_out is %h with scan_en at 0", scan_out));
    while (model.faults.size() > 0) fail($sformatf("model: %s", model.faults.pop_front()));
  endfunction

  // RING CLOCK DOMAIN

  typedef struct {
    bit       valid;
    bit [7:0] data;
    int       tag;
  } ring_byte_t;

  typedef struct {
    int        tag;
    bit [7:0]  in_byte[8];
    bit [7:0]  out_byte[8];
    real       in_time[8];
    bit        target;
    bit [1:0]  op;
    int        taken_bytes;
    bit        finished;
  } frame_t;

  ring_byte_t ring_queue[$];
  frame_t     frames[int];
  int         frame_serial = 0;
  int         frame_status[int];
  bit [31:0]  frame_data[int];
  event       frame_event;
  int         next_tag = 0;
  bit         ring_checking = 1'b0;
  bit         ring_reset_seen = 1'b0;
  real        ring_release_time = -1.0;
  int         ring_hold = 0;

  // DUT-side frame position and the byte expected next cycle
  int         frame_position = 0;
  int         current_serial = -1;
  bit         out_expected = 1'b0;
  int         out_check = CHECK_IDLE;
  int         out_serial = -1;
  int         out_position = 0;
  bit [7:0]   out_value = '0;

  // access in progress and read-hold register
  real        access_time = -1.0e9;
  bit         access_library = 1'b0;
  bit [1:0]   access_op = 2'b00;
  bit [15:0]  access_address = '0;
  bit [31:0]  hold_value = '0;
  bit [31:0]  hold_care = '1;
  bit         hold_known = 1'b1;
  bit [31:0]  hold_last = '0;      // read-hold before the last accepted read
  bit [31:0]  hold_last_care = '0;
  bit         hold_last_known = 1'b0;
  int         hold_edge = -1;      // access edge of a timed read not yet passed
  bit         loose_reads = 1'b0;
  bit         refused_flip = 1'b0;
  int         refused_seen[3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};   // [busy, reset, partial][write, read]

  // steered frames
  real        ring_stretch = 0.0;
  int         crossing = -1;       // access edge minus the first clk edge after the status byte
  int         crossing_span = 8;   // latest line start tried, from that first edge
  int         timed_edge[int];     // frame tag to its access edge
  bit         timed_loose[int];    // frame tag of a read whose access edge is still being measured
  real        timed_ring_edge[int];
  int         timed_first_edge[int];
  int         launch_tag = -1;
  int         write_skew = 0;      // moves the model's access edge of timed writes
  string      skew_class = "";     // of this class only, or of every class
  string      timing_class = "";

  function automatic bit is_library(bit [15:0] address);
    return (address[15:12] == 4'h1 || address[15:12] == 4'h2) && address[11:10] == 2'b00;
  endfunction

  function automatic real busy_limit(bit to_library);
    return 5.0 * clk_period + 5.0 * ring_period + (to_library ? (half + 6) * clk_period : 0.0);
  endfunction

  always @(negedge ring_clk) begin : ring_driver
    ring_byte_t item;
    bit taken;
    if (ring_checking) check_ring_output();

    if (!ring_rst_n && ring_release_time >= 0.0 && $realtime >= ring_release_time) begin
      ring_rst_n = 1'b1;
      ring_release_time = -1.0;
      ring_hold = test_mode ? 0 : 2;
    end

    taken = ring_rst_n && ring_hold == 0;
    if (ring_hold > 0) ring_hold--;
    if (taken && ring_queue.size() > 0) begin
      item = ring_queue.pop_front();
    end else begin
      item.valid = 1'b0;
      item.tag = -1;
    end
    if (!item.valid) item.data = 8'(random32());
    ring_in_valid = item.valid;
    ring_in_data = item.data;
    if (taken) take_ring_byte(item);
    else out_expected = 1'b0;
  end

  function automatic void take_ring_byte(ring_byte_t item);
    frame_t frame;
    bit [7:0] header;
    out_expected = 1'b1;
    if (!item.valid) begin
      if (frame_position > 0) begin
        frames[current_serial].finished = 1'b1;
        frame_status[frames[current_serial].tag] = STATUS_PARTIAL;
        if (frames[current_serial].target) check_refused_data(current_serial, STATUS_PARTIAL);
        ->frame_event;
      end
      frame_position = 0;
      out_check = CHECK_IDLE;
      return;
    end
    if (frame_position == 0) begin
      frame = '{default: 0};
      frame.tag = item.tag;
      header = item.data;
      frame.op = header[7:6];
      frame.target = !header[5] && header[3:0] == 4'd0 && (header[7:6] == OP_WRITE || header[7:6] == OP_READ);
      current_serial = frame_serial++;
      frames[current_serial] = frame;
    end
    if (frame_position == 7 && timed_ring_edge.exists(item.tag)) launch_tag = item.tag;
    frames[current_serial].in_byte[frame_position] = item.data;
    frames[current_serial].in_time[frame_position] = $realtime;
    frames[current_serial].taken_bytes++;
    out_serial = current_serial;
    out_position = frame_position;
    out_value = item.data;
    out_check = CHECK_EXACT;
    if (frame_position == 0) begin
      header = item.data;
      if (frames[current_serial].target) out_value = header | 8'h20;
      else if (!header[5] && header[3:0] != 4'd0) out_value = {header[7:4], header[3:0] - 4'd1};
    end else if (frame_position >= 3 && frames[current_serial].target) begin
      out_check = (frame_position == 7) ? CHECK_STATUS : CHECK_DEFERRED;
    end
    frame_position = (frame_position == 7) ? 0 : frame_position + 1;
  endfunction

  function automatic void check_ring_output();
    if (ring_reset_seen || !ring_rst_n) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== '0)
        fail($sformatf("ring output %b/%h in ring reset", ring_out_valid, ring_out_data));
      if (ring_reset_seen) lose_ring_traffic();
      ring_reset_seen = 1'b0;
      out_expected = 1'b0;
      return;
    end
    if (!out_expected) begin
      if (ring_out_valid !== 1'b0) fail("ring output valid with no byte taken");
      return;
    end
    if (out_check == CHECK_IDLE) begin
      if (ring_out_valid !== 1'b0) fail("ring output valid one cycle after an idle byte");
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring output not valid for byte %0d of a frame", out_position));
      return;
    end
    frames[out_serial].out_byte[out_position] = ring_out_data;
    case (out_check)
      CHECK_EXACT: begin
        if (ring_out_data !== out_value)
          fail($sformatf("ring byte %0d: expected %h, seen %h", out_position, out_value, ring_out_data));
        if (out_position == 7) finish_frame(out_serial, int'(ring_out_data));
      end
      CHECK_STATUS: evaluate_target(out_serial);
      default: ;
    endcase
  endfunction

  function automatic void finish_frame(int serial, int status);
    frames[serial].finished = 1'b1;
    frame_status[frames[serial].tag] = status;
    frame_data[frames[serial].tag] = {frames[serial].out_byte[3], frames[serial].out_byte[4],
                                      frames[serial].out_byte[5], frames[serial].out_byte[6]};
    frames_checked++;
    ->frame_event;
  endfunction

  function automatic void evaluate_target(int serial);
    frame_t frame;
    int status;
    bit must_reset;
    bit may_reset;
    bit may_busy;
    bit abandoned;
    real fall;
    real rise;
    bit [15:0] address;
    bit [31:0] data;
    bit [31:0] seen;
    int skew;
    frame = frames[serial];
    status = frame.out_byte[7];
    address = {frame.in_byte[1], frame.in_byte[2]};
    data = {frame.in_byte[3], frame.in_byte[4], frame.in_byte[5], frame.in_byte[6]};
    seen = {frame.out_byte[3], frame.out_byte[4], frame.out_byte[5], frame.out_byte[6]};

    // allowed status from the core reset windows and the access in progress
    must_reset = 1'b0;
    may_reset = 1'b0;
    abandoned = 1'b0;
    foreach (core_fall[i]) begin
      fall = core_fall[i];
      rise = (i < core_rise.size()) ? core_rise[i] : 1.0e18;
      if (frame.in_time[3] >= fall + 4.0 * ring_period && frame.in_time[7] <= rise) must_reset = 1'b1;
      if (frame.in_time[7] >= fall - ring_period && frame.in_time[3] <= rise + 3.0 * clk_period + 5.0 * ring_period)
        may_reset = 1'b1;
      if (fall >= frame.in_time[7] - ring_period && fall <= frame.in_time[7] + busy_limit(is_library(address)))
        abandoned = 1'b1;
    end
    if (!rst_n) abandoned = 1'b1;
    may_busy = frame.in_time[3] < access_time + busy_limit(access_library);
    if (status == 2) refusals_busy++;
    if (status == 3) refusals_reset++;
    if (!((status == 1 && !must_reset) || (status == 2 && may_busy) || (status == 3 && may_reset)))
      fail($sformatf("frame for %h: status %0d (core reset must %0d may %0d, busy may %0d)",
                     address, status, must_reset, may_reset, may_busy));
    settle_hold();
    if (status == 1) begin
      if (frame.op == OP_WRITE) begin
        if (seen !== data) fail($sformatf("accepted write to %h: data bytes changed to %h", address, seen));
        if (timed_edge.exists(frame.tag)) begin
          skew = (skew_class == "" || skew_class == timing_class) ? write_skew : 0;
          if (timed_edge[frame.tag] + skew <= cycle)
            fail($sformatf("timed write to %h: access edge %0d passed before its status came back", address, timed_edge[frame.tag]));
          else model.write_at(timed_edge[frame.tag] + skew, address, data);
        end else if (!abandoned) model.write_register(address, data);
        else if (is_library(address)) model.loosen_register(address);
      end else begin
        if (hold_known && ((seen ^ hold_value) & hold_care) != 0)
          fail($sformatf("read of %h: read-hold bytes %h, expected %h (care %h)", address, seen, hold_value, hold_care));
        hold_last = hold_value;
        hold_last_care = hold_care;
        hold_last_known = hold_known;
        if (timed_edge.exists(frame.tag)) begin
          if (timed_edge[frame.tag] <= cycle)
            fail($sformatf("timed read of %h: access edge %0d passed before its status came back", address, timed_edge[frame.tag]));
          model.read_at(timed_edge[frame.tag], address);
          hold_edge = timed_edge[frame.tag];
          hold_known = 1'b0;
        end else begin
          model.read_register(address, hold_value, hold_care);
          hold_known = !abandoned && !timed_loose.exists(frame.tag) && !loose_reads;
        end
      end
      access_time = frame.in_time[7];
      access_library = is_library(address);
      access_op = frame.op;
      access_address = address;
    end else if (status == 2 || status == 3) begin
      check_refused_data(serial, status);
    end
    finish_frame(serial, status);
  endfunction

  // REFUSED FRAMES
  // A read frame carries the read-hold register in its data bytes whatever its status, and a write
  // frame passes its data unchanged. Where a read completes during the frame, a byte may show the
  // read-hold from before that read.

  function automatic void check_refused_data(int serial, int status);
    frame_t frame;
    bit [7:0] seen;
    bit [7:0] expected;
    bit [7:0] care;
    bit [7:0] earlier;
    bit [7:0] earlier_care;
    int shift;
    int kind;
    bit checked;
    bit recent;               // the last accepted read may still be on its way back
    frame = frames[serial];
    settle_hold();
    kind = (status == 2) ? 0 : (status == 3) ? 1 : 2;
    recent = frame.in_time[3] < access_time + busy_limit(access_library);
    checked = 1'b0;
    for (int position = 3; position <= 6 && position < frame.taken_bytes; position++) begin
      shift = 8 * (6 - position);
      seen = frame.out_byte[position];
      if (frame.op == OP_WRITE) begin
        expected = frame.in_byte[position] ^ 8'(refused_flip);
        if (seen !== expected)
          fail($sformatf("refused write (status %0d): data byte %0d is %h, sent %h", status, position, seen, expected));
        checked = 1'b1;
      end else if (recent ? (hold_known && hold_last_known) : hold_known) begin
        expected = 8'(hold_value >> shift) ^ 8'(refused_flip);
        care = 8'(hold_care >> shift);
        earlier = 8'(hold_last >> shift) ^ 8'(refused_flip);
        earlier_care = 8'(hold_last_care >> shift);
        if (((seen ^ expected) & care) != 0 && (!recent || ((seen ^ earlier) & earlier_care) != 0))
          fail($sformatf("refused read (status %0d): data byte %0d is %h, read-hold %h (before the last read %h)",
                         status, position, seen, expected, earlier));
        checked = 1'b1;
      end
    end
    if (checked) refused_seen[kind][frame.op == OP_READ]++;
  endfunction

  // The value of a timed read is known once the model has passed its access edge.
  function automatic void settle_hold();
    if (hold_edge < 0 || !model.captured_value.exists(hold_edge)) return;
    hold_value = model.captured_value[hold_edge];
    hold_care = model.captured_care[hold_edge];
    hold_known = 1'b1;
    model.captured_value.delete(hold_edge);
    model.captured_care.delete(hold_edge);
    hold_edge = -1;
  endfunction

  // Frames cut by a ring reset are lost, and an access that may not have reached the core is left open.
  function automatic void lose_ring_traffic();
    foreach (frames[serial]) begin
      if (!frames[serial].finished) begin
        frames[serial].finished = 1'b1;
        frame_status[frames[serial].tag] = STATUS_LOST;
        if (frames[serial].target && frames[serial].taken_bytes == 8 && frames[serial].op == OP_WRITE)
          model.loosen_register({frames[serial].in_byte[1], frames[serial].in_byte[2]});
      end
    end
    while (ring_queue.size() > 0) begin
      if (ring_queue[0].tag >= 0) frame_status[ring_queue[0].tag] = STATUS_LOST;
      void'(ring_queue.pop_front());
    end
    if ($realtime < access_time + busy_limit(access_library) && access_op == OP_WRITE) model.loosen_register(access_address);
    access_time = -1.0e9;
    frame_position = 0;
    hold_value = '0;
    hold_care = '1;
    hold_known = 1'b1;
    hold_last_known = 1'b0;
    hold_edge = -1;
    ->frame_event;
  endfunction

  // A core reset abandons the access in progress on the ring side.
  function automatic void abandon_access();
    if ($realtime < access_time + busy_limit(access_library)) begin
      if (access_op == OP_READ) hold_known = 1'b0;
      if (access_op == OP_WRITE && is_library(access_address)) model.loosen_register(access_address);
    end
  endfunction

  // RING HOST

  int host_gap = 2;
  int library_gap = 3;

  task automatic send_frame(input bit [7:0] header, input bit [15:0] address, input bit [31:0] data,
                            input bit [7:0] status_in, input int length, input int gap,
                            output int status, output bit [31:0] data_out);
    wait_frame(queue_frame(header, address, data, status_in, length, gap), status, data_out);
  endtask

  task automatic ring_access(input bit [1:0] op, input bit [15:0] address, input bit [31:0] data,
                             output bit [31:0] data_out);
    int status;
    int tries;
    tries = 0;
    status = 0;
    while (status != 1) begin
      send_frame({op, 6'd0}, address, data, 8'd0, 8, host_gap, status, data_out);
      tries++;
      if (status == STATUS_LOST) while (!ring_rst_n || ring_hold > 0) @(posedge ring_clk);
      if (tries > 400) begin
        fail($sformatf("ring access to %h never accepted (last status %0d)", address, status));
        return;
      end
    end
  endtask

  task automatic ring_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    ring_access(OP_WRITE, address, data, ignored);
  endtask

  task automatic ring_read(input bit [15:0] address, output bit [31:0] data);
    bit [31:0] ignored;
    ring_access(OP_READ, address, 32'(random32()), ignored);
    ring_access(OP_READ, address, 32'(random32()), data);
  endtask

  // Read, compare and report under the caller's name.
  task automatic ring_expect(input bit [15:0] address, input bit [31:0] value, input bit [31:0] care, input string what);
    bit [31:0] data;
    ring_read(address, data);
    reads_checked++;
    if (((data ^ value) & care) != 0) fail($sformatf("%s: %h reads %h, expected %h", what, address, data, value));
  endtask

  function automatic bit [15:0] band_address(int band, int offset);
    return (band == 0 ? 16'h0010 : 16'h0020) + 16'(offset);
  endfunction

  function automatic bit [15:0] library_address(int band, int set, int k);
    return (band == 0 ? 16'h1000 : 16'h2000) + 16'(16 * set + k);
  endfunction

  // TIMED FRAMES
  // A frame is steered so that its status byte is taken at a planned ring_clk edge. The ring clock
  // stays low a little longer once before the frame, which moves its phase against clk. The access
  // edge in clk then follows from the crossing delay, which each run measures at its start.

  function automatic real edge_time(int edge_index);
    return (real'(edge_index) + 0.5) * clk_period;
  endfunction

  function automatic int first_edge_after(real at_time);
    return int'($floor(at_time / clk_period - 0.5)) + 1;
  endfunction

  // The status byte must be taken at the planned edge, and the next clk edge must be the planned one.
  always @(posedge ring_clk) begin : launch_monitor
    int tag;
    if (launch_tag >= 0) begin
      tag = launch_tag;
      launch_tag = -1;
      if ($realtime < timed_ring_edge[tag] - 0.002 || $realtime > timed_ring_edge[tag] + 0.002)
        fail($sformatf("steered frame: status byte taken at %0.3f ns, planned %0.3f ns", $realtime, timed_ring_edge[tag]));
      fork
        begin
          @(posedge clk);
          if (cycle != timed_first_edge[tag])
            fail($sformatf("steered frame: first clk edge %0d after its status byte, planned %0d", cycle, timed_first_edge[tag]));
        end
      join_none
    end
  end

  task automatic steer_frame(input bit [1:0] op, input bit [15:0] address, input bit [31:0] data,
                             input real ring_edge, input int access_edge,
                             output int status, output bit [31:0] data_out);
    int tag;
    real start;
    while (ring_queue.size() > 0 || frame_position != 0) @(negedge ring_clk);
    @(negedge ring_clk);
    while ($realtime + 9.5 * ring_period <= ring_edge) @(negedge ring_clk);
    start = $realtime + 8.5 * ring_period;
    if (start > ring_edge + 0.001) begin
      fail($sformatf("steered frame to %h planned too late (ring edge %0.3f ns)", address, ring_edge));
      status = STATUS_LOST;
      return;
    end
    if (ring_edge - 4.5 * ring_period < access_time + busy_limit(access_library))
      fail($sformatf("steered frame to %h planned inside the previous access", address));
    #0.001;
    ring_stretch = ring_edge - start;
    tag = queue_frame({op, 6'd0}, address, data, 8'd0, 8, 1);
    timed_ring_edge[tag] = ring_edge;
    timed_first_edge[tag] = first_edge_after(ring_edge);
    if (access_edge >= 0) timed_edge[tag] = access_edge;
    else timed_loose[tag] = 1'b1;
    wait_frame(tag, status, data_out);
    if (status != 1) fail($sformatf("steered frame to %h came back with status %0d", address, status));
  endtask

  // Aimed a little before a clk edge, so that no edge of the two clocks meets.
  function automatic real aim(int access_edge);
    return edge_time(access_edge - crossing) - 0.3 * clk_period;
  endfunction

  task automatic timed_write(input bit [15:0] address, input bit [31:0] data, input int access_edge);
    int status;
    bit [31:0] ignored;
    if (crossing < 0) begin
      fail("timed write before the crossing delay was measured");
      return;
    end
    steer_frame(OP_WRITE, address, data, aim(access_edge), access_edge, status, ignored);
  endtask

  // The second frame brings back the read-hold, which is the value read at the access edge. Its
  // own read is left unchecked, because it may meet a change of the register.
  task automatic timed_read(input bit [15:0] address, input int access_edge, output bit [31:0] data);
    int status;
    bit [31:0] ignored;
    if (crossing < 0) begin
      fail("timed read before the crossing delay was measured");
      return;
    end
    steer_frame(OP_READ, address, 32'(random32()), aim(access_edge), access_edge, status, ignored);
    loose_reads = 1'b1;
    ring_access(OP_READ, address, 32'(random32()), data);
    loose_reads = 1'b0;
  endtask

  // The set index of a band takes START_SET at edge f+1 of a first line starting in cycle f. A read
  // whose first clk edge after its status byte is k sees it when the line starts at k+j with
  // j <= crossing - 2.
  task automatic measure_crossing();
    int first[$];
    int second[$];
    int first_edge;
    int newest;
    int set;
    int status;
    bit [31:0] data;
    bit seen[int];
    make_pair(SIGNAL_RANDOM, 4, 4, 0.0, first, second);
    newest = -100;
    for (int offset = -1; offset <= crossing_span; offset++) begin
      set = (offset % 2 == 0) ? 6 : 5;
      set_start(0, 0, set);
      first_edge = cycle + 48;
      if (next_slot() > first_edge + offset) fail("crossing: stimulus still queued");
      push_idle(first_edge + offset - next_slot());
      push_line(1'b0, first);
      steer_frame(OP_READ, band_address(0, REG_STATE), 32'(random32()),
                  edge_time(first_edge) - 0.3 * clk_period, -1, status, data);
      ring_access(OP_READ, band_address(0, REG_STATE), 32'(random32()), data);
      seen[offset] = (data[21:16] == 6'(set));
      if (seen[offset]) newest = offset;
    end
    push_line(1'b1, second);
    wait_quiet();
    foreach (seen[offset])
      if (seen[offset] != (offset <= newest))
        fail($sformatf("crossing: start set seen %0d with the line %0d cycles after the first edge, but not before", seen[offset], offset));
    if (newest < 0 || newest >= crossing_span) begin
      fail($sformatf("crossing: no edge found where the start set appears (last seen at %0d)", newest));
    end else begin
      crossing = newest + 2;
      $display("crossing: a register access lands %0d clk edges after the first edge that follows its status byte", crossing);
    end
    set_start(0, 0, 0);
    clear_status();
  endtask

  // STIMULUS

  real amplitude_fundamental = 5000.0;
  real amplitude_harmonic = 2500.0;
  real noise = 200.0;
  int  gate_first = 0;
  int  gate_last = -1;

  function automatic int clamp16(real value);
    if (value > 32767.0) return 32767;
    if (value < -32768.0) return -32768;
    return int'(value);
  endfunction

  function automatic real noise_value();
    return (real'(random32() % 2001) - 1000.0) / 1000.0 * noise;
  endfunction

  // Pulse-inversion echo: the fundamental flips sign on the second line, the harmonic does not.
  task automatic make_pair(input int kind, input int length_first, input int length_second, input real downshift,
                           output int first[$], output int second[$]);
    real span;
    real phase;
    real offset_fundamental;
    real offset_harmonic;
    real fundamental;
    real harmonic;
    real gate;
    real level;
    real frequency;
    int longest;
    int value;
    first.delete();
    second.delete();
    longest = (length_first > length_second) ? length_first : length_second;
    span = real'(longest);
    offset_fundamental = real'(random32() % 1000) / 1000.0 * 6.2831853;
    offset_harmonic = real'(random32() % 1000) / 1000.0 * 6.2831853;
    level = 1.0;
    frequency = 0.0625;
    for (int n = 0; n < longest; n++) begin
      phase = 6.2831853 * 0.0625 * (real'(n) - downshift * real'(n) * real'(n) / (2.0 * span));

      // level and frequency drawn afresh every 16 samples, levels from 1 to 16384
      if (kind == SIGNAL_SWEEP) begin
        if (n % 16 == 0) begin
          level = real'(1 << random_range(0, 14)) / 16384.0;
          frequency = 0.04 + real'(random32() % 1000) / 1000.0 * 0.04;
          offset_fundamental = real'(random32() % 1000) / 1000.0 * 6.2831853;
        end
        phase = 6.2831853 * frequency * real'(n);
      end
      fundamental = amplitude_fundamental * $cos(phase + offset_fundamental);
      harmonic = amplitude_harmonic * $cos(2.0 * phase + offset_harmonic);
      gate = (n >= gate_first && n <= gate_last) ? 0.0 : 1.0;
      case (kind)
        SIGNAL_RANDOM: begin
          if (n < length_first) first.push_back(random_range(-32768, 32767));
          if (n < length_second) second.push_back(random_range(-32768, 32767));
        end
        SIGNAL_ZERO: begin
          if (n < length_first) first.push_back(0);
          if (n < length_second) second.push_back(0);
        end
        SIGNAL_SAME: begin
          value = clamp16(fundamental + harmonic + noise_value());
          if (n < length_first) first.push_back(value);
          if (n < length_second) second.push_back(value);
        end
        SIGNAL_INVERTED: begin
          value = clamp16(fundamental + harmonic + noise_value());
          if (n < length_first) first.push_back(value);
          if (n < length_second) second.push_back(-value);
        end
        SIGNAL_SWEEP: begin
          fundamental = level * 12000.0 * $cos(phase + offset_fundamental);
          harmonic = level * 6000.0 * $cos(2.0 * phase + offset_harmonic);
          if (n < length_first) first.push_back(clamp16(fundamental + harmonic));
          if (n < length_second) second.push_back(clamp16(-fundamental + harmonic));
        end
        default: begin
          if (kind != SIGNAL_GATED) gate = 1.0;
          if (n < length_first) first.push_back(clamp16(gate * (fundamental + harmonic + noise_value())));
          if (n < length_second) second.push_back(clamp16(gate * (-fundamental + harmonic + noise_value())));
        end
      endcase
    end
  endtask

  task automatic push_sample(input bit line_start, input bit polarity, input int value);
    stimulus_t entry;
    entry.valid = 1'b1;
    entry.line_start = line_start;
    entry.polarity = polarity;
    entry.data = 16'(value);
    stimulus.push_back(entry);
  endtask

  task automatic push_idle(input int cycles);
    stimulus_t entry;
    entry.valid = 1'b0;
    entry.line_start = 1'b0;
    entry.polarity = 1'b0;
    entry.data = '0;
    for (int i = 0; i < cycles; i++) stimulus.push_back(entry);
  endtask

  // Samples come every second cycle, and the next line can start in the slot after the last sample.
  // rf_polarity counts only with rf_line_start, so it is random on the other samples.
  task automatic push_line(input bit polarity, input int values[$]);
    foreach (values[n]) begin
      push_sample(n == 0, (n == 0) ? polarity : random32() % 2 == 0, values[n]);
      push_idle(1);
    end
  endtask

  task automatic push_pair(input int kind, input int length_first, input int length_second, input real downshift);
    int first[$];
    int second[$];
    make_pair(kind, length_first, length_second, downshift, first, second);
    push_line(1'b0, first);
    push_line(1'b1, second);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_stimulus();
    while (stimulus.size() > 0) @(posedge clk);
  endtask

  task automatic wait_quiet();
    wait_stimulus();
    while (!model.idle()) @(posedge clk);
    wait_cycles(60);
  endtask

  // RESETS

  function automatic int reset_cycles();
    return int'($ceil(8.0 * ring_period / clk_period));
  endfunction

  task automatic core_reset_at(input real at_time, input int hold);
    rst_hold_cycles = hold;
    rst_assert_time = at_time;
    while (rst_n) @(posedge clk);
  endtask

  task automatic core_reset_at_cycle(input int at_cycle, input int hold);
    rst_hold_cycles = hold;
    rst_assert_cycle = at_cycle;
    while (rst_n) @(posedge clk);
  endtask

  task automatic wait_core_out_of_reset();
    while (!rst_n) @(posedge clk);
    wait_cycles(3);
  endtask

  // The reset is moved a quarter nanosecond off the requested time, so that it never meets a
  // ring_clk edge in the same time step as the byte checker.
  task automatic ring_reset_at(input real at_time, input int hold);
    if (at_time + 0.25 > $realtime) #(at_time + 0.25 - $realtime);
    ring_rst_n = 1'b0;
    ring_reset_seen = 1'b1;
    ring_release_time = $realtime + real'(hold) * ring_period;
  endtask

  task automatic wait_ring_out_of_reset();
    while (!ring_rst_n || ring_hold > 0) @(posedge ring_clk);
  endtask

  // LIBRARY AND CONFIGURATION

  real coefficient_gain = 8192.0;
  int  library_spread = 1;

  // Band-pass set whose centre moves down with the set index, as the estimate maps it
  function automatic bit [31:0] library_word(int band, int set, int k);
    real centre;
    real window;
    real theta;
    int re;
    int im;
    if (band == 0) centre = 0.125 - (real'(set * library_spread) + 0.5) * 4.0 / 8192.0;
    else centre = 0.0625 - (real'(set * library_spread) + 0.5) * 2.0 / 8192.0;
    window = 0.5 - 0.5 * $cos(6.2831853 * real'(k + 1) / real'(taps + 1));
    theta = 6.2831853 * centre * (real'(k) - real'(taps - 1) / 2.0);
    re = clamp16(coefficient_gain * window * $cos(theta));
    im = clamp16(coefficient_gain * window * $sin(theta));
    return {16'(im), 16'(re)};
  endfunction

  task automatic load_library(input int band, input int first_set, input int last_set);
    int saved_gap;
    saved_gap = host_gap;
    host_gap = library_gap;
    for (int set = first_set; set <= last_set; set++)
      for (int k = 0; k < half; k++) ring_write(library_address(band, set, k), library_word(band, set, k));
    host_gap = saved_gap;
  endtask

  task automatic check_state(input string what);
    bit [31:0] value;
    bit [31:0] care;
    for (int band = 0; band < 2; band++) begin
      model.read_register(band_address(band, REG_STATE), value, care);
      ring_expect(band_address(band, REG_STATE), value, care, what);
    end
  endtask

  task automatic check_status(input bit [5:0] expected, input string what);
    bit [31:0] value;
    bit [31:0] care;
    model.read_register(ADDR_STATUS, value, care);
    if (value[5:0] != expected) fail($sformatf("%s: model STATUS %b, test expects %b", what, value[5:0], expected));
    ring_expect(ADDR_STATUS, {26'd0, expected}, care, what);
  endtask

  task automatic clear_status();
    ring_write(ADDR_STATUS, 32'h3F);
  endtask

  // START-UP

  task automatic start_up();
    bit [31:0] id;
    #1;
    rst_hold_cycles = reset_cycles() + 1;
    rst_n = 1'b0;
    core_fall.push_back($realtime);
    rst_release_cycle = cycle + rst_hold_cycles;
    ring_rst_n = 1'b0;
    ring_reset_seen = 1'b1;
    ring_release_time = $realtime + 8.0 * ring_period;
    wait_cycles(2);
    checking = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_checking = 1'b1;
    wait_core_out_of_reset();
    wait_ring_out_of_reset();
    model.loosen_register(ADDR_ID);
    ring_read(ADDR_ID, id);
    model.register_loose.delete(ADDR_ID);
    if (id[31:8] != 24'h485301) fail($sformatf("ID reads %h", id));
    if (id[7:0] < 16 || id[7:0] > 28 || id[0]) fail($sformatf("ID gives TAPS = %0d", id[7:0]));
    else if (id[7:0] != taps) begin
      taps = id[7:0];
      half = taps / 2;
      model.set_taps(taps);
    end
  endtask

  // TESTS

  // CONFIGURATION KEPT FOR RESTORING AFTER A CORE RESET

  int config_zone = 64;
  int config_ctrl = 0;
  int config_shift = 2;
  int config_floor = 8;
  int config_start_est[2] = '{0, 0};
  int config_start_set[2] = '{0, 0};
  int config_map_shift[2] = '{0, 0};
  int config_map_base[2] = '{0, 0};

  task automatic set_zone(input int value);
    config_zone = value;
    ring_write(ADDR_ZONE, 32'(value));
  endtask

  task automatic set_ctrl(input int value);
    config_ctrl = value;
    ring_write(ADDR_CTRL, 32'(value));
  endtask

  task automatic set_smooth(input int shift, input int floor_value);
    config_shift = shift;
    config_floor = floor_value;
    ring_write(ADDR_SMOOTH, {19'd0, 5'(floor_value), 5'd0, 3'(shift)});
  endtask

  task automatic set_start(input int band, input int estimate, input int set);
    config_start_est[band] = estimate;
    config_start_set[band] = set;
    ring_write(band_address(band, REG_START), {10'd0, 6'(set), 4'd0, 12'(estimate)});
  endtask

  task automatic set_map(input int band, input int shift, input int base = 0);
    config_map_shift[band] = shift;
    config_map_base[band] = base;
    ring_write(band_address(band, REG_MAP), {13'd0, 3'(shift), 4'd0, 12'(base)});
  endtask

  task automatic restore_config();
    ring_write(band_address(0, REG_CENTER), 32'd1024);
    ring_write(band_address(1, REG_CENTER), 32'd512);
    for (int band = 0; band < 2; band++) begin
      set_map(band, config_map_shift[band], config_map_base[band]);
      set_start(band, config_start_est[band], config_start_set[band]);
    end
    set_smooth(config_shift, config_floor);
    set_zone(config_zone);
    set_ctrl(config_ctrl);
  endtask

  // Sets 0 to 63 follow the estimate one set per step. With 16 sets the map shift of 7 keeps
  // every index below 16, and the sets are spread further apart so that a swap shows.
  task automatic setup_library(input int sets);
    library_spread = (sets >= 64) ? 1 : 8;
    for (int band = 0; band < 2; band++) load_library(band, 0, sets - 1);
    ring_write(band_address(0, REG_CENTER), 32'd1024);
    ring_write(band_address(1, REG_CENTER), 32'd512);
    set_map(0, (sets >= 64) ? 2 : 7);
    set_map(1, (sets >= 64) ? 1 : 7);
  endtask

  task automatic check_address(input bit [15:0] address, input string what);
    bit [31:0] value;
    bit [31:0] care;
    model.read_register(address, value, care);
    ring_expect(address, value, care, what);
  endtask

  task automatic check_registers(input string what);
    bit [15:0] addresses[13] = '{ADDR_ID, ADDR_CTRL, ADDR_ZONE, ADDR_SMOOTH, ADDR_STATUS,
                                 16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0020, 16'h0021, 16'h0022, 16'h0023};
    foreach (addresses[i]) check_address(addresses[i], what);
  endtask

  // An access cut by a reset leaves either value behind, so the mirror takes the value read back.
  task automatic resolve(input bit [15:0] address, input bit [31:0] old_value, input bit [31:0] new_value, input string what);
    bit [31:0] value;
    bit [31:0] care;
    model.read_register(address, value, care);
    if (care != 0) return;
    ring_read(address, value);
    if (value != old_value && value != new_value)
      fail($sformatf("%s: %h reads %h, neither the old %h nor the new %h", what, address, value, old_value, new_value));
    model.write_register(address, value);
  endtask

  function automatic int next_slot();
    return ((stimulus_start > cycle + 1) ? stimulus_start : cycle + 1) + stimulus.size();
  endfunction

  // A register write reaches the core a few cycles after its status byte.
  task automatic sync_core();
    wait_cycles(16);
  endtask

  function automatic int queue_frame(bit [7:0] header, bit [15:0] address, bit [31:0] data,
                                     bit [7:0] status_in, int length, int gap);
    bit [7:0] bytes[8];
    ring_byte_t item;
    int tag;
    bytes = '{header, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0], status_in};
    tag = next_tag++;
    for (int i = 0; i < length; i++) begin
      item.valid = 1'b1;
      item.data = bytes[i];
      item.tag = tag;
      ring_queue.push_back(item);
    end
    for (int i = 0; i < gap; i++) begin
      item.valid = 1'b0;
      item.data = '0;
      item.tag = -1;
      ring_queue.push_back(item);
    end
    return tag;
  endfunction

  task automatic wait_frame(input int tag, output int status, output bit [31:0] data_out);
    while (!frame_status.exists(tag)) @(frame_event);
    status = frame_status[tag];
    data_out = frame_data.exists(tag) ? frame_data[tag] : '0;
  endtask

  // Frames go without gaps, and the refused ones go again in the next round.
  task automatic frame_burst(input bit [1:0] op, input bit [15:0] addresses[$], input bit [31:0] values[$]);
    int waiting[$];
    int again[$];
    int tags[$];
    int status;
    int rounds;
    bit [31:0] data;
    foreach (addresses[i]) waiting.push_back(i);
    rounds = 0;
    while (waiting.size() > 0 && rounds < 200) begin
      tags.delete();
      again.delete();
      foreach (waiting[i]) tags.push_back(queue_frame({op, 6'd0}, addresses[waiting[i]], values[waiting[i]], 8'd0, 8, 0));
      foreach (tags[i]) begin
        wait_frame(tags[i], status, data);
        if (status != 1) again.push_back(waiting[i]);
      end
      waiting = again;
      rounds++;
    end
    if (waiting.size() > 0) fail($sformatf("%0d frames of a burst never accepted", waiting.size()));
  endtask

  // Frames for other blocks and frames already taken pass with only the hop count changed.
  task automatic foreign_frames(input int count);
    int status;
    bit [31:0] data;
    for (int i = 0; i < count; i++) begin
      send_frame({OP_WRITE, 2'b00, 4'(1 + i % 15)}, ADDR_CTRL, 32'h3, 8'h00, 8, 1, status, data);
      if (status != 0) fail($sformatf("frame with hop %0d came back with status %0d", 1 + i % 15, status));
      send_frame({OP_READ, 2'b10, 4'd0}, ADDR_ID, 32'hA5A5_0000 + 32'(i), 8'h01, 8, 1, status, data);
      if (status != 1 || data != 32'hA5A5_0000 + 32'(i)) fail("taken frame changed on its way");
      send_frame({2'b00, 6'd0}, ADDR_CTRL, 32'h3, 8'h00, 8, 1, status, data);
      if (status != 0) fail("no-operation frame taken");
      send_frame({2'b11, 2'b00, 4'(i % 4)}, ADDR_ZONE, 32'h10, 8'h00, 8, 1, status, data);
      if (status != 0) fail("no-operation frame taken");
    end
  endtask

  // RETUNE TIME
  // The shadow-complete flag of a band rises at the edge that writes the last shadow word. A STATE
  // read whose access edge is E+t, for the zone end E, shows it from t = T+1 on, where T is the
  // retune time. The swap at the boundary after next clears it 28 cycles or more after E.
  int retune_clear[2][int];      // reads that found the flag low, by band and offset
  int retune_set[2][int];
  int retune_unread = 0;         // reads after zones that started no burst
  int retune_limit = 28;
  int latency_limit = 20;

  function automatic int zone_end_edge(int line_cycle, int zone_size, int zone, int band);
    int depth;
    depth = zone * zone_size + zone_size - 1;
    if (depth % 2 != band) depth--;
    return line_cycle + 2 * depth + 13;
  endfunction

  // A steered frame needs thirteen ring cycles of notice and a free ring.
  function automatic bit reachable(int access_edge);
    return aim(access_edge) > $realtime + 13.0 * ring_period &&
           aim(access_edge) - 5.0 * ring_period > access_time + busy_limit(access_library);
  endfunction

  // Each read takes the first zone end of its band in the second line that the ring can still reach.
  task automatic probe_retune(input int line_cycle, input int zone_size, input int zones,
                              input int bands[$], input int offsets[$]);
    int zone[2];
    int band;
    int zone_end;
    bit [31:0] data;
    zone = '{0, 0};
    foreach (offsets[i]) begin
      band = bands[i];
      zone_end = zone_end_edge(line_cycle, zone_size, zone[band], band);
      while (zone[band] < zones && !reachable(zone_end + offsets[i])) begin
        zone[band]++;
        zone_end = zone_end_edge(line_cycle, zone_size, zone[band], band);
      end
      if (zone[band] >= zones) begin
        fail($sformatf("zone size %0d: no zone end left for a flag read %0d cycles after it", zone_size, offsets[i]));
        return;
      end
      timed_read(band_address(band, REG_STATE), zone_end + offsets[i], data);
      zone[band]++;
      if (!model.burst_end[band].exists(zone_end)) retune_unread++;
      else if (data[24]) retune_set[band][offsets[i]]++;
      else retune_clear[band][offsets[i]]++;
    end
  endtask

  // The retune time is exact when the flag was read low at T and high at T+1, and never otherwise.
  function automatic bit retune_exact(int band, output int value);
    int highest_clear;
    int lowest_set;
    int clear_reads[int];
    int set_reads[int];
    highest_clear = -1000;
    lowest_set = 1000;
    clear_reads = retune_clear[band];
    set_reads = retune_set[band];
    foreach (clear_reads[offset]) if (offset > highest_clear) highest_clear = offset;
    foreach (set_reads[offset]) if (offset < lowest_set) lowest_set = offset;
    value = highest_clear;
    return lowest_set == highest_clear + 1;
  endfunction

  function automatic string retune_reads(int band);
    string text;
    int clear_reads[int];
    int set_reads[int];
    text = "";
    clear_reads = retune_clear[band];
    set_reads = retune_set[band];
    foreach (clear_reads[offset]) text = {text, $sformatf(" %0d:low", offset)};
    foreach (set_reads[offset]) text = {text, $sformatf(" %0d:high", offset)};
    return text;
  endfunction

  function automatic void clear_retune_reads();
    for (int band = 0; band < 2; band++) begin
      retune_clear[band].delete();
      retune_set[band].delete();
    end
  endfunction

  // TEST: SUSTAINED WORKLOAD

  // The retune time is read from the flag in the 16-sample zones of the first pair. The words give
  // a bound at the ports as well: a word that first shows a zone's new set was computed after the
  // swap at edge c+5 of its newest sample, so the shadow was complete by edge c+4, and the bound is
  // that edge minus the zone end.
  task automatic test_workload();
    int second_start;
    int bands[$];
    int offsets[$];
    int exact[2];
    int worst;
    measure_crossing();
    setup_library(64);
    set_smooth(2, 8);
    set_zone(16);
    set_ctrl(3);
    sync_core();
    first_sample_cycle = -1;
    sample_count = 0;
    latency_max = 0;
    retune_bound_min = 1000;
    retune_observed = 0;
    clear_retune_reads();
    second_start = next_slot() + 2 * 4096;
    push_pair(SIGNAL_ECHO, 4096, 4096, 0.25);
    push_pair(SIGNAL_ECHO, 4096, 4096, 0.25);
    for (int offset = 14; offset <= 28; offset++)
      for (int band = 0; band < 2; band++) begin
        bands.push_back(band);
        offsets.push_back(offset);
      end
    probe_retune(second_start, 16, 4096 / 16, bands, offsets);
    while (cycle < second_start + 2000) @(posedge clk);
    set_zone(64);
    wait_quiet();
    check_state("workload end");
    check_status(6'b0, "workload");
    if (sample_count != 4 * 4096) fail($sformatf("%0d samples driven", sample_count));
    worst = -1;
    for (int band = 0; band < 2; band++) begin
      if (!retune_exact(band, exact[band]))
        fail($sformatf("band %0d: flag reads do not give one retune time:%s", band, retune_reads(band)));
      if (exact[band] > worst) worst = exact[band];
    end
    $display("FIGURE cycles_per_sample %0.3f", real'(last_sample_cycle - first_sample_cycle + 2) / real'(sample_count));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE retune_cycles %0d", worst);
    $display("workload: retune %0d cycles harmonic, %0d fundamental, from %0d flag reads; the words bound it by %0d",
             exact[0], exact[1], offsets.size() - retune_unread, retune_bound_min);
    $display("workload: %0d retuned sets seen first at the ports, %0d estimates per band", retune_observed, ds_count[0]);
    if (latency_max != 15) fail($sformatf("latency %0d cycles", latency_max));
    if (retune_observed == 0 || retune_bound_min > retune_limit) fail($sformatf("retune bound %0d", retune_bound_min));
    if (worst > retune_limit || worst > retune_bound_min)
      fail($sformatf("retune %0d cycles, limit %0d, bound from the words %0d", worst, retune_limit, retune_bound_min));
  endtask

  // TEST: LATENCY AND RETUNE TIME AT EVERY ZONE SIZE

  // The first line is short, so most of each second line is paired with zeros and sets SHORT_FIRST.
  // Zone size 16 reads the flag at every offset from 14 to 28, and the other sizes on both sides of
  // the retune time found there.
  task automatic test_latency();
    int bands[$];
    int offsets[$];
    int length;
    int line_cycle;
    int exact[2];
    int reference[2];
    int low[2];
    int high[2];
    int worst;
    int worst_size;
    measure_crossing();
    setup_library(16);
    set_smooth(0, 0);
    set_ctrl(3);
    worst = -1;
    worst_size = 0;
    for (int size = 16; size <= 128; size++) begin
      set_zone(size);
      sync_core();
      length = (size == 16) ? 2400 : (6 * size > 400) ? 6 * size : 400;
      line_cycle = next_slot() + 2 * 16;
      latency_low = '{1000, 1000};
      latency_high = '{0, 0};
      clear_retune_reads();
      retune_unread = 0;
      push_pair(SIGNAL_ECHO, 16, length, 0.3);
      bands.delete();
      offsets.delete();
      for (int step = 0; step < ((size == 16) ? 30 : 4); step++) begin
        bands.push_back(step % 2);
        offsets.push_back((size == 16) ? 14 + step / 2 : reference[step % 2] + step / 2);
      end
      probe_retune(line_cycle, size, length / size, bands, offsets);
      wait_quiet();
      if (retune_unread != 0) fail($sformatf("zone size %0d: %0d flag reads after zones without a burst", size, retune_unread));
      for (int band = 0; band < 2; band++) begin
        if (!retune_exact(band, exact[band]))
          fail($sformatf("zone size %0d band %0d: flag reads do not give one retune time:%s", size, band, retune_reads(band)));
        if (size == 16) reference[band] = exact[band];
        if (exact[band] > retune_limit)
          fail($sformatf("zone size %0d band %0d: retune %0d cycles, limit %0d", size, band, exact[band], retune_limit));
        if (exact[band] > worst) begin
          worst = exact[band];
          worst_size = size;
        end
        if (size == 16) begin
          low[band] = latency_low[band];
          high[band] = latency_high[band];
        end else if (latency_low[band] != low[band] || latency_high[band] != high[band]) begin
          fail($sformatf("zone size %0d band %0d: latency %0d to %0d cycles, %0d to %0d at zone size 16",
                         size, band, latency_low[band], latency_high[band], low[band], high[band]));
        end
        if (latency_high[band] > latency_limit)
          fail($sformatf("zone size %0d band %0d: latency %0d cycles, limit %0d", size, band, latency_high[band], latency_limit));
      end
      if (errors > 0) break;
    end
    check_status(6'b100000, "zone size sweep");
    clear_status();
    $display("latency: harmonic %0d to %0d cycles, fundamental %0d to %0d cycles, at every zone size from 16 to 128",
             low[0], high[0], low[1], high[1]);
    $display("retune: %0d cycles harmonic, %0d fundamental, at every zone size from 16 to 128; worst %0d at zone size %0d",
             reference[0], reference[1], worst, worst_size);
    $display("FIGURE retune_cycles %0d", worst);
  endtask

  // TEST: ZONE SIZES THAT BOUND THE RETUNE LOOP

  task automatic test_zones();
    int sizes[$];
    int length;
    int swaps_before;
    setup_library(64);
    set_smooth(0, 8);
    set_ctrl(3);
    sizes = '{16, 17, 18, 128, random_range(19, 127), random_range(9, 63) * 2 + 1};
    foreach (sizes[i]) begin
      set_zone(sizes[i]);
      length = (sizes[i] >= 100) ? 10 * sizes[i] : 20 * sizes[i];
      swaps_before = model.timely_swaps;
      sync_core();
      push_pair(SIGNAL_ECHO, length, length, 0.5);
      wait_quiet();
      $display("zone size %0d: %0d sets checked active from zone k+2", sizes[i], model.timely_swaps - swaps_before);
      if (model.timely_swaps - swaps_before < 2 * (length / sizes[i] - 3))
        fail($sformatf("zone size %0d: only %0d zone sets seen", sizes[i], model.timely_swaps - swaps_before));
    end
    if (model.late_swaps != 0) fail($sformatf("%0d sets late", model.late_swaps));
  endtask

  // TEST: RESETS

  task automatic reset_core_mid_traffic();
    int start;
    int release_cycle;
    int refused;
    int status;
    bit [31:0] data;
    restore_config();
    sync_core();
    start = next_slot();
    push_pair(SIGNAL_ECHO, 400, 400, 0.3);
    while (cycle < start + 800 + 300) @(posedge clk);
    refused = refusals_reset;
    fork
      begin
        core_reset_at_cycle(cycle + 1, 10 * reset_cycles());
        stimulus.delete();
        release_cycle = rst_release_cycle;

        // one sample on the second edge after release is not taken, the next one starts a line
        stimulus_start = release_cycle + 1;
        push_sample(1'b1, 1'b0, 16'h1111);
        push_pair(SIGNAL_RANDOM, 40, 40, 0.0);
      end
      begin
        for (int i = 0; i < 4; i++) send_frame({OP_READ, 6'd0}, ADDR_ZONE, 32'd0, 8'h00, 8, 1, status, data);
        foreign_frames(1);
      end
    join
    if (refusals_reset - refused < 3) fail("frames during a long core reset were not refused");
    while (!rst_n) @(posedge ring_clk);
    check_registers("after a core reset");
    wait_quiet();
    stimulus_start = 0;
  endtask

  task automatic reset_ring_mid_traffic();
    int start;
    bit [31:0] data;
    restore_config();
    sync_core();
    start = next_slot();
    push_pair(SIGNAL_ECHO, 600, 600, 0.3);
    while (cycle < start + 1200 + 200) @(posedge clk);
    fork
      for (int i = 0; i < 6; i++) ring_read(ADDR_ZONE, data);
      begin
        #(real'(random_range(100, 900)));
        ring_reset_at($realtime, 8);
      end
    join

    // a frame in the first ring cycle that takes bytes again
    ring_reset_at($realtime + 50.0, 8);
    @(negedge ring_clk);
    @(posedge ring_clk);
    ring_read(ADDR_CTRL, data);
    wait_quiet();
    check_registers("after a ring reset");
  endtask

  task automatic sweep_core_reset();
    real start_time;
    real offset;
    int step;
    bit [15:0] target;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] care;
    step = 0;
    // The memories start with unknown contents, so the two library words are written first.
    ring_write(library_address(0, 15, 14), 32'h0);
    ring_write(library_address(1, 15, 14), 32'h0);
    for (offset = -2.0 * ring_period; offset <= 12.0 * ring_period; offset += clk_period) begin
      target = (step % 2 == 0) ? ADDR_ZONE : library_address(step % 4 == 1 ? 0 : 1, 15, 14);
      model.read_register(target, old_value, care);
      new_value = (target == ADDR_ZONE) ? 32'(20 + step) : random32();
      @(posedge ring_clk);
      start_time = $realtime + ring_period / 2.0;
      fork
        ring_write(target, new_value);
        core_reset_at(start_time + 7.5 * ring_period + offset, reset_cycles());
      join
      if (!rst_n) foreign_frames(1);
      wait_core_out_of_reset();
      resolve(target, old_value, new_value, "core reset across a write");
      check_address(target, "core reset across a write");
      check_address(ADDR_CTRL, "core reset across a write");
      step++;
    end
    $display("core reset swept over %0d points of a transfer", step);
  endtask

  task automatic sweep_ring_reset();
    real start_time;
    real offset;
    int step;
    int second_start;
    bit [15:0] target;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] care;
    restore_config();
    sync_core();
    second_start = next_slot() + 200;
    push_pair(SIGNAL_ECHO, 100, 4096, 0.25);
    while (cycle < second_start + 400) @(posedge clk);
    step = 0;
    for (offset = -2.0 * ring_period; offset <= 12.0 * ring_period; offset += 14.0 * ring_period / 45.0) begin
      if (stimulus.size() < 400) break;
      target = (step % 2 == 0) ? ADDR_ZONE : library_address(step % 4 == 1 ? 0 : 1, 15, 14);
      model.read_register(target, old_value, care);
      new_value = (target == ADDR_ZONE) ? 32'(16 + step % 2) : random32();
      @(posedge ring_clk);
      start_time = $realtime + ring_period / 2.0;
      fork
        ring_write(target, new_value);
        ring_reset_at(start_time + 7.5 * ring_period + offset, 8);
      join
      wait_ring_out_of_reset();
      resolve(target, old_value, new_value, "ring reset across a write");
      step++;
    end
    if (step < 30) fail($sformatf("ring reset swept over only %0d points before the line ended", step));
    $display("ring reset swept over %0d points of a transfer", step);
    wait_quiet();
    check_registers("after the ring reset sweep");
    set_zone(config_zone);
  endtask

  // A ring reset must not repeat the last request: a repeated status clear would lose ORPHAN.
  task automatic ring_reset_replay();
    bit [31:0] data;
    for (int extra = 0; extra < 4; extra++) begin
      clear_status();
      for (int i = 0; i < extra; i++) ring_access(OP_READ, ADDR_ZONE, 32'd0, data);
      if (extra == 3) ring_write(ADDR_STATUS, 32'h3F);
      wait_cycles(40);
      push_sample(1'b0, 1'b0, 16'h0);
      wait_cycles(20);
      ring_reset_at($realtime, 8);
      wait_ring_out_of_reset();
      wait_cycles(20);
      check_status(6'b001000, "ORPHAN kept over a ring reset");
    end
    clear_status();
  endtask

  task automatic reset_both();
    real at_time;
    bit [31:0] data;
    restore_config();
    sync_core();
    push_pair(SIGNAL_RANDOM, 300, 300, 0.0);
    wait_cycles(random_range(650, 1100));
    at_time = $realtime + real'(random_range(0, 60));
    fork
      core_reset_at(at_time + real'(random_range(0, 40)), reset_cycles());
      ring_reset_at(at_time, 8);
      for (int i = 0; i < 3; i++) ring_read(ADDR_ZONE, data);
    join
    stimulus.delete();
    wait_core_out_of_reset();
    wait_ring_out_of_reset();
    check_registers("after both resets");
    restore_config();
    sync_core();
    push_pair(SIGNAL_ECHO, 200, 200, 0.3);
    wait_quiet();
  endtask

  // A core reset in a first line ends its pairing, so the next second line is dropped.
  task automatic reset_in_first_line();
    int start;
    restore_config();
    clear_status();
    sync_core();
    start = next_slot();
    push_pair(SIGNAL_ECHO, 200, 200, 0.3);
    core_reset_at_cycle(start + 150, reset_cycles());
    wait_core_out_of_reset();
    wait_quiet();
    check_status(6'b001001, "second line after a core reset in its first line");
    clear_status();
  endtask

  task automatic test_resets();
    setup_library(16);
    set_smooth(1, 8);
    set_zone(16);
    set_ctrl(3);
    reset_core_mid_traffic();
    reset_ring_mid_traffic();
    sweep_core_reset();
    sweep_ring_reset();
    ring_reset_replay();
    reset_in_first_line();
    reset_both();
  endtask

  // TEST: LINES

  // A stray sample in the slot after a second-line sample pushes the next sample out of its slot too,
  // so the line closes there with its pushed zero, and the samples after it are orphans. A stray line
  // start must not open a first line, which would take those samples.
  task automatic out_of_slot_in_line(input int accepted, input bit stray_start);
    int first[$];
    int second[$];
    int words_before;
    make_pair(SIGNAL_ECHO, 60, 60, 0.2, first, second);
    clear_status();
    sync_core();
    words_before = words_checked;
    push_line(1'b0, first);
    push_line(1'b1, second[0:accepted - 1]);
    void'(stimulus.pop_back());
    push_sample(stray_start, 1'b0, 16'h7FFF);
    push_sample(1'b0, 1'b1, second[accepted]);
    if (stray_start) push_sample(1'b0, 1'b0, second[accepted + 1]);
    push_idle(1);
    for (int n = accepted + 2; n < accepted + 5; n++) begin
      push_sample(1'b0, 1'b0, second[n]);
      push_idle(1);
    end
    wait_quiet();
    if (words_checked - words_before != accepted + 1)
      fail($sformatf("second line cut after %0d samples gave %0d words", accepted, words_checked - words_before));
    check_status(6'b001100, "out-of-slot sample in a second line");
    clear_status();
    push_pair(SIGNAL_RANDOM, 30, 30, 0.0);
    wait_quiet();
    check_status(6'b000000, "pair after an out-of-slot sample");
  endtask

  // The continuing sample in the slot after a full second line meets the line's pushed zero.
  task automatic long_second_line();
    int first[$];
    int second[$];
    int words_before;
    make_pair(SIGNAL_RANDOM, LINE_MAX, LINE_MAX, 0.0, first, second);
    clear_status();
    sync_core();
    words_before = words_checked;
    push_line(1'b0, first);
    push_line(1'b1, second);
    push_sample(1'b0, 1'b0, 16'h2222);
    push_idle(1);
    wait_quiet();
    if (words_checked - words_before != LINE_MAX + 1)
      fail($sformatf("full second line gave %0d words", words_checked - words_before));
    check_status(6'b010000, "continuing sample in the slot after a full line");
    clear_status();
    push_sample(1'b0, 1'b1, 16'h3333);
    push_idle(1);
    wait_quiet();
    check_status(6'b001000, "later continuing sample after a full line");
    clear_status();
  endtask

  task automatic test_lines();
    setup_library(16);
    set_smooth(1, 8);
    set_zone(16);
    set_ctrl(3);
    sync_core();
    latency_max = 0;
    for (int first = 1; first <= 4; first++)
      for (int second = 1; second <= 4; second++) push_pair(SIGNAL_RANDOM, first, second, 0.0);
    push_pair(SIGNAL_ECHO, 37, 37, 0.2);
    push_pair(SIGNAL_ECHO, 38, 38, 0.2);
    push_pair(SIGNAL_ECHO, 100, 101, 0.2);
    push_pair(SIGNAL_ECHO, 101, 100, 0.2);
    push_pair(SIGNAL_RANDOM, 64, 64, 0.0);
    push_pair(SIGNAL_RANDOM, 33, 34, 0.0);
    push_pair(SIGNAL_RANDOM, 1, 40, 0.0);
    push_pair(SIGNAL_ECHO, 300, 301, 0.3);
    wait_quiet();

    // full-scale sets and samples drive the words into saturation
    coefficient_gain = 32767.0;
    setup_library(16);
    coefficient_gain = 8192.0;
    sync_core();
    saturated_words = 0;
    push_pair(SIGNAL_RANDOM, 300, 300, 0.0);
    push_pair(SIGNAL_RANDOM, 301, 301, 0.0);
    wait_quiet();
    if (saturated_words < 20) fail($sformatf("only %0d saturated words", saturated_words));
    check_status(6'b100000, "lines");
    check_state("lines");
    if (latency_max != 15) fail($sformatf("largest latency %0d cycles", latency_max));

    // input errors in a second line
    out_of_slot_in_line(41, 1'b0);
    out_of_slot_in_line(26, 1'b1);
    long_second_line();
  endtask

  // TEST: SHORT LINES AND A CORE RESET IN A LIBRARY BURST

  task automatic test_short();
    int lengths[$];
    int first_start;
    setup_library(16);
    set_smooth(0, 8);
    set_start(0, 300, 9);
    set_start(1, -200, 5);
    set_zone(16);
    set_ctrl(3);
    sync_core();
    lengths = '{1, 2, 3, 4, 5, 6, 7, 8, 10, 12};
    foreach (lengths[i]) push_pair(SIGNAL_RANDOM, lengths[i], 16 + random_range(0, 24), 0.0);
    push_pair(SIGNAL_RANDOM, 20, 16, 0.0);
    push_pair(SIGNAL_RANDOM, 10, 40, 0.0);
    wait_quiet();

    // harmonic zone 3 of the second line ends on depth 62, and its burst writes from edge c+27
    sync_core();
    first_start = next_slot();
    push_pair(SIGNAL_RANDOM, 200, 200, 0.0);
    core_reset_at_cycle(first_start + 400 + 2 * 62 + 27 + half / 2, reset_cycles());
    stimulus.delete();
    wait_core_out_of_reset();
    restore_config();
    sync_core();
    push_pair(SIGNAL_RANDOM, 30, 60, 0.0);
    wait_quiet();

    // the start-set burst writes from edge f+5
    sync_core();
    first_start = next_slot();
    push_pair(SIGNAL_RANDOM, 20, 60, 0.0);
    core_reset_at_cycle(first_start + 5 + half / 2, reset_cycles());
    stimulus.delete();
    wait_core_out_of_reset();
    restore_config();
    sync_core();
    push_pair(SIGNAL_RANDOM, 3, 50, 0.0);
    push_pair(SIGNAL_RANDOM, 8, 50, 0.0);
    push_pair(SIGNAL_RANDOM, 5, 16, 0.0);
    wait_quiet();
    check_state("short lines");
  endtask

  // TEST: QUIET ZONES

  task automatic test_quiet();
    setup_library(16);
    set_smooth(1, 8);
    set_start(0, 100, 3);
    set_start(1, -60, 2);
    set_zone(16);
    set_ctrl(3);
    sync_core();
    push_pair(SIGNAL_ZERO, 200, 200, 0.0);
    push_pair(SIGNAL_SAME, 200, 200, 0.2);
    push_pair(SIGNAL_INVERTED, 200, 200, 0.2);
    gate_first = 64;
    gate_last = 191;
    push_pair(SIGNAL_GATED, 320, 320, 0.3);
    wait_quiet();
    check_state("quiet zones");
    set_smooth(1, 31);
    sync_core();
    push_pair(SIGNAL_ECHO, 200, 200, 0.3);
    wait_quiet();
    set_smooth(7, 4);
    sync_core();
    push_pair(SIGNAL_GATED, 320, 320, 0.3);
    wait_quiet();
    set_smooth(2, 0);
    sync_core();
    push_pair(SIGNAL_GATED, 320, 320, 0.3);
    wait_quiet();
    check_state("quiet zones");

    // estimates taken straight from the angle, over zone levels from 1 to 2^14
    set_smooth(0, 0);
    sync_core();
    push_pair(SIGNAL_SWEEP, 2048, 2048, 0.0);
    push_pair(SIGNAL_SWEEP, 2048, 2048, 0.0);
    wait_quiet();
    $display("quiet zones: %0d of %0d harmonic, %0d of %0d fundamental",
             model.quiet_zones[0], model.estimates[0], model.quiet_zones[1], model.estimates[1]);
    if (model.quiet_zones[0] < 20 || model.quiet_zones[1] < 20) fail("too few quiet zones");
  endtask

  // TEST: RING, LIBRARIES AND INPUT ERRORS

  task automatic register_checks();
    bit [15:0] unused[$];
    int zones[$];
    int status;
    bit [31:0] data;
    check_registers("reset values");
    ring_write(ADDR_CTRL, '1);
    ring_write(ADDR_SMOOTH, '1);
    for (int band = 0; band < 2; band++)
      for (int offset = 0; offset < 4; offset++) ring_write(band_address(band, offset), '1);
    ring_write(ADDR_ID, 32'h0);
    check_registers("all ones written");
    zones = '{0, 15, 16, 17, 127, 128, 129, 255, 32'h1234_5640};
    foreach (zones[i]) begin
      ring_write(ADDR_ZONE, 32'(zones[i]));
      check_address(ADDR_ZONE, "ZONE limits");
    end
    unused = '{16'h0005, 16'h000F, 16'h0014, 16'h001F, 16'h0024, 16'h0030, 16'h0100, 16'h0FFF,
               16'h1400, 16'h1FFF, 16'h2400, 16'h3000, 16'h8000, 16'hFFFF};
    foreach (unused[i]) begin
      ring_write(unused[i], random32());
      check_address(unused[i], "unused address");
    end
    check_registers("after writes to unused addresses");

    // partial frames change the header and perform no access
    for (int length = 1; length < 8; length++) begin
      send_frame({OP_WRITE, 6'd0}, ADDR_CTRL, 32'h0, 8'h00, length, 2, status, data);
      if (status != STATUS_PARTIAL) fail("partial frame seen whole");
      send_frame({OP_READ, 6'd0}, ADDR_SMOOTH, 32'h0, 8'h00, length, 1, status, data);
      send_frame({OP_WRITE, 2'b00, 4'(length)}, ADDR_ZONE, 32'd40, 8'h00, length, 1, status, data);
      send_frame({OP_WRITE, 6'd0}, ADDR_ZONE, 32'd40, 8'h00, length, 1, status, data);
      check_address(ADDR_ZONE, "partial write to ZONE");
    end
    check_registers("after partial frames");
    foreign_frames(15);
    check_registers("after frames for other blocks");
    restore_config();
  endtask

  task automatic library_access_checks();
    bit [15:0] addresses[$];
    bit [31:0] values[$];
    for (int band = 0; band < 2; band++) begin
      ring_write(library_address(band, 63, 15), random32());
      ring_write(library_address(band, 0, 13), random32());
      check_address(library_address(band, 63, 15), "last library word");
      check_address(library_address(band, 0, 13), "unused library word");
    end
    for (int i = 0; i < 24; i++) begin
      addresses.push_back(library_address(i % 2, 40 + i / 4, i % 16));
      values.push_back(random32());
    end
    host_gap = 0;
    frame_burst(OP_WRITE, addresses, values);
    frame_burst(OP_READ, addresses, values);
    frame_burst(OP_READ, addresses, values);
    host_gap = 2;
  endtask

  task automatic ring_against_bursts();
    bit [15:0] addresses[$];
    bit [31:0] values[$];
    set_smooth(1, 8);
    set_zone(16);
    set_ctrl(3);
    sync_core();
    push_pair(SIGNAL_RANDOM, 500, 500, 0.0);
    push_pair(SIGNAL_RANDOM, 500, 500, 0.0);
    while (stimulus.size() > 0) begin
      addresses.delete();
      values.delete();
      for (int i = 0; i < 12; i++) begin
        addresses.push_back(library_address(random_range(0, 1), random_range(16, 31), random_range(0, 15)));
        values.push_back(random32());
      end
      addresses.push_back(ADDR_ZONE);
      values.push_back(32'd16);
      frame_burst(OP_WRITE, addresses, values);
      frame_burst(OP_READ, addresses, values);
    end
    wait_quiet();
    foreach (addresses[i]) check_address(addresses[i], "library word written during bursts");
  endtask

  // The fundamental retune is switched off between two of its zone ends, which lie 256 cycles apart.
  task automatic library_rewrite();
    int second_start;
    int zone_index;
    set_zone(128);
    set_ctrl(3);
    sync_core();
    second_start = next_slot() + 600;
    push_pair(SIGNAL_ECHO, 300, 2800, 0.3);
    while (cycle < second_start + 2 * 127 + 40) @(posedge clk);
    set_ctrl(1);
    library_spread = 9;
    load_library(1, 0, 3);
    library_spread = 8;
    zone_index = (cycle - second_start - 2 * 127) / 256 + 1;
    while (cycle < second_start + 2 * (128 * zone_index + 127) + 40) @(posedge clk);
    if (stimulus.size() < 1400) fail("library rewrite outlasted its line");
    set_ctrl(3);

    // settings written in the middle of a line take effect at the next zone end
    zone_index++;
    while (cycle < second_start + 2 * (128 * zone_index + 127) + 40) @(posedge clk);
    ring_write(band_address(0, REG_CENTER), 32'd1000);
    zone_index++;
    while (cycle < second_start + 2 * (128 * zone_index + 127) + 40) @(posedge clk);
    ring_write(band_address(0, REG_MAP), {13'd0, 3'd7, 4'd0, 12'd100});
    zone_index++;
    while (cycle < second_start + 2 * (128 * zone_index + 127) + 40) @(posedge clk);
    ring_write(ADDR_SMOOTH, {19'd0, 5'd6, 5'd0, 3'd3});
    if (stimulus.size() < 200) fail("setting changes outlasted their line");
    wait_quiet();
    check_state("library rewrite");
    ring_write(band_address(0, REG_CENTER), 32'd1024);
    set_map(0, config_map_shift[0], config_map_base[0]);
    set_smooth(config_shift, config_floor);
  endtask

  task automatic pairing_errors();
    int first[$];
    int second[$];
    set_zone(16);
    set_ctrl(3);
    clear_status();
    sync_core();

    // second line with no first line pending
    make_pair(SIGNAL_ECHO, 50, 50, 0.2, first, second);
    push_line(1'b1, second);
    wait_quiet();
    check_status(6'b000001, "UNPAIRED_SECOND");
    clear_status();

    // two first lines, then a longer second line
    make_pair(SIGNAL_ECHO, 30, 40, 0.2, first, second);
    push_line(1'b0, first);
    push_line(1'b0, first);
    push_line(1'b1, second);
    wait_quiet();
    check_status(6'b100010, "UNPAIRED_FIRST and SHORT_FIRST");
    ring_write(ADDR_STATUS, 32'h2);
    check_status(6'b100000, "one STATUS bit cleared");
    clear_status();

    // a sample one cycle after the last sample of a line
    make_pair(SIGNAL_ECHO, 20, 20, 0.2, first, second);
    sync_core();
    push_line(1'b0, first);
    void'(stimulus.pop_back());
    push_sample(1'b1, 1'b1, 16'h7FFF);
    push_idle(1);
    push_line(1'b1, second);
    wait_quiet();
    check_status(6'b000100, "OUT_OF_SLOT");
    clear_status();

    // continuing samples with no open line
    sync_core();
    push_line(1'b0, first);
    push_idle(1);
    push_sample(1'b0, 1'b0, 16'h1234);
    push_idle(7);
    push_sample(1'b0, 1'b0, 16'h4321);
    push_idle(2);
    push_line(1'b1, second);
    wait_quiet();
    check_status(6'b001000, "ORPHAN");
    clear_status();

    // continuing samples after the 4096th, in its next slot and the one after
    make_pair(SIGNAL_RANDOM, 4096, 30, 0.0, first, second);
    sync_core();
    push_line(1'b0, first);
    push_sample(1'b0, 1'b0, 16'h2222);
    push_idle(1);
    push_sample(1'b0, 1'b0, 16'h3333);
    push_idle(1);
    push_line(1'b1, second);
    wait_quiet();
    check_status(6'b011000, "LONG_LINE and ORPHAN");
    clear_status();
  endtask

  task automatic test_ring();
    register_checks();
    library_access_checks();
    setup_library(16);
    ring_against_bursts();
    library_rewrite();
    pairing_errors();
  endtask

  // TEST: REGISTER TIMING, REFUSED FRAMES AND TEST MODE

  int collision_attempts = 60;
  bit clear_wins = 1'b0;

  function automatic void report_timing(string name, int writes, int errors_before);
    $display("write timing %s: %0d writes, %0d mismatches", name, writes, errors - errors_before);
  endfunction

  // Frames without a gap behind an accepted access are refused as busy, frames during a long
  // core reset are refused with status 3, and partial frames end before their status byte.
  task automatic refused_frames();
    int tags[$];
    int status;
    bit [31:0] data;
    bit [15:0] reads[4] = '{ADDR_ZONE, ADDR_SMOOTH, ADDR_ID, ADDR_CTRL};
    for (int round = 0; round < 8; round++) begin
      tags.delete();
      for (int i = 0; i < 6; i++) begin
        if ((i + round) % 2 == 0) tags.push_back(queue_frame({OP_READ, 6'd0}, reads[(i + round) % 4], 32'(random32()), 8'd0, 8, 0));
        else tags.push_back(queue_frame({OP_WRITE, 6'd0}, ADDR_ZONE, 32'(config_zone), 8'd0, 8, 0));
      end
      foreach (tags[i]) wait_frame(tags[i], status, data);
      wait_cycles(40);
    end
    for (int length = 4; length < 8; length++) begin
      send_frame({OP_READ, 6'd0}, ADDR_SMOOTH, 32'(random32()), 8'h00, length, 2, status, data);
      send_frame({OP_WRITE, 6'd0}, ADDR_SMOOTH, 32'(random32()), 8'h00, length, 2, status, data);
    end
    fork
      core_reset_at_cycle(cycle + 1, 10 * reset_cycles());
      begin
        wait_cycles(4 * reset_cycles());
        for (int i = 0; i < 3; i++) begin
          send_frame({OP_READ, 6'd0}, ADDR_CTRL, 32'(random32()), 8'h00, 8, 1, status, data);
          send_frame({OP_WRITE, 6'd0}, ADDR_CTRL, 32'h3, 8'h00, 8, 1, status, data);
        end
      end
    join
    wait_core_out_of_reset();
    restore_config();
  endtask

  function automatic bit [31:0] start_value(int set, int estimate);
    return {10'd0, 6'(set), 4'd0, 12'(estimate)};
  endfunction

  // The first zone end at or after a zone of a band whose write edge the ring can still reach
  function automatic int next_zone(int line_cycle, int zone_size, int zone, int band, int offset);
    while (!reachable(zone_end_edge(line_cycle, zone_size, zone, band) + offset)) zone++;
    return zone;
  endfunction

  // Each register class is written on the last access edge at which a use still takes the new
  // value, and on the edge after it, for the harmonic and the fundamental band.
  task automatic write_timing();
    int line_cycle;
    int first_cycle;
    int zone;
    int zone_end;
    int band;
    int late;
    int errors_before;
    int value;
    bit [31:0] data;
    string names[5] = '{"FLOOR", "SHIFT", "CENTER", "MAP", "CTRL at a zone end"};
    string classes[5] = '{"FLOOR", "SHIFT", "CENTER", "MAP", "CTRL_ZONE"};
    int limits[5] = '{1, 8, 8, 9, 9};
    set_smooth(2, 0);
    set_zone(16);
    set_ctrl(3);
    sync_core();

    // ZONE at the start of a paired second line
    timing_class = "ZONE";
    errors_before = errors;
    for (late = 0; late <= 1; late++) begin
      line_cycle = next_slot() + 2 * 60;
      push_pair(SIGNAL_ECHO, 60, 100, 0.3);
      timed_write(ADDR_ZONE, late ? 24 : 32, line_cycle + late);
      wait_quiet();
    end
    config_zone = 24;
    report_timing("ZONE", 2, errors_before);

    // START_SET at the start of a first line
    timing_class = "START_SET";
    errors_before = errors;
    for (int step = 0; step < 4; step++) begin
      band = step / 2;
      late = step % 2;
      value = late ? 4 : 9;
      first_cycle = next_slot() + 60;
      push_idle(60);
      push_pair(SIGNAL_ECHO, 100, 40, 0.3);
      timed_write(band_address(band, REG_START), start_value(value, config_start_est[band]), first_cycle + late);
      config_start_set[band] = value;
      timed_read(band_address(band, REG_STATE), first_cycle + 60, data);
      wait_quiet();
    end
    report_timing("START_SET", 4, errors_before);

    // CTRL at the start of a first line, seen in the shadow-complete flag
    timing_class = "CTRL_START";
    errors_before = errors;
    for (int step = 0; step < 4; step++) begin
      band = (step == 1 || step == 2) ? 1 : 0;
      late = step % 2;
      value = late ? 3 : 0;
      first_cycle = next_slot() + 60;
      push_idle(60);
      push_pair(SIGNAL_ECHO, 100, 40, 0.3);
      timed_write(ADDR_CTRL, value, first_cycle + late);
      config_ctrl = value;
      timed_read(band_address(band, REG_STATE), first_cycle + 60, data);
      wait_quiet();
    end
    report_timing("CTRL at a first line", 4, errors_before);

    // START_EST at the end of zone 0
    set_zone(16);
    sync_core();
    timing_class = "START_EST";
    errors_before = errors;
    for (int step = 0; step < 4; step++) begin
      band = step / 2;
      late = step % 2;
      value = late ? 0 : 1500;
      line_cycle = next_slot() + 2 * 60;
      push_pair(SIGNAL_ECHO, 60, 64, 0.3);
      timed_write(band_address(band, REG_START), start_value(config_start_set[band], value),
                  zone_end_edge(line_cycle, 16, 0, band) + 8 + late);
      config_start_est[band] = value;
      wait_quiet();
    end
    report_timing("START_EST", 4, errors_before);

    // the other classes at the zone ends of one long line
    set_zone(64);
    sync_core();
    line_cycle = next_slot() + 2 * 100;
    push_pair(SIGNAL_ECHO, 100, 64 * 40, 0.3);
    zone = 0;
    foreach (names[kind]) begin
      timing_class = classes[kind];
      errors_before = errors;
      for (int step = 0; step < 4; step++) begin
        band = step / 2;
        late = step % 2;
        zone = next_zone(line_cycle, 64, zone, band, limits[kind] + late);
        zone_end = zone_end_edge(line_cycle, 64, zone, band);
        case (kind)
          0: timed_write(ADDR_SMOOTH, {19'd0, 5'(late ? 0 : 31), 5'd0, 3'd2}, zone_end + 1 + late);
          1: timed_write(ADDR_SMOOTH, {19'd0, 5'd0, 5'd0, 3'(late ? 2 : 5)}, zone_end + 8 + late);
          2: timed_write(band_address(band, REG_CENTER), (band == 0 ? 1024 : 512) + (late ? 0 : 400), zone_end + 8 + late);
          3: begin
            if (late) timed_write(band_address(band, REG_MAP), {13'd0, 3'(config_map_shift[band]), 4'd0, 12'(config_map_base[band])}, zone_end + 9 + late);
            else timed_write(band_address(band, REG_MAP), {13'd0, 3'd0, 4'd0, 12'(-40)}, zone_end + 9 + late);
          end
          default: timed_write(ADDR_CTRL, late ? 3 : (band == 0 ? 2 : 1), zone_end + 9 + late);
        endcase
        if (kind >= 3) timed_read(band_address(band, REG_STATE), zone_end + 60, data);
        zone++;
      end
      report_timing(names[kind], 4, errors_before);
    end

    // the estimate in STATE changes at edge E+9 and the set index at E+10
    timing_class = "STATE";
    errors_before = errors;
    for (int step = 0; step < 6; step++) begin
      band = step % 2;
      zone = next_zone(line_cycle, 64, zone, band, 9 + step / 2);
      timed_read(band_address(band, REG_STATE), zone_end_edge(line_cycle, 64, zone, band) + 9 + step / 2, data);
      zone++;
    end
    $display("read timing STATE: 6 reads, %0d mismatches", errors - errors_before);
    if (stimulus.size() == 0) fail("zone-end writes outlasted their line");
    wait_quiet();
    check_state("write timing");
  endtask

  // An ORPHAN sample in cycle c sets its bit at edge c+2. The clearing write is steered by ring_clk
  // phase steps from two edges before that edge to one after it.
  task automatic status_collision();
    int set_edge;
    real start;
    real ring_edge;
    int clear_edge;
    int attempts;
    int landed;
    int status;
    bit [31:0] data;
    bit expected;
    landed = 0;
    attempts = 0;
    clear_status();
    sync_core();
    set_edge = cycle + 80;
    start = edge_time(set_edge - crossing - 2) - 0.6 * clk_period;
    for (int step = 0; step < collision_attempts; step++) begin
      set_edge = cycle + 80;
      ring_edge = edge_time(set_edge - crossing - 2) - 0.6 * clk_period + real'(step) * 1.9;
      clear_edge = first_edge_after(ring_edge) + crossing;
      if (clear_edge > set_edge + 1) break;
      if (edge_time(first_edge_after(ring_edge)) - ring_edge < 0.4 || ring_edge - edge_time(first_edge_after(ring_edge) - 1) < 0.4)
        continue;
      attempts++;
      push_idle(set_edge - 2 - next_slot());
      push_sample(1'b0, 1'b0, 16'(random32()));
      steer_frame(OP_WRITE, ADDR_STATUS, 32'(1 << ORPHAN), ring_edge, clear_edge, status, data);
      wait_stimulus();
      ring_read(ADDR_STATUS, data);
      expected = set_edge >= clear_edge;
      if (data[ORPHAN] !== expected)
        fail($sformatf("STATUS: ORPHAN set at edge %0d, cleared at edge %0d, reads %b", set_edge, clear_edge, data[ORPHAN]));
      if (clear_edge == set_edge) begin
        landed++;
        if (landed == 1) $display("STATUS collision: clear and ORPHAN set on edge %0d at attempt %0d, the bit stays set", set_edge, attempts);
      end
    end
    if (landed == 0) fail($sformatf("STATUS collision: no clear landed on the edge of an ORPHAN set in %0d attempts", attempts));
    else $display("STATUS collision: %0d of %0d attempts landed on the set edge", landed, attempts);
    clear_status();
  endtask

  // Test mode is entered and left with both resets asserted. The reset synchronizers are bypassed,
  // so the first clk edge after rst_n rises takes a sample and the first ring_clk edge after
  // ring_rst_n rises takes a byte.
  task automatic test_mode_checks();
    int tag;
    int status;
    bit [31:0] data;
    int first[$];
    int second[$];
    int errors_before;
    int line_cycle;
    core_reset_at_cycle(cycle + 1, 4 * reset_cycles());
    ring_reset_at($realtime, 8);
    test_mode = 1'b1;
    model.test_mode = 1'b1;
    stimulus.delete();
    stimulus_start = rst_release_cycle;
    push_sample(1'b0, 1'b0, 16'h1234);
    push_idle(4);
    @(negedge ring_clk);
    @(negedge ring_clk);
    tag = queue_frame({OP_READ, 6'd0}, ADDR_ZONE, 32'(random32()), 8'd0, 8, 2);
    wait_frame(tag, status, data);
    if (status != 3) fail($sformatf("test mode: frame in the first ring cycle came back with status %0d", status));
    wait_core_out_of_reset();
    stimulus_start = 0;
    restore_config();
    check_registers("test mode");
    check_status(6'b001000, "test mode, sample on the first edge after the reset");
    clear_status();

    // write timing and the outputs in test mode, with retune off
    set_ctrl(0);
    set_zone(16);
    sync_core();
    errors_before = errors;
    for (int late = 0; late <= 1; late++) begin
      line_cycle = next_slot() + 2 * 60;
      push_pair(SIGNAL_ECHO, 60, 100, 0.3);
      timed_write(ADDR_ZONE, late ? 16 : 32, line_cycle + late);
      wait_quiet();
    end
    config_zone = 16;
    report_timing("ZONE in test mode", 2, errors_before);
    push_pair(SIGNAL_RANDOM, 200, 200, 0.0);
    wait_quiet();
    check_registers("test mode");

    // back to functional mode
    core_reset_at_cycle(cycle + 1, reset_cycles());
    ring_reset_at($realtime, 8);
    test_mode = 1'b0;
    model.test_mode = 1'b0;
    stimulus.delete();
    wait_core_out_of_reset();
    wait_ring_out_of_reset();
    restore_config();
    set_ctrl(3);
    sync_core();
    push_pair(SIGNAL_ECHO, 300, 300, 0.3);
    wait_quiet();
    check_registers("after test mode");
    check_state("after test mode");
  endtask

  task automatic test_registers();
    string kinds[3] = '{"busy", "in reset", "partial"};
    measure_crossing();
    refused_frames();
    setup_library(64);
    write_timing();
    timing_class = "STATUS";
    status_collision();
    timing_class = "TEST_MODE";
    test_mode_checks();
    foreach (kinds[kind])
      for (int read = 0; read < 2; read++)
        if (refused_seen[kind][read] == 0) fail($sformatf("no %s %s frame had its data bytes checked", kinds[kind], read ? "read" : "write"));
    $display("refused frames checked: busy %0d writes %0d reads, in reset %0d writes %0d reads, partial %0d writes %0d reads",
             refused_seen[0][0], refused_seen[0][1], refused_seen[1][0], refused_seen[1][1], refused_seen[2][0], refused_seen[2][1]);
    timing_class = "CAPTURE";
    test_capture();
  endtask

  // TEST: CAPTURE

  int scan_en_cycles = 0;   // scan_en pulse in the first capture line, a bad input

  // With scan_en at 0 the clock gates follow their own enables in test mode too, so the block runs
  // exactly as in functional mode. The flag reads of the first pair check the retune time.
  task automatic test_capture();
    int sizes[4] = '{16, 37, 64, 128};
    int lengths[4] = '{1200, 740, 1024, 1280};
    int second_start;
    int bands[$];
    int offsets[$];
    int exact[2];
    int errors_before;
    int words_before;
    int estimates_before;
    int reads_before;
    int swaps_before;
    int swaps_total;
    if (crossing < 0) measure_crossing();

    // enter test mode with both resets asserted
    core_reset_at_cycle(cycle + 1, reset_cycles());
    ring_reset_at($realtime, 8);
    test_mode = 1'b1;
    scan_en = 1'b0;
    model.test_mode = 1'b1;
    stimulus.delete();
    wait_core_out_of_reset();
    wait_ring_out_of_reset();
    errors_before = errors;
    words_before = words_checked;
    estimates_before = estimates_checked;
    reads_before = reads_checked;
    retune_observed = 0;
    retune_bound_min = 1000;
    retune_unread = 0;
    clear_retune_reads();
    check_registers("capture, reset values");

    // configuration
    setup_library(64);
    set_smooth(2, 8);
    set_start(0, 150, 20);
    set_start(1, -40, 7);
    set_ctrl(3);
    check_registers("capture, configured");

    // two pairs at each zone size
    for (int offset = 19; offset <= 24; offset++)
      for (int band = 0; band < 2; band++) begin
        bands.push_back(band);
        offsets.push_back(offset);
      end
    swaps_total = 0;
    foreach (sizes[i]) begin
      set_zone(sizes[i]);
      sync_core();
      swaps_before = model.timely_swaps;
      second_start = next_slot() + 2 * lengths[i];
      push_pair(SIGNAL_ECHO, lengths[i], lengths[i], 0.3);
      push_pair(SIGNAL_ECHO, lengths[i], lengths[i], 0.3);
      if (i == 0) begin
        if (scan_en_cycles > 0)
          fork
            begin
              while (cycle < second_start + 400) @(negedge clk);
              scan_en = 1'b1;
              repeat (scan_en_cycles) @(negedge clk);
              scan_en = 1'b0;
            end
          join_none
        probe_retune(second_start, sizes[i], lengths[i] / sizes[i], bands, offsets);
      end
      wait_quiet();
      check_state($sformatf("capture, zone size %0d", sizes[i]));
      swaps_total += model.timely_swaps - swaps_before;
      if (model.timely_swaps - swaps_before < 4 * (lengths[i] / sizes[i] - 3))
        fail($sformatf("capture, zone size %0d: only %0d zone sets seen", sizes[i], model.timely_swaps - swaps_before));
    end
    if (retune_unread != 0) fail($sformatf("capture: %0d flag reads after zones without a burst", retune_unread));
    for (int band = 0; band < 2; band++)
      if (!retune_exact(band, exact[band]))
        fail($sformatf("capture, band %0d: flag reads do not give one retune time:%s", band, retune_reads(band)));
    if (retune_observed < 20) fail($sformatf("capture: only %0d retuned sets seen first at the ports", retune_observed));

    // STATUS and ring traffic for other blocks
    push_pair(SIGNAL_ECHO, 200, 300, 0.3);
    wait_quiet();
    check_status(6'b100000, "capture, short first line");
    clear_status();
    foreign_frames(2);
    check_registers("capture");
    $display("capture: retune %0d cycles harmonic, %0d fundamental; %0d sets checked active from zone k+2, %0d retuned sets seen first at the ports",
             exact[0], exact[1], swaps_total, retune_observed);
    $display("capture: %0d words, %0d estimates, %0d register reads and %0d timed STATE reads checked, %0d mismatches",
             words_checked - words_before, estimates_checked - estimates_before, reads_checked - reads_before,
             offsets.size(), errors - errors_before);

    // back to functional mode
    core_reset_at_cycle(cycle + 1, reset_cycles());
    ring_reset_at($realtime, 8);
    test_mode = 1'b0;
    model.test_mode = 1'b0;
    stimulus.delete();
    wait_core_out_of_reset();
    wait_ring_out_of_reset();
    restore_config();
    set_zone(16);
    sync_core();
    push_pair(SIGNAL_ECHO, 300, 300, 0.3);
    wait_quiet();
    check_registers("after capture");
  endtask

  // TEST: START OF A PAIR

  task automatic test_pairs();
    int first[$];
    int second[$];
    setup_library(64);
    set_smooth(2, 8);
    set_start(0, 150, 20);
    set_start(1, -40, 7);
    set_zone(32);
    set_ctrl(3);
    sync_core();
    push_pair(SIGNAL_ECHO, 100, 100, 0.3);
    push_pair(SIGNAL_ECHO, 6, 100, 0.3);
    push_pair(SIGNAL_ECHO, 200, 150, 0.3);
    for (int length = 1; length <= 5; length++) push_pair(SIGNAL_RANDOM, length, 100, 0.0);
    wait_quiet();

    // no start set is read while retune is off
    set_ctrl(0);
    sync_core();
    push_pair(SIGNAL_ECHO, 50, 100, 0.3);
    wait_quiet();
    set_ctrl(3);

    // the pushed zero on a zone boundary
    set_zone(16);
    set_smooth(0, 8);
    sync_core();
    push_pair(SIGNAL_RANDOM, 40, 32, 0.0);
    push_pair(SIGNAL_RANDOM, 40, 33, 0.0);
    push_pair(SIGNAL_RANDOM, 60, 48, 0.0);
    push_pair(SIGNAL_RANDOM, 60, 49, 0.0);
    wait_quiet();

    // estimates still in progress at a first line start update the set index
    make_pair(SIGNAL_RANDOM, 20, 20, 0.0, first, second);
    sync_core();
    push_pair(SIGNAL_RANDOM, 40, 64, 0.0);
    push_line(1'b0, first);
    wait_quiet();
    check_state("estimate in progress at a first line");
    push_line(1'b0, first);
    wait_quiet();
    check_state("start set at a first line");
    clear_status();

    // a first line that starts while the last zone's burst waits, runs or has ended
    set_zone(16);
    set_smooth(0, 8);
    sync_core();
    for (int gap = 0; gap <= 24; gap++) begin
      push_pair(SIGNAL_RANDOM, 20, 32, 0.0);
      push_idle(2 * gap);
    end
    wait_quiet();

    // set index limits and an estimate that wraps
    set_map(0, 3, -1000);
    set_map(1, 0, 1500);
    sync_core();
    push_pair(SIGNAL_ECHO, 100, 200, 0.3);
    wait_quiet();
    ring_write(band_address(0, REG_CENTER), 32'd3500);
    ring_write(band_address(1, REG_CENTER), 32'd2500);
    set_map(0, 2, 0);
    set_map(1, 1, -2048);
    sync_core();
    push_pair(SIGNAL_ECHO, 100, 200, 0.3);
    wait_quiet();
    check_state("set index limits");
    ring_write(band_address(0, REG_CENTER), 32'd1024);
    ring_write(band_address(1, REG_CENTER), 32'd512);
    set_map(0, 2, 0);
    set_map(1, 1, 0);

    // incomplete last zone
    set_zone(91);
    set_smooth(2, 8);
    sync_core();
    ds_count[0] = 0;
    ds_count[1] = 0;
    push_pair(SIGNAL_ECHO, 4096, 4096, 0.25);
    wait_quiet();
    if (ds_count[0] != 45 || ds_count[1] != 45)
      fail($sformatf("Z = 91 on 4096 samples gave %0d and %0d estimates", ds_count[0], ds_count[1]));
  endtask

  // MAIN

  real watchdog_us = 3000.0;

  function automatic void finish_run();
    $display("checked %0d words, %0d estimates, %0d frames (%0d busy, %0d reset refusals) in %0.1f us",
             words_checked, estimates_checked, frames_checked, refusals_busy, refusals_reset, $realtime / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 12.5;
    void'($value$plusargs("write_skew=%d", write_skew));
    void'($value$plusargs("skew_class=%s", skew_class));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("retune_limit=%d", retune_limit));
    void'($value$plusargs("refused_data_flip=%d", refused_flip));
    void'($value$plusargs("collision_attempts=%d", collision_attempts));
    void'($value$plusargs("crossing_span=%d", crossing_span));
    void'($value$plusargs("scan_en_cycles=%d", scan_en_cycles));
    prng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (prng_state == 0) prng_state = 1;
    ring_phase = real'(random32() % 4000) / 100.0;
    ds_count[0] = 0;
    ds_count[1] = 0;
    model = new();
    model.set_taps(taps);
    void'($value$plusargs("shadow_delay=%d", model.shadow_delay));
    void'($value$plusargs("status_clear_wins=%d", clear_wins));
    model.set_wins = !clear_wins;
    void'($value$plusargs("test_mode_hold=%d", model.test_mode_hold));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          if (!ring_clk && ring_stretch > 0.0) begin
            #(ring_stretch);
            ring_stretch = 0.0;
          end
          ring_clk = ~ring_clk;
        end
      end
    join_none
    start_up();
    case (test_name)
      "workload": test_workload();
      "latency":  test_latency();
      "registers": test_registers();
      "zones":    test_zones();
      "resets":   test_resets();
      "lines":    test_lines();
      "short":    test_short();
      "quiet":    test_quiet();
      "ring":     test_ring();
      "pairs":    test_pairs();
      "capture":  test_capture();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    if (model.iq_expect.size() != 0 || model.ds_expect.size() != 0)
      fail($sformatf("%0d words and %0d estimates still expected at the end", model.iq_expect.size(), model.ds_expect.size()));
    finish_run();
  end

  initial begin : watchdog
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

endmodule
