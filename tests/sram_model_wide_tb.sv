module sram_model_wide_tb;

  logic         clk;
  logic         ce_in;
  logic         we_in;
  logic [7:0]   addr_in;
  logic [127:0] wd_in;
  wire  [127:0] rd_out;

  int checks;
  int failures;

  // with +stuck_run the macro is also given +sram_stuck and +sram_stuck0 by
  // its instance name, so bit 0 must read 1 and bit 1 must read 0
  bit stuck_run;

  fakeram_256x128 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // one macro cycle, inputs driven away from the edge
  task automatic access(input logic ce, input logic we, input logic [7:0] addr, input logic [127:0] data);
    @(negedge clk);
    ce_in = ce;
    we_in = we;
    addr_in = addr;
    wd_in = data;
    @(posedge clk);
    #1;
  endtask

  function automatic logic [127:0] as_read(input logic [127:0] word);
    if (!stuck_run)
      return word;
    return {word[127:2], 2'b01};
  endfunction

  task automatic check(input string what, input logic [127:0] want);
    checks++;
    if (rd_out !== want) begin
      failures++;
      $error("%s: rd_out %h, expected %h", what, rd_out, want);
    end
  endtask

  initial begin
    checks = 0;
    failures = 0;
    stuck_run = $test$plusargs("stuck_run");
    ce_in = 1'b0;
    we_in = 1'b0;
    addr_in = 8'd0;
    wd_in = 128'd0;

    // power-up contents
    access(1'b1, 1'b0, 8'h99, 128'd0);
    check("unwritten word", stuck_run ? {{126{1'bx}}, 2'b01} : {128{1'bx}});

    // write replaces the word
    access(1'b1, 1'b1, 8'h21, {128{1'b1}});
    access(1'b1, 1'b1, 8'h21, 128'd0);
    access(1'b1, 1'b0, 8'h21, 128'd0);
    check("zeros written over ones", as_read(128'd0));

    // each half of the word cleared on its own
    access(1'b1, 1'b1, 8'h22, {128{1'b1}});
    access(1'b1, 1'b1, 8'h22, {{64{1'b1}}, 64'd0});
    access(1'b1, 1'b0, 8'h22, 128'd0);
    check("low half cleared", as_read({{64{1'b1}}, 64'd0}));
    access(1'b1, 1'b1, 8'h22, {64'd0, {64{1'b1}}});
    access(1'b1, 1'b0, 8'h22, 128'd0);
    check("high half cleared", as_read({64'd0, {64{1'b1}}}));

    // write cycle returns the old word
    access(1'b1, 1'b1, 8'h42, 128'h0123_4567_89AB_CDEF_1032_5476_98BA_DCFE);
    access(1'b1, 1'b1, 8'h42, 128'hFEDC_BA98_7654_3210_EFCD_AB89_6745_2301);
    check("write cycle", as_read(128'h0123_4567_89AB_CDEF_1032_5476_98BA_DCFE));
    access(1'b1, 1'b0, 8'h42, 128'd0);
    check("read after second write", as_read(128'hFEDC_BA98_7654_3210_EFCD_AB89_6745_2301));

    // disabled cycle
    access(1'b0, 1'b1, 8'h42, 128'd0);
    check("ce_in low", {128{1'bx}});
    access(1'b1, 1'b0, 8'h42, 128'd0);
    check("word kept over a disabled write", as_read(128'hFEDC_BA98_7654_3210_EFCD_AB89_6745_2301));
    access(1'b1, 1'b0, 8'h21, 128'd0);
    check("other word kept", as_read(128'd0));

    // unknown address spoils the array
    access(1'b1, 1'b0, 8'bx, 128'd0);
    access(1'b1, 1'b0, 8'h21, 128'd0);
    check("after unknown address", stuck_run ? {{126{1'bx}}, 2'b01} : {128{1'bx}});

    $display("sram model 256x128%s: %0d of %0d checks passed", stuck_run ? ", bits 0 and 1 stuck" : "",
             checks - failures, checks);
    $finish;
  end

  // a handshake that never comes must end the run as a failure
  initial begin
    #10_000;
    $error("sram model: time-out");
    $finish;
  end

endmodule
