// Coefficient library port of one band: retune bursts, ring accesses and shadow loading.
module hsp_coef_library #(
  parameter int TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        burst_req,
  input  logic [5:0]  burst_set,
  input  logic        burst_cancel,
  input  logic        lib_req,
  input  logic        lib_we,
  input  logic [9:0]  lib_addr,
  input  logic [31:0] lib_wdata,
  output logic        lib_ack,
  output logic [31:0] lib_rdata,
  output logic        ram_en,
  output logic        ram_we,
  output logic [9:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,
  output logic        coef_we,
  output logic [3:0]  coef_index,
  output logic [31:0] coef_data,
  output logic        coef_last
);

  localparam int HALF = TAPS / 2;
  localparam logic [3:0] LAST_WORD = 4'(HALF - 1);

  // BURST
  // A start-set burst comes with the cancel of the running one. When a waiting ring access takes the
  // port in that cycle, the burst starts one cycle later, so that first lines in every second cycle
  // cannot hold the ring access off. A zone's burst keeps the port at once.
  logic       ring_grant;
  logic       zone_req;
  logic       start_defer;
  logic       start_late;     // a start-set burst deferred behind a ring access
  logic [5:0] start_set;
  logic       burst_go;
  logic [5:0] burst_first;
  logic       burst_on;       // ram_addr holds a burst word
  logic       burst_more;

  assign zone_req    = burst_req && !burst_cancel;
  assign start_defer = burst_req && burst_cancel && ring_grant;
  assign burst_go    = burst_req && !start_defer || start_late;
  assign burst_first = start_late ? start_set : burst_set;
  assign burst_more  = burst_on && (ram_addr[3:0] != LAST_WORD) && !burst_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_late <= 1'b0;
      burst_on <= 1'b0;
    end else begin
      start_late <= start_defer;
      burst_on <= burst_go || burst_more;
    end
  end

  always_ff @(posedge clk) begin
    if (start_defer) begin
      start_set <= burst_set;
    end
  end

  // RING ACCESS
  logic       ring_armed;     // the previous request has been withdrawn
  logic [2:0] ring_busy;
  logic       ring_read;

  assign ring_grant = lib_req && ring_armed && (ring_busy == '0) && !lib_ack && !zone_req && !burst_more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_armed <= 1'b1;
      ring_busy <= '0;
      ring_read <= 1'b0;
      lib_ack <= 1'b0;
    end else begin
      if (ring_grant) begin
        ring_armed <= 1'b0;
        ring_read <= !lib_we;
      end else if (!lib_req) begin
        ring_armed <= 1'b1;
      end
      ring_busy <= {ring_busy[1:0], ring_grant};
      lib_ack <= ring_busy[2];
    end
  end

  logic read_clk;

  hsp_clock_gate u_read_gate (
    .clk     (clk),
    .en      (ring_busy[2] && ring_read),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    lib_rdata <= ram_rdata;
  end

  // MEMORY PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_en <= burst_go || burst_more || ring_grant;
      ram_we <= ring_grant && lib_we;
    end
  end

  // The address and the write data are clocked only when the port starts or steps an access.
  logic addr_clk;
  logic wdata_clk;

  hsp_clock_gate u_addr_gate (
    .clk     (clk),
    .en      (burst_go || burst_more || ring_grant),
    .test_en (scan_en),
    .gclk    (addr_clk)
  );

  hsp_clock_gate u_wdata_gate (
    .clk     (clk),
    .en      (ring_grant),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge addr_clk) begin
    if (burst_go) begin
      ram_addr <= {burst_first, 4'd0};
    end else if (burst_more) begin
      ram_addr[3:0] <= ram_addr[3:0] + 4'd1;
    end else begin
      ram_addr <= lib_addr;
    end
  end

  always_ff @(posedge wdata_clk) begin
    ram_wdata <= lib_wdata;
  end

  // SHADOW LOADING
  logic       read_on;      // macro output of a burst word on its way
  logic       data_on;      // burst word in the wrapper read register
  logic [3:0] read_index;
  logic [3:0] data_index;
  logic       coef_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_on <= 1'b0;
      data_on <= 1'b0;
      coef_we <= 1'b0;
    end else begin
      read_on <= burst_on && !burst_cancel;
      data_on <= read_on && !burst_cancel;
      coef_we <= data_on && !burst_cancel;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= ram_addr[3:0];
    data_index <= read_index;
  end

  hsp_clock_gate u_coef_gate (
    .clk     (clk),
    .en      (data_on),
    .test_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_index <= data_index;
    coef_data <= ram_rdata;
  end

  assign coef_last = (coef_index == LAST_WORD);

endmodule
