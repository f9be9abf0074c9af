// One coefficient pair of a band filter: pre-add and a shared two-stage multiplier.
module hsp_fir_slice (
  input  logic               preadd_clk,
  input  logic               operand_clk,
  input  logic               multiply_clk,
  input  logic               product_clk,
  input  logic               load_sum,
  input  logic signed [16:0] tap_new,
  input  logic signed [16:0] tap_old,
  input  logic signed [15:0] weight_re,
  input  logic signed [15:0] weight_im,
  output logic signed [33:0] product
);

  // PRE-ADD
  // The multiplier reads its operand straight from a register: the sum of the taps in the cycle of a
  // sample's real part and their difference in the next one, which the operand register takes from
  // the held difference. load_sum is high in the cycle of the taps, and never in two cycles in a row.
  logic signed [17:0] operand;
  logic signed [17:0] diff_taps;
  logic               sel_re;

  always_ff @(posedge preadd_clk) begin
    diff_taps <= 18'(tap_new) - 18'(tap_old);
  end

  always_ff @(posedge operand_clk) begin
    operand <= load_sum ? 18'(tap_new) + 18'(tap_old) : diff_taps;
    sel_re <= load_sum;
  end

  // WEIGHT SELECT
  // The select is this slice's own register, loaded with the operand, so that it drives only the
  // slice's weight bits.
  logic signed [15:0] weight;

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
