// Complex decimating FIR of one band with its active and shadow coefficient sets.
module hsp_band_fir #(
  parameter int TAPS = 24,
  parameter int BAND = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cmb_valid,
  input  logic [16:0] cmb_sum,
  input  logic [16:0] cmb_diff,
  input  logic        cmb_line_first,
  input  logic        cmb_zero,
  input  logic        cmb_phase,
  input  logic        cmb_zone_first,
  input  logic        cmb_zone_last,
  input  logic        pair_start,
  input  logic        coef_we,
  input  logic [3:0]  coef_index,
  input  logic [31:0] coef_data,
  input  logic        coef_last,
  output logic        state_complete,
  output logic        word_valid,
  output logic [15:0] word_i,
  output logic [15:0] word_q,
  output logic        word_line_first,
  output logic        res_valid,
  output logic [15:0] res_data,
  output logic        res_first,
  output logic        res_zone_first,
  output logic        res_zone_last
);

  localparam int HALF = TAPS / 2;
  localparam int PRODUCT_WIDTH = 34;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + $clog2(HALF);
  localparam int ROUND_WIDTH = SUM_WIDTH - 16;
  localparam int STAGES = 8;
  localparam logic OWN_PHASE = 1'(BAND);

  // BAND SAMPLE
  logic [16:0] sample;
  logic        own_sample;
  logic        fresh;       // line started, first word of this band still to come

  assign sample = (BAND == 0) ? cmb_sum : cmb_diff;
  assign own_sample = cmb_valid && (cmb_phase == OWN_PHASE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else if (cmb_valid) begin
      fresh <= (cmb_phase != OWN_PHASE) && (cmb_line_first || fresh);
    end
  end

  // DELAY LINE
  logic        line_clk;
  logic [16:0] taps [TAPS];

  hsp_clock_gate u_line_gate (
    .clk     (clk),
    .en      (cmb_valid),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    taps[0] <= sample;
    for (int i = 1; i < TAPS; i++) begin
      taps[i] <= cmb_line_first ? '0 : taps[i-1];
    end
  end

  // WORD PIPELINE
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_line_first;
  logic [STAGES-2:0] stage_zero;
  logic [STAGES-2:0] stage_first;
  logic [STAGES-2:0] stage_zone_first;
  logic [STAGES-2:0] stage_zone_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], own_sample};
    end
  end

  always_ff @(posedge clk) begin
    stage_line_first <= {stage_line_first[STAGES-2:0], cmb_line_first};
    stage_zero <= {stage_zero[STAGES-3:0], cmb_zero};
    stage_first <= {stage_first[STAGES-3:0], cmb_line_first || fresh};
    stage_zone_first <= {stage_zone_first[STAGES-3:0], cmb_zone_first};
    stage_zone_last <= {stage_zone_last[STAGES-3:0], cmb_zone_last};
  end

  // SWAP
  logic boundary;
  logic swap;

  assign boundary = stage_valid[0] && stage_zone_first[0];
  assign swap = boundary && state_complete;

  // Clear on a pair start wins over a last write still in flight from the abandoned burst.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_complete <= 1'b0;
    end else if (pair_start) begin
      state_complete <= 1'b0;
    end else if (coef_we && coef_last) begin
      state_complete <= 1'b1;
    end else if (swap) begin
      state_complete <= 1'b0;
    end
  end

  // PIPELINE CLOCKS
  // Each multiplier and adder stage takes a sample's real part and then its imaginary part, in the
  // two cycles after the stage ahead of it took them, and holds otherwise.
  logic                          preadd_clk;
  logic                          operand_clk;
  logic                          multiply_clk;
  logic                          product_clk;
  logic                          partial_clk;
  logic                          total_clk;
  logic                          result_clk;
  logic                          word_clk;
  logic [HALF*PRODUCT_WIDTH-1:0] products;

  hsp_clock_gate u_preadd_gate (
    .clk     (clk),
    .en      (stage_valid[0]),
    .test_en (scan_en),
    .gclk    (preadd_clk)
  );

  // The slices' operand registers take the sum of the taps and then their held difference.
  hsp_clock_gate u_operand_gate (
    .clk     (clk),
    .en      (stage_valid[0] || stage_valid[1]),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  hsp_clock_gate u_multiply_gate (
    .clk     (clk),
    .en      (stage_valid[1] || stage_valid[2]),
    .test_en (scan_en),
    .gclk    (multiply_clk)
  );

  hsp_clock_gate u_product_gate (
    .clk     (clk),
    .en      (stage_valid[2] || stage_valid[3]),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  hsp_clock_gate u_partial_gate (
    .clk     (clk),
    .en      (stage_valid[3] || stage_valid[4]),
    .test_en (scan_en),
    .gclk    (partial_clk)
  );

  hsp_clock_gate u_total_gate (
    .clk     (clk),
    .en      (stage_valid[4] || stage_valid[5]),
    .test_en (scan_en),
    .gclk    (total_clk)
  );

  hsp_clock_gate u_result_gate (
    .clk     (clk),
    .en      (stage_valid[5] || stage_valid[6]),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  hsp_clock_gate u_word_gate (
    .clk     (clk),
    .en      (stage_valid[6]),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  // SLICES

  for (genvar k = 0; k < HALF; k++) begin : g_slice
    logic        shadow_clk;
    logic [31:0] shadow;
    logic        active_clk;
    logic [15:0] active_re;
    logic [15:0] active_im;

    // shadow word
    hsp_clock_gate u_shadow_gate (
      .clk     (clk),
      .en      ((coef_we && (coef_index == 4'(k))) || !rst_n),
      .test_en (scan_en),
      .gclk    (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= '0;
      end else begin
        shadow <= coef_data;
      end
    end

    // active word
    hsp_clock_gate u_active_gate (
      .clk     (clk),
      .en      (swap || !rst_n),
      .test_en (scan_en),
      .gclk    (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_re <= '0;
        active_im <= '0;
      end else begin
        active_re <= shadow[15:0];
        active_im <= shadow[31:16];
      end
    end

    hsp_fir_slice u_slice (
      .preadd_clk   (preadd_clk),
      .operand_clk  (operand_clk),
      .multiply_clk (multiply_clk),
      .product_clk  (product_clk),
      .load_sum     (stage_valid[0]),
      .tap_new      (taps[k]),
      .tap_old      (taps[TAPS-1-k]),
      .weight_re    (active_re),
      .weight_im    (active_im),
      .product      (products[k*PRODUCT_WIDTH +: PRODUCT_WIDTH])
    );
  end

  // ADDER TREE
  logic signed [ROUND_WIDTH-1:0] rounded;

  hsp_adder_tree #(
    .COUNT     (HALF),
    .IN_WIDTH  (PRODUCT_WIDTH),
    .SUM_WIDTH (SUM_WIDTH),
    .DROP      (16)
  ) u_tree (
    .partial_clk (partial_clk),
    .total_clk   (total_clk),
    .terms       (products),
    .total       (rounded)
  );

  // SATURATE
  logic        overflow;
  logic [15:0] limited;

  assign overflow = (rounded[ROUND_WIDTH-1:15] != '0) && (rounded[ROUND_WIDTH-1:15] != '1);
  assign limited = overflow ? {rounded[ROUND_WIDTH-1], {15{!rounded[ROUND_WIDTH-1]}}} : rounded[15:0];

  // RESULT
  // I leaves one cycle before Q and is held for the word.
  always_ff @(posedge result_clk) begin
    res_data <= limited;
  end

  always_ff @(posedge word_clk) begin
    word_i <= res_data;
  end

  // WORD OUTPUTS
  assign res_valid = stage_valid[6] && !stage_zero[6];
  assign res_first = stage_first[6];
  assign res_zone_first = stage_zone_first[6];
  assign res_zone_last = stage_zone_last[6];

  assign word_valid = stage_valid[7];
  assign word_q = res_data;
  assign word_line_first = stage_line_first[7];

endmodule
