// RF input registers, line and pair tracking, and the line-buffer requests.
module hsp_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rf_data,
  input  logic        rf_valid,
  input  logic        rf_line_start,
  input  logic        rf_polarity,
  input  logic [7:0]  cfg_zone,
  output logic        lbuf_en,
  output logic        lbuf_we,
  output logic [10:0] lbuf_addr,
  output logic [31:0] lbuf_wdata,
  output logic        stage_valid,
  output logic        stage_zero,
  output logic        stage_line_first,
  output logic        stage_phase,
  output logic        stage_zone_first,
  output logic        stage_zone_last,
  output logic        stage_bank,
  output logic        stage_half,
  output logic        stage_short,
  output logic [15:0] stage_sample,
  output logic        pair_start,
  output logic [5:0]  err_set
);

  // PORT REGISTERS
  logic        in_valid;
  logic        in_line_start;
  logic        in_polarity;
  logic [15:0] in_data;
  logic        prev_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_line_start <= 1'b0;
      in_polarity   <= 1'b0;
      prev_valid    <= 1'b0;
      pair_start    <= 1'b0;
    end else begin
      in_valid      <= rf_valid;
      in_line_start <= rf_line_start;
      in_polarity   <= rf_polarity;
      prev_valid    <= in_valid;
      // decoded from the pins so that the start-of-pair actions fall on edge f+1
      pair_start    <= rf_valid & rf_line_start & ~rf_polarity & ~in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rf_data;
  end

  // SLOT RULES
  logic        accepted_1;       // a sample was accepted one cycle earlier
  logic        accepted_2;       // the open line's last sample was two cycles earlier
  logic [12:0] depth;            // samples in the current line
  logic        line_first;       // the current line is a first line
  logic        line_paired;      // the current line is a paired second line
  logic        pending;
  logic [12:0] first_length;
  logic [7:0]  zone_count;
  logic [7:0]  zone_wrap;        // Z - 1
  logic [7:0]  zone_tail;        // Z - 2

  logic start;
  logic follow;
  logic out_of_slot;
  logic in_rhythm;
  logic extend;
  logic long_line;
  logic orphan;
  logic accept;
  logic close;
  logic push_zero;

  assign out_of_slot = in_valid & prev_valid;
  assign start       = in_valid & in_line_start & ~prev_valid;
  assign follow      = in_valid & ~in_line_start & ~prev_valid;
  assign in_rhythm   = follow & accepted_2;
  assign extend      = in_rhythm & ~depth[12];
  assign long_line   = in_rhythm & depth[12];
  assign orphan      = follow & ~accepted_2;
  assign accept      = start | extend;
  assign close       = accepted_2 & ~extend;
  assign push_zero   = close & line_paired;

  // SAMPLE CONTEXT
  logic [11:0] sample_depth;
  logic        sample_first;
  logic        sample_paired;
  logic [7:0]  sample_zone;
  logic        sample_short;

  assign sample_depth  = start ? 12'd0 : depth[11:0];
  assign sample_first  = start ? ~in_polarity : line_first;
  assign sample_paired = start ? in_polarity & pending : line_paired;
  assign sample_zone   = start ? 8'd0 : zone_count;
  assign sample_short  = {1'b0, sample_depth} >= first_length;

  // LINE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_1   <= 1'b0;
      accepted_2   <= 1'b0;
      depth        <= '0;
      line_first   <= 1'b0;
      line_paired  <= 1'b0;
      pending      <= 1'b0;
      first_length <= '0;
      zone_count   <= '0;
      zone_wrap    <= 8'd63;
      zone_tail    <= 8'd62;
    end else begin
      accepted_1 <= accept;
      accepted_2 <= accepted_1;
      if (accept) begin
        depth       <= {1'b0, sample_depth} + 13'd1;
        line_first  <= sample_first;
        line_paired <= sample_paired;
      end
      if (start) begin
        pending <= ~in_polarity;
      end
      if (accept & sample_first) begin
        first_length <= {1'b0, sample_depth} + 13'd1;
      end
      if (start & in_polarity & pending) begin
        zone_wrap <= cfg_zone - 8'd1;
        zone_tail <= cfg_zone - 8'd2;
      end
      if (accept) begin
        zone_count <= sample_zone == zone_wrap ? 8'd0 : sample_zone + 8'd1;
      end
    end
  end

  // LINE BUFFER REQUEST
  // Second lines read word n/2 at the even sample's edge c+1 and hold it for the odd one.
  logic [15:0] last_sample;

  always_ff @(posedge clk) begin
    if (accept) begin
      last_sample <= in_data;
    end
  end

  assign lbuf_en    = accept & (sample_first | sample_paired & ~sample_depth[0]);
  assign lbuf_we    = sample_first;
  assign lbuf_addr  = sample_depth[11:1];
  assign lbuf_wdata = sample_depth[0] ? {in_data, last_sample} : {16'd0, in_data};

  // SAMPLE PIPELINE
  // Two stages wait for the first-line word, which is in the read register from edge c+2.
  logic        pass;
  logic        hold_valid;
  logic        hold_zero;
  logic        hold_line_first;
  logic        hold_phase;
  logic        hold_zone_first;
  logic        hold_zone_last;
  logic        hold_bank;
  logic        hold_half;
  logic        hold_short;
  logic [15:0] hold_sample;

  assign pass = accept & sample_paired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid       <= 1'b0;
      hold_zero        <= 1'b0;
      hold_line_first  <= 1'b0;
      hold_zone_first  <= 1'b0;
      hold_zone_last   <= 1'b0;
      stage_valid      <= 1'b0;
      stage_zero       <= 1'b0;
      stage_line_first <= 1'b0;
      stage_zone_first <= 1'b0;
      stage_zone_last  <= 1'b0;
    end else begin
      hold_valid       <= pass | push_zero;
      hold_zero        <= push_zero;
      hold_line_first  <= pass & start;
      hold_zone_first  <= pass & (sample_zone[7:1] == 7'd0);
      hold_zone_last   <= pass & (sample_zone >= zone_tail);
      stage_valid      <= hold_valid;
      stage_zero       <= hold_zero;
      stage_line_first <= hold_line_first;
      stage_zone_first <= hold_zone_first;
      stage_zone_last  <= hold_zone_last;
    end
  end

  always_ff @(posedge clk) begin
    hold_phase   <= push_zero ? depth[0] : sample_depth[0];
    hold_bank    <= sample_depth[11];
    hold_half    <= sample_depth[0];
    hold_short   <= push_zero | sample_short;
    hold_sample  <= push_zero ? 16'd0 : in_data;
    stage_phase  <= hold_phase;
    stage_bank   <= hold_bank;
    stage_half   <= hold_half;
    stage_short  <= hold_short;
    stage_sample <= hold_sample;
  end

  // ERRORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_set <= '0;
    end else begin
      err_set[0] <= start & in_polarity & ~pending;
      err_set[1] <= start & ~in_polarity & pending;
      err_set[2] <= out_of_slot;
      err_set[3] <= orphan;
      err_set[4] <= long_line;
      err_set[5] <= pass & sample_short;
    end
  end

endmodule
