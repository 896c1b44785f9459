--- a/tb/hmb_model.sv
+++ b/tb/hmb_model.sv
@@ -54,6 +54,18 @@
   localparam int MATCH_SLACK = 3;
   localparam int ERROR_SLACK = 8;
 
+  // CONFIG.NO_PREFETCH, in clk edges after the edge W that writes it: no
+  // chunk read is committed from W + NO_PREFETCH_STOP on, and commits may
+  // start again from C + NO_PREFETCH_RESUME after the edge C that clears it.
+  // a committed read waits in the first address stage or the AR register, so
+  // it is accepted on AR at least AR_QUEUE_DEPTH edges after its commit, and
+  // at most AR_QUEUE_DEPTH reads committed before W + NO_PREFETCH_STOP are
+  // accepted from that edge on. with m_axi_arready high at every edge from W,
+  // the queue has drained by the edge W + NO_PREFETCH_STOP + AR_QUEUE_DEPTH
+  localparam int NO_PREFETCH_STOP = 2;
+  localparam int NO_PREFETCH_RESUME = 2;
+  localparam int AR_QUEUE_DEPTH = 2;
+
   typedef struct {
     int unsigned lpn;
     logic [7:0] tag;
@@ -117,6 +129,11 @@
     int unsigned ppa;
   } write_t;
 
+  typedef struct {
+    longint edge_index;
+    logic [1:0] value;
+  } config_change_t;
+
   // copied configuration
   bit configured;
   longint unsigned map_base;
@@ -167,6 +184,25 @@
 
   bit trace;
 
+  // CONFIG as the slave holds it: changes wait here until their edge, and
+  // config_value already holds the last one
+  config_change_t config_changes[$];
+  logic [1:0] config_value;
+  logic [1:0] config_held;
+
+  // chunk reads against NO_PREFETCH, which neither reset of the engine clears
+  bit no_prefetch_on;
+  bit ar_ready_kept;
+  longint no_prefetch_set;
+  longint no_prefetch_cleared;
+  longint no_prefetch_sets;
+  int late_chunk_reads;
+  int late_chunk_reads_max;
+  longint late_chunk_edge_max;
+  longint resume_edge;
+  longint chunk_reads_accepted;
+  longint chunk_read_edge;
+
   // reset tracking
   bit reset_seen;
   int low_edges;
@@ -201,6 +237,19 @@
     trace = $test$plusargs("trace");
     foreach (intent_by_tag[tag])
       intent_by_tag[tag] = 0;
+    config_value = 0;
+    config_held = 0;
+    no_prefetch_on = 0;
+    ar_ready_kept = 0;
+    no_prefetch_set = NEVER;
+    no_prefetch_cleared = NEVER;
+    no_prefetch_sets = 0;
+    late_chunk_reads = 0;
+    late_chunk_reads_max = 0;
+    late_chunk_edge_max = -1;
+    resume_edge = -1;
+    chunk_reads_accepted = 0;
+    chunk_read_edge = -1;
     clear();
   end
 
@@ -293,6 +342,64 @@
     end
   endfunction
 
+  // CONFIG writes and configuration resets, each reported with the clk edge
+  // at which the slave's register takes it
+  function automatic void config_write(longint edge_index, logic [1:0] value);
+    config_changes.push_back('{edge_index: edge_index, value: value});
+    config_value = value;
+  endfunction
+
+  function automatic void config_reset(longint edge_index);
+    config_changes.push_back('{edge_index: edge_index, value: 2'b00});
+    config_value = 0;
+  endfunction
+
+  function automatic void apply_config();
+    while (config_changes.size() > 0 && config_changes[0].edge_index <= edge_now) begin
+      config_change_t change;
+      change = config_changes.pop_front();
+      if (change.value[1] && !no_prefetch_on) begin
+        no_prefetch_on = 1;
+        no_prefetch_set = change.edge_index;
+        no_prefetch_cleared = NEVER;
+        no_prefetch_sets++;
+        late_chunk_reads = 0;
+        ar_ready_kept = 1;
+      end else if (!change.value[1] && no_prefetch_on) begin
+        no_prefetch_on = 0;
+        no_prefetch_cleared = change.edge_index;
+        resume_edge = -1;
+      end
+      if (trace)
+        $display("%0d: CONFIG %b", change.edge_index, change.value);
+      config_held = change.value;
+    end
+  endfunction
+
+  // a chunk read accepted from W + NO_PREFETCH_STOP up to the last edge at
+  // which no read committed after clearing can reach AR
+  function automatic void check_chunk_read();
+    chunk_reads_accepted++;
+    chunk_read_edge = edge_now;
+    if (!no_prefetch_on && no_prefetch_cleared != NEVER && resume_edge < 0)
+      resume_edge = edge_now;
+    if (no_prefetch_set == NEVER || edge_now < no_prefetch_set + NO_PREFETCH_STOP)
+      return;
+    if (!no_prefetch_on && edge_now >= no_prefetch_cleared + NO_PREFETCH_RESUME + AR_QUEUE_DEPTH)
+      return;
+    late_chunk_reads++;
+    if (late_chunk_reads > late_chunk_reads_max)
+      late_chunk_reads_max = late_chunk_reads;
+    if (edge_now - no_prefetch_set > late_chunk_edge_max)
+      late_chunk_edge_max = edge_now - no_prefetch_set;
+    if (ar_ready_kept && edge_now >= no_prefetch_set + NO_PREFETCH_STOP + AR_QUEUE_DEPTH)
+      fail($sformatf("chunk read at %h accepted at edge %0d, with AR ready at every edge since CONFIG.NO_PREFETCH was set at edge %0d",
+                     m_axi_araddr, edge_now, no_prefetch_set));
+    else if (late_chunk_reads > AR_QUEUE_DEPTH)
+      fail($sformatf("chunk read at %h accepted at edge %0d, %0d since CONFIG.NO_PREFETCH was set at edge %0d, where at most %0d can be queued",
+                     m_axi_araddr, edge_now, late_chunk_reads, no_prefetch_set, AR_QUEUE_DEPTH));
+  endfunction
+
   // AXI4-Lite responses: reads of unmapped words and writes of unmapped or
   // read-only words answer SLVERR, everything else OKAY
   function automatic bit register_mapped(logic [11:0] address);
