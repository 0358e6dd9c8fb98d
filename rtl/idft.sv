// Inverse DFT across the REs of a block

module idft (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        test_mode,
  input  logic [3:0]  cfg_idft_shift,
  input  logic        dtbl_wr_en,
  input  logic [7:0]  dtbl_wr_addr,
  input  logic [31:0] dtbl_wr_data,
  input  logic        rebuf_wr_en,
  input  logic [1:0]  rebuf_wr_buffer,
  input  logic [6:0]  rebuf_wr_word,
  input  logic        rebuf_wr_high,
  input  logic [31:0] rebuf_wr_data,
  input  logic        hand_valid,
  input  logic        hand_half,
  input  logic [1:0]  hand_ue,
  input  logic [1:0]  hand_port,
  input  logic [3:0]  hand_slot,
  input  logic [9:0]  hand_count,
  input  logic        hand_stale,
  output logic [1:0]  half_busy,
  output logic        st_wr_valid,
  output logic [1:0]  st_wr_ue,
  output logic [1:0]  st_wr_port,
  output logic [3:0]  st_wr_slot,
  output logic [5:0]  st_wr_w,
  output logic [31:0] st_wr_data,
  input  logic        st_wr_ready,
  output logic        blk_done,
  output logic [1:0]  done_ue,
  output logic [1:0]  done_port,
  output logic [3:0]  done_slot,
  output logic        done_stale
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

  // Block tag {half, stale, slot, port, ue}
  localparam int TAG = 10;

  // Halves and their blocks
  logic [TAG-1:0] half_tag [2];
  logic [9:0]     half_count [2];

  // Pass sequencer
  logic           run;
  logic           half;
  logic [4:0]     pass;
  logic [9:0]     index;
  logic [9:0]     angle;
  logic [9:0]     last_index;
  logic [TAG-1:0] tag;
  logic [1:0]     waiting;
  logic           issue;
  logic           issue_last;
  logic [TAG-1:0] issued_tag;
  logic [4:0]     issued_pass;
  logic [TAG-1:0] pass_tag;
  logic [4:0]     pass_number;
  logic           written;

  // RE buffers and table
  logic [3:0]     rebuf_wen;
  logic [6:0]     rebuf_waddr;
  logic           rebuf_mask_high;
  logic           rebuf_mask_low;
  logic [31:0]    rebuf_wdata;
  logic [3:0]     rebuf_ren;
  logic [6:0]     rebuf_raddr;
  logic [63:0]    rebuf_rdata [4];
  logic [3:0]     rebuf_fetch;
  logic [63:0]    rebuf_word [4];
  logic           table_ce;
  logic           table_we;
  logic [7:0]     table_addr;
  logic [31:0]    table_wdata;
  logic [31:0]    table_data;
  logic           table_fetch;
  logic           table_gclk;
  logic [31:0]    table_word;

  // Datapath pipeline
  logic           request_valid;
  logic           request_first;
  logic           request_last;
  logic           request_bin0;
  logic [1:0]     request_buffer;
  logic           request_high;
  logic [1:0]     request_quadrant;
  logic           fetch_valid;
  logic           fetch_first;
  logic           fetch_last;
  logic           fetch_bin0;
  logic [1:0]     fetch_buffer;
  logic           fetch_high;
  logic [1:0]     fetch_quadrant;
  logic           read_valid;
  logic           read_first;
  logic           read_last;
  logic           read_bin0;
  logic [1:0]     read_buffer;
  logic           read_high;
  logic [1:0]     read_quadrant;
  logic [31:0]    read_re;
  logic signed [16:0] table_cos;
  logic signed [16:0] table_sin;
  logic signed [16:0] fold_c;
  logic signed [16:0] fold_s;
  logic           operand_valid;
  logic           operand_first;
  logic           operand_last;
  logic           operand_bin0;
  logic signed [15:0] operand_sample [4];
  logic [14:0]        operand_high_digits [4];
  logic [14:0]        operand_low_digits [4];
  logic           rows_valid;
  logic           rows_first;
  logic           rows_last;
  logic           rows_bin0;
  logic signed [15:0] rows_a;
  logic signed [15:0] rows_b;
  logic [24:0]    high_sum [4];
  logic [24:0]    high_carry [4];
  logic [24:0]    low_sum [4];
  logic [24:0]    low_carry [4];
  logic           product_valid;
  logic           product_first;
  logic           product_last;
  logic           product_bin0;
  logic signed [15:0] product_a;
  logic signed [15:0] product_b;
  logic signed [24:0] product_high [4];
  logic signed [24:0] product_low [4];
  logic           joined_valid;
  logic           joined_first;
  logic           joined_last;
  logic           joined_bin0;
  logic signed [15:0] joined_a;
  logic signed [15:0] joined_b;
  logic signed [33:0] joined [4];
  logic           term_valid;
  logic           term_first;
  logic           term_last;
  logic signed [33:0] term [4];
  logic [41:0]    sum_bits [4];
  logic [41:0]    sum_carries [4];
  logic           sum_last;
  logic           sum_gclk;
  logic           total_valid;
  logic signed [41:0] total [4];
  logic [TAG-1:0] total_tag;
  logic [4:0]     total_pass;
  logic           total_gclk;
  logic [3:0]     shift;

  // Output stages
  logic           scaled_valid;
  logic signed [27:0] scaled [4];
  logic [TAG-1:0] scaled_tag;
  logic [4:0]     scaled_pass;
  logic           scaled_gclk;
  logic           out_valid;
  logic           out_second;
  logic [15:0]    out_value [4];
  logic [TAG-1:0] out_tag;
  logic [4:0]     out_pass;
  logic           out_move;
  logic           out_gclk;
  logic signed [28:0] rounded [4];
  logic [15:0]    saturated [4];
  logic           half_gclk [2];
  logic           tag_gclk;
  logic           pass_gclk;

  // Keep each half's block until its last bin is written
  for (genvar h = 0; h < 2; h++) begin : g_half
    clock_gate u_gate (
      .clk      (clk),
      .enable   ((hand_valid & (hand_half == 1'(h))) | rst),
      .test_mode(test_mode),
      .gclk     (half_gclk[h])
    );

    logic [TAG-1:0] block_tag;
    logic [9:0]     block_count;

    always_ff @(posedge half_gclk[h]) begin
      block_tag <= {hand_half, hand_stale, hand_slot, hand_port, hand_ue};
      block_count <= hand_count;
    end

    assign half_tag[h] = block_tag;
    assign half_count[h] = block_count;

    always_ff @(posedge clk) begin
      if (rst) begin
        half_busy[h] <= 1'b0;
      end else if (hand_valid & (hand_half == 1'(h))) begin
        half_busy[h] <= 1'b1;
      end else if (written & (out_tag[TAG-1] == 1'(h)) & (out_pass == 5'd31)) begin
        half_busy[h] <= 1'b0;
      end
    end
  end

  // Issue a pass only when the output side can take it, so a stalled store
  // holds at most two passes of results and no stage has to stop.
  assign issue = run & ((index != 10'd0) | ~waiting[1]);
  assign issue_last = issue & (index == last_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      half <= 1'b0;
    end else if (~run) begin
      run <= half_busy[half];
    end else if (issue_last & (pass == 5'd31)) begin
      run <= 1'b0;
      half <= ~half;
    end
  end

  // Step k and the twiddle index 2kb mod 1024, with b = pass + 1
  always_ff @(posedge clk) begin
    if (~run) begin
      pass <= 5'd0;
      index <= 10'd0;
      angle <= 10'd0;
      last_index <= half_count[half] - 10'd1;
      tag <= half_tag[half];
    end else if (issue_last) begin
      pass <= pass + 5'd1;
      index <= 10'd0;
      angle <= 10'd0;
    end else if (issue) begin
      index <= index + 10'd1;
      angle <= angle + {3'd0, {1'b0, pass} + 6'd1, 1'b0};
    end
  end

  // Count passes read but not yet written
  assign written = out_valid & out_second & st_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 2'd0;
    end else if (issue_last & ~written) begin
      waiting <= waiting + 2'd1;
    end else if (~issue_last & written) begin
      waiting <= waiting - 2'd1;
    end
  end

  clock_gate u_tag_gate (
    .clk      (clk),
    .enable   (issue_last | rst),
    .test_mode(test_mode),
    .gclk     (tag_gclk)
  );

  always_ff @(posedge tag_gclk) begin
    issued_tag <= tag;
    issued_pass <= pass;
  end

  // Move the tag on with the pass's last read
  // A pass of eight REs issues its last read ten cycles before its total, so the tag of the issue
  // would be overwritten by the next pass before the total takes it.
  clock_gate u_pass_gate (
    .clk      (clk),
    .enable   ((read_valid & read_last) | rst),
    .test_mode(test_mode),
    .gclk     (pass_gclk)
  );

  always_ff @(posedge pass_gclk) begin
    pass_tag <= issued_tag;
    pass_number <= issued_pass;
  end

  // Register the RE buffers' pins beside them
  // Writes reach a buffer a cycle after the despreader gives them, and a read's word is registered
  // beside its buffer, so the pipeline from an issue to the operands is four cycles long.
  always_ff @(posedge clk) begin
    if (rst) begin
      rebuf_wen <= '0;
      rebuf_ren <= '0;
      rebuf_fetch <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        rebuf_wen[i] <= rebuf_wr_en & (rebuf_wr_buffer == 2'(i));
        rebuf_ren[i] <= issue & ({half, index[8]} == 2'(i));
      end
      rebuf_fetch <= rebuf_ren;
    end
    rebuf_waddr <= rebuf_wr_word;
    rebuf_mask_high <= rebuf_wr_high;
    rebuf_mask_low <= ~rebuf_wr_high;
    rebuf_wdata <= rebuf_wr_data;
    rebuf_raddr <= index[7:1];
  end

  // RE buffers, two halves of two
  for (genvar i = 0; i < 4; i++) begin : g_rebuf
    logic        word_gclk;
    logic [63:0] word;

    regfile_128x64 u_rebuf (
      .clk  (clk),
      .wen  (rebuf_wen[i]),
      .waddr(rebuf_waddr),
      .wmask({{32{rebuf_mask_high}}, {32{rebuf_mask_low}}}),
      .wdata({rebuf_wdata, rebuf_wdata}),
      .ren  (rebuf_ren[i]),
      .raddr(rebuf_raddr),
      .rdata(rebuf_rdata[i])
    );

    clock_gate u_word_gate (
      .clk      (clk),
      .enable   (rebuf_fetch[i] | rst),
      .test_mode(test_mode),
      .gclk     (word_gclk)
    );

    always_ff @(posedge word_gclk) begin
      word <= rebuf_rdata[i];
    end

    assign rebuf_word[i] = word;
  end

  // Register the twiddle table's pins and read word beside it
  always_ff @(posedge clk) begin
    if (rst) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
      table_fetch <= 1'b0;
    end else begin
      table_ce <= issue | dtbl_wr_en;
      table_we <= dtbl_wr_en;
      table_fetch <= table_ce & ~table_we;
    end
    table_addr <= dtbl_wr_en ? dtbl_wr_addr : angle[7:0];
    table_wdata <= dtbl_wr_data;
  end

  sram_256x32 u_sine (
    .clk  (clk),
    .ce   (table_ce),
    .we   (table_we),
    .addr (table_addr),
    .wdata(table_wdata),
    .rdata(table_data)
  );

  clock_gate u_table_gate (
    .clk      (clk),
    .enable   (table_fetch | rst),
    .test_mode(test_mode),
    .gclk     (table_gclk)
  );

  always_ff @(posedge table_gclk) begin
    table_word <= table_data;
  end

  // Carry the position and quadrant of the read
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      fetch_valid <= request_valid;
      read_valid <= fetch_valid;
    end
    request_first <= index == 10'd0;
    request_last <= issue_last;
    request_bin0 <= pass == 5'd31;
    request_buffer <= {half, index[8]};
    request_high <= index[0];
    request_quadrant <= angle[9:8];
    fetch_first <= request_first;
    fetch_last <= request_last;
    fetch_bin0 <= request_bin0;
    fetch_buffer <= request_buffer;
    fetch_high <= request_high;
    fetch_quadrant <= request_quadrant;
    read_first <= fetch_first;
    read_last <= fetch_last;
    read_bin0 <= fetch_bin0;
    read_buffer <= fetch_buffer;
    read_high <= fetch_high;
    read_quadrant <= fetch_quadrant;
  end

  // Select the RE and fold the quadrant
  assign read_re = read_high ? rebuf_word[read_buffer][63:32] : rebuf_word[read_buffer][31:0];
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
    operand_first <= read_first;
    operand_last <= read_last;
    operand_bin0 <= read_bin0;
  end

  // Give each product its own copy of its operands, the twiddle recoded, to keep
  // the fan-out low. Products 0 to 3 are ac, bs, as and bc.
  for (genvar j = 0; j < 4; j++) begin : g_operand
    logic [16:0] twiddle;

    assign twiddle = (j == 0 || j == 3) ? fold_c : fold_s;

    always_ff @(posedge clk) begin
      operand_sample[j] <= (j == 0 || j == 2) ? read_re[15:0] : read_re[31:16];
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
    rows_first <= operand_first;
    rows_last <= operand_last;
    rows_bin0 <= operand_bin0;
    rows_a <= operand_sample[0];
    rows_b <= operand_sample[1];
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
    product_first <= rows_first;
    product_last <= rows_last;
    product_bin0 <= rows_bin0;
    product_a <= rows_a;
    product_b <= rows_b;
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
    joined_first <= product_first;
    joined_last <= product_last;
    joined_bin0 <= product_bin0;
    joined_a <= product_a;
    joined_b <= product_b;
    for (int j = 0; j < 4; j++) begin
      joined[j] <= (34'(product_high[j]) <<< 8) + 34'(product_low[j]);
    end
  end

  // Form the terms of +b and -b, with bin 0 in place of +32 in the last pass
  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= joined_valid;
    end
    term_first <= joined_first;
    term_last <= joined_last;
    if (joined_bin0) begin
      term[0] <= 34'(joined_a) <<< 15;
      term[1] <= 34'(joined_b) <<< 15;
    end else begin
      term[0] <= joined[0] - joined[1];
      term[1] <= joined[2] + joined[3];
    end
    term[2] <= joined[0] + joined[1];
    term[3] <= joined[3] - joined[2];
  end

  // Accumulate in carry-save form, one full adder a bit
  clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (term_valid | rst),
    .test_mode(test_mode),
    .gclk     (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    for (int j = 0; j < 4; j++) begin
      if (term_first) begin
        sum_bits[j] <= 42'(term[j]);
        sum_carries[j] <= '0;
      end else begin
        sum_bits[j] <= sum_bits[j] ^ sum_carries[j] ^ 42'(term[j]);
        sum_carries[j] <= ((sum_bits[j] & sum_carries[j])
                          | (sum_bits[j] & 42'(term[j]))
                          | (sum_carries[j] & 42'(term[j]))) << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_last <= 1'b0;
    end else begin
      sum_last <= term_valid & term_last;
    end
  end

  // Resolve the sums once a pass, with the tag of the pass
  clock_gate u_total_gate (
    .clk      (clk),
    .enable   (sum_last | rst),
    .test_mode(test_mode),
    .gclk     (total_gclk)
  );

  always_ff @(posedge total_gclk) begin
    for (int j = 0; j < 4; j++) begin
      total[j] <= sum_bits[j] + sum_carries[j];
    end
    total_tag <= pass_tag;
    total_pass <= pass_number;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= sum_last;
    end
  end

  // Copy the shift setting beside the scaler. A setting changes only while the
  // pipeline is idle, so the cycle of delay is never seen.
  always_ff @(posedge clk) begin
    shift <= cfg_idft_shift;
  end

  // Scale by 2^-(14 + shift) ahead of the final rounding step
  clock_gate u_scaled_gate (
    .clk      (clk),
    .enable   (total_valid | rst),
    .test_mode(test_mode),
    .gclk     (scaled_gclk)
  );

  always_ff @(posedge scaled_gclk) begin
    for (int j = 0; j < 4; j++) begin
      scaled[j] <= 28'(total[j] >>> (5'd14 + 5'(shift)));
    end
    scaled_tag <= total_tag;
    scaled_pass <= total_pass;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else if (total_valid) begin
      scaled_valid <= 1'b1;
    end else if (out_move) begin
      scaled_valid <= 1'b0;
    end
  end

  // Round by ((Y >> (t-1)) + 1) >> 1, which equals (Y + 2^(t-1)) >> t
  for (genvar j = 0; j < 4; j++) begin : g_round
    assign rounded[j] = (29'(scaled[j]) + 29'sd1) >>> 1;
    assign saturated[j] = (rounded[j] > 29'sd32767) ? 16'h7fff :
                          (rounded[j] < -29'sd32768) ? 16'h8000 : rounded[j][15:0];
  end

  assign out_move = scaled_valid & (~out_valid | written);

  clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_move | rst),
    .test_mode(test_mode),
    .gclk     (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    for (int j = 0; j < 4; j++) begin
      out_value[j] <= saturated[j];
    end
    out_tag <= scaled_tag;
    out_pass <= scaled_pass;
  end

  // Write +b, then -b
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_second <= 1'b0;
    end else if (out_move) begin
      out_valid <= 1'b1;
      out_second <= 1'b0;
    end else if (written) begin
      out_valid <= 1'b0;
      out_second <= 1'b0;
    end else if (out_valid & st_wr_ready) begin
      out_second <= 1'b1;
    end
  end

  assign st_wr_valid = out_valid;
  assign st_wr_ue = out_tag[1:0];
  assign st_wr_port = out_tag[3:2];
  assign st_wr_slot = out_tag[7:4];
  assign st_wr_data = out_second ? {out_value[3], out_value[2]} : {out_value[1], out_value[0]};

  // Map bin b to w = b + 32, with bin 0 and bin -32 in the last pass
  always_comb begin
    if (out_second) begin
      st_wr_w = 6'd31 - {1'b0, out_pass};
    end else if (out_pass == 5'd31) begin
      st_wr_w = 6'd32;
    end else begin
      st_wr_w = 6'd33 + {1'b0, out_pass};
    end
  end

  // Report the block once its last bin is written
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_done <= 1'b0;
    end else begin
      blk_done <= written & (out_pass == 5'd31);
    end
    done_ue <= out_tag[1:0];
    done_port <= out_tag[3:2];
    done_slot <= out_tag[7:4];
    done_stale <= out_tag[8];
  end

  block_length: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(hand_valid && hand_count < 10'd8));

  rebuf_owner: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(rebuf_wr_en && half_busy[rebuf_wr_buffer[1]]));

  table_write_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(dtbl_wr_en && issue));

  scaled_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(total_valid && scaled_valid && !out_move));

endmodule
