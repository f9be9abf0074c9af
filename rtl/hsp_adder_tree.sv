// Two-stage pipelined sum of the slice products of a band, with the rounding offset.
module hsp_adder_tree #(
  parameter int COUNT = 12,
  parameter int IN_WIDTH = 34,
  parameter int SUM_WIDTH = 38,
  parameter int DROP = 16
) (
  input  logic                             partial_clk,
  input  logic                             total_clk,
  input  logic [COUNT*IN_WIDTH-1:0]        terms,
  output logic signed [SUM_WIDTH-DROP-1:0] total
);

  localparam int GROUP = 4;
  localparam int GROUPS = (COUNT + GROUP - 1) / GROUP;
  localparam logic [SUM_WIDTH-1:0] OFFSET = SUM_WIDTH'(1) << (DROP - 1);

  // STAGE 1
  logic signed [SUM_WIDTH-1:0] group_sum [GROUPS];
  logic signed [SUM_WIDTH-1:0] partial [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int i = 0; i < GROUP; i++) begin
        if (g * GROUP + i < COUNT) begin
          group_sum[g] = group_sum[g] + SUM_WIDTH'($signed(terms[(g * GROUP + i) * IN_WIDTH +: IN_WIDTH]));
        end
      end
    end
  end

  always_ff @(posedge partial_clk) begin
    partial <= group_sum;
  end

  // STAGE 2
  // Adding half of the dropped weight makes the kept bits the rounded sum.
  logic signed [SUM_WIDTH-1:0] grand_sum;

  always_comb begin
    grand_sum = OFFSET;
    for (int g = 0; g < GROUPS; g++) begin
      grand_sum = grand_sum + partial[g];
    end
  end

  always_ff @(posedge total_clk) begin
    total <= grand_sum[SUM_WIDTH-1:DROP];
  end

endmodule
