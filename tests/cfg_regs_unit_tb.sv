module cfg_regs_unit_tb #(
  parameter logic [31:0] ID_VALUE = 32'h484D5701,
  parameter int FAIL_BITS = 10
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int COMMANDS = 5;

  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  wire  rst;
  wire  cfg_rst;

  logic        awvalid;
  wire         awready;
  logic [11:0] awaddr;
  logic        wvalid;
  wire         wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  wire         bvalid;
  logic        bready;
  wire  [1:0]  bresp;
  logic        arvalid;
  wire         arready;
  logic [11:0] araddr;
  wire         rvalid;
  logic        rready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;

  wire [63:0] cfg_map_base;
  wire [31:0] cfg_map_size;
  wire [31:0] cfg_claim_age;
  wire        cfg_drain;
  wire        cfg_no_prefetch;
  wire        cmd_enable;
  wire        cmd_disable;
  wire        cmd_bist_start;
  wire        cmd_clear;
  wire        cmd_release;
  wire [3:0]  cmd_release_slot;

  logic        st_enabled;
  logic        st_idle;
  logic        st_journal_empty;
  logic        st_bist_running;
  logic        st_enable_refused;
  logic        st_bist_refused;
  logic [15:0] st_poison;
  logic [31:0] st_dropped;
  logic [31:0] st_read_errors;
  logic [31:0] st_write_errors;
  logic        st_bist_done;
  logic        st_bist_pass;
  logic [FAIL_BITS-1:0] st_bist_fail;
  logic [15:0] st_bist_cycles;

  reset_pipe u_rst_core (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst       (rst)
  );

  reset_pipe u_rst_cfg (
    .clk       (cfg_clk),
    .rst_n_pin (cfg_rst_n),
    .rst       (cfg_rst)
  );

  cfg_regs u_cfg (
    .clk               (clk),
    .rst               (rst),
    .cfg_clk           (cfg_clk),
    .cfg_rst           (cfg_rst),
    .scan_en           (1'b0),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_awaddr     (awaddr),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_bresp      (bresp),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_araddr     (araddr),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .cfg_map_base      (cfg_map_base),
    .cfg_map_size      (cfg_map_size),
    .cfg_claim_age     (cfg_claim_age),
    .cfg_drain         (cfg_drain),
    .cfg_no_prefetch   (cfg_no_prefetch),
    .cmd_enable        (cmd_enable),
    .cmd_disable       (cmd_disable),
    .cmd_bist_start    (cmd_bist_start),
    .cmd_clear         (cmd_clear),
    .cmd_release       (cmd_release),
    .cmd_release_slot  (cmd_release_slot),
    .st_enabled        (st_enabled),
    .st_idle           (st_idle),
    .st_journal_empty  (st_journal_empty),
    .st_bist_running   (st_bist_running),
    .st_enable_refused (st_enable_refused),
    .st_bist_refused   (st_bist_refused),
    .st_poison         (st_poison),
    .st_dropped        (st_dropped),
    .st_read_errors    (st_read_errors),
    .st_write_errors   (st_write_errors),
    .st_bist_done      (st_bist_done),
    .st_bist_pass      (st_bist_pass),
    .st_bist_fail      (st_bist_fail),
    .st_bist_cycles    (st_bist_cycles)
  );

  // cfg_clk is clk divided by two with rising edges aligned; both change in
  // one statement group so that neither domain sees the other's update early
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #5;
      clk = 1'b1;
      cfg_clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
      clk = 1'b1;
      #5;
      clk = 1'b0;
      cfg_clk = 1'b0;
    end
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

  // clk-domain monitor: edge count, command pulses, B presentation
  int   clk_edges;
  int   pulse_count [COMMANDS];
  int   pulse_edge [COMMANDS];
  int   long_pulses;
  logic [3:0] pulse_slot;
  int   b_edge;
  logic bvalid_before;
  logic [COMMANDS-1:0] pulses_before;

  wire [COMMANDS-1:0] pulses = {cmd_release, cmd_clear, cmd_bist_start, cmd_disable, cmd_enable};

  // counting starts once the first core reset has reached the registers
  logic armed;

  always @(posedge clk) begin
    clk_edges++;
    for (int index = 0; index < COMMANDS; index++) begin
      if (armed && pulses[index] !== 1'b0) begin
        pulse_count[index]++;
        pulse_edge[index] = clk_edges;
        if (pulses_before[index] !== 1'b0)
          long_pulses++;
      end
    end
    if (cmd_release === 1'b1)
      pulse_slot = cmd_release_slot;
    if (bvalid === 1'b1 && bvalid_before !== 1'b1)
      b_edge = clk_edges - 1;
    bvalid_before = bvalid;
    pulses_before = pulses;
    if (rst === 1'b1)
      armed = 1'b1;
  end

  // cfg-domain monitor: handshake counts, one transfer at a time, B after
  // both halves, RESP[0] never set. the tasks check each response against the map.
  // ready and valid outputs are checked low from the second edge of the
  // registered reset, since the slave clears them at its first edge.
  logic cfg_rst_held;
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  int protocol_errors;

  always @(posedge cfg_clk) begin
    if (awready === 1'b1 && aw_count > b_count)
      protocol_errors++;
    if (wready === 1'b1 && w_count > b_count)
      protocol_errors++;
    if (arready === 1'b1 && ar_count > r_count)
      protocol_errors++;
    if (bvalid === 1'b1 && (b_count >= aw_count || b_count >= w_count || bresp[0] !== 1'b0))
      protocol_errors++;
    if (rvalid === 1'b1 && (r_count >= ar_count || rresp[0] !== 1'b0))
      protocol_errors++;
    if (cfg_rst_held === 1'b1 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0))
      protocol_errors++;

    cfg_rst_held = cfg_rst;
    if (cfg_rst === 1'b1) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end

    if (awvalid && awready)
      aw_count++;
    if (wvalid && wready)
      w_count++;
    if (bvalid && bready)
      b_count++;
    if (arvalid && arready)
      ar_count++;
    if (rvalid && rready)
      r_count++;
  end

  // register model
  logic        drain;
  logic        no_prefetch;
  logic [31:0] base_lo;
  logic [31:0] base_hi;
  logic [31:0] map_size;
  logic [31:0] claim_age;

  task automatic model_reset();
    drain = 1'b0;
    no_prefetch = 1'b0;
    base_lo = 32'd0;
    base_hi = 32'd0;
    map_size = 32'd0;
    claim_age = 32'd256;
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    return (old & ~mask) | (data & mask);
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      12'h000: return ID_VALUE;
      12'h008: return {30'd0, no_prefetch, drain};
      12'h00C: return {26'd0, st_bist_refused, st_enable_refused, st_bist_running, st_journal_empty, st_idle, st_enabled};
      12'h010: return base_lo & 32'hFFFF_F000;
      12'h014: return base_hi;
      12'h018: return map_size;
      12'h01C: return claim_age;
      12'h020: return {16'd0, st_poison};
      12'h028: return st_dropped;
      12'h02C: return st_read_errors;
      12'h030: return st_write_errors;
      12'h040: return {29'd0, st_bist_pass, st_bist_done, st_bist_running};
      12'h044: return 32'(st_bist_fail);
      12'h048: return {16'd0, st_bist_cycles};
      default: return 32'd0;
    endcase
  endfunction

  // responses by the register map: reads of a register and writes of an RW or
  // WO register answer OKAY, anything else SLVERR
  function automatic logic [1:0] read_response(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h044, 12'h048: return OKAY;
      default: return SLVERR;
    endcase
  endfunction

  function automatic logic [1:0] write_response(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h024: return OKAY;
      default: return SLVERR;
    endcase
  endfunction

  // expected pulses of one write, enable first
  function automatic logic [COMMANDS-1:0] model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] kept = merge(32'd0, data, strb);
    case ({addr[11:2], 2'b00})
      12'h004: return {1'b0, kept[3:0]};
      12'h008: begin
        drain = strb[0] ? data[0] : drain;
        no_prefetch = strb[0] ? data[1] : no_prefetch;
      end
      12'h010: base_lo = merge(base_lo, data, strb);
      12'h014: base_hi = merge(base_hi, data, strb);
      12'h018: map_size = merge(map_size, data, strb);
      12'h01C: claim_age = merge(claim_age, data, strb);
      12'h024: return {kept[8], 4'd0};
      default: ;
    endcase
    return '0;
  endfunction

  // write with AW and W offered after their own delays
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int aw_delay, input int w_delay);
    logic [COMMANDS-1:0] expected;
    int                  counts [COMMANDS];
    int                  presented;
    logic [3:0]          slot_wanted;

    expected = model_write(addr, data, strb);
    slot_wanted = data[3:0] & {4{strb[0]}};
    counts = pulse_count;

    fork
      begin
        repeat (aw_delay) @(negedge cfg_clk);
        awvalid = 1'b1;
        awaddr = addr;
        do @(posedge cfg_clk); while (awready !== 1'b1);
        @(negedge cfg_clk);
        awvalid = 1'b0;
        awaddr = 12'hXXX;
      end
      begin
        repeat (w_delay) @(negedge cfg_clk);
        wvalid = 1'b1;
        wdata = data;
        wstrb = strb;
        do @(posedge cfg_clk); while (wready !== 1'b1);
        @(negedge cfg_clk);
        wvalid = 1'b0;
        wdata = 32'hXXXX_XXXX;
        wstrb = 4'hX;
      end
    join

    bready = 1'b1;
    do @(posedge cfg_clk); while (bvalid !== 1'b1);
    check(bresp === write_response(addr), $sformatf("write %h: BRESP %b, expected %b", addr, bresp, write_response(addr)));
    @(negedge cfg_clk);
    bready = 1'b0;

    presented = b_edge;
    repeat (8) @(posedge clk);
    for (int index = 0; index < COMMANDS; index++) begin
      int seen = pulse_count[index] - counts[index];
      check(seen == int'(expected[index]),
            $sformatf("write %h data %h strb %b: command %0d pulsed %0d times", addr, data, strb, index, seen));
      if (expected[index] && seen == 1)
        check(pulse_edge[index] - 1 - presented inside {[0:3]},
              $sformatf("command %0d pulsed %0d cycles after B", index, pulse_edge[index] - 1 - presented));
    end
    if (expected[4])
      check(pulse_slot == slot_wanted, $sformatf("release slot %0d, expected %0d", pulse_slot, slot_wanted));
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge cfg_clk);
    arvalid = 1'b1;
    araddr = addr;
    do @(posedge cfg_clk); while (arready !== 1'b1);
    @(negedge cfg_clk);
    arvalid = 1'b0;
    araddr = 12'hXXX;
    rready = 1'b1;
    do @(posedge cfg_clk); while (rvalid !== 1'b1);
    data = rdata;
    check(rresp === read_response(addr), $sformatf("read %h: RRESP %b, expected %b", addr, rresp, read_response(addr)));
    @(negedge cfg_clk);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input string what);
    logic [31:0] data;
    logic [31:0] want;
    want = model_read(addr);
    axil_read(addr, data);
    check(data === want, $sformatf("%s: read %h gave %h, expected %h", what, addr, data, want));
  endtask

  task automatic sweep(input string what);
    for (int word = 0; word < 1024; word++)
      expect_read(12'(word * 4), what);
  endtask

  task automatic check_outputs(input string what);
    check(cfg_map_base === {base_hi, base_lo[31:12], 12'd0} && cfg_map_size === map_size
          && cfg_claim_age === claim_age && cfg_drain === drain && cfg_no_prefetch === no_prefetch,
          $sformatf("%s: configuration outputs differ from the registers", what));
  endtask

  task automatic status_pattern(input int seed);
    logic [31:0] value = 32'h9E37_79B9 * (seed + 1);
    st_enabled = value[0];
    st_idle = value[1];
    st_journal_empty = value[2];
    st_bist_running = value[3];
    st_enable_refused = value[4];
    st_bist_refused = value[5];
    st_poison = value[21:6];
    st_read_errors = ~value;
    st_write_errors = {value[15:0], value[31:16]};
    st_bist_done = value[7];
    st_bist_pass = value[9];
    st_bist_fail = value[13 +: FAIL_BITS];
    st_bist_cycles = value[27:12];
  endtask

  // the dropped counter moves every clk cycle to show which edge a read sees
  logic count_dropped;

  always @(posedge clk) begin
    if (count_dropped)
      st_dropped <= st_dropped + 32'd1;
  end

  int          total_pulses;
  int          first_accept;
  logic [31:0] seen_dropped;

  initial begin
    checks = 0;
    failures = 0;
    clk_edges = 0;
    armed = 1'b0;
    cfg_rst_held = 1'b0;
    long_pulses = 0;
    protocol_errors = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    for (int index = 0; index < COMMANDS; index++) begin
      pulse_count[index] = 0;
      pulse_edge[index] = 0;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    awaddr = 12'd0;
    araddr = 12'd0;
    wdata = 32'd0;
    wstrb = 4'd0;
    count_dropped = 1'b0;
    st_dropped = 32'd0;
    st_enabled = 1'b0;
    st_idle = 1'b1;
    st_journal_empty = 1'b1;
    st_bist_running = 1'b0;
    st_enable_refused = 1'b0;
    st_bist_refused = 1'b0;
    st_poison = 16'd0;
    st_read_errors = 32'd0;
    st_write_errors = 32'd0;
    st_bist_done = 1'b0;
    st_bist_pass = 1'b0;
    st_bist_fail = '0;
    st_bist_cycles = 16'd0;
    model_reset();

    // both resets at their minimum length
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(negedge cfg_clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    // the first transfer is accepted at the fourth cfg_clk edge after the
    // reset pin is sampled high
    arvalid = 1'b1;
    araddr = 12'h000;
    first_accept = 0;
    for (int edge_index = 0; edge_index < 8 && first_accept == 0; edge_index++) begin
      @(posedge cfg_clk);
      if (arready === 1'b1)
        first_accept = edge_index;
    end
    check(first_accept == 4, $sformatf("first read accepted at edge %0d after reset, expected 4", first_accept));
    @(negedge cfg_clk);
    arvalid = 1'b0;
    rready = 1'b1;
    do @(posedge cfg_clk); while (rvalid !== 1'b1);
    check(rdata === ID_VALUE && rresp === OKAY, $sformatf("ID read %h, RRESP %b", rdata, rresp));
    @(negedge cfg_clk);
    rready = 1'b0;

    // reset values and unmapped space
    sweep("reset values");
    check_outputs("after reset");
    check(pulse_count.sum() == 0, "command pulse out of reset");

    // status inputs land in their fields
    for (int seed = 0; seed < 4; seed++) begin
      status_pattern(seed);
      expect_read(12'h00C, "STATUS");
      expect_read(12'h020, "POISON");
      expect_read(12'h02C, "READ_ERRORS");
      expect_read(12'h030, "WRITE_ERRORS");
      expect_read(12'h040, "BIST_STATUS");
      expect_read(12'h044, "BIST_FAIL");
      expect_read(12'h048, "BIST_CYCLES");
    end

    // each macro's fail bit alone
    for (int macro = 0; macro < FAIL_BITS; macro++) begin
      st_bist_fail = FAIL_BITS'(1) << macro;
      expect_read(12'h044, $sformatf("BIST_FAIL of macro %0d", macro));
    end
    st_bist_fail = '0;

    // a status read gives the level at the accepting edge
    count_dropped = 1'b1;
    for (int offset = 0; offset < 3; offset++) begin
      @(negedge cfg_clk);
      repeat (offset) @(negedge clk);
      arvalid = 1'b1;
      araddr = 12'h028;
      do @(posedge cfg_clk); while (arready !== 1'b1);
      seen_dropped = st_dropped;
      @(negedge cfg_clk);
      arvalid = 1'b0;
      rready = 1'b1;
      do @(posedge cfg_clk); while (rvalid !== 1'b1);
      check(rdata === seen_dropped && rresp === OKAY, $sformatf("DROPPED_UPDATES read %0d, level at accept %0d", rdata, seen_dropped));
      @(negedge cfg_clk);
      rready = 1'b0;
    end
    count_dropped = 1'b0;

    // write orders
    axil_write(12'h018, 32'h1111_2222, 4'hF, 0, 0);
    expect_read(12'h018, "AW and W together");
    axil_write(12'h018, 32'h3333_4444, 4'hF, 0, 3);
    expect_read(12'h018, "AW first");
    axil_write(12'h018, 32'h5555_6666, 4'hF, 4, 0);
    expect_read(12'h018, "W first");
    axil_write(12'h01B, 32'h7777_8888, 4'hF, 1, 1);
    expect_read(12'h018, "address bits 1:0 ignored");

    // byte strobes, one lane at a time on every RW register
    for (int lane = 0; lane < 4; lane++) begin
      axil_write(12'h008, 32'hFFFF_FFFF, 4'b0001 << lane, lane, 0);
      axil_write(12'h010, 32'hA5A5_A5A5 ^ lane, 4'b0001 << lane, 0, lane);
      axil_write(12'h014, 32'h0102_0304 << lane, 4'b0001 << lane, 0, 0);
      axil_write(12'h018, 32'hFFFF_FFFF, 4'b0001 << lane, 0, 0);
      axil_write(12'h01C, 32'd0, 4'b0001 << lane, 0, 0);
      for (int word = 0; word < 20; word++)
        expect_read(12'(word * 4), $sformatf("strobe lane %0d", lane));
      check_outputs($sformatf("strobe lane %0d", lane));
    end

    // random traffic over the whole map, commands included
    for (int write = 0; write < 300; write++) begin
      automatic logic [11:0] addr = ($urandom % 2 == 1) ? 12'(($urandom % 20) * 4) : 12'($urandom);
      axil_write(addr, $urandom, 4'($urandom), $urandom % 4, $urandom % 4);
    end
    sweep("after random writes");
    check_outputs("after random writes");

    // every command alone, then all at once
    for (int index = 0; index < 4; index++)
      axil_write(12'h004, 32'd1 << index, 4'h1, 0, 0);
    axil_write(12'h004, 32'hF, 4'h1, 0, 0);
    axil_write(12'h004, 32'h0, 4'hF, 0, 0);
    axil_write(12'h004, 32'hF, 4'hE, 0, 0);
    for (int slot = 0; slot < 16; slot++)
      axil_write(12'h024, 32'h100 | slot, 4'h3, slot % 3, 0);
    axil_write(12'h024, 32'h005, 4'h3, 0, 0);
    axil_write(12'h024, 32'h105, 4'h1, 0, 0);
    axil_write(12'h024, 32'h105, 4'h2, 0, 0);
    check(long_pulses == 0, $sformatf("%0d command pulses longer than a cycle", long_pulses));

    // configuration reset alone after a held command, with the toggle left
    // at 1 and at 0 (rounds 1 and 2 start from a cleared toggle)
    for (int round = 0; round < 3; round++) begin
      for (int write = 0; write <= round; write++)
        axil_write(12'h004, 32'h1, 4'h1, 0, 0);
      axil_write(12'h01C, 32'h0000_0123, 4'hF, 0, 0);
      total_pulses = pulse_count.sum();
      @(negedge cfg_clk);
      cfg_rst_n = 1'b0;
      repeat (4) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      repeat (12) @(negedge cfg_clk);
      check(pulse_count.sum() == total_pulses, $sformatf("configuration reset %0d raised a command pulse", round));
      model_reset();
      for (int word = 0; word < 20; word++)
        expect_read(12'(word * 4), "after configuration reset");
      check_outputs("after configuration reset");
    end

    // configuration reset with only the address of a write taken; the next
    // write must pair its own halves
    @(negedge cfg_clk);
    awvalid = 1'b1;
    awaddr = 12'h018;
    do @(posedge cfg_clk); while (awready !== 1'b1);
    @(negedge cfg_clk);
    awvalid = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    model_reset();
    axil_write(12'h014, 32'h0BAD_CAFE, 4'hF, 3, 0);
    for (int word = 0; word < 20; word++)
      expect_read(12'(word * 4), "write after a reset that cut a write");

    // core reset alone keeps the configuration and takes commands after
    axil_write(12'h010, 32'hDEAD_BEEF, 4'hF, 0, 0);
    axil_write(12'h008, 32'h1, 4'hF, 0, 0);
    axil_write(12'h004, 32'h0, 4'h1, 0, 0);
    total_pulses = pulse_count.sum();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    check(pulse_count.sum() == total_pulses, "core reset raised a command pulse");
    check_outputs("after core reset");
    for (int word = 0; word < 20; word++)
      expect_read(12'(word * 4), "after core reset");
    axil_write(12'h004, 32'h4, 4'h1, 0, 0);
    axil_write(12'h024, 32'h10A, 4'h3, 0, 0);

    // a command whose B is held waiting still pulses once
    total_pulses = pulse_count[0];
    @(negedge cfg_clk);
    awvalid = 1'b1;
    awaddr = 12'h004;
    wvalid = 1'b1;
    wdata = 32'h1;
    wstrb = 4'h1;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    repeat (10) @(negedge cfg_clk);
    check(pulse_count[0] == total_pulses + 1, "command with B held back");
    check(bvalid === 1'b1 && bresp === OKAY, $sformatf("held B: BVALID %b BRESP %b", bvalid, bresp));
    bready = 1'b1;
    @(negedge cfg_clk);
    bready = 1'b0;
    repeat (10) @(negedge cfg_clk);
    check(pulse_count[0] == total_pulses + 1, "command pulsed again after B");

    check(protocol_errors == 0, $sformatf("%0d AXI4-Lite protocol errors", protocol_errors));
    $display("cfg_regs unit: %0d of %0d checks passed at %0t", checks - failures, checks, $time);
    if (failures != 0)
      $fatal(1, "cfg_regs unit: %0d checks failed", failures);
    $finish;
  end

  // a handshake that never comes must end the run as a failure
  initial begin
    #2_000_000;
    $fatal(1, "cfg_regs unit: time-out");
  end

endmodule
