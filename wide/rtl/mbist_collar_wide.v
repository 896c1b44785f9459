module mbist_collar_wide (
  input          clk,
  input          rst,
  input          scan_en,
  input          bist_sel,
  input          func_ce,
  input          func_we,
  input  [7:0]   func_addr,
  input  [127:0] func_wdata,
  input          bist_ce,
  input          bist_we,
  input  [7:0]   bist_addr,
  input  [127:0] bist_wdata,
  input          bist_cmp,
  input  [127:0] bist_expect,
  input          bist_clear,
  output [127:0] rdata,
  output         fail
);

  // macro input select
  wire         macro_ce = ~scan_en & (bist_sel ? bist_ce : func_ce);
  wire         macro_we = bist_sel ? bist_we : func_we;
  wire [7:0]   macro_addr = bist_sel ? bist_addr : func_addr;
  wire [127:0] macro_wdata = bist_sel ? bist_wdata : func_wdata;

  // macro clock gate
  wire macro_clk;

  clock_gate #(.DRIVE(1)) u_clock_gate (
    .clk     (clk),
    .enable  (macro_ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  sram_256x128 u_sram (
    .clk   (macro_clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (rdata)
  );

  // sticky compare
  // the compare is ORed in rather than used as an enable so that an unknown
  // read word makes the fail bit unknown in simulation instead of passing.
  reg fail_q;

  always @(posedge clk) begin
    if (rst | bist_clear)
      fail_q <= 1'b0;
    else
      fail_q <= fail_q | (bist_cmp & (rdata != bist_expect));
  end

  assign fail = fail_q;

endmodule
