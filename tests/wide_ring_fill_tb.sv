module wide_ring_fill_tb;

  import hmb_bench_pkg::*;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_MAP_BASE_LO = 12'h010;
  localparam logic [11:0] REG_MAP_BASE_HI = 12'h014;
  localparam logic [11:0] REG_MAP_SIZE = 12'h018;
  localparam logic [11:0] REG_CLAIM_AGE = 12'h01C;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;

  localparam logic [63:0] MAP_BASE = 64'h0000_0000_8000_0000;
  localparam logic [31:0] MAP_SIZE = 32'h0010_0000;

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;

  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [63:0]  m_axi_araddr;
  logic [5:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [5:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [63:0]  m_axi_awaddr;
  logic [5:0]   m_axi_awid;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [5:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;

  logic         lkup_req_valid;
  logic         lkup_req_ready;
  logic [31:0]  lkup_req_lpn;
  logic [7:0]   lkup_req_tag;
  logic         lkup_rsp_valid;
  logic         lkup_rsp_ready;
  logic [31:0]  lkup_rsp_ppa;
  logic [7:0]   lkup_rsp_tag;
  logic         lkup_rsp_err;

  logic         upd_req_valid;
  logic         upd_req_ready;
  logic [31:0]  upd_req_lpn;
  logic [31:0]  upd_req_ppa;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         scan_en;
  logic [25:0]  scan_in;
  logic [25:0]  scan_out;
  logic         bist_done;
  logic [9:0]   bist_fail;

  orrville_hmb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .lkup_req_valid (lkup_req_valid),
    .lkup_req_ready (lkup_req_ready),
    .lkup_req_lpn   (lkup_req_lpn),
    .lkup_req_tag   (lkup_req_tag),
    .lkup_rsp_valid (lkup_rsp_valid),
    .lkup_rsp_ready (lkup_rsp_ready),
    .lkup_rsp_ppa   (lkup_rsp_ppa),
    .lkup_rsp_tag   (lkup_rsp_tag),
    .lkup_rsp_err   (lkup_rsp_err),
    .upd_req_valid  (upd_req_valid),
    .upd_req_ready  (upd_req_ready),
    .upd_req_lpn    (upd_req_lpn),
    .upd_req_ppa    (upd_req_ppa),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  hmb_host u_host (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp)
  );

  hmb_model u_model (
    .clk            (clk),
    .rst_n          (rst_n),
    .lkup_req_valid (lkup_req_valid),
    .lkup_req_ready (lkup_req_ready),
    .lkup_req_lpn   (lkup_req_lpn),
    .lkup_req_tag   (lkup_req_tag),
    .lkup_rsp_valid (lkup_rsp_valid),
    .lkup_rsp_ready (lkup_rsp_ready),
    .lkup_rsp_ppa   (lkup_rsp_ppa),
    .lkup_rsp_tag   (lkup_rsp_tag),
    .lkup_rsp_err   (lkup_rsp_err),
    .upd_req_valid  (upd_req_valid),
    .upd_req_ready  (upd_req_ready),
    .upd_req_lpn    (upd_req_lpn),
    .upd_req_ppa    (upd_req_ppa),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp)
  );

  // clocks
  initial begin
    clk = 0;
    cfg_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    #(period_ns);
    forever begin
      clk = 1;
      cfg_clk = !cfg_clk;
      #(period_ns * 0.5);
      clk = 0;
      #(period_ns * 0.5);
    end
  end

  always @(posedge clk)
    cycle = cycle + 1;

  // lookup requester
  typedef struct {
    int unsigned lpn;
    int intent;
  } lookup_request_t;

  lookup_request_t lookup_queue[$];
  logic [7:0] next_tag;
  bit lookup_taken;

  initial begin
    lkup_req_valid = 0;
    lkup_req_lpn = 0;
    lkup_req_tag = 0;
    lkup_rsp_ready = 0;
    upd_req_valid = 0;
    upd_req_lpn = 0;
    upd_req_ppa = 0;
    scan_en = 0;
    scan_in = '0;
    next_tag = 0;
    lookup_taken = 0;
  end

  always begin
    @(posedge clk);
    #(period_ns * 0.25);
    if (rst_n !== 1'b1) begin
      lkup_req_valid = 0;
      lkup_rsp_ready = 0;
      lookup_queue.delete();
    end else begin
      if (lookup_taken) begin
        void'(lookup_queue.pop_front());
        lkup_req_valid = 0;
      end
      if (!lkup_req_valid && lookup_queue.size() > 0) begin
        lkup_req_valid = 1;
        lkup_req_lpn = lookup_queue[0].lpn;
        lkup_req_tag = next_tag;
        u_model.intent_by_tag[next_tag] = lookup_queue[0].intent;
        next_tag++;
      end
      lkup_rsp_ready = 1;
    end
    #(period_ns * 0.5);
    lookup_taken = rst_n === 1'b1 && lkup_req_valid && lkup_req_ready === 1'b1;
  end

  function automatic void lookup(int unsigned lpn, int intent = 0);
    lookup_queue.push_back('{lpn: lpn, intent: intent});
  endfunction

  task automatic wait_sample();
    @(posedge clk);
    #(period_ns * 0.75);
  endtask

  task automatic wait_responses(int timeout = 20000);
    longint limit;
    limit = cycle + timeout;
    while (lookup_queue.size() > 0 || u_model.lookups.size() > 0) begin
      if (cycle > limit) begin
        fail($sformatf("%0d lookups waiting and %0d without a response", lookup_queue.size(), u_model.lookups.size()));
        lookup_queue.delete();
        return;
      end
      wait_sample();
    end
  endtask

  task automatic wait_reads_done(int quiet, int timeout);
    int calm;
    longint limit;
    calm = 0;
    limit = cycle + timeout;
    while (calm < quiet) begin
      wait_sample();
      calm = (u_model.reads.num() == 0 && !m_axi_arvalid) ? calm + 1 : 0;
      if (cycle > limit) begin
        fail("reads still outstanding");
        return;
      end
    end
  endtask

  // AXI4-Lite master, one access at a time, every response OKAY
  initial begin
    s_axil_awvalid = 0;
    s_axil_awaddr = 0;
    s_axil_wvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_araddr = 0;
    s_axil_rready = 0;
  end

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    address_done = 0;
    data_done = 0;
    @(posedge cfg_clk);
    #(period_ns * 0.25);
    s_axil_awvalid = 1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1;
    repeat (200) begin
      #(period_ns * 1.25);
      if (s_axil_awready === 1'b1)
        address_done = 1;
      if (s_axil_wready === 1'b1)
        data_done = 1;
      if (s_axil_bvalid === 1'b1) begin
        if (s_axil_bresp !== OKAY)
          fail($sformatf("write of %h to %h answered with BRESP %b", data, address, s_axil_bresp));
        break;
      end
      @(posedge cfg_clk);
      #(period_ns * 0.25);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
    end
    if (s_axil_bvalid !== 1'b1)
      fail($sformatf("write of %h to %h not answered", data, address));
    @(posedge cfg_clk);
    #(period_ns * 0.25);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit address_done;
    address_done = 0;
    data = 'x;
    @(posedge cfg_clk);
    #(period_ns * 0.25);
    s_axil_arvalid = 1;
    s_axil_araddr = address;
    s_axil_rready = 1;
    repeat (200) begin
      #(period_ns * 1.25);
      if (s_axil_arready === 1'b1)
        address_done = 1;
      if (s_axil_rvalid === 1'b1) begin
        if (s_axil_rresp !== OKAY)
          fail($sformatf("read of %h answered with RRESP %b", address, s_axil_rresp));
        data = s_axil_rdata;
        break;
      end
      @(posedge cfg_clk);
      #(period_ns * 0.25);
      s_axil_arvalid = !address_done;
    end
    if (s_axil_rvalid !== 1'b1)
      fail($sformatf("read of %h not answered", address));
    @(posedge cfg_clk);
    #(period_ns * 0.25);
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  endtask

  task automatic enable();
    logic [31:0] status;
    write_register(REG_MAP_BASE_LO, MAP_BASE[31:0]);
    write_register(REG_MAP_BASE_HI, MAP_BASE[63:32]);
    write_register(REG_MAP_SIZE, MAP_SIZE);
    write_register(REG_CLAIM_AGE, 32'd256);
    u_model.configure(MAP_BASE, MAP_SIZE);
    write_register(REG_CTRL, CTRL_ENABLE);
    repeat (4) @(posedge clk);
    read_register(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("ENABLE not taken: STATUS %h", status));
  endtask

  // 512-byte reads by address: ARID, and the edge of the last beat
  logic [5:0] chunk_id[longint unsigned];
  longint chunk_done[longint unsigned];

  always begin
    @(posedge clk);
    #(period_ns * 0.75);
    if (rst_n === 1'b1 && m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && m_axi_arlen == 8'd31) begin
      chunk_id[m_axi_araddr] = m_axi_arid;
      chunk_done.delete(m_axi_araddr);
    end
    if (rst_n === 1'b1 && m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && m_axi_rlast === 1'b1)
      foreach (chunk_id[address])
        if (chunk_id[address] == m_axi_rid && !chunk_done.exists(address))
          chunk_done[address] = cycle + 1;
  end

  // cycles of the accepted beats of each chunk read, while measure is set. the last beat may find its read
  // already marked done in this cycle
  bit measure;
  longint beat_at[longint unsigned][$];

  always begin
    @(posedge clk);
    #(period_ns * 0.75);
    if (measure && rst_n === 1'b1 && m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1)
      foreach (chunk_id[address])
        if (chunk_id[address] == m_axi_rid && (!chunk_done.exists(address) || chunk_done[address] == cycle + 1))
          beat_at[address].push_back(cycle);
  end

  function automatic longint unsigned chunk_address(int unsigned lpn);
    return (MAP_BASE + 4 * longint'(lpn)) & ~longint'(511);
  endfunction

  // a fresh enable leaves every stream free, so streams built one after the
  // other are claimed into rings 0 to 3 in that order. each round moves the
  // window of one ring by a chunk and, while the new chunk arrives with gaps
  // between its beats, looks up random entries of the window's first chunk in
  // every cycle, so that reads of each macro fall between the drains of
  // single lines. that chunk is then read in full.
  localparam int ROUNDS = 6;

  int unsigned start[4];
  int unsigned head[4];
  int unsigned base_lpn;
  longint unsigned fetched;
  longint limit;
  longint watchdog_cycles;
  longint during_fill;
  longint round_start;

  // a new stride-1 stream takes a lookup in every cycle while its chunks arrive. the shared m_axi_rready must
  // take every burst at the read channel's 16 bytes a cycle once its first beats are in, so each burst from
  // its fifth beat to its last must be accepted at 15.75 bytes a cycle or more.
  localparam int STRIDE_LOOKUPS = 4096;
  localparam int STRIDE_FIRST_BEATS = 4;
  localparam int STRIDE_MIN_BURSTS = 24;
  localparam real STRIDE_MIN_RATE = 15.75;

  int unsigned stride_base;
  int bursts_measured;
  real burst_rate;
  real lowest_rate;

  initial begin
    watchdog_cycles = 200000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL %0d checks failed", failures);
    $fatal(1, "watchdog");
  end

  // random numbers come from this process and the host alone, which never
  // draw in the same time slot, so that every simulator sees the same traffic
  initial begin
    seed(1);
    read_latency_min = 40;
    read_latency_max = 40;
    beat_gap_percent = 0;
    read_interleave = 0;
    arready_percent = 100;
    during_fill = 0;
    measure = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (8) @(posedge cfg_clk);
    #(period_ns * 0.1);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (12) @(posedge clk);

    enable();
    for (int s = 0; s < 4; s++) begin
      start[s] = 32'h000F_0000 + 32'h0000_3000 * s;
      for (int index = 0; index < 256; index++)
        lookup(start[s] + index);
      wait_responses();
      wait_reads_done(32, 10000);
      head[s] = 1;
    end

    for (int s = 0; s < 4; s++) begin
      for (int round = 0; round < ROUNDS; round++) begin
        beat_gap_percent = 50;
        fetched = chunk_address(start[s] + 128 * (head[s] + 16));
        base_lpn = start[s] + 128 * (head[s] + 1);
        lookup(base_lpn + 1);
        round_start = during_fill;
        limit = cycle + 2000;
        while (!chunk_done.exists(fetched) && cycle < limit) begin
          if (chunk_id.exists(fetched) && lookup_queue.size() < 2) begin
            lookup(base_lpn + random_range(0, 127), 2);
            during_fill++;
          end
          wait_sample();
        end
        if (!chunk_done.exists(fetched))
          fail($sformatf("ring %0d: chunk at %h not filled", s, fetched));
        if (during_fill - round_start < 32)
          fail($sformatf("ring %0d: only %0d lookups while the chunk at %h arrived", s, during_fill - round_start, fetched));
        wait_responses();
        beat_gap_percent = 0;
        for (int entry = 0; entry < 128; entry++)
          lookup(base_lpn + entry, 2);
        wait_responses();
        wait_reads_done(16, 10000);
        head[s]++;
      end

      // the chunks filled in the rounds
      for (int entry = 0; entry < 128 * ROUNDS; entry++)
        lookup(start[s] + 128 * (head[s] - ROUNDS + 16) + entry, 2);
      wait_responses();
      wait_reads_done(16, 10000);
    end

    stride_base = 32'h0008_0000;
    read_interleave = 0;
    beat_gap_percent = 0;
    beat_at.delete();
    measure = 1;
    for (int entry = 0; entry < STRIDE_LOOKUPS; entry++)
      lookup(stride_base + entry, 0);
    wait_responses();
    wait_reads_done(16, 10000);
    measure = 0;
    bursts_measured = 0;
    lowest_rate = 16.0;
    foreach (beat_at[address]) begin
      if (beat_at[address].size() != 32)
        continue;
      bursts_measured++;
      burst_rate = 16.0 * (32 - STRIDE_FIRST_BEATS)
                   / (beat_at[address][31] - beat_at[address][STRIDE_FIRST_BEATS] + 1);
      if (burst_rate < lowest_rate)
        lowest_rate = burst_rate;
      if (burst_rate < STRIDE_MIN_RATE)
        fail($sformatf("stride 1: burst at %h accepted at %.2f bytes a cycle after its first %0d beats",
                       address, burst_rate, STRIDE_FIRST_BEATS));
    end
    if (bursts_measured < STRIDE_MIN_BURSTS)
      fail($sformatf("stride 1: %0d bursts measured, expected at least %0d", bursts_measured, STRIDE_MIN_BURSTS));
    $display("stride 1: %0d bursts, lowest acceptance %.2f bytes a cycle after the first %0d beats",
             bursts_measured, lowest_rate, STRIDE_FIRST_BEATS);

    $display("ring_fill ended at cycle %0d: %0d lookups, %0d of them while a chunk arrived, %0d chunk reads",
             cycle, u_model.lookups_accepted, during_fill, u_model.chunk_reads);
    if (u_model.responses != u_model.lookups_accepted)
      fail($sformatf("%0d responses for %0d lookups", u_model.responses, u_model.lookups_accepted));
    if (failures != 0) begin
      $display("BENCH FAIL %0d checks failed", failures);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
