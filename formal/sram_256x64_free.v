// the macro wrapper with free read data, for proofs that must hold whatever
// the macro returns
module sram_256x64 (
  input         clk,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  (* anyseq *) reg [63:0] data;

  assign rdata = data;

endmodule
