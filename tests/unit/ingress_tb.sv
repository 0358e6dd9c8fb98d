// Ingress port and FIFO unit test

`timescale 1ps / 1ps

module ingress_tb;

  int unsigned seed;
  int          core_period;
  int          ingress_period;
  int          cycles;
  int          errors;

  logic        clk;
  logic        clk_ingress;
  logic        rst_core_n;
  logic        rst_ingress_n;
  logic        rst;
  logic        ingress_rst;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic        wr_stop;
  logic        wr_ready;
  logic        wr_valid;
  logic [64:0] wr_data;
  logic        ing_valid;
  logic [63:0] ing_data;
  logic        ing_last;
  logic        ing_pop;
  logic        ing_stop;

  // Source and checker state
  int          serial;
  int          packet_left;
  int          packet_size;
  int          packets_to_finish;
  int          last_sent;
  int          expect_next;
  bit          gap_allowed;
  bit          armed;
  bit          short_resets;
  bit          pop_enable;
  bit          source_enable;
  int          received;
  int          valid_gaps;
  int          pop_gaps;

  reset_sync u_reset_core (
    .clk      (clk),
    .rst_n_pin(rst_core_n),
    .test_mode(1'b0),
    .rst      (rst)
  );

  ingress_port u_ingress_port (
    .clk          (clk_ingress),
    .rst          (ingress_rst),
    .test_mode    (1'b0),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .wr_stop      (wr_stop),
    .wr_ready     (wr_ready),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data)
  );

  ingress_fifo u_ingress_fifo (
    .clk_ingress  (clk_ingress),
    .rst_ingress_n(rst_ingress_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (1'b0),
    .rst_ingress  (ingress_rst),
    .wr_stop      (wr_stop),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_ready     (wr_ready),
    .clk          (clk),
    .rst_in       (rst),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_last     (ing_last),
    .ing_pop      (ing_pop),
    .ing_stop     (ing_stop)
  );

  // Clocks of unrelated periods and phases
  initial begin
    clk = 1'b0;
    #(($urandom(seed) % 997) + 1);
    forever begin
      #(core_period / 2) clk = ~clk;
    end
  end

  initial begin
    clk_ingress = 1'b0;
    #(($urandom % 1499) + 1);
    forever begin
      #(ingress_period / 2) clk_ingress = ~clk_ingress;
    end
  end

  // Drive the stream with random gaps; beat data is {serial, packet size, beat in packet}
  always @(posedge clk_ingress) begin
    if (~rst_ingress_n) begin
      s_axis_tvalid <= 1'b0;
      packet_left = 0;
    end else begin
      if (s_axis_tvalid & s_axis_tready) begin
        last_sent = int'(s_axis_tdata[63:32]);
        s_axis_tvalid <= 1'b0;
        if (s_axis_tlast & packets_to_finish > 0) begin
          packets_to_finish--;
        end
      end
      if ((~s_axis_tvalid | s_axis_tready) & (source_enable | packets_to_finish > 0 | packet_left != 0) &
          (($urandom % 100) >= valid_gaps)) begin
        if (packet_left == 0) begin
          packet_left = ($urandom % 6) + 1;
          packet_size = packet_left;
        end
        s_axis_tdata <= {serial[31:0], packet_size[15:0], 16'(packet_size - packet_left)};
        s_axis_tlast <= packet_left == 1;
        s_axis_tvalid <= 1'b1;
        packet_left--;
        serial++;
      end
    end
  end

  // Take beats with random stalls and check their order
  always @(posedge clk) begin
    ing_pop <= pop_enable & (($urandom % 100) >= pop_gaps);
    if (armed && $isunknown({ing_valid, ing_stop, s_axis_tready, wr_stop, wr_valid, wr_ready})) begin
      $error("control output unknown after reset");
      errors++;
    end
    if (ing_valid & ing_stop & armed) begin
      $error("beat offered while the core side is stopped");
      errors++;
    end
    if (ing_valid & ing_pop & armed) begin
      int got;
      got = int'(ing_data[63:32]);
      if (ing_last != ((ing_data[15:0] + 16'd1) == ing_data[31:16])) begin
        $error("tlast wrong on beat %0d", got);
        errors++;
      end
      if (got == expect_next) begin
        expect_next++;
      end else if (got > expect_next && gap_allowed && ing_data[15:0] == 16'd0) begin
        expect_next = got + 1;
      end else begin
        $error("beat %0d received, %0d expected (gap allowed %0b, beat in packet %0d)", got, expect_next, gap_allowed,
               ing_data[15:0]);
        errors++;
        expect_next = got + 1;
      end
      gap_allowed = 1'b0;
      received++;
    end
    if (ing_stop) begin
      gap_allowed = 1'b1;
      armed = 1'b1;
    end
  end

  task automatic ingress_cycles(int n);
    repeat (n) @(posedge clk_ingress);
  endtask

  // Pulse one or both resets for the minimum length and check tready
  task automatic pulse_reset(bit ingress, bit core, bit random_phase);
    int ready_seen;
    int length;
    if (random_phase) begin
      @(negedge clk_ingress);
      #(($urandom % ingress_period));
    end else begin
      #1;
    end
    if (ingress) begin
      rst_ingress_n = 1'b0;
    end
    if (core) begin
      rst_core_n = 1'b0;
    end
    length = short_resets ? ($urandom % 16) + 1 : 16;
    repeat (length < 3 ? length : 3) @(posedge clk_ingress);
    for (int i = 3; i < length; i++) begin
      #1;
      if (s_axis_tready) begin
        $error("tready high %0d ingress cycles into a reset", i);
        errors++;
      end
      @(posedge clk_ingress);
    end
    #(($urandom % (ingress_period / 2)));
    rst_ingress_n = 1'b1;
    rst_core_n = 1'b1;
    ready_seen = 0;
    for (int i = 0; i < 24 && ready_seen == 0; i++) begin
      @(posedge clk_ingress);
      #1;
      if (s_axis_tready) begin
        ready_seen = i + 1;
      end
    end
    if (ready_seen == 0) begin
      $error("tready still low 24 ingress cycles after the reset");
      errors++;
    end
  endtask

  // Wait until the stream is quiet and everything sent has arrived
  task automatic drain_and_check(string phase);
    packets_to_finish = 2;
    source_enable = 1'b0;
    wait (packets_to_finish == 0);
    ingress_cycles(60);
    repeat (200) @(posedge clk);
    if (expect_next != last_sent + 1) begin
      $error("%s: last beat sent %0d, next expected %0d", phase, last_sent, expect_next);
      errors++;
    end
    source_enable = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("core_ps=%d", core_period)) begin
      core_period = 2 * (($urandom % 1500) + 300);
    end
    if (!$value$plusargs("ingress_ps=%d", ingress_period)) begin
      ingress_period = 2 * (($urandom % 1500) + 300);
    end
    short_resets = $test$plusargs("short_resets");
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 40;
    end
    $display("ingress_tb: seed %0d, core %0d ps, ingress %0d ps", seed, core_period, ingress_period);
    errors = 0;
    serial = 0;
    packet_left = 0;
    packet_size = 0;
    packets_to_finish = 0;
    last_sent = -1;
    expect_next = 0;
    gap_allowed = 1'b0;
    armed = 1'b0;
    received = 0;
    source_enable = 1'b1;
    pop_enable = 1'b1;
    valid_gaps = 0;
    pop_gaps = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    ing_pop = 1'b0;

    // Power up in reset from whatever state the flops hold
    rst_core_n = 1'b0;
    rst_ingress_n = 1'b0;
    ingress_cycles(16);
    rst_core_n = 1'b1;
    rst_ingress_n = 1'b1;
    gap_allowed = 1'b1;
    ingress_cycles(30);
    $display("ingress_tb: out of reset");

    // Full rate, then random gaps on both sides
    ingress_cycles(300);
    drain_and_check("full rate");
    valid_gaps = 30;
    pop_gaps = 60;
    ingress_cycles(300);
    drain_and_check("random gaps");
    $display("ingress_tb: %0d beats through without resets", received);

    // Each reset at every core-cycle offset after a handshake
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 16; offset++) begin
        valid_gaps = 20;
        pop_gaps = 40;
        ingress_cycles(($urandom % 20) + 5);
        @(posedge clk_ingress iff (s_axis_tvalid & s_axis_tready));
        repeat (offset) @(posedge clk);
        pulse_reset(kind != 1, kind != 0, 1'b0);
        ingress_cycles(40);
        drain_and_check($sformatf("reset kind %0d offset %0d", kind, offset));
      end
      $display("ingress_tb: reset kind %0d swept over 16 offsets, %0d beats so far", kind, received);
    end

    // Random resets in random traffic
    for (int i = 0; i < cycles; i++) begin
      valid_gaps = $urandom % 60;
      pop_gaps = $urandom % 80;
      ingress_cycles(($urandom % 200) + (short_resets ? 40 : 0));
      case ($urandom % 3)
        0: pulse_reset(1'b1, 1'b0, 1'b1);
        1: pulse_reset(1'b0, 1'b1, 1'b1);
        default: pulse_reset(1'b1, 1'b1, 1'b1);
      endcase
      if (($urandom % 4) == 0) begin
        drain_and_check($sformatf("random reset %0d", i));
      end
    end
    ingress_cycles(40);
    drain_and_check("end");

    $display("ingress_tb: %0d beats received", received);
    if (errors == 0) begin
      $display("ingress_tb: PASS");
    end else begin
      $display("ingress_tb: FAIL with %0d errors", errors);
      $error("ingress_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd400_000_000);
    $error("ingress_tb: watchdog");
    $finish;
  end

endmodule
