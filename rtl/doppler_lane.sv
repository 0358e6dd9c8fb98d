// Doppler lane

module doppler_lane #(
  parameter int HYPOTHESES = 32
) (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        test_mode,

  input  logic        mac_valid,
  input  logic [2:0]  mac_step,
  input  logic [1:0]  mac_port,
  input  logic [4:0]  mac_hyp,
  input  logic [63:0] mac_operand,
  input  logic [63:0] phasor_word,

  output logic        result_valid,
  output logic [20:0] result_power,
  output logic [4:0]  result_hyp
);

  // Register the reset beside the unit
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  localparam int SUM_WIDTH = 29;
  localparam int POWER_WIDTH = 42;

  typedef logic [POWER_WIDTH-1:0] row_t;
  typedef logic [1:0][POWER_WIDTH-1:0] row_pair_t;
  typedef logic [2:0][POWER_WIDTH-1:0] row_triple_t;

  // Full adders across a row, carry shifted up
  function automatic row_pair_t add3(row_t a, row_t b, row_t c);
    row_pair_t result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Radix-4 Booth digits of a phasor component, each as negative, two, one
  function automatic logic [11:0] booth_digits(logic [7:0] y);
    logic [8:0]  bits;
    logic [11:0] digits;
    logic        high;
    logic        middle;
    logic        low;
    bits = {y, 1'b0};
    for (int k = 0; k < 4; k++) begin
      high = bits[2 * k + 2];
      middle = bits[2 * k + 1];
      low = bits[2 * k];
      digits[3 * k] = middle ^ low;
      digits[3 * k + 1] = (high & ~middle & ~low) | (~high & middle & low);
      digits[3 * k + 2] = high;
    end
    return digits;
  endfunction

  // One Booth row of a 16-bit sample at bit 2k, selected by two and one
  function automatic row_t booth_row(logic [15:0] x, logic [1:0] select, logic negative, int k);
    logic [16:0] wide_x;
    logic [16:0] multiple;
    wide_x = {x[15], x};
    multiple = ({17{select[0]}} & wide_x) | ({17{select[1]}} & {wide_x[15:0], 1'b0});
    multiple = multiple ^ {17{negative}};
    return row_t'({~multiple[16], multiple[15:0]}) << (2 * k);
  endfunction

  // Sign extension of the eight Booth rows of two products
  function automatic row_t booth_constant();
    row_t total;
    total = '0;
    for (int k = 0; k < 4; k++) begin
      total = total - (row_t'(2) << (2 * k + 16));
    end
    return total;
  endfunction

  // Carry-save pair of one complex component, a product plus another, maybe
  // negated, carry row high. Each digit's negation bit is placed in the free low
  // end of the next row, and the last two in the constant row, which also covers
  // the sign extension. The nine rows are reduced three at a time, oldest first.
  function automatic logic [2*SUM_WIDTH-1:0] component_pair(logic [15:0] first_x, logic [11:0] first_digits,
                                                             logic [15:0] second_x, logic [11:0] second_digits,
                                                             logic negate);
    row_t       queue [23];
    logic [3:0] first_negative;
    logic [3:0] second_negative;
    for (int k = 0; k < 4; k++) begin
      first_negative[k] = first_digits[3 * k + 2];
      second_negative[k] = second_digits[3 * k + 2] ^ negate;
      queue[k] = booth_row(first_x, first_digits[3 * k +: 2], first_negative[k], k);
      queue[k + 4] = booth_row(second_x, second_digits[3 * k +: 2], second_negative[k], k);
    end
    for (int k = 1; k < 4; k++) begin
      queue[k] = queue[k] | (row_t'(first_negative[k - 1]) << (2 * k - 2));
      queue[k + 4] = queue[k + 4] | (row_t'(second_negative[k - 1]) << (2 * k - 2));
    end
    queue[8] = booth_constant();
    queue[8][6] = first_negative[3] ^ second_negative[3];
    queue[8][7] = first_negative[3] & second_negative[3];
    for (int k = 0; k < 7; k++) begin
      queue[9 + 2 * k] = queue[3 * k] ^ queue[3 * k + 1] ^ queue[3 * k + 2];
      queue[10 + 2 * k] = ((queue[3 * k] & queue[3 * k + 1]) | (queue[3 * k] & queue[3 * k + 2])
                         | (queue[3 * k + 1] & queue[3 * k + 2])) << 1;
    end
    return {queue[22][SUM_WIDTH-1:0], queue[21][SUM_WIDTH-1:0]};
  endfunction

  // Folded square of a 21-bit value in eleven rows, reduced to three
  // Row i and row i + 11 never overlap, and the two constant bits of the sign
  // terms (2^21 and 2^41) fall in free places of rows 10 and 9.
  function automatic row_triple_t square_triple(logic [20:0] x);
    row_t        folded [21];
    row_t        queue [27];
    row_triple_t result;
    for (int i = 0; i < 21; i++) begin
      folded[i] = '0;
      folded[i][2 * i] = x[i];
      for (int j = i + 1; j < 21; j++) begin
        folded[i][i + j + 1] = (x[i] & x[j]) ^ (j == 20);
      end
    end
    for (int i = 0; i < 10; i++) begin
      queue[i] = folded[i] | folded[i + 11];
    end
    queue[10] = folded[10];
    queue[10][21] = 1'b1;
    queue[9][41] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      queue[11 + 2 * k] = queue[3 * k] ^ queue[3 * k + 1] ^ queue[3 * k + 2];
      queue[12 + 2 * k] = ((queue[3 * k] & queue[3 * k + 1]) | (queue[3 * k] & queue[3 * k + 2])
                         | (queue[3 * k + 1] & queue[3 * k + 2])) << 1;
    end
    result[0] = queue[24];
    result[1] = queue[25];
    result[2] = queue[26];
    return result;
  endfunction

  // Exponent of a packed power
  function automatic logic [4:0] power_exponent(logic [POWER_WIDTH-1:0] power);
    logic [4:0] exponent;
    exponent = '0;
    for (int b = 16; b < POWER_WIDTH; b++) begin
      if (power[b]) begin
        exponent = 5'(b - 15);
      end
    end
    return exponent;
  endfunction

  // Multiplier input register, phasors recoded on the way in
  logic        mult_valid;
  logic [2:0]  mult_step;
  logic [1:0]  mult_port;
  logic [4:0]  mult_hyp;
  logic [31:0] mult_sample_a;
  logic [31:0] mult_sample_b;
  logic [23:0] mult_booth_a;
  logic [23:0] mult_booth_b;
  logic [23:0] mult_booth_a_copy;
  logic [23:0] mult_booth_b_copy;
  logic [31:0] phasor_half;
  logic [47:0] phasor_booth;
  logic        mult_clock;

  assign phasor_half = mac_step[0] ? phasor_word[63:32] : phasor_word[31:0];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      phasor_booth[12 * m +: 12] = booth_digits(phasor_half[8 * m +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mult_valid <= 1'b0;
      mult_step <= '0;
      mult_port <= '0;
      mult_hyp <= '0;
    end else begin
      mult_valid <= mac_valid;
      mult_step <= mac_step;
      mult_port <= mac_port;
      mult_hyp <= mac_hyp;
    end
  end

  clock_gate u_mult_gate (
    .clk      (clk),
    .enable   (mac_valid | rst),
    .test_mode(test_mode),
    .gclk     (mult_clock)
  );

  // Take the phasors straight from the bank in its read cycle
  always_ff @(posedge mult_clock) begin
    mult_sample_a <= mac_operand[31:0];
    mult_sample_b <= mac_operand[63:32];
    mult_booth_a <= phasor_booth[23:0];
    mult_booth_b <= phasor_booth[47:24];

    // Give the imaginary rows their own copy of the digits, to halve the fan-out
    mult_booth_a_copy <= phasor_booth[23:0];
    mult_booth_b_copy <= phasor_booth[47:24];
  end

  // Reduce each multiplier's real and imaginary rows to carry-save pairs
  logic                 partial_valid;
  logic                 partial_first;
  logic                 partial_last;
  logic [1:0]           partial_port;
  logic [4:0]           partial_hyp;
  logic [SUM_WIDTH-1:0] partial_a_re_sum;
  logic [SUM_WIDTH-1:0] partial_a_re_carry;
  logic [SUM_WIDTH-1:0] partial_a_im_sum;
  logic [SUM_WIDTH-1:0] partial_a_im_carry;
  logic [SUM_WIDTH-1:0] partial_b_re_sum;
  logic [SUM_WIDTH-1:0] partial_b_re_carry;
  logic [SUM_WIDTH-1:0] partial_b_im_sum;
  logic [SUM_WIDTH-1:0] partial_b_im_carry;
  logic                 partial_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_port <= '0;
      partial_hyp <= '0;
    end else begin
      partial_valid <= mult_valid;
      partial_first <= mult_step == 3'd0;
      partial_last <= mult_step == 3'd7;
      partial_port <= mult_port;
      partial_hyp <= mult_hyp;
    end
  end

  clock_gate u_partial_gate (
    .clk      (clk),
    .enable   (mult_valid | rst),
    .test_mode(test_mode),
    .gclk     (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    {partial_a_re_carry, partial_a_re_sum} <= component_pair(mult_sample_a[15:0], mult_booth_a[11:0],
                                                              mult_sample_a[31:16], mult_booth_a[23:12], 1'b1);
    {partial_a_im_carry, partial_a_im_sum} <= component_pair(mult_sample_a[15:0], mult_booth_a_copy[23:12],
                                                              mult_sample_a[31:16], mult_booth_a_copy[11:0], 1'b0);
    {partial_b_re_carry, partial_b_re_sum} <= component_pair(mult_sample_b[15:0], mult_booth_b[11:0],
                                                              mult_sample_b[31:16], mult_booth_b[23:12], 1'b1);
    {partial_b_im_carry, partial_b_im_sum} <= component_pair(mult_sample_b[15:0], mult_booth_b_copy[23:12],
                                                              mult_sample_b[31:16], mult_booth_b_copy[11:0], 1'b0);
  end

  // Accumulate loop, closed through the last two full adders
  logic                 acc_valid;
  logic                 acc_last;
  logic [1:0]           acc_port;
  logic [4:0]           acc_hyp;
  logic [SUM_WIDTH-1:0] acc_re_sum;
  logic [SUM_WIDTH-1:0] acc_re_carry;
  logic [SUM_WIDTH-1:0] acc_im_sum;
  logic [SUM_WIDTH-1:0] acc_im_carry;
  row_pair_t            re_products;
  row_pair_t            re_both;
  row_pair_t            re_kept;
  row_pair_t            re_next;
  row_pair_t            im_products;
  row_pair_t            im_both;
  row_pair_t            im_kept;
  row_pair_t            im_next;
  logic                 acc_clock;

  always_comb begin
    re_products = add3(row_t'(partial_a_re_sum), row_t'(partial_a_re_carry), row_t'(partial_b_re_sum));
    re_both = add3(re_products[0], re_products[1], row_t'(partial_b_re_carry));
    re_kept = add3(re_both[0], re_both[1], partial_first ? '0 : row_t'(acc_re_sum));
    re_next = add3(re_kept[0], re_kept[1], partial_first ? '0 : row_t'(acc_re_carry));
    im_products = add3(row_t'(partial_a_im_sum), row_t'(partial_a_im_carry), row_t'(partial_b_im_sum));
    im_both = add3(im_products[0], im_products[1], row_t'(partial_b_im_carry));
    im_kept = add3(im_both[0], im_both[1], partial_first ? '0 : row_t'(acc_im_sum));
    im_next = add3(im_kept[0], im_kept[1], partial_first ? '0 : row_t'(acc_im_carry));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
      acc_last <= 1'b0;
      acc_port <= '0;
      acc_hyp <= '0;
    end else begin
      acc_valid <= partial_valid;
      acc_last <= partial_last;
      acc_port <= partial_port;
      acc_hyp <= partial_hyp;
    end
  end

  clock_gate u_acc_gate (
    .clk      (clk),
    .enable   (partial_valid | rst),
    .test_mode(test_mode),
    .gclk     (acc_clock)
  );

  always_ff @(posedge acc_clock) begin
    acc_re_sum <= re_next[0][SUM_WIDTH-1:0];
    acc_re_carry <= re_next[1][SUM_WIDTH-1:0];
    acc_im_sum <= im_next[0][SUM_WIDTH-1:0];
    acc_im_carry <= im_next[1][SUM_WIDTH-1:0];
  end

  // Resolve each eight-cycle sum and drop eight bits
  logic        sum_done;
  logic        sum_valid;
  logic [1:0]  sum_port;
  logic [4:0]  sum_hyp;
  logic [20:0] sum_i;
  logic [20:0] sum_q;
  logic        sum_clock;

  assign sum_done = acc_valid & acc_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_port <= '0;
      sum_hyp <= '0;
    end else begin
      sum_valid <= sum_done;
      if (sum_done) begin
        sum_port <= acc_port;
        sum_hyp <= acc_hyp;
      end
    end
  end

  clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (sum_done | rst),
    .test_mode(test_mode),
    .gclk     (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_i <= 21'((acc_re_sum + acc_re_carry) >> 8);
    sum_q <= 21'((acc_im_sum + acc_im_carry) >> 8);
  end

  // Square I, then Q, leaving three rows
  logic                   square_second;
  logic                   squared_valid;
  logic                   squared_first;
  logic                   squared_last;
  logic [4:0]             squared_hyp;
  row_triple_t            squared_row;
  logic                   squared_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_second <= 1'b0;
      squared_valid <= 1'b0;
      squared_first <= 1'b0;
      squared_last <= 1'b0;
      squared_hyp <= '0;
    end else begin
      square_second <= sum_valid;
      squared_valid <= sum_valid | square_second;
      squared_first <= sum_valid & (sum_port == 2'd0);
      squared_last <= square_second & (sum_port == 2'd3);
      squared_hyp <= sum_hyp;
    end
  end

  clock_gate u_squared_gate (
    .clk      (clk),
    .enable   (sum_valid | square_second | rst),
    .test_mode(test_mode),
    .gclk     (squared_clock)
  );

  always_ff @(posedge squared_clock) begin
    squared_row <= square_triple(square_second ? sum_q : sum_i);
  end

  // Add the squares over the ports in carry-save form
  logic                   power_done;
  logic [4:0]             power_hyp;
  logic [POWER_WIDTH-1:0] power_sum;
  logic [POWER_WIDTH-1:0] power_carry;
  row_pair_t              power_squares;
  row_pair_t              power_kept;
  row_pair_t              power_next;
  logic                   power_clock;

  always_comb begin
    power_squares = add3(squared_row[0], squared_row[1], squared_row[2]);
    power_kept = add3(power_squares[0], power_squares[1], squared_first ? '0 : power_sum);
    power_next = add3(power_kept[0], power_kept[1], squared_first ? '0 : power_carry);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power_done <= 1'b0;
      power_hyp <= '0;
    end else begin
      power_done <= squared_valid & squared_last;
      power_hyp <= squared_hyp;
    end
  end

  clock_gate u_power_gate (
    .clk      (clk),
    .enable   (squared_valid | rst),
    .test_mode(test_mode),
    .gclk     (power_clock)
  );

  always_ff @(posedge power_clock) begin
    power_sum <= power_next[0];
    power_carry <= power_next[1];
  end

  // Resolve the power in two halves
  logic        low_valid;
  logic [4:0]  low_hyp;
  logic [21:0] low_total;
  logic [20:0] high_sum;
  logic [20:0] high_carry;
  logic        low_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
      low_hyp <= '0;
    end else begin
      low_valid <= power_done;
      low_hyp <= power_hyp;
    end
  end

  clock_gate u_low_gate (
    .clk      (clk),
    .enable   (power_done | rst),
    .test_mode(test_mode),
    .gclk     (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_total <= {1'b0, power_sum[20:0]} + {1'b0, power_carry[20:0]};
    high_sum <= power_sum[41:21];
    high_carry <= power_carry[41:21];
  end

  logic                   total_valid;
  logic [4:0]             total_hyp;
  logic [POWER_WIDTH-1:0] total_power;
  logic                   total_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
      total_hyp <= '0;
    end else begin
      total_valid <= low_valid;
      total_hyp <= low_hyp;
    end
  end

  clock_gate u_total_gate (
    .clk      (clk),
    .enable   (low_valid | rst),
    .test_mode(test_mode),
    .gclk     (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total_power <= {high_sum + high_carry + 21'(low_total[21]), low_total[20:0]};
  end

  // Pack the power, exponent first
  // total_power holds for a whole hypothesis, so the shift reads it a cycle late.
  logic        exponent_valid;
  logic [4:0]  exponent_hyp;
  logic [4:0]  exponent;
  logic        packed_valid;
  logic [4:0]  packed_hyp;
  logic [20:0] packed_power;
  logic        packed_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_valid <= 1'b0;
      exponent_hyp <= '0;
      exponent <= '0;
      packed_valid <= 1'b0;
      packed_hyp <= '0;
    end else begin
      exponent_valid <= total_valid;
      exponent_hyp <= total_hyp;
      if (total_valid) begin
        exponent <= power_exponent(total_power);
      end
      packed_valid <= exponent_valid;
      packed_hyp <= exponent_hyp;
    end
  end

  clock_gate u_packed_gate (
    .clk      (clk),
    .enable   (exponent_valid | rst),
    .test_mode(test_mode),
    .gclk     (packed_clock)
  );

  always_ff @(posedge packed_clock) begin
    packed_power <= {exponent, 16'(total_power >> exponent)};
  end

  // Keep the strongest hypothesis, the first one on a tie
  logic best_load;
  logic best_clock;

  assign best_load = packed_valid & ((packed_hyp == 5'd0) | (packed_power > result_power));

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= packed_valid & (packed_hyp == 5'(HYPOTHESES - 1));
    end
  end

  clock_gate u_best_gate (
    .clk      (clk),
    .enable   (best_load | rst),
    .test_mode(test_mode),
    .gclk     (best_clock)
  );

  always_ff @(posedge best_clock) begin
    result_power <= packed_power;
    result_hyp <= packed_hyp;
  end

`ifndef SYNTHESIS
  // Exact products, sums and powers beside the carry-save ones
  logic signed [SUM_WIDTH-1:0]   exact_a_re;
  logic signed [SUM_WIDTH-1:0]   exact_a_im;
  logic signed [SUM_WIDTH-1:0]   exact_b_re;
  logic signed [SUM_WIDTH-1:0]   exact_b_im;
  logic signed [SUM_WIDTH-1:0]   exact_re_sum;
  logic signed [SUM_WIDTH-1:0]   exact_im_sum;
  logic        [POWER_WIDTH-1:0] exact_power;
  logic signed [SUM_WIDTH-1:0]   acc_re_resolved;
  logic signed [SUM_WIDTH-1:0]   acc_im_resolved;
  logic signed [20:0]            scaled_re;
  logic signed [20:0]            scaled_im;

  function automatic logic signed [SUM_WIDTH-1:0] exact_product(logic [15:0] x, logic [7:0] y);
    logic signed [SUM_WIDTH-1:0] wide_x;
    logic signed [SUM_WIDTH-1:0] wide_y;
    wide_x = SUM_WIDTH'($signed(x));
    wide_y = SUM_WIDTH'($signed(y));
    return wide_x * wide_y;
  endfunction

  function automatic logic [POWER_WIDTH-1:0] exact_square(logic signed [20:0] x);
    logic signed [POWER_WIDTH-1:0] wide_x;
    wide_x = POWER_WIDTH'(x);
    return wide_x * wide_x;
  endfunction

  assign acc_re_resolved = acc_re_sum + acc_re_carry;
  assign acc_im_resolved = acc_im_sum + acc_im_carry;
  assign scaled_re = 21'(acc_re_resolved >>> 8);
  assign scaled_im = 21'(acc_im_resolved >>> 8);

  // Keep the raw phasors for the exact products
  logic [15:0] mult_phasor_a;
  logic [15:0] mult_phasor_b;

  always_ff @(posedge clk) begin
    if (mac_valid) begin
      mult_phasor_a <= phasor_half[15:0];
      mult_phasor_b <= phasor_half[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (mult_valid) begin
      exact_a_re <= exact_product(mult_sample_a[15:0], mult_phasor_a[7:0])
                  - exact_product(mult_sample_a[31:16], mult_phasor_a[15:8]);
      exact_a_im <= exact_product(mult_sample_a[15:0], mult_phasor_a[15:8])
                  + exact_product(mult_sample_a[31:16], mult_phasor_a[7:0]);
      exact_b_re <= exact_product(mult_sample_b[15:0], mult_phasor_b[7:0])
                  - exact_product(mult_sample_b[31:16], mult_phasor_b[15:8]);
      exact_b_im <= exact_product(mult_sample_b[15:0], mult_phasor_b[15:8])
                  + exact_product(mult_sample_b[31:16], mult_phasor_b[7:0]);
    end
    if (partial_valid) begin
      exact_re_sum <= (partial_first ? '0 : exact_re_sum) + exact_a_re + exact_b_re;
      exact_im_sum <= (partial_first ? '0 : exact_im_sum) + exact_a_im + exact_b_im;
    end
    if (sum_done) begin
      exact_power <= (acc_port == 2'd0 ? '0 : exact_power) + exact_square(scaled_re) + exact_square(scaled_im);
    end
  end

  partial_exact : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    partial_valid |-> (SUM_WIDTH'(partial_a_re_sum + partial_a_re_carry) == exact_a_re)
                   && (SUM_WIDTH'(partial_a_im_sum + partial_a_im_carry) == exact_a_im)
                   && (SUM_WIDTH'(partial_b_re_sum + partial_b_re_carry) == exact_b_re)
                   && (SUM_WIDTH'(partial_b_im_sum + partial_b_im_carry) == exact_b_im));

  // Every cycle leaves the exact sum so far in the accumulator
  accumulate_single_cycle : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    acc_valid |-> (acc_re_resolved == exact_re_sum) && (acc_im_resolved == exact_im_sum));

  power_exact : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    total_valid |-> total_power == exact_power);

  // The bank word reaches the multiplier input register in its read cycle
  phasor_in_read_cycle : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(mac_valid) |-> {mult_booth_b, mult_booth_a} === $past(phasor_booth)
                      && {mult_booth_b_copy, mult_booth_a_copy} === $past(phasor_booth));
`endif

endmodule
