// Despreader

module despreader (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        test_mode,
  input  logic        blk_start,
  input  logic [1:0]  blk_ue,
  input  logic [1:0]  blk_port,
  input  logic [3:0]  blk_slot,
  input  logic [9:0]  blk_count,
  input  logic [24:0] blk_ramp,
  input  logic [24:0] blk_zc,
  input  logic        blk_stale,
  input  logic        blk_end,
  input  logic        blk_abort,
  input  logic        re_valid,
  input  logic [31:0] re_data,
  output logic        re_ready,
  output logic        desp_ready_block,
  output logic        front_idle,
  input  logic        itbl_wr_en,
  input  logic [7:0]  itbl_wr_addr,
  input  logic [31:0] itbl_wr_data,
  input  logic        pb_rd_en,
  input  logic [7:0]  pb_rd_addr,
  output logic [31:0] pb_rd_data,
  output logic        rebuf_wr_en,
  output logic [1:0]  rebuf_wr_buffer,
  output logic [6:0]  rebuf_wr_word,
  output logic        rebuf_wr_high,
  output logic [31:0] rebuf_wr_data,
  input  logic [1:0]  half_busy,
  output logic        hand_valid,
  output logic        hand_half,
  output logic [1:0]  hand_ue,
  output logic [1:0]  hand_port,
  output logic [3:0]  hand_slot,
  output logic [9:0]  hand_count,
  output logic        hand_stale
);

  // Register the reset beside the unit
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  // Full adders across a row, carry shifted up
  function automatic logic [49:0] add3(logic [24:0] a, logic [24:0] b, logic [24:0] c);
    return {25'(((a & b) | (a & c) | (b & c)) << 1), a ^ b ^ c};
  endfunction

  // Radix-4 Booth digits of a 9-bit twiddle part, each as negative, two, one
  function automatic logic [14:0] booth_digits(logic [8:0] y);
    logic [10:0] bits;
    logic [14:0] digits;
    bits = {y[8], y, 1'b0};
    for (int k = 0; k < 5; k++) begin
      digits[3 * k] = bits[2 * k + 1] ^ bits[2 * k];
      digits[3 * k + 1] = (bits[2 * k + 2] & ~bits[2 * k + 1] & ~bits[2 * k])
                        | (~bits[2 * k + 2] & bits[2 * k + 1] & bits[2 * k]);
      digits[3 * k + 2] = bits[2 * k + 2];
    end
    return digits;
  endfunction

  // Booth rows of a 16-bit sample, reduced to a carry row and a sum row whose
  // total is the product modulo 2^25
  function automatic logic [49:0] booth_product(logic [15:0] x, logic [14:0] digits);
    logic [24:0] rows [14];
    logic [16:0] wide;
    logic [16:0] multiple;
    wide = {x[15], x};
    rows[5] = '0;
    for (int k = 0; k < 5; k++) begin
      multiple = ({17{digits[3 * k]}} & wide) | ({17{digits[3 * k + 1]}} & {wide[15:0], 1'b0});
      rows[k] = 25'(signed'(multiple ^ {17{digits[3 * k + 2]}})) << (2 * k);
      rows[5][2 * k] = digits[3 * k + 2];
    end
    {rows[7], rows[6]} = add3(rows[0], rows[1], rows[2]);
    {rows[9], rows[8]} = add3(rows[3], rows[4], rows[5]);
    {rows[11], rows[10]} = add3(rows[6], rows[7], rows[8]);
    {rows[13], rows[12]} = add3(rows[9], rows[10], rows[11]);
    return {rows[13], rows[12]};
  endfunction

  // Block state
  logic        active;
  logic        ended;
  logic        aborted;
  logic        half;
  logic [9:0]  index;
  logic [24:0] theta;
  logic [24:0] delta;
  logic [24:0] zc_step;
  logic        accept;
  logic        take;
  logic        pipe_empty;
  logic        finish;
  logic        block_gclk;
  logic        phase_gclk;

  // Table port
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_data;
  logic        table_fetch;
  logic        table_gclk;
  logic [31:0] table_word;

  // Pipeline
  logic        request_valid;
  logic [15:0] request_i;
  logic [15:0] request_q;
  logic [1:0]  request_quadrant;
  logic [8:0]  request_index;
  logic        fetch_valid;
  logic [15:0] fetch_i;
  logic [15:0] fetch_q;
  logic [1:0]  fetch_quadrant;
  logic [8:0]  fetch_index;
  logic        read_valid;
  logic [15:0] read_i;
  logic [15:0] read_q;
  logic [1:0]  read_quadrant;
  logic [8:0]  read_index;
  logic        operand_valid;
  logic signed [15:0] operand_sample [4];
  logic [14:0]        operand_high_digits [4];
  logic [14:0]        operand_low_digits [4];
  logic [8:0]  operand_index;
  logic signed [16:0] table_cos;
  logic signed [16:0] table_sin;
  logic signed [16:0] fold_c;
  logic signed [16:0] fold_s;
  logic        rows_valid;
  logic [8:0]  rows_index;
  logic [24:0] high_sum [4];
  logic [24:0] high_carry [4];
  logic [24:0] low_sum [4];
  logic [24:0] low_carry [4];
  logic        product_valid;
  logic signed [24:0] product_high [4];
  logic signed [24:0] product_low [4];
  logic [8:0]  product_index;
  logic        joined_valid;
  logic signed [33:0] joined [4];
  logic [8:0]  joined_index;
  logic        sum_valid;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic [8:0]  sum_index;
  logic [15:0] result_i;
  logic [15:0] result_q;

  assign re_ready = active & ~aborted;
  assign accept = re_valid & re_ready;
  assign take = accept & (index != hand_count);
  assign pipe_empty = ~(request_valid | fetch_valid | read_valid | operand_valid | rows_valid | product_valid | joined_valid | sum_valid
                        | rebuf_wr_en);
  assign finish = active & pipe_empty & (aborted | (ended & (index == hand_count)));
  assign hand_valid = finish & ~aborted;
  assign hand_half = half;
  assign desp_ready_block = ~active & ~half_busy[half];
  assign front_idle = ~active & (half_busy == 2'b00);

  // Follow the block from start to hand-over
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      ended <= 1'b0;
      aborted <= 1'b0;
      half <= 1'b0;
    end else if (blk_start) begin
      active <= 1'b1;
      ended <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (blk_end) begin
        ended <= 1'b1;
      end
      if (blk_abort) begin
        aborted <= 1'b1;
      end
      if (finish) begin
        active <= 1'b0;
      end
      if (hand_valid) begin
        half <= ~half;
      end
    end
  end

  // Latch the block parameters
  clock_gate u_block_gate (
    .clk      (clk),
    .enable   (blk_start | rst),
    .test_mode(test_mode),
    .gclk     (block_gclk)
  );

  always_ff @(posedge block_gclk) begin
    hand_ue <= blk_ue;
    hand_port <= blk_port;
    hand_slot <= blk_slot;
    hand_count <= blk_count;
    hand_stale <= blk_stale;
    zc_step <= 25'(blk_zc << 1);
  end

  // Step theta by delta and delta by 2Z
  clock_gate u_phase_gate (
    .clk      (clk),
    .enable   (blk_start | take | rst),
    .test_mode(test_mode),
    .gclk     (phase_gclk)
  );

  always_ff @(posedge phase_gclk) begin
    if (blk_start) begin
      index <= 10'd0;
      theta <= 25'd0;
      delta <= 25'(blk_zc << 1) + blk_ramp;
    end else begin
      index <= index + 10'd1;
      theta <= theta + delta;
      delta <= delta + zc_step;
    end
  end

  // Share the table with the loader and the phasor builder
  // Every pin is registered beside the table, so a read's word comes two cycles after its request.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_ce <= pb_rd_en | itbl_wr_en | take;
      table_we <= itbl_wr_en & ~pb_rd_en;
    end
    table_addr <= pb_rd_en ? pb_rd_addr : (itbl_wr_en ? itbl_wr_addr : theta[22:15]);
    table_wdata <= itbl_wr_data;
  end

  sram_256x32 u_sine (
    .clk  (clk),
    .ce   (table_ce),
    .we   (table_we),
    .addr (table_addr),
    .wdata(table_wdata),
    .rdata(table_data)
  );

  // Register every read word beside the table
  // The builder takes its words from this register too, since it sits across the die.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_fetch <= 1'b0;
    end else begin
      table_fetch <= table_ce & ~table_we;
    end
  end

  clock_gate u_table_gate (
    .clk      (clk),
    .enable   (table_fetch | rst),
    .test_mode(test_mode),
    .gclk     (table_gclk)
  );

  always_ff @(posedge table_gclk) begin
    table_word <= table_data;
  end

  assign pb_rd_data = table_word;

  // Carry the RE along its table read
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      request_valid <= take;
      fetch_valid <= request_valid;
      read_valid <= fetch_valid;
    end
    request_i <= re_data[15:0];
    request_q <= re_data[31:16];
    request_quadrant <= theta[24:23];
    request_index <= index[8:0];
    fetch_i <= request_i;
    fetch_q <= request_q;
    fetch_quadrant <= request_quadrant;
    fetch_index <= request_index;
    read_i <= fetch_i;
    read_q <= fetch_q;
    read_quadrant <= fetch_quadrant;
    read_index <= fetch_index;
  end

  // Fold the quadrant
  assign table_cos = 17'(signed'(table_word[15:0]));
  assign table_sin = 17'(signed'(table_word[31:16]));

  always_comb begin
    case (read_quadrant)
      2'd0: begin
        fold_c = table_cos;
        fold_s = table_sin;
      end
      2'd1: begin
        fold_c = -table_sin;
        fold_s = table_cos;
      end
      2'd2: begin
        fold_c = -table_cos;
        fold_s = -table_sin;
      end
      default: begin
        fold_c = table_sin;
        fold_s = -table_cos;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
    end
    operand_index <= read_index;
  end

  // Give each product its own copy of its operands, the twiddle recoded, to keep
  // the fan-out low. Products 0 to 3 are ac, bs, as and bc.
  for (genvar j = 0; j < 4; j++) begin : g_operand
    logic [16:0] twiddle;

    assign twiddle = (j == 0 || j == 3) ? fold_c : fold_s;

    always_ff @(posedge clk) begin
      operand_sample[j] <= (j == 0 || j == 2) ? read_i : read_q;
      operand_high_digits[j] <= booth_digits(twiddle[16:8]);
      operand_low_digits[j] <= booth_digits({1'b0, twiddle[7:0]});
    end
  end

  // Multiply by the high and low bytes of the twiddle, leaving each product
  // as a sum and a carry row
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= operand_valid;
    end
    rows_index <= operand_index;
    for (int j = 0; j < 4; j++) begin
      {high_carry[j], high_sum[j]} <= booth_product(operand_sample[j], operand_high_digits[j]);
      {low_carry[j], low_sum[j]} <= booth_product(operand_sample[j], operand_low_digits[j]);
    end
  end

  // Add the rows of each half
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= rows_valid;
    end
    product_index <= rows_index;
    for (int j = 0; j < 4; j++) begin
      product_high[j] <= high_sum[j] + high_carry[j];
      product_low[j] <= low_sum[j] + low_carry[j];
    end
  end

  // Join the halves of each product
  always_ff @(posedge clk) begin
    if (rst) begin
      joined_valid <= 1'b0;
    end else begin
      joined_valid <= product_valid;
    end
    joined_index <= product_index;
    for (int j = 0; j < 4; j++) begin
      joined[j] <= (34'(product_high[j]) <<< 8) + 34'(product_low[j]);
    end
  end

  // Add the products, round and shift by 15
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= joined_valid;
    end
    sum_i <= 19'((joined[0] - joined[1] + 34'sd16384) >>> 15);
    sum_q <= 19'((joined[2] + joined[3] + 34'sd16384) >>> 15);
    sum_index <= joined_index;
  end

  // Saturate
  always_comb begin
    if (sum_i > 19'sd32767) begin
      result_i = 16'h7fff;
    end else if (sum_i < -19'sd32768) begin
      result_i = 16'h8000;
    end else begin
      result_i = sum_i[15:0];
    end
    if (sum_q > 19'sd32767) begin
      result_q = 16'h7fff;
    end else if (sum_q < -19'sd32768) begin
      result_q = 16'h8000;
    end else begin
      result_q = sum_q[15:0];
    end
  end

  // Write RE k to buffer 2h + k[8], word k[7:1], half k[0]
  always_ff @(posedge clk) begin
    if (rst) begin
      rebuf_wr_en <= 1'b0;
    end else begin
      rebuf_wr_en <= sum_valid;
    end
    rebuf_wr_buffer <= {half, sum_index[8]};
    rebuf_wr_word <= sum_index[7:1];
    rebuf_wr_high <= sum_index[0];
    rebuf_wr_data <= {result_q, result_i};
  end

  // The builder reads only while the parser holds blocks.
  builder_read_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pb_rd_en && take));

  table_write_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(itbl_wr_en && (active || take)));

endmodule
