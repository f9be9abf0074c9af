// Pulse-inversion sum and difference of the paired samples.
module hsp_combine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stage_valid,
  input  logic        stage_zero,
  input  logic        stage_line_first,
  input  logic        stage_phase,
  input  logic        stage_zone_first,
  input  logic        stage_zone_last,
  input  logic [15:0] stage_sample,
  input  logic [15:0] first_sample,
  output logic        cmb_valid,
  output logic        cmb_zero,
  output logic        cmb_line_first,
  output logic        cmb_phase,
  output logic        cmb_zone_first,
  output logic        cmb_zone_last,
  output logic [16:0] cmb_sum,
  output logic [16:0] cmb_diff
);

  logic signed [16:0] first_wide;
  logic signed [16:0] second_wide;

  assign first_wide  = {first_sample[15], first_sample};
  assign second_wide = {stage_sample[15], stage_sample};

  // FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmb_valid      <= 1'b0;
      cmb_zero       <= 1'b0;
      cmb_line_first <= 1'b0;
      cmb_phase      <= 1'b0;
      cmb_zone_first <= 1'b0;
      cmb_zone_last  <= 1'b0;
    end else begin
      cmb_valid      <= stage_valid;
      cmb_zero       <= stage_zero;
      cmb_line_first <= stage_line_first;
      cmb_phase      <= stage_valid & stage_phase;
      cmb_zone_first <= stage_zone_first;
      cmb_zone_last  <= stage_zone_last;
    end
  end

  // SUM AND DIFFERENCE
  always_ff @(posedge clk) begin
    cmb_sum  <= first_wide + second_wide;
    cmb_diff <= first_wide - second_wide;
  end

endmodule