@@ -523,6 +630,8 @@
     reads[m_axi_arid] = entry;
     if (reads.num() > READ_WINDOW)
       fail($sformatf("%0d reads outstanding", reads.num()));
+    if (m_axi_arlen == 8'd31)
+      check_chunk_read();
   endfunction
 
   function automatic void accept_read_beat();
@@ -640,6 +749,9 @@
 
   function automatic void sample_edge();
 
+    // the configuration domain goes on through a core reset
+    apply_config();
+
     // core reset: the first edge that samples it low voids every handshake
     if (rst_n !== 1'b1) begin
       if (low_edges == 0)
@@ -704,6 +816,8 @@
     end
 
     // read address
+    if (m_axi_arready !== 1'b1)
+      ar_ready_kept = 0;
     if (ar_waiting && (m_axi_arvalid !== 1'b1 || m_axi_araddr !== ar_address_held
                        || m_axi_arid !== ar_id_held || m_axi_arlen !== ar_length_held))
       fail("read address changed or withdrawn before it was accepted");
--- a/tb/no_prefetch_case.svh
+++ b/tb/no_prefetch_case.svh
@@ -0,0 +1,597 @@
+  // CONFIG.NO_PREFETCH. the model checks every chunk read on AR against the
+  // edges at which the bit was set and cleared; the cases below check that
+  // prefetch resumes, that hits and line reads go on while it is set, and
+  // that every lookup answers with its entry
+
+  // a stream that would prefetch (its head chunk empty, its page clean, a
+  // free tracker entry, no line read waiting, AR ready) has a chunk read
+  // accepted on AR within this many edges of the edge that clears the bit
+  localparam int RESUME_LIMIT = 12;
+
+  int resume_checks;
+  longint resume_fastest;
+  longint resume_slowest;
+  longint loose_slowest;
+  int crossing_cases;
+
+  function automatic longint chunk_reads_in(longint unsigned low, longint unsigned high);
+    longint count;
+    count = 0;
+    foreach (chunk_fetches[address])
+      if (address >= low && address <= high)
+        count += chunk_fetches[address];
+    return count;
+  endfunction
+
+  task automatic expect_resume(input string what);
+    longint cleared;
+    if (u_model.no_prefetch_on || u_model.no_prefetch_sets == 0) begin
+      fail($sformatf("no_prefetch: %s: CONFIG.NO_PREFETCH is not cleared", what));
+      return;
+    end
+    cleared = u_model.no_prefetch_cleared;
+    while (u_model.resume_edge < 0 && cycle < cleared + RESUME_LIMIT + 4)
+      wait_sample();
+    if (u_model.resume_edge < 0 || u_model.resume_edge > cleared + RESUME_LIMIT) begin
+      fail($sformatf("no_prefetch: %s: no chunk read accepted within %0d edges of clearing at edge %0d",
+                     what, RESUME_LIMIT, cleared));
+      return;
+    end
+    resume_checks++;
+    if (resume_fastest < 0 || u_model.resume_edge - cleared < resume_fastest)
+      resume_fastest = u_model.resume_edge - cleared;
+    if (u_model.resume_edge - cleared > resume_slowest)
+      resume_slowest = u_model.resume_edge - cleared;
+  endtask
+
+  // where other traffic may hold the first chunk read back, only a read
+  // within a few thousand cycles is required
+  task automatic expect_prefetch_again(input string what, input int timeout);
+    longint cleared;
+    cleared = u_model.no_prefetch_cleared;
+    while (u_model.resume_edge < 0 && cycle < cleared + timeout)
+      wait_sample();
+    if (u_model.resume_edge < 0)
+      fail($sformatf("no_prefetch: %s: no chunk read within %0d cycles of clearing at edge %0d",
+                     what, timeout, cleared));
+    else if (u_model.resume_edge - cleared > loose_slowest)
+      loose_slowest = u_model.resume_edge - cleared;
+  endtask
+
+  // CONFIG writes presented in the cycle after the last B, six clk edges
+  // apart, with NO_PREFETCH from each value and DRAIN clear
+  task automatic config_burst(input bit values[$], input string what);
+    logic [1:0] response;
+    bit done;
+    longint edges[$];
+
+    foreach (values[index]) begin
+      ordered_write(REG_CONFIG, 12'h034, {30'd0, values[index], 1'b0}, 4'hF, 2, 0, 0, 0, response, done);
+      if (!done || response !== OKAY)
+        fail($sformatf("no_prefetch: %s: CONFIG write %0d done %b response %b", what, index, done, response));
+      edges.push_back(values[index] ? u_model.no_prefetch_set : u_model.no_prefetch_cleared);
+    end
+    for (int index = 1; index < edges.size(); index++)
+      if (edges[index] - edges[index - 1] != 6)
+        fail($sformatf("no_prefetch: %s: CONFIG writes %0d and %0d performed %0d edges apart", what, index - 1,
+                       index, edges[index] - edges[index - 1]));
+  endtask
+
+  task automatic start_streams(int unsigned first, int unsigned spacing, int unsigned stride, int updates);
+    for (int s = 0; s < 4; s++) begin
+      stream_lpn[s] = first + spacing * s;
+      stream_stride[s] = stride * (s + 1);
+    end
+    update_every = updates;
+    streaming = 1;
+    fork
+      run_streams();
+    join_none
+  endtask
+
+  task automatic stop_streams();
+    streaming = 0;
+    wait_responses(40000);
+  endtask
+
+  task automatic test_no_prefetch();
+    logic [63:0] base;
+    logic [31:0] size;
+
+    resume_checks = 0;
+    resume_fastest = -1;
+    resume_slowest = -1;
+    loose_slowest = -1;
+    crossing_cases = 0;
+    quiet_host();
+    read_latency_min = 40;
+    read_latency_max = 80;
+    base = 64'h0000_0031_2340_0000;
+    size = 32'h0100_0000;
+
+    no_prefetch_before_enable(base, size);
+    no_prefetch_resident();
+    no_prefetch_claim_pending();
+    no_prefetch_in_traffic();
+    no_prefetch_toggles();
+    no_prefetch_with_drain();
+    no_prefetch_core_resets(base, size);
+    no_prefetch_configuration_resets(base, size);
+    no_prefetch_map_end(base);
+
+    disable_engine();
+    settle();
+    check_counters();
+    $display("no_prefetch: %0d sets, at most %0d chunk reads accepted from the second edge after a set (bound %0d), the last %0d edges after its set",
+             u_model.no_prefetch_sets, u_model.late_chunk_reads_max, u_model.AR_QUEUE_DEPTH,
+             u_model.late_chunk_edge_max);
+    $display("no_prefetch: first chunk read %0d to %0d edges after clearing in %0d timed checks (bound %0d), %0d at most elsewhere; %0d reset cases in the crossing",
+             resume_fastest, resume_slowest, resume_checks, RESUME_LIMIT, loose_slowest, crossing_cases);
+  endtask
+
+  // set while disabled, it holds from ENABLE on: every lookup is a line read,
+  // and the misses confirm no stream until it is cleared
+  task automatic no_prefetch_before_enable(logic [63:0] base, logic [31:0] size);
+    int unsigned first;
+    longint chunks_before;
+    longint lines_before;
+
+    set_config(0, 1);
+    enable(base, size);
+    expect_register(REG_CONFIG, 32'h2, "CONFIG.NO_PREFETCH across ENABLE");
+    first = 32'h0000_4000;
+    chunks_before = u_model.chunk_reads_accepted;
+    lines_before = u_model.line_reads;
+    for (int index = 0; index < 48; index++)
+      lookup(first + index, 2);
+    wait_responses(8000);
+    if (u_model.chunk_reads_accepted != chunks_before)
+      fail($sformatf("no_prefetch: %0d chunk reads after ENABLE with the bit set",
+                     u_model.chunk_reads_accepted - chunks_before));
+    if (u_model.line_reads - lines_before != 48)
+      fail($sformatf("no_prefetch: %0d line reads for 48 lookups with the bit set", u_model.line_reads - lines_before));
+
+    set_config(0, 0);
+    for (int index = 48; index < 304; index++)
+      lookup(first + index, 2);
+    wait_responses();
+    wait_reads_done(32, 10000);
+    if (u_model.chunk_reads_accepted == chunks_before)
+      fail("no_prefetch: no chunk read after the bit was cleared under a new stream");
+  endtask
+
+  // resident chunks go on serving hits with no read, empty chunks of the
+  // window and chunks above it are line reads, and the head prefetches again
+  // once the bit is cleared
+  task automatic no_prefetch_resident();
+    int unsigned first;
+    longint chunks_before;
+    longint lines_before;
+    int expected_lines;
+
+    first = 32'h0002_0000;
+    build_stream(first, 256);
+    set_config(0, 1);
+    chunks_before = u_model.chunk_reads_accepted;
+    lines_before = u_model.line_reads;
+    expected_lines = 0;
+    for (int chunk = 2; chunk < 24; chunk++) begin
+      lookup(first + 128 * chunk + 5, 2);
+      lookup(first + 128 * chunk + 6, 2);
+      if (!chunk_fetches.exists(chunk_address(first + 128 * chunk)))
+        expected_lines += 2;
+    end
+    wait_responses(8000);
+    if (expected_lines == 0 || expected_lines == 44)
+      fail($sformatf("no_prefetch: resident: %0d of 44 lookups outside resident chunks, expected some of each",
+                     expected_lines));
+    if (u_model.line_reads - lines_before != expected_lines)
+      fail($sformatf("no_prefetch: resident: %0d line reads, expected %0d", u_model.line_reads - lines_before,
+                     expected_lines));
+    if (u_model.chunk_reads_accepted != chunks_before)
+      fail($sformatf("no_prefetch: resident: %0d chunk reads with the bit set",
+                     u_model.chunk_reads_accepted - chunks_before));
+
+    set_config(0, 0);
+    expect_resume("resident");
+    wait_reads_done(32, 10000);
+    for (int chunk = 16; chunk < 32; chunk++)
+      lookup(first + 128 * chunk + 77, 2);
+    wait_responses();
+    wait_reads_done(32, 10000);
+
+    // the window moves by hits while set, and is cleared, set and cleared
+    // again at the fastest rate of writes
+    set_config(0, 1);
+    lines_before = u_model.line_reads;
+    for (int chunk = 32; chunk < 36; chunk++)
+      lookup(first + 128 * chunk + 9, 2);
+    wait_responses(4000);
+    if (u_model.line_reads != lines_before)
+      fail($sformatf("no_prefetch: resident: %0d line reads for hits", u_model.line_reads - lines_before));
+    config_burst('{0, 1, 0}, "resident");
+    expect_resume("resident, cleared twice");
+    wait_reads_done(32, 10000);
+    for (int chunk = 36; chunk < 48; chunk++)
+      lookup(first + 128 * chunk + 11, 2);
+    wait_responses();
+  endtask
+
+  // a claim waits for its victim's reads, which the host holds; the bit is
+  // set while it waits, and the claim must still complete, so that the new
+  // window prefetches as soon as the bit is cleared
+  task automatic no_prefetch_claim_pending();
+    int unsigned first[4];
+    int unsigned fresh;
+    longint unsigned fresh_low;
+    longint unsigned fresh_high;
+    longint chunks_before;
+    longint lines_before;
+    longint limit;
+    int held;
+
+    disable_engine();
+    settle();
+    enable(current_base, current_size, 256);
+    for (int s = 0; s < 4; s++) begin
+      first[s] = 32'h0030_0000 + 32'h0001_0000 * s;
+      build_stream(first[s], 256);
+    end
+    hold_low = chunk_address(first[0]);
+    hold_high = chunk_address(first[0] + 32'h0000_FFFF);
+    hold_last_beat = -1;
+    hold_reads = 1;
+    lookup(first[0] + 128 * 5 + 3);
+    wait_responses();
+    limit = cycle + 2000;
+    held = 0;
+    while (held < 4 && cycle < limit) begin
+      wait_sample();
+      held = 0;
+      for (int chunk = 17; chunk <= 20; chunk++)
+        held += chunk_fetches.exists(chunk_address(first[0] + 128 * chunk));
+    end
+    if (held < 4)
+      fail($sformatf("no_prefetch: claim: %0d of 4 prefetches of stream 0 issued", held));
+    for (int s = 1; s < 4; s++)
+      lookup(first[s] + 128 + 7);
+    wait_responses();
+    wait_cycles(300);
+
+    // two misses confirm a stream with stream 0, whose reads are held, as victim
+    fresh = 32'h0038_0000;
+    fresh_low = chunk_address(fresh);
+    fresh_high = fresh_low + 512 * 32 - 1;
+    lookup(fresh + 10);
+    lookup(fresh + 20);
+    wait_responses();
+    wait_cycles(200);
+    set_config(0, 1);
+    hold_reads = 0;
+    wait_reads_done(32, 10000);
+    wait_cycles(200);
+
+    // the claimed window is empty: its lookups are line reads
+    chunks_before = u_model.chunk_reads_accepted;
+    lines_before = u_model.line_reads;
+    for (int chunk = 0; chunk < 6; chunk++)
+      lookup(fresh + 128 * chunk + 30, 2);
+    wait_responses(4000);
+    if (u_model.line_reads - lines_before != 6)
+      fail($sformatf("no_prefetch: claim: %0d line reads for 6 lookups in the claimed window",
+                     u_model.line_reads - lines_before));
+    if (u_model.chunk_reads_accepted != chunks_before || chunk_reads_in(fresh_low, fresh_high) != 0)
+      fail("no_prefetch: claim: chunk read with the bit set");
+
+    set_config(0, 0);
+    expect_resume("claim");
+    wait_reads_done(32, 10000);
+    if (chunk_reads_in(fresh_low, fresh_high) == 0)
+      fail("no_prefetch: claim: the pending claim did not complete while the bit was set");
+    for (int index = 0; index < 16 * 128; index += 37)
+      lookup(fresh + index, 2);
+    wait_responses();
+    hold_low = 0;
+    hold_high = 0;
+  endtask
+
+  // set and cleared in mid-traffic, with chunks in flight, AR held back by
+  // the host and updates mixed in
+  task automatic no_prefetch_in_traffic();
+    busy_host();
+    read_latency_min = 60;
+    read_latency_max = 160;
+    arready_percent = 50;
+    start_streams(32'h0050_0000, 32'h0000_8000, 1, 40);
+    for (int round = 0; round < 4; round++) begin
+      wait_cycles(random_range(600, 1500));
+      set_config(0, 1);
+      wait_cycles(random_range(800, 1600));
+      set_config(0, 0);
+      expect_prefetch_again("traffic", 3000);
+    end
+    stop_streams();
+    quiet_host();
+    read_latency_min = 40;
+    read_latency_max = 80;
+  endtask
+
+  // set, cleared, set and cleared again, six clk edges apart, while four
+  // streams at strides of 32 to 128 entries keep the tracker committing
+  task automatic no_prefetch_toggles();
+    start_streams(32'h0060_0000, 32'h0002_0000, 32, 0);
+    for (int round = 0; round < 12; round++) begin
+      wait_cycles(random_range(100, 400));
+      config_burst('{1, 0, 1, 0}, "toggles");
+      expect_prefetch_again("toggles", 2000);
+    end
+    stop_streams();
+  endtask
+
+  // DRAIN in the same writes: updates wait while DRAIN is set, whatever
+  // NO_PREFETCH does
+  task automatic no_prefetch_with_drain();
+    start_streams(32'h0070_0000, 32'h0000_8000, 1, 12);
+    wait_cycles(800);
+    set_config(1, 1);
+    wait_cycles(1500);
+    set_config(0, 1);
+    wait_cycles(1000);
+    set_config(1, 0);
+    expect_prefetch_again("drain", 2000);
+    wait_cycles(1000);
+    set_config(1, 1);
+    wait_cycles(800);
+    set_config(0, 0);
+    expect_prefetch_again("drain", 2000);
+    stop_streams();
+    set_drain(1);
+    wait_journal_empty();
+    set_drain(0);
+  endtask
+
+  // a core reset alone at its minimum length, first sampled low from two
+  // edges before to three edges after the edge W that sets the bit, while
+  // the write crosses into clk. the bit survives it, so after ENABLE no chunk
+  // read may issue until it is cleared. a lookup and a CONFIG read are
+  // presented in the first cycle after the reset
+  task automatic no_prefetch_core_resets(logic [63:0] base, logic [31:0] size);
+    logic [1:0] response;
+    logic [31:0] data;
+    bit done;
+    bit read_done;
+    longint start;
+    longint low_edge;
+    longint chunks_before;
+
+    for (int offset = -2; offset <= 3; offset++) begin
+      start_streams(32'h0080_0000 + 32'h0004_0000 * (offset + 2), 32'h0000_8000, 1, 0);
+      wait_cycles(random_range(300, 600));
+      @(posedge cfg_clk);
+      start = cycle;
+      fork
+        ordered_write(REG_CONFIG, 12'h034, 32'h2, 4'hF, 2, 0, 0, 1, response, done);
+        begin
+          repeat (3 + offset) @(posedge clk);
+          #(period_ns * 0.1);
+          streaming = 0;
+          rst_n = 0;
+          low_edge = cycle + 1;
+          repeat (8) @(posedge clk);
+          #(period_ns * 0.1);
+          rst_n = 1;
+          lookup(32'h0000_0100 + offset, 2);
+          ordered_read(REG_CONFIG, 12'h034, 0, 1, data, response, read_done);
+        end
+      join
+      if (!done || u_model.no_prefetch_set < start)
+        fail($sformatf("no_prefetch: core reset: the write that sets the bit was not performed (done %b)", done));
+      else if (low_edge - u_model.no_prefetch_set != offset)
+        fail($sformatf("no_prefetch: core reset first sampled low %0d edges from W, planned %0d",
+                       low_edge - u_model.no_prefetch_set, offset));
+      crossing_cases++;
+      if (!read_done || data !== 32'h2)
+        fail($sformatf("no_prefetch: core reset: CONFIG reads %h in the first cycle after it, expected 2", data));
+      wait_cycles(40);
+      if (lookup_queue.size() != 1)
+        fail("no_prefetch: core reset: lookup taken before ENABLE");
+      expect_after_core_reset();
+
+      // the bit holds under the new ENABLE
+      chunks_before = u_model.chunk_reads_accepted;
+      enable(base, size);
+      wait_responses();
+      start_streams(32'h0090_0000 + 32'h0004_0000 * (offset + 2), 32'h0000_8000, 1, 0);
+      wait_cycles(800);
+      if (u_model.chunk_reads_accepted != chunks_before)
+        fail($sformatf("no_prefetch: core reset %0d edges from W: %0d chunk reads after ENABLE with the bit set", offset,
+                       u_model.chunk_reads_accepted - chunks_before));
+      set_config(0, 0);
+      expect_prefetch_again("core reset", 3000);
+      stop_streams();
+    end
+  endtask
+
+  // a configuration reset alone at its minimum length, first sampled low at
+  // the edge W that sets the bit and one, two and three cfg_clk cycles
+  // later, then once after a long time set: it clears the bit under the
+  // running engine, which prefetches again. a lookup and a CONFIG read are
+  // presented in the first cycle after the reset
+  task automatic no_prefetch_configuration_resets(logic [63:0] base, logic [31:0] size);
+    logic [1:0] response;
+    logic [31:0] data;
+    bit done;
+    bit read_done;
+    longint sets_before;
+    longint low_edge;
+
+    for (int offset = 0; offset < 5; offset++) begin
+      start_streams(32'h00B0_0000 + 32'h0004_0000 * offset, 32'h0000_8000, 1, 0);
+      wait_cycles(random_range(300, 600));
+      sets_before = u_model.no_prefetch_sets;
+      if (offset == 4) begin
+        set_config(0, 1);
+        wait_cycles(1500);
+      end
+      @(posedge cfg_clk);
+      fork
+        if (offset < 4)
+          ordered_write(REG_CONFIG, 12'h034, 32'h2, 4'hF, 2, 0, 0, 1, response, done);
+        begin
+          repeat (offset < 4 ? offset + 1 : 0) @(posedge cfg_clk);
+          #(period_ns * 0.1);
+          cfg_rst_n = 0;
+          low_edge = cycle + 2;
+          repeat (4) @(posedge cfg_clk);
+          #(period_ns * 0.1);
+          cfg_rst_n = 1;
+          lookup(32'h0000_0200 + offset, 2);
+          ordered_read(REG_CONFIG, 12'h034, 0, 1, data, response, read_done);
+        end
+      join
+      if (u_model.no_prefetch_on || u_model.no_prefetch_sets != sets_before + 1)
+        fail("no_prefetch: configuration reset: the bit was not set, or is still set");
+      else if (offset < 4 && low_edge - u_model.no_prefetch_set != 2 * offset)
+        fail($sformatf("no_prefetch: configuration reset first sampled low %0d edges from W, planned %0d",
+                       low_edge - u_model.no_prefetch_set, 2 * offset));
+      else if (u_model.no_prefetch_cleared != low_edge + 4)
+        fail($sformatf("no_prefetch: configuration reset first sampled low at edge %0d clears the bit at %0d",
+                       low_edge, u_model.no_prefetch_cleared));
+      if (offset < 4)
+        crossing_cases++;
+      if (!read_done || data !== 32'h0)
+        fail($sformatf("no_prefetch: configuration reset: CONFIG reads %h in the first cycle after it", data));
+      expect_prefetch_again("configuration reset", 3000);
+      stop_streams();
+      wait_status(STATUS_ENABLED, STATUS_ENABLED, 100, "no_prefetch: engine stopped by a configuration reset");
+    end
+  endtask
+
+  // a window that reaches the end of a map ending inside a chunk: the second
+  // miss confirms no stream while the bit is set, a third does once it is
+  // cleared, and the bit is set again while the window's chunks are in
+  // flight. the window ends at the last whole chunk, so the entries of the
+  // part chunk stay line reads, and no read may leave the map
+  task automatic no_prefetch_map_end(logic [63:0] base);
+    logic [31:0] size;
+    int unsigned first;
+    longint unsigned low;
+    longint unsigned high;
+    longint lines_before;
+    longint chunks_before;
+    longint limit;
+    int expected_chunks;
+    int expected_lines;
+
+    disable_engine();
+    settle();
+    size = 32'h0000_8000 + 77;
+    enable(base, size);
+    first = (size / 128 - 5) * 128 + 5;
+    low = chunk_address(first);
+    high = chunk_address(size - 1) + 511;
+    expected_chunks = 5;
+
+    lookup(first, 2);
+    wait_responses();
+    set_config(0, 1);
+    lines_before = u_model.line_reads;
+    lookup(first + 64, 2);
+    lookup(size - 1, 2);
+    lookup(size, 1);
+    lookup(size + 4000, 1);
+    lookup(32'hFFFF_FFF0, 1);
+    wait_responses(4000);
+    wait_cycles(200);
+    if (chunk_reads_in(low, high) != 0)
+      fail("no_prefetch: map end: a stream claimed with the bit set");
+    if (u_model.line_reads - lines_before != 2)
+      fail($sformatf("no_prefetch: map end: %0d line reads, expected 2", u_model.line_reads - lines_before));
+
+    // the window's reads are held but for the third miss's own line, and the
+    // bit is set again while they are in flight
+    hold_low = low + 512;
+    hold_high = high;
+    hold_last_beat = -1;
+    hold_reads = 1;
+    set_config(0, 0);
+    lookup(first + 100, 2);
+    limit = cycle + 3000;
+    while (chunk_reads_in(low, high) < expected_chunks && cycle < limit)
+      wait_sample();
+    if (chunk_reads_in(low, high) != expected_chunks)
+      fail($sformatf("no_prefetch: map end: %0d of %0d chunks up to the end of the map read",
+                     chunk_reads_in(low, high), expected_chunks));
+    set_config(0, 1);
+    lookup(size, 1);
+    lookup(size + 1, 1);
+    wait_cycles(100);
+    hold_reads = 0;
+    wait_responses(4000);
+    wait_reads_done(32, 10000);
+    lines_before = u_model.line_reads;
+    chunks_before = u_model.chunk_reads_accepted;
+    expected_lines = 0;
+    for (int unsigned index = first + 1; index < size; index += 7) begin
+      lookup(index, 2);
+      if (index >= size / 128 * 128)
+        expected_lines++;
+    end
+    wait_responses();
+    if (u_model.line_reads - lines_before != expected_lines)
+      fail($sformatf("no_prefetch: map end: %0d line reads, expected %0d in the part chunk alone",
+                     u_model.line_reads - lines_before, expected_lines));
+    set_config(0, 0);
+    wait_cycles(300);
+    if (u_model.chunk_reads_accepted != chunks_before)
+      fail("no_prefetch: map end: a chunk read with every chunk up to the end resident");
+    hold_low = 0;
+    hold_high = 0;
+  endtask
+
+  // the workload with the bit set before ENABLE: every lookup is a line
+  // read, and the figures show the cost
+  task automatic workload_without_prefetch();
+    longint lookups_before;
+    longint lines_before;
+    longint chunks_before;
+    longint window;
+
+    quiet_host();
+    read_latency_min = 1000;
+    read_latency_max = 1000;
+    read_interleave = 0;
+    arready_percent = 90;
+    awready_percent = 80;
+    wready_percent = 80;
+    b_delay_min = 5;
+    b_delay_max = 40;
+    set_config(0, 1);
+    enable(64'h0000_0012_3400_0000, 32'h0040_0000);
+    for (int s = 0; s < 4; s++) begin
+      stream_lpn[s] = s * 32'h1_0000 + 32 * s;
+      stream_stride[s] = 4;
+    end
+    update_every = 0;
+    streaming = 1;
+    fork
+      run_streams();
+    join_none
+    wait_cycles(3 * 1100);
+    lookups_before = u_model.lookups_accepted;
+    lines_before = u_model.line_reads;
+    chunks_before = u_model.chunk_reads_accepted;
+    window = 20000;
+    wait_cycles(window);
+    $display("FIGURE no_prefetch_lookups_per_cycle %0.4f", real'(u_model.lookups_accepted - lookups_before) / window);
+    $display("FIGURE no_prefetch_line_reads %0d", u_model.line_reads - lines_before);
+    $display("FIGURE no_prefetch_chunk_reads %0d", u_model.chunk_reads_accepted - chunks_before);
+    streaming = 0;
+    wait_responses();
+    set_drain(1);
+    wait_journal_empty();
+    set_drain(0);
+    check_counters();
+    if (u_model.chunk_reads_accepted != 0)
+      fail($sformatf("workload: %0d chunk reads with CONFIG.NO_PREFETCH set before ENABLE", u_model.chunk_reads_accepted));
+  endtask
--- a/tb/orrville_hmb_tb.sv
+++ b/tb/orrville_hmb_tb.sv
@@ -531,6 +531,10 @@
   bit axil_aw_held;
   bit axil_w_held;
   logic [11:0] axil_aw_address;
+  logic [31:0] axil_w_data;
+  logic [3:0] axil_w_strobe;
+  bit axil_r_config;
+  logic [1:0] axil_r_config_expected;
   bit axil_b_owed;
   logic [11:0] axil_b_address;
   logic [1:0] axil_b_expected;
@@ -559,6 +563,10 @@
     axil_aw_held = 0;
     axil_w_held = 0;
     axil_aw_address = 0;
+    axil_w_data = 0;
+    axil_w_strobe = 0;
+    axil_r_config = 0;
+    axil_r_config_expected = 0;
     axil_b_owed = 0;
     axil_b_address = 0;
     axil_b_expected = OKAY;
@@ -586,6 +594,8 @@
       axil_b_owed = 0;
       axil_r_owed = 0;
       // the reset reaches the slave's registers at the third edge
+      if (axil_low_edges == 3)
+        u_model.config_reset(cycle + 1);
       if (axil_low_edges >= 4) begin
         axil_responses_known = 1;
         axil_bresp_kept = OKAY;
@@ -624,10 +634,15 @@
         if (axil_w_held)
           axil_fail("AXI4-Lite slave took a second W before performing the first");
         axil_w_held = 1;
+        axil_w_data = s_axil_wdata;
+        axil_w_strobe = s_axil_wstrb;
       end
       if (axil_aw_held && axil_w_held) begin
         if (axil_b_owed)
           axil_fail("AXI4-Lite write performed before the previous B was taken");
+        // performed at the edge after the handshakes, two clk edges on
+        if (axil_aw_address[11:2] == REG_CONFIG[11:2] && axil_w_strobe[0])
+          u_model.config_write(cycle + 3, axil_w_data[1:0]);
         axil_aw_held = 0;
         axil_w_held = 0;
         axil_b_owed = 1;
@@ -645,6 +660,9 @@
                            axil_r_address, s_axil_rresp, axil_r_expected));
           if (!u_model.register_mapped(axil_r_address) && s_axil_rdata !== 32'd0)
             axil_fail($sformatf("AXI4-Lite read of unmapped %h returns %h", axil_r_address, s_axil_rdata));
+          if (axil_r_config && s_axil_rdata !== {30'd0, axil_r_config_expected})
+            axil_fail($sformatf("AXI4-Lite read of CONFIG returns %h, expected %h", s_axil_rdata,
+                                {30'd0, axil_r_config_expected}));
         end
         if (s_axil_rready === 1'b1 && axil_r_owed) begin
           axil_r_owed = 0;
@@ -660,6 +678,9 @@
         axil_r_owed = 1;
         axil_r_address = s_axil_araddr;
         axil_r_expected = u_model.read_response(s_axil_araddr);
+        // the value before any write performed at the accepting edge
+        axil_r_config = s_axil_araddr[11:2] == REG_CONFIG[11:2];
+        axil_r_config_expected = u_model.config_held;
       end
     end
   end
@@ -817,14 +838,18 @@
   endtask
 
   // the engine may take updates again as soon as the write lands, ahead of B
-  task automatic set_drain(bit drain);
+  task automatic set_config(bit drain, bit no_prefetch);
     if (!drain)
       u_model.set_drain(0, 0);
-    write_register(REG_CONFIG, {31'd0, drain});
+    write_register(REG_CONFIG, {30'd0, no_prefetch, drain});
     if (drain)
       u_model.set_drain(1, b_presented_edge + 2);
   endtask
 
+  task automatic set_drain(bit drain);
+    set_config(drain, u_model.config_value[1]);
+  endtask
+
   task automatic check_counters();
     expect_register(REG_DROPPED, 32'(u_model.dropped_updates), "DROPPED_UPDATES");
     expect_register(REG_READ_ERRORS, 32'(u_model.read_errors), "READ_ERRORS");
@@ -869,6 +894,7 @@
   `include "orrville_hmb_tests.svh"
   `include "drain_case.svh"
   `include "slave_errors_case.svh"
+  `include "no_prefetch_case.svh"
 
   // watchdog
   initial begin
@@ -880,28 +906,47 @@
     $fatal(1, "watchdog");
   end
 
+  // +test=NAME, or several names joined by '+', each from both resets and
+  // the same seed, as if each were a run of its own
+  string test_list[$];
+
   initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
+    string text;
+    if (!$value$plusargs("test=%s", text))
+      text = "workload";
+    begin
+      int first;
+      first = 0;
+      for (int index = 0; index <= text.len(); index++)
+        if (index == text.len() || text.getc(index) == "+") begin
+          test_list.push_back(text.substr(first, index - 1));
+          first = index + 1;
+        end
+    end
     seed_value = 1;
     void'($value$plusargs("seed=%d", seed_value));
-    seed(seed_value);
-    $display("test %s seed %0d period %0.3f ns", test_name, seed_value, period_ns);
-    start_bench();
-    case (test_name)
-      "workload": test_workload();
-      "random": test_random();
-      "hazards": test_hazards();
-      "errors": test_errors();
-      "resets": test_resets();
-      "bist": test_bist();
-      "streams": test_streams();
-      "registers": test_registers();
-      "slave_errors": test_slave_errors();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
-    if (u_model.lookups.size() != 0)
-      fail($sformatf("%0d lookups without a response at the end", u_model.lookups.size()));
+    foreach (test_list[index]) begin
+      test_name = test_list[index];
+      seed(seed_value);
+      $display("test %s seed %0d period %0.3f ns", test_name, seed_value, period_ns);
+      start_bench();
+      case (test_name)
+        "workload": test_workload();
+        "random": test_random();
+        "hazards": test_hazards();
+        "errors": test_errors();
+        "resets": test_resets();
+        "bist": test_bist();
+        "streams": test_streams();
+        "registers": test_registers();
+        "slave_errors": test_slave_errors();
+        "no_prefetch": test_no_prefetch();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+      if (u_model.lookups.size() != 0)
+        fail($sformatf("%0d lookups without a response at the end", u_model.lookups.size()));
+    end
+    test_name = text;
     $display("test %s ended at cycle %0d: %0d lookups, %0d updates, %0d chunk reads, %0d line reads",
              test_name, cycle, u_model.lookups_accepted, u_model.updates_accepted,
              u_model.chunk_reads, u_model.line_reads);
--- a/tb/orrville_hmb_tests.svh
+++ b/tb/orrville_hmb_tests.svh
@@ -93,6 +93,11 @@
     longint hit_first;
     longint hit_count;
 
+    if ($test$plusargs("no_prefetch")) begin
+      workload_without_prefetch();
+      return;
+    end
+
     quiet_host();
     read_latency_min = 1000;
     read_latency_max = 1000;
@@ -1556,7 +1561,13 @@
     write_register(REG_CLAIM_AGE, 32'h0000_0040);
     expect_register(REG_CLAIM_AGE, 32'h40, "CLAIM_AGE");
     write_register(REG_CONFIG, 32'hFFFF_FFFF);
-    expect_register(REG_CONFIG, 32'h1, "CONFIG");
+    expect_register(REG_CONFIG, 32'h3, "CONFIG");
+    axil_write(REG_CONFIG, 32'h0, 4'b1110, done);
+    expect_register(REG_CONFIG, 32'h3, "CONFIG with strobes 1110");
+    axil_write(REG_CONFIG, 32'hFFFF_FFFE, 4'b0001, done);
+    expect_register(REG_CONFIG, 32'h2, "CONFIG.NO_PREFETCH alone");
+    axil_write(REG_CONFIG, 32'h0000_0001, 4'b0001, done);
+    expect_register(REG_CONFIG, 32'h1, "CONFIG.DRAIN alone");
     write_register(REG_CONFIG, 0);
 
     // read-only and unmapped addresses ignore writes
--- a/tb/slave_errors_case.svh
+++ b/tb/slave_errors_case.svh
@@ -136,7 +136,7 @@
 
   function automatic logic [31:0] field_mask(logic [11:0] address);
     case (address[11:2])
-      REG_CONFIG[11:2]: return 32'h0000_0001;
+      REG_CONFIG[11:2]: return 32'h0000_0003;
       REG_MAP_BASE_LO[11:2]: return 32'hFFFF_F000;
       default: return 32'hFFFF_FFFF;
     endcase
