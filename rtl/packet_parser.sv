// Packet parser

module packet_parser (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        test_mode,

  input  logic        ing_valid,
  input  logic [63:0] ing_data,
  input  logic        ing_last,
  input  logic        ing_stop,
  output logic        ing_pop,

  input  logic [31:0] timestamp,

  output logic        blk_start,
  output logic [1:0]  blk_ue,
  output logic [1:0]  blk_port,
  output logic [3:0]  blk_slot,
  output logic [9:0]  blk_count,
  output logic [24:0] blk_ramp,
  output logic [24:0] blk_zc,
  output logic        blk_stale,
  output logic        re_valid,
  output logic [31:0] re_data,
  input  logic        re_ready,
  output logic        blk_end,
  output logic        blk_abort,
  input  logic        desp_ready_block,
  input  logic        front_idle,

  output logic        itbl_wr_en,
  output logic [7:0]  itbl_wr_addr,
  output logic [31:0] itbl_wr_data,
  output logic        dtbl_wr_en,
  output logic [7:0]  dtbl_wr_addr,
  output logic [31:0] dtbl_wr_data,
  output logic        build_start,
  input  logic        build_busy,
  input  logic        array_idle,

  input  logic [3:0]  ue_enable,
  output logic        cls_req,
  output logic [1:0]  cls_ue,
  output logic [1:0]  cls_port,
  output logic [15:0] cls_occ,
  input  logic        cls_ack,
  input  logic        cls_late,
  input  logic        cls_new,
  input  logic        cls_stale,
  input  logic [24:0] cls_ramp,
  input  logic [24:0] cls_zc,
  output logic        cls_cancel,
  output logic [31:0] occ_time,
  output logic        cfg_close,
  input  logic        track_idle,

  output logic        reg_wr_en,
  output logic [7:0]  reg_wr_addr,
  output logic [24:0] reg_wr_data,

  output logic [15:0] cut_count,
  output logic [15:0] dropped_count
);

  // Register the reset beside the unit
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  localparam logic [3:0] TYPE_BLOCK = 4'd1;
  localparam logic [3:0] TYPE_REGISTERS = 4'd2;
  localparam logic [3:0] TYPE_INGRESS_TABLE = 4'd3;
  localparam logic [3:0] TYPE_IDFT_TABLE = 4'd4;

  typedef enum logic [3:0] {
    PARSE_IDLE,
    PARSE_DECODE,
    PARSE_DROP_HEADER,
    PARSE_CLASSIFY,
    PARSE_START,
    PARSE_STREAM,
    PARSE_ABORT,
    PARSE_CONFIG_WAIT,
    PARSE_REGISTERS,
    PARSE_APPLY,
    PARSE_TABLE,
    PARSE_DRAIN
  } parse_state_t;

  parse_state_t state;

  // Header fields
  logic [3:0]  header_type;
  logic [1:0]  header_ue;
  logic [1:0]  header_port;
  logic [15:0] header_occasion;
  logic [9:0]  header_count;
  logic        header_last;
  logic        header_bad_block;
  logic        stopped_in_classify;
  logic        header_enable;
  logic        header_clock;
  logic        block_enable;
  logic        block_clock;
  logic        time_enable;
  logic        time_clock;

  // Payload beats
  logic [63:0] buffer_data [2];
  logic        buffer_head;
  logic [1:0]  buffer_count;
  logic        buffer_half;
  logic [8:0]  beats_left;
  logic        final_taken;
  logic        abort_to_drain;
  logic        take_beat;
  logic        beat_final;
  logic        beat_early_end;
  logic        beat_missing_end;
  logic        hand_over;
  logic        table_ingress;
  logic [7:0]  table_entry;
  logic [7:0]  table_address;
  logic [31:0] table_data;
  logic        entry_enable;
  logic        entry_clock;
  logic        itbl_valid;
  logic        dtbl_valid;
  logic [2:0]  build_settle;

  // Register writes held to the last beat
  logic [3:0]  write_count;
  logic [2:0]  apply_index;
  logic [7:0]  hold_address [8];
  logic [24:0] hold_data [8];

  // Events
  logic        header_pop;
  logic        drop_event;
  logic        cut_event;
  logic        pipeline_idle;
  logic        blocks_may_start;

  // Copy the header while it waits in the FIFO
  assign header_enable = rst | (state == PARSE_IDLE && ing_valid && !ing_stop);

  clock_gate u_gate_header (
    .clk       (clk),
    .enable    (header_enable),
    .test_mode (test_mode),
    .gclk      (header_clock)
  );

  always_ff @(posedge header_clock) begin
    if (rst) begin
      header_type <= '0;
      header_ue <= '0;
      header_port <= '0;
      header_occasion <= '0;
      header_count <= '0;
      header_last <= 1'b0;
    end else begin
      header_type <= ing_data[63:60];
      header_ue <= ing_data[57:56];
      header_port <= ing_data[55:54];
      header_occasion <= ing_data[53:38];
      header_count <= ing_data[37:28];
      header_last <= ing_last;
    end
  end

  // A block is refused at its header for a bad count, a disabled UE or a
  // table that is not valid. A header with tlast is always short.
  assign header_bad_block = header_last
                          || header_count[0]
                          || (header_count != 10'd0 && header_count < 10'd8)
                          || !ue_enable[header_ue]
                          || !itbl_valid
                          || !dtbl_valid;

  assign blocks_may_start = desp_ready_block && !build_busy && build_settle == 3'd0;
  assign pipeline_idle = front_idle && array_idle && track_idle && !build_busy && build_settle == 3'd0;

  assign beat_final = beats_left == 9'd1;
  assign beat_early_end = ing_last && !beat_final;
  assign beat_missing_end = beat_final && !ing_last;

  // Pop from the FIFO
  always_comb begin
    header_pop = 1'b0;
    take_beat = 1'b0;
    ing_pop = 1'b0;
    if (ing_valid && !ing_stop) begin
      case (state)
        PARSE_DROP_HEADER:
          header_pop = 1'b1;
        PARSE_CLASSIFY:
          header_pop = cls_ack && !cls_late && !stopped_in_classify;
        PARSE_CONFIG_WAIT:
          header_pop = pipeline_idle;
        PARSE_STREAM,
        PARSE_TABLE:
          take_beat = !final_taken && buffer_count != 2'd2;
        PARSE_REGISTERS,
        PARSE_DRAIN:
          take_beat = 1'b1;
        default: ;
      endcase
      ing_pop = header_pop || take_beat;
    end
  end

  // Hand an RE or a table entry on from the buffer head
  assign re_valid = state == PARSE_STREAM && buffer_count != 2'd0;
  assign re_data = buffer_half ? buffer_data[buffer_head][63:32] : buffer_data[buffer_head][31:0];
  assign hand_over = buffer_count != 2'd0
                   && ((state == PARSE_STREAM && re_ready) || state == PARSE_TABLE);

  always_ff @(posedge clk) begin
    if (rst || state == PARSE_START || state == PARSE_CONFIG_WAIT) begin
      buffer_head <= 1'b0;
      buffer_count <= '0;
      buffer_half <= 1'b0;
    end else begin
      if (hand_over) begin
        buffer_half <= !buffer_half;
        if (buffer_half) begin
          buffer_head <= !buffer_head;
        end
      end

      if (take_beat && (state == PARSE_STREAM || state == PARSE_TABLE)
          && !beat_early_end && !beat_missing_end) begin
        buffer_count <= buffer_count + 2'd1 - {1'b0, hand_over && buffer_half};
      end else begin
        buffer_count <= buffer_count - {1'b0, hand_over && buffer_half};
      end
    end
  end

  // Keep two beats, one gate each
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic        buffer_enable;
    logic        buffer_clock;
    logic [63:0] buffer_register;

    assign buffer_enable = take_beat && (state == PARSE_STREAM || state == PARSE_TABLE)
                         && (buffer_head ^ buffer_count[0]) == 1'(i);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_enable),
      .test_mode (test_mode),
      .gclk      (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      buffer_register <= ing_data;
    end

    assign buffer_data[i] = buffer_register;
  end

  // Count payload beats against the header
  always_ff @(posedge clk) begin
    if (state == PARSE_START) begin
      beats_left <= header_count == 10'd0 ? 9'd256 : header_count[9:1];
    end else if (state == PARSE_CONFIG_WAIT) begin
      beats_left <= 9'd128;
    end else if (take_beat) begin
      beats_left <= beats_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == PARSE_START || state == PARSE_CONFIG_WAIT) begin
      final_taken <= 1'b0;
    end else if (take_beat && (state == PARSE_STREAM || state == PARSE_TABLE) && beat_final && ing_last) begin
      final_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PARSE_IDLE;
      abort_to_drain <= 1'b0;
    end else begin
      case (state)
        PARSE_IDLE:
          if (ing_valid && !ing_stop) begin
            state <= PARSE_DECODE;
          end

        PARSE_DECODE:
          if (ing_stop) begin
            state <= PARSE_IDLE;
          end else if (header_type == TYPE_BLOCK) begin
            if (header_bad_block) begin
              state <= PARSE_DROP_HEADER;
            end else if (blocks_may_start) begin
              state <= PARSE_CLASSIFY;
            end
          end else if (header_type == TYPE_REGISTERS
                       || header_type == TYPE_INGRESS_TABLE
                       || header_type == TYPE_IDFT_TABLE) begin
            state <= PARSE_CONFIG_WAIT;
          end else begin
            state <= PARSE_DROP_HEADER;
          end

        PARSE_DROP_HEADER:
          if (ing_stop) begin
            state <= PARSE_IDLE;
          end else if (header_pop) begin
            state <= header_last ? PARSE_IDLE : PARSE_DRAIN;
          end

        // The request stays up to its answer, even when the FIFO stops. The
        // FIFO drops ing_valid a cycle ahead of ing_stop when it halts.
        PARSE_CLASSIFY:
          if (cls_ack) begin
            if (ing_stop || stopped_in_classify || !ing_valid) begin
              state <= PARSE_IDLE;
            end else if (cls_late) begin
              state <= PARSE_DROP_HEADER;
            end else begin
              state <= PARSE_START;
            end
          end

        PARSE_START:
          if (ing_stop) begin
            state <= PARSE_IDLE;
          end else if (blocks_may_start) begin
            state <= PARSE_STREAM;
          end

        PARSE_STREAM:
          if (take_beat && (beat_early_end || beat_missing_end)) begin
            state <= PARSE_ABORT;
            abort_to_drain <= beat_missing_end;
          end else if (final_taken) begin
            if (buffer_count == 2'd0) begin
              state <= PARSE_IDLE;
            end
          end else if (ing_stop) begin
            state <= PARSE_IDLE;
          end

        PARSE_ABORT:
          state <= abort_to_drain ? PARSE_DRAIN : PARSE_IDLE;

        PARSE_CONFIG_WAIT:
          if (ing_stop) begin
            state <= PARSE_IDLE;
          end else if (header_pop) begin
            if (header_last) begin
              state <= PARSE_IDLE;
            end else if (header_type == TYPE_REGISTERS) begin
              state <= PARSE_REGISTERS;
            end else begin
              state <= PARSE_TABLE;
            end
          end

        PARSE_REGISTERS:
          if (ing_stop) begin
            state <= PARSE_IDLE;
          end else if (take_beat) begin
            if (write_count == 4'd8) begin
              state <= ing_last ? PARSE_IDLE : PARSE_DRAIN;
            end else if (ing_last) begin
              state <= PARSE_APPLY;
            end
          end

        PARSE_APPLY:
          if (apply_index == 3'(write_count - 4'd1)) begin
            state <= PARSE_IDLE;
          end

        PARSE_TABLE:
          if (final_taken) begin
            if (buffer_count == 2'd0) begin
              state <= PARSE_IDLE;
            end
          end else if (ing_stop) begin
            state <= PARSE_IDLE;
          end else if (take_beat && beat_early_end) begin
            state <= PARSE_IDLE;
          end else if (take_beat && beat_missing_end) begin
            state <= PARSE_DRAIN;
          end

        PARSE_DRAIN:
          if (ing_stop || (take_beat && ing_last)) begin
            state <= PARSE_IDLE;
          end

        default:
          state <= PARSE_IDLE;
      endcase
    end
  end

  // Ask the track controller about the block
  always_ff @(posedge clk) begin
    if (rst) begin
      cls_req <= 1'b0;
    end else if (state == PARSE_DECODE && header_type == TYPE_BLOCK && !header_bad_block
                 && blocks_may_start && !ing_stop) begin
      cls_req <= 1'b1;
    end else if (cls_ack) begin
      cls_req <= 1'b0;
    end
  end

  // Remember a stop during the request, since the FIFO may restart with
  // another packet at its head before the answer comes.
  always_ff @(posedge clk) begin
    if (rst || state != PARSE_CLASSIFY) begin
      stopped_in_classify <= 1'b0;
    end else if (ing_stop) begin
      stopped_in_classify <= 1'b1;
    end
  end

  assign cls_ue = header_ue;
  assign cls_port = header_port;
  assign cls_occ = header_occasion;

  // Keep the answer for the despreader
  assign block_enable = rst | (state == PARSE_CLASSIFY && header_pop);

  clock_gate u_gate_block (
    .clk       (clk),
    .enable    (block_enable),
    .test_mode (test_mode),
    .gclk      (block_clock)
  );

  always_ff @(posedge block_clock) begin
    if (rst) begin
      blk_ue <= '0;
      blk_port <= '0;
      blk_slot <= '0;
      blk_count <= '0;
      blk_ramp <= '0;
      blk_zc <= '0;
      blk_stale <= 1'b0;
    end else begin
      blk_ue <= header_ue;
      blk_port <= header_port;
      blk_slot <= header_occasion[3:0];
      blk_count <= header_count == 10'd0 ? 10'd512 : header_count;
      blk_ramp <= cls_ramp;
      blk_zc <= cls_zc;
      blk_stale <= cls_stale;
    end
  end

  // Latch the timestamp as the first block of an occasion is taken
  assign time_enable = rst | (state == PARSE_CLASSIFY && header_pop && cls_new);

  clock_gate u_gate_time (
    .clk       (clk),
    .enable    (time_enable),
    .test_mode (test_mode),
    .gclk      (time_clock)
  );

  always_ff @(posedge time_clock) begin
    if (rst) begin
      occ_time <= '0;
    end else begin
      occ_time <= timestamp;
    end
  end

  // Start, end, abort and cancel
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_start <= 1'b0;
      blk_end <= 1'b0;
      blk_abort <= 1'b0;
      cls_cancel <= 1'b0;
    end else begin
      blk_start <= state == PARSE_START && !ing_stop && blocks_may_start;
      blk_end <= state == PARSE_STREAM && final_taken && buffer_count == 2'd0;
      blk_abort <= (state == PARSE_STREAM && !final_taken && ing_stop)
                 || (state == PARSE_ABORT);
      cls_cancel <= (state == PARSE_CLASSIFY && cls_ack && !cls_late && !header_pop)
                  || (state == PARSE_START && ing_stop)
                  || (state == PARSE_STREAM && !final_taken && ing_stop)
                  || (state == PARSE_ABORT);
    end
  end

  // Close every open occasion while a configuration packet waits
  assign cfg_close = state == PARSE_CONFIG_WAIT;

  // Hold register writes, one gate per entry
  for (genvar i = 0; i < 8; i++) begin : g_hold
    logic        hold_enable;
    logic        hold_clock;
    logic [7:0]  address_register;
    logic [24:0] data_register;

    assign hold_enable = rst | (state == PARSE_REGISTERS && take_beat && write_count == 4'(i));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (hold_enable),
      .test_mode (test_mode),
      .gclk      (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      if (rst) begin
        address_register <= '0;
        data_register <= '0;
      end else begin
        address_register <= ing_data[47:40];
        data_register <= ing_data[24:0];
      end
    end

    assign hold_address[i] = address_register;
    assign hold_data[i] = data_register;
  end

  always_ff @(posedge clk) begin
    if (rst || state == PARSE_CONFIG_WAIT) begin
      write_count <= '0;
    end else if (state == PARSE_REGISTERS && take_beat && write_count != 4'd8) begin
      write_count <= write_count + 4'd1;
    end
  end

  // Apply them one a cycle after the last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_index <= '0;
      reg_wr_en <= 1'b0;
      reg_wr_addr <= '0;
      reg_wr_data <= '0;
    end else begin
      reg_wr_en <= state == PARSE_APPLY;
      if (state == PARSE_APPLY) begin
        reg_wr_addr <= hold_address[apply_index];
        reg_wr_data <= hold_data[apply_index];
        apply_index <= apply_index + 3'd1;
      end else begin
        apply_index <= '0;
      end
    end
  end

  // Write table entries straight through, low entry first
  always_ff @(posedge clk) begin
    if (state == PARSE_CONFIG_WAIT) begin
      table_ingress <= header_type == TYPE_INGRESS_TABLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == PARSE_CONFIG_WAIT) begin
      table_entry <= '0;
    end else if (hand_over && state == PARSE_TABLE) begin
      table_entry <= table_entry + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      itbl_wr_en <= 1'b0;
      dtbl_wr_en <= 1'b0;
    end else begin
      itbl_wr_en <= hand_over && state == PARSE_TABLE && table_ingress;
      dtbl_wr_en <= hand_over && state == PARSE_TABLE && !table_ingress;
    end
  end

  assign entry_enable = rst | (hand_over && state == PARSE_TABLE);

  clock_gate u_gate_entry (
    .clk       (clk),
    .enable    (entry_enable),
    .test_mode (test_mode),
    .gclk      (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (rst) begin
      table_address <= '0;
      table_data <= '0;
    end else begin
      table_address <= table_entry;
      table_data <= re_data;
    end
  end

  // Share one address and data register between the tables
  assign itbl_wr_addr = table_address;
  assign itbl_wr_data = table_data;
  assign dtbl_wr_addr = table_address;
  assign dtbl_wr_data = table_data;

  // Clear and set the table valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      itbl_valid <= 1'b0;
      dtbl_valid <= 1'b0;
    end else if (state == PARSE_CONFIG_WAIT && header_pop) begin
      if (header_type == TYPE_INGRESS_TABLE) begin
        itbl_valid <= 1'b0;
      end
      if (header_type == TYPE_IDFT_TABLE) begin
        dtbl_valid <= 1'b0;
      end
    end else if (state == PARSE_TABLE && final_taken && buffer_count == 2'd0) begin
      if (table_ingress) begin
        itbl_valid <= 1'b1;
      end else begin
        dtbl_valid <= 1'b1;
      end
    end
  end

  // Rebuild the phasor banks after an ingress table, and keep blocks back
  // for a few cycles until build_busy is seen.
  always_ff @(posedge clk) begin
    if (rst) begin
      build_start <= 1'b0;
      build_settle <= '0;
    end else begin
      build_start <= state == PARSE_TABLE && final_taken && buffer_count == 2'd0 && table_ingress;
      if (build_start) begin
        build_settle <= 3'd4;
      end else if (build_settle != 3'd0) begin
        build_settle <= build_settle - 3'd1;
      end
    end
  end

  // A packet counts once, as dropped when its last beat is read or as cut
  // when the FIFO stops before that.
  assign drop_event = (state == PARSE_DROP_HEADER && header_pop && header_last)
                    || (state == PARSE_CONFIG_WAIT && header_pop && header_last)
                    || (state == PARSE_STREAM && take_beat && beat_early_end)
                    || (state == PARSE_TABLE && take_beat && beat_early_end)
                    || (state == PARSE_REGISTERS && take_beat && write_count == 4'd8 && ing_last)
                    || (state == PARSE_DRAIN && take_beat && ing_last);

  // The parser waits in PARSE_CLASSIFY for the answer even after a stop, so
  // only the first stopped cycle there counts.
  assign cut_event = ing_stop
                   && (state == PARSE_DECODE
                       || state == PARSE_DROP_HEADER
                       || (state == PARSE_CLASSIFY && !stopped_in_classify)
                       || state == PARSE_CONFIG_WAIT
                       || state == PARSE_START
                       || (state == PARSE_STREAM && !final_taken)
                       || (state == PARSE_TABLE && !final_taken)
                       || state == PARSE_REGISTERS
                       || state == PARSE_DRAIN);

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= '0;
      cut_count <= '0;
    end else begin
      if (drop_event && dropped_count != 16'hffff) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (cut_event && cut_count != 16'hffff) begin
        cut_count <= cut_count + 16'd1;
      end
    end
  end

  property start_only_with_free_half;
    @(posedge clk) disable iff (rst !== 1'b0) blk_start |-> $past(desp_ready_block);
  endproperty
  assert property (start_only_with_free_half);

  property one_answer_per_request;
    @(posedge clk) disable iff (rst !== 1'b0) cls_ack |-> cls_req;
  endproperty
  assert property (one_answer_per_request);

  property nothing_taken_while_stopped;
    @(posedge clk) disable iff (rst !== 1'b0) ing_stop |-> !ing_pop;
  endproperty
  assert property (nothing_taken_while_stopped);

endmodule
