// Register file and library access port on the core side of the ring crossing.
module hsp_regs #(
  parameter int TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_start,
  input  logic        core_write,
  input  logic [15:0] core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_done,
  output logic [31:0] core_rdata,
  input  logic [5:0]  err_set,
  input  logic [11:0] h_state_est,
  input  logic [5:0]  h_state_set,
  input  logic        h_state_complete,
  input  logic [11:0] f_state_est,
  input  logic [5:0]  f_state_set,
  input  logic        f_state_complete,
  output logic [1:0]  cfg_retune_en,
  output logic [7:0]  cfg_zone,
  output logic [2:0]  cfg_shift,
  output logic [4:0]  cfg_floor,
  output logic [11:0] cfg_h_center,
  output logic [11:0] cfg_h_start_est,
  output logic [5:0]  cfg_h_start_set,
  output logic [11:0] cfg_h_set_base,
  output logic [2:0]  cfg_h_set_shift,
  output logic [11:0] cfg_f_center,
  output logic [11:0] cfg_f_start_est,
  output logic [5:0]  cfg_f_start_set,
  output logic [11:0] cfg_f_set_base,
  output logic [2:0]  cfg_f_set_shift,
  output logic        hlib_req,
  output logic        hlib_we,
  output logic [9:0]  hlib_addr,
  output logic [31:0] hlib_wdata,
  input  logic        hlib_ack,
  input  logic [31:0] hlib_rdata,
  output logic        flib_req,
  output logic        flib_we,
  output logic [9:0]  flib_addr,
  output logic [31:0] flib_wdata,
  input  logic        flib_ack,
  input  logic [31:0] flib_rdata
);

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_CTRL    = 16'h0001;
  localparam logic [15:0] ADDR_ZONE    = 16'h0002;
  localparam logic [15:0] ADDR_SMOOTH  = 16'h0003;
  localparam logic [15:0] ADDR_STATUS  = 16'h0004;
  localparam logic [15:0] ADDR_HCENTER = 16'h0010;
  localparam logic [15:0] ADDR_HSTART  = 16'h0011;
  localparam logic [15:0] ADDR_HMAP    = 16'h0012;
  localparam logic [15:0] ADDR_HSTATE  = 16'h0013;
  localparam logic [15:0] ADDR_FCENTER = 16'h0020;
  localparam logic [15:0] ADDR_FSTART  = 16'h0021;
  localparam logic [15:0] ADDR_FMAP    = 16'h0022;
  localparam logic [15:0] ADDR_FSTATE  = 16'h0023;

  // DECODE
  logic hlib_hit;
  logic flib_hit;
  logic register_start;
  logic register_write;

  assign hlib_hit       = core_addr[15:10] == 6'b000100;
  assign flib_hit       = core_addr[15:10] == 6'b001000;
  assign register_start = core_start & ~hlib_hit & ~flib_hit;
  assign register_write = register_start & core_write;

  // LIBRARY ACCESS
  // The request is held until the library has served it, which waits out a retune burst.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hlib_req <= 1'b0;
      flib_req <= 1'b0;
    end else begin
      hlib_req <= hlib_req & ~hlib_ack | core_start & hlib_hit;
      flib_req <= flib_req & ~flib_ack | core_start & flib_hit;
    end
  end

  // The access is copied at its start, because after a ring reset the crossing may take the next
  // frame while this access still waits for the library.
  logic        library_start;
  logic        library_clk;
  logic        library_write;
  logic [9:0]  library_addr;
  logic [31:0] library_wdata;

  assign library_start = core_start & (hlib_hit | flib_hit);

  hsp_clock_gate u_library_gate (
    .clk     (clk),
    .en      (library_start),
    .test_en (scan_en),
    .gclk    (library_clk)
  );

  always_ff @(posedge library_clk) begin
    library_write <= core_write;
    library_addr  <= core_addr[9:0];
    library_wdata <= core_wdata;
  end

  assign hlib_we    = library_write;
  assign hlib_addr  = library_addr;
  assign hlib_wdata = library_wdata;
  assign flib_we    = library_write;
  assign flib_addr  = library_addr;
  assign flib_wdata = library_wdata;

  assign core_done = register_start | hlib_ack | flib_ack;

  // CONFIGURATION REGISTERS
  logic       config_clk;
  logic [7:0] zone_value;

  // The gate also opens during reset, so that the reset values load even where the reset has no falling edge.
  hsp_clock_gate u_config_gate (
    .clk     (clk),
    .en      (register_write | ~rst_n),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  assign zone_value = core_wdata[7:0] < 8'd16 ? 8'd16 : core_wdata[7:0] > 8'd128 ? 8'd128 : core_wdata[7:0];

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_retune_en   <= '0;
      cfg_zone        <= 8'd64;
      cfg_shift       <= 3'd2;
      cfg_floor       <= 5'd8;
      cfg_h_center    <= '0;
      cfg_h_start_est <= '0;
      cfg_h_start_set <= '0;
      cfg_h_set_base  <= '0;
      cfg_h_set_shift <= '0;
      cfg_f_center    <= '0;
      cfg_f_start_est <= '0;
      cfg_f_start_set <= '0;
      cfg_f_set_base  <= '0;
      cfg_f_set_shift <= '0;
    end else if (register_write) begin
      case (core_addr)
        ADDR_CTRL: begin
          cfg_retune_en <= core_wdata[1:0];
        end
        ADDR_ZONE: begin
          cfg_zone <= zone_value;
        end
        ADDR_SMOOTH: begin
          cfg_shift <= core_wdata[2:0];
          cfg_floor <= core_wdata[12:8];
        end
        ADDR_HCENTER: begin
          cfg_h_center <= core_wdata[11:0];
        end
        ADDR_HSTART: begin
          cfg_h_start_est <= core_wdata[11:0];
          cfg_h_start_set <= core_wdata[21:16];
        end
        ADDR_HMAP: begin
          cfg_h_set_base  <= core_wdata[11:0];
          cfg_h_set_shift <= core_wdata[18:16];
        end
        ADDR_FCENTER: begin
          cfg_f_center <= core_wdata[11:0];
        end
        ADDR_FSTART: begin
          cfg_f_start_est <= core_wdata[11:0];
          cfg_f_start_set <= core_wdata[21:16];
        end
        ADDR_FMAP: begin
          cfg_f_set_base  <= core_wdata[11:0];
          cfg_f_set_shift <= core_wdata[18:16];
        end
        default: begin
        end
      endcase
    end
  end

  // STATUS
  // A bit raised in the cycle of its clearing write stays set.
  logic [5:0] status;
  logic [5:0] status_clear;

  assign status_clear = register_write & (core_addr == ADDR_STATUS) ? core_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= status & ~status_clear | err_set;
    end
  end

  // READ MUX
  logic [31:0] register_rdata;

  always_comb begin
    case (core_addr)
      ADDR_ID:      register_rdata = {16'h4853, 8'h01, 8'(TAPS)};
      ADDR_CTRL:    register_rdata = {30'd0, cfg_retune_en};
      ADDR_ZONE:    register_rdata = {24'd0, cfg_zone};
      ADDR_SMOOTH:  register_rdata = {19'd0, cfg_floor, 5'd0, cfg_shift};
      ADDR_STATUS:  register_rdata = {26'd0, status};
      ADDR_HCENTER: register_rdata = {20'd0, cfg_h_center};
      ADDR_HSTART:  register_rdata = {10'd0, cfg_h_start_set, 4'd0, cfg_h_start_est};
      ADDR_HMAP:    register_rdata = {13'd0, cfg_h_set_shift, 4'd0, cfg_h_set_base};
      ADDR_HSTATE:  register_rdata = {7'd0, h_state_complete, 2'd0, h_state_set, 4'd0, h_state_est};
      ADDR_FCENTER: register_rdata = {20'd0, cfg_f_center};
      ADDR_FSTART:  register_rdata = {10'd0, cfg_f_start_set, 4'd0, cfg_f_start_est};
      ADDR_FMAP:    register_rdata = {13'd0, cfg_f_set_shift, 4'd0, cfg_f_set_base};
      ADDR_FSTATE:  register_rdata = {7'd0, f_state_complete, 2'd0, f_state_set, 4'd0, f_state_est};
      default:      register_rdata = 32'd0;
    endcase
  end

  assign core_rdata = hlib_ack ? hlib_rdata : flib_ack ? flib_rdata : register_rdata;

endmodule
