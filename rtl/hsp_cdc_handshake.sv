// Toggle handshake that carries one ring access at a time into the core clock domain.
module hsp_cdc_handshake (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_launch,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_ready,
  output logic        ring_busy,
  output logic        ring_read_done,
  output logic [31:0] ring_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_pin_rst_n,   // core reset at the block's pin
  output logic        core_start,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  // Each toggle passes a synchronizer and one more flop, while the other domain's reset
  // passes only the synchronizer. A reset is therefore seen no later than the toggle edge
  // it causes, and that edge is masked instead of being taken for a request or acknowledge.

  logic req_toggle;
  logic ack_toggle;

  // RING SIDE
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_sync;
  logic        ack_seen;
  logic        core_up;
  logic        ring_armed;
  logic        outstanding;
  logic        ring_clear;
  logic        finish;

  always_ff @(posedge ring_clk) begin
    if (ring_launch) begin
      held_write <= ring_write;
      held_addr  <= ring_addr;
      held_wdata <= ring_wdata;
    end
  end

  hsp_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // The core reset clears the core's in-reset flag at once, so that no frame is accepted from its
  // fall on. Only the flag's release passes the synchronizer.
  logic core_up_rst_n;

  assign core_up_rst_n = ring_rst_n & core_pin_rst_n;

  hsp_sync u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (core_up_rst_n),
    .d     (rst_n),
    .q     (core_up)
  );

  assign ring_clear = ~req_toggle & ~ack_seen;
  assign ring_ready = core_up & (ring_armed | ring_clear);
  assign ring_busy  = outstanding;
  assign finish     = outstanding & core_up & (req_toggle == ack_seen);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ack_seen    <= 1'b0;
      req_toggle  <= 1'b0;
      ring_armed  <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      if (!core_up) begin
        req_toggle  <= 1'b0;
        ring_armed  <= 1'b0;
        outstanding <= 1'b0;
      end else begin
        req_toggle  <= req_toggle ^ ring_launch;
        ring_armed  <= ring_armed | ring_clear;
        outstanding <= outstanding & ~finish | ring_launch;
      end
    end
  end

  assign ring_read_done = finish & ~held_write;

  // CORE SIDE
  logic        req_sync;
  logic        req_seen;
  logic        ring_up;
  logic        core_armed;
  logic        core_clear;
  logic        core_ready;
  logic        active;
  logic        live;
  logic        answer;
  logic [31:0] response;

  hsp_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  hsp_sync u_ring_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_up)
  );

  assign core_clear = ~req_seen & ~ack_toggle;
  assign core_ready = ring_up & (core_armed | core_clear);
  assign core_start = core_ready & ~active & (req_seen != ack_toggle);
  assign answer     = core_done & ring_up & (live | core_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen   <= 1'b0;
      ack_toggle <= 1'b0;
      core_armed <= 1'b0;
      active     <= 1'b0;
      live       <= 1'b0;
    end else begin
      req_seen <= req_sync;
      active   <= (active | core_start) & ~core_done;
      // an access that started before a ring reset still completes here, unacknowledged
      if (!ring_up) begin
        ack_toggle <= 1'b0;
        core_armed <= 1'b0;
        live       <= 1'b0;
      end else begin
        ack_toggle <= ack_toggle ^ answer;
        core_armed <= core_armed | core_clear;
        live       <= (live | core_start) & ~core_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      response <= core_rdata;
    end
  end

  assign core_write = held_write;
  assign core_addr  = held_addr;
  assign core_wdata = held_wdata;
  assign ring_rdata = response;

endmodule
