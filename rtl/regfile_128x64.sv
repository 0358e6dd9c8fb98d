// Two-port register file, 128 words of 64 bits

module regfile_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_ram (
    .wclk     (clk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wmask_in (wmask),
    .wdata_in (wdata),
    .rclk     (clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata)
  );

endmodule
