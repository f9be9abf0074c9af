// Lag-one autocorrelation of one band's words, summed over a depth zone.
module hsp_autocorr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [15:0] res_data,
  input  logic        res_first,
  input  logic        res_zone_first,
  input  logic        res_zone_last,
  input  logic [15:0] word_i,
  output logic        zone_end,
  output logic        zone_zero,
  output logic [39:0] r1_re,
  output logic [39:0] r1_im
);

  // WORD TAGS
  logic lead;             // stage 1 holds the products of I, Q is on res_data
  logic lead_first;
  logic lead_zone_first;
  logic lead_zone_last;
  logic trail;            // stage 1 holds the products of Q
  logic trail_zone_last;
  logic in_zone_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= 1'b0;
      trail <= 1'b0;
      zone_end <= 1'b0;
      in_zone_zero <= 1'b0;
      zone_zero <= 1'b0;
    end else begin
      lead <= res_valid;
      trail <= lead;
      zone_end <= trail && trail_zone_last;
      if (res_valid && res_first) begin
        in_zone_zero <= 1'b1;
      end else if (res_valid && res_zone_first) begin
        in_zone_zero <= 1'b0;
      end
      if (trail && trail_zone_last) begin
        zone_zero <= in_zone_zero;
      end
    end
  end

  always_ff @(posedge clk) begin
    lead_first <= res_first;
    lead_zone_first <= res_zone_first;
    lead_zone_last <= res_zone_last;
    trail_zone_last <= lead_zone_last;
  end

  // PREVIOUS WORD
  // The right operands are read straight from two registers, which hold the previous word's I and Q
  // in the cycle of I (res_valid) and swap them for the cycle of Q (lead). They load the word in its
  // lead cycle. A band's words are at least four cycles apart, so res_valid and lead are never high
  // together, and the registered lead alone tells the two cycles apart.
  logic signed [15:0] right_a_held;
  logic signed [15:0] right_b_held;

  logic prev_clk;

  hsp_clock_gate u_prev_gate (
    .clk     (clk),
    .en      (res_valid || lead),
    .test_en (scan_en),
    .gclk    (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    if (lead) begin
      right_a_held <= word_i;
      right_b_held <= res_data;
    end else begin
      right_a_held <= right_b_held;
      right_b_held <= right_a_held;
    end
  end

  // OPERANDS
  logic               blank;
  logic signed [15:0] right_a;
  logic signed [15:0] right_b;

  // The first word of a band in a line has no predecessor, so its products are zero.
  assign blank = lead ? lead_first : res_first;
  assign right_a = blank ? '0 : right_a_held;
  assign right_b = blank ? '0 : right_b_held;

  // MULTIPLY STAGE 1
  logic signed [15:0] left;
  logic signed [24:0] a_low_next;
  logic signed [23:0] a_high_next;
  logic signed [24:0] b_low_next;
  logic signed [23:0] b_high_next;
  logic signed [24:0] a_low;
  logic signed [23:0] a_high;
  logic signed [24:0] b_low;
  logic signed [23:0] b_high;

  assign left = res_data;
  assign a_low_next = left * $signed({1'b0, right_a[7:0]});
  assign a_high_next = left * $signed(right_a[15:8]);
  assign b_low_next = left * $signed({1'b0, right_b[7:0]});
  assign b_high_next = left * $signed(right_b[15:8]);

  // Stage 1 takes the products of I and then of Q, and holds between words. Its selects are the
  // registered lead, as above.
  logic multiply_clk;

  hsp_clock_gate u_multiply_gate (
    .clk     (clk),
    .en      (res_valid || lead),
    .test_en (scan_en),
    .gclk    (multiply_clk)
  );

  // The parts of I*Q' are stored inverted and stage 2 adds the two missing ones, which subtracts the product.
  always_ff @(posedge multiply_clk) begin
    a_low <= a_low_next;
    a_high <= a_high_next;
    b_low <= lead ? b_low_next : ~b_low_next;
    b_high <= lead ? b_high_next : ~b_high_next;
  end

  // MULTIPLY STAGE 2 AND ACCUMULATE
  logic        acc_clk;
  logic [39:0] base_re;
  logic [39:0] base_im;
  logic [39:0] correction;

  hsp_clock_gate u_acc_gate (
    .clk     (clk),
    .en      (lead || trail),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  assign base_re = (lead && lead_zone_first) ? '0 : r1_re;
  assign base_im = (lead && lead_zone_first) ? '0 : r1_im;
  assign correction = lead ? 40'd257 : 40'd0;

  always_ff @(posedge acc_clk) begin
    r1_re <= base_re + (40'(a_high) <<< 8) + 40'(a_low);
    r1_im <= base_im + (40'(b_high) <<< 8) + 40'(b_low) + correction;
  end

endmodule
