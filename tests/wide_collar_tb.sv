module wide_collar_tb;

  localparam logic [7:0] FUNCTIONAL_ADDR = 8'h33;
  localparam logic [7:0] BIST_ADDR = 8'hC4;
  localparam logic [127:0] FUNCTIONAL_WORD = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
  localparam logic [127:0] BIST_WORD = {64{2'b01}};
  localparam logic [127:0] SHIFT_WORD = {128{1'b1}};
  localparam int SHIFT_CYCLES = 24;

  logic         clk;
  logic         rst;
  logic         scan_en;
  logic         bist_sel;
  logic         func_ce;
  logic         func_we;
  logic [7:0]   func_addr;
  logic [127:0] func_wdata;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  wire  [127:0] rdata;
  wire          fail;

  mbist_collar_wide u_collar (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .bist_sel    (bist_sel),
    .func_ce     (func_ce),
    .func_we     (func_we),
    .func_addr   (func_addr),
    .func_wdata  (func_wdata),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (1'b0),
    .bist_expect (128'd0),
    .bist_clear  (1'b0),
    .rdata       (rdata),
    .fail        (fail)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int checks;
  int failures;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $error("%s", what);
    end
  endtask

  // macro clock edges and chip enables seen at them
  int macro_edges;
  int enabled_edges;

  always @(posedge u_collar.u_sram.u_macro.clk) begin
    macro_edges++;
    if (u_collar.u_sram.u_macro.ce_in !== 1'b0)
      enabled_edges++;
  end

  task automatic idle();
    bist_sel = 1'b0;
    func_ce = 1'b0;
    func_we = 1'b0;
    func_addr = 8'd0;
    func_wdata = 128'd0;
    bist_ce = 1'b0;
    bist_we = 1'b0;
    bist_addr = 8'd0;
    bist_wdata = 128'd0;
  endtask

  // one access on the selected port, driven after a falling edge
  task automatic access(input bit use_bist, input bit write, input logic [7:0] addr, input logic [127:0] data);
    bist_sel = use_bist;
    if (use_bist) begin
      bist_ce = 1'b1;
      bist_we = write;
      bist_addr = addr;
      bist_wdata = data;
    end else begin
      func_ce = 1'b1;
      func_we = write;
      func_addr = addr;
      func_wdata = data;
    end
    @(negedge clk);
    idle();
  endtask

  task automatic read_back(input bit use_bist, input logic [7:0] addr, input logic [127:0] expected,
                           input string label);
    access(use_bist, 1'b0, addr, 128'd0);
    check(rdata === expected, $sformatf("%s: read %h gave %h, expected %h", label, addr, rdata, expected));
  endtask

  // requests held on one port for the whole shift
  task automatic shift(input bit use_bist, input string label);
    macro_edges = 0;
    enabled_edges = 0;
    scan_en = 1'b1;
    bist_sel = use_bist;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      if (use_bist) begin
        bist_ce = 1'b1;
        bist_we = cycle[0];
        bist_addr = BIST_ADDR;
        bist_wdata = SHIFT_WORD;
      end else begin
        func_ce = 1'b1;
        func_we = cycle[0];
        func_addr = FUNCTIONAL_ADDR;
        func_wdata = SHIFT_WORD;
      end
      @(negedge clk);
    end
    scan_en = 1'b0;
    idle();
    $display("%s: %0d macro clock edges, %0d with chip enable", label, macro_edges, enabled_edges);
    check(enabled_edges == 0, $sformatf("%s: chip enable at %0d of %0d macro clock edges", label, enabled_edges,
                                        macro_edges));
  endtask

  initial begin
    checks = 0;
    failures = 0;
    macro_edges = 0;
    enabled_edges = 0;
    rst = 1'b1;
    scan_en = 1'b0;
    idle();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // gate closed with no request
    macro_edges = 0;
    repeat (8) @(negedge clk);
    check(macro_edges == 0, $sformatf("%0d macro clock edges with no request", macro_edges));

    // both ports reach the macro with scan_en low
    macro_edges = 0;
    enabled_edges = 0;
    access(1'b0, 1'b1, FUNCTIONAL_ADDR, FUNCTIONAL_WORD);
    access(1'b1, 1'b1, BIST_ADDR, BIST_WORD);
    read_back(1'b0, FUNCTIONAL_ADDR, FUNCTIONAL_WORD, "functional port");
    read_back(1'b1, BIST_ADDR, BIST_WORD, "bist port");
    check(macro_edges == 4 && enabled_edges == 4,
          $sformatf("%0d macro clock edges, %0d enabled, for four accesses", macro_edges, enabled_edges));

    // the gate's scan enable passes the clock during shift, so the chip enable alone keeps the array
    shift(1'b0, "shift with functional requests");
    check(macro_edges == SHIFT_CYCLES, $sformatf("%0d macro clock edges in %0d shift cycles", macro_edges, SHIFT_CYCLES));
    shift(1'b1, "shift with bist requests");
    check(macro_edges == SHIFT_CYCLES, $sformatf("%0d macro clock edges in %0d shift cycles", macro_edges, SHIFT_CYCLES));

    // words written before the shift survive it
    read_back(1'b0, FUNCTIONAL_ADDR, FUNCTIONAL_WORD, "functional word after shift");
    read_back(1'b1, BIST_ADDR, BIST_WORD, "bist word after shift");

    // the same requests reach the macro once scan_en is low
    enabled_edges = 0;
    access(1'b0, 1'b1, FUNCTIONAL_ADDR, SHIFT_WORD);
    read_back(1'b0, FUNCTIONAL_ADDR, SHIFT_WORD, "functional write after shift");
    check(enabled_edges == 2, $sformatf("%0d enabled macro clock edges for two accesses", enabled_edges));

    $display("wide collar unit: %0d of %0d checks passed at %0t", checks - failures, checks, $time);
    if (failures != 0)
      $fatal(1, "wide collar unit: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #100_000;
    $fatal(1, "wide collar unit: time-out");
  end

endmodule
