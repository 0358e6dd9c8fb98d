// Despreader and IDFT unit test

`timescale 1ps / 1ps

module front_tb;

  localparam int PERIOD = 710;

  logic        clk;
  logic        rst;
  logic        blk_start;
  logic [1:0]  blk_ue;
  logic [1:0]  blk_port;
  logic [3:0]  blk_slot;
  logic [9:0]  blk_count;
  logic [24:0] blk_ramp;
  logic [24:0] blk_zc;
  logic        blk_stale;
  logic        blk_end;
  logic        blk_abort;
  logic        re_valid;
  logic [31:0] re_data;
  logic        re_ready;
  logic        desp_ready_block;
  logic        front_idle;
  logic        itbl_wr_en;
  logic [7:0]  itbl_wr_addr;
  logic [31:0] itbl_wr_data;
  logic        pb_rd_en;
  logic [7:0]  pb_rd_addr;
  logic [31:0] pb_rd_data;
  logic        dtbl_wr_en;
  logic [7:0]  dtbl_wr_addr;
  logic [31:0] dtbl_wr_data;
  logic [3:0]  cfg_idft_shift;
  logic        rebuf_wr_en;
  logic [1:0]  rebuf_wr_buffer;
  logic [6:0]  rebuf_wr_word;
  logic        rebuf_wr_high;
  logic [31:0] rebuf_wr_data;
  logic [1:0]  half_busy;
  logic        hand_valid;
  logic        hand_half;
  logic [1:0]  hand_ue;
  logic [1:0]  hand_port;
  logic [3:0]  hand_slot;
  logic [9:0]  hand_count;
  logic        hand_stale;
  logic        st_wr_valid;
  logic [1:0]  st_wr_ue;
  logic [1:0]  st_wr_port;
  logic [3:0]  st_wr_slot;
  logic [5:0]  st_wr_w;
  logic [31:0] st_wr_data;
  logic        st_wr_ready;
  logic        blk_done;
  logic [1:0]  done_ue;
  logic [1:0]  done_port;
  logic [3:0]  done_slot;
  logic        done_stale;

  despreader u_despreader (.rst_in(rst), .test_mode(1'b0), .*);

  idft u_idft (.rst_in(rst), .test_mode(1'b0), .*);

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = ~clk;
    end
  end

  // Reference tables and expectations
  logic [31:0] ingress_table [256];
  logic [31:0] idft_table [256];

  typedef struct {
    int          count;
    int          zc;
    int          ramp;
    int          tag;
    int          shift;
    logic [31:0] re [512];
    logic [31:0] despread [512];
    logic [31:0] window [64];
    bit          written [64];
  } block_t;

  block_t      queue [$];
  block_t      current;
  int          errors;
  int          blocks_done;
  int          writes;
  int          stall_percent;
  int          hold_left;
  bit          long_holds;
  longint      done_cycle;
  longint      cycle;
  int          despread_index;

  function automatic longint signed16(logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic logic [15:0] sat16(longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Look up angle index i: quadrant i[9:8], entry i[7:0]
  function automatic void lookup(logic [31:0] table_entry, int quadrant, output longint c, output longint s);
    longint cos_value;
    longint sin_value;
    cos_value = signed16(table_entry[15:0]);
    sin_value = signed16(table_entry[31:16]);
    case (quadrant)
      0: begin c = cos_value; s = sin_value; end
      1: begin c = -sin_value; s = cos_value; end
      2: begin c = -cos_value; s = -sin_value; end
      default: begin c = sin_value; s = -cos_value; end
    endcase
  endfunction

  // Despread and transform a block from the specification formulas
  function automatic void reference(ref block_t block);
    for (int k = 0; k < block.count; k++) begin
      longint theta;
      longint a;
      longint b;
      longint c;
      longint s;
      int     index;
      theta = (longint'(block.zc) * k * (k + 1) + longint'(block.ramp) * k) % (64'd1 << 25);
      index = int'(theta >> 15);
      lookup(ingress_table[index % 256], index / 256, c, s);
      a = signed16(block.re[k][15:0]);
      b = signed16(block.re[k][31:16]);
      block.despread[k] = {sat16((a * s + b * c + 16384) >>> 15), sat16((a * c - b * s + 16384) >>> 15)};
    end
    for (int bin = -32; bin < 32; bin++) begin
      longint sum_i;
      longint sum_q;
      int     t;
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < block.count; k++) begin
        longint a;
        longint b;
        longint c;
        longint s;
        int     index;
        a = signed16(block.despread[k][15:0]);
        b = signed16(block.despread[k][31:16]);
        if (bin == 0) begin
          sum_i += a <<< 15;
          sum_q += b <<< 15;
        end else begin
          index = (2 * k * (bin < 0 ? -bin : bin)) % 1024;
          lookup(idft_table[index % 256], index / 256, c, s);
          if (bin < 0) begin
            s = -s;
          end
          sum_i += a * c - b * s;
          sum_q += a * s + b * c;
        end
      end
      t = 15 + block.shift;
      block.window[bin + 32] = {sat16((sum_q + (64'sd1 <<< (t - 1))) >>> t), sat16((sum_i + (64'sd1 <<< (t - 1))) >>> t)};
      block.written[bin + 32] = 1'b0;
    end
  endfunction

  // Store side: random backpressure, check every bin
  always @(posedge clk) begin
    cycle++;
    // Take the done pulse first, since it can meet the next block's first write
    if (!rst && blk_done) begin
      int missing;
      missing = 0;
      for (int w = 0; w < 64; w++) begin
        missing += queue[0].written[w] ? 0 : 1;
      end
      if (missing != 0) begin
        $error("blk_done with %0d bins missing", missing);
        errors++;
      end
      if ({done_ue, done_port, done_slot} != 8'(queue[0].tag) || done_stale != queue[0].tag[8]) begin
        $error("blk_done tagged %h, block %h expected", {done_stale, done_ue, done_port, done_slot}, queue[0].tag);
        errors++;
      end
      void'(queue.pop_front());
      blocks_done++;
      done_cycle = cycle;
    end
    if (!rst && st_wr_valid && st_wr_ready) begin
      if (queue.size() == 0) begin
        $error("store write with no block expected");
        errors++;
      end else if ({st_wr_ue, st_wr_port, st_wr_slot} != 8'(queue[0].tag)) begin
        $error("store write tagged %h, block %h expected", {st_wr_ue, st_wr_port, st_wr_slot}, 8'(queue[0].tag));
        errors++;
      end else if (queue[0].written[st_wr_w]) begin
        $error("bin w=%0d written twice", st_wr_w);
        errors++;
      end else begin
        queue[0].written[st_wr_w] = 1'b1;
        writes++;
        if (st_wr_data != queue[0].window[st_wr_w]) begin
          $error("bin w=%0d of M=%0d: %h, %h expected", st_wr_w, queue[0].count, st_wr_data, queue[0].window[st_wr_w]);
          errors++;
        end
      end
    end
    if (!rst && $isunknown({re_ready, desp_ready_block, front_idle, half_busy, hand_valid, rebuf_wr_en, st_wr_valid,
                            blk_done})) begin
      $error("control output unknown after reset");
      errors++;
    end
    if (!rst && front_idle && queue.size() != 0) begin
      $error("front_idle with %0d blocks in flight", queue.size());
      errors++;
    end
  end

  // Check the despreader output of the block being written
  always @(posedge clk) begin
    if (!rst && rebuf_wr_en) begin
      int k;
      k = {rebuf_wr_buffer[0], rebuf_wr_word, rebuf_wr_high};
      if (rebuf_wr_data != current.despread[k]) begin
        $error("RE %0d despread to %h, %h expected", k, rebuf_wr_data, current.despread[k]);
        errors++;
      end
      despread_index++;
    end
  end

  // Stall the store per cycle, or for long spells as a held UE does
  always @(posedge clk) begin
    if (hold_left > 0) begin
      hold_left--;
      st_wr_ready <= 1'b0;
    end else if (long_holds && ($urandom % 400) == 0) begin
      hold_left = ($urandom % 2000) + 100;
      st_wr_ready <= 1'b0;
    end else begin
      st_wr_ready <= ($urandom % 100) >= stall_percent;
    end
  end

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic load_tables(bit random_content);
    $display("front_tb: loading tables (%s)", random_content ? "random" : "cosine and sine");
    for (int e = 0; e < 256; e++) begin
      if (random_content) begin
        ingress_table[e] = $urandom;
        idft_table[e] = $urandom;
      end else begin
        ingress_table[e] = {16'($rtoi($floor(32767.0 * $sin(6.283185307179586 * e / 1024.0) + 0.5))),
                            16'($rtoi($floor(32767.0 * $cos(6.283185307179586 * e / 1024.0) + 0.5)))};
        idft_table[e] = ingress_table[e];
      end
    end
    ingress_table[255] = 32'h80008000;
    for (int e = 0; e < 256; e++) begin
      itbl_wr_en = 1'b1;
      itbl_wr_addr = 8'(e);
      itbl_wr_data = ingress_table[e];
      dtbl_wr_en = 1'b1;
      dtbl_wr_addr = 8'(e);
      dtbl_wr_data = idft_table[e];
      cycles(1);
    end
    itbl_wr_en = 1'b0;
    dtbl_wr_en = 1'b0;
  endtask

  // Read the ingress table as the phasor builder does
  task automatic builder_reads(int n);
    for (int i = 0; i < n; i++) begin
      logic [7:0] address;
      address = 8'($urandom);
      pb_rd_en = 1'b1;
      pb_rd_addr = address;
      cycles(1);
      pb_rd_en = 1'b0;
      cycles(1);
      if (pb_rd_data != ingress_table[address]) begin
        $error("builder read %0d gave %h, %h expected", address, pb_rd_data, ingress_table[address]);
        errors++;
      end
    end
  endtask

  function automatic logic [31:0] random_re();
    case ($urandom % 8)
      0: return 32'h80008000;
      1: return 32'h7fff7fff;
      2: return {16'h8000, 16'($urandom)};
      default: return $urandom;
    endcase
  endfunction

  // Send one block as the parser does; abort_at < count cuts it there
  task automatic send_block(int count, int zc, int ramp, int abort_at, int gaps, int end_delay,
                            logic [31:0] fixed_re = 32'd0, bit use_fixed = 1'b0);
    block_t block;
    block.count = count;
    block.zc = zc;
    block.ramp = ramp;
    block.tag = $urandom % 512;
    block.shift = int'(cfg_idft_shift);
    for (int k = 0; k < count; k++) begin
      block.re[k] = use_fixed ? fixed_re : random_re();
    end
    reference(block);
    while (!desp_ready_block) begin
      cycles(1);
    end
    blk_start = 1'b1;
    {blk_stale, blk_ue, blk_port, blk_slot} = 9'(block.tag);
    blk_count = 10'(count);
    blk_zc = 25'(zc);
    blk_ramp = 25'(ramp);
    cycles(1);
    queue.push_back(block);
    current = block;
    blk_start = 1'b0;
    blk_count = 10'($urandom);
    blk_zc = 25'($urandom);
    blk_ramp = 25'($urandom);
    for (int k = 0; k < count && k < abort_at; k++) begin
      while (($urandom % 100) < gaps) begin
        cycles(1);
      end
      re_valid = 1'b1;
      re_data = block.re[k];
      do begin
        cycles(1);
      end while (!re_ready);
      re_valid = 1'b0;
      re_data = $urandom;
    end
    if (abort_at < count) begin
      void'(queue.pop_back());
      blk_abort = 1'b1;
      cycles(1);
      blk_abort = 1'b0;
    end else begin
      cycles(end_delay);
      blk_end = 1'b1;
      cycles(1);
      blk_end = 1'b0;
    end
  endtask

  task automatic wait_idle();
    while (!front_idle || queue.size() != 0) begin
      cycles(1);
    end
  endtask

  initial begin
    int unsigned seed;
    longint      start;

    // Judge no assertion until the reset has reached every register
    $assertoff;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    blocks_done = 0;
    writes = 0;
    cycle = 0;
    stall_percent = 0;
    hold_left = 0;
    long_holds = 1'b0;
    despread_index = 0;
    rst = 1'b1;
    blk_start = 1'b0;
    blk_end = 1'b0;
    blk_abort = 1'b0;
    re_valid = 1'b0;
    re_data = '0;
    blk_ue = '0;
    blk_port = '0;
    blk_slot = '0;
    blk_count = '0;
    blk_ramp = '0;
    blk_zc = '0;
    blk_stale = 1'b0;
    itbl_wr_en = 1'b0;
    itbl_wr_addr = '0;
    itbl_wr_data = '0;
    dtbl_wr_en = 1'b0;
    dtbl_wr_addr = '0;
    dtbl_wr_data = '0;
    pb_rd_en = 1'b0;
    pb_rd_addr = '0;
    cfg_idft_shift = 4'd0;
    $display("front_tb: seed %0d", seed);
    cycles(5);
    $asserton;
    rst = 1'b0;
    cycles(2);

    // Hand-computed cases on a cosine table
    load_tables(1'b0);
    ingress_table[0] = {16'd0, 16'd32767};
    itbl_wr_en = 1'b1;
    itbl_wr_addr = 8'd0;
    itbl_wr_data = ingress_table[0];
    cycles(1);
    itbl_wr_en = 1'b0;
    cfg_idft_shift = 4'd3;
    send_block(8, 0, 0, 8, 0, 0, {-16'sd2000, 16'sd1000}, 1'b1);
    if (queue[0].despread[3] != {-16'sd2000, 16'sd1000} || queue[0].window[32] != {-16'sd2000, 16'sd1000}) begin
      $error("reference differs from the hand-computed values");
      errors++;
    end
    wait_idle();
    $display("front_tb: directed M=8 block checked, y = (1000, -2000), bin 0 = (1000, -2000) at shift 3");

    // Saturation: entry 255 holds C = S = -32768, reached at k = 1 with a half-turn ramp
    cfg_idft_shift = 4'd0;
    send_block(8, 0, 25'h17f8000, 8, 0, 0, 32'h80008000, 1'b1);
    if (queue[0].despread[0] != 32'h80018001 || queue[0].despread[1] != 32'h80000000) begin
      $error("reference differs from the hand-computed saturating values: %h %h", queue[0].despread[0], queue[0].despread[1]);
      errors++;
    end
    wait_idle();
    $display("front_tb: saturating block checked");

    // Random blocks on both tables, then on random tables
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        load_tables(1'b1);
      end
      for (int i = 0; i < 24; i++) begin
        int count;
        count = 8 + 2 * ($urandom % 29);
        if (i % 8 == 7) begin
          count = 8 + 2 * ($urandom % 253);
        end
        stall_percent = (i % 3 == 0) ? 0 : $urandom % 90;
        long_holds = i % 4 == 1;
        if (i % 6 == 5) begin
          wait_idle();
          cfg_idft_shift = 4'($urandom);
          builder_reads(4);
        end
        send_block(count, $urandom % (1 << 25), $urandom % (1 << 25), (i % 5 == 4) ? $urandom % count : count,
                   $urandom % 50, $urandom % 3);
      end
      wait_idle();
      $display("front_tb: phase %0d done, %0d blocks, %0d bins written", phase, blocks_done, writes);
    end

    // Throughput with a ready store: two full blocks back to back
    stall_percent = 0;
    long_holds = 1'b0;
    cfg_idft_shift = 4'd6;
    start = cycle;
    send_block(512, $urandom % (1 << 25), $urandom % (1 << 25), 512, 0, 0);
    send_block(512, $urandom % (1 << 25), $urandom % (1 << 25), 512, 0, 0);
    wait_idle();
    $display("front_tb: FIGURE two_blocks_512_cycles %0d (32 x 512 x 2 = 32768)", done_cycle - start);
    if (done_cycle - start > 32768 + 600) begin
      $error("two blocks of 512 took %0d cycles", done_cycle - start);
      errors++;
    end
    start = cycle;
    for (int i = 0; i < 4; i++) begin
      send_block(8, $urandom % (1 << 25), $urandom % (1 << 25), 8, 0, 0);
    end
    wait_idle();
    $display("front_tb: FIGURE four_blocks_8_cycles %0d (32 x 8 x 4 = 1024)", done_cycle - start);

    $display("front_tb: %0d blocks, %0d bins, %0d REs checked", blocks_done, writes, despread_index);
    if (errors == 0) begin
      $display("front_tb: PASS");
    end else begin
      $display("front_tb: FAIL with %0d errors", errors);
      $error("front_tb failed");
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $error("front_tb: watchdog");
    $finish;
  end

endmodule
