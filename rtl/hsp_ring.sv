// Register ring stop: forwards every byte and serves the frames addressed to this block.
module hsp_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_launch,
  output logic        ring_write,
  output logic [15:0] ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        ring_ready,
  input  logic        ring_busy,
  input  logic        ring_read_done,
  input  logic [31:0] ring_rdata
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  localparam logic [7:0] STATUS_ACCEPTED = 8'h01;
  localparam logic [7:0] STATUS_BUSY     = 8'h02;
  localparam logic [7:0] STATUS_RESET    = 8'h03;

  // BYTE POSITION
  logic [2:0] position;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= '0;
    end else begin
      position <= ring_in_valid ? position + 3'd1 : 3'd0;
    end
  end

  // HEADER
  logic [1:0] op;
  logic       taken;
  logic [3:0] hops;
  logic       claim;
  logic [7:0] header_out;

  assign op    = ring_in_data[7:6];
  assign taken = ring_in_data[5];
  assign hops  = ring_in_data[3:0];
  assign claim = ~taken & (hops == 4'd0) & (op == OP_WRITE | op == OP_READ);

  always_comb begin
    header_out = ring_in_data;
    if (claim) begin
      header_out[5] = 1'b1;
    end else if (~taken & (hops != 4'd0)) begin
      header_out[3:0] = hops - 4'd1;
    end
  end

  // FRAME STATE
  logic target;
  logic target_read;
  logic busy_early;   // an access was in progress at byte 3

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      target      <= 1'b0;
      target_read <= 1'b0;
      busy_early  <= 1'b0;
    end else if (ring_in_valid) begin
      if (position == 3'd0) begin
        target      <= claim;
        target_read <= op == OP_READ;
      end
      if (position == 3'd3) begin
        busy_early <= ring_busy;
      end
    end else begin
      target <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      case (position)
        3'd1:    ring_addr[15:8]   <= ring_in_data;
        3'd2:    ring_addr[7:0]    <= ring_in_data;
        3'd3:    ring_wdata[31:24] <= ring_in_data;
        3'd4:    ring_wdata[23:16] <= ring_in_data;
        3'd5:    ring_wdata[15:8]  <= ring_in_data;
        3'd6:    ring_wdata[7:0]   <= ring_in_data;
        default: begin
        end
      endcase
    end
  end

  // STATUS
  logic       status_byte;
  logic [7:0] status;

  assign status_byte = ring_in_valid & target & (position == 3'd7);

  always_comb begin
    if (!ring_ready) begin
      status = STATUS_RESET;
    end else if (busy_early | ring_busy) begin
      status = STATUS_BUSY;
    end else begin
      status = STATUS_ACCEPTED;
    end
  end

  assign ring_launch = status_byte & (status == STATUS_ACCEPTED);
  assign ring_write  = ~target_read;

  // READ HOLD
  logic [31:0] read_hold;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_hold <= '0;
    end else if (ring_read_done) begin
      read_hold <= ring_rdata;
    end
  end

  // OUTPUT BYTE
  logic [7:0] byte_out;

  always_comb begin
    byte_out = ring_in_data;
    if (ring_in_valid) begin
      case (position)
        3'd0: byte_out = header_out;
        3'd3: byte_out = target & target_read ? read_hold[31:24] : ring_in_data;
        3'd4: byte_out = target & target_read ? read_hold[23:16] : ring_in_data;
        3'd5: byte_out = target & target_read ? read_hold[15:8] : ring_in_data;
        3'd6: byte_out = target & target_read ? read_hold[7:0] : ring_in_data;
        3'd7: byte_out = target ? status : ring_in_data;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= byte_out;
    end
  end

endmodule
