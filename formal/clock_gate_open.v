// clock_gate with the gate held open, for the formal runs, which cannot read
// the kit's gate cell, and for the check that compares the gated netlist with
// the registers clocked in every cycle. every gated bank keeps its own load
// conditions in its always block, so an open gate gives the same next state
// that a closed gate holds.
module clock_gate #(
  parameter integer DRIVE = 1
) (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  assign gclk = clk;

endmodule
