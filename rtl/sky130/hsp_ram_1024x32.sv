// 1024 x 32 single-port memory built from two sky130 OpenRAM macros.
module hsp_ram_1024x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout_lo;
  logic [31:0] dout_hi;
  logic        read_pending;
  logic        read_bank;

  // MACROS
  // Port 1 is never used, so it is held deselected with its clock low.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_lo (
    .clk0   (clk),
    .csb0   (~(en & ~addr[9])),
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
    .clk0   (clk),
    .csb0   (~(en & addr[9])),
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
  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
    read_bank    <= addr[9];
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= read_bank ? dout_hi : dout_lo;
    end
  end

endmodule
