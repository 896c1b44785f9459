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

  // left undriven, so that the proof takes it as a free input in every cycle. as an
  // undriven reg the reader would drive it with x, which optimization may fold
  (* anyseq *) wire [127:0] data;

  assign rdata = data;

endmodule
