// One coefficient pair of a band filter: pre-add and a shared two-stage multiplier.
module hsp_fir_slice (
  input  logic               preadd_clk,
  input  logic               multiply_clk,
  input  logic               product_clk,
  input  logic signed [16:0] tap_new,
  input  logic signed [16:0] tap_old,
  input  logic signed [15:0] weight_re,
  input  logic signed [15:0] weight_im,
  input  logic               sel_re,
  output logic signed [33:0] product
);

  // PRE-ADD
  logic signed [17:0] sum_taps;
  logic signed [17:0] diff_taps;

  always_ff @(posedge preadd_clk) begin
    sum_taps <= 18'(tap_new) + 18'(tap_old);
    diff_taps <= 18'(tap_new) - 18'(tap_old);
  end

  // OPERAND SELECT
  logic signed [17:0] operand;
  logic signed [15:0] weight;

  assign operand = sel_re ? sum_taps : diff_taps;
  assign weight = sel_re ? weight_re : weight_im;

  // MULTIPLY STAGE 1
  logic signed [26:0] part_low;
  logic signed [25:0] part_high;

  always_ff @(posedge multiply_clk) begin
    part_low <= operand * $signed({1'b0, weight[7:0]});
    part_high <= operand * $signed(weight[15:8]);
  end

  // MULTIPLY STAGE 2
  logic signed [33:0] high_wide;
  logic signed [33:0] low_wide;

  assign high_wide = 34'(part_high) <<< 8;
  assign low_wide = 34'(part_low);

  always_ff @(posedge product_clk) begin
    product <= high_wide + low_wide;
  end

endmodule
