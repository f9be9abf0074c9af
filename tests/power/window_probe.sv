// Prints the bounds of the workload's line pairs, for the power window of the sign-off configuration.
module window_probe;

  realtime last_in = -1.0;
  realtime pairs_start = -1.0;
  realtime last_out = -1.0;
  int      samples = 0;
  int      pair_samples = 0;   // samples from the first sample of the pairs on

  // LINE PAIRS
  // The library set-up over the ring leaves a gap of several hundred microseconds without samples,
  // so the pairs start at the first sample after the longest gap.
  realtime longest_gap = 0.0;

  always @(posedge hsp_tb.clk) begin
    if (hsp_tb.rf_valid === 1'b1) begin
      if (last_in >= 0.0 && $realtime - last_in > longest_gap) begin
        longest_gap = $realtime - last_in;
        pairs_start = $realtime;
        pair_samples = 0;
      end
      pair_samples++;
      last_in = $realtime;
      samples++;
    end
    if (hsp_tb.iq_valid === 1'b1 || hsp_tb.ds_valid === 1'b1) begin
      last_out = $realtime;
    end
  end

  final begin
    $display("WINDOW first sample of the pairs %0.1f ns, last sample %0.1f ns, last word %0.1f ns, longest gap %0.1f ns, %0d samples, %0d of them in the pairs",
             pairs_start, last_in, last_out, longest_gap, samples, pair_samples);
  end

endmodule
