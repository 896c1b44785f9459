module hmb_host (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  input  logic [63:0]  m_axi_araddr,
  input  logic [5:0]   m_axi_arid,
  input  logic [7:0]   m_axi_arlen,

  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output logic [127:0] m_axi_rdata,
  output logic [5:0]   m_axi_rid,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,

  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [63:0]  m_axi_awaddr,
  input  logic [5:0]   m_axi_awid,
  input  logic [7:0]   m_axi_awlen,

  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,

  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  output logic [5:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp
);

  import hmb_bench_pkg::*;

  typedef struct {
    logic [5:0] id;
    longint unsigned address;
    int beats;
    int next;
    longint due;
    logic [1:0] resp;
    int error_beat;
  } read_t;

  typedef struct {
    longint unsigned address;
    logic [1:0] resp;
    int b_delay;
  } write_address_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] strobe;
  } write_data_t;

  typedef struct {
    longint due;
    logic [1:0] resp;
    bit stray;
  } response_t;

  read_t reads[$];
  write_address_t write_addresses[$];
  write_data_t write_data[$];
  response_t responses[$];

  int presented;
  bit stray_presented;
  bit in_reset;
  bit ar_taken;
  bit r_taken;
  bit aw_taken;
  bit w_taken;
  bit b_taken;
  logic [63:0] ar_address;
  logic [5:0] ar_id;
  logic [7:0] ar_length;
  logic [63:0] aw_address;
  logic [127:0] w_data;
  logic [15:0] w_strobe;

  initial begin
    m_axi_arready = 0;
    m_axi_rvalid = 0;
    m_axi_rdata = '0;
    m_axi_rid = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 0;
    m_axi_awready = 0;
    m_axi_wready = 0;
    m_axi_bvalid = 0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    presented = -1;
    stray_presented = 0;
    in_reset = 1;
    ar_taken = 0;
    r_taken = 0;
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
  end

  function automatic logic [127:0] beat_data(longint unsigned address);
    logic [127:0] data;
    for (int lane = 0; lane < 4; lane++)
      data[32*lane +: 32] = host_word(address + 4 * lane);
    return data;
  endfunction

  function automatic bit id_busy(logic [5:0] id);
    foreach (reads[index])
      if (reads[index].id == id)
        return 1;
    return 0;
  endfunction

  task automatic accept_read();
    read_t entry;
    int fault;
    entry.id = ar_id;
    entry.address = ar_address;
    entry.beats = ar_length + 1;
    entry.next = 0;
    entry.due = cycle + random_range(read_latency_min, read_latency_max) - 1;
    entry.resp = OKAY;
    entry.error_beat = -1;
    fault = match_fault(0, ar_address, ar_length);
    if (fault >= 0) begin
      entry.resp = faults[fault].resp;
      entry.error_beat = faults[fault].beat;
      if (entry.error_beat >= entry.beats)
        entry.error_beat = entry.beats - 1;
      if (--faults[fault].count == 0)
        faults.delete(fault);
    end
    reads.push_back(entry);
  endtask

  task automatic pick_beat();
    int candidates[$];
    int choice;
    presented = -1;
    foreach (reads[index])
      if (reads[index].due <= cycle && !(hold_reads && in_hold_range(reads[index].address)))
        candidates.push_back(index);
    if (candidates.size() == 0 || chance(beat_gap_percent))
      return;
    choice = candidates[0];
    if (read_interleave) begin
      choice = candidates[random_range(0, candidates.size() - 1)];
    end else begin
      foreach (candidates[index])
        if (reads[candidates[index]].next > 0)
          choice = candidates[index];
    end
    presented = choice;
  endtask

  // AW and W pair up in order; a failed write leaves memory as it was
  task automatic complete_writes();
    while (write_addresses.size() > 0 && write_data.size() > 0) begin
      write_address_t address;
      write_data_t data;
      response_t response;
      address = write_addresses.pop_front();
      data = write_data.pop_front();
      if (address.resp == OKAY) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (data.strobe[4*lane +: 4] != 0) begin
            logic [31:0] word;
            word = host_word(address.address + 4 * lane);
            for (int byte_index = 0; byte_index < 4; byte_index++)
              if (data.strobe[4*lane + byte_index])
                word[8*byte_index +: 8] = data.data[32*lane + 8*byte_index +: 8];
            written[address.address + 4 * lane] = word;
          end
        end
      end
      response.due = cycle + random_range(b_delay_min, b_delay_max) + address.b_delay;
      response.resp = address.resp;
      response.stray = 0;
      if (responses.size() > 0 && responses[$].due > response.due)
        response.due = responses[$].due;
      responses.push_back(response);
    end
  endtask

  always begin
    @(posedge clk);
    #(period_ns * 0.25);

    // a core reset drops every transfer that the host still owes
    if (in_reset) begin
      reads.delete();
      write_addresses.delete();
      write_data.delete();
      responses.delete();
      presented = -1;
      stray_presented = 0;
      m_axi_arready = 0;
      m_axi_rvalid = 0;
      m_axi_awready = 0;
      m_axi_wready = 0;
      m_axi_bvalid = 0;
    end else begin

      // read address
      if (ar_taken)
        accept_read();
      m_axi_arready = chance(arready_percent);

      // read data
      if (r_taken && stray_presented) begin
        stray_presented = 0;
        stray_beats--;
      end else if (r_taken) begin
        if (in_hold_range(reads[presented].address))
          hold_last_beat = cycle;
        reads[presented].next++;
        if (reads[presented].next == reads[presented].beats)
          reads.delete(presented);
        presented = -1;
      end
      if (presented < 0 && !stray_presented) begin
        pick_beat();
        if (presented < 0 && stray_beats > 0 && chance(20))
          stray_presented = 1;
      end
      if (stray_presented) begin
        m_axi_rvalid = 1;
        m_axi_rid = 6'd63;
        m_axi_rdata = {4{32'hDEAD_BEEF}};
        m_axi_rresp = OKAY;
        m_axi_rlast = 1;
      end else if (presented >= 0) begin
        read_t entry;
        entry = reads[presented];
        m_axi_rvalid = 1;
        m_axi_rid = entry.id;
        m_axi_rdata = beat_data(entry.address + 16 * entry.next);
        m_axi_rresp = OKAY;
        if (entry.error_beat < 0 || entry.error_beat == entry.next)
          m_axi_rresp = entry.resp;
        // data of a failed beat is not valid, so it is sent inverted
        if (m_axi_rresp != OKAY)
          m_axi_rdata = ~m_axi_rdata;
        m_axi_rlast = entry.next == entry.beats - 1;
      end else begin
        m_axi_rvalid = 0;
      end

      // write address and data
      if (aw_taken) begin
        write_address_t entry;
        int fault;
        entry.address = aw_address;
        entry.resp = OKAY;
        entry.b_delay = 0;
        fault = match_fault(1, aw_address, -1);
        if (fault >= 0) begin
          entry.resp = faults[fault].resp;
          entry.b_delay = faults[fault].b_delay;
          if (--faults[fault].count == 0)
            faults.delete(fault);
        end
        write_addresses.push_back(entry);
      end
      if (w_taken)
        write_data.push_back('{data: w_data, strobe: w_strobe});
      complete_writes();
      m_axi_awready = chance(awready_percent);
      m_axi_wready = chance(wready_percent);

      // write response, in order
      if (b_taken)
        void'(responses.pop_front());
      if (responses.size() == 0 && stray_b > 0 && chance(10)) begin
        responses.push_back('{due: cycle, resp: OKAY, stray: 1});
        stray_b--;
      end
      if (responses.size() > 0 && responses[0].due <= cycle) begin
        m_axi_bvalid = 1;
        m_axi_bid = responses[0].stray ? 6'd9 : 6'd0;
        m_axi_bresp = responses[0].resp;
      end else begin
        m_axi_bvalid = 0;
      end
    end

    #(period_ns * 0.5);

    // handshakes of the coming edge
    in_reset = !rst_n;
    ar_taken = !in_reset && m_axi_arvalid && m_axi_arready;
    r_taken = !in_reset && m_axi_rvalid && m_axi_rready;
    aw_taken = !in_reset && m_axi_awvalid && m_axi_awready;
    w_taken = !in_reset && m_axi_wvalid && m_axi_wready;
    b_taken = !in_reset && m_axi_bvalid && m_axi_bready;
    ar_address = m_axi_araddr;
    ar_id = m_axi_arid;
    ar_length = m_axi_arlen;
    aw_address = m_axi_awaddr;
    w_data = m_axi_wdata;
    w_strobe = m_axi_wstrb;
  end

endmodule
