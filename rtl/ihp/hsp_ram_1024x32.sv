// 1024 x 32 single-port memory on one SG13G2 SRAM macro.
module hsp_ram_1024x32 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic        clk_macro;
  logic        read_pending;
  logic        clk_read;

  // MACRO CLOCK
  // The macro's clock runs only in the cycles that select it; in shift the test enable opens the
  // gate, as it opens every other gate of the block.
  hsp_clock_gate u_gate (
    .clk     (clk),
    .en      (en),
    .test_en (test_en),
    .gclk    (clk_macro)
  );

  // MACRO
  // The BIST port is disabled and A_DLY must be tied high.
  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk_macro),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // READ REGISTER
  // The word register is clocked only in the cycle after a read.
  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
  end

  hsp_clock_gate u_gate_read (
    .clk     (clk),
    .en      (read_pending),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    rdata <= dout;
  end

endmodule
