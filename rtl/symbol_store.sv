// Symbol store

module symbol_store (
  input  logic          clk,
  input  logic          rst_in,
  input  logic          test_mode,

  input  logic          st_wr_valid,
  input  logic [1:0]    st_wr_ue,
  input  logic [1:0]    st_wr_port,
  input  logic [3:0]    st_wr_slot,
  input  logic [5:0]    st_wr_w,
  input  logic [31:0]   st_wr_data,
  output logic          st_wr_ready,

  input  logic [3:0]    ue_hold,

  input  logic          ld_valid,
  input  logic [1:0]    ld_ue,
  input  logic [5:0]    ld_w,
  output logic          bus_valid,
  output logic [2047:0] bus_data
);

  // Register the reset beside the unit
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_READ,
    WRITE_ADDRESS,
    WRITE_CAPTURE,
    WRITE_MERGE,
    WRITE_STORE,
    WRITE_PINS,
    WRITE_DONE
  } write_state_t;

  write_state_t write_state;

  logic [1:0]  request_ue;
  logic [5:0]  request_w;
  logic [4:0]  request_macro;
  logic        request_high;
  logic [31:0] request_data;
  logic [31:0] request_select;
  logic [63:0] merged_word;
  logic        request_enable;
  logic        request_clock;
  logic        merge_enable;
  logic        merge_clock;

  logic        load_pins;
  logic        load_d1;
  logic        load_d2;
  logic        load_d3;

  logic [2047:0] stage_one;
  logic [2047:0] stage_two;

  // Accept a bin write unless its UE is held
  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= WRITE_IDLE;
    end else begin
      case (write_state)
        WRITE_IDLE:
          if (st_wr_valid && !ue_hold[st_wr_ue]) begin
            write_state <= WRITE_READ;
          end
        WRITE_READ:
          if (!ld_valid) begin
            write_state <= WRITE_ADDRESS;
          end
        WRITE_ADDRESS:
          write_state <= WRITE_CAPTURE;
        WRITE_CAPTURE:
          write_state <= WRITE_MERGE;
        WRITE_MERGE:
          write_state <= WRITE_STORE;
        WRITE_STORE:
          if (!ld_valid) begin
            write_state <= WRITE_PINS;
          end
        WRITE_PINS:
          write_state <= WRITE_DONE;
        default:
          write_state <= WRITE_IDLE;
      endcase
    end
  end

  // Register the request
  assign request_enable = rst | (write_state == WRITE_IDLE && st_wr_valid && !ue_hold[st_wr_ue]);

  clock_gate u_gate_request (
    .clk       (clk),
    .enable    (request_enable),
    .test_mode (test_mode),
    .gclk      (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (rst) begin
      request_ue <= '0;
      request_w <= '0;
      request_macro <= '0;
      request_high <= 1'b0;
      request_data <= '0;
      request_select <= '0;
    end else begin
      request_ue <= st_wr_ue;
      request_w <= st_wr_w;
      request_macro <= {st_wr_slot, st_wr_port[1]};
      request_high <= st_wr_port[0];
      request_data <= st_wr_data;
      request_select <= 32'd1 << {st_wr_slot, st_wr_port[1]};
    end
  end

  // Merge the new half into the word read back
  assign merge_enable = write_state == WRITE_MERGE;

  clock_gate u_gate_merge (
    .clk       (clk),
    .enable    (merge_enable),
    .test_mode (test_mode),
    .gclk      (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    if (request_high) begin
      merged_word <= {request_data, stage_one[request_macro * 64 +: 32]};
    end else begin
      merged_word <= {stage_one[request_macro * 64 + 32 +: 32], request_data};
    end
  end

  // Hand-shake only once the word is written
  always_ff @(posedge clk) begin
    if (rst) begin
      st_wr_ready <= 1'b0;
    end else begin
      st_wr_ready <= write_state == WRITE_PINS;
    end
  end

  // Track a load down the bus from the pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      load_pins <= 1'b0;
      load_d1 <= 1'b0;
      load_d2 <= 1'b0;
      load_d3 <= 1'b0;
    end else begin
      load_pins <= ld_valid;
      load_d1 <= load_pins;
      load_d2 <= load_d1;
      load_d3 <= load_d2;
    end
  end

  assign bus_valid = load_d3;
  assign bus_data = stage_two;

  // Register the macro pins, loads first
  // A load request reaches the pins one cycle later, and the read address that the four-cycle limit
  // counts from is the pin register. Each group of four macros has its own address register.
  logic [7:0] group_address [8];

  for (genvar g = 0; g < 8; g++) begin : g_address
    logic [7:0] address;

    always_ff @(posedge clk) begin
      address <= ld_valid ? {ld_ue, ld_w} : {request_ue, request_w};
    end

    assign group_address[g] = address;
  end

  for (genvar m = 0; m < 32; m++) begin : g_macro
    logic        chip_enable;
    logic        write_enable;
    logic [63:0] read_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        chip_enable <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        chip_enable <= ld_valid
                     | (request_select[m] & (write_state == WRITE_READ || write_state == WRITE_STORE));
        write_enable <= !ld_valid && request_select[m] && write_state == WRITE_STORE;
      end
    end

    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (chip_enable),
      .we    (write_enable),
      .addr  (group_address[m / 4]),
      .wdata (merged_word),
      .rdata (read_data)
    );
  end

  // Stage the bus, one gate pair per four macros
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic         stage_one_enable;
    logic         stage_two_enable;
    logic         stage_one_clock;
    logic         stage_two_clock;
    logic [255:0] stage_one_register;
    logic [255:0] stage_two_register;

    // The first stage also holds the word read back for a bin write.
    assign stage_one_enable = load_d1 | (write_state == WRITE_CAPTURE && request_macro[4:2] == 3'(g));
    assign stage_two_enable = load_d2;

    clock_gate u_gate_stage_one (
      .clk       (clk),
      .enable    (stage_one_enable),
      .test_mode (test_mode),
      .gclk      (stage_one_clock)
    );

    clock_gate u_gate_stage_two (
      .clk       (clk),
      .enable    (stage_two_enable),
      .test_mode (test_mode),
      .gclk      (stage_two_clock)
    );

    always_ff @(posedge stage_one_clock) begin
      stage_one_register <= {g_macro[4 * g + 3].read_data,
                             g_macro[4 * g + 2].read_data,
                             g_macro[4 * g + 1].read_data,
                             g_macro[4 * g].read_data};
    end

    always_ff @(posedge stage_two_clock) begin
      stage_two_register <= stage_one_register;
    end

    assign stage_one[g * 256 +: 256] = stage_one_register;
    assign stage_two[g * 256 +: 256] = stage_two_register;
  end

  // Check the bus latency and the load priority
  property bus_three_cycles_after_pins;
    @(posedge clk) disable iff (rst !== 1'b0) bus_valid == $past(load_pins, 3);
  endproperty
  assert property (bus_three_cycles_after_pins);

  property held_ue_not_accepted;
    @(posedge clk) disable iff (rst !== 1'b0) (write_state == WRITE_IDLE && st_wr_valid && ue_hold[st_wr_ue]) |=> write_state == WRITE_IDLE;
  endproperty
  assert property (held_ue_not_accepted);

endmodule
