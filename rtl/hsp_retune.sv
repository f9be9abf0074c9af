// Downshift estimate, smoothing and coefficient set choice of one band.
module hsp_retune (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        zone_end,
  input  logic        zone_zero,
  input  logic [39:0] r1_re,
  input  logic [39:0] r1_im,
  input  logic        pair_start,
  input  logic        cfg_retune_en,
  input  logic [4:0]  cfg_floor,
  input  logic [2:0]  cfg_shift,
  input  logic [11:0] cfg_center,
  input  logic [11:0] cfg_start_est,
  input  logic [5:0]  cfg_start_set,
  input  logic [11:0] cfg_set_base,
  input  logic [2:0]  cfg_set_shift,
  output logic [11:0] state_est,
  output logic [5:0]  state_set,
  output logic        est_valid,
  output logic [11:0] est_data,
  output logic        burst_req,
  output logic [5:0]  burst_set,
  output logic        burst_cancel,
  // The CORDIC is shared by both bands' retunes and stands at the top level.
  output logic               rotate_start,
  output logic signed [17:0] rotate_x,
  output logic signed [17:0] rotate_y,
  output logic               rotate_turn,
  input  logic               angle_valid,
  input  logic [11:0]        angle
);

  // PAIR START AGE
  logic [3:0] pair_age;   // cycles since the last pair start, saturating
  logic       recent_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_age <= 4'hf;
    end else if (pair_start) begin
      pair_age <= '0;
    end else if (pair_age != 4'hf) begin
      pair_age <= pair_age + 4'd1;
    end
  end

  // A zone end at edge c+13 belongs to a sample of cycle c, and a first line starting after it
  // pulses pair_start from cycle c+3 on, so an age up to 10 marks the estimate stale.
  assign recent_pair = (pair_age <= 4'd10);

  // LEADING ONE
  logic [39:0] mag_re;
  logic [39:0] mag_im;
  logic [39:0] mag_any;
  logic [5:0]  top_next;

  assign mag_re = r1_re[39] ? -r1_re : r1_re;
  assign mag_im = r1_im[39] ? -r1_im : r1_im;
  assign mag_any = mag_re | mag_im;

  always_comb begin
    top_next = '0;
    for (int i = 0; i < 40; i++) begin
      if (mag_any[i]) begin
        top_next = 6'(i);
      end
    end
  end

  // ZONE STATE
  // Zone ends of a band are at least 32 cycles apart, so one set of hold registers serves the estimate.
  logic       lead_valid;
  logic [5:0] top_bit;
  logic       nonzero;
  logic       first_zone;
  logic       stale;
  logic       quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
      stale <= 1'b0;
    end else begin
      lead_valid <= zone_end;
      if (zone_end) begin
        stale <= pair_start || recent_pair;
      end else if (pair_start) begin
        stale <= 1'b1;
      end
    end
  end

  logic zone_clk;

  hsp_clock_gate u_zone_gate (
    .clk     (clk),
    .en      (zone_end),
    .test_en (scan_en),
    .gclk    (zone_clk)
  );

  always_ff @(posedge zone_clk) begin
    top_bit <= top_next;
    nonzero <= |mag_any;
    first_zone <= zone_zero;
  end

  // NORMALIZE
  logic signed [53:0] wide_re;
  logic signed [53:0] wide_im;
  logic signed [15:0] norm_x;
  logic signed [15:0] norm_y;
  logic               turn;

  // The accumulators keep R1 until edge c+16 at the earliest, so the shift reads them one cycle after the count.
  assign wide_re = {r1_re, 14'd0};
  assign wide_im = {r1_im, 14'd0};
  assign norm_x = 16'(wide_re >>> top_bit);
  assign norm_y = 16'(wide_im >>> top_bit);
  assign turn = norm_x[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_start <= 1'b0;
    end else begin
      rotate_start <= lead_valid;
    end
  end

  logic rotate_clk;

  hsp_clock_gate u_rotate_gate (
    .clk     (clk),
    .en      (lead_valid),
    .test_en (scan_en),
    .gclk    (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate_x <= turn ? -18'(norm_x) : 18'(norm_x);
    rotate_y <= turn ? -18'(norm_y) : 18'(norm_y);
    rotate_turn <= turn;
    quiet <= !nonzero || (top_bit < 6'(cfg_floor));
  end

  // ANGLE
  // The shared CORDIC returns this band's angle six cycles after rotate_start, with angle_valid.

  // ESTIMATE AND SMOOTHING
  logic [11:0]        raw_est;
  logic signed [15:0] prior;
  logic signed [16:0] error;
  logic signed [16:0] step;
  logic signed [15:0] blended;
  logic signed [15:0] smooth;
  logic               smooth_valid;

  assign raw_est = cfg_center - angle;
  assign prior = first_zone ? {cfg_start_est, 4'd0} : smooth;
  assign error = 17'($signed({raw_est, 4'd0})) - 17'(prior);
  assign step = error >>> cfg_shift;
  assign blended = 16'(17'(prior) + step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth <= '0;
      smooth_valid <= 1'b0;
    end else begin
      smooth_valid <= angle_valid;
      if (angle_valid) begin
        smooth <= quiet ? prior : blended;
      end
    end
  end

  assign est_valid = smooth_valid;
  assign est_data = smooth[15:4];
  assign state_est = smooth[15:4];

  // SET INDEX
  logic signed [12:0] offset;
  logic [11:0]        scaled;
  logic [5:0]         set_next;
  logic               update;

  assign offset = 13'($signed(smooth[15:4])) - 13'($signed(cfg_set_base));
  assign scaled = offset[11:0] >> cfg_set_shift;
  assign set_next = offset[12] ? 6'd0 : ((scaled > 12'd63) ? 6'd63 : scaled[5:0]);
  assign update = smooth_valid && !quiet;

  // An estimate finishing at the pair start edge still updates the index after the start set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_set <= '0;
    end else if (update) begin
      state_set <= set_next;
    end else if (pair_start) begin
      state_set <= cfg_start_set;
    end
  end

  // LIBRARY REQUESTS
  assign burst_cancel = pair_start;
  assign burst_req = cfg_retune_en && (pair_start || (update && !stale));
  assign burst_set = pair_start ? cfg_start_set : set_next;

endmodule
