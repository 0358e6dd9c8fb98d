// Reset from unknown testbench
`timescale 1ns/1ps

module xcheck_tb #(
  parameter int LANES = 3
);

  localparam real CORE_PERIOD_NS = 0.7092;
  localparam real INGRESS_PERIOD_NS = 2.0345;
  localparam real INGRESS_PHASE_NS = 0.3711;
  localparam real RESET_NS = 32.6;
  localparam int ACTED_CYCLES = 3;
  localparam int RUN_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_ingress = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ingress_n = 1'b0;
  logic [31:0] timestamp = '0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  kerava_srt #(
    .LANES(LANES)
  ) dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .timestamp     (timestamp),
    .clk_ingress   (clk_ingress),
    .rst_ingress_n (rst_ingress_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int core_edges = 0;
  int ingress_edges = 0;
  int unknowns = 0;
  bit released = 1'b0;

  // Place the edges on absolute times so that rounding never accumulates
  initial begin : core_clock
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + CORE_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : ingress_clock
    real edge_time;
    edge_time = INGRESS_PHASE_NS;
    forever begin
      #(edge_time - $realtime);
      clk_ingress = ~clk_ingress;
      edge_time = edge_time + INGRESS_PERIOD_NS / 2.0;
    end
  end

  function automatic void unknown(input string name, input string clock, input int cycle);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("FAIL: %s is unknown at %0.3f ns, %s cycle %0d", name, $realtime, clock, cycle);
    end
  endfunction

  // Hold the design's assertions until the reset has reached every register
  // They are disabled by the synchronized reset, which is itself unknown for the first two edges.
  initial begin
    $assertoff(0, dut);
    wait (core_edges > ACTED_CYCLES && ingress_edges > ACTED_CYCLES);
    $asserton(0, dut);
    $display("xcheck: reset has acted, design assertions on at %0.3f ns", $realtime);
  end

  // Check the ingress side once the reset has reached it
  // Each edge samples what the previous edge left, so the check starts on the edge after the third.
  always @(posedge clk_ingress) begin
    ingress_edges++;
    if (ingress_edges > ACTED_CYCLES) begin
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready", "clk_ingress", ingress_edges);
    end
  end

  // Check the core side the same way
  // Only tready and tvalid have a bound of three cycles. The other outputs must be known once a reset of
  // the minimum length has ended.
  always @(posedge clk_core) begin
    core_edges++;
    if (core_edges > ACTED_CYCLES) begin
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", "clk_core", core_edges);
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) unknown("m_axis_tdata", "clk_core", core_edges);
    end
    if (released) begin
      if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", "clk_core", core_edges);
      if ($isunknown(scan_out)) unknown("scan_out", "clk_core", core_edges);
    end
  end

  // Hold both resets for the shortest time allowed, then run idle
  initial begin
    $display("xcheck: both resets low from the start, every register unknown");
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ingress_n = 1'b1;
    released = 1'b1;
    $display("xcheck: resets released at %0.3f ns after %0d clk_ingress and %0d clk_core edges", $realtime,
             ingress_edges, core_edges);
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk_ingress);
      if (cycle % 100 == 0) begin
        $display("xcheck: %0d clk_ingress cycles after release, s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b scan_out=%b",
                 cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
      end
    end

    // Sum up
    if (unknowns != 0) begin
      $display("xcheck: %0d unknown samples of control outputs after reset", unknowns);
      $fatal(1);
    end
    $display("xcheck: pass, no control output unknown once the reset has acted");
    $finish;
  end

endmodule
