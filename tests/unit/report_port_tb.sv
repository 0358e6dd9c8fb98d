// Report port unit testbench

`timescale 1ns / 1ps

module report_port_tb;

  localparam int REPORTS = 400;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rpt_push = 1'b0;
  logic [1:0]  rpt_ue;
  logic [3:0]  rpt_ports;
  logic        rpt_detected;
  logic        rpt_recentred;
  logic [15:0] rpt_occasion;
  logic [31:0] rpt_timestamp;
  logic [24:0] rpt_arrival;
  logic [23:0] rpt_rate;
  logic [6:0]  rpt_hyp;
  logic [5:0]  rpt_peak_w;
  logic [5:0]  rpt_fp_w;
  logic [20:0] rpt_peak_pw;
  logic [17:0] rpt_cycles;
  logic [20:0] rpt_fp_pw;
  logic [20:0] rpt_noise;
  logic [15:0] rpt_cut;
  logic [15:0] rpt_dropped;
  logic [2:0]  rpt_free;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;

  logic [63:0] expected [$];
  logic [63:0] held_data;
  logic        held_valid = 1'b0;
  int          pushed = 0;
  int          limit = REPORTS;
  int          beats = 0;
  int          errors = 0;
  int          seed = 1;

  report_port dut (
    .clk           (clk),
    .rst_in        (rst),
    .test_mode     (1'b0),
    .rpt_push      (rpt_push),
    .rpt_ue        (rpt_ue),
    .rpt_ports     (rpt_ports),
    .rpt_detected  (rpt_detected),
    .rpt_recentred (rpt_recentred),
    .rpt_occasion  (rpt_occasion),
    .rpt_timestamp (rpt_timestamp),
    .rpt_arrival   (rpt_arrival),
    .rpt_rate      (rpt_rate),
    .rpt_hyp       (rpt_hyp),
    .rpt_peak_w    (rpt_peak_w),
    .rpt_fp_w      (rpt_fp_w),
    .rpt_peak_pw   (rpt_peak_pw),
    .rpt_cycles    (rpt_cycles),
    .rpt_fp_pw     (rpt_fp_pw),
    .rpt_noise     (rpt_noise),
    .rpt_cut       (rpt_cut),
    .rpt_dropped   (rpt_dropped),
    .rpt_free      (rpt_free),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  always #0.3546 clk = ~clk;

  // Expected beats in the order of the interface description
  task automatic expect_report();
    logic [63:0] beat;
    beat = '0;
    beat[63:60] = 4'd1;
    beat[59:58] = rpt_ue;
    beat[57:54] = rpt_ports;
    beat[53] = rpt_detected;
    beat[52] = rpt_recentred;
    beat[51:36] = rpt_occasion;
    beat[31:0] = rpt_timestamp;
    expected.push_back(beat);
    beat = '0;
    beat[56:32] = rpt_arrival;
    beat[23:0] = rpt_rate;
    expected.push_back(beat);
    beat = '0;
    beat[62:56] = rpt_hyp;
    beat[53:48] = rpt_peak_w;
    beat[45:40] = rpt_fp_w;
    beat[20:0] = rpt_peak_pw;
    expected.push_back(beat);
    beat = '0;
    beat[59:42] = rpt_cycles;
    beat[41:21] = rpt_fp_pw;
    beat[20:0] = rpt_noise;
    expected.push_back(beat);
    beat = '0;
    beat[31:16] = rpt_cut;
    beat[15:0] = rpt_dropped;
    expected.push_back(beat);
  endtask

  // Push reports whenever an entry is free
  always @(posedge clk) begin
    if (rst) begin
      rpt_push <= 1'b0;
    end else begin
      if (rpt_push) begin
        expect_report();
      end
      if (!rpt_push && rpt_free != 3'd0 && pushed < limit && $urandom_range(0, 7) == 0) begin
        rpt_push <= 1'b1;
        pushed <= pushed + 1;
      end else begin
        rpt_push <= 1'b0;
      end
      rpt_ue <= 2'($urandom);
      rpt_ports <= 4'($urandom);
      rpt_detected <= 1'($urandom);
      rpt_recentred <= 1'($urandom);
      rpt_occasion <= 16'($urandom);
      rpt_timestamp <= $urandom;
      rpt_arrival <= 25'($urandom);
      rpt_rate <= 24'($urandom);
      rpt_hyp <= 7'($urandom);
      rpt_peak_w <= 6'($urandom);
      rpt_fp_w <= 6'($urandom);
      rpt_peak_pw <= 21'($urandom);
      rpt_cycles <= 18'($urandom);
      rpt_fp_pw <= 21'($urandom);
      rpt_noise <= 21'($urandom);
      rpt_cut <= 16'($urandom);
      rpt_dropped <= 16'($urandom);
    end
  end

  // Take beats under random backpressure and check the stream rules
  logic rst_seen = 1'b0;

  always @(posedge clk) begin
    m_axis_tready <= $urandom_range(0, 2) != 0;
    rst_seen <= rst;
    if (rst) begin
      if (rst_seen && m_axis_tvalid !== 1'b0) begin
        $error("m_axis_tvalid high in reset");
        errors <= errors + 1;
      end
    end else begin
      if (held_valid && (!m_axis_tvalid || m_axis_tdata !== held_data)) begin
        $error("beat changed before it was taken");
        errors <= errors + 1;
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;

      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() == 0) begin
          $error("beat without a report");
          errors <= errors + 1;
        end else begin
          if (m_axis_tdata !== expected[0] || m_axis_tlast !== (beats % 5 == 4)) begin
            $error("beat %0d: got %h last %b, expected %h", beats, m_axis_tdata, m_axis_tlast, expected[0]);
            errors <= errors + 1;
          end
          void'(expected.pop_front());
        end
        beats <= beats + 1;
      end
    end
  end

  initial begin
    // Judge no assertion until the reset has reached every register
    $assertoff;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("report_port_tb: reset");
    repeat (4) @(posedge clk);
    $asserton;
    rst <= 1'b0;
    $display("report_port_tb: %0d reports under random backpressure", REPORTS);
    while (beats < REPORTS * 5) begin
      @(posedge clk);
      if (beats % 500 == 0 && m_axis_tvalid && m_axis_tready) begin
        $display("report_port_tb: %0d beats", beats);
      end
    end
    repeat (20) @(posedge clk);
    if (expected.size() != 0 || m_axis_tvalid) begin
      $error("reports left over");
      errors++;
    end

    // Reset in the middle of a report
    $display("report_port_tb: reset during a report");
    limit = REPORTS + 1;
    while (beats < REPORTS * 5 + 2) begin
      @(posedge clk);
    end
    rst <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (m_axis_tvalid !== 1'b0) begin
      $error("m_axis_tvalid still high one cycle into reset");
      errors++;
    end

    $display("report_port_tb: %0d beats", beats);
    if (errors == 0) begin
      $display("report_port_tb: PASS");
    end else begin
      $display("report_port_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
