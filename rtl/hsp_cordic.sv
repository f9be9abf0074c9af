// Vectoring CORDIC giving the angle of a zone's normalized autocorrelation. It is pipelined, and a tag
// bit travels with each rotation, so that one CORDIC serves both bands.
module hsp_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  input  logic               half_turn,
  input  logic               tag_in,
  output logic               done,
  output logic               tag_out,
  output logic [11:0]        angle
);

  localparam int STAGES = 6;

  function automatic logic [15:0] step_angle(input int i);
    case (i)
      0:       step_angle = 16'd8192;
      1:       step_angle = 16'd4836;
      2:       step_angle = 16'd2555;
      3:       step_angle = 16'd1297;
      4:       step_angle = 16'd651;
      5:       step_angle = 16'd326;
      6:       step_angle = 16'd163;
      7:       step_angle = 16'd81;
      8:       step_angle = 16'd41;
      9:       step_angle = 16'd20;
      10:      step_angle = 16'd10;
      default: step_angle = 16'd5;
    endcase
  endfunction

  // STAGE VALID AND TAG
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_tag <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], start};
      stage_tag <= {stage_tag[STAGES-2:0], tag_in};
    end
  end

  assign done = stage_valid[STAGES-1];
  assign tag_out = stage_tag[STAGES-1];

  // ROTATIONS
  logic               rotate_clk;
  logic signed [17:0] x_reg [STAGES];
  logic signed [17:0] y_reg [STAGES];
  logic [15:0]        a_reg [STAGES];

  hsp_clock_gate u_rotate_gate (
    .clk     (clk),
    .en      (start || (|stage_valid[STAGES-2:0])),
    .test_en (scan_en),
    .gclk    (rotate_clk)
  );

  // The rounding offset of 8 is carried in the starting angle, so the last stage only truncates.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic signed [17:0] x_start;
    logic signed [17:0] y_start;
    logic [15:0]        a_start;
    logic signed [17:0] x_mid;
    logic signed [17:0] y_mid;
    logic [15:0]        a_mid;
    logic signed [17:0] x_end;
    logic signed [17:0] y_end;
    logic [15:0]        a_end;

    if (s == 0) begin : g_first
      assign x_start = x_in;
      assign y_start = y_in;
      assign a_start = half_turn ? 16'd32776 : 16'd8;
    end else begin : g_next
      assign x_start = x_reg[s-1];
      assign y_start = y_reg[s-1];
      assign a_start = a_reg[s-1];
    end

    always_comb begin
      if (!y_start[17]) begin
        x_mid = x_start + (y_start >>> (2 * s));
        y_mid = y_start - (x_start >>> (2 * s));
        a_mid = a_start + step_angle(2 * s);
      end else begin
        x_mid = x_start - (y_start >>> (2 * s));
        y_mid = y_start + (x_start >>> (2 * s));
        a_mid = a_start - step_angle(2 * s);
      end
      if (!y_mid[17]) begin
        x_end = x_mid + (y_mid >>> (2 * s + 1));
        y_end = y_mid - (x_mid >>> (2 * s + 1));
        a_end = a_mid + step_angle(2 * s + 1);
      end else begin
        x_end = x_mid - (y_mid >>> (2 * s + 1));
        y_end = y_mid + (x_mid >>> (2 * s + 1));
        a_end = a_mid - step_angle(2 * s + 1);
      end
    end

    always_ff @(posedge rotate_clk) begin
      x_reg[s] <= x_end;
      y_reg[s] <= y_end;
      a_reg[s] <= a_end;
    end
  end

  assign angle = a_reg[STAGES-1][15:4];

endmodule
