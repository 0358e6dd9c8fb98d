// AXI4-Stream hold check
`timescale 1ns/1ps

module axis_monitor #(
  parameter string NAME = "stream"
) (
  input logic        clk,
  input logic        enable,
  input logic        valid,
  input logic        ready,
  input logic [63:0] data,
  input logic        last
);

  logic        waiting = 1'b0;
  logic [63:0] held_data = '0;
  logic        held_last = 1'b0;
  int          beats = 0;

  always @(posedge clk) begin
    if (enable !== 1'b1) begin
      waiting = 1'b0;
    end else begin

      // check a stalled beat
      if (waiting) begin
        if (valid !== 1'b1)
          $error("%s: valid fell while ready was low", NAME);
        else if (data !== held_data || last !== held_last)
          $error("%s: beat changed while ready was low, %h/%b then %h/%b", NAME, held_data, held_last, data, last);
      end

      // check for unknowns
      if ($isunknown(valid) || $isunknown(ready))
        $error("%s: valid or ready is unknown", NAME);

      // hold the beat if stalled
      if (valid === 1'b1 && ready === 1'b1)
        beats = beats + 1;
      waiting = valid === 1'b1 && ready !== 1'b1;
      held_data = data;
      held_last = last;
    end
  end

endmodule
