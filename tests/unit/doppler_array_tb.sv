// Doppler array unit testbench

module doppler_array_tb #(
  parameter int LANES = 4
);

  localparam int HYPOTHESES = (LANES == 2 || LANES == 4) ? 24 : 32;
  localparam int PASSES = (LANES == 1) ? 3 : (LANES == 2) ? 2 : 1;
  localparam int UPDATES = 4;
  localparam int CYCLE_LIMIT = 196608 / LANES + (PASSES > 1 ? PASSES * (LANES * HYPOTHESES * 16 + 40) : 0) + 464;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.3546 clk = ~clk;

  // Vectors from the reference script
  logic [31:0]   sine [256];
  logic [2047:0] store [256];
  logic [27:0]   expected_profile [UPDATES * 64];
  logic [41:0]   expected_power [UPDATES * 96];
  logic [1:0]    request_ue [UPDATES];
  logic [3:0]    request_newest [UPDATES];
  logic [63:0]   request_mask [UPDATES];
  logic [3:0]    request_fp [UPDATES];
  logic [3:0]    request_det [UPDATES];
  logic [5:0]    check_bin [UPDATES];
  logic [82:0]   expected_detect [UPDATES];

  int checks = 0;
  int errors = 0;

  // Units under test
  logic             build_start = 1'b0;
  logic             build_busy;
  logic             banks_ready;
  logic             pb_rd_en;
  logic [7:0]       pb_rd_addr;
  logic [31:0]      pb_rd_data;
  logic             pass_build_start;
  logic [1:0]       pass_build_pass;
  logic             pass_build_done;
  logic [LANES-1:0] bank_wr_en;
  logic [6:0]       bank_wr_addr;
  logic [63:0]      bank_wr_data;

  logic             upd_start = 1'b0;
  logic [1:0]       upd_ue = '0;
  logic [3:0]       upd_newest = '0;
  logic [63:0]      upd_mask = '0;
  logic             array_ready;
  logic             array_idle;
  logic             ld_valid;
  logic [1:0]       ld_ue;
  logic [5:0]       ld_w;
  logic             bus_valid;
  logic [2047:0]    bus_data;
  logic             scan_start;
  logic [17:0]      scan_cycles;
  logic             scan_busy;
  logic             profile_rd_en;
  logic [5:0]       profile_rd_addr;
  logic [27:0]      profile_rd_data;

  logic [3:0]       cfg_fp_shift = '0;
  logic [3:0]       cfg_det_shift = '0;
  logic             det_valid;
  logic [5:0]       det_peak_w;
  logic [20:0]      det_peak_pw;
  logic [6:0]       det_hyp;
  logic [20:0]      det_noise;
  logic [5:0]       det_fp_w;
  logic [20:0]      det_fp_pw;
  logic             det_detected;
  logic [17:0]      det_cycles;

  phasor_builder #(
    .LANES(LANES)
  ) u_builder (
    .clk             (clk),
    .rst_in          (rst),
    .test_mode       (1'b0),
    .build_start     (build_start),
    .build_busy      (build_busy),
    .banks_ready     (banks_ready),
    .pb_rd_en        (pb_rd_en),
    .pb_rd_addr      (pb_rd_addr),
    .pb_rd_data      (pb_rd_data),
    .pass_build_start(pass_build_start),
    .pass_build_pass (pass_build_pass),
    .pass_build_done (pass_build_done),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data)
  );

  doppler_array #(
    .LANES(LANES)
  ) u_array (
    .clk             (clk),
    .rst_in          (rst),
    .test_mode       (1'b0),
    .upd_start       (upd_start),
    .upd_ue          (upd_ue),
    .upd_newest      (upd_newest),
    .upd_mask        (upd_mask),
    .array_ready     (array_ready),
    .array_idle      (array_idle),
    .ld_valid        (ld_valid),
    .ld_ue           (ld_ue),
    .ld_w            (ld_w),
    .bus_valid       (bus_valid),
    .bus_data        (bus_data),
    .banks_ready     (banks_ready),
    .build_busy      (build_busy),
    .pass_build_start(pass_build_start),
    .pass_build_pass (pass_build_pass),
    .pass_build_done (pass_build_done),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .scan_start      (scan_start),
    .scan_cycles     (scan_cycles),
    .scan_busy       (scan_busy),
    .profile_rd_en   (profile_rd_en),
    .profile_rd_addr (profile_rd_addr),
    .profile_rd_data (profile_rd_data)
  );

  detector u_detector (
    .clk            (clk),
    .rst_in         (rst),
    .test_mode      (1'b0),
    .scan_start     (scan_start),
    .scan_cycles    (scan_cycles),
    .scan_busy      (scan_busy),
    .profile_rd_en  (profile_rd_en),
    .profile_rd_addr(profile_rd_addr),
    .profile_rd_data(profile_rd_data),
    .cfg_fp_shift   (cfg_fp_shift),
    .cfg_det_shift  (cfg_det_shift),
    .det_valid      (det_valid),
    .det_peak_w     (det_peak_w),
    .det_peak_pw    (det_peak_pw),
    .det_hyp        (det_hyp),
    .det_noise      (det_noise),
    .det_fp_w       (det_fp_w),
    .det_fp_pw      (det_fp_pw),
    .det_detected   (det_detected),
    .det_cycles     (det_cycles)
  );

  // Ingress sine table and the despreader's read register, data two cycles after the read
  logic [31:0] table_word;
  logic        table_read;

  always_ff @(posedge clk) begin
    table_word <= pb_rd_en ? sine[pb_rd_addr] : 'x;
    table_read <= pb_rd_en;
    if (table_read) begin
      pb_rd_data <= table_word;
    end
  end

  // Symbol store, bus word three cycles after the load
  logic [2:0] load_pipe;
  logic [7:0] load_addr [3];

  always_ff @(posedge clk) begin
    load_pipe <= {load_pipe[1:0], ld_valid};
    load_addr[0] <= {ld_ue, ld_w};
    load_addr[1] <= load_addr[0];
    load_addr[2] <= load_addr[1];
  end

  assign bus_valid = load_pipe[2];
  assign bus_data = load_pipe[2] ? store[load_addr[2]] : 'x;

  // Note every profile write
  logic [27:0] profile_copy [2][64];

  always_ff @(posedge clk) begin
    if (u_array.u_profile_0.ce && u_array.u_profile_0.we) begin
      profile_copy[0][u_array.u_profile_0.addr] <= u_array.u_profile_0.wdata;
    end
    if (u_array.u_profile_1.ce && u_array.u_profile_1.we) begin
      profile_copy[1][u_array.u_profile_1.addr] <= u_array.u_profile_1.wdata;
    end
  end

  // Check each lane's power in the chosen bin
  int update_number = 0;
  int power_checks = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_watch
    int results = 0;

    always @(posedge clk) begin
      if (upd_start) begin
        results <= 0;
      end else if (u_array.g_lane[l].g_used.u_lane.total_valid) begin
        automatic int pass = results / (64 * HYPOTHESES);
        automatic int bin = (results % (64 * HYPOTHESES)) / HYPOTHESES;
        automatic int h = pass * LANES * HYPOTHESES + l * HYPOTHESES + results % HYPOTHESES;
        results <= results + 1;
        if (bin == int'(check_bin[update_number])) begin
          power_checks++;
          if (u_array.g_lane[l].g_used.u_lane.total_power !== expected_power[update_number * 96 + h]) begin
            errors++;
            $error("update %0d bin %0d hypothesis %0d: power %h, expected %h", update_number, bin, h,
                   u_array.g_lane[l].g_used.u_lane.total_power, expected_power[update_number * 96 + h]);
          end
        end
      end
    end
  end

  // Keep every control output known once the reset is over
  always @(negedge clk) begin
    if (!rst && $isunknown({build_busy, banks_ready, pb_rd_en, pass_build_start, pass_build_done, bank_wr_en,
                            array_ready, array_idle, ld_valid, scan_start, scan_busy, profile_rd_en, det_valid})) begin
      errors++;
      $error("doppler_array_tb: a control output is unknown after the reset");
    end
  end

  // Compare a finished profile with the reference
  task automatic check_profile(int number);
    int bad = 0;
    for (int w = 0; w < 64; w++) begin
      checks++;
      if (profile_copy[number % 2][w] !== expected_profile[number * 64 + w]) begin
        bad++;
        if (bad <= 4) begin
          $error("update %0d bin %0d: profile entry %h, expected %h", number, w,
                 profile_copy[number % 2][w], expected_profile[number * 64 + w]);
        end
      end
    end
    errors += bad;
    $display("doppler_array_tb: update %0d profile, %0d of 64 entries match", number, 64 - bad);
  endtask

  // Compare the detector's result with the reference
  task automatic check_detect(int number);
    logic [82:0] seen;
    seen = {det_peak_w, det_peak_pw, det_hyp, det_noise, det_fp_w, det_fp_pw, det_detected};
    checks++;
    if (seen !== expected_detect[number]) begin
      errors++;
      $error("update %0d: detector %h, expected %h", number, seen, expected_detect[number]);
    end
    $display("doppler_array_tb: update %0d detector peak bin %0d hypothesis %0d, first path bin %0d, detected %0d, %0d cycles",
             number, det_peak_w, det_hyp, det_fp_w, det_detected, det_cycles);
    checks++;
    if (int'(det_cycles) > CYCLE_LIMIT) begin
      errors++;
      $error("update %0d took %0d cycles, limit %0d", number, det_cycles, CYCLE_LIMIT);
    end
  endtask

  // Read the vectors
  initial begin
    string folder;
    int file;
    int detect_file;
    logic [5:0]  peak_w;
    logic [20:0] peak_pw;
    logic [6:0]  hyp;
    logic [20:0] noise;
    logic [5:0]  fp_w;
    logic [20:0] fp_pw;
    logic        detected;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "doppler_array_tb: no +vectors=FOLDER");
    end
    $readmemh({folder, "/sine.hex"}, sine);
    $readmemh({folder, "/store.hex"}, store);
    $readmemh({folder, "/profile.hex"}, expected_profile);
    $readmemh({folder, "/power.hex"}, expected_power);
    file = $fopen({folder, "/updates.hex"}, "r");
    detect_file = $fopen({folder, "/detect.hex"}, "r");
    if (file == 0 || detect_file == 0) begin
      $fatal(1, "doppler_array_tb: cannot read the vectors in %s", folder);
    end
    for (int k = 0; k < UPDATES; k++) begin
      if ($fscanf(file, "%h %h %h %h %h %h", request_ue[k], request_newest[k], request_mask[k],
                  request_fp[k], request_det[k], check_bin[k]) != 6) begin
        $fatal(1, "doppler_array_tb: short updates.hex");
      end
      if ($fscanf(detect_file, "%h %h %h %h %h %h %h", peak_w, peak_pw, hyp, noise, fp_w, fp_pw, detected) != 7) begin
        $fatal(1, "doppler_array_tb: short detect.hex");
      end
      expected_detect[k] = {peak_w, peak_pw, hyp, noise, fp_w, fp_pw, detected};
    end
    $fclose(file);
    $fclose(detect_file);
  end

  // Run the updates, driving on the falling edge
  initial begin
    // Judge no assertion until the reset has reached every register
    $assertoff;

    $display("doppler_array_tb: LANES=%0d, %0d hypotheses a lane, %0d passes", LANES, HYPOTHESES, PASSES);
    repeat (8) @(negedge clk);
    $asserton;
    rst = 1'b0;
    repeat (4) @(negedge clk);

    $display("doppler_array_tb: building the phasor banks");
    build_start = 1'b1;
    @(negedge clk);
    build_start = 1'b0;
    wait (banks_ready && !build_busy);

    // Reset in the middle of an update, then build again
    @(negedge clk iff array_ready);
    $display("doppler_array_tb: reset in the middle of an update");
    upd_start = 1'b1;
    upd_ue = request_ue[0];
    upd_newest = request_newest[0];
    upd_mask = request_mask[0];
    @(negedge clk);
    upd_start = 1'b0;
    repeat (5000) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    checks++;
    if (array_ready || !array_idle || banks_ready || build_busy || scan_busy || ld_valid || det_valid) begin
      errors++;
      $error("doppler_array_tb: the units are not idle after the reset");
    end
    power_checks = 0;
    build_start = 1'b1;
    @(negedge clk);
    build_start = 1'b0;
    wait (banks_ready && !build_busy);

    fork
      begin
        for (int k = 0; k < UPDATES; k++) begin
          @(negedge clk iff array_ready);
          $display("doppler_array_tb: update %0d starts on UE %0d", k, request_ue[k]);
          upd_start = 1'b1;
          upd_ue = request_ue[k];
          upd_newest = request_newest[k];
          upd_mask = request_mask[k];
          update_number = k;
          @(negedge clk);
          upd_start = 1'b0;
          upd_ue = 'x;
          upd_newest = 'x;
          upd_mask = 'x;
        end
      end
      begin
        for (int k = 0; k < UPDATES; k++) begin
          @(negedge clk iff scan_start);
          check_profile(k);
          cfg_fp_shift = request_fp[k];
          cfg_det_shift = request_det[k];
          @(negedge clk iff det_valid);
          check_detect(k);
        end
      end
    join

    @(negedge clk iff array_idle);
    checks += power_checks;
    if (power_checks != UPDATES * 96) begin
      errors++;
      $error("doppler_array_tb: %0d power checks, expected %0d", power_checks, UPDATES * 96);
    end
    $display("doppler_array_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "doppler_array_tb: FAIL");
    end
    $display("doppler_array_tb: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    repeat ((UPDATES + 1) * (CYCLE_LIMIT + 2000)) @(posedge clk);
    $fatal(1, "doppler_array_tb: watchdog, no result in time");
  end

endmodule
