module wide_mbist_tb;

  localparam int MACROS = 10;
  localparam int RING_MACROS = 8;
  localparam int CYCLE_LIMIT = 6000;
  localparam logic [127:0] CHECKER_EVEN = {64{2'b01}};
  localparam logic [127:0] CHECKER_ODD = {64{2'b10}};
  localparam logic [127:0] FUNCTIONAL_WORD = 128'h8000_0000_0000_0001_C0DE_0000_1234_5676;

  logic clk;
  logic rst;
  logic start;
  logic allowed;
  logic scan_en;

  wire         running;
  wire         done;
  wire         pass;
  wire [15:0]  cycles;
  wire         bist_sel;
  wire         bist_ce;
  wire         bist_we;
  wire [7:0]   bist_addr;
  wire [127:0] bist_wdata;
  wire         bist_cmp;
  wire [127:0] bist_expect;
  wire         bist_clear;
  wire [MACROS-1:0] fail;

  logic         func_ce [MACROS];
  logic         func_we [MACROS];
  logic [7:0]   func_addr [MACROS];
  logic [127:0] func_wdata [MACROS];
  wire  [127:0] rdata [MACROS];

  int high_index;
  bit hold_high;

  mbist_ctrl u_mbist (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .allowed     (allowed),
    .running     (running),
    .done        (done),
    .pass        (pass),
    .cycles      (cycles),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .fail        (fail)
  );

  // ring macros 0 to 7 on wide collars, journal macros 8 and 9 on the low 64 bits
  for (genvar index = 0; index < MACROS; index++) begin : g_macro
    if (index < RING_MACROS) begin : g_ring
      mbist_collar_wide u_collar (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .bist_sel    (bist_sel),
        .func_ce     (func_ce[index]),
        .func_we     (func_we[index]),
        .func_addr   (func_addr[index]),
        .func_wdata  (func_wdata[index]),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_cmp    (bist_cmp),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .rdata       (rdata[index]),
        .fail        (fail[index])
      );

      // read bit 127 held at 1 in the macro named by +high_index
      initial begin
        wait (hold_high);
        if (high_index == index)
          force u_collar.u_sram.u_macro.rd_out[127] = 1'b1;
      end
    end else begin : g_journal
      mbist_collar u_collar (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .bist_sel    (bist_sel),
        .func_ce     (func_ce[index]),
        .func_we     (func_we[index]),
        .func_addr   (func_addr[index]),
        .func_wdata  (func_wdata[index][63:0]),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata[63:0]),
        .bist_cmp    (bist_cmp),
        .bist_expect (bist_expect[63:0]),
        .bist_clear  (bist_clear),
        .rdata       (rdata[index][63:0]),
        .fail        (fail[index])
      );

      assign rdata[index][127:64] = 64'd0;
    end
  end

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

  // expected march, built apart from the controller
  typedef struct packed {
    logic         write;
    logic [7:0]   addr;
    logic [127:0] data;
  } operation_t;

  operation_t march[$];

  function automatic logic [127:0] background(input int checkered, input int addr);
    if (checkered == 0)
      return 128'd0;
    return (addr % 2 == 0) ? CHECKER_EVEN : CHECKER_ODD;
  endfunction

  function automatic void add_element(input int checkered, input bit down, input string steps);
    for (int step = 0; step < 256; step++) begin
      int addr = down ? 255 - step : step;
      for (int op = 0; op < steps.len(); op += 2) begin
        operation_t entry;
        entry.write = steps[op] == "w";
        entry.addr = 8'(addr);
        entry.data = background(checkered, addr) ^ {128{steps[op + 1] == "1"}};
        march.push_back(entry);
      end
    end
  endfunction

  function automatic void build_march();
    march.delete();
    for (int checkered = 0; checkered < 2; checkered++) begin
      add_element(checkered, 1'b0, "w0");
      add_element(checkered, 1'b0, "r0w1");
      add_element(checkered, 1'b0, "r1w0");
      add_element(checkered, 1'b1, "r0w1");
      add_element(checkered, 1'b1, "r1w0");
      add_element(checkered, 1'b0, "r0");
    end
  endfunction

  // operation and compare monitor
  // each edge with bist_ce high must carry the next expected operation, with
  // no gap, and the edge after a read must find bist_cmp and the whole 128-bit
  // bist_expect set for it while rd_out holds the word.
  bit           monitor;
  int           operations_seen;
  int           gaps;
  int           op_errors;
  int           cmp_errors;
  logic         last_read;
  logic [127:0] last_data;
  logic         prior_ce;

  always @(posedge clk) begin
    prior_ce <= bist_ce === 1'b1;
  end

  always @(posedge clk) begin
    if (monitor) begin
      if (bist_cmp !== last_read || (last_read && bist_expect !== last_data))
        cmp_errors++;

      last_read = 1'b0;
      if (bist_ce === 1'b1) begin
        if (operations_seen > 0 && operations_seen < march.size() && !prior_ce)
          gaps++;
        if (operations_seen >= march.size()) begin
          op_errors++;
        end else if (bist_we !== march[operations_seen].write || bist_addr !== march[operations_seen].addr
                     || (march[operations_seen].write && bist_wdata !== march[operations_seen].data)) begin
          if (op_errors < 5)
            $display("op %0d: we %b addr %h data %h, expected we %b addr %h data %h", operations_seen,
                     bist_we, bist_addr, bist_wdata, march[operations_seen].write, march[operations_seen].addr,
                     march[operations_seen].data);
          op_errors++;
        end else begin
          last_read = ~march[operations_seen].write;
          last_data = march[operations_seen].data;
        end
        operations_seen++;
      end else if (bist_ce !== 1'b0) begin
        op_errors++;
      end
    end
  end

  // macros stay disabled during shift
  int scan_errors;

  always @(posedge clk) begin
    if (scan_en) begin
      if (g_macro[0].g_ring.u_collar.u_sram.u_macro.ce_in !== 1'b0)
        scan_errors++;
      if (g_macro[7].g_ring.u_collar.u_sram.u_macro.ce_in !== 1'b0)
        scan_errors++;
      if (g_macro[9].g_journal.u_collar.u_sram.u_macro.ce_in !== 1'b0)
        scan_errors++;
    end
  end

  task automatic idle_functional();
    for (int index = 0; index < MACROS; index++) begin
      func_ce[index] = 1'b0;
      func_we[index] = 1'b0;
      func_addr[index] = 8'd0;
      func_wdata[index] = 128'd0;
    end
  endtask

  task automatic pulse_start(input bit permit);
    @(negedge clk);
    start = 1'b1;
    allowed = permit;
    @(negedge clk);
    start = 1'b0;
    allowed = 1'b1;
  endtask

  // run from start to done, checking the stream and the result
  task automatic full_run(input logic [MACROS-1:0] expected_fail, input string label);
    int waited;
    operations_seen = 0;
    gaps = 0;
    op_errors = 0;
    cmp_errors = 0;
    last_read = 1'b0;
    pulse_start(1'b1);
    monitor = 1'b1;
    waited = 0;
    while (done !== 1'b1 && waited < 2 * CYCLE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    monitor = 1'b0;
    check(done === 1'b1, $sformatf("%s: no done after %0d cycles", label, waited));
    check(operations_seen == march.size(), $sformatf("%s: %0d operations, expected %0d", label, operations_seen, march.size()));
    check(gaps == 0, $sformatf("%s: %0d idle cycles inside the march", label, gaps));
    check(op_errors == 0, $sformatf("%s: %0d operations differ from March C-", label, op_errors));
    check(cmp_errors == 0, $sformatf("%s: %0d compare strobes misplaced", label, cmp_errors));
    check(int'(cycles) < CYCLE_LIMIT, $sformatf("%s: %0d cycles", label, cycles));
    check(int'(cycles) == waited, $sformatf("%s: cycles reads %0d, %0d counted", label, cycles, waited));
    check(running === 1'b0 && bist_sel === 1'b0, $sformatf("%s: running or select left high", label));
    check(fail === expected_fail, $sformatf("%s: fail %b, expected %b", label, fail, expected_fail));
    check(pass === (expected_fail == 0), $sformatf("%s: pass %b", label, pass));
    $display("%s: %0d cycles, fail %b, pass %b", label, cycles, fail, pass);
  endtask

  // a write and a read back through the functional port of one collar
  task automatic functional_access(input int index, input logic [MACROS-1:0] stuck_one,
                                   input logic [MACROS-1:0] stuck_zero);
    logic [127:0] written;
    logic [127:0] expected;
    written = (index < RING_MACROS) ? FUNCTIONAL_WORD : {64'd0, FUNCTIONAL_WORD[63:0]};
    expected = written;
    expected[0] = expected[0] | stuck_one[index];
    expected[1] = expected[1] & ~stuck_zero[index];
    func_ce[index] = 1'b1;
    func_we[index] = 1'b1;
    func_addr[index] = 8'h5A;
    func_wdata[index] = written;
    @(negedge clk);
    func_we[index] = 1'b0;
    @(negedge clk);
    check(rdata[index] === expected, $sformatf("functional read of macro %0d: %h, expected %h", index, rdata[index], expected));
    idle_functional();
  endtask

  logic [MACROS-1:0] stuck_one;
  logic [MACROS-1:0] stuck_zero;
  logic [MACROS-1:0] expected_fail;
  int stuck_index;

  initial begin
    checks = 0;
    failures = 0;
    monitor = 1'b0;
    scan_errors = 0;
    hold_high = 1'b0;
    rst = 1'b1;
    start = 1'b0;
    allowed = 1'b1;
    scan_en = 1'b0;
    idle_functional();
    build_march();
    check(march.size() == 5120, $sformatf("reference march has %0d operations", march.size()));

    // +stuck_index with +sram_stuck holds read bit 0 of that macro at 1, +stuck0_index with
    // +sram_stuck0 holds bit 1 at 0, and +high_index holds bit 127 of a ring macro at 1
    stuck_one = '0;
    stuck_zero = '0;
    if ($value$plusargs("stuck_index=%d", stuck_index))
      stuck_one[stuck_index] = 1'b1;
    if ($value$plusargs("stuck0_index=%d", stuck_index))
      stuck_zero[stuck_index] = 1'b1;
    high_index = -1;
    void'($value$plusargs("high_index=%d", high_index));
    expected_fail = stuck_one | stuck_zero;
    if (high_index >= 0)
      expected_fail[high_index] = 1'b1;

    repeat (8) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check(running === 1'b0 && done === 1'b0 && pass === 1'b0 && bist_sel === 1'b0
          && bist_ce === 1'b0 && fail === '0, "outputs after reset");

    // functional path through a ring collar and a journal collar
    functional_access(3, stuck_one, stuck_zero);
    functional_access(9, stuck_one, stuck_zero);

    hold_high = 1'b1;

    // start refused while not allowed
    pulse_start(1'b0);
    repeat (20) begin
      @(negedge clk);
      if (running !== 1'b0 || bist_sel !== 1'b0 || bist_ce !== 1'b0)
        break;
    end
    check(running === 1'b0 && bist_sel === 1'b0 && bist_ce === 1'b0 && done === 1'b0,
          "start without allowed began a run");

    full_run(expected_fail, "first run");

    // done holds
    repeat (100) @(negedge clk);
    check(done === 1'b1 && fail === expected_fail && pass === (expected_fail == 0), "result held after done");

    // a run under scan_en, cut short by a new start
    scan_en = 1'b1;
    pulse_start(1'b1);
    check(done === 1'b0 && running === 1'b1, "new start clears done");
    repeat (700) @(negedge clk);
    scan_en = 1'b0;
    check(scan_errors == 0, $sformatf("macro enabled during shift %0d times", scan_errors));

    full_run(expected_fail, "restarted run");

    // core reset clears the results
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check(done === 1'b0 && pass === 1'b0 && running === 1'b0 && fail === '0 && cycles === 16'd0,
          "results after core reset");

    $display("wide mbist unit: %0d of %0d checks passed at %0t", checks - failures, checks, $time);
    if (failures != 0)
      $fatal(1, "wide mbist unit: %0d checks failed", failures);
    $finish;
  end

  // a handshake that never comes must end the run as a failure
  initial begin
    #1_000_000;
    $fatal(1, "wide mbist unit: time-out");
  end

endmodule
