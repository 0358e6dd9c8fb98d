// Phasor builder

module phasor_builder #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_in,
  input  logic             test_mode,

  input  logic             build_start,
  output logic             build_busy,
  output logic             banks_ready,

  output logic             pb_rd_en,
  output logic [7:0]       pb_rd_addr,
  input  logic [31:0]      pb_rd_data,

  input  logic             pass_build_start,
  input  logic [1:0]       pass_build_pass,
  output logic             pass_build_done,

  output logic [LANES-1:0] bank_wr_en,
  output logic [6:0]       bank_wr_addr,
  output logic [63:0]      bank_wr_data
);

  // Register the reset beside the unit
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  localparam int HYPOTHESES = (LANES == 2 || LANES == 4) ? 24 : 32;

  // Below three lanes the banks are rebuilt before every pass, in the middle of
  // an update, while a block may be reading the ingress table. The builder keeps
  // a copy of the 32 entries that phasors use (every eighth) and reads that.
  localparam bit CACHED = LANES < 3;

  // First phasor step of a pass, (h - 48) mod 128 for its first hypothesis
  function automatic logic [6:0] first_step(logic [1:0] pass_index);
    return 7'(32'(pass_index) * LANES * HYPOTHESES + 80);
  endfunction

  // Round a folded table value to eight bits
  function automatic logic [7:0] round_phasor(logic [16:0] value);
    logic [9:0] rounded;
    rounded = 10'(({value[16], value} + 18'd128) >> 8);
    if (!rounded[9] && rounded[8:7] != 2'b00) begin
      return 8'h7f;
    end
    if (rounded[9] && rounded[8:7] != 2'b11) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  // Fold a table entry into its quadrant, imaginary part high
  function automatic logic [33:0] fold(logic [31:0] entry, logic [1:0] quadrant);
    logic [16:0] cosine;
    logic [16:0] sine;
    cosine = {entry[15], entry[15:0]};
    sine = {entry[31], entry[31:16]};
    case (quadrant)
      2'd0: return {sine, cosine};
      2'd1: return {cosine, 17'(-sine)};
      2'd2: return {17'(-sine), 17'(-cosine)};
      default: return {17'(-cosine), sine};
    endcase
  endfunction

  // Table copy fill
  logic       fill_valid;
  logic [4:0] fill_index;
  logic       fill_read;
  logic       fill_wait;
  logic       fill_data;

  // Phasor sequence
  logic       gen_valid;
  logic [1:0] gen_lane;
  logic [4:0] gen_hyp;
  logic [3:0] gen_age;
  logic [6:0] gen_step;
  logic [6:0] gen_angle;
  logic       gen_last;

  assign gen_last = gen_age == 4'd15 && gen_hyp == 5'(HYPOTHESES - 1) && gen_lane == 2'(LANES - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_index <= '0;
      fill_read <= 1'b0;
      fill_wait <= 1'b0;
      fill_data <= 1'b0;
      gen_valid <= 1'b0;
      gen_lane <= '0;
      gen_hyp <= '0;
      gen_age <= '0;
      gen_step <= '0;
      gen_angle <= '0;
    end else begin
      fill_read <= fill_valid;
      fill_wait <= fill_read;
      fill_data <= fill_wait;

      if (fill_valid) begin
        fill_index <= fill_index + 5'd1;
        if (fill_index == 5'd31) begin
          fill_valid <= 1'b0;
        end
      end

      // Start a build from the table, or fill the copy first, then step
      // through ages, hypotheses and lanes
      if (build_start) begin
        if (CACHED) begin
          fill_valid <= 1'b1;
          fill_index <= '0;
        end else begin
          gen_valid <= 1'b1;
          gen_lane <= '0;
          gen_hyp <= '0;
          gen_age <= '0;
          gen_step <= first_step(2'd0);
          gen_angle <= '0;
        end
      end else if (pass_build_start && CACHED) begin
        gen_valid <= 1'b1;
        gen_lane <= '0;
        gen_hyp <= '0;
        gen_age <= '0;
        gen_step <= first_step(pass_build_pass);
        gen_angle <= '0;
      end else if (gen_valid) begin
        gen_age <= gen_age + 4'd1;
        gen_angle <= gen_angle + gen_step;
        if (gen_age == 4'd15) begin
          gen_angle <= '0;
          gen_step <= gen_step + 7'd1;
          gen_hyp <= gen_hyp + 5'd1;
          if (gen_hyp == 5'(HYPOTHESES - 1)) begin
            gen_hyp <= '0;
            gen_lane <= gen_lane + 2'd1;
          end
        end
        if (gen_last) begin
          gen_valid <= 1'b0;
        end
      end
    end
  end

  assign pb_rd_en = CACHED ? fill_valid : gen_valid;
  assign pb_rd_addr = CACHED ? {fill_index, 3'b000} : {gen_angle[4:0], 3'b000};

  // Fetch the table entry
  logic        fetch_valid;
  logic        fetch_last;
  logic [1:0]  fetch_quadrant;
  logic [1:0]  fetch_lane;
  logic [6:0]  fetch_addr;
  logic [1:0]  fetch_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      fetch_quadrant <= '0;
      fetch_lane <= '0;
      fetch_addr <= '0;
      fetch_slot <= '0;
    end else begin
      fetch_valid <= gen_valid;
      fetch_last <= gen_valid && gen_last;
      fetch_quadrant <= gen_angle[6:5];
      fetch_lane <= gen_lane;
      fetch_addr <= {gen_hyp, gen_age[3:2]};
      fetch_slot <= gen_age[1:0];
    end
  end

  // Wait for the table's pin and read registers
  logic        settle_valid;
  logic        settle_last;
  logic [1:0]  settle_quadrant;
  logic [1:0]  settle_lane;
  logic [6:0]  settle_addr;
  logic [1:0]  settle_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_valid <= 1'b0;
      settle_last <= 1'b0;
      settle_quadrant <= '0;
      settle_lane <= '0;
      settle_addr <= '0;
      settle_slot <= '0;
    end else begin
      settle_valid <= fetch_valid;
      settle_last <= fetch_last;
      settle_quadrant <= fetch_quadrant;
      settle_lane <= fetch_lane;
      settle_addr <= fetch_addr;
      settle_slot <= fetch_slot;
    end
  end

  logic        data_valid;
  logic        data_last;
  logic [1:0]  data_quadrant;
  logic [1:0]  data_lane;
  logic [6:0]  data_addr;
  logic [1:0]  data_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_last <= 1'b0;
      data_quadrant <= '0;
      data_lane <= '0;
      data_addr <= '0;
      data_slot <= '0;
    end else begin
      data_valid <= settle_valid;
      data_last <= settle_last;
      data_quadrant <= settle_quadrant;
      data_lane <= settle_lane;
      data_addr <= settle_addr;
      data_slot <= settle_slot;
    end
  end

  // Take the entry in
  logic        entry_valid;
  logic        entry_last;
  logic [1:0]  entry_quadrant;
  logic [1:0]  entry_lane;
  logic [6:0]  entry_addr;
  logic [1:0]  entry_slot;
  logic [31:0] entry;
  logic [31:0] fetched;
  logic        entry_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_last <= 1'b0;
      entry_quadrant <= '0;
      entry_lane <= '0;
      entry_addr <= '0;
      entry_slot <= '0;
    end else begin
      entry_valid <= data_valid;
      entry_last <= data_last;
      entry_quadrant <= data_quadrant;
      entry_lane <= data_lane;
      entry_addr <= data_addr;
      entry_slot <= data_slot;
    end
  end

  clock_gate u_entry_gate (
    .clk      (clk),
    .enable   (data_valid | rst),
    .test_mode(test_mode),
    .gclk     (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= fetched;
  end

  if (CACHED) begin : g_copy
    logic [1023:0] copy;
    logic [4:0]    fetch_index;
    logic [4:0]    settle_index;
    logic [4:0]    data_index;
    logic          copy_clock;

    always_ff @(posedge clk) begin
      fetch_index <= gen_angle[4:0];
      settle_index <= fetch_index;
      data_index <= settle_index;
    end

    clock_gate u_copy_gate (
      .clk      (clk),
      .enable   (fill_data | rst),
      .test_mode(test_mode),
      .gclk     (copy_clock)
    );

    // Shift the entries in, so entry 8m ends in word m
    always_ff @(posedge copy_clock) begin
      copy <= {pb_rd_data, copy[1023:32]};
    end

    assign fetched = copy[32 * data_index +: 32];
  end else begin : g_direct
    assign fetched = pb_rd_data;
  end

  // Fold the entry into its quadrant
  logic        folded_valid;
  logic        folded_last;
  logic [1:0]  folded_lane;
  logic [6:0]  folded_addr;
  logic [1:0]  folded_slot;
  logic [16:0] folded_real;
  logic [16:0] folded_imag;
  logic        folded_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      folded_valid <= 1'b0;
      folded_last <= 1'b0;
      folded_lane <= '0;
      folded_addr <= '0;
      folded_slot <= '0;
    end else begin
      folded_valid <= entry_valid;
      folded_last <= entry_last;
      folded_lane <= entry_lane;
      folded_addr <= entry_addr;
      folded_slot <= entry_slot;
    end
  end

  clock_gate u_folded_gate (
    .clk      (clk),
    .enable   (entry_valid | rst),
    .test_mode(test_mode),
    .gclk     (folded_clock)
  );

  always_ff @(posedge folded_clock) begin
    {folded_imag, folded_real} <= fold(entry, entry_quadrant);
  end

  // Round and gather four phasors a word, lowest age in the low bits
  logic [63:0] word;
  logic        word_clock;

  clock_gate u_word_gate (
    .clk      (clk),
    .enable   (folded_valid | rst),
    .test_mode(test_mode),
    .gclk     (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= {round_phasor(folded_imag), round_phasor(folded_real), word[63:16]};
  end

  assign bank_wr_data = word;

  // Write each word, then close the build
  logic write_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wr_en <= '0;
      bank_wr_addr <= '0;
      write_last <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        bank_wr_en[l] <= folded_valid && folded_slot == 2'd3 && folded_lane == 2'(l);
      end
      bank_wr_addr <= folded_addr;
      write_last <= folded_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      build_busy <= 1'b0;
      banks_ready <= 1'b0;
      pass_build_done <= 1'b0;
    end else begin
      pass_build_done <= 1'b0;
      if (build_start) begin
        build_busy <= 1'b1;
        banks_ready <= 1'b0;
      end else if (CACHED && fill_data && !fill_wait) begin
        build_busy <= 1'b0;
        banks_ready <= 1'b1;
      end else if (!CACHED && write_last) begin
        build_busy <= 1'b0;
        banks_ready <= 1'b1;
      end else if (CACHED && write_last) begin
        pass_build_done <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  build_alone : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    build_start |-> !gen_valid && !fill_valid);

  pass_build_alone : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pass_build_start |-> !gen_valid && !fill_valid && !fill_read && !fill_wait && !fill_data && !build_busy);
`endif

endmodule
