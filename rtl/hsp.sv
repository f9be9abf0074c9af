// Harmonic subband processor for one receive line.
module hsp #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] rf_data,
  input  logic        rf_valid,
  input  logic        rf_line_start,
  input  logic        rf_polarity,
  output logic [31:0] iq_data,
  output logic        iq_valid,
  output logic        iq_band,
  output logic        iq_line_start,
  output logic [11:0] ds_data,
  output logic        ds_valid,
  output logic        ds_band,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = 8'd0;

`ifdef HSP_COMPACT
  // The compact derivative's libraries hold 8 words a set, enough for 16 taps alone.
  initial assert (TAPS == 16);
`endif

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  hsp_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  hsp_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // FRONT END
  logic        lbuf_en;
  logic        lbuf_we;
  logic [10:0] lbuf_addr;
  logic [31:0] lbuf_wdata;
  logic        stage_valid;
  logic        stage_zero;
  logic        stage_line_first;
  logic        stage_phase;
  logic        stage_zone_first;
  logic        stage_zone_last;
  logic        stage_bank;
  logic        stage_half;
  logic        stage_short;
  logic [15:0] stage_sample;
  logic        pair_start;
  logic [5:0]  err_set;
  logic [7:0]  cfg_zone;

  hsp_input u_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rf_data          (rf_data),
    .rf_valid         (rf_valid),
    .rf_line_start    (rf_line_start),
    .rf_polarity      (rf_polarity),
    .cfg_zone         (cfg_zone),
    .lbuf_en          (lbuf_en),
    .lbuf_we          (lbuf_we),
    .lbuf_addr        (lbuf_addr),
    .lbuf_wdata       (lbuf_wdata),
    .stage_valid      (stage_valid),
    .stage_zero       (stage_zero),
    .stage_line_first (stage_line_first),
    .stage_phase      (stage_phase),
    .stage_zone_first (stage_zone_first),
    .stage_zone_last  (stage_zone_last),
    .stage_bank       (stage_bank),
    .stage_half       (stage_half),
    .stage_short      (stage_short),
    .stage_sample     (stage_sample),
    .pair_start       (pair_start),
    .err_set          (err_set)
  );

  logic        ram0_en;
  logic        ram0_we;
  logic [9:0]  ram0_addr;
  logic [31:0] ram0_wdata;
  logic [31:0] ram0_rdata;
  logic        ram1_en;
  logic        ram1_we;
  logic [9:0]  ram1_addr;
  logic [31:0] ram1_wdata;
  logic [31:0] ram1_rdata;
  logic [15:0] first_sample;

  hsp_line_buffer u_line_buffer (
    .lbuf_en      (lbuf_en),
    .lbuf_we      (lbuf_we),
    .lbuf_addr    (lbuf_addr),
    .lbuf_wdata   (lbuf_wdata),
    .stage_bank   (stage_bank),
    .stage_half   (stage_half),
    .stage_short  (stage_short),
    .ram0_en      (ram0_en),
    .ram0_we      (ram0_we),
    .ram0_addr    (ram0_addr),
    .ram0_wdata   (ram0_wdata),
    .ram0_rdata   (ram0_rdata),
    .ram1_en      (ram1_en),
    .ram1_we      (ram1_we),
    .ram1_addr    (ram1_addr),
    .ram1_wdata   (ram1_wdata),
    .ram1_rdata   (ram1_rdata),
    .first_sample (first_sample)
  );

  hsp_ram_1024x32 u_lbuf_ram0 (
    .clk     (clk),
    .test_en (scan_en),
    .en      (ram0_en),
    .we      (ram0_we),
    .addr    (ram0_addr),
    .wdata   (ram0_wdata),
    .rdata   (ram0_rdata)
  );

  hsp_ram_1024x32 u_lbuf_ram1 (
    .clk     (clk),
    .test_en (scan_en),
    .en      (ram1_en),
    .we      (ram1_we),
    .addr    (ram1_addr),
    .wdata   (ram1_wdata),
    .rdata   (ram1_rdata)
  );

  logic        cmb_valid;
  logic        cmb_zero;
  logic        cmb_line_first;
  logic        cmb_phase;
  logic        cmb_zone_first;
  logic        cmb_zone_last;
  logic [16:0] cmb_sum;
  logic [16:0] cmb_diff;

  hsp_combine u_combine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .stage_valid      (stage_valid),
    .stage_zero       (stage_zero),
    .stage_line_first (stage_line_first),
    .stage_phase      (stage_phase),
    .stage_zone_first (stage_zone_first),
    .stage_zone_last  (stage_zone_last),
    .stage_sample     (stage_sample),
    .first_sample     (first_sample),
    .cmb_valid        (cmb_valid),
    .cmb_zero         (cmb_zero),
    .cmb_line_first   (cmb_line_first),
    .cmb_phase        (cmb_phase),
    .cmb_zone_first   (cmb_zone_first),
    .cmb_zone_last    (cmb_zone_last),
    .cmb_sum          (cmb_sum),
    .cmb_diff         (cmb_diff)
  );

  // REGISTER RING
  logic        ring_launch;
  logic        ring_write;
  logic [15:0] ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_ready;
  logic        ring_busy;
  logic        ring_read_done;
  logic [31:0] ring_rdata;

  hsp_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_launch    (ring_launch),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .ring_ready     (ring_ready),
    .ring_busy      (ring_busy),
    .ring_read_done (ring_read_done),
    .ring_rdata     (ring_rdata)
  );

  logic        core_start;
  logic        core_write;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  hsp_cdc_handshake u_cdc (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_launch    (ring_launch),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .ring_ready     (ring_ready),
    .ring_busy      (ring_busy),
    .ring_read_done (ring_read_done),
    .ring_rdata     (ring_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_pin_rst_n (rst_n),
    .core_start     (core_start),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_done      (core_done),
    .core_rdata     (core_rdata)
  );

  logic [1:0]  cfg_retune_en;
  logic [2:0]  cfg_shift;
  logic [4:0]  cfg_floor;
  logic [11:0] cfg_h_center;
  logic [11:0] cfg_h_start_est;
  logic [5:0]  cfg_h_start_set;
  logic [11:0] cfg_h_set_base;
  logic [2:0]  cfg_h_set_shift;
  logic [11:0] cfg_f_center;
  logic [11:0] cfg_f_start_est;
  logic [5:0]  cfg_f_start_set;
  logic [11:0] cfg_f_set_base;
  logic [2:0]  cfg_f_set_shift;
  logic [11:0] h_state_est;
  logic [5:0]  h_state_set;
  logic        h_state_complete;
  logic [11:0] f_state_est;
  logic [5:0]  f_state_set;
  logic        f_state_complete;
  logic        hlib_req;
  logic        hlib_we;
  logic [9:0]  hlib_addr;
  logic [31:0] hlib_wdata;
  logic        hlib_ack;
  logic [31:0] hlib_rdata;
  logic        flib_req;
  logic        flib_we;
  logic [9:0]  flib_addr;
  logic [31:0] flib_wdata;
  logic        flib_ack;
  logic [31:0] flib_rdata;

  hsp_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .core_start       (core_start),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_done        (core_done),
    .core_rdata       (core_rdata),
    .err_set          (err_set),
    .h_state_est      (h_state_est),
    .h_state_set      (h_state_set),
    .h_state_complete (h_state_complete),
    .f_state_est      (f_state_est),
    .f_state_set      (f_state_set),
    .f_state_complete (f_state_complete),
    .cfg_retune_en    (cfg_retune_en),
    .cfg_zone         (cfg_zone),
    .cfg_shift        (cfg_shift),
    .cfg_floor        (cfg_floor),
    .cfg_h_center     (cfg_h_center),
    .cfg_h_start_est  (cfg_h_start_est),
    .cfg_h_start_set  (cfg_h_start_set),
    .cfg_h_set_base   (cfg_h_set_base),
    .cfg_h_set_shift  (cfg_h_set_shift),
    .cfg_f_center     (cfg_f_center),
    .cfg_f_start_est  (cfg_f_start_est),
    .cfg_f_start_set  (cfg_f_start_set),
    .cfg_f_set_base   (cfg_f_set_base),
    .cfg_f_set_shift  (cfg_f_set_shift),
    .hlib_req         (hlib_req),
    .hlib_we          (hlib_we),
    .hlib_addr        (hlib_addr),
    .hlib_wdata       (hlib_wdata),
    .hlib_ack         (hlib_ack),
    .hlib_rdata       (hlib_rdata),
    .flib_req         (flib_req),
    .flib_we          (flib_we),
    .flib_addr        (flib_addr),
    .flib_wdata       (flib_wdata),
    .flib_ack         (flib_ack),
    .flib_rdata       (flib_rdata)
  );

  // SHARED CORDIC OUTPUTS (the CORDIC stands after both bands)
  logic        cordic_done;
  logic        cordic_tag;
  logic [11:0] cordic_angle;

  // HARMONIC BAND
  logic        h_coef_we;
  logic        h_coef_last;
  logic [3:0]  h_coef_index;
  logic [31:0] h_coef_data;
  logic        h_word_valid;
  logic        h_word_line_first;
  logic [15:0] h_word_i;
  logic [15:0] h_word_q;
  logic        h_res_valid;
  logic        h_res_first;
  logic        h_res_zone_first;
  logic        h_res_zone_last;
  logic [15:0] h_res_data;
  logic        h_zone_end;
  logic        h_zone_zero;
  logic [39:0] h_r1_re;
  logic [39:0] h_r1_im;
  logic        h_est_valid;
  logic [11:0] h_est_data;
  logic        h_burst_req;
  logic        h_burst_cancel;
  logic [5:0]  h_burst_set;
  logic        h_rotate_start;
  logic [17:0] h_rotate_x;
  logic [17:0] h_rotate_y;
  logic        h_rotate_turn;
  logic        h_angle_valid;
  logic        hlib_ram_en;
  logic        hlib_ram_we;
  logic [9:0]  hlib_ram_addr;
  logic [31:0] hlib_ram_wdata;
  logic [31:0] hlib_ram_rdata;

  hsp_band_fir #(
    .TAPS (TAPS),
    .BAND (0)
  ) u_h_fir (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cmb_valid       (cmb_valid),
    .cmb_line_first  (cmb_line_first),
    .cmb_zero        (cmb_zero),
    .cmb_phase       (cmb_phase),
    .cmb_zone_first  (cmb_zone_first),
    .cmb_zone_last   (cmb_zone_last),
    .cmb_sum         (cmb_sum),
    .cmb_diff        (cmb_diff),
    .pair_start      (pair_start),
    .coef_we         (h_coef_we),
    .coef_last       (h_coef_last),
    .coef_index      (h_coef_index),
    .coef_data       (h_coef_data),
    .state_complete  (h_state_complete),
    .word_valid      (h_word_valid),
    .word_line_first (h_word_line_first),
    .word_i          (h_word_i),
    .word_q          (h_word_q),
    .res_valid       (h_res_valid),
    .res_first       (h_res_first),
    .res_zone_first  (h_res_zone_first),
    .res_zone_last   (h_res_zone_last),
    .res_data        (h_res_data)
  );

  hsp_autocorr u_h_acorr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .res_valid      (h_res_valid),
    .res_first      (h_res_first),
    .res_zone_first (h_res_zone_first),
    .res_zone_last  (h_res_zone_last),
    .res_data       (h_res_data),
    .word_i         (h_word_i),
    .zone_end       (h_zone_end),
    .zone_zero      (h_zone_zero),
    .r1_re          (h_r1_re),
    .r1_im          (h_r1_im)
  );

  hsp_retune u_h_retune (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .zone_end      (h_zone_end),
    .zone_zero     (h_zone_zero),
    .r1_re         (h_r1_re),
    .r1_im         (h_r1_im),
    .pair_start    (pair_start),
    .cfg_retune_en (cfg_retune_en[0]),
    .cfg_floor     (cfg_floor),
    .cfg_shift     (cfg_shift),
    .cfg_center    (cfg_h_center),
    .cfg_start_est (cfg_h_start_est),
    .cfg_start_set (cfg_h_start_set),
    .cfg_set_base  (cfg_h_set_base),
    .cfg_set_shift (cfg_h_set_shift),
    .state_est     (h_state_est),
    .state_set     (h_state_set),
    .est_valid     (h_est_valid),
    .est_data      (h_est_data),
    .burst_req     (h_burst_req),
    .burst_cancel  (h_burst_cancel),
    .burst_set     (h_burst_set),
    .rotate_start  (h_rotate_start),
    .rotate_x      (h_rotate_x),
    .rotate_y      (h_rotate_y),
    .rotate_turn   (h_rotate_turn),
    .angle_valid   (h_angle_valid),
    .angle         (cordic_angle)
  );

  hsp_coef_library #(
    .TAPS (TAPS)
  ) u_h_lib (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .burst_req    (h_burst_req),
    .burst_cancel (h_burst_cancel),
    .burst_set    (h_burst_set),
    .lib_req      (hlib_req),
    .lib_we       (hlib_we),
    .lib_addr     (hlib_addr),
    .lib_wdata    (hlib_wdata),
    .lib_ack      (hlib_ack),
    .lib_rdata    (hlib_rdata),
    .ram_en       (hlib_ram_en),
    .ram_we       (hlib_ram_we),
    .ram_addr     (hlib_ram_addr),
    .ram_wdata    (hlib_ram_wdata),
    .ram_rdata    (hlib_ram_rdata),
    .coef_we      (h_coef_we),
    .coef_last    (h_coef_last),
    .coef_index   (h_coef_index),
    .coef_data    (h_coef_data)
  );

