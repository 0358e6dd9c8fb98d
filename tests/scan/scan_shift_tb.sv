// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int INGRESS_CHAIN = 7;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int HEAD_BITS = 64;
  localparam int MARGIN_BITS = 64;
  localparam int PROGRESS_CYCLES = 500;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_ingress = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ingress_n = 1'b1;
  logic [31:0] timestamp = '0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  kerava_srt dut (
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

  // traced chains
  int  expected_length [CHAINS];
  bit  expected_inverted [CHAINS];
  bit  traced [CHAINS];
  bit  failed [CHAINS];
  int  loose_flops = 0;
  int  longest = 0;
  int unsigned random_state = 32'h2545_f491;

  // one pass
  bit          shifting [CHAINS];
  bit          pattern [CHAINS][$];
  logic        observed [CHAINS][$];
  logic [63:0] head [CHAINS];
  logic [63:0] window [CHAINS];
  int          emerged [CHAINS];
  bit          emerged_inverted [CHAINS];
  logic        held [CHAINS];

  // Draw one bit by xorshift, the same in every simulator
  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  function automatic string polarity(input bit inverted);
    return inverted ? ", inverted" : "";
  endfunction

  // Shift one cycle on the clocks given
  task automatic shift_cycle(input bit core_on, input bit ingress_on);
    #(HALF_PERIOD_NS);
    if (core_on) clk_core = 1'b1;
    if (ingress_on) clk_ingress = 1'b1;
    #(HALF_PERIOD_NS);
    clk_core = 1'b0;
    clk_ingress = 1'b0;
  endtask

  // Shift a fresh pattern through the chains of the clocks given
  task automatic run_pass(input string name, input bit core_on, input bit ingress_on);
    int cycles;
    int mismatches;
    int first_mismatch;
    int length;
    logic expected_bit;

    cycles = longest + HEAD_BITS + MARGIN_BITS;
    for (int i = 0; i < CHAINS; i++) begin
      shifting[i] = (i == INGRESS_CHAIN) ? ingress_on : core_on;
      pattern[i].delete();
      observed[i].delete();
      head[i] = '0;
      window[i] = 'x;
      emerged[i] = -1;
      held[i] = scan_out[i];

      // Lead with a random head, then alternating bits, pairs and random bits
      for (int c = 0; c < cycles; c++) begin
        bit value;
        if (c < HEAD_BITS) begin
          value = random_bit();
        end else if (c < HEAD_BITS + 32) begin
          value = c[0];
        end else if (c < HEAD_BITS + 64) begin
          value = c[1];
        end else begin
          value = random_bit();
        end
        pattern[i].push_back(value);
        if (c < HEAD_BITS) begin
          head[i] = {head[i][62:0], value};
        end
      end
    end
    $display("scan: pass %s, %0d shift cycles", name, cycles);

    // Shift and watch every scan_out
    for (int c = 0; c < cycles; c++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern[i][c];
      end
      shift_cycle(core_on, ingress_on);
      for (int i = 0; i < CHAINS; i++) begin
        observed[i].push_back(scan_out[i]);
        window[i] = {window[i][62:0], scan_out[i]};
        if (shifting[i] && emerged[i] < 0 && c >= HEAD_BITS - 1) begin
          if (window[i] === head[i]) begin
            emerged[i] = c - HEAD_BITS + 2;
            emerged_inverted[i] = 1'b0;
          end else if (window[i] === ~head[i]) begin
            emerged[i] = c - HEAD_BITS + 2;
            emerged_inverted[i] = 1'b1;
          end
        end
      end
      if ((c + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan: pass %s, cycle %0d of %0d", name, c + 1, cycles);
      end
    end

    // Judge each chain
    for (int i = 0; i < CHAINS; i++) begin
      if (!shifting[i]) begin
        mismatches = 0;
        for (int c = 0; c < cycles; c++) begin
          if (observed[i][c] !== held[i] || $isunknown(observed[i][c])) mismatches++;
        end
        if (mismatches != 0) begin
          $display("FAIL: pass %s, chain %0d changed or was unknown in %0d cycles without its clock", name, i, mismatches);
          failed[i] = 1'b1;
        end else begin
          $display("scan: pass %s, chain %0d held at %b without its clock", name, i, held[i]);
        end
        continue;
      end
      if (emerged[i] < 0) begin
        mismatches = 0;
        for (int c = 0; c < cycles; c++) begin
          if ($isunknown(observed[i][c])) mismatches++;
        end
        $display("FAIL: pass %s, chain %0d never shows its pattern within %0d cycles, %0d of them unknown", name, i, cycles,
                 mismatches);
        failed[i] = 1'b1;
        continue;
      end
      $display("scan: pass %s, chain %0d shows its pattern after %0d cycles%s", name, i, emerged[i],
               polarity(emerged_inverted[i]));
      if (!traced[i]) begin
        $display("FAIL: pass %s, chain %0d has no traced length to compare", name, i);
        failed[i] = 1'b1;
        continue;
      end
      if (emerged[i] != expected_length[i] || emerged_inverted[i] != expected_inverted[i]) begin
        $display("FAIL: pass %s, chain %0d traced as %0d flops%s", name, i, expected_length[i],
                 polarity(expected_inverted[i]));
        failed[i] = 1'b1;
        continue;
      end

      // Compare every bit after the first one out
      length = expected_length[i];
      mismatches = 0;
      first_mismatch = -1;
      for (int c = length - 1; c < cycles; c++) begin
        expected_bit = pattern[i][c - length + 1] ^ expected_inverted[i];
        if (observed[i][c] !== expected_bit) begin
          mismatches++;
          if (first_mismatch < 0) first_mismatch = c;
        end
      end
      if (mismatches != 0) begin
        $display("FAIL: pass %s, chain %0d has %0d wrong bits, the first at cycle %0d", name, i, mismatches, first_mismatch);
        failed[i] = 1'b1;
      end
    end
  endtask

  initial begin
    int passed;

    // Read the trace of the netlist
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0) random_state = 1;
    void'($value$plusargs("loose_flops=%d", loose_flops));
    for (int i = 0; i < CHAINS; i++) begin
      int inverted;
      traced[i] = $value$plusargs($sformatf("chain_length_%0d=%%d", i), expected_length[i]);
      inverted = 0;
      void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", i), inverted));
      expected_inverted[i] = inverted[0];
      if (traced[i] && expected_length[i] > longest) begin
        longest = expected_length[i];
      end
      if (traced[i]) begin
        $display("scan: chain %0d traced as %0d flops%s", i, expected_length[i], polarity(expected_inverted[i]));
      end else begin
        $display("FAIL: chain %0d was not traced from scan_in to scan_out", i);
        failed[i] = 1'b1;
      end
    end
    if (longest == 0) begin
      $display("FAIL: no chain was traced");
      $display("scan: 0 chains passed, %0d failed", CHAINS);
      $fatal(1);
    end

    // Shift on both clocks, then on each alone to show that no chain mixes the domains
    run_pass("both clocks", 1'b1, 1'b1);
    run_pass("clk_core alone", 1'b1, 1'b0);
    run_pass("clk_ingress alone", 1'b0, 1'b1);

    // Sum up
    passed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!failed[i]) passed++;
    end
    if (loose_flops != 0) begin
      $display("FAIL: %0d scan flops lie on no chain", loose_flops);
    end
    $display("scan: %0d chains passed, %0d failed", passed, CHAINS - passed);
    if (passed != CHAINS || loose_flops != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
