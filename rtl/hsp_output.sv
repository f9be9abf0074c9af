// Output registers of the word stream and the downshift estimates.
module hsp_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        h_word_valid,
  input  logic [15:0] h_word_i,
  input  logic [15:0] h_word_q,
  input  logic        h_word_line_first,
  input  logic        f_word_valid,
  input  logic [15:0] f_word_i,
  input  logic [15:0] f_word_q,
  input  logic        f_word_line_first,
  input  logic        h_est_valid,
  input  logic [11:0] h_est_data,
  input  logic        f_est_valid,
  input  logic [11:0] f_est_data,
  output logic [31:0] iq_data,
  output logic        iq_valid,
  output logic        iq_band,
  output logic        iq_line_start,
  output logic [11:0] ds_data,
  output logic        ds_valid,
  output logic        ds_band
);

  // WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_data <= '0;
      iq_valid <= 1'b0;
      iq_band <= 1'b0;
      iq_line_start <= 1'b0;
    end else begin
      iq_valid <= h_word_valid || f_word_valid;
      iq_band <= f_word_valid;
      iq_line_start <= (h_word_valid && h_word_line_first) || (f_word_valid && f_word_line_first);
      if (h_word_valid) begin
        iq_data <= {h_word_i, h_word_q};
      end else if (f_word_valid) begin
        iq_data <= {f_word_i, f_word_q};
      end else begin
        iq_data <= '0;
      end
    end
  end

  // ESTIMATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_data <= '0;
      ds_valid <= 1'b0;
      ds_band <= 1'b0;
    end else begin
      ds_valid <= h_est_valid || f_est_valid;
      ds_band <= f_est_valid;
      if (h_est_valid) begin
        ds_data <= h_est_data;
      end else if (f_est_valid) begin
        ds_data <= f_est_data;
      end else begin
        ds_data <= '0;
      end
    end
  end

endmodule
