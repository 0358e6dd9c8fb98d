// Report port

module report_port (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        test_mode,

  input  logic        rpt_push,
  input  logic [1:0]  rpt_ue,
  input  logic [3:0]  rpt_ports,
  input  logic        rpt_detected,
  input  logic        rpt_recentred,
  input  logic [15:0] rpt_occasion,
  input  logic [31:0] rpt_timestamp,
  input  logic [24:0] rpt_arrival,
  input  logic [23:0] rpt_rate,
  input  logic [6:0]  rpt_hyp,
  input  logic [5:0]  rpt_peak_w,
  input  logic [5:0]  rpt_fp_w,
  input  logic [20:0] rpt_peak_pw,
  input  logic [17:0] rpt_cycles,
  input  logic [20:0] rpt_fp_pw,
  input  logic [20:0] rpt_noise,
  input  logic [15:0] rpt_cut,
  input  logic [15:0] rpt_dropped,
  output logic [2:0]  rpt_free,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  // Register the reset beside the unit
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  localparam int ENTRY_BITS = 237;

  logic [ENTRY_BITS-1:0] entry [4];
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] head;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;
  logic [2:0]            beat;
  logic [63:0]           beat_word;
  logic                  load_output;
  logic                  release_entry;

  // Pack the fields of one report
  assign incoming = {rpt_dropped, rpt_cut,
                     rpt_noise, rpt_fp_pw, rpt_cycles,
                     rpt_peak_pw, rpt_fp_w, rpt_peak_w, rpt_hyp,
                     rpt_rate, rpt_arrival,
                     rpt_timestamp, rpt_occasion, rpt_recentred, rpt_detected, rpt_ports, rpt_ue};

  // Write queue entries, one gate each
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic                  entry_enable;
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry_register;

    assign entry_enable = rst | (rpt_push && write_pointer == 2'(i));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .test_mode (test_mode),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        entry_register <= '0;
      end else begin
        entry_register <= incoming;
      end
    end

    assign entry[i] = entry_register;
  end

  // Format the beat at the head
  assign head = entry[read_pointer];

  always_comb begin
    beat_word = '0;
    case (beat)
      3'd0: begin
        beat_word[63:60] = 4'd1;
        beat_word[59:58] = head[1:0];
        beat_word[57:54] = head[5:2];
        beat_word[53] = head[6];
        beat_word[52] = head[7];
        beat_word[51:36] = head[23:8];
        beat_word[31:0] = head[55:24];
      end
      3'd1: begin
        beat_word[56:32] = head[80:56];
        beat_word[23:0] = head[104:81];
      end
      3'd2: begin
        beat_word[62:56] = head[111:105];
        beat_word[53:48] = head[117:112];
        beat_word[45:40] = head[123:118];
        beat_word[20:0] = head[144:124];
      end
      3'd3: begin
        beat_word[59:42] = head[162:145];
        beat_word[41:21] = head[183:163];
        beat_word[20:0] = head[204:184];
      end
      default: begin
        beat_word[31:16] = head[220:205];
        beat_word[15:0] = head[236:221];
      end
    endcase
  end

  // Move the pointers and the fill level
  assign load_output = !m_axis_tvalid || m_axis_tready;
  assign release_entry = load_output && count != 3'd0 && beat == 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      beat <= '0;
    end else begin
      if (rpt_push) begin
        write_pointer <= write_pointer + 2'd1;
      end

      if (release_entry) begin
        read_pointer <= read_pointer + 2'd1;
        beat <= '0;
      end else if (load_output && count != 3'd0) begin
        beat <= beat + 3'd1;
      end

      count <= count + {2'b0, rpt_push} - {2'b0, release_entry};
    end
  end

  assign rpt_free = 3'd4 - count;

  // The output register takes a mux rather than a clock gate because
  // m_axis_tready arrives late in the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= '0;
    end else if (load_output) begin
      m_axis_tlast <= beat == 3'd4;
      m_axis_tdata <= beat_word;
    end
  end

  // Clear the valid from the synchronizer output, one cycle ahead of the local
  // copy, so that the port falls quiet within three cycles of the reset pin.
  always_ff @(posedge clk) begin
    if (rst_in) begin
      m_axis_tvalid <= 1'b0;
    end else if (load_output) begin
      m_axis_tvalid <= count != 3'd0;
    end
  end

  // Check the queue bounds
  property no_push_when_full;
    @(posedge clk) disable iff (rst !== 1'b0) rpt_push |-> count != 3'd4 || release_entry;
  endproperty
  assert property (no_push_when_full);

  property output_holds_under_backpressure;
    @(posedge clk) disable iff (rst_in !== 1'b0 || rst !== 1'b0)
      (m_axis_tvalid && !m_axis_tready) |=> $stable(m_axis_tdata) && m_axis_tvalid;
  endproperty
  assert property (output_holds_under_backpressure);

endmodule
