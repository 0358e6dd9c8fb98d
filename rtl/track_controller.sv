// Track controller

module track_controller #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        test_mode,

  input  logic        reg_wr_en,
  input  logic [7:0]  reg_wr_addr,
  input  logic [24:0] reg_wr_data,
  output logic [3:0]  ue_enable,
  output logic [3:0]  cfg_idft_shift,
  output logic [3:0]  cfg_fp_shift,
  output logic [3:0]  cfg_det_shift,

  input  logic        cls_req,
  input  logic [1:0]  cls_ue,
  input  logic [1:0]  cls_port,
  input  logic [15:0] cls_occ,
  output logic        cls_ack,
  output logic        cls_late,
  output logic        cls_new,
  output logic        cls_stale,
  output logic [24:0] cls_ramp,
  output logic [24:0] cls_zc,
  input  logic        cls_cancel,
  input  logic        blk_end,
  input  logic [31:0] occ_time,
  input  logic        cfg_close,
  output logic        track_idle,

  input  logic        blk_done,
  input  logic [1:0]  done_ue,
  input  logic [1:0]  done_port,
  input  logic [3:0]  done_slot,
  input  logic        done_stale,

  output logic [3:0]  ue_hold,

  output logic        upd_start,
  output logic [1:0]  upd_ue,
  output logic [3:0]  upd_newest,
  output logic [63:0] upd_mask,
  input  logic        array_ready,
  input  logic        det_valid,
  input  logic [5:0]  det_peak_w,
  input  logic [20:0] det_peak_pw,
  input  logic [6:0]  det_hyp,
  input  logic [20:0] det_noise,
  input  logic [5:0]  det_fp_w,
  input  logic [20:0] det_fp_pw,
  input  logic        det_detected,
  input  logic [17:0] det_cycles,

  input  logic [15:0] cut_count,
  input  logic [15:0] dropped_count,

  output logic        rpt_push,
  output logic [1:0]  rpt_ue,
  output logic [3:0]  rpt_ports,
  output logic        rpt_detected,
  output logic        rpt_recentred,
  output logic [15:0] rpt_occasion,
  output logic [31:0] rpt_timestamp,
  output logic [24:0] rpt_arrival,
  output logic [23:0] rpt_rate,
  output logic [6:0]  rpt_hyp,
  output logic [5:0]  rpt_peak_w,
  output logic [5:0]  rpt_fp_w,
  output logic [20:0] rpt_peak_pw,
  output logic [17:0] rpt_cycles,
  output logic [20:0] rpt_fp_pw,
  output logic [20:0] rpt_noise,
  output logic [15:0] rpt_cut,
  output logic [15:0] rpt_dropped,
  input  logic [2:0]  rpt_free
);

  // Register the reset beside the unit
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  typedef enum logic [4:0] {
    JOB_IDLE,
    CLASSIFY_READ,
    CLASSIFY_DIFFERENCE,
    CLASSIFY_DECIDE,
    CLASSIFY_MULTIPLY_LOAD,
    CLASSIFY_MULTIPLY,
    CLASSIFY_ACK_NEW,
    CLASSIFY_SETTLE,
    TRACK_READ,
    TRACK_MULTIPLY_LOAD,
    TRACK_MULTIPLY,
    TRACK_RESIDUAL,
    TRACK_SHIFT,
    TRACK_APPLY,
    TRACK_SATURATE,
    TRACK_MAGNITUDE,
    TRACK_COMPARE,
    TRACK_WRITE
  } job_state_t;

  job_state_t job_state;

  // Global settings
  logic [3:0]  alpha;
  logic [3:0]  beta;
  logic [8:0]  recentre_threshold;

  // Per-UE settings and track
  logic [24:0] zc_step [4];
  logic [24:0] arrival_setting [4];
  logic [23:0] rate_setting [4];
  logic [24:0] arrival [4];
  logic [23:0] rate [4];
  logic [15:0] track_occasion [4];
  logic [24:0] ramp_base [4];
  logic [23:0] ramp_drift [4];
  logic [15:0] base_occasion [4];

  // Per-UE occasions
  logic [15:0] current_occasion [4];
  logic [24:0] current_ramp [4];
  logic [31:0] current_time [4];
  logic [3:0]  has_current;
  logic [3:0]  closed;
  logic [3:0]  close_pending;
  logic [3:0]  ue_stale;
  logic [3:0]  ports_seen [4];
  logic [63:0] slot_valid [4];
  logic [2:0]  outstanding [4];
  logic [2:0]  stale_count [4];

  // Per-UE captured occasion
  logic [15:0] record_occasion [4];
  logic [24:0] record_ramp [4];
  logic [31:0] record_time [4];
  logic [63:0] record_mask [4];
  logic [3:0]  record_ports [4];
  logic [3:0]  capture_ready;
  logic [3:0]  queued;
  logic [3:0]  in_flight;

  // Accepted block at the parser
  logic        pending_active;
  logic [1:0]  pending_ue;
  logic [1:0]  pending_port;
  logic        pending_new;
  logic [15:0] pending_occasion;
  logic [24:0] pending_ramp;
  logic [15:0] pending_clear;

  // Classification job
  logic [1:0]  job_ue;
  logic [1:0]  job_port;
  logic [15:0] job_occasion;
  logic [15:0] job_current;
  logic        job_has_current;
  logic        job_closed;
  logic [24:0] job_current_ramp;
  logic        job_stale;
  logic [24:0] job_zc;
  logic [15:0] job_difference;
  logic        job_quiet;

  // Track job
  logic [1:0]  track_ue;
  logic [24:0] job_arrival;
  logic [23:0] job_rate;
  logic [15:0] job_track_occasion;
  logic [15:0] job_update_occasion;
  logic [24:0] job_update_ramp;
  logic [24:0] job_measurement;
  logic [24:0] job_residual;
  logic [24:0] job_arrival_step;
  logic [24:0] job_rate_step;
  logic [24:0] job_new_arrival;
  logic [25:0] job_rate_sum;
  logic [23:0] job_new_rate;
  logic [24:0] job_offset;
  logic [24:0] job_offset_magnitude;
  logic        job_recentre;

  // Shared multiplier
  logic        multiply_load;
  logic [24:0] multiply_base;
  logic [24:0] multiply_operand;
  logic [15:0] multiply_count_in;
  logic [24:0] multiply_sum;
  logic [24:0] multiply_shifted;
  logic [15:0] multiply_count;
  logic [4:0]  multiply_steps;
  logic        multiply_done;

  // Detector result
  logic        detect_pending;
  logic [5:0]  detect_peak_w;
  logic [20:0] detect_peak_pw;
  logic [6:0]  detect_hyp;
  logic [20:0] detect_noise;
  logic [5:0]  detect_fp_w;
  logic [20:0] detect_fp_pw;
  logic        detect_detected;
  logic [17:0] detect_cycles;

  // Update queue and updates in flight
  // Below three lanes the queue is kept in age order, and the first-in
  // first-out registers are left without driver or load.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  queue_ue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  queue_count;
  logic        queue_push;
  logic [1:0]  queue_push_ue;
  logic [1:0]  flight_ue [2];
  logic        flight_head;
  logic [1:0]  flight_count;
  logic        start_now;
  logic [1:0]  start_ue;
  logic [1:0]  start_cooldown;
  logic [3:0]  update_drop;

  // Events of this cycle
  logic        ack_accept;
  logic        ack_stale_block;
  logic        ack_new_block;
  logic [24:0] ack_ramp;
  logic        ack_late;
  logic        ack_now;
  logic        commit_now;
  logic        cancel_now;
  logic        writeback_now;
  logic        register_write_global;
  logic [3:0]  restart;
  logic [3:0]  commit_new;
  logic [3:0]  commit_current;
  logic [3:0]  recentre_now;
  logic [3:0]  capture_now;
  logic [3:0]  done_for;
  logic [3:0]  cancel_for;
  logic [3:0]  commit_stale;
  logic [2:0]  outstanding_next [4];
  logic [2:0]  stale_count_next [4];

  // Decode register writes
  assign register_write_global = reg_wr_en && reg_wr_addr[7:4] == 4'h0;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_idft_shift <= '0;
      alpha <= '0;
      beta <= '0;
      cfg_fp_shift <= '0;
      cfg_det_shift <= '0;
      recentre_threshold <= '0;
    end else if (register_write_global) begin
      case (reg_wr_addr[3:0])
        4'h0: cfg_idft_shift <= reg_wr_data[3:0];
        4'h1: begin
          alpha <= reg_wr_data[3:0];
          beta <= reg_wr_data[7:4];
        end
        4'h2: begin
          cfg_fp_shift <= reg_wr_data[3:0];
          cfg_det_shift <= reg_wr_data[7:4];
        end
        4'h3: recentre_threshold <= reg_wr_data[8:0];
        default: ;
      endcase
    end
  end

  assign ack_now = job_state == CLASSIFY_ACK_NEW
                 || (job_state == CLASSIFY_DECIDE && job_has_current
                     && (job_difference == 16'd0 || job_difference[15]));
  assign ack_new_block = job_state == CLASSIFY_ACK_NEW;
  assign ack_late = !ack_new_block && !(job_difference == 16'd0 && !job_closed);
  assign ack_accept = ack_now && !ack_late;
  assign ack_stale_block = !ack_new_block && job_stale;
  assign ack_ramp = ack_new_block ? multiply_sum : job_current_ramp;

  assign commit_now = blk_end && pending_active;
  assign cancel_now = cls_cancel && pending_active;
  assign writeback_now = job_state == TRACK_WRITE;

  for (genvar u = 0; u < 4; u++) begin : g_event
    assign restart[u] = reg_wr_en && reg_wr_addr[7:4] == 4'(u + 1)
                      && (reg_wr_addr[3:0] == 4'h2 || reg_wr_addr[3:0] == 4'h3);
    assign commit_new[u] = commit_now && pending_new && pending_ue == 2'(u);
    assign commit_current[u] = commit_now && !pending_new && pending_ue == 2'(u);
    assign recentre_now[u] = writeback_now && job_recentre && track_ue == 2'(u);
    assign done_for[u] = blk_done && done_ue == 2'(u);
    assign cancel_for[u] = cancel_now && pending_ue == 2'(u);

    // A re-centre in the same cycle also makes the committing block stale.
    assign commit_stale[u] = recentre_now[u]
                           || (stale_count[u] == outstanding[u] && stale_count[u] != 3'd0);

    assign capture_now[u] = (commit_new[u] && has_current[u] && !closed[u])
                          || (close_pending[u] && outstanding[u] == 3'd0);
  end

  for (genvar u = 0; u < 4; u++) begin : g_ue
    logic setting_enable;
    logic setting_clock;
    logic track_enable;
    logic track_clock;
    logic occasion_enable;
    logic occasion_clock;
    logic record_enable;
    logic record_clock;
    logic write_here;
    logic first_commit;
    logic [3:0] port_bit;
    logic [3:0] seen_after;
    logic [63:0] clear_bits;
    logic [63:0] set_bits;
    logic [3:0] captured_ports;
    logic [2:0] done_step;
    logic [2:0] cancel_step;
    logic [2:0] stale_done_step;
    logic [2:0] stale_cancel_step;
    logic         ue_enable_register;
    logic [24:0]  zc_step_register;
    logic [24:0]  arrival_setting_register;
    logic [23:0]  rate_setting_register;
    logic [24:0]  arrival_register;
    logic [23:0]  rate_register;
    logic [15:0]  track_occasion_register;
    logic [24:0]  ramp_base_register;
    logic [23:0]  ramp_drift_register;
    logic [15:0]  base_occasion_register;
    logic [15:0]  current_occasion_register;
    logic [24:0]  current_ramp_register;
    logic [31:0]  current_time_register;
    logic [15:0]  record_occasion_register;
    logic [24:0]  record_ramp_register;
    logic [31:0]  record_time_register;
    logic [63:0]  record_mask_register;
    logic [3:0]   record_ports_register;
    logic         rst_ue;

    // Register the reset again for the UE's own registers
    always_ff @(posedge clk) begin
      rst_ue <= rst_in;
    end

    assign write_here = reg_wr_en && reg_wr_addr[7:4] == 4'(u + 1);
    assign first_commit = commit_new[u] && !has_current[u];
    assign port_bit = 4'd1 << pending_port;
    assign seen_after = ports_seen[u] | port_bit;

    // Store the settings of the UE
    assign setting_enable = rst_ue | write_here;

    clock_gate u_gate_setting (
      .clk       (clk),
      .enable    (setting_enable),
      .test_mode (test_mode),
      .gclk      (setting_clock)
    );

    always_ff @(posedge setting_clock) begin
      if (rst_ue) begin
        ue_enable_register <= 1'b0;
        zc_step_register <= '0;
        arrival_setting_register <= '0;
        rate_setting_register <= '0;
      end else begin
        case (reg_wr_addr[3:0])
          4'h0: ue_enable_register <= reg_wr_data[0];
          4'h1: zc_step_register <= reg_wr_data;
          4'h2: arrival_setting_register <= reg_wr_data;
          4'h3: rate_setting_register <= reg_wr_data[23:0];
          default: ;
        endcase
      end
    end

    assign ue_enable[u] = ue_enable_register;
    assign zc_step[u] = zc_step_register;
    assign arrival_setting[u] = arrival_setting_register;
    assign rate_setting[u] = rate_setting_register;

    // Update the track and the ramp alignment
    assign track_enable = rst_ue | restart[u] | first_commit | (writeback_now && track_ue == 2'(u));

    clock_gate u_gate_track (
      .clk       (clk),
      .enable    (track_enable),
      .test_mode (test_mode),
      .gclk      (track_clock)
    );

    always_ff @(posedge track_clock) begin
      if (rst_ue) begin
        arrival_register <= '0;
        rate_register <= '0;
        track_occasion_register <= '0;
        ramp_base_register <= '0;
        ramp_drift_register <= '0;
        base_occasion_register <= '0;
      end else if (restart[u]) begin
        if (reg_wr_addr[0]) begin
          arrival_register <= arrival_setting[u];
          ramp_base_register <= arrival_setting[u];
          rate_register <= reg_wr_data[23:0];
          ramp_drift_register <= reg_wr_data[23:0];
        end else begin
          arrival_register <= reg_wr_data;
          ramp_base_register <= reg_wr_data;
          rate_register <= rate_setting[u];
          ramp_drift_register <= rate_setting[u];
        end
      end else if (first_commit) begin
        track_occasion_register <= pending_occasion;
        base_occasion_register <= pending_occasion;
      end else begin
        arrival_register <= job_new_arrival;
        rate_register <= job_new_rate;
        track_occasion_register <= job_update_occasion;
        if (job_recentre) begin
          ramp_base_register <= job_new_arrival;
          ramp_drift_register <= job_new_rate;
          base_occasion_register <= job_update_occasion;
        end
      end
    end

    assign arrival[u] = arrival_register;
    assign rate[u] = rate_register;
    assign track_occasion[u] = track_occasion_register;
    assign ramp_base[u] = ramp_base_register;
    assign ramp_drift[u] = ramp_drift_register;
    assign base_occasion[u] = base_occasion_register;

    // Start the current occasion
    assign occasion_enable = rst_ue | commit_new[u];

    clock_gate u_gate_occasion (
      .clk       (clk),
      .enable    (occasion_enable),
      .test_mode (test_mode),
      .gclk      (occasion_clock)
    );

    always_ff @(posedge occasion_clock) begin
      if (rst_ue) begin
        current_occasion_register <= '0;
        current_ramp_register <= '0;
        current_time_register <= '0;
      end else begin
        current_occasion_register <= pending_occasion;
        current_ramp_register <= pending_ramp;
        current_time_register <= occ_time;
      end
    end

    assign current_occasion[u] = current_occasion_register;
    assign current_ramp[u] = current_ramp_register;
    assign current_time[u] = current_time_register;

    // Capture a closed occasion for its update
    assign captured_ports = slot_valid[u][current_occasion[u][3:0] * 4 +: 4];
    assign record_enable = rst_ue | capture_now[u];

    clock_gate u_gate_record (
      .clk       (clk),
      .enable    (record_enable),
      .test_mode (test_mode),
      .gclk      (record_clock)
    );

    always_ff @(posedge record_clock) begin
      if (rst_ue) begin
        record_occasion_register <= '0;
        record_ramp_register <= '0;
        record_time_register <= '0;
        record_mask_register <= '0;
        record_ports_register <= '0;
      end else begin
        record_occasion_register <= current_occasion[u];
        record_ramp_register <= current_ramp[u];
        record_time_register <= current_time[u];
        record_mask_register <= slot_valid[u];
        record_ports_register <= captured_ports;
      end
    end

    assign record_occasion[u] = record_occasion_register;
    assign record_ramp[u] = record_ramp_register;
    assign record_time[u] = record_time_register;
    assign record_mask[u] = record_mask_register;
    assign record_ports[u] = record_ports_register;

    // Open and close occasions
    always_ff @(posedge clk) begin
      if (rst_ue) begin
        has_current[u] <= 1'b0;
        closed[u] <= 1'b0;
        close_pending[u] <= 1'b0;
        ports_seen[u] <= '0;
        ue_stale[u] <= 1'b0;
      end else if (restart[u]) begin
        has_current[u] <= 1'b0;
        closed[u] <= 1'b0;
        close_pending[u] <= 1'b0;
        ports_seen[u] <= '0;
        ue_stale[u] <= 1'b0;
      end else if (commit_new[u]) begin
        has_current[u] <= 1'b1;
        closed[u] <= 1'b0;
        close_pending[u] <= 1'b0;
        ports_seen[u] <= commit_stale[u] ? 4'd0 : port_bit;
        ue_stale[u] <= commit_stale[u];
      end else begin
        // An occasion closes once all four ports were taken well formed.
        if (commit_current[u] && !commit_stale[u] && seen_after == 4'hf) begin
          closed[u] <= 1'b1;
          close_pending[u] <= 1'b1;
        end else if (cfg_close && has_current[u] && !closed[u]) begin
          closed[u] <= 1'b1;
          close_pending[u] <= 1'b1;
        end else if (capture_now[u]) begin
          close_pending[u] <= 1'b0;
        end

        if (recentre_now[u]) begin
          ports_seen[u] <= '0;
        end else if (commit_current[u] && !commit_stale[u]) begin
          ports_seen[u] <= seen_after;
        end

        if (recentre_now[u] && current_occasion[u] != job_update_occasion) begin
          ue_stale[u] <= 1'b1;
        end
      end
    end

    // Set and clear slot valid bits
    for (genvar s = 0; s < 16; s++) begin : g_slot
      assign clear_bits[s * 4 +: 4] = {4{commit_new[u] && pending_clear[s]}};
    end

    assign set_bits = (done_for[u] && stale_count[u] == 3'd0)
                    ? 64'd1 << {done_slot, done_port}
                    : 64'd0;

    always_ff @(posedge clk) begin
      if (rst_ue || restart[u] || recentre_now[u]) begin
        slot_valid[u] <= '0;
      end else begin
        slot_valid[u] <= (slot_valid[u] & ~clear_bits) | set_bits;
      end
    end

    // Count blocks in flight, the oldest ones stale
    assign done_step = {2'b0, done_for[u]};
    assign cancel_step = {2'b0, cancel_for[u]};
    assign stale_done_step = {2'b0, done_for[u] && stale_count[u] != 3'd0};
    assign stale_cancel_step = {2'b0, cancel_for[u] && stale_count[u] == outstanding[u]};

    always_comb begin
      outstanding_next[u] = outstanding[u] - done_step - cancel_step;
      stale_count_next[u] = stale_count[u] - stale_done_step - stale_cancel_step;
      if (ack_accept && job_ue == 2'(u)) begin
        outstanding_next[u] = outstanding_next[u] + 3'd1;
        if (ack_stale_block) begin
          stale_count_next[u] = stale_count_next[u] + 3'd1;
        end
      end
      if (recentre_now[u]) begin
        stale_count_next[u] = outstanding_next[u];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_ue) begin
        outstanding[u] <= '0;
        stale_count[u] <= '0;
      end else begin
        outstanding[u] <= outstanding_next[u];
        stale_count[u] <= stale_count_next[u];
      end
    end

    // Follow waiting, queued and running updates
    always_ff @(posedge clk) begin
      if (rst_ue) begin
        capture_ready[u] <= 1'b0;
        queued[u] <= 1'b0;
        in_flight[u] <= 1'b0;
      end else begin
        if (capture_now[u] && captured_ports != 4'd0) begin
          capture_ready[u] <= 1'b1;
        end else if ((queue_push && queue_push_ue == 2'(u)) || update_drop[u]) begin
          capture_ready[u] <= 1'b0;
        end

        // Below three lanes the least recent choice must see every occasion
        // captured in one cycle, so each is queued as it is captured.
        if (LANES < 3 && capture_now[u] && captured_ports != 4'd0) begin
          queued[u] <= 1'b1;
        end else if (LANES >= 3 && queue_push && queue_push_ue == 2'(u) && !update_drop[u]) begin
          queued[u] <= 1'b1;
        end else if ((start_now && start_ue == 2'(u)) || update_drop[u]) begin
          queued[u] <= 1'b0;
        end

        if (start_now && start_ue == 2'(u)) begin
          in_flight[u] <= 1'b1;
        end else if (writeback_now && track_ue == 2'(u)) begin
          in_flight[u] <= 1'b0;
        end
      end
    end

    assign ue_hold[u] = capture_ready[u] | queued[u] | in_flight[u];
  end

  // Remember the block that the parser holds
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_active <= 1'b0;
      pending_ue <= '0;
      pending_port <= '0;
      pending_new <= 1'b0;
      pending_occasion <= '0;
      pending_ramp <= '0;
    end else if (ack_accept) begin
      pending_active <= 1'b1;
      pending_ue <= job_ue;
      pending_port <= job_port;
      pending_new <= ack_new_block;
      pending_occasion <= job_occasion;
      pending_ramp <= ack_ramp;
    end else if (commit_now || cancel_now) begin
      pending_active <= 1'b0;
    end
  end

  // Answer the parser
  always_ff @(posedge clk) begin
    if (rst) begin
      cls_ack <= 1'b0;
      cls_late <= 1'b0;
      cls_new <= 1'b0;
      cls_stale <= 1'b0;
      cls_ramp <= '0;
      cls_zc <= '0;
    end else begin
      cls_ack <= ack_now;
      if (ack_now) begin
        cls_late <= ack_late;
        cls_new <= ack_new_block;
        cls_stale <= ack_stale_block;
        cls_ramp <= ack_ramp;
        cls_zc <= job_zc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_state <= JOB_IDLE;
    end else begin
      case (job_state)
        JOB_IDLE:
          if (detect_pending) begin
            job_state <= TRACK_READ;
          end else if (cls_req) begin
            job_state <= CLASSIFY_READ;
          end
        CLASSIFY_READ:
          job_state <= CLASSIFY_DIFFERENCE;
        CLASSIFY_DIFFERENCE:
          job_state <= CLASSIFY_DECIDE;
        CLASSIFY_DECIDE:
          // A new occasion waits until the UE has nothing in flight, and
          // retries from idle so that track updates can run meanwhile.
          if (ack_now) begin
            job_state <= CLASSIFY_SETTLE;
          end else if (job_quiet) begin
            job_state <= CLASSIFY_MULTIPLY_LOAD;
          end else begin
            job_state <= JOB_IDLE;
          end
        CLASSIFY_MULTIPLY_LOAD:
          job_state <= CLASSIFY_MULTIPLY;
        CLASSIFY_MULTIPLY:
          if (multiply_done) begin
            job_state <= CLASSIFY_ACK_NEW;
          end
        CLASSIFY_ACK_NEW:
          job_state <= CLASSIFY_SETTLE;
        CLASSIFY_SETTLE:
          job_state <= JOB_IDLE;
        TRACK_READ:
          job_state <= TRACK_MULTIPLY_LOAD;
        TRACK_MULTIPLY_LOAD:
          job_state <= TRACK_MULTIPLY;
        TRACK_MULTIPLY:
          if (multiply_done) begin
            job_state <= TRACK_RESIDUAL;
          end
        TRACK_RESIDUAL:
          job_state <= TRACK_SHIFT;
        TRACK_SHIFT:
          job_state <= TRACK_APPLY;
        TRACK_APPLY:
          job_state <= TRACK_SATURATE;
        TRACK_SATURATE:
          job_state <= TRACK_MAGNITUDE;
        TRACK_MAGNITUDE:
          job_state <= TRACK_COMPARE;
        TRACK_COMPARE:
          job_state <= TRACK_WRITE;
        default:
          job_state <= JOB_IDLE;
      endcase
    end
  end

  // Read the UE for a classification
  always_ff @(posedge clk) begin
    if (job_state == JOB_IDLE && !detect_pending && cls_req) begin
      job_ue <= cls_ue;
      job_port <= cls_port;
      job_occasion <= cls_occ;
    end

    if (job_state == CLASSIFY_READ) begin
      job_current <= current_occasion[job_ue];
      job_has_current <= has_current[job_ue];
      job_closed <= closed[job_ue];
      job_current_ramp <= current_ramp[job_ue];
      job_stale <= ue_stale[job_ue];
      job_zc <= zc_step[job_ue];
    end

    if (job_state == CLASSIFY_DIFFERENCE) begin
      job_difference <= job_occasion - job_current;
      job_quiet <= outstanding[job_ue] == 3'd0 && !close_pending[job_ue];
    end
  end

  // Find the slots that a new occasion makes not valid
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_clear <= '0;
    end else if (job_state == CLASSIFY_MULTIPLY_LOAD) begin
      if (!job_has_current || job_difference[15:4] != 12'd0) begin
        pending_clear <= 16'hffff;
      end else begin
        pending_clear <= rotate_left((16'd1 << job_difference[3:0]) - 16'd1, job_current[3:0] + 4'd1);
      end
    end
  end

  function automatic logic [15:0] rotate_left(input logic [15:0] value, input logic [3:0] amount);
    return (value << amount) | (value >> (5'd16 - {1'b0, amount}));
  endfunction

  // Load the shared multiplier, whose sixteen shift-and-add steps give
  // base + operand * count modulo 2^25.
  always_comb begin
    multiply_load = 1'b0;
    multiply_base = ramp_base[job_ue];
    multiply_operand = {ramp_drift[job_ue][23], ramp_drift[job_ue]};
    multiply_count_in = job_has_current ? job_occasion - base_occasion[job_ue] : 16'd0;
    if (job_state == CLASSIFY_MULTIPLY_LOAD) begin
      multiply_load = 1'b1;
    end else if (job_state == TRACK_MULTIPLY_LOAD) begin
      multiply_load = 1'b1;
      multiply_base = job_arrival;
      multiply_operand = {job_rate[23], job_rate};
      multiply_count_in = job_update_occasion - job_track_occasion;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_steps <= '0;
    end else if (multiply_load) begin
      multiply_steps <= 5'd16;
    end else if (multiply_steps != 5'd0) begin
      multiply_steps <= multiply_steps - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_load) begin
      multiply_sum <= multiply_base;
      multiply_shifted <= multiply_operand;
      multiply_count <= multiply_count_in;
    end else if (multiply_steps != 5'd0) begin
      if (multiply_count[0]) begin
        multiply_sum <= multiply_sum + multiply_shifted;
      end
      multiply_shifted <= multiply_shifted << 1;
      multiply_count <= multiply_count >> 1;
    end
  end

  assign multiply_done = multiply_steps == 5'd1;

  // Hold the detector result
  always_ff @(posedge clk) begin
    if (rst) begin
      detect_pending <= 1'b0;
    end else if (det_valid) begin
      detect_pending <= 1'b1;
    end else if (writeback_now) begin
      detect_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (det_valid) begin
      detect_peak_w <= det_peak_w;
      detect_peak_pw <= det_peak_pw;
      detect_hyp <= det_hyp;
      detect_noise <= det_noise;
      detect_fp_w <= det_fp_w;
      detect_fp_pw <= det_fp_pw;
      detect_detected <= det_detected;
      detect_cycles <= det_cycles;
    end
  end

  // Step through prediction, residual, gains and re-centring
  always_ff @(posedge clk) begin
    case (job_state)
      TRACK_READ: begin
        track_ue <= flight_ue[flight_head];
        job_arrival <= arrival[flight_ue[flight_head]];
        job_rate <= rate[flight_ue[flight_head]];
        job_track_occasion <= track_occasion[flight_ue[flight_head]];
        job_update_occasion <= record_occasion[flight_ue[flight_head]];
        job_update_ramp <= record_ramp[flight_ue[flight_head]];
      end
      TRACK_MULTIPLY_LOAD: begin
        job_measurement <= job_update_ramp + {{3'b000, detect_fp_w} - 9'd32, 16'd0};
      end
      TRACK_RESIDUAL: begin
        job_residual <= job_measurement - multiply_sum;
      end
      TRACK_SHIFT: begin
        job_arrival_step <= $signed(job_residual) >>> alpha;
        job_rate_step <= $signed(job_residual) >>> beta;
      end
      TRACK_APPLY: begin
        job_new_arrival <= detect_detected ? multiply_sum + job_arrival_step : multiply_sum;
        job_rate_sum <= {{2{job_rate[23]}}, job_rate} + {job_rate_step[24], job_rate_step};
      end
      TRACK_SATURATE: begin
        if (!detect_detected) begin
          job_new_rate <= job_rate;
        end else if (job_rate_sum[25:23] == 3'b000 || job_rate_sum[25:23] == 3'b111) begin
          job_new_rate <= job_rate_sum[23:0];
        end else if (job_rate_sum[25]) begin
          job_new_rate <= 24'h800000;
        end else begin
          job_new_rate <= 24'h7fffff;
        end
        job_offset <= job_new_arrival - job_update_ramp;
      end
      TRACK_MAGNITUDE: begin
        job_offset_magnitude <= job_offset[24] ? 25'd0 - job_offset : job_offset;
      end
      TRACK_COMPARE: begin
        job_recentre <= job_offset_magnitude > {recentre_threshold, 16'd0};
      end
      default: ;
    endcase
  end

  // Report from the write-back cycle
  assign rpt_push = writeback_now;
  assign rpt_ue = track_ue;
  assign rpt_ports = record_ports[track_ue];
  assign rpt_detected = detect_detected;
  assign rpt_recentred = job_recentre;
  assign rpt_occasion = job_update_occasion;
  assign rpt_timestamp = record_time[track_ue];
  assign rpt_arrival = job_new_arrival;
  assign rpt_rate = job_new_rate;
  assign rpt_hyp = detect_hyp;
  assign rpt_peak_w = detect_peak_w;
  assign rpt_fp_w = detect_fp_w;
  assign rpt_peak_pw = detect_peak_pw;
  assign rpt_cycles = detect_cycles;
  assign rpt_fp_pw = detect_fp_pw;
  assign rpt_noise = detect_noise;
  assign rpt_cut = cut_count;
  assign rpt_dropped = dropped_count;

  // Queue captured occasions in order, lowest UE first on a tie
  always_comb begin
    queue_push = 1'b0;
    queue_push_ue = '0;
    for (int u = 3; u >= 0; u--) begin
      if (capture_ready[u]) begin
        queue_push = 1'b1;
        queue_push_ue = 2'(u);
      end
    end
  end

  // Start an update only with a report entry free for it and for the one
  // still in flight, so a result never waits.
  if (LANES < 3) begin : g_deadline
    // Below three lanes four updates outlast an occasion. An update that could
    // not end before its UE's next occasion is due is dropped instead of run.
    localparam int SOUNDING_PERIOD = 352500;
    localparam int UPDATE_SPAN = (LANES == 1) ? 198207 : 99890;
    localparam int DEADLINE = SOUNDING_PERIOD - UPDATE_SPAN;

    // The subtract and the compare are registered, so the compare looks two
    // cycles back and uses a limit two cycles short.
    localparam logic [23:0] LIMIT = 24'(DEADLINE - 2);

    logic [23:0] cycle_count;
    logic [23:0] header_cycle;
    logic        header_enable;
    logic        header_clock;
    logic [23:0] record_start [4];
    logic [3:0]  expired;
    logic [3:0]  eligible;
    logic [3:0]  older [4];
    logic [3:0]  least_recent;

    // Count core cycles
    always_ff @(posedge clk) begin
      if (rst) begin
        cycle_count <= '0;
      end else begin
        cycle_count <= cycle_count + 24'd1;
      end
    end

    // Latch the count as the header of a first block is taken
    assign header_enable = rst | (cls_ack && cls_new);

    clock_gate u_gate_header (
      .clk       (clk),
      .enable    (header_enable),
      .test_mode (test_mode),
      .gclk      (header_clock)
    );

    always_ff @(posedge header_clock) begin
      if (rst) begin
        header_cycle <= '0;
      end else begin
        header_cycle <= cycle_count;
      end
    end

    for (genvar u = 0; u < 4; u++) begin : g_timer
      logic        current_enable;
      logic        current_clock;
      logic [23:0] current_start;
      logic [23:0] current_elapsed;
      logic        current_over;
      logic        current_expired;
      logic [23:0] current_elapsed_next;
      logic        current_over_next;
      logic        current_expired_next;
      logic        record_enable;
      logic        record_clock;
      logic [23:0] record_start_register;
      logic [23:0] record_elapsed;
      logic        record_over;
      logic        record_expired;
      logic        rst_timer;

      // Register the reset again for the timer's own registers
      always_ff @(posedge clk) begin
        rst_timer <= rst_in;
      end

      // Start timing the current occasion
      assign current_enable = rst_timer | commit_new[u];

      clock_gate u_gate_current (
        .clk       (clk),
        .enable    (current_enable),
        .test_mode (test_mode),
        .gclk      (current_clock)
      );

      always_ff @(posedge current_clock) begin
        if (rst_timer) begin
          current_start <= '0;
        end else begin
          current_start <= header_cycle;
        end
      end

      // Age the current occasion
      // The expired flag holds once set, so a count that wraps while an
      // occasion stays open cannot bring its update back.
      assign current_elapsed_next = cycle_count - current_start;
      assign current_over_next = current_elapsed > LIMIT;
      assign current_expired_next = current_expired | current_over;

      always_ff @(posedge clk) begin
        if (rst_timer || commit_new[u]) begin
          current_elapsed <= '0;
          current_over <= 1'b0;
          current_expired <= 1'b0;
        end else begin
          current_elapsed <= current_elapsed_next;
          current_over <= current_over_next;
          current_expired <= current_expired_next;
        end
      end

      // Carry the age over with the captured occasion
      assign record_enable = rst_timer | capture_now[u];

      clock_gate u_gate_record (
        .clk       (clk),
        .enable    (record_enable),
        .test_mode (test_mode),
        .gclk      (record_clock)
      );

      always_ff @(posedge record_clock) begin
        if (rst_timer) begin
          record_start_register <= '0;
        end else begin
          record_start_register <= current_start;
        end
      end

      always_ff @(posedge clk) begin
        if (rst_timer) begin
          record_elapsed <= '0;
          record_over <= 1'b0;
          record_expired <= 1'b0;
        end else if (capture_now[u]) begin
          record_elapsed <= current_elapsed_next;
          record_over <= current_over_next;
          record_expired <= current_expired_next;
        end else begin
          record_elapsed <= cycle_count - record_start_register;
          record_over <= record_elapsed > LIMIT;
          record_expired <= record_expired | record_over;
        end
      end

      assign record_start[u] = record_start_register;
      assign expired[u] = record_expired | record_over;
    end

    // Drop a waiting update past its deadline
    assign update_drop = (capture_ready | queued) & expired;
    assign eligible = queued & ~expired;

    // Keep the UEs in order of their last update
    // Row u marks the UEs updated less recently than UE u. A start fills its
    // own row and clears its column in the others. Out of reset UE 0 counts
    // as the least recently updated.
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int u = 0; u < 4; u++) begin
          older[u] <= 4'((1 << u) - 1);
        end
      end else if (start_now) begin
        for (int u = 0; u < 4; u++) begin
          if (start_ue == 2'(u)) begin
            older[u] <= ~(4'd1 << u);
          end else begin
            older[u][start_ue] <= 1'b0;
          end
        end
      end
    end

    // Start the update in time whose UE waited longest since its last one
    for (genvar u = 0; u < 4; u++) begin : g_least_recent
      assign least_recent[u] = eligible[u] && (older[u] & eligible) == 4'd0;
    end

    always_comb begin
      start_ue = '0;
      for (int u = 3; u >= 0; u--) begin
        if (least_recent[u]) begin
          start_ue = 2'(u);
        end
      end
    end

    assign start_now = eligible != 4'd0 && array_ready && start_cooldown == 2'd0
                     && flight_count != 2'd2 && {1'b0, flight_count} < rpt_free;

    assign queue_count = 3'(queued[0]) + 3'(queued[1]) + 3'(queued[2]) + 3'(queued[3]);

    property update_starts_in_time;
      @(posedge clk) disable iff (rst !== 1'b0)
        start_now |-> cycle_count - record_start[start_ue] <= 24'(DEADLINE);
    endproperty
    assert property (update_starts_in_time);

    property one_least_recent_update;
      @(posedge clk) disable iff (rst !== 1'b0) $onehot0(least_recent);
    endproperty
    assert property (one_least_recent_update);

`ifndef SYNTHESIS
    // Time each update from its start to the first cycle that could start the next
    logic        span_open;
    logic        span_busy;
    logic [23:0] span_start;

    always_ff @(posedge clk) begin
      if (rst) begin
        span_open <= 1'b0;
        span_busy <= 1'b0;
      end else if (start_now) begin
        span_open <= 1'b1;
        span_busy <= 1'b0;
        span_start <= cycle_count;
      end else if (span_open && !array_ready) begin
        span_busy <= 1'b1;
      end else if (span_open && span_busy && array_ready) begin
        span_open <= 1'b0;
      end
    end

    update_span_exact : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      span_open && span_busy && array_ready && !start_now |-> cycle_count - span_start == 24'(UPDATE_SPAN));
`endif
  end else begin : g_fifo
    assign update_drop = '0;
    assign start_ue = queue_ue[queue_head];
    assign start_now = queue_count != 3'd0 && array_ready && start_cooldown == 2'd0
                     && flight_count != 2'd2 && {1'b0, flight_count} < rpt_free;

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_head <= '0;
        queue_tail <= '0;
        queue_count <= '0;
      end else begin
        if (queue_push) begin
          queue_tail <= queue_tail + 2'd1;
        end
        if (start_now) begin
          queue_head <= queue_head + 2'd1;
        end
        queue_count <= queue_count + {2'b0, queue_push} - {2'b0, start_now};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int i = 0; i < 4; i++) begin
          queue_ue[i] <= '0;
        end
      end else if (queue_push) begin
        queue_ue[queue_tail] <= queue_push_ue;
      end
    end
  end

  // Follow the updates in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_head <= 1'b0;
      flight_count <= '0;
      start_cooldown <= '0;
    end else begin
      if (writeback_now) begin
        flight_head <= !flight_head;
      end
      flight_count <= flight_count + {1'b0, start_now} - {1'b0, writeback_now};

      // Give the array time to drop array_ready after a start.
      if (start_now) begin
        start_cooldown <= 2'd3;
      end else if (start_cooldown != 2'd0) begin
        start_cooldown <= start_cooldown - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_ue[0] <= '0;
      flight_ue[1] <= '0;
    end else if (start_now) begin
      flight_ue[flight_head ^ flight_count[0]] <= start_ue;
    end
  end

  // Launch the update
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_start <= 1'b0;
      upd_ue <= '0;
      upd_newest <= '0;
      upd_mask <= '0;
    end else begin
      upd_start <= start_now;
      if (start_now) begin
        upd_ue <= start_ue;
        upd_newest <= record_occasion[start_ue][3:0];
        upd_mask <= record_mask[start_ue];
      end
    end
  end

  // An open occasion also counts as work, since a configuration packet
  // samples this flag in the cycle that it asks for the close.
  always_ff @(posedge clk) begin
    if (rst) begin
      track_idle <= 1'b0;
    end else begin
      track_idle <= job_state == JOB_IDLE && !detect_pending && !pending_active
                  && (has_current & ~closed) == 4'd0
                  && capture_ready == 4'd0 && queue_count == 3'd0 && flight_count == 2'd0
                  && close_pending == 4'd0
                  && outstanding[0] == 3'd0 && outstanding[1] == 3'd0
                  && outstanding[2] == 3'd0 && outstanding[3] == 3'd0;
    end
  end

  property result_not_overrun;
    @(posedge clk) disable iff (rst !== 1'b0) det_valid |-> !detect_pending;
  endproperty
  assert property (result_not_overrun);

  property result_has_update;
    @(posedge clk) disable iff (rst !== 1'b0) det_valid |-> flight_count != 2'd0;
  endproperty
  assert property (result_has_update);

  property done_has_block;
    @(posedge clk) disable iff (rst !== 1'b0) blk_done |-> outstanding[done_ue] != 3'd0;
  endproperty
  assert property (done_has_block);

  property stale_done_counted;
    @(posedge clk) disable iff (rst !== 1'b0) (blk_done && done_stale) |-> stale_count[done_ue] != 3'd0;
  endproperty
  assert property (stale_done_counted);

  property done_in_current_slot;
    @(posedge clk) disable iff (rst !== 1'b0)
      (blk_done && stale_count[done_ue] == 3'd0) |-> done_slot == current_occasion[done_ue][3:0];
  endproperty
  assert property (done_in_current_slot);

  property capture_only_when_free;
    @(posedge clk) disable iff (rst !== 1'b0) (capture_now != 4'd0) |-> (capture_now & ue_hold) == 4'd0;
  endproperty
  assert property (capture_only_when_free);

  property new_occasion_with_nothing_in_flight;
    @(posedge clk) disable iff (rst !== 1'b0) (commit_now && pending_new) |-> outstanding[pending_ue] == 3'd1;
  endproperty
  assert property (new_occasion_with_nothing_in_flight);

  property parser_events_need_block;
    @(posedge clk) disable iff (rst !== 1'b0) (blk_end || cls_cancel) |-> pending_active;
  endproperty
  assert property (parser_events_need_block);

endmodule
