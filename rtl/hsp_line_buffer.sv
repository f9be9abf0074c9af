// Line buffer of 4096 first-line samples held in two 1024 x 32 memories.
module hsp_line_buffer (
  input  logic        lbuf_en,
  input  logic        lbuf_we,
  input  logic [10:0] lbuf_addr,
  input  logic [31:0] lbuf_wdata,
  input  logic        stage_bank,
  input  logic        stage_half,
  input  logic        stage_short,
  output logic        ram0_en,
  output logic        ram0_we,
  output logic [9:0]  ram0_addr,
  output logic [31:0] ram0_wdata,
  input  logic [31:0] ram0_rdata,
  output logic        ram1_en,
  output logic        ram1_we,
  output logic [9:0]  ram1_addr,
  output logic [31:0] ram1_wdata,
  input  logic [31:0] ram1_rdata,
  output logic [15:0] first_sample
);

  // REQUEST
  // Depths 0 to 2047 are in the first memory, 2048 to 4095 in the second.
  assign ram0_en    = lbuf_en & ~lbuf_addr[10];
  assign ram0_we    = lbuf_we;
  assign ram0_addr  = lbuf_addr[9:0];
  assign ram0_wdata = lbuf_wdata;
  assign ram1_en    = lbuf_en & lbuf_addr[10];
  assign ram1_we    = lbuf_we;
  assign ram1_addr  = lbuf_addr[9:0];
  assign ram1_wdata = lbuf_wdata;

  // READ SELECT
  logic [31:0] word;

  assign word         = stage_bank ? ram1_rdata : ram0_rdata;
  assign first_sample = stage_short ? 16'd0 : stage_half ? word[31:16] : word[15:0];

endmodule
