package hsp_model_pkg;

  localparam int LINE_MAX = 4096;

  localparam int UNPAIRED_SECOND = 0;
  localparam int UNPAIRED_FIRST  = 1;
  localparam int OUT_OF_SLOT     = 2;
  localparam int ORPHAN          = 3;
  localparam int LONG_LINE       = 4;
  localparam int SHORT_FIRST     = 5;

  typedef struct {
    bit [31:0] data;
    bit        band;
    bit        line_start;
    int        depth;
    int        sample_cycle;
    int        retune_bound;   // -1 unless this word is the first to show a zone's new set
    bit        known;
    bit        zero;           // the pushed zero after a second line
  } iq_expect_t;

  typedef struct {
    bit [11:0] data;
    bit        band;
    int        zone;
  } ds_expect_t;

  localparam int EV_WORD     = 0;
  localparam int EV_START    = 1;
  localparam int EV_BURST    = 2;
  localparam int EV_INDEX    = 3;
  localparam int EV_QUIET    = 4;
  localparam int EV_ESTIMATE = 5;
  localparam int EV_WRITE    = 6;
  localparam int EV_STATUS   = 7;

  typedef struct {
    int          kind;
    int          band;
    int          cycle;        // cycle of the newest sample on rf_data
    int          depth;
    bit          boundary;
    bit          zero;
    int          zone_length;
    int          window[32];   // x[n-t] for t = 0..TAPS-1
    int          re[16];
    int          im[16];
    bit          known;
    int          zone_end;     // zone end edge of the source zone, -1 for the start set
    int          generation;
    int          index;
    int          zone_index;
    longint      r1_re;
    longint      r1_im;
    bit [15:0]   address;
    bit [31:0]   value;
    bit          late;         // a start-set burst one cycle behind a ring access
  } event_t;

  typedef struct {
    bit        quiet;
    int        angle;
    int        raw;
    int        smoothed;
    int        index;
  } estimate_t;

  // SHARED ARITHMETIC

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int wrap18(int value);
    int low;
    low = value & 'h3FFFF;
    return (low >= 'h20000) ? low - 'h40000 : low;
  endfunction

  function automatic int signed12(int value);
    int low;
    low = value & 'hFFF;
    return (low >= 'h800) ? low - 'h1000 : low;
  endfunction

  function automatic int signed16(int value);
    int low;
    low = value & 'hFFFF;
    return (low >= 'h8000) ? low - 'h10000 : low;
  endfunction

  function automatic int cordic_angle(int x_start, int y_start);
    int table_angle[12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};
    int x;
    int y;
    int a;
    int x_shift;
    int y_shift;
    if (x_start < 0) begin
      x = wrap18(-x_start);
      y = wrap18(-y_start);
      a = 32768;
    end else begin
      x = wrap18(x_start);
      y = wrap18(y_start);
      a = 0;
    end
    for (int i = 0; i < 12; i++) begin
      x_shift = x >>> i;
      y_shift = y >>> i;
      if (y >= 0) begin
        x = wrap18(x + y_shift);
        y = wrap18(y - x_shift);
        a = (a + table_angle[i]) & 'hFFFF;
      end else begin
        x = wrap18(x - y_shift);
        y = wrap18(y + x_shift);
        a = (a - table_angle[i]) & 'hFFFF;
      end
    end
    return ((a + 8) & 'hFFFF) >> 4;
  endfunction

  // SET INDEX
  function automatic int map_index(int smoothed, bit [11:0] set_base, bit [2:0] set_shift);
    int limited;
    limited = (smoothed >>> 4) - signed12(set_base);
    if (limited < 0) return 0;
    return ((limited >>> set_shift) > 63) ? 63 : (limited >>> set_shift);
  endfunction

  // ZONE ESTIMATE
  function automatic estimate_t zone_estimate(longint r1_re, longint r1_im, int center, int floor_exp,
                                              int shift, int previous, int set_base, int set_shift);
    estimate_t result;
    longint magnitude;
    longint x_norm;
    longint y_norm;
    int msb;
    int difference;
    magnitude = (r1_re < 0) ? -r1_re : r1_re;
    if (((r1_im < 0) ? -r1_im : r1_im) > magnitude) magnitude = (r1_im < 0) ? -r1_im : r1_im;
    result.quiet = magnitude < (longint'(1) << floor_exp);
    result.angle = 0;
    result.raw = 0;
    if (result.quiet) begin
      result.smoothed = previous;
    end else begin
      msb = 0;
      for (int bit_index = 0; bit_index < 63; bit_index++)
        if (magnitude[bit_index]) msb = bit_index;
      if (msb >= 14) begin
        x_norm = r1_re >>> (msb - 14);
        y_norm = r1_im >>> (msb - 14);
      end else begin
        x_norm = r1_re <<< (14 - msb);
        y_norm = r1_im <<< (14 - msb);
      end
      result.angle = cordic_angle(int'(x_norm), int'(y_norm));
      result.raw = signed12(center - result.angle);
      difference = result.raw * 16 - previous;
      result.smoothed = signed16(previous + (difference >>> shift));
    end
    result.index = map_index(result.smoothed, set_base, set_shift);
    return result;
  endfunction

  class hsp_model;

    int taps = 24;
    int half = 12;

    // REGISTERS
    bit [1:0]  retune;
    bit [7:0]  zone;
    bit [2:0]  smooth_shift;
    bit [4:0]  floor_exp;
    bit [5:0]  status;
    bit [11:0] center[2];
    bit [11:0] start_est[2];
    bit [5:0]  start_set[2];
    bit [11:0] set_base[2];
    bit [2:0]  set_shift[2];
    bit        register_loose[int];

    // LIBRARIES
    bit [31:0] coefficients[2][1024];
    bit        coefficient_known[2][1024];

    // INPUT STATE
    int  last_taken;
    int  hold;
    bit  line_open;
    int  line_kind;            // 0 first, 1 paired second, 2 unpaired second
    int  line_length;
    int  line_previous;
    bit  after_full;
    int  zero_cycle;
    int  zero_depth;
    bit  pending;
    int  first_length;
    int  buffer[LINE_MAX];
    int  line_zone;
    int  sum_line[LINE_MAX + 1];
    int  diff_line[LINE_MAX + 1];
    int  last_first_start;

    // BAND STATE
    int     active_re[2][16];
    int     active_im[2][16];
    bit     active_known[2];
    int     shadow_re[2][16];
    int     shadow_im[2][16];
    bit     shadow_known[2];
    int     shadow_zone_end[2];
    bit     complete[2];
    int     generation[2];
    int     previous_i[2];
    int     previous_q[2];
    longint r1_re[2];
    longint r1_im[2];
    int     smoothed[2];
    int     latest_estimate[2];
    int     set_index[2];
    int     shadow_zone[2];
    int     zone_floor[2];
    bit     zone_quiet[2];
    int     swap_zone[2][$];
    int     swap_line[2][$];
    int     swap_generation[2][$];

    // EXPECTATIONS
    iq_expect_t iq_expect[int];
    ds_expect_t ds_expect[int];
    event_t     events[int][$];
    int         line_serial;
    int         late_swaps;
    int         timely_swaps;
    int         estimates[2];
    int         quiet_zones[2];
    string      faults[$];

    // TIMED ACCESSES AND MODES
    bit         test_mode = 1'b0;
    int         test_mode_hold = 0;      // cycles after a reset in test mode before samples count
    bit         set_wins = 1'b1;         // a STATUS bit set on the edge of its clear stays set
    int         shadow_delay = 0;        // extra cycles before the last shadow write
    bit [15:0]  capture_address[int];
    bit [31:0]  captured_value[int];
    bit [31:0]  captured_care[int];
    int         burst_end[2][int];   // zone end edge to the edge of its last shadow write

    function new();
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < 1024; w++) begin
          coefficients[b][w] = '0;
          coefficient_known[b][w] = 1'b0;
        end
      for (int n = 0; n < LINE_MAX; n++) buffer[n] = 0;
      line_serial = 0;
      late_swaps = 0;
      timely_swaps = 0;
      core_reset(-1000);
      hold = 0;
    endfunction

    function void set_taps(int value);
      taps = value;
      half = value / 2;
    endfunction

    // CORE RESET

    function void reset_registers();
      retune = '0;
      zone = 8'd64;
      smooth_shift = 3'd2;
      floor_exp = 5'd8;
      status = '0;
      register_loose.delete();
      for (int b = 0; b < 2; b++) begin
        center[b] = '0;
        start_est[b] = '0;
        start_set[b] = '0;
        set_base[b] = '0;
        set_shift[b] = '0;
      end
    endfunction

    function void core_reset(int cycle);
      int drop[$];
      foreach (iq_expect[c]) if (c > cycle) drop.push_back(c);
      foreach (drop[i]) iq_expect.delete(drop[i]);
      drop.delete();
      foreach (ds_expect[c]) if (c > cycle) drop.push_back(c);
      foreach (drop[i]) ds_expect.delete(drop[i]);
      events.delete();
      reset_registers();
      last_taken = -1000;
      line_open = 1'b0;
      line_kind = 0;
      line_length = 0;
      line_previous = -1000;
      after_full = 1'b0;
      zero_cycle = -1000;
      zero_depth = 0;
      pending = 1'b0;
      first_length = 0;
      line_zone = 64;
      last_first_start = -1000;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 16; k++) begin
          active_re[b][k] = 0;
          active_im[b][k] = 0;
          shadow_re[b][k] = 0;
          shadow_im[b][k] = 0;
        end
        active_known[b] = 1'b1;
        shadow_known[b] = 1'b1;
        shadow_zone_end[b] = -1;
        complete[b] = 1'b0;
        generation[b]++;
        previous_i[b] = 0;
        previous_q[b] = 0;
        r1_re[b] = 0;
        r1_im[b] = 0;
        smoothed[b] = 0;
        latest_estimate[b] = 0;
        set_index[b] = 0;
        shadow_zone[b] = -1;
        swap_zone[b].delete();
        swap_line[b].delete();
        swap_generation[b].delete();
      end
    endfunction

    // REGISTER ACCESS

    // The compact derivative stores library words k < 8 of each set. The others read 0 and ignore writes.
    function bit library_stored(bit [15:0] address);
`ifdef HSP_COMPACT
      return !address[3];
`else
      return 1'b1;
`endif
    endfunction

    function void write_register(bit [15:0] address, bit [31:0] value);
      int band;
      register_loose.delete(address);
      if (address[15:12] == 4'h1 || address[15:12] == 4'h2) begin
        if (address[11:10] == 2'b00 && library_stored(address)) begin
          band = (address[15:12] == 4'h1) ? 0 : 1;
          coefficients[band][address[9:0]] = value;
          coefficient_known[band][address[9:0]] = 1'b1;
        end
        return;
      end
      case (address)
        16'h0001: retune = value[1:0];
        16'h0002: zone = (value[7:0] < 16) ? 8'd16 : (value[7:0] > 128) ? 8'd128 : value[7:0];
        16'h0003: begin
          smooth_shift = value[2:0];
          floor_exp = value[12:8];
        end
        16'h0004: status = status & ~value[5:0];
        16'h0010, 16'h0020: center[address[5]] = value[11:0];
        16'h0011, 16'h0021: begin
          start_est[address[5]] = value[11:0];
          start_set[address[5]] = value[21:16];
        end
        16'h0012, 16'h0022: begin
          set_base[address[5]] = value[11:0];
          set_shift[address[5]] = value[18:16];
        end
        default: ;
      endcase
    endfunction

    // Value of a read, with a mask of the bits that the bench can know
    function void read_register(bit [15:0] address, output bit [31:0] value, output bit [31:0] care);
      int band;
      value = '0;
      care = '1;
      if (register_loose.exists(address)) care = '0;
      if (address[15:12] == 4'h1 || address[15:12] == 4'h2) begin
        if (address[11:10] == 2'b00 && library_stored(address)) begin
          band = (address[15:12] == 4'h1) ? 0 : 1;
          value = coefficients[band][address[9:0]];
          if (!coefficient_known[band][address[9:0]]) care = '0;
        end
        return;
      end
      case (address)
        16'h0000: value = {16'h4853, 8'h01, 8'(taps)};
        16'h0001: value = {30'd0, retune};
        16'h0002: value = {24'd0, zone};
        16'h0003: value = {19'd0, floor_exp, 5'd0, smooth_shift};
        16'h0004: value = {26'd0, status};
        16'h0010, 16'h0020: value = {20'd0, center[address[5]]};
        16'h0011, 16'h0021: value = {10'd0, start_set[address[5]], 4'd0, start_est[address[5]]};
        16'h0012, 16'h0022: value = {13'd0, set_shift[address[5]], 4'd0, set_base[address[5]]};
        16'h0013, 16'h0023: begin
          band = address[5];
          value = {7'd0, complete[band], 2'd0, 6'(set_index[band]), 4'd0, 12'(latest_estimate[band])};
        end
        default: value = '0;
      endcase
    endfunction

    function void loosen_register(bit [15:0] address);
      int band;
      if (address[15:12] == 4'h1 || address[15:12] == 4'h2) begin
        band = (address[15:12] == 4'h1) ? 0 : 1;
        if (address[11:10] == 2'b00 && library_stored(address)) coefficient_known[band][address[9:0]] = 1'b0;
      end else begin
        register_loose[address] = 1'b1;
      end
    endfunction

    // CYCLE STEP

    // One call per clk cycle, before the edge that ends it.
    function void step(int cycle, bit reset_low, bit valid, bit line_start, bit polarity, bit [15:0] data);
      bit taken;
      bit continues;
      capture_reads(cycle);
      process_events(cycle);
      if (reset_low) begin
        core_reset(cycle);
        hold = test_mode ? test_mode_hold : 2;
        return;
      end

      // samples count from the third rising edge after release
      taken = valid && hold == 0;
      if (hold > 0) hold--;
      continues = taken && !line_start && line_open && (cycle - line_previous == 2) && (cycle - last_taken != 1);
      if (line_open && cycle == line_previous + 2 && !continues) close_line(cycle);
      if (zero_cycle == cycle) begin
        sum_line[zero_depth] = 0;
        diff_line[zero_depth] = 0;
        band_sample(cycle, zero_depth, 1'b1);
      end
      if (!taken) return;
      if (cycle - last_taken == 1) begin
        raise(OUT_OF_SLOT, cycle);
        last_taken = cycle;
        return;
      end
      last_taken = cycle;
      if (line_start) begin
        start_line(cycle, polarity, data);
      end else if (continues) begin
        add_sample(cycle, data);
      end else if (after_full && cycle - line_previous == 2) begin
        raise(LONG_LINE, cycle);
      end else begin
        raise(ORPHAN, cycle);
      end
    endfunction

    function void close_line(int cycle);
      line_open = 1'b0;
      if (line_kind == 1) begin
        sum_line[line_length] = 0;
        diff_line[line_length] = 0;
        band_sample(cycle, line_length, 1'b1);
      end
    endfunction

    function void start_line(int cycle, bit polarity, bit [15:0] data);
      event_t start;
      after_full = 1'b0;
      line_open = 1'b1;
      line_length = 0;
      line_previous = cycle;
      if (!polarity) begin
        if (pending) raise(UNPAIRED_FIRST, cycle);
        pending = 1'b1;
        first_length = 0;
        line_kind = 0;
        last_first_start = cycle;
        for (int b = 0; b < 2; b++) begin
          start = '{default: 0};
          start.kind = EV_START;
          start.band = b;
          start.cycle = cycle;
          schedule(cycle + 1, start);
        end
      end else if (pending) begin
        pending = 1'b0;
        line_kind = 1;
        line_zone = zone;
        line_serial++;
      end else begin
        raise(UNPAIRED_SECOND, cycle);
        line_kind = 2;
      end
      add_sample(cycle, data);
    endfunction

    function void add_sample(int cycle, bit [15:0] data);
      int n;
      int first_value;
      int second_value;
      n = line_length;
      line_length++;
      line_previous = cycle;
      case (line_kind)
        0: begin
          buffer[n] = signed16(data);
          first_length = n + 1;
        end
        1: begin
          second_value = signed16(data);
          if (n < first_length) begin
            first_value = buffer[n];
          end else begin
            first_value = 0;
            raise(SHORT_FIRST, cycle);
          end
          sum_line[n] = first_value + second_value;
          diff_line[n] = first_value - second_value;
          band_sample(cycle, n, 1'b0);
        end
        default: ;
      endcase
      if (line_length == LINE_MAX) begin
        line_open = 1'b0;
        after_full = 1'b1;
        if (line_kind == 1) begin
          zero_cycle = cycle + 2;
          zero_depth = LINE_MAX;
        end
      end
    endfunction

    function void band_sample(int cycle, int n, bit zero);
      event_t word;
      int band;
      band = n & 1;
      word = '{default: 0};
      word.kind = EV_WORD;
      word.band = band;
      word.cycle = cycle;
      word.depth = n;
      word.zero = zero;
      word.zone_length = line_zone;
      word.boundary = !zero && ((n % line_zone) < 2);
      for (int t = 0; t < taps; t++)
        word.window[t] = (n - t < 0) ? 0 : (band == 0) ? sum_line[n - t] : diff_line[n - t];
      schedule(cycle + 5, word);
    endfunction

    // EVENTS

    function void schedule(int edge_index, event_t item);
      events[edge_index].push_back(item);
    endfunction

    // Events of one edge run in a fixed order. A swap sees the flag as it was before the edge, a
    // first line clears it and drops older bursts, a burst that ends on the edge sets it, and an
    // estimate still in progress overrides the index that the first line set. Every event reads
    // the registers as they stood in the cycle that the edge ends, so register writes come after
    // them, and a STATUS bit set on the edge of its clearing write comes last and stays set.
    function void process_events(int edge_index);
      event_t list[$];
      if (!events.exists(edge_index)) return;
      list = events[edge_index];
      events.delete(edge_index);
      foreach (list[i]) if (list[i].kind == EV_WORD) do_word(list[i]);
      foreach (list[i]) if (list[i].kind == EV_START) do_start(list[i], edge_index);
      foreach (list[i]) if (list[i].kind == EV_BURST) do_burst(list[i]);
      foreach (list[i]) if (list[i].kind == EV_QUIET) do_quiet(list[i]);
      foreach (list[i]) if (list[i].kind == EV_ESTIMATE) do_estimate(list[i]);
      foreach (list[i]) if (list[i].kind == EV_INDEX) do_index(list[i], edge_index);
      if (!set_wins) foreach (list[i]) if (list[i].kind == EV_STATUS) status[list[i].index] = 1'b1;
      foreach (list[i]) if (list[i].kind == EV_WRITE) write_register(list[i].address, list[i].value);
      if (set_wins) foreach (list[i]) if (list[i].kind == EV_STATUS) status[list[i].index] = 1'b1;
    endfunction

    // An input error of cycle c sets its STATUS bit at edge c+2.
    function void raise(int status_bit, int cycle);
      event_t item;
      item = '{default: 0};
      item.kind = EV_STATUS;
      item.index = status_bit;
      schedule(cycle + 2, item);
    endfunction

    // A register write whose access edge the bench knows
    function void write_at(int edge_index, bit [15:0] address, bit [31:0] value);
      event_t item;
      item = '{default: 0};
      item.kind = EV_WRITE;
      item.address = address;
      item.value = value;
      schedule(edge_index, item);
    endfunction

    // A read whose access edge the bench knows returns the value of the cycle that ends there.
    function void read_at(int edge_index, bit [15:0] address);
      capture_address[edge_index] = address;
    endfunction

    function void capture_reads(int edge_index);
      bit [31:0] value;
      bit [31:0] care;
      if (!capture_address.exists(edge_index)) return;
      read_register(capture_address[edge_index], value, care);
      captured_value[edge_index] = value;
      captured_care[edge_index] = care;
      capture_address.delete(edge_index);
    endfunction

    function void do_start(event_t item, int edge_index);
      event_t burst;
      int b;
      b = item.band;
      set_index[b] = start_set[b];
      complete[b] = 1'b0;
      generation[b]++;
      if (retune[b]) begin
        burst = '{default: 0};
        burst.kind = EV_BURST;
        burst.band = b;
        burst.zone_end = -1;
        burst.index = -1;
        burst.generation = generation[b];
        read_set(b, start_set[b], burst);
        schedule(edge_index + 3 + half + shadow_delay + (item.late ? 1 : 0), burst);
      end
    endfunction

    // A ring library access that takes a band's port in the cycle in which the library sees a first
    // line's start pushes that band's start-set burst one cycle later, to edges f + 6 to f + 5 + H.
    // The bench calls this with the first sample's cycle f, before the step of edge f + 1, where the
    // start is handled.
    function void defer_start(int band, int first_cycle);
      event_t list[$];
      int edge_index;
      edge_index = first_cycle + 1;
      if (events.exists(edge_index)) begin
        list = events[edge_index];
        foreach (list[i])
          if (list[i].kind == EV_START && list[i].band == band) begin
            list[i].late = 1'b1;
            events[edge_index] = list;
            return;
          end
      end
      faults.push_back($sformatf("band %0d: start-set burst deferred for cycle %0d, where no first line starts", band, first_cycle));
    endfunction

    function void read_set(int b, int index, ref event_t burst);
      bit [31:0] word;
      burst.known = 1'b1;
      for (int k = 0; k < half; k++) begin
        word = coefficients[b][16 * index + k];
        if (!coefficient_known[b][16 * index + k]) burst.known = 1'b0;
        burst.re[k] = signed16(word[15:0]);
        burst.im[k] = signed16(word[31:16]);
      end
      if (!burst.known) faults.push_back($sformatf("band %0d reads set %0d, which the bench has not written", b, index));
    endfunction

    function void do_burst(event_t item);
      int b;
      b = item.band;
      if (item.generation != generation[b]) return;
      for (int k = 0; k < 16; k++) begin
        shadow_re[b][k] = item.re[k];
        shadow_im[b][k] = item.im[k];
      end
      shadow_known[b] = item.known;
      shadow_zone_end[b] = item.zone_end;
      shadow_zone[b] = item.index;
      complete[b] = 1'b1;
    endfunction

    // The quiet test reads FLOOR at edge E+2 of the zone end E.
    function void do_quiet(event_t item);
      zone_floor[item.band] = floor_exp;
    endfunction

    // Smoothing reads CENTER, SHIFT and START_EST at edge E+9, where the estimate is loaded.
    function void do_estimate(event_t item);
      int b;
      int previous;
      estimate_t result;
      ds_expect_t expect_estimate;
      b = item.band;
      previous = (item.zone_index == 0) ? signed12(start_est[b]) * 16 : smoothed[b];
      result = zone_estimate(item.r1_re, item.r1_im, center[b], zone_floor[b], smooth_shift, previous,
                             set_base[b], set_shift[b]);
      smoothed[b] = result.smoothed;
      zone_quiet[b] = result.quiet;
      latest_estimate[b] = result.smoothed >>> 4;
      estimates[b]++;
      if (result.quiet) quiet_zones[b]++;
      expect_estimate.data = 12'(result.smoothed >>> 4);
      expect_estimate.band = b;
      expect_estimate.zone = item.zone_index;
      if (ds_expect.exists(item.cycle + 24)) faults.push_back($sformatf("two estimates for cycle %0d", item.cycle + 24));
      ds_expect[item.cycle + 24] = expect_estimate;
    endfunction

    // The set index reads MAP, and the burst CTRL, at edge E+10.
    function void do_index(event_t item, int edge_index);
      int b;
      event_t burst;
      b = item.band;
      if (zone_quiet[b]) return;
      set_index[b] = map_index(smoothed[b], set_base[b], set_shift[b]);
      if (retune[b] && last_first_start < item.cycle) begin
        burst = '{default: 0};
        burst.kind = EV_BURST;
        burst.band = b;
        burst.zone_end = item.cycle + 13;
        burst.index = item.zone_index;
        burst.generation = generation[b];
        read_set(b, set_index[b], burst);
        schedule(edge_index + 3 + half + shadow_delay, burst);
        burst_end[b][item.cycle + 13] = edge_index + 3 + half + shadow_delay;
        swap_zone[b].push_back(item.zone_index);
        swap_line[b].push_back(line_serial);
        swap_generation[b].push_back(generation[b]);
      end
    endfunction

    function bit [31:0] filter_word(int window[32], int re_set[16], int im_set[16]);
      longint sum_i;
      longint sum_q;
      longint p;
      longint q;
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < half; k++) begin
        p = window[k] + window[taps - 1 - k];
        q = window[k] - window[taps - 1 - k];
        sum_i += p * re_set[k];
        sum_q += q * im_set[k];
      end
      return {16'(sat16((sum_i + 32768) >>> 16)), 16'(sat16((sum_q + 32768) >>> 16))};
    endfunction

    function void do_word(event_t item);
      int b;
      int old_re[16];
      int old_im[16];
      int word_re[16];
      int word_im[16];
      bit swapped;
      int source;
      bit [31:0] word;
      bit [31:0] word_old;
      iq_expect_t expect_word;
      int i_value;
      int q_value;
      int zone_index;
      b = item.band;
      swapped = 1'b0;
      source = -1;
      if (item.boundary) begin
        zone_index = item.depth / item.zone_length;
        if (complete[b]) begin
          old_re = active_re[b];
          old_im = active_im[b];
          active_re[b] = shadow_re[b];
          active_im[b] = shadow_im[b];
          active_known[b] = shadow_known[b];
          complete[b] = 1'b0;
          swapped = 1'b1;
          source = shadow_zone_end[b];
        end
        check_swap(b, zone_index, swapped);
      end
      word_re = active_re[b];
      word_im = active_im[b];
      word = filter_word(item.window, word_re, word_im);
      expect_word.data = word;
      expect_word.band = b;
      expect_word.line_start = (item.depth == 0);
      expect_word.depth = item.depth;
      expect_word.sample_cycle = item.cycle;
      expect_word.known = active_known[b];
      expect_word.zero = item.zero;
      expect_word.retune_bound = -1;
      if (swapped && source >= 0) begin
        word_old = filter_word(item.window, old_re, old_im);
        if (word_old != word) expect_word.retune_bound = (item.cycle + 4) - source;
      end
      if (iq_expect.exists(item.cycle + 13)) faults.push_back($sformatf("two words for cycle %0d", item.cycle + 13));
      iq_expect[item.cycle + 13] = expect_word;
      if (item.zero) return;

      // autocorrelation
      if (item.depth == b) begin
        previous_i[b] = 0;
        previous_q[b] = 0;
        r1_re[b] = 0;
        r1_im[b] = 0;
      end
      i_value = signed16(word[31:16]);
      q_value = signed16(word[15:0]);
      r1_re[b] += longint'(i_value) * previous_i[b] + longint'(q_value) * previous_q[b];
      r1_im[b] += longint'(q_value) * previous_i[b] - longint'(i_value) * previous_q[b];
      previous_i[b] = i_value;
      previous_q[b] = q_value;
      if ((item.depth % item.zone_length) >= item.zone_length - 2) zone_end(item);
    endfunction

    // The zone end E is edge c+13 of the zone's last band sample c. Its estimate is formed in three
    // steps, each of which reads its own registers.
    function void zone_end(event_t item);
      int b;
      event_t step;
      b = item.band;
      step = '{default: 0};
      step.band = b;
      step.cycle = item.cycle;
      step.zone_end = item.cycle + 13;
      step.zone_index = item.depth / item.zone_length;
      step.r1_re = r1_re[b];
      step.r1_im = r1_im[b];
      r1_re[b] = 0;
      r1_im[b] = 0;
      step.kind = EV_QUIET;
      schedule(item.cycle + 15, step);
      step.kind = EV_ESTIMATE;
      schedule(item.cycle + 22, step);
      step.kind = EV_INDEX;
      schedule(item.cycle + 23, step);
    endfunction

    // Zone k's set must be active from the first word of zone k+2
    function void check_swap(int b, int zone_index, bit swapped);
      while (swap_zone[b].size() > 0) begin
        if (swap_line[b][0] != line_serial || swap_generation[b][0] != generation[b] || swap_zone[b][0] < zone_index - 2) begin
          void'(swap_zone[b].pop_front());
          void'(swap_line[b].pop_front());
          void'(swap_generation[b].pop_front());
        end else if (swap_zone[b][0] == zone_index - 2) begin
          if (swapped && shadow_zone[b] == zone_index - 2) begin
            timely_swaps++;
          end else begin
            late_swaps++;
            faults.push_back($sformatf("band %0d: set of zone %0d is not active in zone %0d", b, swap_zone[b][0], zone_index));
          end
          void'(swap_zone[b].pop_front());
          void'(swap_line[b].pop_front());
          void'(swap_generation[b].pop_front());
        end else begin
          break;
        end
      end
    endfunction

    // QUERIES

    function bit idle();
      return events.size() == 0 && iq_expect.size() == 0 && ds_expect.size() == 0 && !line_open;
    endfunction

  endclass

endpackage
