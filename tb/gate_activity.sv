// bound into every clock gate for the workload run: cycles whose edge the
// gate passes, out of all core or configuration clock cycles after reset
module gate_activity (
  input clk,
  input enable,
  input scan_en
);

  longint cycles = 0;
  longint passed = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable || scan_en)
      passed++;
  end

  final
    $display("GATE %m %0d %0d", passed, cycles);

endmodule

bind clock_gate gate_activity u_activity (.clk(clk), .enable(enable), .scan_en(scan_en));
