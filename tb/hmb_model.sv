module hmb_model (
  input logic         clk,
  input logic         rst_n,

  input logic         lkup_req_valid,
  input logic         lkup_req_ready,
  input logic [31:0]  lkup_req_lpn,
  input logic [7:0]   lkup_req_tag,
  input logic         lkup_rsp_valid,
  input logic         lkup_rsp_ready,
  input logic [31:0]  lkup_rsp_ppa,
  input logic [7:0]   lkup_rsp_tag,
  input logic         lkup_rsp_err,

  input logic         upd_req_valid,
  input logic         upd_req_ready,
  input logic [31:0]  upd_req_lpn,
  input logic [31:0]  upd_req_ppa,

  input logic         m_axi_arvalid,
  input logic         m_axi_arready,
  input logic [63:0]  m_axi_araddr,
  input logic [5:0]   m_axi_arid,
  input logic [7:0]   m_axi_arlen,
  input logic         m_axi_rvalid,
  input logic         m_axi_rready,
  input logic [127:0] m_axi_rdata,
  input logic [5:0]   m_axi_rid,
  input logic [1:0]   m_axi_rresp,
  input logic         m_axi_rlast,
  input logic         m_axi_awvalid,
  input logic         m_axi_awready,
  input logic [63:0]  m_axi_awaddr,
  input logic [5:0]   m_axi_awid,
  input logic [7:0]   m_axi_awlen,
  input logic         m_axi_wvalid,
  input logic         m_axi_wready,
  input logic [127:0] m_axi_wdata,
  input logic [15:0]  m_axi_wstrb,
  input logic         m_axi_wlast,
  input logic         m_axi_bvalid,
  input logic         m_axi_bready,
  input logic [5:0]   m_axi_bid,
  input logic [1:0]   m_axi_bresp
);

  import hmb_bench_pkg::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // slack, in clk edges, where the ports cannot show the engine's own edge:
  // an update reaches the match stage and a read failure or poison reaches
  // the chunk and page states a few edges after the port event
  localparam int MATCH_SLACK = 3;
  localparam int ERROR_SLACK = 8;

  typedef struct {
    int unsigned lpn;
    logic [7:0] tag;
    longint unsigned address;
    int unsigned value;
    int unsigned alternative;
    bit has_alternative;
    bit must_error;
    bit poisoned;
    int intent;
    longint accepted;
    longint presented;
    longint index;
  } lookup_t;

  typedef struct {
    longint unsigned address;
    int unsigned ppa;
    longint accepted;
    longint lookups_before;
    longint free_edge;
  } delta_t;

  typedef struct {
    longint unsigned address;
    int length;
    int beats;
    bit error;
    longint start;
  } read_t;

  typedef struct {
    longint unsigned page;
    longint unsigned chunk;
    bit chunk_read;
    logic [5:0] id;
    longint start;
    longint finish;
  } flight_t;

  typedef struct {
    longint unsigned low;
    longint unsigned high;
    longint finish;
  } failure_t;

  typedef struct {
    longint unsigned address;
    longint first;
  } write_address_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] strobe;
    logic last;
    longint first;
  } write_data_t;

  typedef struct {
    longint unsigned address;
    int unsigned ppa;
  } write_t;

  // copied configuration
  bit configured;
  longint unsigned map_base;
  int unsigned map_size;
  longint closed_from;
  longint drain_from;

  // the map: accepted updates over host memory
  int unsigned expected[longint unsigned];
  int unsigned alternative[longint unsigned];
  int unsigned history[longint unsigned][$];
  delta_t deltas[$];
  longint poisoned[longint unsigned];
  bit maybe_resident[longint unsigned];

  lookup_t lookups[$];
  int intent_by_tag[256];

  read_t reads[int];
  flight_t flights[$];
  failure_t failures_seen[$];
  write_address_t write_addresses[$];
  write_data_t write_data[$];
  write_t writes[$];

  // counters since the last core reset
  longint lookups_accepted;
  longint lookups_presented;
  longint responses;
  longint updates_accepted;
  longint dropped_updates;
  longint read_errors;
  longint write_errors;
  longint beats_accepted;
  longint aw_count;
  longint w_count;
  longint b_count;
  longint chunk_reads;
  longint line_reads;

  // latency of the lookups accepted while measuring
  bit measuring;
  longint latency_max;
  longint latency_count;
  longint measure_count;
  longint measure_first;
  longint measure_last;

  bit trace;

  // reset tracking
  bit reset_seen;
  int low_edges;
  int high_edges;

  // previous edge
  longint edge_now;
  longint update_edge;
  longint last_lookup_edge;
  bit ar_waiting;
  logic [63:0] ar_address_held;
  logic [5:0] ar_id_held;
  logic [7:0] ar_length_held;
  bit aw_waiting;
  logic [63:0] aw_address_held;
  bit w_waiting;
  logic [127:0] w_data_held;
  logic [15:0] w_strobe_held;
  bit rsp_waiting;
  logic [31:0] rsp_ppa_held;
  logic [7:0] rsp_tag_held;
  logic rsp_error_held;
  longint aw_first;
  longint w_first;

  initial begin
    configured = 0;
    reset_seen = 0;
    low_edges = 0;
    high_edges = 0;
    measuring = 0;
    trace = $test$plusargs("trace");
    foreach (intent_by_tag[tag])
      intent_by_tag[tag] = 0;
    clear();
  end

  function automatic void clear();
    configured = 0;
    closed_from = NEVER;
    drain_from = NEVER;
    expected.delete();
    alternative.delete();
    history.delete();
    deltas.delete();
    poisoned.delete();
    maybe_resident.delete();
    lookups.delete();
    reads.delete();
    flights.delete();
    failures_seen.delete();
    write_addresses.delete();
    write_data.delete();
    writes.delete();
    lookups_accepted = 0;
    lookups_presented = 0;
    responses = 0;
    updates_accepted = 0;
    dropped_updates = 0;
    read_errors = 0;
    write_errors = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    update_edge = -10;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
    rsp_waiting = 0;
  endfunction

  function automatic longint unsigned page_of(longint unsigned address);
    return address >> 12;
  endfunction

  function automatic longint unsigned chunk_of(longint unsigned address);
    return address >> 9;
  endfunction

  function automatic int unsigned current_value(longint unsigned address);
    if (expected.exists(address))
      return expected[address];
    return host_word(address);
  endfunction

  // interface for the tests

  function automatic void configure(longint unsigned base, int unsigned size);
    configured = 1;
    map_base = base;
    map_size = size;
    closed_from = NEVER;
    maybe_resident.delete();
  endfunction

  function automatic void close_ports(longint edge_index);
    closed_from = edge_index;
  endfunction

  function automatic void set_drain(bit drain, longint edge_index);
    drain_from = drain ? edge_index : NEVER;
  endfunction

  // RELEASE discards the deltas of a poisoned page; a copy in a window may
  // still answer with the discarded value
  function automatic void release_page(longint unsigned page);
    longint unsigned addresses[$];
    for (int index = deltas.size() - 1; index >= 0; index--)
      if (page_of(deltas[index].address) == page)
        deltas.delete(index);
    poisoned.delete(page);
    foreach (expected[address])
      if (page_of(address) == page)
        addresses.push_back(address);
    foreach (addresses[index]) begin
      longint unsigned address;
      address = addresses[index];
      if (maybe_resident.exists(chunk_of(address)) && expected[address] != host_word(address)) begin
        alternative[address] = host_word(address);
      end else begin
        expected.delete(address);
        alternative.delete(address);
      end
    end
  endfunction

  // AXI4-Lite responses: reads of unmapped words and writes of unmapped or
  // read-only words answer SLVERR, everything else OKAY
  function automatic bit register_mapped(logic [11:0] address);
    case (address[11:2])
      10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h006, 10'h007,
      10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h010, 10'h011, 10'h012: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit register_writable(logic [11:0] address);
    case (address[11:2])
      10'h001, 10'h002, 10'h004, 10'h005, 10'h006, 10'h007, 10'h009: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [1:0] read_response(logic [11:0] address);
    return register_mapped(address) ? OKAY : SLVERR;
  endfunction

  function automatic logic [1:0] write_response(logic [11:0] address);
    return register_writable(address) ? OKAY : SLVERR;
  endfunction

  function automatic int unsigned entry_value(int unsigned lpn);
    return current_value(map_base + 4 * longint'(lpn));
  endfunction

  function automatic bit page_pending(longint unsigned page);
    foreach (deltas[index])
      if (page_of(deltas[index].address) == page)
        return 1;
    return 0;
  endfunction

  // after JOURNAL_EMPTY, host memory holds every accepted update
  function automatic void check_host();
    int mismatches;
    mismatches = 0;
    if (deltas.size() != 0)
      fail($sformatf("journal reported empty with %0d accepted updates not answered by B", deltas.size()));
    foreach (expected[address]) begin
      if (host_word(address) != expected[address]
          && !(alternative.exists(address) && host_word(address) == alternative[address])) begin
        if (mismatches < 5)
          fail($sformatf("host memory at %h holds %h, accepted update %h", address, host_word(address), expected[address]));
        mismatches++;
      end
    end
  endfunction

  function automatic void start_measure();
    measuring = 1;
    latency_max = 0;
    latency_count = 0;
    measure_count = 0;
    measure_first = 0;
    measure_last = 0;
  endfunction

  function automatic void stop_measure();
    measuring = 0;
  endfunction

  // lookup port

  function automatic void accept_lookup();
    lookup_t entry;
    longint unsigned page;
    entry.lpn = lkup_req_lpn;
    entry.tag = lkup_req_tag;
    entry.intent = intent_by_tag[lkup_req_tag];
    entry.accepted = edge_now;
    entry.presented = -1;
    entry.index = lookups_accepted;
    entry.address = map_base + 4 * longint'(lkup_req_lpn);
    entry.value = current_value(entry.address);
    entry.has_alternative = alternative.exists(entry.address);
    entry.alternative = entry.has_alternative ? alternative[entry.address] : 0;
    entry.must_error = lkup_req_lpn >= map_size;
    page = page_of(entry.address);
    entry.poisoned = 0;
    if (!entry.must_error && poisoned.exists(page)) begin
      entry.poisoned = 1;
      if (poisoned[page] + ERROR_SLACK <= edge_now && !maybe_resident.exists(chunk_of(entry.address)))
        entry.must_error = 1;
    end
    if (!configured || edge_now >= closed_from)
      fail($sformatf("lookup of %h accepted while the engine is disabled", lkup_req_lpn));
    lookups.push_back(entry);
    lookups_accepted++;
    last_lookup_edge = edge_now;
    if (measuring) begin
      if (measure_count == 0)
        measure_first = edge_now;
      measure_last = edge_now;
      measure_count++;
    end
  endfunction

  function automatic bit read_failed(lookup_t entry);
    foreach (failures_seen[index])
      if (entry.address >= failures_seen[index].low && entry.address <= failures_seen[index].high
          && failures_seen[index].finish + ERROR_SLACK >= entry.accepted)
        return 1;
    return 0;
  endfunction

  function automatic void check_response();
    lookup_t entry;
    string name;
    if (lookups.size() == 0) begin
      fail("lookup response with no lookup outstanding");
      return;
    end
    entry = lookups.pop_front();
    responses++;
    name = $sformatf("lookup of %h (tag %h, accepted at %0d)", entry.lpn, entry.tag, entry.accepted);
    if (lkup_rsp_tag !== entry.tag)
      fail($sformatf("%s: response carries tag %h", name, lkup_rsp_tag));
    if (lkup_rsp_err === 1'b1) begin
      if (lkup_rsp_ppa !== 32'd0)
        fail($sformatf("%s: error response with PPA %h", name, lkup_rsp_ppa));
      if (!entry.must_error && !entry.poisoned && !poisoned.exists(page_of(entry.address))
          && !read_failed(entry))
        fail($sformatf("%s: error response without a cause, expected %h", name, entry.value));
      if (entry.intent == 2)
        fail($sformatf("%s: error response where the test expects the entry", name));
    end else if (lkup_rsp_err === 1'b0) begin
      if (entry.must_error)
        fail($sformatf("%s: answered %h, expected an error response", name, lkup_rsp_ppa));
      else if (lkup_rsp_ppa !== entry.value && !(entry.has_alternative && lkup_rsp_ppa === entry.alternative))
        fail($sformatf("%s: answered %h, expected %h", name, lkup_rsp_ppa, entry.value));
      if (entry.intent == 1)
        fail($sformatf("%s: answered %h where the test expects an error response", name, lkup_rsp_ppa));
    end else begin
      fail($sformatf("%s: lkup_rsp_err is %b", name, lkup_rsp_err));
    end
  endfunction

  // update port

  function automatic void accept_update();
    longint unsigned address;
    delta_t delta;
    if (!configured || edge_now >= closed_from)
      fail($sformatf("update of %h accepted while the engine is disabled", upd_req_lpn));
    if (edge_now >= drain_from)
      fail($sformatf("update of %h accepted while CONFIG.DRAIN is set", upd_req_lpn));
    updates_accepted++;
    update_edge = edge_now;
    if (upd_req_lpn >= map_size) begin
      dropped_updates++;
      return;
    end
    address = map_base + 4 * longint'(upd_req_lpn);
    expected[address] = upd_req_ppa;
    alternative.delete(address);
    history[address].push_back(upd_req_ppa);
    delta.address = address;
    delta.ppa = upd_req_ppa;
    delta.accepted = edge_now;
    delta.lookups_before = lookups_accepted;
    delta.free_edge = lookups_presented >= lookups_accepted ? edge_now : NEVER;
    deltas.push_back(delta);
  endfunction

  // read address: rules of reads against pending deltas
  function automatic void first_read_address();
    longint unsigned address;
    longint unsigned page;
    flight_t flight;
    address = m_axi_araddr;
    page = page_of(address);
    if (m_axi_arlen == 8'd31) begin
      if (address[8:0] != 0)
        fail($sformatf("chunk read at %h not 512-byte aligned", address));
    end else if (m_axi_arlen == 8'd0) begin
      if (address[3:0] != 0)
        fail($sformatf("line read at %h not 16-byte aligned", address));
    end else begin
      fail($sformatf("read at %h with ARLEN %0d", address, m_axi_arlen));
    end
    if (!configured || address < map_base || address >= map_base + 4 * longint'(map_size))
      fail($sformatf("read at %h outside the map", address));
    if (m_axi_arid >= READ_WINDOW)
      fail($sformatf("read at %h with ARID %0d", address, m_axi_arid));
    if (reads.exists(m_axi_arid))
      fail($sformatf("read at %h reuses outstanding ARID %0d", address, m_axi_arid));
    foreach (deltas[index]) begin
      if (page_of(deltas[index].address) == page && deltas[index].free_edge != NEVER
          && edge_now >= deltas[index].accepted + MATCH_SLACK
          && edge_now >= deltas[index].free_edge + MATCH_SLACK) begin
        fail($sformatf("read at %h while the update of %h accepted at %0d is not answered by B",
                       address, deltas[index].address, deltas[index].accepted));
        break;
      end
    end
    if (m_axi_arlen == 8'd31) begin
      foreach (flights[index])
        if (flights[index].chunk_read && flights[index].chunk == chunk_of(address)
            && flights[index].finish == NEVER)
          fail($sformatf("chunk at %h fetched twice at once", address));
      maybe_resident[chunk_of(address)] = 1;
      chunk_reads++;
    end else begin
      line_reads++;
    end
    if (trace)
      $display("%0d: AR %h ARLEN %0d ARID %0d", edge_now, address, m_axi_arlen, m_axi_arid);
    flight.page = page;
    flight.chunk = chunk_of(address);
    flight.chunk_read = m_axi_arlen == 8'd31;
    flight.id = m_axi_arid;
    flight.start = edge_now;
    flight.finish = NEVER;
    flights.push_back(flight);
  endfunction

  function automatic void accept_read_address();
    read_t entry;
    entry.address = m_axi_araddr;
    entry.length = m_axi_arlen;
    entry.beats = 0;
    entry.error = 0;
    entry.start = edge_now;
    reads[m_axi_arid] = entry;
    if (reads.num() > READ_WINDOW)
      fail($sformatf("%0d reads outstanding", reads.num()));
  endfunction

  function automatic void accept_read_beat();
    read_t entry;
    int id;
    id = m_axi_rid;
    if (!reads.exists(id))
      return;
    entry = reads[id];
    beats_accepted++;
    entry.beats++;
    if (m_axi_rresp != OKAY)
      entry.error = 1;
    reads[id] = entry;
    if (m_axi_rlast) begin
      if (trace)
        $display("%0d: R last ARID %0d %s", edge_now, id, entry.error ? "error" : "");
      if (entry.error) begin
        read_errors++;
        failures_seen.push_back('{low: entry.address, high: entry.address + 16 * (entry.length + 1) - 1,
                                  finish: edge_now});
        if (entry.length == 31)
          maybe_resident.delete(chunk_of(entry.address));
      end
      foreach (flights[index])
        if (flights[index].id == id && flights[index].finish == NEVER)
          flights[index].finish = edge_now;
      reads.delete(id);
    end
  endfunction

  // write-back of a page must wait for reads of that page in flight
  function automatic void check_write_start(longint unsigned address, longint start);
    foreach (flights[index])
      if (flights[index].page == page_of(address) && flights[index].start <= start
          && flights[index].finish >= start)
        fail($sformatf("write at %h starts while a read of its page (ARID %0d) is in flight",
                       address, flights[index].id));
  endfunction

  function automatic void pair_writes();
    while (write_addresses.size() > 0 && write_data.size() > 0) begin
      write_address_t address;
      write_data_t data;
      int lane;
      longint unsigned entry_address;
      int unsigned value;
      address = write_addresses.pop_front();
      data = write_data.pop_front();
      check_write_start(address.address, address.first < data.first ? address.first : data.first);
      lane = -1;
      for (int index = 0; index < 4; index++)
        if (data.strobe == 16'hF << (4 * index))
          lane = index;
      if (lane < 0) begin
        fail($sformatf("write at %h with WSTRB %h", address.address, data.strobe));
        lane = 0;
      end
      for (int index = 0; index < 4; index++)
        if (index != lane && data.data[32*index +: 32] != 0)
          fail($sformatf("write at %h carries data in lane %0d outside its strobes", address.address, index));
      entry_address = address.address + 4 * lane;
      value = data.data[32*lane +: 32];
      if (!history.exists(entry_address) || !(value inside {history[entry_address]}))
        fail($sformatf("write of %h to %h, which no accepted update carried", value, entry_address));
      writes.push_back('{address: entry_address, ppa: value});
    end
  endfunction

  function automatic void accept_write_response();
    write_t entry;
    if (m_axi_bid != 0)
      return;
    if (writes.size() == 0) begin
      if (aw_count > b_count)
        fail("B response before the write data");
      return;
    end
    entry = writes.pop_front();
    b_count++;
    if (trace)
      $display("%0d: B %h %h BRESP %0d", edge_now, entry.address, entry.ppa, m_axi_bresp);
    if (m_axi_bresp == OKAY) begin
      int newest;
      newest = -1;
      foreach (deltas[index])
        if (deltas[index].address == entry.address && deltas[index].ppa == entry.ppa)
          newest = index;
      for (int index = newest; index >= 0; index--)
        if (deltas[index].address == entry.address)
          deltas.delete(index);
    end else begin
      write_errors++;
      if (!poisoned.exists(page_of(entry.address)))
        poisoned[page_of(entry.address)] = edge_now;
    end
  endfunction

  // outputs of the clk domain while its reset acts
  function automatic void check_quiet();
    if (lkup_req_ready !== 1'b0 || upd_req_ready !== 1'b0 || lkup_rsp_valid !== 1'b0
        || m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0 || m_axi_awvalid !== 1'b0
        || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0)
      fail($sformatf("ready or valid output not low in core reset: %b%b%b %b%b%b%b%b",
                     lkup_req_ready, upd_req_ready, lkup_rsp_valid, m_axi_arvalid,
                     m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
  endfunction

  always begin
    @(posedge clk);
    #(period_ns * 0.75);
    edge_now = cycle + 1;
    sample_edge();
  end

  function automatic void sample_edge();

    // core reset: the first edge that samples it low voids every handshake
    if (rst_n !== 1'b1) begin
      if (low_edges == 0)
        clear();
      reset_seen = 1;
      low_edges++;
      high_edges = 0;
      if (low_edges >= 4)
        check_quiet();
      return;
    end
    low_edges = 0;
    high_edges++;
    if (!reset_seen)
      return;
    if (high_edges <= 3) begin
      check_quiet();
      return;
    end
    if (high_edges > 4 && m_axi_bready !== 1'b1)
      fail("m_axi_bready low out of reset");

    // responses first seen
    if (lkup_rsp_valid === 1'b1 && lookups.size() > 0 && lookups[0].presented < 0) begin
      lookups[0].presented = edge_now;
      lookups_presented = lookups[0].index + 1;
      foreach (deltas[index])
        if (deltas[index].free_edge == NEVER && deltas[index].lookups_before <= lookups_presented)
          deltas[index].free_edge = edge_now;
      if (measuring) begin
        longint latency;
        latency = edge_now - 1 - lookups[0].accepted;
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
      end
    end

    // response held while waiting
    if (rsp_waiting && (lkup_rsp_valid !== 1'b1 || lkup_rsp_ppa !== rsp_ppa_held
                        || lkup_rsp_tag !== rsp_tag_held || lkup_rsp_err !== rsp_error_held))
      fail("lookup response changed or withdrawn before it was accepted");
    rsp_waiting = lkup_rsp_valid === 1'b1 && lkup_rsp_ready !== 1'b1;
    rsp_ppa_held = lkup_rsp_ppa;
    rsp_tag_held = lkup_rsp_tag;
    rsp_error_held = lkup_rsp_err;
    if (lkup_rsp_valid === 1'b1 && lkup_rsp_ready === 1'b1)
      check_response();

    // lookups before updates of the same edge
    if (edge_now == update_edge + 1 && (lkup_req_ready !== 1'b0 || upd_req_ready !== 1'b0))
      fail("a ready is high in the edge after an update was accepted");
    if (lkup_req_valid === 1'b1 && lkup_req_ready === 1'b1) begin
      if (trace)
        $display("%0d: lookup %h tag %h", edge_now, lkup_req_lpn, lkup_req_tag);
      accept_lookup();
    end
    if (upd_req_valid === 1'b1 && upd_req_ready === 1'b1) begin
      if (trace)
        $display("%0d: update %h %h", edge_now, upd_req_lpn, upd_req_ppa);
      accept_update();
    end

    // read address
    if (ar_waiting && (m_axi_arvalid !== 1'b1 || m_axi_araddr !== ar_address_held
                       || m_axi_arid !== ar_id_held || m_axi_arlen !== ar_length_held))
      fail("read address changed or withdrawn before it was accepted");
    if (m_axi_arvalid === 1'b1 && !ar_waiting)
      first_read_address();
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1)
      accept_read_address();
    ar_waiting = m_axi_arvalid === 1'b1 && m_axi_arready !== 1'b1;
    ar_address_held = m_axi_araddr;
    ar_id_held = m_axi_arid;
    ar_length_held = m_axi_arlen;

    // read data
    if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1)
      accept_read_beat();

    // write address and data
    if (aw_waiting && (m_axi_awvalid !== 1'b1 || m_axi_awaddr !== aw_address_held))
      fail("write address changed or withdrawn before it was accepted");
    if (m_axi_awvalid === 1'b1 && !aw_waiting)
      aw_first = edge_now;
    if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) begin
      if (m_axi_awid != 0 || m_axi_awlen != 0)
        fail($sformatf("write at %h with AWID %0d and AWLEN %0d", m_axi_awaddr, m_axi_awid, m_axi_awlen));
      if (m_axi_awaddr[3:0] != 0 || !configured || m_axi_awaddr < map_base
          || m_axi_awaddr >= map_base + 4 * longint'(map_size))
        fail($sformatf("write at %h outside the map or not 16-byte aligned", m_axi_awaddr));
      write_addresses.push_back('{address: m_axi_awaddr, first: aw_first});
      aw_count++;
      if (aw_count - b_count > WRITES_OUTSTANDING)
        fail($sformatf("%0d writes outstanding", aw_count - b_count));
    end
    aw_waiting = m_axi_awvalid === 1'b1 && m_axi_awready !== 1'b1;
    aw_address_held = m_axi_awaddr;

    if (w_waiting && (m_axi_wvalid !== 1'b1 || m_axi_wdata !== w_data_held || m_axi_wstrb !== w_strobe_held))
      fail("write data changed or withdrawn before it was accepted");
    if (m_axi_wvalid === 1'b1 && !w_waiting)
      w_first = edge_now;
    if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
      if (m_axi_wlast !== 1'b1)
        fail("write data without WLAST");
      write_data.push_back('{data: m_axi_wdata, strobe: m_axi_wstrb, last: m_axi_wlast, first: w_first});
      w_count++;
      if (w_count - b_count > WRITES_OUTSTANDING)
        fail($sformatf("%0d write beats ahead of their B responses", w_count - b_count));
    end
    w_waiting = m_axi_wvalid === 1'b1 && m_axi_wready !== 1'b1;
    w_data_held = m_axi_wdata;
    w_strobe_held = m_axi_wstrb;
    pair_writes();

    // write response
    if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1)
      accept_write_response();

    // forget reads that ended long ago
    while (flights.size() > 0 && flights[0].finish != NEVER && flights[0].finish + 4096 < edge_now)
      void'(flights.pop_front());
  endfunction

endmodule
