// Doppler array

module doppler_array #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_in,
  input  logic             test_mode,

  input  logic             upd_start,
  input  logic [1:0]       upd_ue,
  input  logic [3:0]       upd_newest,
  input  logic [63:0]      upd_mask,
  output logic             array_ready,
  output logic             array_idle,

  output logic             ld_valid,
  output logic [1:0]       ld_ue,
  output logic [5:0]       ld_w,
  input  logic             bus_valid,
  input  logic [2047:0]    bus_data,

  input  logic             banks_ready,
  input  logic             build_busy,
  output logic             pass_build_start,
  output logic [1:0]       pass_build_pass,
  input  logic             pass_build_done,
  input  logic [LANES-1:0] bank_wr_en,
  input  logic [6:0]       bank_wr_addr,
  input  logic [63:0]      bank_wr_data,

  output logic             scan_start,
  output logic [17:0]      scan_cycles,
  input  logic             scan_busy,
  input  logic             profile_rd_en,
  input  logic [5:0]       profile_rd_addr,
  output logic [27:0]      profile_rd_data
);

  // Register the reset beside the unit
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  localparam int HYPOTHESES = (LANES == 2 || LANES == 4) ? 24 : 32;
  localparam int PASSES = (LANES == 1) ? 3 : (LANES == 2) ? 2 : 1;
  localparam bit REBUILD = PASSES > 1;

  typedef enum logic [2:0] {
    ARRAY_IDLE,
    ARRAY_BUILD,
    ARRAY_PRIME,
    ARRAY_RUN,
    ARRAY_DRAIN,
    ARRAY_HANDOFF
  } array_state_t;

  array_state_t state;

  // Update request
  logic        accept;
  logic [1:0]  update_ue;
  logic [3:0]  update_newest;
  logic [63:0] update_mask;
  logic [17:0] update_cycles;
  logic        request_clock;

  assign accept = upd_start && array_ready;

  clock_gate u_request_gate (
    .clk      (clk),
    .enable   (accept | rst),
    .test_mode(test_mode),
    .gclk     (request_clock)
  );

  always_ff @(posedge request_clock) begin
    update_ue <= upd_ue;
    update_newest <= upd_newest;
    update_mask <= upd_mask;
  end

  // Count cycles from the request
  always_ff @(posedge clk) begin
    if (rst) begin
      update_cycles <= '0;
    end else if (accept) begin
      update_cycles <= 18'd1;
    end else if (state != ARRAY_IDLE && update_cycles != '1) begin
      update_cycles <= update_cycles + 18'd1;
    end
  end

  // Schedule of bins, hypotheses, ports and steps
  logic       seq_valid;
  logic [5:0] seq_bin;
  logic [4:0] seq_hyp;
  logic [1:0] seq_port;
  logic [2:0] seq_step;
  logic [1:0] pass;
  logic [1:0] result_pass;
  logic [1:0] prime_count;
  logic       bank_built;
  logic [6:0] bins_done;
  logic       last_element;
  logic       load_next;

  assign last_element = seq_valid && seq_bin == 6'd63 && seq_hyp == 5'(HYPOTHESES - 1)
                     && seq_port == 2'd3 && seq_step == 3'd7;

  // Load the next bin to reach the operand register as the selector ends this one. The request
  // reaches the store's pin registers a cycle later, and the operand register four cycles after that.
  assign load_next = seq_valid && seq_bin != 6'd63 && seq_hyp == 5'(HYPOTHESES - 1)
                  && seq_port == 2'd3 && seq_step == 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ARRAY_IDLE;
      seq_valid <= 1'b0;
      seq_bin <= '0;
      seq_hyp <= '0;
      seq_port <= '0;
      seq_step <= '0;
      pass <= '0;
      prime_count <= '0;
      bank_built <= 1'b0;
      ld_valid <= 1'b0;
      ld_w <= '0;
      pass_build_start <= 1'b0;
      scan_start <= 1'b0;
      scan_cycles <= '0;
    end else begin
      ld_valid <= 1'b0;
      pass_build_start <= 1'b0;
      scan_start <= 1'b0;

      if (pass_build_done) begin
        bank_built <= 1'b1;
      end

      if (seq_valid) begin
        seq_step <= seq_step + 3'd1;
        if (seq_step == 3'd7) begin
          seq_port <= seq_port + 2'd1;
          if (seq_port == 2'd3) begin
            seq_hyp <= seq_hyp + 5'd1;
            if (seq_hyp == 5'(HYPOTHESES - 1)) begin
              seq_hyp <= '0;
              seq_bin <= seq_bin + 6'd1;
            end
          end
        end
      end

      if (load_next) begin
        ld_valid <= 1'b1;
        ld_w <= seq_bin + 6'd1;
      end

      case (state)
        ARRAY_IDLE: begin
          if (accept) begin
            pass <= '0;
            if (REBUILD) begin
              state <= ARRAY_BUILD;
              bank_built <= 1'b0;
              pass_build_start <= 1'b1;
            end else begin
              state <= ARRAY_PRIME;
              ld_valid <= 1'b1;
              ld_w <= '0;
              prime_count <= '0;
            end
          end
        end

        // Wait for the banks and for the last pass's profile writes
        ARRAY_BUILD: begin
          if (bank_built && (pass == 2'd0 || bins_done == 7'd64)) begin
            state <= ARRAY_PRIME;
            ld_valid <= 1'b1;
            ld_w <= '0;
            prime_count <= '0;
          end
        end

        // Start the schedule as the first bin reaches the operand register
        ARRAY_PRIME: begin
          prime_count <= prime_count + 2'd1;
          if (prime_count == 2'd3) begin
            state <= ARRAY_RUN;
            seq_valid <= 1'b1;
            seq_bin <= '0;
            seq_hyp <= '0;
            seq_port <= '0;
            seq_step <= '0;
          end
        end

        ARRAY_RUN: begin
          if (last_element) begin
            seq_valid <= 1'b0;
            if (REBUILD && pass != 2'(PASSES - 1)) begin
              state <= ARRAY_BUILD;
              pass <= pass + 2'd1;
              bank_built <= 1'b0;
              pass_build_start <= 1'b1;
            end else begin
              state <= ARRAY_DRAIN;
            end
          end
        end

        ARRAY_DRAIN: begin
          if (bins_done == 7'd64) begin
            state <= ARRAY_HANDOFF;
          end
        end

        // Hand the profile over once the detector is free
        ARRAY_HANDOFF: begin
          if (!scan_busy) begin
            state <= ARRAY_IDLE;
            scan_start <= 1'b1;
            scan_cycles <= (update_cycles == '1) ? update_cycles : update_cycles + 18'd1;
          end
        end

        default: begin
          state <= ARRAY_IDLE;
        end
      endcase
    end
  end

  assign ld_ue = update_ue;
  assign pass_build_pass = pass;
  assign array_ready = state == ARRAY_IDLE && banks_ready && !build_busy;
  assign array_idle = state == ARRAY_IDLE && !build_busy && !scan_busy && !scan_start;

  // Operand register, loaded slot by slot from the bus
  logic [127:0] operand [16];

  for (genvar s = 0; s < 16; s++) begin : g_operand
    logic         operand_clock;
    logic [127:0] slot_data;

    clock_gate u_operand_gate (
      .clk      (clk),
      .enable   (bus_valid | rst),
      .test_mode(test_mode),
      .gclk     (operand_clock)
    );

    always_ff @(posedge operand_clock) begin
      slot_data <= bus_data[128 * s +: 128];
    end

    assign operand[s] = slot_data;
  end

  // Slots of the two ages of this step, and whether they hold data
  // Even ages of one update all fall in slots of one parity, so each multiplier
  // picks from 32 samples and a swap restores the order.
  logic       index_valid;
  logic [4:0] index_hyp;
  logic [1:0] index_port;
  logic [2:0] index_step;
  logic [4:0] index_even;
  logic [4:0] index_odd;
  logic       index_keep_a;
  logic       index_keep_b;
  logic [3:0] slot_a;
  logic [3:0] slot_b;

  assign slot_a = update_newest - {seq_step, 1'b0};
  assign slot_b = slot_a - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
      index_hyp <= '0;
      index_port <= '0;
      index_step <= '0;
      index_even <= '0;
      index_odd <= '0;
      index_keep_a <= 1'b0;
      index_keep_b <= 1'b0;
    end else begin
      index_valid <= seq_valid;
      index_hyp <= seq_hyp;
      index_port <= seq_port;
      index_step <= seq_step;
      index_even <= {update_newest[0] ? slot_b[3:1] : slot_a[3:1], seq_port};
      index_odd <= {update_newest[0] ? slot_a[3:1] : slot_b[3:1], seq_port};
      index_keep_a <= update_mask[{slot_a, seq_port}];
      index_keep_b <= update_mask[{slot_b, seq_port}];
    end
  end

  // Operand selector
  logic [31:0] even_samples [32];
  logic [31:0] odd_samples [32];
  logic [31:0] even_sample;
  logic [31:0] odd_sample;
  logic [31:0] sample_a;
  logic [31:0] sample_b;

  for (genvar m = 0; m < 8; m++) begin : g_pair
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign even_samples[4 * m + p] = operand[2 * m][32 * p +: 32];
      assign odd_samples[4 * m + p] = operand[2 * m + 1][32 * p +: 32];
    end
  end

  assign even_sample = even_samples[index_even];
  assign odd_sample = odd_samples[index_odd];
  assign sample_a = (update_newest[0] ? odd_sample : even_sample) & {32{index_keep_a}};
  assign sample_b = (update_newest[0] ? even_sample : odd_sample) & {32{index_keep_b}};

  logic        select_valid;
  logic [4:0]  select_hyp;
  logic [1:0]  select_port;
  logic [2:0]  select_step;
  logic [63:0] select_operand;
  logic        select_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_hyp <= '0;
      select_port <= '0;
      select_step <= '0;
    end else begin
      select_valid <= index_valid;
      select_hyp <= index_hyp;
      select_port <= index_port;
      select_step <= index_step;
    end
  end

  clock_gate u_select_gate (
    .clk      (clk),
    .enable   (index_valid | rst),
    .test_mode(test_mode),
    .gclk     (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_operand <= {sample_b, sample_a};
  end

  // Carry the operand east to the lanes
  logic        lane_valid;
  logic [4:0]  lane_hyp;
  logic [1:0]  lane_port;
  logic [2:0]  lane_step;
  logic [63:0] lane_operand;
  logic        lane_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_hyp <= '0;
      lane_port <= '0;
      lane_step <= '0;
    end else begin
      lane_valid <= select_valid;
      lane_hyp <= select_hyp;
      lane_port <= select_port;
      lane_step <= select_step;
    end
  end

  clock_gate u_lane_gate (
    .clk      (clk),
    .enable   (select_valid | rst),
    .test_mode(test_mode),
    .gclk     (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_operand <= select_operand;
  end

  // Lanes, each beside its own phasor bank
  logic [27:0] lane_entry [4];
  logic [LANES-1:0] lane_result;
  logic [6:0]  pass_base;

  assign pass_base = 7'(result_pass * LANES * HYPOTHESES);

  // Hold the builder's word for the banks' pin registers
  logic [63:0] bank_write_data;

  always_ff @(posedge clk) begin
    bank_write_data <= bank_wr_data;
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    if (l < LANES) begin : g_used
      logic        bank_ce;
      logic        bank_we;
      logic [6:0]  bank_addr;
      logic [63:0] bank_rdata;
      logic        result_valid;
      logic [20:0] result_power;
      logic [4:0]  result_hyp;

      // Register the bank pins beside the bank
      // A read is at the pins in the select cycle, so its word reaches the multiplier input register in
      // the next cycle as before. Writes reach the bank a cycle after the builder gives them.
      always_ff @(posedge clk) begin
        if (rst) begin
          bank_ce <= 1'b0;
          bank_we <= 1'b0;
        end else begin
          bank_ce <= index_valid | bank_wr_en[l];
          bank_we <= bank_wr_en[l];
        end
        bank_addr <= bank_wr_en[l] ? bank_wr_addr : {index_hyp, index_step[2:1]};
      end

      sram_128x64 u_bank (
        .clk  (clk),
        .ce   (bank_ce),
        .we   (bank_we),
        .addr (bank_addr),
        .wdata(bank_write_data),
        .rdata(bank_rdata)
      );

      doppler_lane #(
        .HYPOTHESES(HYPOTHESES)
      ) u_lane (
        .clk         (clk),
        .rst_in      (rst_in),
        .test_mode   (test_mode),
        .mac_valid   (lane_valid),
        .mac_step    (lane_step),
        .mac_port    (lane_port),
        .mac_hyp     (lane_hyp),
        .mac_operand (lane_operand),
        .phasor_word (bank_rdata),
        .result_valid(result_valid),
        .result_power(result_power),
        .result_hyp  (result_hyp)
      );

      assign lane_result[l] = result_valid;
      assign lane_entry[l] = {pass_base + 7'(l * HYPOTHESES) + 7'(result_hyp), result_power};

`ifndef SYNTHESIS
      // Every multiplier input comes from a bank read of the cycle before
      bank_read_fresh : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        lane_valid |-> $past(bank_ce && !bank_we) && $past(bank_addr) == {lane_hyp, lane_step[2:1]});

      bank_write_apart : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(bank_wr_en[l] && index_valid));
`endif
    end else begin : g_unused
      assign lane_entry[l] = '0;
    end
  end

  // Strongest entry of two, the first on a tie
  function automatic logic [27:0] stronger(logic [27:0] first, logic [27:0] second);
    return (second[20:0] > first[20:0]) ? second : first;
  endfunction

  // Merge the lanes in pairs, then the pairs
  logic        pair_valid;
  logic [27:0] pair_entry [2];
  logic        best_valid;
  logic [27:0] best_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      pair_valid <= &lane_result;
      best_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (&lane_result) begin
      pair_entry[0] <= stronger(lane_entry[0], lane_entry[1]);
      pair_entry[1] <= stronger(lane_entry[2], lane_entry[3]);
    end
    if (pair_valid) begin
      best_entry <= stronger(pair_entry[0], pair_entry[1]);
    end
  end

  // Profile writes, with a compare against the earlier pass after the first
  // result_pass follows pass only once the earlier pass has written every bin.
  logic        compare_read;
  logic        compare_fetch;
  logic        compare_decide;
  logic        write_profile;
  logic        array_ce;
  logic        array_we;
  logic [5:0]  array_addr;
  logic [20:0] earlier_power;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_pass <= '0;
      compare_read <= 1'b0;
      compare_fetch <= 1'b0;
      compare_decide <= 1'b0;
      bins_done <= '0;
      write_profile <= 1'b0;
    end else begin
      compare_read <= best_valid && result_pass != 2'd0;
      compare_fetch <= compare_read;
      compare_decide <= compare_fetch;
      if (state == ARRAY_PRIME) begin
        result_pass <= pass;
        bins_done <= '0;
      end else if ((best_valid && result_pass == 2'd0) || compare_decide) begin
        bins_done <= bins_done + 7'd1;
      end
      if (state == ARRAY_HANDOFF && !scan_busy) begin
        write_profile <= ~write_profile;
      end
    end
  end

  assign array_ce = best_valid || compare_decide;
  assign array_we = (best_valid && result_pass == 2'd0) || (compare_decide && best_entry[20:0] > earlier_power);
  assign array_addr = bins_done[5:0];

  // Register the profile pins, the array on one macro and the detector on the other
  logic        profile_0_ce;
  logic        profile_0_we;
  logic [5:0]  profile_0_addr;
  logic        profile_1_ce;
  logic        profile_1_we;
  logic [5:0]  profile_1_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      profile_0_ce <= 1'b0;
      profile_0_we <= 1'b0;
      profile_1_ce <= 1'b0;
      profile_1_we <= 1'b0;
    end else begin
      profile_0_ce <= write_profile ? profile_rd_en : array_ce;
      profile_0_we <= write_profile ? 1'b0 : array_we;
      profile_1_ce <= write_profile ? array_ce : profile_rd_en;
      profile_1_we <= write_profile ? array_we : 1'b0;
    end
    profile_0_addr <= write_profile ? profile_rd_addr : array_addr;
    profile_1_addr <= write_profile ? array_addr : profile_rd_addr;
  end

  logic [27:0] profile_0_rdata;
  logic [27:0] profile_1_rdata;

  sram_64x28 u_profile_0 (
    .clk  (clk),
    .ce   (profile_0_ce),
    .we   (profile_0_we),
    .addr (profile_0_addr),
    .wdata(best_entry),
    .rdata(profile_0_rdata)
  );

  sram_64x28 u_profile_1 (
    .clk  (clk),
    .ce   (profile_1_ce),
    .we   (profile_1_we),
    .addr (profile_1_addr),
    .wdata(best_entry),
    .rdata(profile_1_rdata)
  );

  // Register each macro's read word beside it
  logic        profile_0_read;
  logic        profile_1_read;
  logic        profile_0_clock;
  logic        profile_1_clock;
  logic [27:0] profile_0_word;
  logic [27:0] profile_1_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      profile_0_read <= 1'b0;
      profile_1_read <= 1'b0;
    end else begin
      profile_0_read <= profile_0_ce & ~profile_0_we;
      profile_1_read <= profile_1_ce & ~profile_1_we;
    end
  end

  clock_gate u_profile_0_gate (
    .clk      (clk),
    .enable   (profile_0_read | rst),
    .test_mode(test_mode),
    .gclk     (profile_0_clock)
  );

  clock_gate u_profile_1_gate (
    .clk      (clk),
    .enable   (profile_1_read | rst),
    .test_mode(test_mode),
    .gclk     (profile_1_clock)
  );

  always_ff @(posedge profile_0_clock) begin
    profile_0_word <= profile_0_rdata;
  end

  always_ff @(posedge profile_1_clock) begin
    profile_1_word <= profile_1_rdata;
  end

  assign earlier_power = write_profile ? profile_1_word[20:0] : profile_0_word[20:0];
  assign profile_rd_data = write_profile ? profile_0_word : profile_1_word;

`ifndef SYNTHESIS
  // Bin held by the operand register
  logic [5:0]    load_bin [4];
  logic [5:0]    operand_bin;
  logic [5:0]    index_bin;
  logic [2047:0] bus_captured;

  always_ff @(posedge clk) begin
    load_bin[0] <= ld_w;
    load_bin[1] <= load_bin[0];
    load_bin[2] <= load_bin[1];
    load_bin[3] <= load_bin[2];
    if (bus_valid) begin
      operand_bin <= load_bin[3];
      bus_captured <= bus_data;
    end
    index_bin <= seq_bin;
  end

  // Every load reaches the operand register four cycles after its address reaches the store's pins,
  // which is a cycle after the request
  load_reaches_operand : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(ld_valid, 4) |-> bus_valid);

  load_not_parked : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    bus_valid |-> $past(ld_valid, 4));

  // A store word that was never written is unknown in four-state simulation,
  // so the capture is compared with ===. The bus is copied only when it is
  // valid, to keep the check cheap.
  for (genvar k = 0; k < 16; k++) begin : g_operand_check
    operand_captured : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(bus_valid) |-> operand[k] === bus_captured[128 * k +: 128]);
  end

  operand_in_time : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    index_valid |-> operand_bin == index_bin);

  lanes_in_step : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    lane_result == {LANES{lane_result[0]}});

  start_when_ready : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    upd_start |-> array_ready);

  profile_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    scan_start |-> !scan_busy);

  // The next entry for the profile comes at least one bin of hypotheses later, so a compare never
  // meets a write of its own bin still on its way to the pins, and needs no bypass or stall.
  profile_compare_alone : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    best_valid |-> !compare_read && !compare_fetch && !compare_decide);

  // The last write of an update reaches the macro before the detector takes it over
  profile_written_before_scan : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    scan_start |-> !profile_0_we && !profile_1_we && !compare_read && !compare_fetch && !compare_decide);
`endif

endmodule
