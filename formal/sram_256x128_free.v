// the wide macro wrapper with free read data, for proofs that must hold
// whatever the macro returns
module sram_256x128 (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);

  (* anyseq *) reg [127:0] data;

  assign rdata = data;

endmodule
