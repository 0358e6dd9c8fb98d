// Control path unit testbench

`timescale 1ns / 1ps

module control_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  // FIFO side
  logic        ing_valid = 1'b0;
  logic [63:0] ing_data = '0;
  logic        ing_last = 1'b0;
  logic        ing_stop = 1'b0;
  logic        ing_pop;
  logic [31:0] timestamp = '0;

  // Despreader side
  logic        blk_start;
  logic [1:0]  blk_ue;
  logic [1:0]  blk_port;
  logic [3:0]  blk_slot;
  logic [9:0]  blk_count;
  logic [24:0] blk_ramp;
  logic [24:0] blk_zc;
  logic        blk_stale;
  logic        re_valid;
  logic [31:0] re_data;
  logic        re_ready;
  logic        blk_end;
  logic        blk_abort;
  logic        desp_ready_block = 1'b0;
  logic        front_idle = 1'b0;
  logic        itbl_wr_en;
  logic [7:0]  itbl_wr_addr;
  logic [31:0] itbl_wr_data;
  logic        dtbl_wr_en;
  logic [7:0]  dtbl_wr_addr;
  logic [31:0] dtbl_wr_data;
  logic        build_start;
  logic        build_busy;
  logic        array_idle;

  // Parser to track controller
  logic [3:0]  ue_enable;
  logic        cls_req;
  logic [1:0]  cls_ue;
  logic [1:0]  cls_port;
  logic [15:0] cls_occ;
  logic        cls_ack;
  logic        cls_late;
  logic        cls_new;
  logic        cls_stale;
  logic [24:0] cls_ramp;
  logic [24:0] cls_zc;
  logic        cls_cancel;
  logic [31:0] occ_time;
  logic        cfg_close;
  logic        track_idle;
  logic        reg_wr_en;
  logic [7:0]  reg_wr_addr;
  logic [24:0] reg_wr_data;
  logic [15:0] cut_count;
  logic [15:0] dropped_count;
  logic [3:0]  cfg_idft_shift;
  logic [3:0]  cfg_fp_shift;
  logic [3:0]  cfg_det_shift;

  // Track controller to array and store
  logic        blk_done = 1'b0;
  logic [1:0]  done_ue = '0;
  logic [1:0]  done_port = '0;
  logic [3:0]  done_slot = '0;
  logic        done_stale = 1'b0;
  logic [3:0]  ue_hold;
  logic        upd_start;
  logic [1:0]  upd_ue;
  logic [3:0]  upd_newest;
  logic [63:0] upd_mask;
  logic        array_ready;
  logic        det_valid = 1'b0;
  logic [5:0]  det_peak_w = '0;
  logic [20:0] det_peak_pw = '0;
  logic [6:0]  det_hyp = '0;
  logic [20:0] det_noise = '0;
  logic [5:0]  det_fp_w = '0;
  logic [20:0] det_fp_pw = '0;
  logic        det_detected = 1'b0;
  logic [17:0] det_cycles = '0;

  // Report port
  logic        rpt_push;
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
  logic        m_axis_tready = 1'b1;

  int errors = 0;
  int cycle = 0;

  always #0.3546 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  packet_parser u_parser (.*, .rst_in(rst), .test_mode(1'b0));

  track_controller u_track (.*, .rst_in(rst), .test_mode(1'b0));

  report_port u_report (.*, .rst_in(rst), .test_mode(1'b0));

  // ---------------------------------------------------------------- ingress FIFO stand-in

  // Every input of the design changes through a non-blocking assignment.
  logic [64:0] fifo [$];

  always @(posedge clk) begin
    if (ing_stop) begin
      fifo.delete();
    end else if (ing_pop) begin
      if (!ing_valid) begin
        $error("pop without a beat");
        errors++;
      end
      void'(fifo.pop_front());
    end
    ing_valid <= fifo.size() != 0 && !ing_stop && ((ing_valid && !ing_pop) || $urandom_range(0, 3) != 0);
    ing_data <= fifo.size() != 0 ? fifo[0][63:0] : '0;
    ing_last <= fifo.size() != 0 ? fifo[0][64] : 1'b0;
  end

  // ---------------------------------------------------------------- front-end stand-in

  typedef struct {
    logic [1:0]  ue;
    logic [1:0]  port;
    logic [3:0]  slot;
    logic [9:0]  count;
    logic [24:0] ramp;
    logic        stale;
    int          due;
  } block_t;

  block_t      streaming;
  logic        front_active = 1'b0;
  int          received = 0;
  block_t      processing [$];
  logic [31:0] sent_res [$];
  int          sent_counts [$];
  int          sent_for_block = 0;
  block_t      started [$];
  int          build_left = 0;

  assign re_ready = front_active;
  assign build_busy = build_left != 0;

  always @(posedge clk) begin
    blk_done <= 1'b0;
    if (rst) begin
      front_active <= 1'b0;
      processing.delete();
    end else begin
      if (blk_start) begin
        streaming.ue = blk_ue;
        streaming.port = blk_port;
        streaming.slot = blk_slot;
        streaming.count = blk_count;
        streaming.ramp = blk_ramp;
        streaming.stale = blk_stale;
        front_active <= 1'b1;
        received = 0;
        started.push_back(streaming);
        sent_for_block = sent_counts.size() != 0 ? sent_counts.pop_front() : 0;
      end
      if (re_valid && re_ready) begin
        if (sent_res.size() == 0 || re_data !== sent_res[0]) begin
          $error("RE %0d of the block differs", received);
          errors++;
        end
        if (sent_res.size() != 0) begin
          void'(sent_res.pop_front());
        end
        received++;
      end
      if (blk_end) begin
        if (received != streaming.count) begin
          $error("block ended after %0d of %0d REs", received, streaming.count);
          errors++;
        end
        streaming.due = cycle + 60 + 4 * int'(streaming.count);
        processing.push_back(streaming);
        front_active <= 1'b0;
      end
      // Drop what the aborted block never streamed
      if (blk_abort) begin
        front_active <= 1'b0;
        for (int i = received; i < sent_for_block; i++) begin
          void'(sent_res.pop_front());
        end
      end

      // Finish blocks in order, and only when their UE may write
      if (processing.size() != 0 && cycle >= processing[0].due && !ue_hold[processing[0].ue]) begin
        blk_done <= 1'b1;
        done_ue <= processing[0].ue;
        done_port <= processing[0].port;
        done_slot <= processing[0].slot;
        done_stale <= processing[0].stale;
        void'(processing.pop_front());
      end

      desp_ready_block <= !(front_active || blk_start) && !blk_end && processing.size() < 2;
      front_idle <= !(front_active || blk_start) && !blk_end && processing.size() == 0;

      if (build_start) begin
        build_left <= 40;
      end else if (build_left != 0) begin
        build_left <= build_left - 1;
      end
    end
  end

  // ---------------------------------------------------------------- table writes

  logic [31:0] ingress_table [256];
  logic [31:0] idft_table [256];
  int          builds = 0;

  always @(posedge clk) begin
    if (itbl_wr_en) begin
      ingress_table[itbl_wr_addr] <= itbl_wr_data;
    end
    if (dtbl_wr_en) begin
      idft_table[dtbl_wr_addr] <= dtbl_wr_data;
    end
    if (build_start && !rst) begin
      builds <= builds + 1;
    end
  end

  // ---------------------------------------------------------------- array stand-in

  typedef struct {
    logic [1:0]  ue;
    logic [3:0]  newest;
    logic [63:0] mask;
  } update_t;

  typedef struct {
    logic [5:0]  peak_w;
    logic [20:0] peak_pw;
    logic [6:0]  hyp;
    logic [20:0] noise;
    logic [5:0]  fp_w;
    logic [20:0] fp_pw;
    logic        detected;
  } result_t;

  update_t expected_updates [$];
  result_t results [$];
  int      array_delay = 300;
  int      array_left = 0;
  int      scan_left = 0;
  int      updates_seen = 0;

  assign array_ready = array_left == 0 && scan_left == 0;
  assign array_idle = array_left == 0 && scan_left == 0;

  always @(posedge clk) begin
    det_valid <= 1'b0;
    if (upd_start && !rst) begin
      if (!array_ready) begin
        $error("update started while the array was busy");
        errors++;
      end
      if (expected_updates.size() == 0) begin
        $error("unexpected update of UE %0d", upd_ue);
        errors++;
      end else begin
        if (upd_ue !== expected_updates[0].ue || upd_newest !== expected_updates[0].newest
            || upd_mask !== expected_updates[0].mask) begin
          $error("update of UE %0d slot %0d mask %h, expected UE %0d slot %0d mask %h",
                 upd_ue, upd_newest, upd_mask,
                 expected_updates[0].ue, expected_updates[0].newest, expected_updates[0].mask);
          errors++;
        end
        void'(expected_updates.pop_front());
      end
      updates_seen++;
      array_left <= array_delay;
    end else if (array_left > 1) begin
      array_left <= array_left - 1;
    end else if (array_left == 1) begin
      array_left <= 0;
      det_valid <= 1'b1;
      det_cycles <= 18'(array_delay);
      det_peak_w <= results[0].peak_w;
      det_peak_pw <= results[0].peak_pw;
      det_hyp <= results[0].hyp;
      det_noise <= results[0].noise;
      det_fp_w <= results[0].fp_w;
      det_fp_pw <= results[0].fp_pw;
      det_detected <= results[0].detected;
      void'(results.pop_front());
    end
  end

  // ---------------------------------------------------------------- reference track

  logic [24:0] model_arrival [4];
  logic [23:0] model_rate [4];
  logic [15:0] model_track_occasion [4];
  logic [24:0] model_base [4];
  logic [23:0] model_drift [4];
  logic [15:0] model_base_occasion [4];
  logic        model_fresh [4];
  logic [24:0] model_arrival_setting [4];
  logic [23:0] model_rate_setting [4];
  logic [3:0]  model_alpha = '0;
  logic [3:0]  model_beta = '0;
  logic [8:0]  model_recentre = '0;
  int          model_dropped = 0;
  int          model_cut = 0;
  logic [63:0] expected_beats [$];
  int          reports_seen = 0;

  function automatic logic [24:0] ramp_of(input int ue, input logic [15:0] occasion);
    logic [15:0] age;
    logic [24:0] drift;
    age = occasion - model_base_occasion[ue];
    drift = {model_drift[ue][23], model_drift[ue]};
    return model_base[ue] + 25'(drift * {9'd0, age});
  endfunction

  // Start a track again, as a write of UE_ARRIVAL or UE_RATE does
  task automatic model_restart(input int ue);
    model_arrival[ue] = model_arrival_setting[ue];
    model_base[ue] = model_arrival_setting[ue];
    model_rate[ue] = model_rate_setting[ue];
    model_drift[ue] = model_rate_setting[ue];
    model_fresh[ue] = 1'b1;
  endtask

  function automatic logic [24:0] first_block_ramp(input int ue, input logic [15:0] occasion);
    if (model_fresh[ue]) begin
      model_fresh[ue] = 1'b0;
      model_base_occasion[ue] = occasion;
      model_track_occasion[ue] = occasion;
    end
    return ramp_of(ue, occasion);
  endfunction

  // Apply one update and queue its report
  task automatic model_update(input int ue, input logic [15:0] occasion, input logic [24:0] ramp,
                              input logic [31:0] stamp, input logic [3:0] ports, input result_t result);
    logic signed [24:0] residual;
    logic [24:0]        prediction;
    logic [24:0]        measurement;
    logic [24:0]        new_arrival;
    logic signed [25:0] rate_sum;
    logic [23:0]        new_rate;
    logic signed [24:0] offset;
    logic [25:0]        magnitude;
    logic               recentre;
    logic [63:0]        beat;

    prediction = model_arrival[ue] + 25'({{1{model_rate[ue][23]}}, model_rate[ue]}
                 * {9'd0, 16'(occasion - model_track_occasion[ue])});
    measurement = ramp + {9'(int'(result.fp_w) - 32), 16'd0};
    residual = measurement - prediction;
    if (result.detected) begin
      new_arrival = prediction + 25'(residual >>> model_alpha);
      rate_sum = 26'($signed(model_rate[ue])) + 26'(residual >>> model_beta);
      if (rate_sum > 26'sd8388607) begin
        new_rate = 24'h7fffff;
      end else if (rate_sum < -26'sd8388608) begin
        new_rate = 24'h800000;
      end else begin
        new_rate = rate_sum[23:0];
      end
    end else begin
      new_arrival = prediction;
      new_rate = model_rate[ue];
    end
    offset = new_arrival - ramp;
    magnitude = offset[24] ? 26'(-27'(offset)) : 26'(offset);
    recentre = magnitude > {1'b0, model_recentre, 16'd0};

    model_arrival[ue] = new_arrival;
    model_rate[ue] = new_rate;
    model_track_occasion[ue] = occasion;
    if (recentre) begin
      model_base[ue] = new_arrival;
      model_drift[ue] = new_rate;
      model_base_occasion[ue] = occasion;
    end

    beat = '0;
    beat[63:60] = 4'd1;
    beat[59:58] = 2'(ue);
    beat[57:54] = ports;
    beat[53] = result.detected;
    beat[52] = recentre;
    beat[51:36] = occasion;
    beat[31:0] = stamp;
    expected_beats.push_back(beat);
    beat = '0;
    beat[56:32] = new_arrival;
    beat[23:0] = new_rate;
    expected_beats.push_back(beat);
    beat = '0;
    beat[62:56] = result.hyp;
    beat[53:48] = result.peak_w;
    beat[45:40] = result.fp_w;
    beat[20:0] = result.peak_pw;
    expected_beats.push_back(beat);
    beat = '0;
    beat[59:42] = 18'(array_delay);
    beat[41:21] = result.fp_pw;
    beat[20:0] = result.noise;
    expected_beats.push_back(beat);
    beat = '0;
    beat[31:16] = 16'(model_cut);
    beat[15:0] = 16'(model_dropped);
    expected_beats.push_back(beat);
  endtask

  // Compare report beats
  int beat_index = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready && !rst) begin
      if (expected_beats.size() == 0) begin
        $error("report beat without an expected report");
        errors++;
      end else begin
        if (m_axis_tdata !== expected_beats[0] || m_axis_tlast !== (beat_index == 4)) begin
          $error("report %0d beat %0d: got %h, expected %h", reports_seen, beat_index, m_axis_tdata,
                 expected_beats[0]);
          errors++;
        end
        void'(expected_beats.pop_front());
      end
      if (beat_index == 4) begin
        beat_index = 0;
        reports_seen++;
        $display("control_tb: report %0d checked", reports_seen);
      end else begin
        beat_index++;
      end
    end
  end

  // ---------------------------------------------------------------- stimulus

  task automatic push_beat(input logic last, input logic [63:0] data);
    fifo.push_back({last, data});
  endtask

  task automatic register_packet(input logic [7:0] address [], input logic [31:0] data []);
    push_beat(1'b0, {4'd2, 60'd0});
    for (int i = 0; i < address.size(); i++) begin
      push_beat(i == address.size() - 1, {16'd0, address[i], 8'd0, data[i]});
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [7:0]  addresses [];
    logic [31:0] values [];
    addresses = new[1];
    values = new[1];
    addresses[0] = address;
    values[0] = data;
    register_packet(addresses, values);
  endtask

  task automatic table_packet(input logic [3:0] kind, input int beats, input int seed_base);
    push_beat(1'b0, {kind, 60'd0});
    for (int j = 0; j < beats; j++) begin
      push_beat(j == beats - 1, {32'(seed_base + 2 * j + 1), 32'(seed_base + 2 * j)});
    end
  endtask

  // A block whose payload is M/2 beats, or shorter or longer by one. The
  // beat that shows a length error is never streamed.
  task automatic block_packet(input int ue, input int port, input logic [15:0] occasion, input int m,
                              input int length_error, input logic expect_start);
    int beats;
    int streamed;
    logic [63:0] payload;
    push_beat(1'b0, {4'd1, 2'd0, 2'(ue), 2'(port), occasion, 10'(m), 28'd0});
    beats = (m == 0 ? 256 : m / 2) + length_error;
    streamed = length_error == 0 ? beats : (m == 0 ? 256 : m / 2) - 1 + (length_error < 0 ? -1 : 0);
    for (int j = 0; j < beats; j++) begin
      payload = {$urandom, $urandom};
      push_beat(j == beats - 1, payload);
      if (expect_start && j < streamed) begin
        sent_res.push_back(payload[31:0]);
        sent_res.push_back(payload[63:32]);
      end
    end
    if (expect_start) begin
      sent_counts.push_back(2 * streamed);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 50) begin
      @(posedge clk);
      if (fifo.size() == 0 && front_idle && array_idle && !m_axis_tvalid && expected_beats.size() == 0
          && u_track.job_state == 0 && !u_track.pending_active && u_track.capture_ready == 4'd0
          && u_track.queue_count == 3'd0 && u_track.flight_count == 2'd0 && u_track.close_pending == 4'd0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Expect a block start with the given ramp
  task automatic check_started(input int ue, input int port, input logic [15:0] occasion, input int m,
                               input logic [24:0] ramp, input logic stale);
    while (started.size() == 0) begin
      @(posedge clk);
    end
    if (started[0].ue != 2'(ue) || started[0].port != 2'(port) || started[0].slot != occasion[3:0]
        || started[0].count != 10'(m == 0 ? 512 : m) || started[0].ramp != ramp || started[0].stale != stale) begin
      $error("block start UE %0d port %0d slot %0d M %0d ramp %h stale %b, expected ramp %h stale %b",
             started[0].ue, started[0].port, started[0].slot, started[0].count, started[0].ramp,
             started[0].stale, ramp, stale);
      errors++;
    end
    void'(started.pop_front());
  endtask

  function automatic result_t make_result(input int fp_w, input logic detected);
    result_t result;
    result.peak_w = 6'(fp_w + 1);
    result.peak_pw = 21'($urandom);
    result.hyp = 7'($urandom_range(0, 95));
    result.noise = 21'($urandom);
    result.fp_w = 6'(fp_w);
    result.fp_pw = 21'($urandom);
    result.detected = detected;
    return result;
  endfunction

  function automatic logic [63:0] slot_bits(input logic [15:0] occasion, input logic [3:0] ports);
    return 64'(ports) << (occasion[3:0] * 4);
  endfunction

  // Send an occasion of one UE, all ports in order
  task automatic occasion(input int ue, input logic [15:0] number, input logic [3:0] ports, input int m);
    logic [24:0] ramp;
    logic        first;
    first = 1'b1;
    timestamp = 32'(number) * 32'd352500;
    for (int p = 0; p < 4; p++) begin
      if (ports[p]) begin
        block_packet(ue, p, number, m, 0, 1'b1);
        if (first) begin
          ramp = first_block_ramp(ue, number);
          first = 1'b0;
        end
        check_started(ue, p, number, m, ramp, 1'b0);
      end
    end
  endtask

  logic [24:0] ramp_seen;
  result_t     result;
  result_t     second_result;

  int seed = 1;

  initial begin
    // Judge no assertion until the reset has reached every register
    $assertoff;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int u = 0; u < 4; u++) begin
      model_arrival_setting[u] = '0;
      model_rate_setting[u] = '0;
      model_restart(u);
      model_base_occasion[u] = '0;
      model_track_occasion[u] = '0;
    end

    $display("control_tb: reset");
    wait_cycles(5);
    $asserton;
    rst <= 1'b0;
    wait_cycles(5);

    // Tables first, then a block that must wait for the build
    $display("control_tb: table loads");
    table_packet(4'd3, 128, 1000);
    table_packet(4'd4, 128, 5000);
    wait_quiet();
    for (int e = 0; e < 256; e++) begin
      if (ingress_table[e] !== 32'(1000 + e) || idft_table[e] !== 32'(5000 + e)) begin
        $error("table entry %0d: %h %h", e, ingress_table[e], idft_table[e]);
        errors++;
        break;
      end
    end
    if (builds != 1) begin
      $error("%0d builds after one ingress table", builds);
      errors++;
    end

    // Settings of UE 0 and UE 2
    $display("control_tb: register packet");
    begin
      logic [7:0]  addresses [];
      logic [31:0] values [];
      addresses = '{8'h01, 8'h03, 8'h10, 8'h11, 8'h12, 8'h13, 8'h30, 8'h31};
      values = '{32'h31, 32'd100, 32'd1, 32'h0123456, 32'h0120000, 32'h000100, 32'd1, 32'h1000};
      register_packet(addresses, values);
      model_alpha = 4'd1;
      model_beta = 4'd3;
      model_recentre = 9'd100;
      model_arrival_setting[0] = 25'h0120000;
      model_restart(0);
      model_rate_setting[0] = 24'h000100;
      model_restart(0);
    end
    wait_quiet();
    if (ue_enable != 4'b0101) begin
      $error("ue_enable %b", ue_enable);
      errors++;
    end

    // A full occasion queues its update once the fourth port is written
    $display("control_tb: one full occasion of UE 0");
    result = make_result(40, 1'b1);
    results.push_back(result);
    expected_updates.push_back('{2'd0, 4'd5, slot_bits(16'd5, 4'hf)});
    occasion(0, 16'd5, 4'hf, 8);
    model_update(0, 16'd5, ramp_of(0, 16'd5), 32'd5 * 32'd352500, 4'hf, result);
    wait_quiet();

    // Ports 0 and 1 only, then a skipped occasion
    $display("control_tb: partial occasion, then a skipped one");
    result = make_result(29, 1'b1);
    results.push_back(result);
    expected_updates.push_back('{2'd0, 4'd6, slot_bits(16'd5, 4'hf) | slot_bits(16'd6, 4'h3)});
    occasion(0, 16'd6, 4'h3, 16);
    wait_quiet();
    occasion(0, 16'd8, 4'h1, 16);
    model_update(0, 16'd6, ramp_of(0, 16'd6), 32'd6 * 32'd352500, 4'h3, result);
    wait_quiet();

    // Packets that are dropped at once or at their end
    $display("control_tb: dropped packets");
    block_packet(1, 0, 16'd8, 8, 0, 1'b0);
    block_packet(0, 1, 16'd7, 8, 0, 1'b0);
    push_beat(1'b0, {4'd7, 60'd0});
    push_beat(1'b1, 64'd0);
    block_packet(0, 1, 16'd8, 8, -1, 1'b1);
    check_started(0, 1, 16'd8, 8, ramp_of(0, 16'd8), 1'b0);
    block_packet(0, 2, 16'd8, 8, 1, 1'b1);
    check_started(0, 2, 16'd8, 8, ramp_of(0, 16'd8), 1'b0);
    block_packet(0, 3, 16'd8, 6, 0, 1'b0);
    model_dropped += 6;
    wait_quiet();
    if (dropped_count != 16'(model_dropped)) begin
      $error("dropped counter %0d, expected %0d", dropped_count, model_dropped);
      errors++;
    end

    // A stop in the middle of a block
    $display("control_tb: stop in mid-block");
    block_packet(0, 1, 16'd8, 64, 0, 1'b1);
    check_started(0, 1, 16'd8, 64, ramp_of(0, 16'd8), 1'b0);
    wait_cycles(20);
    ing_stop <= 1'b1;
    wait_cycles(10);
    ing_stop <= 1'b0;
    model_cut += 1;
    wait_quiet();
    if (cut_count != 16'(model_cut)) begin
      $error("cut counter %0d, expected %0d", cut_count, model_cut);
      errors++;
    end

    // The rest of occasion 8, so it closes on the fourth port
    $display("control_tb: occasion 8 completed after the drops");
    result = make_result(33, 1'b0);
    results.push_back(result);
    expected_updates.push_back('{2'd0, 4'd8, slot_bits(16'd5, 4'hf) | slot_bits(16'd6, 4'h3) | slot_bits(16'd8, 4'hf)});
    begin
      block_packet(0, 1, 16'd8, 8, 0, 1'b1);
      check_started(0, 1, 16'd8, 8, ramp_of(0, 16'd8), 1'b0);
      block_packet(0, 2, 16'd8, 8, 0, 1'b1);
      check_started(0, 2, 16'd8, 8, ramp_of(0, 16'd8), 1'b0);
      block_packet(0, 3, 16'd8, 8, 0, 1'b1);
      check_started(0, 3, 16'd8, 8, ramp_of(0, 16'd8), 1'b0);
    end
    model_update(0, 16'd8, ramp_of(0, 16'd8), 32'd8 * 32'd352500, 4'hf, result);
    wait_quiet();

    // A configuration packet closes an open occasion
    $display("control_tb: configuration closes an open occasion");
    result = make_result(30, 1'b1);
    results.push_back(result);
    expected_updates.push_back('{2'd0, 4'd9, slot_bits(16'd5, 4'hf) | slot_bits(16'd6, 4'h3)
                                            | slot_bits(16'd8, 4'hf) | slot_bits(16'd9, 4'h6)});
    timestamp = 32'd9 * 32'd352500;
    block_packet(0, 1, 16'd9, 8, 0, 1'b1);
    ramp_seen = first_block_ramp(0, 16'd9);
    check_started(0, 1, 16'd9, 8, ramp_seen, 1'b0);
    block_packet(0, 2, 16'd9, 8, 0, 1'b1);
    check_started(0, 2, 16'd9, 8, ramp_seen, 1'b0);
    write_register(8'h02, 32'h52);
    model_update(0, 16'd9, ramp_seen, 32'd9 * 32'd352500, 4'h6, result);
    wait_quiet();
    if (cfg_fp_shift != 4'h2 || cfg_det_shift != 4'h5) begin
      $error("DETECT not applied");
      errors++;
    end
    block_packet(0, 3, 16'd9, 8, 0, 1'b0);
    model_dropped += 1;
    wait_quiet();

    // Re-centre while the next occasion is already running
    $display("control_tb: re-centre with the next occasion started");
    write_register(8'h03, 32'd0);
    model_recentre = 9'd0;
    wait_quiet();
    array_delay = 3000;
    result = make_result(45, 1'b1);
    results.push_back(result);
    expected_updates.push_back('{2'd0, 4'd10, slot_bits(16'd5, 4'hf) | slot_bits(16'd6, 4'h3)
                                             | slot_bits(16'd8, 4'hf) | slot_bits(16'd9, 4'h6)
                                             | slot_bits(16'd10, 4'hf)});
    occasion(0, 16'd10, 4'hf, 8);
    ramp_seen = ramp_of(0, 16'd10);
    wait_cycles(300);
    block_packet(0, 0, 16'd11, 8, 0, 1'b1);
    ramp_seen = ramp_of(0, 16'd11);
    check_started(0, 0, 16'd11, 8, ramp_seen, 1'b0);
    while (!det_valid) begin
      @(posedge clk);
    end
    model_update(0, 16'd10, ramp_of(0, 16'd10), 32'd10 * 32'd352500, 4'hf, result);
    wait_cycles(50);
    block_packet(0, 1, 16'd11, 8, 0, 1'b1);
    check_started(0, 1, 16'd11, 8, ramp_seen, 1'b1);
    wait_quiet();
    array_delay = 300;

    // Occasion 12 starts with the new alignment, and 11 has nothing valid
    result = make_result(32, 1'b1);
    results.push_back(result);
    expected_updates.push_back('{2'd0, 4'd12, slot_bits(16'd12, 4'hf)});
    occasion(0, 16'd12, 4'hf, 8);
    model_update(0, 16'd12, ramp_of(0, 16'd12), 32'd12 * 32'd352500, 4'hf, result);
    wait_quiet();

    // Two UEs back to back keep their order
    $display("control_tb: two UEs queued in order");
    write_register(8'h03, 32'd100);
    model_recentre = 9'd100;
    result = make_result(31, 1'b1);
    second_result = make_result(34, 1'b1);
    results.push_back(result);
    results.push_back(second_result);
    expected_updates.push_back('{2'd0, 4'd13, slot_bits(16'd12, 4'hf) | slot_bits(16'd13, 4'hf)});
    expected_updates.push_back('{2'd2, 4'd3, slot_bits(16'd3, 4'h9)});
    occasion(0, 16'd13, 4'hf, 8);
    occasion(2, 16'd3, 4'h9, 8);
    model_update(0, 16'd13, ramp_of(0, 16'd13), 32'd13 * 32'd352500, 4'hf, result);
    model_update(2, 16'd3, ramp_of(2, 16'd3), 32'd3 * 32'd352500, 4'h9, second_result);
    write_register(8'h00, 32'd3);
    wait_quiet();

    // A restart waits for the update of the occasion that it closes
    $display("control_tb: restart behind an open occasion with nothing in flight");
    result = make_result(35, 1'b1);
    results.push_back(result);
    expected_updates.push_back('{2'd0, 4'd14, slot_bits(16'd12, 4'hf) | slot_bits(16'd13, 4'hf)
                                             | slot_bits(16'd14, 4'h3)});
    occasion(0, 16'd14, 4'h3, 8);
    wait_quiet();
    model_update(0, 16'd14, ramp_of(0, 16'd14), 32'd14 * 32'd352500, 4'h3, result);
    write_register(8'h12, 32'h0150000);
    model_arrival_setting[0] = 25'h0150000;
    model_restart(0);
    wait_quiet();
    result = make_result(33, 1'b1);
    results.push_back(result);
    expected_updates.push_back('{2'd0, 4'd4, slot_bits(16'd4, 4'hf)});
    occasion(0, 16'd20, 4'hf, 8);
    model_update(0, 16'd20, ramp_of(0, 16'd20), 32'd20 * 32'd352500, 4'hf, result);
    wait_quiet();

    if (expected_updates.size() != 0) begin
      $error("%0d updates never started", expected_updates.size());
      errors++;
    end
    $display("control_tb: %0d updates, %0d reports", updates_seen, reports_seen);
    if (errors == 0) begin
      $display("control_tb: PASS");
    end else begin
      $display("control_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Stop a stuck run
  initial begin
    #200000;
    $error("time-out");
    $finish;
  end

endmodule
