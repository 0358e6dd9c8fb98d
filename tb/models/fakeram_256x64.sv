// Simulation model of fakeram_256x64

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      // Read the old word, then replace it
      rd_out <= mem[addr_in];
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 256; i++) begin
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
