module orrville_hmb_tb;

  import hmb_bench_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CONFIG = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_MAP_BASE_LO = 12'h010;
  localparam logic [11:0] REG_MAP_BASE_HI = 12'h014;
  localparam logic [11:0] REG_MAP_SIZE = 12'h018;
  localparam logic [11:0] REG_CLAIM_AGE = 12'h01C;
  localparam logic [11:0] REG_POISON = 12'h020;
  localparam logic [11:0] REG_RELEASE = 12'h024;
  localparam logic [11:0] REG_DROPPED = 12'h028;
  localparam logic [11:0] REG_READ_ERRORS = 12'h02C;
  localparam logic [11:0] REG_WRITE_ERRORS = 12'h030;
  localparam logic [11:0] REG_BIST_STATUS = 12'h040;
  localparam logic [11:0] REG_BIST_FAIL = 12'h044;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h048;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_DISABLE = 32'h2;
  localparam logic [31:0] CTRL_BIST_START = 32'h4;
  localparam logic [31:0] CTRL_CLEAR = 32'h8;

  localparam logic [31:0] STATUS_ENABLED = 32'h01;
  localparam logic [31:0] STATUS_IDLE = 32'h02;
  localparam logic [31:0] STATUS_JOURNAL_EMPTY = 32'h04;
  localparam logic [31:0] STATUS_BIST_RUNNING = 32'h08;
  localparam logic [31:0] STATUS_ENABLE_REFUSED = 32'h10;
  localparam logic [31:0] STATUS_BIST_REFUSED = 32'h20;

  localparam int BIST_CYCLES_LIMIT = 6000;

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
  logic [17:0]  bist_fail;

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

  string test_name;
  int unsigned seed_value;
  longint watchdog_cycles;

  // clocks: cfg_clk is clk divided by two, rising edges aligned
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

  // requesters of the lookup and update ports
  typedef struct {
    int unsigned lpn;
    int intent;
  } lookup_request_t;

  typedef struct {
    int unsigned lpn;
    int unsigned ppa;
  } update_request_t;

  lookup_request_t lookup_queue[$];
  update_request_t update_queue[$];
  logic [7:0] next_tag;
  bit lookup_taken;
  bit update_taken;
  longint lookups_sent;
  longint updates_sent;

  initial begin
    lkup_req_valid = 0;
    lkup_req_lpn = 0;
    lkup_req_tag = 0;
    lkup_rsp_ready = 0;
    upd_req_valid = 0;
    upd_req_lpn = 0;
    upd_req_ppa = 0;
    next_tag = 0;
    lookup_taken = 0;
    update_taken = 0;
    lookups_sent = 0;
    updates_sent = 0;
    scan_en = 0;
    scan_in = '0;
  end

  always begin
    @(posedge clk);
    #(period_ns * 0.25);
    if (rst_n !== 1'b1) begin
      lkup_req_valid = 0;
      upd_req_valid = 0;
      lkup_rsp_ready = 0;
      lookup_queue.delete();
      update_queue.delete();
    end else begin
      if (lookup_taken) begin
        void'(lookup_queue.pop_front());
        lkup_req_valid = 0;
        lookups_sent++;
      end
      if (!lkup_req_valid && lookup_queue.size() > 0 && chance(lookup_valid_percent)) begin
        lkup_req_valid = 1;
        lkup_req_lpn = lookup_queue[0].lpn;
        lkup_req_tag = next_tag;
        u_model.intent_by_tag[next_tag] = lookup_queue[0].intent;
        next_tag++;
      end
      if (update_taken) begin
        void'(update_queue.pop_front());
        upd_req_valid = 0;
        updates_sent++;
      end
      if (!upd_req_valid && update_queue.size() > 0 && chance(update_valid_percent)) begin
        upd_req_valid = 1;
        upd_req_lpn = update_queue[0].lpn;
        upd_req_ppa = update_queue[0].ppa;
      end
      lkup_rsp_ready = chance(response_ready_percent);
    end
    #(period_ns * 0.5);
    lookup_taken = rst_n === 1'b1 && lkup_req_valid && lkup_req_ready === 1'b1;
    update_taken = rst_n === 1'b1 && upd_req_valid && upd_req_ready === 1'b1;
  end

  // AXI4-Lite master on cfg_clk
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

  longint b_presented_edge;

  task automatic cfg_drive_point();
    @(posedge cfg_clk);
    #(period_ns * 0.25);
  endtask

  task automatic cfg_sample_point();
    #(period_ns * 1.25);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output bit done);
    bit aw_done;
    bit w_done;
    int aw_delay;
    int w_delay;
    int order;
    longint limit;
    aw_done = 0;
    w_done = 0;
    done = 0;
    order = random_range(0, 2);
    aw_delay = order == 1 ? random_range(1, 3) : 0;
    w_delay = order == 0 ? random_range(1, 3) : 0;
    b_presented_edge = -1;
    limit = cycle + 400;
    forever begin
      cfg_drive_point();
      if (cfg_rst_n !== 1'b1) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_bready = 0;
        return;
      end
      if (cycle > limit) begin
        fail($sformatf("AXI4-Lite write of %h to %h not answered", data, address));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        return;
      end
      s_axil_awvalid = !aw_done && aw_delay == 0;
      s_axil_awaddr = address;
      s_axil_wvalid = !w_done && w_delay == 0;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_bready = chance(70);
      if (aw_delay > 0)
        aw_delay--;
      if (w_delay > 0)
        w_delay--;
      cfg_sample_point();
      if (cfg_rst_n !== 1'b1)
        continue;
      if (s_axil_bvalid === 1'b1 && b_presented_edge < 0)
        b_presented_edge = cycle + 1;
      if (s_axil_bvalid === 1'b1 && !(aw_done && w_done))
        fail($sformatf("AXI4-Lite B before the write to %h was accepted", address));
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        aw_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        w_done = 1;
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        if (s_axil_bresp !== u_model.write_response(address))
          fail($sformatf("AXI4-Lite write to %h answered with BRESP %b, expected %b",
                         address, s_axil_bresp, u_model.write_response(address)));
        cfg_drive_point();
        s_axil_bready = 0;
        done = 1;
        return;
      end
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    bit address_done;
    longint limit;
    address_done = 0;
    done = 0;
    data = 'x;
    limit = cycle + 400;
    forever begin
      cfg_drive_point();
      if (cfg_rst_n !== 1'b1) begin
        s_axil_arvalid = 0;
        s_axil_rready = 0;
        return;
      end
      if (cycle > limit) begin
        fail($sformatf("AXI4-Lite read of %h not answered", address));
        s_axil_arvalid = 0;
        return;
      end
      s_axil_arvalid = !address_done;
      s_axil_araddr = address;
      s_axil_rready = chance(70);
      cfg_sample_point();
      if (cfg_rst_n !== 1'b1)
        continue;
      if (s_axil_rvalid === 1'b1 && !address_done)
        fail($sformatf("AXI4-Lite read data before the read of %h was accepted", address));
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        address_done = 1;
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        if (s_axil_rresp !== u_model.read_response(address))
          fail($sformatf("AXI4-Lite read of %h answered with RRESP %b, expected %b",
                         address, s_axil_rresp, u_model.read_response(address)));
        data = s_axil_rdata;
        cfg_drive_point();
        s_axil_rready = 0;
        done = 1;
        return;
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit done;
    axil_write(address, data, 4'hF, done);
    if (!done)
      fail($sformatf("AXI4-Lite write to %h cut short", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit done;
    axil_read(address, data, done);
    if (!done)
      fail($sformatf("AXI4-Lite read of %h cut short", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // the configuration domain while its reset acts, and the BIST outputs in a
  // core reset
  int cfg_low_edges;
  int cfg_high_edges;
  bit cfg_reset_seen;
  int core_low_edges;

  initial begin
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    cfg_reset_seen = 0;
    core_low_edges = 0;
  end

  always begin
    @(posedge cfg_clk);
    #(period_ns * 1.5);
    if (cfg_rst_n !== 1'b1) begin
      cfg_reset_seen = 1;
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_low_edges = 0;
      cfg_high_edges++;
    end
    if (cfg_reset_seen && (cfg_low_edges >= 4 || (cfg_low_edges == 0 && cfg_high_edges <= 4))) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail("AXI4-Lite slave ready before its fourth cfg_clk edge out of reset");
      if (cfg_low_edges >= 4 && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
        fail("AXI4-Lite response valid in configuration reset");
    end
  end

  // AXI4-Lite responses of every access against the model. a response is
  // formed at the edge that accepts the read or performs the write, so BRESP
  // and RRESP must hold it until the next one, and read 0 after a
  // configuration reset
  bit axil_aw_held;
  bit axil_w_held;
  logic [11:0] axil_aw_address;
  bit axil_b_owed;
  logic [11:0] axil_b_address;
  logic [1:0] axil_b_expected;
  logic [1:0] axil_bresp_kept;
  bit axil_r_owed;
  logic [11:0] axil_r_address;
  logic [1:0] axil_r_expected;
  logic [1:0] axil_rresp_kept;
  bit axil_responses_known;
  int axil_low_edges;
  longint axil_b_checked[4];
  longint axil_r_checked[4];

  // a slave that answers wrong fails on every edge: report the first few
  int axil_reported;

  function automatic void axil_fail(string text);
    if (axil_reported < 20)
      fail(text);
    else
      failures++;
    axil_reported++;
  endfunction

  initial begin
    axil_aw_held = 0;
    axil_w_held = 0;
    axil_aw_address = 0;
    axil_b_owed = 0;
    axil_b_address = 0;
    axil_b_expected = OKAY;
    axil_bresp_kept = OKAY;
    axil_r_owed = 0;
    axil_r_address = 0;
    axil_r_expected = OKAY;
    axil_rresp_kept = OKAY;
    axil_responses_known = 0;
    axil_low_edges = 0;
    axil_reported = 0;
    foreach (axil_b_checked[index]) begin
      axil_b_checked[index] = 0;
      axil_r_checked[index] = 0;
    end
  end

  always begin
    @(posedge cfg_clk);
    #(period_ns * 1.5);
    axil_low_edges = cfg_rst_n === 1'b1 ? 0 : axil_low_edges + 1;
    if (cfg_rst_n !== 1'b1) begin
      axil_aw_held = 0;
      axil_w_held = 0;
      axil_b_owed = 0;
      axil_r_owed = 0;
      // the reset reaches the slave's registers at the third edge
      if (axil_low_edges >= 4) begin
        axil_responses_known = 1;
        axil_bresp_kept = OKAY;
        axil_rresp_kept = OKAY;
        if (s_axil_bresp !== OKAY || s_axil_rresp !== OKAY)
          axil_fail($sformatf("AXI4-Lite BRESP %b RRESP %b in configuration reset", s_axil_bresp, s_axil_rresp));
      end else begin
        axil_responses_known = 0;
      end
    end else if (axil_responses_known) begin

      // write response
      if (s_axil_bvalid === 1'b1) begin
        if (!axil_b_owed)
          axil_fail("AXI4-Lite B with no write performed");
        else if (s_axil_bresp !== axil_b_expected)
          axil_fail($sformatf("AXI4-Lite write to %h: BRESP %b, expected %b",
                         axil_b_address, s_axil_bresp, axil_b_expected));
        if (s_axil_bready === 1'b1 && axil_b_owed) begin
          axil_b_owed = 0;
          axil_bresp_kept = axil_b_expected;
          axil_b_checked[axil_b_expected]++;
        end
      end else if (s_axil_bresp !== axil_bresp_kept) begin
        axil_fail($sformatf("AXI4-Lite BRESP %b between responses, expected %b held", s_axil_bresp, axil_bresp_kept));
      end

      // a write is performed on the edge after both its AW and W are taken
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
        if (axil_aw_held)
          axil_fail("AXI4-Lite slave took a second AW before performing the first");
        axil_aw_held = 1;
        axil_aw_address = s_axil_awaddr;
      end
      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
        if (axil_w_held)
          axil_fail("AXI4-Lite slave took a second W before performing the first");
        axil_w_held = 1;
      end
      if (axil_aw_held && axil_w_held) begin
        if (axil_b_owed)
          axil_fail("AXI4-Lite write performed before the previous B was taken");
        axil_aw_held = 0;
        axil_w_held = 0;
        axil_b_owed = 1;
        axil_b_address = axil_aw_address;
        axil_b_expected = u_model.write_response(axil_aw_address);
      end

      // read response, with zero data from an unmapped address
      if (s_axil_rvalid === 1'b1) begin
        if (!axil_r_owed) begin
          axil_fail("AXI4-Lite R with no read accepted");
        end else begin
          if (s_axil_rresp !== axil_r_expected)
            axil_fail($sformatf("AXI4-Lite read of %h: RRESP %b, expected %b",
                           axil_r_address, s_axil_rresp, axil_r_expected));
          if (!u_model.register_mapped(axil_r_address) && s_axil_rdata !== 32'd0)
            axil_fail($sformatf("AXI4-Lite read of unmapped %h returns %h", axil_r_address, s_axil_rdata));
        end
        if (s_axil_rready === 1'b1 && axil_r_owed) begin
          axil_r_owed = 0;
          axil_rresp_kept = axil_r_expected;
          axil_r_checked[axil_r_expected]++;
        end
      end else if (s_axil_rresp !== axil_rresp_kept) begin
        axil_fail($sformatf("AXI4-Lite RRESP %b between responses, expected %b held", s_axil_rresp, axil_rresp_kept));
      end
      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
        if (axil_r_owed)
          axil_fail("AXI4-Lite slave took a read before the previous R was taken");
        axil_r_owed = 1;
        axil_r_address = s_axil_araddr;
        axil_r_expected = u_model.read_response(s_axil_araddr);
      end
    end
  end

  always begin
    @(posedge clk);
    #(period_ns * 0.75);
    core_low_edges = rst_n === 1'b1 ? 0 : core_low_edges + 1;
    if (core_low_edges >= 4 && (bist_done !== 1'b0 || bist_fail !== '0))
      fail($sformatf("bist_done %b bist_fail %h in core reset", bist_done, bist_fail));
  end

  // resets
  initial begin
    rst_n = 0;
    cfg_rst_n = 0;
  end

  // phase 0 asserts at a clk edge that is also a cfg_clk rising edge
  task automatic core_reset(int length, int phase);
    @(posedge clk);
    #(period_ns * 0.1);
    if (phase >= 0 && (cfg_clk == 1'b1) != (phase == 1)) begin
      @(posedge clk);
      #(period_ns * 0.1);
    end
    rst_n = 0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.1);
    rst_n = 1;
  endtask

  task automatic cfg_reset(int length);
    @(posedge cfg_clk);
    #(period_ns * 0.1);
    cfg_rst_n = 0;
    repeat (length) @(posedge cfg_clk);
    #(period_ns * 0.1);
    cfg_rst_n = 1;
  endtask

  task automatic both_resets(int length);
    @(posedge cfg_clk);
    #(period_ns * 0.1);
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (length) @(posedge cfg_clk);
    #(period_ns * 0.1);
    rst_n = 1;
    cfg_rst_n = 1;
  endtask

  // test steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sample();
    @(posedge clk);
    #(period_ns * 0.75);
  endtask

  function automatic void lookup(int unsigned lpn, int intent = 0);
    lookup_queue.push_back('{lpn: lpn, intent: intent});
  endfunction

  function automatic void update(int unsigned lpn, int unsigned ppa);
    update_queue.push_back('{lpn: lpn, ppa: ppa});
  endfunction

  task automatic wait_accepted(int timeout = 20000);
    longint limit;
    limit = cycle + timeout;
    while (lookup_queue.size() > 0 || update_queue.size() > 0) begin
      if (cycle > limit) begin
        fail($sformatf("requests not accepted: %0d lookups and %0d updates waiting",
                       lookup_queue.size(), update_queue.size()));
        lookup_queue.delete();
        update_queue.delete();
        return;
      end
      wait_sample();
    end
  endtask

  task automatic wait_responses(int timeout = 20000);
    longint limit;
    wait_accepted(timeout);
    limit = cycle + timeout;
    while (u_model.lookups.size() > 0) begin
      if (cycle > limit) begin
        fail($sformatf("%0d lookups without a response", u_model.lookups.size()));
        return;
      end
      wait_sample();
    end
    wait_cycles(2);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int timeout, input string what);
    logic [31:0] status;
    longint limit;
    limit = cycle + timeout;
    forever begin
      read_register(REG_STATUS, status);
      if ((status & mask) == value)
        return;
      if (cycle > limit) begin
        fail($sformatf("%s: STATUS %h after %0d cycles", what, status, timeout));
        return;
      end
      wait_cycles(16);
    end
  endtask

  logic [63:0] current_base;
  logic [31:0] current_size;

  task automatic configure(logic [63:0] base, logic [31:0] size, logic [31:0] claim_age);
    write_register(REG_MAP_BASE_LO, base[31:0]);
    write_register(REG_MAP_BASE_HI, base[63:32]);
    write_register(REG_MAP_SIZE, size);
    write_register(REG_CLAIM_AGE, claim_age);
  endtask

  // a command is taken within four cycles of its B, so STATUS read at any
  // later edge shows it
  task automatic expect_enabled(bit enabled, input string what);
    logic [31:0] status;
    while (cycle + 1 < b_presented_edge + 5)
      wait_sample();
    read_register(REG_STATUS, status);
    if (status[0] !== enabled)
      fail($sformatf("%s not taken within four cycles of its B: STATUS %h", what, status));
  endtask

  task automatic enable(logic [63:0] base, logic [31:0] size, logic [31:0] claim_age = 256);
    configure(base, size, claim_age);
    current_base = base;
    current_size = size;
    u_model.configure(base, size);
    write_register(REG_CTRL, CTRL_ENABLE);
    expect_enabled(1, "ENABLE");
  endtask

  task automatic disable_engine();
    write_register(REG_CTRL, CTRL_DISABLE);
    u_model.close_ports(b_presented_edge + 6);
    expect_enabled(0, "DISABLE");
  endtask

  task automatic wait_journal_empty(int timeout = 30000);
    wait_status(STATUS_JOURNAL_EMPTY, STATUS_JOURNAL_EMPTY, timeout, "journal not empty");
    u_model.check_host();
  endtask

  // the engine may take updates again as soon as the write lands, ahead of B
  task automatic set_drain(bit drain);
    if (!drain)
      u_model.set_drain(0, 0);
    write_register(REG_CONFIG, {31'd0, drain});
    if (drain)
      u_model.set_drain(1, b_presented_edge + 2);
  endtask

  task automatic check_counters();
    expect_register(REG_DROPPED, 32'(u_model.dropped_updates), "DROPPED_UPDATES");
    expect_register(REG_READ_ERRORS, 32'(u_model.read_errors), "READ_ERRORS");
    expect_register(REG_WRITE_ERRORS, 32'(u_model.write_errors), "WRITE_ERRORS");
  endtask

  task automatic settle(int timeout = 30000);
    wait_responses(timeout);
    wait_status(STATUS_IDLE | STATUS_JOURNAL_EMPTY, STATUS_IDLE | STATUS_JOURNAL_EMPTY, timeout, "engine not idle");
    u_model.check_host();
  endtask

  task automatic start_bench();
    lookup_valid_percent = 100;
    update_valid_percent = 100;
    response_ready_percent = 100;
    both_resets(8);
    wait_cycles(12);
  endtask

  function automatic longint unsigned chunk_address(int unsigned lpn);
    return (current_base + 4 * longint'(lpn)) & ~longint'(511);
  endfunction

  // 512-byte reads seen at the AR port, by chunk, and the edge of the first
  int chunk_fetches[longint unsigned];
  longint chunk_first_edge[longint unsigned];

  always begin
    @(posedge clk);
    #(period_ns * 0.75);
    if (rst_n === 1'b1 && m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && m_axi_arlen == 8'd31) begin
      if (chunk_fetches.exists(m_axi_araddr)) begin
        chunk_fetches[m_axi_araddr]++;
      end else begin
        chunk_fetches[m_axi_araddr] = 1;
        chunk_first_edge[m_axi_araddr] = cycle + 1;
      end
    end
  end

  `include "orrville_hmb_tests.svh"
  `include "drain_case.svh"
  `include "slave_errors_case.svh"

  // watchdog
  initial begin
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL %0d checks failed", failures);
    $fatal(1, "watchdog");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed(seed_value);
    $display("test %s seed %0d period %0.3f ns", test_name, seed_value, period_ns);
    start_bench();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "hazards": test_hazards();
      "errors": test_errors();
      "resets": test_resets();
      "bist": test_bist();
      "streams": test_streams();
      "registers": test_registers();
      "slave_errors": test_slave_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (u_model.lookups.size() != 0)
      fail($sformatf("%0d lookups without a response at the end", u_model.lookups.size()));
    $display("test %s ended at cycle %0d: %0d lookups, %0d updates, %0d chunk reads, %0d line reads",
             test_name, cycle, u_model.lookups_accepted, u_model.updates_accepted,
             u_model.chunk_reads, u_model.line_reads);
    $display("AXI4-Lite responses checked: B %0d OKAY %0d SLVERR, R %0d OKAY %0d SLVERR",
             axil_b_checked[OKAY], axil_b_checked[SLVERR], axil_r_checked[OKAY], axil_r_checked[SLVERR]);
    if (failures != 0) begin
      $display("BENCH FAIL %0d checks failed", failures);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