`ifdef HSP_COMPACT
  hsp_ram_512x32 u_hlib_ram (
`else
  hsp_ram_1024x32 u_hlib_ram (
`endif
    .clk     (clk),
    .test_en (scan_en),
    .en      (hlib_ram_en),
    .we      (hlib_ram_we),
    .addr    (hlib_ram_addr),
    .wdata   (hlib_ram_wdata),
    .rdata   (hlib_ram_rdata)
  );

  // FUNDAMENTAL BAND
  logic        f_coef_we;
  logic        f_coef_last;
  logic [3:0]  f_coef_index;
  logic [31:0] f_coef_data;
  logic        f_word_valid;
  logic        f_word_line_first;
  logic [15:0] f_word_i;
  logic [15:0] f_word_q;
  logic        f_res_valid;
  logic        f_res_first;
  logic        f_res_zone_first;
  logic        f_res_zone_last;
  logic [15:0] f_res_data;
  logic        f_zone_end;
  logic        f_zone_zero;
  logic [39:0] f_r1_re;
  logic [39:0] f_r1_im;
  logic        f_est_valid;
  logic [11:0] f_est_data;
  logic        f_burst_req;
  logic        f_burst_cancel;
  logic [5:0]  f_burst_set;
  logic        f_rotate_start;
  logic [17:0] f_rotate_x;
  logic [17:0] f_rotate_y;
  logic        f_rotate_turn;
  logic        f_angle_valid;
  logic        flib_ram_en;
  logic        flib_ram_we;
  logic [9:0]  flib_ram_addr;
  logic [31:0] flib_ram_wdata;
  logic [31:0] flib_ram_rdata;

  hsp_band_fir #(
    .TAPS (TAPS),
    .BAND (1)
  ) u_f_fir (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cmb_valid       (cmb_valid),
    .cmb_line_first  (cmb_line_first),
    .cmb_zero        (cmb_zero),
    .cmb_phase       (cmb_phase),
    .cmb_zone_first  (cmb_zone_first),
    .cmb_zone_last   (cmb_zone_last),
    .cmb_sum         (cmb_sum),
    .cmb_diff        (cmb_diff),
    .pair_start      (pair_start),
    .coef_we         (f_coef_we),
    .coef_last       (f_coef_last),
    .coef_index      (f_coef_index),
    .coef_data       (f_coef_data),
    .state_complete  (f_state_complete),
    .word_valid      (f_word_valid),
    .word_line_first (f_word_line_first),
    .word_i          (f_word_i),
    .word_q          (f_word_q),
    .res_valid       (f_res_valid),
    .res_first       (f_res_first),
    .res_zone_first  (f_res_zone_first),
    .res_zone_last   (f_res_zone_last),
    .res_data        (f_res_data)
  );

  hsp_autocorr u_f_acorr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .res_valid      (f_res_valid),
    .res_first      (f_res_first),
    .res_zone_first (f_res_zone_first),
    .res_zone_last  (f_res_zone_last),
    .res_data       (f_res_data),
    .word_i         (f_word_i),
    .zone_end       (f_zone_end),
    .zone_zero      (f_zone_zero),
    .r1_re          (f_r1_re),
    .r1_im          (f_r1_im)
  );

  hsp_retune u_f_retune (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .zone_end      (f_zone_end),
    .zone_zero     (f_zone_zero),
    .r1_re         (f_r1_re),
    .r1_im         (f_r1_im),
    .pair_start    (pair_start),
    .cfg_retune_en (cfg_retune_en[1]),
    .cfg_floor     (cfg_floor),
    .cfg_shift     (cfg_shift),
    .cfg_center    (cfg_f_center),
    .cfg_start_est (cfg_f_start_est),
    .cfg_start_set (cfg_f_start_set),
    .cfg_set_base  (cfg_f_set_base),
    .cfg_set_shift (cfg_f_set_shift),
    .state_est     (f_state_est),
    .state_set     (f_state_set),
    .est_valid     (f_est_valid),
    .est_data      (f_est_data),
    .burst_req     (f_burst_req),
    .burst_cancel  (f_burst_cancel),
    .burst_set     (f_burst_set),
    .rotate_start  (f_rotate_start),
    .rotate_x      (f_rotate_x),
    .rotate_y      (f_rotate_y),
    .rotate_turn   (f_rotate_turn),
    .angle_valid   (f_angle_valid),
    .angle         (cordic_angle)
  );

  hsp_coef_library #(
    .TAPS (TAPS)
  ) u_f_lib (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .burst_req    (f_burst_req),
    .burst_cancel (f_burst_cancel),
    .burst_set    (f_burst_set),
    .lib_req      (flib_req),
    .lib_we       (flib_we),
    .lib_addr     (flib_addr),
    .lib_wdata    (flib_wdata),
    .lib_ack      (flib_ack),
    .lib_rdata    (flib_rdata),
    .ram_en       (flib_ram_en),
    .ram_we       (flib_ram_we),
    .ram_addr     (flib_ram_addr),
    .ram_wdata    (flib_ram_wdata),
    .ram_rdata    (flib_ram_rdata),
    .coef_we      (f_coef_we),
    .coef_last    (f_coef_last),
    .coef_index   (f_coef_index),
    .coef_data    (f_coef_data)
  );

`ifdef HSP_COMPACT
  hsp_ram_512x32 u_flib_ram (
`else
  hsp_ram_1024x32 u_flib_ram (
`endif
    .clk     (clk),
    .test_en (scan_en),
    .en      (flib_ram_en),
    .we      (flib_ram_we),
    .addr    (flib_ram_addr),
    .wdata   (flib_ram_wdata),
    .rdata   (flib_ram_rdata)
  );

  // SHARED CORDIC
  // Both bands' zone ends come from samples of the one combined stream, which carries at most one
  // sample a cycle, through equal pipelines, so the two retunes never start a rotation in the same
  // cycle. One pipelined CORDIC serves both, and a tag that travels with each rotation routes its
  // angle back to the band that started it.
  hsp_cordic u_cordic (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .start     (h_rotate_start || f_rotate_start),
    .x_in      (h_rotate_start ? h_rotate_x : f_rotate_x),
    .y_in      (h_rotate_start ? h_rotate_y : f_rotate_y),
    .half_turn (h_rotate_start ? h_rotate_turn : f_rotate_turn),
    .tag_in    (h_rotate_start),
    .done      (cordic_done),
    .tag_out   (cordic_tag),
    .angle     (cordic_angle)
  );

  // The condition above, checked in every RTL simulation
  cordic_starts_apart: assert property (@(posedge clk) disable iff (!core_rst_n) !(h_rotate_start && f_rotate_start));

  assign h_angle_valid = cordic_done && cordic_tag;
  assign f_angle_valid = cordic_done && !cordic_tag;

  // OUTPUT
  hsp_output u_output (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .h_word_valid      (h_word_valid),
    .h_word_line_first (h_word_line_first),
    .h_word_i          (h_word_i),
    .h_word_q          (h_word_q),
    .f_word_valid      (f_word_valid),
    .f_word_line_first (f_word_line_first),
    .f_word_i          (f_word_i),
    .f_word_q          (f_word_q),
    .h_est_valid       (h_est_valid),
    .h_est_data        (h_est_data),
    .f_est_valid       (f_est_valid),
    .f_est_data        (f_est_data),
    .iq_data           (iq_data),
    .iq_valid          (iq_valid),
    .iq_band           (iq_band),
    .iq_line_start     (iq_line_start),
    .ds_data           (ds_data),
    .ds_valid          (ds_valid),
    .ds_band           (ds_band)
  );

endmodule
