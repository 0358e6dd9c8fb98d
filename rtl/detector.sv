// Profile detector

module detector (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        test_mode,

  input  logic        scan_start,
  input  logic [17:0] scan_cycles,
  output logic        scan_busy,
  output logic        profile_rd_en,
  output logic [5:0]  profile_rd_addr,
  input  logic [27:0] profile_rd_data,

  input  logic [3:0]  cfg_fp_shift,
  input  logic [3:0]  cfg_det_shift,

  output logic        det_valid,
  output logic [5:0]  det_peak_w,
  output logic [20:0] det_peak_pw,
  output logic [6:0]  det_hyp,
  output logic [20:0] det_noise,
  output logic [5:0]  det_fp_w,
  output logic [20:0] det_fp_pw,
  output logic        det_detected,
  output logic [17:0] det_cycles
);

  // Register the reset beside the unit
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  localparam int LINEAR_WIDTH = 47;
  localparam int SUM_WIDTH = 53;

  typedef enum logic [2:0] {
    DETECT_IDLE,
    DETECT_PEAK,
    DETECT_FLOOR,
    DETECT_THRESHOLD,
    DETECT_FIRST,
    DETECT_REPORT
  } detect_state_t;

  detect_state_t state;

  // Linear value of a packed power
  function automatic logic [LINEAR_WIDTH-1:0] linear(logic [20:0] packed_power);
    return LINEAR_WIDTH'(packed_power[15:0]) << packed_power[20:16];
  endfunction

  // Exponent of a linear power when packed
  function automatic logic [4:0] power_exponent(logic [LINEAR_WIDTH-1:0] power);
    logic [4:0] exponent;
    exponent = '0;
    for (int b = 16; b < LINEAR_WIDTH; b++) begin
      if (power[b]) begin
        exponent = 5'(b - 15);
      end
    end
    return exponent;
  endfunction

  // Read the profile, once for each scan
  logic       read_valid;
  logic       read_second;
  logic [5:0] read_addr;
  logic       read_pending;
  logic       read_pending_second;
  logic [5:0] read_pending_addr;
  logic       read_fetch;
  logic       read_fetch_second;
  logic [5:0] read_fetch_addr;
  logic       read_landed;
  logic       read_landed_second;
  logic [5:0] read_landed_addr;
  logic       drained;
  logic [17:0] cycles;

  logic        entry_valid;
  logic        entry_second;
  logic [5:0]  entry_w;
  logic [27:0] entry;
  logic        linear_valid;
  logic        linear_second;
  logic        linear_first;
  logic [5:0]  linear_w;
  logic [27:0] linear_entry;
  logic [LINEAR_WIDTH-1:0] linear_value;

  assign drained = !read_valid && !read_pending && !read_fetch && !read_landed && !entry_valid && !linear_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DETECT_IDLE;
      read_valid <= 1'b0;
      read_second <= 1'b0;
      read_addr <= '0;
      cycles <= '0;
    end else begin
      if (state != DETECT_IDLE && cycles != '1) begin
        cycles <= cycles + 18'd1;
      end

      if (read_valid) begin
        read_addr <= read_addr + 6'd1;
        if (read_addr == 6'd63) begin
          read_valid <= 1'b0;
        end
      end

      case (state)
        DETECT_IDLE: begin
          if (scan_start) begin
            state <= DETECT_PEAK;
            cycles <= (scan_cycles == '1) ? scan_cycles : scan_cycles + 18'd1;
            read_valid <= 1'b1;
            read_second <= 1'b0;
            read_addr <= '0;
          end
        end

        DETECT_PEAK: begin
          if (drained) begin
            state <= DETECT_FLOOR;
          end
        end

        DETECT_FLOOR: begin
          state <= DETECT_THRESHOLD;
        end

        DETECT_THRESHOLD: begin
          state <= DETECT_FIRST;
          read_valid <= 1'b1;
          read_second <= 1'b1;
          read_addr <= '0;
        end

        DETECT_FIRST: begin
          if (drained) begin
            state <= DETECT_REPORT;
          end
        end

        default: begin
          state <= DETECT_IDLE;
        end
      endcase
    end
  end

  assign scan_busy = state != DETECT_IDLE;
  assign profile_rd_en = read_valid;
  assign profile_rd_addr = read_addr;

  // Capture each entry and its linear value
  // A read reaches the profile's pin registers a cycle after it is issued, and its word the array's
  // read register two cycles after that.
  logic entry_clock;
  logic linear_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_pending_second <= 1'b0;
      read_pending_addr <= '0;
      read_fetch <= 1'b0;
      read_fetch_second <= 1'b0;
      read_fetch_addr <= '0;
      read_landed <= 1'b0;
      read_landed_second <= 1'b0;
      read_landed_addr <= '0;
      entry_valid <= 1'b0;
      entry_second <= 1'b0;
      entry_w <= '0;
      linear_valid <= 1'b0;
      linear_second <= 1'b0;
      linear_first <= 1'b0;
      linear_w <= '0;
    end else begin
      read_pending <= read_valid;
      read_pending_second <= read_second;
      read_pending_addr <= read_addr;
      read_fetch <= read_pending;
      read_fetch_second <= read_pending_second;
      read_fetch_addr <= read_pending_addr;
      read_landed <= read_fetch;
      read_landed_second <= read_fetch_second;
      read_landed_addr <= read_fetch_addr;
      entry_valid <= read_landed;
      entry_second <= read_landed_second;
      entry_w <= read_landed_addr;
      linear_valid <= entry_valid;
      linear_second <= entry_second;
      linear_first <= entry_w == 6'd0;
      linear_w <= entry_w;
    end
  end

  clock_gate u_entry_gate (
    .clk      (clk),
    .enable   (read_landed | rst),
    .test_mode(test_mode),
    .gclk     (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= profile_rd_data;
  end

  clock_gate u_linear_gate (
    .clk      (clk),
    .enable   (entry_valid | rst),
    .test_mode(test_mode),
    .gclk     (linear_clock)
  );

  always_ff @(posedge linear_clock) begin
    linear_entry <= entry;
    linear_value <= linear(entry[20:0]);
  end

  // First scan, peak and the sum for the noise floor
  logic                    peak_load;
  logic [5:0]              peak_w;
  logic [27:0]             peak_entry;
  logic [LINEAR_WIDTH-1:0] peak_linear;
  logic [SUM_WIDTH-1:0]    floor_bits;
  logic [SUM_WIDTH-1:0]    floor_carries;
  logic [SUM_WIDTH-1:0]    floor_term;
  logic                    peak_clock;
  logic                    sum_clock;

  assign peak_load = linear_valid && !linear_second && (linear_first || linear_entry[20:0] > peak_entry[20:0]);

  clock_gate u_peak_gate (
    .clk      (clk),
    .enable   (peak_load | rst),
    .test_mode(test_mode),
    .gclk     (peak_clock)
  );

  always_ff @(posedge peak_clock) begin
    peak_w <= linear_w;
    peak_entry <= linear_entry;
    peak_linear <= linear_value;
  end

  clock_gate u_sum_gate (
    .clk      (clk),
    .enable   ((linear_valid && !linear_second) | rst),
    .test_mode(test_mode),
    .gclk     (sum_clock)
  );

  // Sum in carry-save form, resolved once the scan ends
  assign floor_term = SUM_WIDTH'(linear_value);

  always_ff @(posedge sum_clock) begin
    if (linear_first) begin
      floor_bits <= floor_term;
      floor_carries <= '0;
    end else begin
      floor_bits <= floor_bits ^ floor_carries ^ floor_term;
      floor_carries <= ((floor_bits & floor_carries) | (floor_bits & floor_term)
                        | (floor_carries & floor_term)) << 1;
    end
  end

  // Noise floor, detection and the first-path threshold
  logic [LINEAR_WIDTH-1:0]    noise_linear;
  logic [LINEAR_WIDTH+14:0]   noise_scaled;
  logic [LINEAR_WIDTH-1:0]    threshold;
  logic [4:0]                 noise_exponent;
  logic [20:0]                noise_packed;
  logic [3:0]                 det_shift;
  logic [3:0]                 fp_shift;
  logic                       detected;
  logic                       floor_clock;
  logic                       threshold_clock;
  logic                       pack_clock;

  clock_gate u_floor_gate (
    .clk      (clk),
    .enable   ((state == DETECT_FLOOR) | rst),
    .test_mode(test_mode),
    .gclk     (floor_clock)
  );

  always_ff @(posedge floor_clock) begin
    noise_linear <= LINEAR_WIDTH'((floor_bits + floor_carries) >> 6);
  end

  // Copy the shift settings beside their shifters. A setting changes only
  // while the pipeline is idle, so the cycle of delay is never seen.
  always_ff @(posedge clk) begin
    det_shift <= cfg_det_shift;
    fp_shift <= cfg_fp_shift;
  end

  clock_gate u_threshold_gate (
    .clk      (clk),
    .enable   ((state == DETECT_THRESHOLD) | rst),
    .test_mode(test_mode),
    .gclk     (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    noise_scaled <= (LINEAR_WIDTH + 15)'(noise_linear) << det_shift;
    threshold <= peak_linear >> fp_shift;
    noise_exponent <= power_exponent(noise_linear);
  end

  // Pack the noise floor during the second scan
  clock_gate u_pack_gate (
    .clk      (clk),
    .enable   ((state == DETECT_FIRST) | rst),
    .test_mode(test_mode),
    .gclk     (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    noise_packed <= {noise_exponent, 16'(noise_linear >> noise_exponent)};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      detected <= 1'b0;
    end else if (state == DETECT_FIRST) begin
      detected <= (LINEAR_WIDTH + 15)'(peak_linear) >= noise_scaled;
    end
  end

  // Second scan, the first entry over the threshold
  logic        first_found;
  logic        first_load;
  logic [5:0]  first_w;
  logic [20:0] first_power;
  logic        first_clock;

  assign first_load = linear_valid && linear_second && !first_found && linear_value >= threshold;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_found <= 1'b0;
    end else if (state == DETECT_THRESHOLD) begin
      first_found <= 1'b0;
    end else if (first_load) begin
      first_found <= 1'b1;
    end
  end

  clock_gate u_first_gate (
    .clk      (clk),
    .enable   (first_load | rst),
    .test_mode(test_mode),
    .gclk     (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_w <= linear_w;
    first_power <= linear_entry[20:0];
  end

  // Report
  always_ff @(posedge clk) begin
    if (rst) begin
      det_valid <= 1'b0;
      det_peak_w <= '0;
      det_peak_pw <= '0;
      det_hyp <= '0;
      det_noise <= '0;
      det_fp_w <= '0;
      det_fp_pw <= '0;
      det_detected <= 1'b0;
      det_cycles <= '0;
    end else begin
      det_valid <= state == DETECT_REPORT;
      if (state == DETECT_REPORT) begin
        det_peak_w <= peak_w;
        det_peak_pw <= peak_entry[20:0];
        det_hyp <= peak_entry[27:21];
        det_noise <= noise_packed;
        det_fp_w <= first_w;
        det_fp_pw <= first_power;
        det_detected <= detected;
        det_cycles <= (cycles == '1) ? cycles : cycles + 18'd1;
      end
    end
  end

`ifndef SYNTHESIS
  start_when_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    scan_start |-> !scan_busy);

  first_path_found : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    state == DETECT_REPORT |-> first_found);
`endif

endmodule
