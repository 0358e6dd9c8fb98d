// Symbol store unit testbench

`timescale 1ns / 1ps

module symbol_store_tb;

  localparam int WRITES = 3000;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          st_wr_valid = 1'b0;
  logic [1:0]    st_wr_ue = '0;
  logic [1:0]    st_wr_port = '0;
  logic [3:0]    st_wr_slot = '0;
  logic [5:0]    st_wr_w = '0;
  logic [31:0]   st_wr_data = '0;
  logic          st_wr_ready;
  logic [3:0]    ue_hold = '0;
  logic          ld_valid = 1'b0;
  logic [1:0]    ld_ue = '0;
  logic [5:0]    ld_w = '0;
  logic          bus_valid;
  logic [2047:0] bus_data;

  // Reference contents, one 32-bit sample per UE, bin, slot and port
  logic [31:0]   expected [4][64][64];
  logic [2047:0] pending_bus [$];
  int            writes_done = 0;
  int            loads_checked = 0;
  int            errors = 0;
  int            wait_cycles = 0;
  int            cycle = 0;
  int            seed = 1;

  symbol_store dut (
    .clk         (clk),
    .rst_in      (rst),
    .test_mode   (1'b0),
    .st_wr_valid (st_wr_valid),
    .st_wr_ue    (st_wr_ue),
    .st_wr_port  (st_wr_port),
    .st_wr_slot  (st_wr_slot),
    .st_wr_w     (st_wr_w),
    .st_wr_data  (st_wr_data),
    .st_wr_ready (st_wr_ready),
    .ue_hold     (ue_hold),
    .ld_valid    (ld_valid),
    .ld_ue       (ld_ue),
    .ld_w        (ld_w),
    .bus_valid   (bus_valid),
    .bus_data    (bus_data)
  );

  always #0.3546 clk = ~clk;

  function automatic logic [2047:0] bus_of(input int ue, input int w);
    logic [2047:0] word;
    for (int slot = 0; slot < 16; slot++) begin
      for (int port = 0; port < 4; port++) begin
        word[(slot * 4 + port) * 32 +: 32] = expected[ue][w][slot * 4 + port];
      end
    end
    return word;
  endfunction

  // Drive writes and loads, follow the model
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // Complete a write at its hand-shake
      if (st_wr_valid && st_wr_ready) begin
        expected[st_wr_ue][st_wr_w][{st_wr_slot, st_wr_port}] = st_wr_data;
        writes_done <= writes_done + 1;
        st_wr_valid <= 1'b0;
      end else if (!st_wr_valid && writes_done < WRITES && $urandom_range(0, 3) == 0) begin
        st_wr_valid <= 1'b1;
        st_wr_ue <= 2'($urandom);
        st_wr_port <= 2'($urandom);
        st_wr_slot <= 4'($urandom);
        st_wr_w <= 6'($urandom);
        st_wr_data <= $urandom;
      end

      // Count cycles that a held UE keeps its write waiting
      if (st_wr_valid && ue_hold[st_wr_ue]) begin
        wait_cycles <= wait_cycles + 1;
      end

      // Issue a load now and then, sometimes back to back
      if (ld_valid) begin
        pending_bus.push_back(bus_of(ld_ue, ld_w));
      end
      ld_valid <= $urandom_range(0, 9) < 2;
      ld_ue <= 2'($urandom);
      ld_w <= 6'($urandom);

      // Hold UEs for a while
      if ($urandom_range(0, 99) == 0) begin
        ue_hold <= 4'($urandom);
      end

      // Compare the bus three cycles after its load
      if (bus_valid) begin
        if (pending_bus.size() == 0) begin
          $error("bus_valid without a load");
          errors <= errors + 1;
        end else begin
          // Compare only the samples that were ever written
          for (int i = 0; i < 64; i++) begin
            if (!$isunknown(pending_bus[0][i * 32 +: 32]) && pending_bus[0][i * 32 +: 32] !== bus_data[i * 32 +: 32]) begin
              $error("load %0d: sample %0d differs from the model", loads_checked, i);
              errors <= errors + 1;
            end
          end
          void'(pending_bus.pop_front());
          loads_checked <= loads_checked + 1;
        end
      end
    end
  end

  // Check the load latency
  logic [2:0] load_history = '0;

  always @(posedge clk) begin
    load_history <= {load_history[1:0], ld_valid};
    if (!rst && bus_valid !== load_history[2]) begin
      $error("bus_valid is not three cycles after ld_valid");
      errors <= errors + 1;
    end
  end

  initial begin
    // Judge no assertion until the reset has reached every register
    $assertoff;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int u = 0; u < 4; u++) begin
      for (int w = 0; w < 64; w++) begin
        for (int i = 0; i < 64; i++) begin
          expected[u][w][i] = 'x;
        end
      end
    end

    $display("symbol_store_tb: reset");
    repeat (4) @(posedge clk);
    $asserton;
    rst <= 1'b0;

    $display("symbol_store_tb: %0d random bin writes against random loads", WRITES);
    while (writes_done < WRITES && cycle < 200000) begin
      @(posedge clk);
      if (writes_done % 500 == 0 && st_wr_valid && st_wr_ready) begin
        $display("symbol_store_tb: %0d writes, %0d loads checked", writes_done, loads_checked);
      end
    end

    // Keep loading once the writes stop
    $display("symbol_store_tb: loads only");
    repeat (2000) @(posedge clk);

    if (writes_done < WRITES) begin
      $error("only %0d of %0d writes completed", writes_done, WRITES);
      errors++;
    end
    if (wait_cycles == 0) begin
      $error("no write was ever held back by ue_hold");
      errors++;
    end
    $display("symbol_store_tb: %0d writes, %0d loads checked, %0d held cycles", writes_done, loads_checked, wait_cycles);
    if (errors == 0) begin
      $display("symbol_store_tb: PASS");
    end else begin
      $display("symbol_store_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
