// Kerava-SRT top-level testbench
`timescale 1ns/1ps

module kerava_srt_tb;

  localparam real INGRESS_PERIOD_NS = 2.0345;
  localparam real INGRESS_PHASE_NS = 0.3711;
  localparam int RESET_CYCLES = 16;
  localparam int READY_AFTER_RESET = 24;
  localparam int STIM_DEPTH = 65536;
  localparam int PACKET_DEPTH = 8192;
  localparam int REPORT_DEPTH = 1024;
  localparam int CROSSING_OFFSETS = 14;
  localparam int STALL_LIMIT = 100000;
  localparam logic [31:0] TIMESTAMP_STEP = 32'd352500;
  localparam logic [71:0] STIM_EMPTY = '1;
  localparam logic [63:0] REPORT_EMPTY = '1;
  localparam logic [63:0] MASK_EMPTY = 64'hdead_0bad_0bad_beef;

  // Update cycles of the built lane count
  localparam int LANES_BUILT = 3;
  localparam int MAC_CYCLES_ONE_LANE = 196608;
  localparam int UPDATE_CYCLES_SLACK = 16848;
  localparam int UPDATE_CYCLES_LEAST = MAC_CYCLES_ONE_LANE / LANES_BUILT;
  localparam int UPDATE_CYCLES_BOUND = UPDATE_CYCLES_LEAST + UPDATE_CYCLES_SLACK;

  // Throughput runs
  localparam longint SOUNDING_PERIOD = 352500;
  localparam longint LAG_GROWTH_LIMIT = 8192;
  localparam longint SETUP_CYCLES = 200000;
  localparam int OCCASION_DEPTH = 64;

  // One update at three lanes, 65,536 MAC cycles plus the fill and the detector scan. The end watch takes the longest
  // update seen in a report instead when that is longer, so it also holds at one and two lanes.
  localparam int UPDATE_CYCLES = 65784;

  // Stimulus flags, one byte ahead of each beat
  localparam int FLAG_LAST = 0;
  localparam int FLAG_FIRST_BLOCK = 1;
  localparam int FLAG_WAIT_IDLE = 2;
  localparam int FLAG_RESET_INGRESS = 3;
  localparam int FLAG_RESET_CORE = 4;
  localparam int FLAG_END = 5;
  localparam int FLAG_SCHEDULE = 6;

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
  logic        m_axis_tready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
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

  // run settings
  string       test_name = "";
  string       case_name = "";
  int unsigned seed = 0;
  bit          backpressure = 1'b0;

  // The lane count comes from +lanes=N, because the bench leaves the design's parameters as built. An update takes
  // its MAC cycles and at most 16,848 cycles more for the fill, the detector scans and the bank rewrites below three
  // lanes, so a build with another lane count fails on the update cycles. The goal at three lanes is sign-off's.
  int          lanes = LANES_BUILT;
  int          update_least = UPDATE_CYCLES_LEAST;
  int          update_bound = UPDATE_CYCLES_BOUND;

  // case data
  logic [71:0] stim [STIM_DEPTH];
  logic [63:0] expected [REPORT_DEPTH * 5];
  logic [63:0] compare_mask [REPORT_DEPTH * 5];
  int          stim_count = 0;
  int          report_count = 0;
  int          drain_cycles = 0;

  // packets of the stimulus, for the reports due at each wait
  int          packet_count = 0;
  int          packet_start [PACKET_DEPTH];
  logic [3:0]  packet_type [PACKET_DEPTH];
  logic [1:0]  packet_ue [PACKET_DEPTH];
  logic [1:0]  packet_port [PACKET_DEPTH];
  logic [15:0] packet_occasion [PACKET_DEPTH];
  bit          packet_whole [PACKET_DEPTH];

  // progress and state
  longint      core_cycle = 0;
  longint      ingress_cycle = 0;
  longint      last_activity = 0;
  longint      first_beat_cycle = 0;
  longint      last_report_cycle = 0;
  int          errors = 0;
  int          beats_received = 0;
  int          beats_accepted = 0;
  int          core_reset_edges = 0;
  int          ingress_reset_edges = 0;
  bit          core_started = 1'b0;
  bit          ingress_started = 1'b0;
  bit          ready_pending = 1'b0;
  int          ready_wait = 0;
  int          resets_pulsed = 0;
  int          taken_at_release = 0;
  bit          reset_busy = 1'b0;
  int          cut_slack = 0;
  int          max_update_cycles = 0;
  int          first_update_cycles = -1;
  logic [31:0] timestamp_next = '0;
  logic [63:0] report_beat [5];
  real         watchdog_end_ns = 0.0;
  bit          watchdog_fixed = 1'b0;
  int unsigned ingress_state = 32'h1;
  int unsigned core_state = 32'h1;
  int          report_stall = 0;
  bit          quiet_resets = 1'b0;

  // occasion schedule and report dump of the throughput and least recent runs
  bit          throughput = 1'b0;
  bit          dump_closed = 1'b0;
  int          scheduled_count = 0;
  int          occasion_count = 0;
  logic [15:0] occasion_number [OCCASION_DEPTH];
  longint      occasion_due [OCCASION_DEPTH];
  longint      occasion_taken [OCCASION_DEPTH];
  bit          occasion_done [OCCASION_DEPTH];
  longint      schedule_origin = 0;

  function automatic real period_from_plusargs();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.7092;
    return period;
  endfunction

  function automatic int unsigned xorshift(input int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned ingress_random();
    ingress_state = xorshift(ingress_state);
    return ingress_state;
  endfunction

  function automatic int unsigned core_random();
    core_state = xorshift(core_state);
    return core_state;
  endfunction

  // A throughput run goes on to its figures after a failure and raises the error at its end, because the
  // simulator may stop at the first one.
  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL: %s", message);
    if (!throughput)
      $error("%s", message);
  endtask

  // Edges are placed on absolute times, so the 1 ps rounding of each delay never accumulates.
  initial begin : core_clock
    real period;
    real edge_time;
    period = period_from_plusargs();
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + period / 2.0;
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

  // Core-side inputs change a quarter period after the edge, clear of the design's sampling.
  initial begin : core_inputs
    real delay;
    delay = period_from_plusargs() / 4.0;
    forever begin
      @(posedge clk_core);
      #(delay);
      timestamp = timestamp_next;
      m_axis_tready = report_ready();
    end
  end

  function automatic logic report_ready();
    int unsigned draw;
    if (!core_started || rst_core_n !== 1'b1)
      return 1'b0;
    if (!backpressure)
      return 1'b1;
    if (report_stall > 0) begin
      report_stall = report_stall - 1;
      return 1'b0;
    end
    draw = core_random();
    if (draw % 4096 == 0)
      report_stall = 200 + core_random() % 2000;
    return draw % 3 != 0;
  endfunction

  // check both streams
  axis_monitor #(.NAME("s_axis")) u_ingress_monitor (
    .clk    (clk_ingress),
    .enable (ingress_started && rst_ingress_n === 1'b1),
    .valid  (s_axis_tvalid),
    .ready  (s_axis_tready),
    .data   (s_axis_tdata),
    .last   (s_axis_tlast)
  );

  axis_monitor #(.NAME("m_axis")) u_report_monitor (
    .clk    (clk_core),
    .enable (core_started && rst_core_n === 1'b1),
    .valid  (m_axis_tvalid),
    .ready  (m_axis_tready),
    .data   (m_axis_tdata),
    .last   (m_axis_tlast)
  );

  // check the ingress side around resets
  always @(posedge clk_ingress) begin
    ingress_cycle = ingress_cycle + 1;
    if (rst_ingress_n !== 1'b1 || rst_core_n !== 1'b1) begin
      ingress_reset_edges = ingress_reset_edges + 1;
      if (ingress_reset_edges >= 4) begin
        ingress_started = 1'b1;
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready is %b %0d clk_ingress cycles into a reset", s_axis_tready, ingress_reset_edges - 1));
      end
      ready_pending = 1'b1;
      ready_wait = 0;
    end else begin
      ingress_reset_edges = 0;
      if (ready_pending) begin
        ready_wait = ready_wait + 1;
        if (s_axis_tready === 1'b1) begin
          ready_pending = 1'b0;
          if (s_axis_tvalid === 1'b1)
            taken_at_release = taken_at_release + 1;
          if (!quiet_resets)
            $display("[tb] s_axis_tready rose %0d clk_ingress cycles after the reset%s", ready_wait - 1,
                     s_axis_tvalid === 1'b1 ? " and took the waiting beat" : "");
        end else if (ready_wait > READY_AFTER_RESET) begin
          fail($sformatf("s_axis_tready still low %0d clk_ingress cycles after the reset", READY_AFTER_RESET));
          ready_pending = 1'b0;
        end
      end
      if (ingress_started && $isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
    end
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beats_accepted = beats_accepted + 1;
      last_activity = core_cycle;
    end
  end

  // check resets and report beats on the core side
  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (rst_core_n !== 1'b1) begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges >= 5) begin
        core_started = 1'b1;
        if (m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid is %b %0d clk_core cycles into a core reset", m_axis_tvalid, core_reset_edges - 1));
      end
    end else begin
      core_reset_edges = 0;
      if (core_started && $isunknown({m_axis_tvalid, m_axis_tlast}))
        fail("m_axis_tvalid or m_axis_tlast is unknown");
    end
    if (core_started && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      take_report_beat();
  end

  task automatic take_report_beat();
    int index;
    int position;
    logic [63:0] mask;
    logic [63:0] difference;
    index = beats_received;
    position = index % 5;
    beats_received = beats_received + 1;
    last_activity = core_cycle;

    // Which updates a throughput run drops depends on timing, so its reports go to the dump for the model check.
    if (!throughput) begin
      if (index >= report_count * 5) begin
        fail($sformatf("unexpected report beat %h after all %0d expected reports", m_axis_tdata, report_count));
        return;
      end

      // compare under the mask
      mask = compare_mask[index];
      if (position == 4 && cut_slack > 0)
        mask[31:16] = '0;
      difference = (m_axis_tdata ^ expected[index]) & mask;
      if (difference !== 64'd0)
        fail($sformatf("report %0d beat %0d is %h, expected %h under mask %h (differs in %h)",
                       index / 5, position, m_axis_tdata, expected[index], mask, difference));
    end
    if (m_axis_tlast !== (position == 4))
      fail($sformatf("report %0d beat %0d has tlast %b", index / 5, position, m_axis_tlast));
    report_beat[position] = m_axis_tdata;
    if (position == 4)
      close_report(index / 5);
  endtask

  task automatic close_report(input int number);
    int cycles;
    int cut;
    int cut_expected;
    cycles = int'(report_beat[3][59:42]);
    if (cycles > max_update_cycles)
      max_update_cycles = cycles;
    last_report_cycle = core_cycle;

    // Every update runs one fixed schedule of at least its MAC cycles, so every report of a run carries the same
    // count.
    if (cycles < update_least || cycles > update_bound)
      fail($sformatf("report %0d counts %0d update cycles, outside %0d to %0d", number, cycles, update_least,
                     update_bound));
    if (first_update_cycles < 0)
      first_update_cycles = cycles;
    else if (cycles != first_update_cycles)
      fail($sformatf("report %0d counts %0d update cycles, report 0 counted %0d", number, cycles, first_update_cycles));

    // The crossing run leaves some cut packets of its own in the counter.
    cut = int'(report_beat[4][31:16]);
    cut_expected = int'(expected[number * 5 + 4][31:16]);
    if (cut_slack > 0 && (cut < cut_expected || cut > cut_expected + cut_slack))
      fail($sformatf("report %0d counts %0d cut packets, expected %0d to %0d", number, cut, cut_expected, cut_expected + cut_slack));

    $display("[tb] report %0d: ue %0d occasion %0d ports %b detected %b recentred %b doppler %0d peak %0d first %0d cycles %0d cut %0d dropped %0d",
             number, report_beat[0][59:58], report_beat[0][51:36], report_beat[0][57:54], report_beat[0][53],
             report_beat[0][52], report_beat[2][62:56], report_beat[2][53:48], report_beat[2][45:40], cycles,
             cut, report_beat[4][15:0]);
    if (throughput && !dump_closed)
      $display("dump: report %0d %0d %h %h %h %h %h", number, core_cycle, report_beat[0], report_beat[1],
                report_beat[2], report_beat[3], report_beat[4]);
  endtask

  // Ingress driver steps, each a quarter period after the edge
  task automatic ingress_step();
    @(posedge clk_ingress);
    #(INGRESS_PERIOD_NS / 4.0);
  endtask

  task automatic send_beat(input logic [63:0] data, input logic last, input bit may_gap);
    bit taken;
    int waited;

    // leave a random gap
    if (may_gap && backpressure && ingress_random() % 4 == 0)
      repeat (1 + ingress_random() % 3)
        ingress_step();

    // present and wait for the handshake
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_ingress);
      taken = s_axis_tready === 1'b1;
      #(INGRESS_PERIOD_NS / 4.0);
      if (taken)
        break;
      waited = waited + 1;
      if (waited == STALL_LIMIT) begin
        fail($sformatf("beat %h not taken in %0d clk_ingress cycles", data, STALL_LIMIT));
        $finish;
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic pulse_reset(input bit ingress, input bit core);
    wait (!reset_busy);
    reset_busy = 1'b1;
    if (ingress)
      rst_ingress_n = 1'b0;
    if (core)
      rst_core_n = 1'b0;
    resets_pulsed = resets_pulsed + 1;
    #(RESET_CYCLES * INGRESS_PERIOD_NS);
    rst_ingress_n = 1'b1;
    rst_core_n = 1'b1;
    last_activity = core_cycle;
    reset_busy = 1'b0;
  endtask

  function automatic string reset_label(input bit core);
    if (core)
      return "rst_ingress_n and rst_core_n";
    return "rst_ingress_n";
  endfunction

  // longest update so far
  function automatic int update_time();
    return max_update_cycles > UPDATE_CYCLES ? max_update_cycles : UPDATE_CYCLES;
  endfunction

  // Wait out a late report for the bound's length, because no report may have shown the lane count yet.
  function automatic int quiet_limit();
    return (max_update_cycles > update_bound ? max_update_cycles : update_bound) + drain_cycles;
  endfunction

  // A report is counted as due before a line only if its occasion could have closed ahead of the line, by a newer
  // occasion of its UE, a configuration packet or four whole port blocks. This never undercounts, and quiet time
  // alone ends the wait where it overcounts.
  function automatic int reports_due(input int line);
    int due;
    int first;
    bit closed;
    bit [3:0] ports;
    logic [1:0] ue;
    logic [15:0] occasion;
    for (due = 0; due < report_count; due++) begin
      ue = expected[due * 5][59:58];
      occasion = expected[due * 5][51:36];
      first = -1;
      closed = 1'b0;
      ports = '0;
      for (int p = 0; p < packet_count && packet_start[p] < line; p++) begin
        if (packet_type[p] == 4'd1 && packet_ue[p] == ue) begin
          if (packet_occasion[p] == occasion) begin
            if (first < 0)
              first = p;
            if (packet_whole[p])
              ports[packet_port[p]] = 1'b1;
          end else if ($signed(packet_occasion[p] - occasion) > 0) begin
            closed = 1'b1;
          end
        end
        if (first >= 0 && packet_type[p] >= 4'd2 && packet_type[p] <= 4'd4)
          closed = 1'b1;
      end
      if (first < 0 || !(closed || ports == 4'hf))
        break;
    end
    return due;
  endfunction

  // Which reports come out of a run whose reports depend on timing is not known ahead, so such a run waits for an
  // idle block alone.
  task automatic wait_idle(input int line);
    int due;
    int quiet;
    due = throughput ? 0 : reports_due(line);
    $display("[tb] waiting for %0d reports and an idle block, %0d in", due, beats_received / 5);
    wait (!reset_busy);
    forever begin
      quiet = int'(core_cycle - last_activity);
      if (beats_received % 5 == 0 && (beats_received >= due * 5 && quiet >= drain_cycles
                                      || quiet >= quiet_limit()))
        break;
      ingress_step();
    end
    if (beats_received >= due * 5)
      $display("[tb] idle at core cycle %0d", core_cycle);
    else
      $display("[tb] idle at core cycle %0d after %0d quiet cycles, %0d reports in", core_cycle, quiet,
               beats_received / 5);
  endtask

  // Occasion schedule
  function automatic longint due_cycle(input int index);
    return schedule_origin + longint'(16'(occasion_number[index] - occasion_number[0])) * SOUNDING_PERIOD;
  endfunction

  // Hold the stream until the next occasion is due. The first one sets the origin of the schedule.
  task automatic wait_schedule();
    int index;
    if (occasion_count > 0)
      record_lag(occasion_count - 1);
    index = occasion_count;
    if (index == 0)
      schedule_origin = core_cycle;
    occasion_due[index] = due_cycle(index);
    occasion_taken[index] = -1;
    occasion_count = occasion_count + 1;
    if (core_cycle > occasion_due[index])
      $display("[tb] occasion %0d is due at core cycle %0d and starts %0d cycles late", occasion_number[index],
               occasion_due[index], core_cycle - occasion_due[index]);
    while (core_cycle < occasion_due[index])
      ingress_step();
  endtask

  task automatic record_lag(input int index);
    occasion_done[index] = 1'b1;
    $display("[tb] occasion %0d: due at core cycle %0d, last beat taken at %0d, lag %0d cycles", occasion_number[index],
             occasion_due[index], occasion_taken[index], occasion_taken[index] - occasion_due[index]);
    if (throughput && !dump_closed)
      $display("dump: occasion %0d due %0d taken %0d", occasion_number[index], occasion_due[index],
                occasion_taken[index]);
  endtask

  // Judge the lag from each occasion's due cycle to its last beat. The second occasion is the first that meets
  // running updates, so it sets the level that later ones must keep.
  task automatic check_lag();
    longint lag;
    longint steady;
    longint largest;
    bit lower_bound;
    steady = 0;
    largest = 0;
    lower_bound = 1'b0;
    if (scheduled_count < 3)
      fail($sformatf("%0d scheduled occasions, too few to judge the lag", scheduled_count));
    if (occasion_count == 0)
      fail("no scheduled occasion was sent");
    for (int index = 0; index < scheduled_count && occasion_count > 0; index++) begin
      if (occasion_done[index]) begin
        lag = occasion_taken[index] - occasion_due[index];
      end else begin
        lag = core_cycle - due_cycle(index);
        if (lag < 0)
          lag = 0;
        lower_bound = 1'b1;
      end
      if (lag > largest)
        largest = lag;
      if (index == 1)
        steady = lag;

      // fail each occasion once
      if (index >= occasion_count)
        fail($sformatf("occasion %0d was never sent", occasion_number[index]));
      else if (!occasion_done[index])
        fail($sformatf("occasion %0d was not taken in full, at least %0d cycles after it was due",
                       occasion_number[index], lag));
      else if (lag > SOUNDING_PERIOD)
        fail($sformatf("occasion %0d: lag of %0d cycles, over the sounding period of %0d", occasion_number[index], lag,
                       SOUNDING_PERIOD));
      else if (index > 1 && lag > steady + LAG_GROWTH_LIMIT)
        fail($sformatf("occasion %0d: lag of %0d cycles, %0d more than occasion %0d, over the %0d allowed",
                       occasion_number[index], lag, lag - steady, occasion_number[1], LAG_GROWTH_LIMIT));
    end
    if (lower_bound)
      $display("[tb] the lag figure is a lower bound, because some occasions were not taken in full");
    $display("FIGURE occasion_lag_cycles %0d", largest);
  endtask

  // Wait for the last updates, which end within a sounding period of their occasion's first block
  task automatic finish_throughput();
    longint watch;
    watch = SOUNDING_PERIOD + update_time() + drain_cycles;
    $display("[tb] stimulus done, %0d reports in, watching %0d cycles for more", beats_received / 5, watch);
    while (core_cycle - last_activity < watch)
      ingress_step();
    if (beats_received % 5 != 0)
      fail($sformatf("report %0d stopped after %0d beats", beats_received / 5, beats_received % 5));
  endtask

  task automatic end_throughput(input string how);
    if (dump_closed)
      return;
    check_lag();
    $display("[tb] throughput: %0d of %0d occasions sent, %0d reports, %0d core cycles", occasion_count,
             scheduled_count, beats_received / 5, core_cycle);
    $display("dump: end %s errors %0d", how, errors);
    dump_closed = 1'b1;
  endtask

  // Case files
  task automatic load_case(input string name);
    string base;
    bit ended;
    logic [71:0] word;
    int largest;
    int size;
    int beats;
    bit cut;
    base = {"tests/cases/", name};
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = STIM_EMPTY;
    for (int i = 0; i < REPORT_DEPTH * 5; i++) begin
      expected[i] = REPORT_EMPTY;
      compare_mask[i] = MASK_EMPTY;
    end
    $readmemh({base, ".stim.hex"}, stim);
    $readmemh({base, ".rpt.hex"}, expected);
    $readmemh({base, ".mask.hex"}, compare_mask);

    // count beats up to the end flag
    stim_count = 0;
    ended = 1'b0;
    while (stim_count < STIM_DEPTH && stim[stim_count] !== STIM_EMPTY && !ended) begin
      ended = stim[stim_count][64 + FLAG_END];
      stim_count = stim_count + 1;
    end
    if (!ended)
      fail($sformatf("%s.stim.hex has no beat with the end flag", base));

    // list the packets and find the largest block
    packet_count = 0;
    largest = 8;
    for (int line = 0; line < stim_count; line++) begin
      word = stim[line];
      if (line == 0 || stim[line - 1][64 + FLAG_LAST]) begin
        if (packet_count == PACKET_DEPTH) begin
          fail($sformatf("%s.stim.hex has over %0d packets", base, PACKET_DEPTH));
          break;
        end
        packet_start[packet_count] = line;
        packet_type[packet_count] = word[63:60];
        packet_ue[packet_count] = word[57:56];
        packet_port[packet_count] = word[55:54];
        packet_occasion[packet_count] = word[53:38];
        size = word[37:28] == 10'd0 ? 512 : int'(word[37:28]);
        packet_whole[packet_count] = 1'b1;
        cut = 1'b0;
        beats = 0;
        if (word[63:60] == 4'd1 && size > largest)
          largest = size;
        packet_count = packet_count + 1;
        if (word[64 + FLAG_SCHEDULE]) begin
          if (scheduled_count == OCCASION_DEPTH) begin
            fail($sformatf("%s.stim.hex schedules over %0d occasions", base, OCCASION_DEPTH));
            break;
          end
          occasion_number[scheduled_count] = word[53:38];
          scheduled_count = scheduled_count + 1;
        end
      end else begin
        beats = beats + 1;
      end
      if ((word[64 + FLAG_RESET_INGRESS] || word[64 + FLAG_RESET_CORE]) && !word[64 + FLAG_LAST])
        cut = 1'b1;
      if (word[64 + FLAG_LAST] || line == stim_count - 1)
        packet_whole[packet_count - 1] = !cut && word[64 + FLAG_LAST] && beats == size / 2;
    end

    // Allow four blocks through the IDFT, 32 passes of M + 16 cycles each, and a phasor build.
    drain_cycles = 4 * 32 * (largest + 16) + 4096;

    // count whole reports and match the mask to them
    report_count = 0;
    while (report_count < REPORT_DEPTH && expected[report_count * 5] !== REPORT_EMPTY)
      report_count = report_count + 1;
    if (report_count > 0)
      for (int i = 1; i < 5; i++)
        if (expected[report_count * 5 - 5 + i] === REPORT_EMPTY)
          fail($sformatf("%s.rpt.hex does not hold whole reports of five beats", base));
    if (report_count > 0 && compare_mask[report_count * 5 - 1] === MASK_EMPTY)
      fail($sformatf("%s.mask.hex has fewer lines than the reports", base));
    if (compare_mask[report_count * 5] !== MASK_EMPTY)
      fail($sformatf("%s.mask.hex has more lines than the reports", base));
    $display("[tb] case %s: %0d beats in %0d packets, %0d reports %s", name, stim_count, packet_count, report_count,
             throughput ? "with no update dropped" : "expected");
  endtask

  task automatic run_case();
    logic [71:0] word;
    logic [7:0] flags;
    bit skipping;
    bit after_reset;
    skipping = 1'b0;
    after_reset = 1'b1;
    first_beat_cycle = core_cycle;
    $display("[tb] sending the stimulus");
    for (int line = 0; line < stim_count; line++) begin
      word = stim[line];
      flags = word[71:64];

      // drop the rest of a packet cut by an ingress reset
      if (skipping) begin
        skipping = !flags[FLAG_LAST];
        continue;
      end

      if (flags[FLAG_WAIT_IDLE])
        wait_idle(line);
      if (flags[FLAG_SCHEDULE])
        wait_schedule();
      if (flags[FLAG_FIRST_BLOCK])
        timestamp_next = 32'(word[53:38]) * TIMESTAMP_STEP;
      send_beat(word[63:0], flags[FLAG_LAST], !after_reset);
      after_reset = 1'b0;
      if (occasion_count > 0)
        occasion_taken[occasion_count - 1] = core_cycle;
      if (line > 0 && line % 2048 == 0)
        $display("[tb] %0d of %0d beats sent, %0d reports in", line, stim_count, beats_received / 5);

      // The source shares rst_ingress_n, so it keeps valid low and starts again at a packet boundary.
      if (flags[FLAG_RESET_INGRESS]) begin
        $display("[tb] beat %0d taken, pulsing %s", line, reset_label(flags[FLAG_RESET_CORE]));
        pulse_reset(1'b1, flags[FLAG_RESET_CORE]);
        ingress_step();
        skipping = !flags[FLAG_LAST];
        after_reset = 1'b1;
      end else if (flags[FLAG_RESET_CORE]) begin
        $display("[tb] beat %0d taken, pulsing rst_core_n", line);
        fork
          pulse_reset(1'b0, 1'b1);
        join_none
        after_reset = 1'b1;
      end
    end
    if (occasion_count > 0)
      record_lag(occasion_count - 1);
    wait (!reset_busy);
  endtask

  task automatic finish_case();
    longint since;
    int seen;
    int watch;
    $display("[tb] stimulus done, %0d of %0d reports in", beats_received / 5, report_count);
    since = core_cycle;
    seen = beats_received;
    while (beats_received < report_count * 5) begin
      ingress_step();
      if (beats_received != seen) begin
        seen = beats_received;
        since = core_cycle;
      end
      if (core_cycle - since > drain_cycles + 2 * update_bound) begin
        fail($sformatf("only %0d of %0d reports arrived", beats_received / 5, report_count));
        return;
      end
    end

    // An extra update may start just after the last expected report, so watch for one more update and a drain.
    watch = update_time() + drain_cycles;
    $display("[tb] every report in, watching %0d cycles for extra reports", watch);
    while (core_cycle - last_activity < watch)
      ingress_step();
  endtask

  // Reset at each core cycle of a beat's crossing
  task automatic crossing_pass(input bit ingress, input bit core, input string label);
    logic [63:0] header;
    real quarter;
    header = {4'h2, 60'h0};
    quarter = period_from_plusargs() / 4.0;
    $display("[tb] crossing: %s in core cycles 0 to %0d after a beat's handshake", label, CROSSING_OFFSETS - 1);
    for (int offset = 0; offset < CROSSING_OFFSETS; offset++) begin

      // After an ingress reset the next header waits on tready, otherwise let the discarded rest drain.
      if (offset == 0 || !ingress)
        repeat (32)
          ingress_step();

      // send the header and two writes to an unused address
      send_beat(header, 1'b0, 1'b0);
      for (int beat = 1; beat <= 2; beat++)
        send_beat({16'h0, 8'hff, 8'h0, 32'(beat)}, 1'b0, 1'b0);

      // reset while the second write crosses
      repeat (offset)
        @(posedge clk_core);
      #(quarter);
      if (ingress) begin
        pulse_reset(1'b1, core);
        ingress_step();
      end else begin
        fork
          pulse_reset(1'b0, 1'b1);
        join_none
        ingress_step();
        for (int beat = 3; beat <= 8; beat++)
          send_beat({16'h0, 8'hff, 8'h0, 32'(beat)}, beat == 8, 1'b0);
        wait (!reset_busy);
      end
    end
    repeat (64)
      ingress_step();
  endtask

  // Give each case of a run its own time. The limit gives each report, and three more, a slow update and a drain,
  // and adds four core cycles a beat. +watchdog_us=N sets one limit for the whole run instead.
  task automatic extend_watchdog();
    int limit;
    if (watchdog_fixed)
      return;
    if ($value$plusargs("watchdog_us=%d", limit)) begin
      watchdog_fixed = 1'b1;
      watchdog_end_ns = limit * 1000.0;
    end else begin
      if (throughput)
        limit = int'(((scheduled_count + 3) * SOUNDING_PERIOD + SETUP_CYCLES) * period_from_plusargs() / 1000.0);
      else
        limit = int'(((report_count + 3) * (update_bound + drain_cycles) + 4 * stim_count)
                      * period_from_plusargs() / 1000.0) + 20;
      watchdog_end_ns = $realtime + limit * 1000.0;
    end
    $display("[tb] watchdog at %0d us", int'(watchdog_end_ns / 1000.0));
  endtask

  // Stop a hung run
  task automatic watchdog();
    while ($realtime < watchdog_end_ns)
      #(watchdog_end_ns - $realtime);
    fail($sformatf("watchdog: the run is still going after %0d us", int'(watchdog_end_ns / 1000.0)));
    if (throughput) begin
      end_throughput("watchdog");
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // Split +test=NAME,NAME into its tests
  function automatic void split_tests(input string list, ref string tests [$]);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // Choose the case of a test. The runs below three lanes whose reports depend on timing are named after their
  // case and lane count, and dump their reports for the check after the simulation.
  function automatic bit choose_case(input string name);
    throughput = name == $sformatf("throughput_g%0d", lanes) || name == $sformatf("least_recent_g%0d", lanes);
    case (name)
      "workload", "doppler", "reset_ingress", "reset_core", "reset_both", "reset_table",
      "interleaved", "missing", "reinit", "bad_packets", "recentre", "reset_waiting",
      "skipped":
        case_name = name;
      "crossing":
        case_name = "reset_ingress";
      default: begin
        if (!throughput)
          return 1'b0;
        case_name = name.substr(0, name.len() - 4);
      end
    endcase
    return 1'b1;
  endfunction

  // Main sequence
  initial begin : main
    string list;
    string tests [$];
    longint span;
    int reports_checked;

    // Assertions in the design judge nothing until the first reset has acted.
    $assertoff;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    split_tests(list, tests);
    if ($value$plusargs("seed=%d", seed))
      backpressure = 1'b1;
    ingress_state = xorshift(seed * 32'h9e37_79b9 + 32'h1234_5677) | 32'h1;
    core_state = xorshift(seed * 32'h85eb_ca6b + 32'h7f4a_7c15) | 32'h1;
    if ($value$plusargs("lanes=%d", lanes)) begin
      if (lanes < 1 || lanes > 4) begin
        fail($sformatf("+lanes=%0d is outside 1 to 4", lanes));
        $finish;
      end
      update_least = MAC_CYCLES_ONE_LANE / lanes;
      update_bound = update_least + UPDATE_CYCLES_SLACK;
    end
    reports_checked = 0;

    // Check the list before the first test. A list holds only tests that stop at their first failure.
    foreach (tests[index]) begin
      if (!choose_case(tests[index])) begin
        fail($sformatf("unknown test %s at %0d lanes", tests[index], lanes));
        $finish;
      end
      if (throughput && tests.size() > 1) begin
        throughput = 1'b0;
        fail($sformatf("test %s dumps its reports for a check of its own, so it runs alone", tests[index]));
        $finish;
      end
    end

    // Run the tests in turn, each on its own case after a reset of both domains
    foreach (tests[index]) begin
      test_name = tests[index];
      void'(choose_case(test_name));
      if (tests.size() == 1)
        void'($value$plusargs("case=%s", case_name));
      $display("[tb] test %s, case %s, %s", test_name, case_name,
               backpressure ? $sformatf("gaps and backpressure from seed %0d", seed) : "no gaps");

      // load the case
      load_case(case_name);
      beats_received = 0;
      cut_slack = 0;
      if (throughput) begin
        $display("dump: lanes %0d", lanes);
        $display("[tb] %0d occasions scheduled %0d core cycles apart", scheduled_count, SOUNDING_PERIOD);
      end
      extend_watchdog();

      // reset both domains
      if (index == 0) begin
        fork
          watchdog();
        join_none
        $display("[tb] reset of both domains for %0d clk_ingress cycles", RESET_CYCLES);
        reset_busy = 1'b1;
        #(RESET_CYCLES * INGRESS_PERIOD_NS);
        rst_ingress_n = 1'b1;
        rst_core_n = 1'b1;
        reset_busy = 1'b0;
        $asserton;
      end else begin
        $display("[tb] pulsing rst_ingress_n and rst_core_n ahead of test %s", test_name);
        pulse_reset(1'b1, 1'b1);
      end
      ingress_step();

      // run the reset loops first in the crossing test
      if (test_name == "crossing") begin
        quiet_resets = 1'b1;
        crossing_pass(1'b0, 1'b1, "rst_core_n");
        crossing_pass(1'b1, 1'b1, "both resets");
        crossing_pass(1'b1, 1'b0, "rst_ingress_n");
        quiet_resets = 1'b0;
        if (beats_received != 0)
          fail("a report came out of the reset loops");
        cut_slack = CROSSING_OFFSETS;
        $display("[tb] crossing: %0d resets done, %0d first beats taken as tready rose", resets_pulsed,
                 taken_at_release);
      end

      // drive the case and check its reports
      run_case();
      if (throughput) begin
        finish_throughput();
        end_throughput("complete");
      end else begin
        finish_case();
      end
      reports_checked = reports_checked + beats_received / 5;

      // measure the workload
      if (test_name == "workload") begin
        span = last_report_cycle - first_beat_cycle;
        $display("[tb] workload: %0d reports in %0d core cycles, %0d core cycles a report", report_count, span,
                 report_count > 0 ? span / report_count : 0);
        $display("FIGURE update_cycles %0d", max_update_cycles);
        if (report_count == 0)
          fail("the workload expects no reports");
        if (max_update_cycles > update_bound)
          fail($sformatf("an update took %0d cycles, over the bound of %0d", max_update_cycles, update_bound));
      end
    end

    $display("[tb] %0d beats taken, %0d reports checked, %0d resets, %0d core cycles", beats_accepted,
             reports_checked, resets_pulsed, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      if (throughput)
        $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
