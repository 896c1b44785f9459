module clock_gate #(
  parameter integer DRIVE = 1
) (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  // clock_gate as the kit's cell acts for a rising-edge register, for the
  // mutant proof, which runs with every clock as a signal. the latch is open
  // while clk is low and holds through the high phase, so the enable is sampled
  // at the rising edge and gclk cannot glitch.
  reg enable_latched;

  always_latch
    if (!clk)
      enable_latched = enable || scan_en;

  assign gclk = clk && enable_latched;

endmodule
