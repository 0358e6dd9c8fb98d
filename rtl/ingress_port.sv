// Ingress stream port

module ingress_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic        wr_stop,
  input  logic        wr_ready,
  output logic        wr_valid,
  output logic [64:0] wr_data
);

  logic        accept;
  logic        keep;
  logic        drain;
  logic        in_packet;
  logic        discard;
  logic        out_load;
  logic        skid_load;
  logic        skid_valid;
  logic [64:0] skid_data;
  logic        out_gclk;
  logic        skid_gclk;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign keep = accept & ~discard;
  assign drain = wr_valid & wr_ready;

  // Track the packet boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
    end else if (accept) begin
      in_packet <= ~s_axis_tlast;
    end
  end

  // Discard the rest of a packet cut by a stop
  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b0;
    end else if (wr_stop) begin
      discard <= discard | in_packet;
    end else if (accept & s_axis_tlast) begin
      discard <= 1'b0;
    end
  end

  // Fill the output register from the skid register first
  assign out_load = (~wr_valid | drain) & (skid_valid | keep);
  assign skid_load = keep & wr_valid & ~drain;

  always_ff @(posedge clk) begin
    if (wr_stop) begin
      wr_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (~wr_valid | drain) begin
        wr_valid <= skid_valid | keep;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (~wr_valid | drain) begin
        skid_valid <= 1'b0;
      end
    end
  end

  clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load | rst),
    .test_mode(test_mode),
    .gclk     (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    wr_data <= skid_valid ? skid_data : {s_axis_tlast, s_axis_tdata};
  end

  clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load | rst),
    .test_mode(test_mode),
    .gclk     (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data <= {s_axis_tlast, s_axis_tdata};
  end

  // Ready only while the skid register is empty and the FIFO runs
  assign s_axis_tready = ~skid_valid & ~wr_stop;

endmodule
