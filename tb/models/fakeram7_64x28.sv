// Simulation model of fakeram7_64x28

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] mem [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      // Read the old word, then replace it
      rd_out <= mem[addr_in];
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 64; i++) begin
          mem[i] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
