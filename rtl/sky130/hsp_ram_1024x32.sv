// 1024 x 32 single-port memory built from two sky130 OpenRAM macros.
module hsp_ram_1024x32 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout_lo;
  logic [31:0] dout_hi;
  logic        sel_lo;
  logic        sel_hi;
  logic        clk_lo;
  logic        clk_hi;
  logic        read_pending;
  logic        read_bank;
  logic        clk_read;

  // MACRO CLOCKS
  // Each macro's clock runs only in the cycles that select it. The macro takes its inputs on the
  // rising edge and completes the access on the falling edge of that cycle, so a stopped clock
  // changes nothing that it holds. In shift the test enable opens both gates, as it opens every other
  // gate of the block.
  assign sel_lo = en & ~addr[9];
  assign sel_hi = en & addr[9];

  hsp_clock_gate u_gate_lo (
    .clk     (clk),
    .en      (sel_lo),
    .test_en (test_en),
    .gclk    (clk_lo)
  );

  hsp_clock_gate u_gate_hi (
    .clk     (clk),
    .en      (sel_hi),
    .test_en (test_en),
    .gclk    (clk_hi)
  );

  // MACROS
  // Port 1 is never used, so it is held deselected with its clock low.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_lo (
    .clk0   (clk_lo),
    .csb0   (~sel_lo),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr[8:0]),
    .din0   (wdata),
    .dout0  (dout_lo),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_hi (
    .clk0   (clk_hi),
    .csb0   (~sel_hi),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr[8:0]),
    .din0   (wdata),
    .dout0  (dout_hi),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // READ REGISTER
  // The macros drive read data after the falling edge, so the word is taken at the next rising edge.
  // The word register is clocked only in the cycle after a read.
  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
    read_bank    <= addr[9];
  end

  hsp_clock_gate u_gate_read (
    .clk     (clk),
    .en      (read_pending),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    rdata <= read_bank ? dout_hi : dout_lo;
  end

endmodule
