// Coefficient library memory of the compact derivative: words k < 8 of each set in one sky130 OpenRAM macro.
module hsp_ram_512x32 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic [8:0]  word;
  logic        stored;
  logic        sel;
  logic        clk_macro;
  logic        read_pending;
  logic        read_stored;
  logic        clk_read;

  // ADDRESS MAP
  // Library word 16 s + k is stored only for k < 8, at macro word 8 s + k. An access to a word with
  // k >= 8 selects no macro, so a write changes nothing and a read loads 0.
  assign word = {addr[9:4], addr[2:0]};
  assign stored = ~addr[3];

  // MACRO CLOCK
  assign sel = en & stored;

  hsp_clock_gate u_gate (
    .clk     (clk),
    .en      (sel),
    .test_en (test_en),
    .gclk    (clk_macro)
  );

  // MACRO
  // Port 1 is never used, so it is held deselected with its clock low.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk_macro),
    .csb0   (~sel),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (word),
    .din0   (wdata),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // READ REGISTER
  // The macro drives read data after the falling edge, so the word is taken at the next rising edge.
  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
    read_stored  <= stored;
  end

  hsp_clock_gate u_gate_read (
    .clk     (clk),
    .en      (read_pending),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    rdata <= read_stored ? dout : '0;
  end

endmodule
