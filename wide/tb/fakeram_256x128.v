module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer word;

  // stuck-at-1 fault on read bit 0, for instances whose path holds the
  // text given as +sram_stuck=TEXT, and stuck-at-0 on read bit 1 for
  // +sram_stuck0=TEXT
  reg [BITS-1:0] stuck_mask;
  reg [BITS-1:0] stuck0_mask;
  string stuck_text;
  string path;

  initial begin
    stuck_mask = {BITS{1'b0}};
    stuck0_mask = {BITS{1'b0}};
    path = $sformatf("%m");
    if ($value$plusargs("sram_stuck=%s", stuck_text)) begin
      for (int first = 0; first + stuck_text.len() <= path.len(); first++) begin
        if (path.substr(first, first + stuck_text.len() - 1) == stuck_text)
          stuck_mask[0] = 1'b1;
      end
    end
    if ($value$plusargs("sram_stuck0=%s", stuck_text)) begin
      for (int first = 0; first + stuck_text.len() <= path.len(); first++) begin
        if (path.substr(first, first + stuck_text.len() - 1) == stuck_text)
          stuck0_mask[1] = 1'b1;
      end
    end
  end

  // a write replaces the word and the port returns the word as it was before
  // the edge. an unknown address or write enable spoils the whole array, as
  // it would in the macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && (^{we_in, addr_in} === 1'bx)) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1)
          mem[word] <= {BITS{1'bx}};
        rd_out <= {BITS{1'bx}};
      end else begin
        rd_out <= (mem[addr_in] | stuck_mask) & ~stuck0_mask;
        if (we_in)
          mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
