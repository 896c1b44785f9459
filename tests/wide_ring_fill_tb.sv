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

  // fill buffer probes, one a ring, for the held bank phase
  wide_ring_fill_probe u_probe0 (.clk(clk), .rst_n(rst_n), .push(dut.u_ring0.fill_push),
    .push_index(dut.u_ring0.f_write[2:0]), .push_slot(dut.u_ring0.fill_slot), .push_line(dut.u_ring0.fill_line),
    .writing(dut.u_ring0.writing), .pop(dut.u_ring0.fill_pop), .count(dut.u_ring0.f_count),
    .port_we(dut.u_ring0.port_we), .port_addr0(dut.u_ring0.port_addr[0]), .port_addr1(dut.u_ring0.port_addr[1]));
  wide_ring_fill_probe u_probe1 (.clk(clk), .rst_n(rst_n), .push(dut.u_ring1.fill_push),
    .push_index(dut.u_ring1.f_write[2:0]), .push_slot(dut.u_ring1.fill_slot), .push_line(dut.u_ring1.fill_line),
    .writing(dut.u_ring1.writing), .pop(dut.u_ring1.fill_pop), .count(dut.u_ring1.f_count),
    .port_we(dut.u_ring1.port_we), .port_addr0(dut.u_ring1.port_addr[0]), .port_addr1(dut.u_ring1.port_addr[1]));
  wide_ring_fill_probe u_probe2 (.clk(clk), .rst_n(rst_n), .push(dut.u_ring2.fill_push),
    .push_index(dut.u_ring2.f_write[2:0]), .push_slot(dut.u_ring2.fill_slot), .push_line(dut.u_ring2.fill_line),
    .writing(dut.u_ring2.writing), .pop(dut.u_ring2.fill_pop), .count(dut.u_ring2.f_count),
    .port_we(dut.u_ring2.port_we), .port_addr0(dut.u_ring2.port_addr[0]), .port_addr1(dut.u_ring2.port_addr[1]));
  wide_ring_fill_probe u_probe3 (.clk(clk), .rst_n(rst_n), .push(dut.u_ring3.fill_push),
    .push_index(dut.u_ring3.f_write[2:0]), .push_slot(dut.u_ring3.fill_slot), .push_line(dut.u_ring3.fill_line),
    .writing(dut.u_ring3.writing), .pop(dut.u_ring3.fill_pop), .count(dut.u_ring3.f_count),
    .port_we(dut.u_ring3.port_we), .port_addr0(dut.u_ring3.port_addr[0]), .port_addr1(dut.u_ring3.port_addr[1]));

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

  // a stream that holds one bank of its ring. its lookups are HELD_BASE + 8k + j, j in 0..3: the four
  // entries of every even line, so lpn[2] is 0 and every lookup reads bank 0, 64 lookups a chunk in rising
  // order, one in every cycle that the port takes one. the stream table works in chunks: two line reads in
  // one chunk confirm a stream, a hit in a later chunk of the window moves its start there, and the window's
  // empty chunks are prefetched in rising order, so it follows this stream as it follows a stride-1 one. bank
  // 0 is read in every cycle of a run of hits, so its fill lines wait until the lookups stall on a chunk that
  // is still in flight.
  //
  // the phase must end, from its first lookup to the first of 16 quiet cycles (every response taken, every
  // read done, every fill buffer empty), within HELD_BOUND cycles. in each cycle stage M answers a hit, or R
  // takes a beat, or the engine waits out a read latency and the pipeline around it:
  // - hits: at most HELD_LOOKUPS cycles;
  // - beats: 32 for each chunk read, at most the stream's HELD_CHUNKS chunks and the 15 chunks of the
  //   window beyond its last hit (a window spans HELD_WINDOW chunks from its latest hit), and one for each
  //   line read, of which HELD_LINE_READS are allowed (a stream is confirmed by its second line read, and
  //   the phase fails if it takes more);
  // - waits: a lookup waits at most once for each chunk. while it waits the bank is free, so the buffer
  //   drains a line a cycle and R is taken again, and the chunk's beats are due at most a read latency after
  //   its AR. a line read waits at most a latency too. each wait is given HELD_LATENCY plus HELD_SLACK for
  //   the R register, the fill write, the done event, the chunk state at stage M, a bubble at stage I and
  //   the response path, and two more waits cover the start and the end.
  // with the figures below, 1,024 + 32 x 31 + 8 + (16 + 8 + 2) x 56 = 3,480 cycles. a bank starved for ever
  // (its lines never written once the lookups stall) ends no burst and the phase runs past the bound.
  localparam int unsigned HELD_BASE = 32'h000A_0000;
  localparam int HELD_CHUNKS = 16;
  localparam int HELD_LOOKUPS = 64 * HELD_CHUNKS;
  localparam int HELD_WINDOW = 16;
  localparam int HELD_LINE_READS = 8;
  localparam int HELD_LATENCY = 40;
  localparam int HELD_SLACK = 16;
  localparam int HELD_BOUND = HELD_LOOKUPS + 32 * (HELD_CHUNKS + HELD_WINDOW - 1) + HELD_LINE_READS
                              + (HELD_CHUNKS + HELD_LINE_READS + 2) * (HELD_LATENCY + HELD_SLACK);

  bit held_phase;
  longint held_read_at[longint unsigned];
  longint held_first_lookup[longint unsigned];
  longint held_hits;
  longint held_waited;
  longint held_lines;
  longint held_errors;

  initial held_phase = 0;

  // chunk reads of the stream and the first lookup in each chunk, and how stage M answers each lookup: a hit
  // in its first cycle there, a hit after waiting for its chunk in flight, a line read, or an error
  always begin
    @(posedge clk);
    #(period_ns * 0.75);
    if (held_phase && rst_n === 1'b1) begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && m_axi_arlen == 8'd31
          && !held_read_at.exists(m_axi_araddr))
        held_read_at[m_axi_araddr] = cycle + 1;
      if (lkup_req_valid === 1'b1 && lkup_req_ready === 1'b1
          && !held_first_lookup.exists(chunk_address(lkup_req_lpn)))
        held_first_lookup[chunk_address(lkup_req_lpn)] = cycle + 1;
      if (dut.u_lookup.go_hit === 1'b1) begin
        if (dut.u_lookup.m_settled === 1'b1)
          held_waited++;
        else
          held_hits++;
      end
      if (dut.u_lookup.go_line === 1'b1)
        held_lines++;
      if (dut.u_lookup.go_error === 1'b1)
        held_errors++;
    end
  end

  function automatic bit held_quiet();
    return lookup_queue.size() == 0 && u_model.lookups.size() == 0 && u_model.reads.num() == 0
           && m_axi_arvalid !== 1'b1 && dut.u_ring0.f_count == 0 && dut.u_ring1.f_count == 0
           && dut.u_ring2.f_count == 0 && dut.u_ring3.f_count == 0;
  endfunction

  task automatic held_bank_phase();
    longint phase_start;
    longint phase_end;
    longint answered;
    longint chunk_reads_before;
    longint line_reads_before;
    longint chunk_reads_phase;
    longint line_reads_phase;
    longint pushes;
    longint writes;
    longint pops;
    longint wait_max[2];
    longint lines_lost;
    int count_max;
    int ring;
    int calm;
    int ahead;
    int depth_max;
    int outside;
    int bursts;
    int incomplete;
    int group_bursts[2];
    real group_lowest[2];
    real group_total[2];
    real rate;
    longint lead_min;
    longint lead;

    group_bursts = '{0, 0};
    group_lowest = '{16.0, 16.0};
    group_total = '{0.0, 0.0};
    read_interleave = 0;
    beat_gap_percent = 0;
    read_latency_min = HELD_LATENCY;
    read_latency_max = HELD_LATENCY;
    beat_at.delete();
    held_read_at.delete();
    held_first_lookup.delete();
    held_hits = 0;
    held_waited = 0;
    held_lines = 0;
    held_errors = 0;
    u_probe0.clear();
    u_probe1.clear();
    u_probe2.clear();
    u_probe3.clear();
    chunk_reads_before = u_model.chunk_reads;
    line_reads_before = u_model.line_reads;
    phase_start = cycle;
    $display("held bank: from cycle %0d", phase_start);
    held_phase = 1;
    measure = 1;
    for (int chunk = 0; chunk < HELD_CHUNKS; chunk++)
      for (int line = 0; line < 16; line++)
        for (int entry = 0; entry < 4; entry++)
          lookup(HELD_BASE + 128 * chunk + 8 * line + entry, 2);

    // the phase ends at the first of 16 quiet cycles
    calm = 0;
    phase_end = -1;
    answered = -1;
    while (calm < 16 && cycle < phase_start + HELD_BOUND + 16) begin
      wait_sample();
      if (answered < 0 && lookup_queue.size() == 0 && u_model.lookups.size() == 0)
        answered = cycle;
      if (held_quiet()) begin
        if (calm == 0)
          phase_end = cycle;
        calm++;
      end else begin
        calm = 0;
      end
    end
    measure = 0;
    held_phase = 0;
    chunk_reads_phase = u_model.chunk_reads - chunk_reads_before;
    line_reads_phase = u_model.line_reads - line_reads_before;

    // the stream's ring is the one whose buffer took the lines
    ring = 0;
    pushes = u_probe0.pushes;
    if (u_probe1.pushes > pushes) begin ring = 1; pushes = u_probe1.pushes; end
    if (u_probe2.pushes > pushes) begin ring = 2; pushes = u_probe2.pushes; end
    if (u_probe3.pushes > pushes) begin ring = 3; pushes = u_probe3.pushes; end
    pushes = u_probe0.pushes + u_probe1.pushes + u_probe2.pushes + u_probe3.pushes;
    writes = u_probe0.writes + u_probe1.writes + u_probe2.writes + u_probe3.writes;
    pops = u_probe0.pops + u_probe1.pops + u_probe2.pops + u_probe3.pops;
    for (int bank = 0; bank < 2; bank++)
      case (ring)
        0: wait_max[bank] = u_probe0.longest_wait(bank);
        1: wait_max[bank] = u_probe1.longest_wait(bank);
        2: wait_max[bank] = u_probe2.longest_wait(bank);
        default: wait_max[bank] = u_probe3.longest_wait(bank);
      endcase
    case (ring)
      0: count_max = u_probe0.count_max;
      1: count_max = u_probe1.count_max;
      2: count_max = u_probe2.count_max;
      default: count_max = u_probe3.count_max;
    endcase

    if (calm < 16 || phase_end - phase_start > HELD_BOUND) begin
      fail($sformatf("held bank: phase not ended %0d cycles after its first lookup: %0d lookups not taken, %0d without a response, %0d reads outstanding, fill buffers %0d %0d %0d %0d",
                     HELD_BOUND, lookup_queue.size(), u_model.lookups.size(), u_model.reads.num(),
                     dut.u_ring0.f_count, dut.u_ring1.f_count, dut.u_ring2.f_count, dut.u_ring3.f_count));
      lookup_queue.delete();
    end

    // every chunk read of the phase is the stream's, took its 32 beats, and each of its lines entered a fill
    // buffer once, was written once and left once
    ahead = 0;
    outside = 0;
    incomplete = 0;
    lead_min = -1;
    foreach (held_read_at[chunk_at]) begin
      if (chunk_at < chunk_address(HELD_BASE) || chunk_at >= chunk_address(HELD_BASE + 128 * (HELD_CHUNKS + HELD_WINDOW)))
        outside++;
      if (!chunk_done.exists(chunk_at) || chunk_done[chunk_at] < held_read_at[chunk_at]
          || !beat_at.exists(chunk_at) || beat_at[chunk_at].size() != 32) begin
        incomplete++;
        if (incomplete <= 3)
          fail($sformatf("held bank: chunk read at %h not completed with 32 beats", chunk_at));
      end
      if (held_first_lookup.exists(chunk_at) && held_read_at[chunk_at] < held_first_lookup[chunk_at]) begin
        ahead++;
        lead = held_first_lookup[chunk_at] - held_read_at[chunk_at];
        if (lead_min < 0 || lead < lead_min)
          lead_min = lead;
      end
    end
    // chunks read beyond the one that a lookup enters, at its first lookup
    depth_max = 0;
    foreach (held_first_lookup[chunk_at]) begin
      int depth;
      depth = 0;
      foreach (held_read_at[read_at])
        if (read_at > chunk_at && held_read_at[read_at] < held_first_lookup[chunk_at])
          depth++;
      if (depth > depth_max)
        depth_max = depth;
    end
    if (outside != 0)
      fail($sformatf("held bank: %0d chunk reads outside the stream's chunks and window", outside));
    if (held_read_at.num() != chunk_reads_phase)
      fail($sformatf("held bank: %0d chunk reads issued, %0d of them accepted", chunk_reads_phase, held_read_at.num()));
    if (pushes != 32 * held_read_at.num() || writes != pushes || pops != pushes)
      fail($sformatf("held bank: %0d chunk reads, %0d lines into the fill buffers, %0d written, %0d left",
                     held_read_at.num(), pushes, writes, pops));
    lines_lost = u_probe0.lost + u_probe1.lost + u_probe2.lost + u_probe3.lost;
    if (lines_lost != 0)
      fail($sformatf("held bank: %0d fill lines lost: overwritten before their write, or their write not carried by the macro port",
                     lines_lost));
    if (held_hits + held_waited + held_lines + held_errors != HELD_LOOKUPS)
      fail($sformatf("held bank: %0d lookups answered at stage M, expected %0d",
                     held_hits + held_waited + held_lines + held_errors, HELD_LOOKUPS));

    // the stream must be followed: its chunks read ahead of its lookups, all but the first
    if (ahead < HELD_CHUNKS - 1)
      fail($sformatf("held bank: %0d of the stream's %0d chunks read ahead of their first lookup", ahead, HELD_CHUNKS));
    if (line_reads_phase > HELD_LINE_READS)
      fail($sformatf("held bank: %0d line reads, the bound allows %0d", line_reads_phase, HELD_LINE_READS));

    // R acceptance of each burst after its first beats, for the chunks that the stream looks up and for the
    // chunks of its window beyond its last lookup, which arrive after the lookups have ended
    bursts = 0;
    foreach (beat_at[chunk_at]) begin
      int group;
      if (beat_at[chunk_at].size() != 32)
        continue;
      bursts++;
      group = chunk_at < chunk_address(HELD_BASE + 128 * HELD_CHUNKS) ? 0 : 1;
      rate = 16.0 * (32 - STRIDE_FIRST_BEATS) / (beat_at[chunk_at][31] - beat_at[chunk_at][STRIDE_FIRST_BEATS] + 1);
      group_bursts[group]++;
      group_total[group] += rate;
      if (rate < group_lowest[group])
        group_lowest[group] = rate;
    end
    if (group_bursts[0] != HELD_CHUNKS)
      fail($sformatf("held bank: %0d bursts of the stream's chunks measured, expected %0d", group_bursts[0], HELD_CHUNKS));

    $display("held bank: %0d lookups at lpn[2] = 0, the last answered after %0d cycles, the phase ended after %0d (bound %0d), ring %0d",
             HELD_LOOKUPS, (answered < 0 ? cycle : answered) - phase_start, (phase_end < 0 ? cycle : phase_end) - phase_start,
             HELD_BOUND, ring);
    $display("held bank: %0d chunk reads, %0d of the stream's %0d chunks read ahead of their first lookup (least lead %0d cycles, up to %0d chunks ahead), %0d line reads",
             held_read_at.num(), ahead, HELD_CHUNKS, lead_min, depth_max, line_reads_phase);
    $display("held bank: R acceptance after the first %0d beats, lowest %.2f and mean %.2f bytes a cycle over all %0d bursts",
             STRIDE_FIRST_BEATS, group_lowest[0] < group_lowest[1] ? group_lowest[0] : group_lowest[1],
             bursts > 0 ? (group_total[0] + group_total[1]) / bursts : 0.0, bursts);
    $display("held bank: lowest %.2f and mean %.2f over the %0d bursts of chunks looked up, lowest %.2f and mean %.2f over the %0d beyond",
             group_lowest[0], group_bursts[0] > 0 ? group_total[0] / group_bursts[0] : 0.0, group_bursts[0],
             group_lowest[1], group_bursts[1] > 0 ? group_total[1] / group_bursts[1] : 0.0, group_bursts[1]);
    $display("held bank: %0d lookups hit at once, %0d hit after waiting for their chunk, %0d by line reads, %0d errors",
             held_hits, held_waited, held_lines, held_errors);
    $display("held bank: longest wait of a fill line for its write, bank 0 %0d cycles, bank 1 %0d cycles; %0d lines in the buffer at most",
             wait_max[0], wait_max[1], count_max);
  endtask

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

    held_bank_phase();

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

// a probe on one ring bank's fill buffer: the edge at which each line enters the buffer, the edge at which
// its write is issued, and whether the macro port then writes the line's address. a line overwritten before
// its write, a write of an entry that holds no line, or a write that the port does not carry is lost
module wide_ring_fill_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       push,
  input logic [2:0] push_index,
  input logic [3:0] push_slot,
  input logic [4:0] push_line,
  input logic [7:0] writing,
  input logic       pop,
  input logic [3:0] count,
  input logic [1:0] port_we,
  input logic [7:0] port_addr0,
  input logic [7:0] port_addr1
);

  import hmb_bench_pkg::*;

  longint pushed_at[8];
  bit     pending[8];
  bit     line_bank[8];
  logic [7:0] line_address[8];
  bit     port_due[2];
  logic [7:0] port_due_address[2];

  // counts since the last clear
  longint pushes;
  longint writes;
  longint pops;
  longint lost;
  longint wait_max[2];
  int     count_max;

  // the longest wait, counting the lines still waiting now
  function automatic longint longest_wait(bit bank);
    longint longest;
    longest = wait_max[bank];
    foreach (pending[index])
      if (pending[index] && line_bank[index] == bank && cycle + 1 - pushed_at[index] > longest)
        longest = cycle + 1 - pushed_at[index];
    return longest;
  endfunction

  function automatic void clear();
    pushes = 0;
    writes = 0;
    pops = 0;
    lost = 0;
    wait_max[0] = 0;
    wait_max[1] = 0;
    count_max = 0;
  endfunction

  initial begin
    clear();
    foreach (pending[index])
      pending[index] = 0;
    port_due[0] = 0;
    port_due[1] = 0;
  end

  always begin
    @(posedge clk);
    #(period_ns * 0.75);
    if (rst_n !== 1'b1) begin
      foreach (pending[index])
        pending[index] = 0;
      port_due[0] = 0;
      port_due[1] = 0;
    end else begin
      // the writes issued at the last edge
      if (port_due[0] && (port_we[0] !== 1'b1 || port_addr0 !== port_due_address[0]))
        lost++;
      if (port_due[1] && (port_we[1] !== 1'b1 || port_addr1 !== port_due_address[1]))
        lost++;
      port_due[0] = 0;
      port_due[1] = 0;
      for (int index = 0; index < 8; index++)
        if (writing[index] === 1'b1) begin
          writes++;
          if (!pending[index]) begin
            lost++;
          end else begin
            if (cycle + 1 - pushed_at[index] > wait_max[line_bank[index]])
              wait_max[line_bank[index]] = cycle + 1 - pushed_at[index];
            port_due[line_bank[index]] = 1;
            port_due_address[line_bank[index]] = line_address[index];
          end
          pending[index] = 0;
        end
      if (pop === 1'b1)
        pops++;
      if (push === 1'b1) begin
        pushes++;
        if (pending[push_index])
          lost++;
        pending[push_index] = 1;
        pushed_at[push_index] = cycle + 1;
        line_bank[push_index] = push_line[0];
        line_address[push_index] = {push_slot, push_line[4:1]};
      end
      if (count > count_max)
        count_max = count;
    end
  end

endmodule
