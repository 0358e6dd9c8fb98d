// Lane counts of the runs below three lanes

config throughput_g1;
  design kerava_srt_tb;
  instance kerava_srt_tb.dut use #(.LANES(1));
endconfig

config throughput_g2;
  design kerava_srt_tb;
  instance kerava_srt_tb.dut use #(.LANES(2));
endconfig

config throughput_g3;
  design kerava_srt_tb;
  instance kerava_srt_tb.dut use #(.LANES(3));
endconfig

config throughput_g4;
  design kerava_srt_tb;
  instance kerava_srt_tb.dut use #(.LANES(4));
endconfig

config least_recent_g1;
  design kerava_srt_tb;
  instance kerava_srt_tb.dut use #(.LANES(1));
endconfig
