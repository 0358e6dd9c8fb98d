// Ingress asynchronous FIFO

module ingress_fifo (
  input  logic        clk_ingress,
  input  logic        rst_ingress_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  output logic        rst_ingress,
  output logic        wr_stop,
  input  logic        wr_valid,
  input  logic [64:0] wr_data,
  output logic        wr_ready,
  input  logic        clk,
  input  logic        rst_in,
  output logic        ing_valid,
  output logic [63:0] ing_data,
  output logic        ing_last,
  input  logic        ing_pop,
  output logic        ing_stop
);

  // Register the reset beside the unit
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  localparam int DEPTH = 8;

  // Write side state
  logic        rst_core_ingress;
  logic        wr_hold;
  logic        wr_stopped;
  logic        wr_cleared;
  logic [3:0]  wr_binary;
  logic [3:0]  wr_binary_next;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_seen;
  logic [1:0]  rd_state_seen;
  logic        rd_stop_before;
  logic        wr_halt;
  logic        wr_restart;
  logic        write;
  logic [64:0] entry [DEPTH];

  // Read side state
  logic        rst_ingress_core;
  logic        rd_hold;
  logic        rd_stopped;
  logic        rd_cleared;
  logic [3:0]  rd_binary;
  logic [3:0]  rd_binary_next;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_seen;
  logic [1:0]  wr_state_seen;
  logic        wr_stop_before;
  logic        rd_halt;
  logic        rd_restart;
  logic        fetch;
  logic        out_gclk;

  // Bring both resets into both clocks
  reset_sync u_reset_ingress (
    .clk      (clk_ingress),
    .rst_n_pin(rst_ingress_n),
    .test_mode(test_mode),
    .rst      (rst_ingress)
  );

  reset_sync u_reset_core_ingress (
    .clk      (clk_ingress),
    .rst_n_pin(rst_core_n),
    .test_mode(test_mode),
    .rst      (rst_core_ingress)
  );

  reset_sync u_reset_ingress_core (
    .clk      (clk),
    .rst_n_pin(rst_ingress_n),
    .test_mode(test_mode),
    .rst      (rst_ingress_core)
  );

  assign wr_hold = rst_ingress | rst_core_ingress;
  assign rd_hold = rst | rst_ingress_core;

  // Pass pointers and stop flags across
  sync_cell #(
    .WIDTH(6)
  ) u_sync_to_ingress (
    .clk(clk_ingress),
    .d  ({rd_stopped, rd_cleared, rd_gray}),
    .q  ({rd_state_seen, rd_gray_seen})
  );

  sync_cell #(
    .WIDTH(6)
  ) u_sync_to_core (
    .clk(clk),
    .d  ({wr_stopped, wr_cleared, wr_gray}),
    .q  ({wr_state_seen, wr_gray_seen})
  );

  // Stop on either reset or when the other side starts to stop
  always_ff @(posedge clk_ingress) begin
    rd_stop_before <= rd_state_seen[1];
  end

  always_ff @(posedge clk) begin
    wr_stop_before <= wr_state_seen[1];
  end

  assign wr_halt = wr_hold | (rd_state_seen[1] & ~rd_stop_before);
  assign rd_halt = rd_hold | (wr_state_seen[1] & ~wr_stop_before);

  // Restart once the other side has cleared its pointer
  assign wr_restart = (rd_state_seen[0] & (rd_gray_seen == 4'd0)) | ~rd_state_seen[1];
  assign rd_restart = (wr_state_seen[0] & (wr_gray_seen == 4'd0)) | ~wr_state_seen[1];

  // Write side stop handshake. Cleared stays low while a reset is seen, so the
  // other side cannot restart on a clear that a later reset undoes.
  always_ff @(posedge clk_ingress) begin
    if (wr_hold) begin
      wr_stopped <= 1'b1;
      wr_cleared <= 1'b0;
    end else if (~wr_stopped) begin
      wr_stopped <= wr_halt;
    end else if (~wr_cleared) begin
      wr_cleared <= rd_state_seen[1];
    end else if (wr_restart) begin
      wr_stopped <= 1'b0;
      wr_cleared <= 1'b0;
    end
  end

  // Refuse beats from the first cycle that a reset is seen
  assign wr_stop = wr_stopped | wr_halt;
  assign wr_ready = ~wr_stop & (wr_gray != {~rd_gray_seen[3:2], rd_gray_seen[1:0]});
  assign write = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + 4'd1;

  // Advance or clear the write pointer
  always_ff @(posedge clk_ingress) begin
    if (wr_stopped & (wr_cleared | rd_state_seen[1])) begin
      wr_binary <= 4'd0;
      wr_gray <= 4'd0;
    end else if (write) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Store beats. The entry gates leave the reset out, because the core side
  // can still be reading entries for a few cycles after the ingress side stops.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_gclk;
    logic [64:0] beat;

    clock_gate u_gate (
      .clk      (clk_ingress),
      .enable   (write & (wr_binary[2:0] == i)),
      .test_mode(test_mode),
      .gclk     (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      beat <= wr_data;
    end

    assign entry[i] = beat;
  end

  // Read side stop handshake
  always_ff @(posedge clk) begin
    if (rd_hold) begin
      rd_stopped <= 1'b1;
      rd_cleared <= 1'b0;
    end else if (~rd_stopped) begin
      rd_stopped <= rd_halt;
    end else if (~rd_cleared) begin
      rd_cleared <= wr_state_seen[1];
    end else if (rd_restart) begin
      rd_stopped <= 1'b0;
      rd_cleared <= 1'b0;
    end
  end

  assign fetch = ~rd_stopped & (rd_gray != wr_gray_seen) & (~ing_valid | ing_pop);
  assign rd_binary_next = rd_binary + 4'd1;

  // Advance or clear the read pointer
  always_ff @(posedge clk) begin
    if (rd_stopped & (rd_cleared | wr_state_seen[1])) begin
      rd_binary <= 4'd0;
      rd_gray <= 4'd0;
    end else if (fetch) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // Hold one beat for the parser
  always_ff @(posedge clk) begin
    if (rd_stopped | rd_halt) begin
      ing_valid <= 1'b0;
    end else if (~ing_valid | ing_pop) begin
      ing_valid <= fetch;
    end
  end

  clock_gate u_out_gate (
    .clk      (clk),
    .enable   (fetch | rst),
    .test_mode(test_mode),
    .gclk     (out_gclk)
  );

  // The entry is stable here, because the write pointer that shows it passed a synchronizer after the write.
  always_ff @(posedge out_gclk) begin
    {ing_last, ing_data} <= entry[rd_binary[2:0]];
  end

  assign ing_stop = rd_stopped;

endmodule
