  // stream generators
  bit streaming;
  int unsigned stream_lpn[4];
  int unsigned stream_stride[4];
  int update_every;

  task automatic run_streams();
    int turn;
    int since_update;
    turn = 0;
    since_update = 0;
    while (streaming) begin
      while (lookup_queue.size() < 8) begin
        lookup(stream_lpn[turn]);
        since_update++;
        if (update_every > 0 && since_update >= update_every && update_queue.size() == 0) begin
          update(stream_lpn[turn] + random_range(1, 600), random32());
          since_update = 0;
        end
        stream_lpn[turn] += stream_stride[turn];
        turn = (turn + 1) % 4;
      end
      wait_sample();
    end
  endtask

  function automatic int regions_fetched(longint unsigned base, longint unsigned spacing);
    bit seen[4];
    int count;
    foreach (chunk_fetches[address])
      for (int region = 0; region < 4; region++)
        if (address >= base + region * spacing && address < base + (region + 1) * spacing)
          seen[region] = 1;
    count = 0;
    foreach (seen[region])
      count += seen[region];
    return count;
  endfunction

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

  function automatic void quiet_host();
    read_latency_min = 20;
    read_latency_max = 60;
    beat_gap_percent = 0;
    read_interleave = 1;
    arready_percent = 100;
    awready_percent = 100;
    wready_percent = 100;
    b_delay_min = 1;
    b_delay_max = 10;
    lookup_valid_percent = 100;
    update_valid_percent = 100;
    response_ready_percent = 100;
  endfunction

  function automatic void busy_host();
    read_latency_min = 10;
    read_latency_max = 150;
    beat_gap_percent = 20;
    read_interleave = 1;
    arready_percent = 70;
    awready_percent = 70;
    wready_percent = 70;
    b_delay_min = 1;
    b_delay_max = 40;
    lookup_valid_percent = 80;
    update_valid_percent = 60;
    response_ready_percent = 75;
  endfunction

  // workload: four streams at a stride of 4 entries against 1 us of host
  // latency, then a phase of hits only, then updates mixed in
  task automatic test_workload();
    longint unsigned spacing;
    longint beats_before;
    longint window;
    real prefetch_rate;
    real hit_rate;
    longint hit_first;
    longint hit_count;

    quiet_host();
    read_latency_min = 1000;
    read_latency_max = 1000;
    read_interleave = 0;
    arready_percent = 90;
    awready_percent = 80;
    wready_percent = 80;
    b_delay_min = 5;
    b_delay_max = 40;
    enable(64'h0000_0012_3400_0000, 32'h0040_0000);

    spacing = 4 * 64'h1_0000;
    for (int s = 0; s < 4; s++) begin
      stream_lpn[s] = s * 32'h1_0000 + 32 * s;
      stream_stride[s] = 4;
    end
    update_every = 0;
    streaming = 1;
    fork
      run_streams();
    join_none

    // warm-up ends three host latencies after the fourth stream's first
    // chunk read, since its first round trip brings the window in and the
    // tracker fills over the second
    begin
      longint limit;
      limit = cycle + 40000;
      while (regions_fetched(current_base, spacing) < 4 && cycle < limit)
        wait_sample();
      if (cycle >= limit)
        fail("workload: four streams never prefetching");
    end
    wait_cycles(3 * 1100);
    beats_before = u_model.beats_accepted;
    window = 20000;
    wait_cycles(window);
    prefetch_rate = 16.0 * (u_model.beats_accepted - beats_before) / window;
    streaming = 0;
    wait_responses();

    // every window fills, then lookups at stride 1 inside the windows
    wait_reads_done(64, 10000);
    for (int s = 0; s < 4; s++)
      stream_lpn[s] = stream_lpn[s] - stream_stride[s] + 1;
    u_model.start_measure();
    for (int step = 0; step < 512; step++)
      for (int s = 0; s < 4; s++)
        lookup(stream_lpn[s] + step);
    for (int s = 0; s < 4; s++)
      stream_lpn[s] += 512;
    wait_responses();
    u_model.stop_measure();
    hit_count = u_model.measure_count;
    hit_first = u_model.measure_first;
    hit_rate = real'(hit_count) / real'(u_model.measure_last - hit_first + 1);
    if (u_model.latency_count != 2048)
      fail($sformatf("workload: %0d of 2048 hit latencies measured", u_model.latency_count));

    // updates mixed into the streams
    response_ready_percent = 90;
    for (int s = 0; s < 4; s++)
      stream_stride[s] = 4;
    update_every = 48;
    streaming = 1;
    fork
      run_streams();
    join_none
    wait_cycles(4000);
    streaming = 0;
    wait_responses();
    set_drain(1);
    wait_journal_empty();
    set_drain(0);
    check_counters();

    $display("FIGURE prefetch_bytes_per_cycle %0.3f", prefetch_rate);
    $display("FIGURE hit_lookups_per_cycle %0.3f", hit_rate);
    $display("FIGURE hit_latency_max_cycles %0d", u_model.latency_max);
    if (prefetch_rate < 15.75)
      fail($sformatf("prefetch_bytes_per_cycle %0.3f below 15.75", prefetch_rate));
    if (hit_rate < 1.0)
      fail($sformatf("hit_lookups_per_cycle %0.3f below 1.0", hit_rate));
    if (u_model.latency_max > 5)
      fail($sformatf("hit_latency_max_cycles %0d above 5", u_model.latency_max));
  endtask

  // random lookups and updates with backpressure everywhere
  task automatic test_random();
    int unsigned cursor[6];
    int unsigned stride[6];
    logic [63:0] base;
    logic [31:0] size;
    int operations;

    busy_host();
    base = {16'h0, 16'(random32()), 20'(random32()), 12'h000};
    size = random_range(30000, 90000);
    enable(base, size, random_range(32, 400));
    foreach (cursor[index]) begin
      cursor[index] = random_range(0, size - 1);
      stride[index] = random_range(1, 8);
    end
    stray_beats = 4;
    stray_b = 2;

    operations = 500;
    for (int operation = 0; operation < operations; operation++) begin
      int kind;
      int pick;
      int unsigned lpn;
      kind = random_range(0, 99);
      pick = random_range(0, 5);
      if (kind < 40) begin
        repeat (random_range(8, 40)) begin
          lookup(cursor[pick] % size);
          cursor[pick] += stride[pick];
        end
      end else if (kind < 52) begin
        lookup(random_range(0, size - 1));
      end else if (kind < 56) begin
        lookup(size + random_range(0, 5000));
      end else if (kind < 72) begin
        update((cursor[pick] + random_range(0, 700)) % size, random32());
      end else if (kind < 80) begin
        lpn = (cursor[pick] + random_range(0, 300)) % size;
        update(lpn, random32());
        wait_accepted();
        lookup(lpn);
        lookup(lpn ^ 1);
      end else if (kind < 84) begin
        lpn = (cursor[pick] + random_range(0, 300)) % size;
        update(lpn & ~32'd1, random32());
        update(lpn | 32'd1, random32());
        lookup(lpn & ~32'd1);
        lookup(lpn | 32'd1);
      end else if (kind < 87) begin
        update(size + random_range(0, 100000), random32());
      end else if (kind < 92) begin
        update(random_range(0, size - 1), random32());
      end else if (kind < 94) begin
        cursor[pick] = random_range(0, size - 1);
        stride[pick] = chance(80) ? random_range(1, 8) : random_range(9, 128);
      end else if (kind < 95) begin
        wait_responses();
        set_drain(1);
        wait_journal_empty();
        set_drain(0);
      end else if (kind < 96 && operation > operations / 2) begin
        // new window of the map at a new place
        wait_responses();
        disable_engine();
        settle();
        base = {16'h0, 16'(random32()), 20'(random32()), 12'h000};
        size = random_range(30000, 90000);
        enable(base, size, random_range(32, 400));
        foreach (cursor[index])
          cursor[index] = cursor[index] % size;
      end
      while (lookup_queue.size() > 48 || update_queue.size() > 8)
        wait_sample();
    end
    wait_responses(60000);
    set_drain(1);
    wait_journal_empty();
    set_drain(0);
    check_counters();
    disable_engine();
    settle();
  endtask

  // a stream at stride 1 from first, brought in and left to fill its window
  task automatic build_stream(int unsigned first, int count);
    for (int index = 0; index < count; index++)
      lookup(first + index);
    wait_responses();
    wait_reads_done(32, 10000);
  endtask

  task automatic test_hazards();
    int unsigned base_lpn;
    int unsigned lpn;
    int unsigned value;
    longint unsigned page_low;
    int errors_before;

    quiet_host();
    busy_host();
    lookup_valid_percent = 100;
    update_valid_percent = 100;
    response_ready_percent = 90;
    read_latency_min = 40;
    read_latency_max = 120;
    enable(64'h0000_0000_8000_0000, 32'h0010_0000);

    // R1 away from any window: update then lookup of the entry and its neighbour
    lpn = 32'h0004_1001;
    update(lpn, 32'hA1A1_0001);
    wait_accepted();
    lookup(lpn);
    lookup(lpn ^ 1);
    update(lpn + 1, 32'hA1A1_0002);
    update(lpn + 2, 32'hA1A1_0003);
    wait_accepted();
    lookup(lpn + 1);
    lookup(lpn + 2);
    lookup(lpn + 3);
    wait_responses();

    // R1 in a resident chunk
    base_lpn = 32'h0002_0000;
    build_stream(base_lpn, 300);
    for (int offset = 0; offset < 8; offset++) begin
      lpn = base_lpn + 310 + 4 * offset;
      update(lpn, 32'hB0B0_0000 + offset);
      if (offset[0])
        wait_accepted();
      lookup(lpn);
      lookup(lpn ^ 1);
      update(lpn ^ 1, 32'hB1B1_0000 + offset);
      update(lpn, 32'hB2B2_0000 + offset);
      lookup(lpn ^ 1);
      lookup(lpn);
      wait_responses();
    end

    // R3: updates of the page of the next chunk to prefetch, at each offset
    // from the lookup that moves the window
    base_lpn = 32'h0003_0000;
    build_stream(base_lpn, 130);
    for (int offset = 0; offset < 10; offset++) begin
      lookup(base_lpn + 128 * (offset + 1) + 5);
      repeat (offset) wait_sample();
      update(base_lpn + 128 * (offset + 16) + 3, 32'hC3C3_0000 + offset);
      update(base_lpn + 128 * (offset + 17) + 9, 32'hC4C4_0000 + offset);
      wait_responses();
      wait_reads_done(8, 10000);
    end
    for (int offset = 0; offset < 10; offset++) begin
      lookup(base_lpn + 128 * (offset + 16) + 3, 2);
      lookup(base_lpn + 128 * (offset + 17) + 9, 2);
    end
    wait_responses();

    // R5: two streams with adjacent windows
    base_lpn = 32'h0005_0000;
    for (int index = 0; index < 64; index++) begin
      lookup(base_lpn + index);
      lookup(base_lpn + 6 * 128 + index);
    end
    wait_responses();
    wait_reads_done(16, 10000);
    for (int index = 64; index < 1400; index += 3) begin
      lookup(base_lpn + index);
      lookup(base_lpn + 6 * 128 + index);
      if (index % 60 == 4) begin
        update(base_lpn + 6 * 128 - 1 - index / 60, random32());
        update(base_lpn + 6 * 128 + index / 60, random32());
        lookup(base_lpn + 6 * 128 - 1 - index / 60);
        lookup(base_lpn + 6 * 128 + index / 60);
      end
      if (lookup_queue.size() > 32)
        wait_accepted();
    end
    wait_responses();

    // a miss and an update of its page, taken in the same edge and then with
    // the update presented once the lookup is seen to be taken
    read_latency_min = 300;
    read_latency_max = 300;
    for (int variant = 0; variant < 6; variant++) begin
      lpn = 32'h0007_0000 + 4096 * variant + 17;
      lookup(lpn);
      // wait_responses returns at a clk edge, three quarters before a sample
      if (variant >= 3) begin
        #(period_ns * 0.75);
        while (!(lkup_req_valid && lkup_req_ready === 1'b1))
          wait_sample();
      end
      update(variant % 3 == 0 ? lpn : lpn + 40 * (variant % 3), 32'hD0D0_0000 + variant);
      wait_responses(3000);
      $display("hazards: miss and update of its page taken %0d edges apart",
               u_model.update_edge - u_model.last_lookup_edge);
      lookup(lpn, 2);
      lookup(lpn + 40 * (variant % 3), 2);
      wait_responses(3000);
    end
    read_latency_min = 40;
    read_latency_max = 120;

    // an update while its page waits for the B of its write-back
    lpn = 32'h0008_0010;
    page_low = (current_base + 4 * longint'(lpn)) & ~longint'(4095);
    add_fault(1, page_low, page_low + 4095, -1, OKAY, 0, 800);
    update(lpn, 32'hE0E0_0001);
    wait_accepted();
    wait_cycles(200);
    update(lpn, 32'hE0E0_0002);
    update(lpn + 1, 32'hE0E0_0003);
    wait_accepted();
    lookup(lpn);
    wait_responses();
    wait_journal_empty();
    faults.delete();
    disable_engine();
    settle();
    enable(current_base, current_size);
    lookup(lpn, 2);
    lookup(lpn + 1, 2);
    wait_responses();

    // the same with the entry held in a window
    base_lpn = 32'h0009_0000;
    build_stream(base_lpn, 200);
    lpn = base_lpn + 260;
    page_low = (current_base + 4 * longint'(lpn)) & ~longint'(4095);
    add_fault(1, page_low, page_low + 4095, -1, OKAY, 0, 800);
    update(lpn, 32'hE1E1_0001);
    wait_accepted();
    wait_cycles(200);
    update(lpn, 32'hE1E1_0002);
    wait_accepted();
    lookup(lpn, 2);
    wait_responses();
    wait_journal_empty();
    faults.delete();

    // disable, a new MAP_BASE and enable: the old windows must not answer
    disable_engine();
    settle();
    enable(64'h0000_0003_0000_0000, 32'h0010_0000);
    build_stream(base_lpn, 400);
    for (int index = 0; index < 64; index++)
      lookup(base_lpn + 400 + index, 2);
    wait_responses();

    // a failed prefetch and, later, a lookup in that chunk
    base_lpn = 32'h000A_0000;
    build_stream(base_lpn, 200);
    errors_before = u_model.read_errors;
    page_low = chunk_address(base_lpn + 128 * 17);
    add_fault(0, page_low, page_low, 31, SLVERR, 7, 0);
    for (int index = 200; index < 400; index++)
      lookup(base_lpn + index);
    wait_responses();
    wait_reads_done(16, 10000);
    if (u_model.read_errors != errors_before + 1)
      fail($sformatf("hazards: %0d failed prefetches seen, expected 1", u_model.read_errors - errors_before));
    faults.delete();

    // the failed chunk is empty afterwards: a lookup in it reads its own
    // line, unless a prefetch of the chunk was issued again meanwhile
    begin
      longint line_reads_before;
      line_reads_before = u_model.line_reads;
      for (int line = 0; line < 32; line++)
        lookup(base_lpn + 128 * 17 + 4 * line + line % 4, 2);
      wait_responses();
      if (chunk_fetches[page_low] == 1 && u_model.line_reads - line_reads_before < 32)
        fail($sformatf("hazards: %0d line reads for 32 lookups in a failed chunk",
                       u_model.line_reads - line_reads_before));
    end

    set_drain(1);
    wait_journal_empty();
    set_drain(0);
    check_counters();
    journal_limits();
    updates_into_fills();
    updates_during_bursts();
    write_through_meets_fill();
    map_across_carry();
    map_high_entries();
    disable_engine();
    settle();
  endtask

  // four streams at a stride of 4 keep every fill buffer busy while updates
  // write through just behind them, so fill writes meet read, merge and write
  // of the same macro
  task automatic updates_into_fills();
    int unsigned position[4];
    int unsigned target;

    disable_engine();
    settle();
    enable(current_base, current_size);
    read_interleave = 0;
    beat_gap_percent = 0;
    arready_percent = 100;
    for (int s = 0; s < 4; s++)
      position[s] = 32'h000D_0000 + 32'h0000_8000 * s + s;
    for (int index = 0; index < 64; index++)
      for (int s = 0; s < 4; s++)
        lookup(position[s] + 4 * index);
    wait_responses();
    wait_reads_done(16, 10000);
    for (int s = 0; s < 4; s++)
      position[s] += 4 * 64;
    for (int step = 0; step < 1600; step++) begin
      for (int s = 0; s < 4; s++) begin
        lookup(position[s]);
        if (step % 8 == 2 * s) begin
          target = position[s] - 4 * random_range(1, 24);
          update(target, random32());
          lookup(target);
          lookup(target ^ 1);
        end
        position[s] += 4;
      end
      if (lookup_queue.size() > 32)
        wait_accepted();
    end
    for (int index = 0; index < 160; index++)
      for (int s = 0; s < 4; s++)
        lookup(position[s] + 4 * index);
    wait_responses();
    read_interleave = 1;
    beat_gap_percent = 20;
    arready_percent = 70;
  endtask

  // one stream at a time: a lookup moves the window by one chunk, and while
  // that chunk's 32 beats arrive back to back, updates write through to
  // resident chunks of another page of the same ring. every entry of the new
  // chunk and both entries of every updated word are then read
  task automatic updates_during_bursts();
    int unsigned start;
    int unsigned target;
    int unsigned targets[$];
    longint unsigned fetched;

    disable_engine();
    settle();
    enable(current_base, current_size);
    read_interleave = 0;
    beat_gap_percent = 0;
    arready_percent = 100;
    read_latency_min = 60;
    read_latency_max = 60;
    for (int s = 0; s < 4; s++) begin
      start = 32'h0004_0000 + 32'h0000_4000 * s;
      build_stream(start, 256);
      for (int round = 0; round < 8; round++) begin
        fetched = chunk_address(start + 128 * (17 + round));
        lookup(start + 128 * (2 + round) + 1);
        for (int wait_count = 0; wait_count < 2000 && !chunk_fetches.exists(fetched); wait_count++)
          wait_sample();
        if (!chunk_fetches.exists(fetched))
          fail($sformatf("hazards: chunk at %h not prefetched after the window moved", fetched));
        targets.delete();
        for (int index = 0; index < 24; index++) begin
          target = start + 128 * (3 + round + index % 4) + random_range(0, 127);
          targets.push_back(target);
          update(target, random32());
        end
        wait_accepted();
        foreach (targets[index]) begin
          lookup(targets[index]);
          lookup(targets[index] ^ 1);
        end
        for (int entry = 0; entry < 128; entry++)
          lookup(start + 128 * (17 + round) + entry);
        wait_responses();
      end
    end
    read_interleave = 1;
    beat_gap_percent = 20;
    arready_percent = 70;
    read_latency_min = 40;
    read_latency_max = 120;
  endtask

  // each ring in turn, each macro of it in turn: the window moves by one
  // chunk, and while that chunk arrives in back-to-back beats, updates write
  // through to one macro of the same ring every nine cycles or so, so that
  // merge cycles of both parities fall on fill halves offered to that macro.
  // the updated words and every entry of the new chunk are then read
  task automatic write_through_meets_fill();
    int unsigned start[4];
    int unsigned head[4];
    int unsigned target;
    int unsigned targets[$];
    longint unsigned fetched;

    disable_engine();
    settle();
    enable(current_base, current_size);
    read_interleave = 0;
    beat_gap_percent = 0;
    arready_percent = 100;
    read_latency_min = 40;
    read_latency_max = 40;

    // a fresh enable leaves every stream free, so the four streams are
    // claimed into rings 0 to 3 in this order
    for (int s = 0; s < 4; s++) begin
      start[s] = 32'h000F_0000 + 32'h0000_3000 * s;
      build_stream(start[s], 256);
      head[s] = 1;
    end

    for (int s = 0; s < 4; s++) begin
      for (int macro = 0; macro < 4; macro++) begin
        fetched = chunk_address(start[s] + 128 * (head[s] + 16));
        lookup(start[s] + 128 * (head[s] + 1) + 1);
        for (int wait_count = 0; wait_count < 2000 && !chunk_fetches.exists(fetched); wait_count++)
          wait_sample();
        if (!chunk_fetches.exists(fetched))
          fail($sformatf("hazards: chunk at %h not prefetched after the window moved", fetched));

        // lpn[2] selects the bank and lpn[1] the half, so the words below
        // all lie in one macro. their chunks rise, so that the lookups
        // after them never fall behind the window they move
        targets.delete();
        for (int index = 0; index < 12; index++) begin
          target = start[s] + 128 * (head[s] + 2 + index / 2) + 8 * random_range(0, 15)
                   + 2 * macro + random_range(0, 1);
          targets.push_back(target);
          update(target, random32());
        end
        wait_accepted();
        foreach (targets[index]) begin
          lookup(targets[index], 2);
          lookup(targets[index] ^ 1, 2);
        end
        for (int entry = 0; entry < 128; entry++)
          lookup(start[s] + 128 * (head[s] + 16) + entry, 2);
        wait_responses();
        wait_reads_done(16, 10000);
        head[s] += 16;
      end
    end
    read_interleave = 1;
    beat_gap_percent = 20;
    arready_percent = 70;
    read_latency_min = 40;
    read_latency_max = 120;
  endtask

  // an update that cannot append may wait at the port or in the pipeline,
  // and in the pipeline it holds both readies low
  task automatic update_held(int cycles, input string what);
    wait_cycles(cycles);
    wait_sample();
    if (update_queue.size() == 0 && (lkup_req_ready !== 1'b0 || upd_req_ready !== 1'b0))
      fail($sformatf("hazards: ready high behind an update %s", what));
  endtask

  // with no write accepted, deltas stay in their slots. each slot in turn
  // must hold back a read of its page, 16 pages fill the page table and 32
  // deltas fill one slot, and the next update must wait
  task automatic journal_limits();
    int unsigned first;

    first = 32'h000B_0000;
    awready_percent = 0;
    wready_percent = 0;
    for (int last = 0; last < 16; last++) begin
      for (int page = 0; page <= last; page++)
        update(first + 1024 * page + 3 * page, 32'h5A00_0000 + 32 * last + page);
      wait_accepted(2000);
      lookup(first + 1024 * last + 200);
      wait_cycles(150);
      awready_percent = 100;
      wready_percent = 100;
      wait_responses(3000);
      wait_journal_empty();
      awready_percent = 0;
      wready_percent = 0;
    end
    for (int page = 0; page < 16; page++)
      update(first + 1024 * page + 3 * page, 32'h6A00_0000 + page);
    wait_accepted(2000);
    update(first + 1024 * 16 + 7, 32'h6A00_0010);
    update_held(300, "for a seventeenth page while 16 slots hold deltas");
    awready_percent = 100;
    wready_percent = 100;
    wait_accepted(3000);
    wait_journal_empty();
    for (int page = 0; page <= 16; page++)
      lookup(first + 1024 * page + (page == 16 ? 7 : 3 * page), 2);
    wait_responses();

    first = 32'h000C_8000;
    awready_percent = 0;
    wready_percent = 0;
    for (int index = 0; index < 32; index++)
      update(first + 5 * index, 32'h6B00_0000 + index);
    wait_accepted(3000);
    update(first + 999, 32'h6B00_0020);
    update_held(300, "into a slot that holds 32 deltas");
    awready_percent = 100;
    wready_percent = 100;
    wait_accepted(3000);
    wait_journal_empty();
    for (int index = 0; index < 32; index += 3)
      lookup(first + 5 * index, 2);
    lookup(first + 999, 2);
    wait_responses();
  endtask

  // a map that crosses a 16 GB boundary of host memory, so the page sum
  // carries into the upper address bits of reads and writes
  task automatic map_across_carry();
    logic [63:0] base;
    int unsigned boundary;

    disable_engine();
    settle();
    base = 64'h0000_0013_FFFF_8000;
    boundary = 32'h2000;
    enable(base, 32'h0000_3FDB);
    build_stream(boundary - 300, 600);
    for (int index = 0; index < 8; index++) begin
      update(boundary - 4 + index, 32'h7C00_0000 + index);
      update(boundary + 700 + 129 * index, 32'h7D00_0000 + index);
      update(boundary - 700 - 131 * index, 32'h7E00_0000 + index);
    end
    wait_accepted();
    for (int index = 0; index < 8; index++) begin
      lookup(boundary - 4 + index, 2);
      lookup(boundary + 700 + 129 * index, 2);
      lookup(boundary + 701 + 129 * index, 2);
    end
    wait_responses();
    set_drain(1);
    wait_journal_empty();
    set_drain(0);

    // prefetch stops at the last chunk, which the map only partly covers
    lookup(boundary + 32'h2000 - 37, 1);
    build_stream(boundary + 32'h2000 - 37 - 700, 600);
    for (int index = 600; index < 700; index++)
      lookup(boundary + 32'h2000 - 37 - 700 + index);
    lookup(boundary + 32'h2000 - 36, 1);
    wait_responses();
    wait_reads_done(16, 10000);
  endtask

  // a map of nearly 2^32 entries, with lookups and updates whose upper LPN
  // bits are set
  task automatic map_high_entries();
    int unsigned entries[8];

    disable_engine();
    settle();
    enable(64'h0000_0200_0000_0000, 32'hFFFF_FF80);
    entries = '{32'h1000_0005, 32'h2000_0409, 32'h4000_0813, 32'h8000_0C27,
                32'hF123_4567, 32'h9876_5432, 32'hFFFF_FF7F, 32'h7FFF_FC01};
    foreach (entries[index])
      lookup(entries[index]);
    lookup(32'hFFFF_FF80, 1);
    lookup(32'hFFFF_FFFF, 1);
    build_stream(32'hE000_0000, 300);
    foreach (entries[index])
      update(entries[index], 32'h8E00_0000 + index);
    update(32'hE000_0000 + 77, 32'h8F00_0000);
    update(32'hFFFF_FF80, 32'h8F00_0001);
    wait_accepted();
    foreach (entries[index])
      lookup(entries[index], 2);
    lookup(32'hE000_0000 + 77, 2);
    wait_responses();
    set_drain(1);
    wait_journal_empty();
    set_drain(0);
    foreach (entries[index])
      lookup(entries[index], 2);
    wait_responses();
    check_counters();
  endtask

  // read POISON, expect one slot and release it
  task automatic release_poisoned(longint unsigned page);
    logic [31:0] poison;
    int slot;
    read_register(REG_POISON, poison);
    slot = -1;
    for (int index = 0; index < 16; index++)
      if (poison[index])
        slot = index;
    if ($countones(poison) != 1) begin
      fail($sformatf("POISON reads %h, expected one slot", poison));
      if (slot < 0)
        return;
    end
    write_register(REG_RELEASE, 32'h100 | slot);
    u_model.release_page(page);
    wait_cycles(8);
    expect_register(REG_POISON, 32'h0, "POISON after RELEASE");
  endtask

  task automatic wait_poison(int timeout);
    logic [31:0] poison;
    longint limit;
    limit = cycle + timeout;
    forever begin
      read_register(REG_POISON, poison);
      if (poison != 0)
        return;
      if (cycle > limit) begin
        fail("errors: no slot poisoned after a failed write");
        return;
      end
      wait_cycles(16);
    end
  endtask

  task automatic test_errors();
    int unsigned lpn;
    int unsigned base_lpn;
    longint unsigned low;
    logic [1:0] responses[2];
    longint errors_before;

    quiet_host();
    response_ready_percent = 80;
    arready_percent = 80;
    awready_percent = 80;
    wready_percent = 80;
    read_latency_min = 200;
    read_latency_max = 200;
    enable(64'h0000_0001_4000_0000, 32'h0010_0000);
    responses[0] = SLVERR;
    responses[1] = DECERR;

    for (int variant = 0; variant < 2; variant++) begin

      // line read fails with a lookup waiting and an update behind it
      lpn = 32'h0001_0000 + variant * 32'h4000 + 77;
      low = chunk_address(lpn) + ((4 * lpn) & 32'h1F0);
      add_fault(0, low, low, 0, responses[variant], 0, 0);
      lookup(lpn, 1);
      update(lpn + 1, 32'hF100_0000 + variant);
      wait_responses();
      lookup(lpn, 2);
      lookup(lpn + 1, 2);
      wait_responses();
      faults.delete();

      // prefetch fails with a lookup waiting on it and an update of its chunk
      base_lpn = 32'h0002_0000 + variant * 32'h8000;
      build_stream(base_lpn, 200);
      low = chunk_address(base_lpn + 128 * 17);
      add_fault(0, low, low, 31, responses[variant], variant == 0 ? 31 : 0, 0);
      for (int index = 200; index < 300; index++)
        lookup(base_lpn + index);
      wait_accepted();
      begin
        longint limit;
        limit = cycle + 5000;
        while (!chunk_fetches.exists(low) && cycle < limit)
          wait_sample();
        if (!chunk_fetches.exists(low))
          fail("errors: prefetch of the faulty chunk never issued");
      end
      // the read takes 200 cycles, so the lookup is taken while it is in
      // flight; the update goes in behind it, since an update taken first
      // would hold the pipeline until the read ends
      errors_before = u_model.read_errors;
      lookup(base_lpn + 128 * 17 + 2, 1);
      wait_accepted();
      if (u_model.read_errors != errors_before)
        fail("errors: lookup taken after the faulty prefetch ended");
      update(base_lpn + 128 * 17 + 3, 32'hF200_0000 + variant);
      wait_responses();
      faults.delete();
      lookup(base_lpn + 128 * 17 + 3, 2);
      lookup(base_lpn + 128 * 17 + 4, 2);
      wait_responses();

      // write fails with a lookup of its page waiting for the B
      lpn = 32'h0006_0000 + variant * 32'h4000 + 5;
      low = (current_base + 4 * longint'(lpn)) & ~longint'(4095);
      add_fault(1, low, low + 4095, -1, responses[variant], 0, 150);
      update(lpn, 32'hF300_0000 + variant);
      wait_accepted();
      lookup(lpn + 8, 1);
      wait_responses();
      wait_poison(3000);
      lookup(lpn, 1);
      lookup(lpn + 300, 1);
      update(lpn + 2, 32'hF400_0000 + variant);
      wait_responses();
      begin
        logic [31:0] status;
        read_register(REG_STATUS, status);
        if (status & STATUS_JOURNAL_EMPTY)
          fail("errors: JOURNAL_EMPTY with a poisoned slot");
      end
      release_poisoned(low >> 12);
      faults.delete();
      lookup(lpn, 2);
      lookup(lpn + 2, 2);
      wait_responses();
      wait_journal_empty();
    end

    // stray read beats and B responses are ignored
    stray_beats = 6;
    stray_b = 3;
    for (int index = 0; index < 200; index++) begin
      lookup(32'h000C_0000 + 37 * index);
      if (index % 10 == 0)
        update(32'h000C_0000 + 37 * index + 1, random32());
    end
    wait_responses();

    // out-of-range lookups and updates
    for (int index = 0; index < 10; index++) begin
      lookup(32'h0010_0000 + index * 1000, 1);
      update(32'h0010_0000 + index * 77, random32());
    end
    lookup(32'hFFFF_FFFF, 1);
    update(32'hFFFF_FFFF, 1);
    wait_responses();
    set_drain(1);
    wait_journal_empty();
    set_drain(0);
    check_counters();
    if (u_model.read_errors != 4 || u_model.write_errors != 2 || u_model.dropped_updates != 11)
      fail($sformatf("errors: %0d read errors, %0d write errors, %0d dropped updates seen",
                     u_model.read_errors, u_model.write_errors, u_model.dropped_updates));
    disable_engine();
    settle();
    failed_windows();
  endtask

  // four streams whose first 16 prefetches all fail on beat 5, so every
  // chunk slot of every ring sees a failed read. each chunk is then empty,
  // and a lookup in beat 5 of each must read its own line
  task automatic failed_windows();
    int unsigned first;
    longint unsigned low;
    longint errors_before;

    enable(64'h0000_0001_4000_0000, 32'h0010_0000);
    for (int s = 0; s < 4; s++) begin
      first = 32'h0008_0000 + 32'h0000_4000 * s;
      for (int chunk = 1; chunk <= 16; chunk++) begin
        low = chunk_address(first + 128 * chunk);
        add_fault(0, low, low, 31, SLVERR, 5, 0);
      end
      errors_before = u_model.read_errors;
      lookup(first + 21);
      lookup(first + 128 + 21);
      wait_responses();
      wait_reads_done(16, 10000);
      $display("errors: stream %0d, %0d of 16 prefetches failed", s, u_model.read_errors - errors_before);
      for (int chunk = 1; chunk <= 16; chunk++)
        lookup(first + 128 * chunk + 20 + chunk % 4, 2);
      wait_responses();
    end
    faults.delete();
    check_counters();
    disable_engine();
    settle();
  endtask

  // traffic that keeps running across resets
  bit traffic_on;

  task automatic run_traffic();
    int unsigned cursor;
    cursor = random_range(0, 200000);
    while (traffic_on) begin
      if (rst_n === 1'b1 && lookup_queue.size() < 6) begin
        repeat (4) begin
          lookup(cursor);
          cursor += 3;
        end
        if (chance(40))
          lookup(random_range(0, 300000));
        if (chance(50) && update_queue.size() < 2)
          update(cursor + random_range(0, 400), random32());
      end
      wait_sample();
    end
  endtask

  task automatic expect_after_core_reset();
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_JOURNAL_EMPTY, "STATUS after core reset");
    expect_register(REG_DROPPED, 0, "DROPPED_UPDATES after core reset");
    expect_register(REG_READ_ERRORS, 0, "READ_ERRORS after core reset");
    expect_register(REG_WRITE_ERRORS, 0, "WRITE_ERRORS after core reset");
    expect_register(REG_BIST_STATUS, 0, "BIST_STATUS after core reset");
  endtask

  task automatic test_resets();
    logic [63:0] base;
    logic [31:0] data;
    bit done;

    busy_host();
    lookup_valid_percent = 90;
    base = 64'h0000_0020_0010_0000;
    enable(base, 32'h0008_0000);

    // core reset alone in mid-traffic, at its minimum length, at both phases
    // of cfg_clk; a lookup waits in the first cycle after it
    for (int round = 0; round < 4; round++) begin
      traffic_on = 1;
      fork
        run_traffic();
      join_none
      wait_cycles(random_range(300, 900));
      if (round == 3)
        add_fault(1, 0, 64'hFFFF_FFFF_FFFF_FFFF, -1, OKAY, 0, 400);
      core_reset(round < 2 ? 8 : random_range(8, 12), round % 2);
      traffic_on = 0;
      faults.delete();
      lookup(12345);
      lookup(67);
      wait_cycles(40);
      if (lookup_queue.size() != 2)
        fail("resets: lookup taken after a core reset before ENABLE");
      expect_register(REG_MAP_BASE_LO, base[31:0], "MAP_BASE_LO kept over a core reset");
      expect_after_core_reset();
      enable(base, 32'h0008_0000);
      wait_responses();
    end

    // configuration reset alone: the engine keeps running on its copy, and
    // the slave takes a read presented in the first cycle after it
    for (int round = 0; round < 3; round++) begin
      traffic_on = 1;
      fork
        run_traffic();
      join_none
      wait_cycles(random_range(200, 600));
      cfg_reset(round == 0 ? 4 : random_range(4, 7));
      read_register(REG_ID, data);
      if (data !== 32'h484D_4201)
        fail($sformatf("resets: ID reads %h in the first access after a configuration reset", data));
      expect_register(REG_MAP_BASE_LO, 0, "MAP_BASE_LO after configuration reset");
      expect_register(REG_CLAIM_AGE, 256, "CLAIM_AGE after configuration reset");
      wait_cycles(random_range(200, 600));
      traffic_on = 0;
      wait_responses();
      wait_status(STATUS_ENABLED, STATUS_ENABLED, 100, "engine stopped by a configuration reset");
    end
    set_drain(1);
    wait_journal_empty();
    set_drain(0);
    check_counters();

    // configuration reset during AXI4-Lite transfers
    for (int offset = 0; offset < 6; offset++) begin
      fork
        begin
          axil_write(REG_MAP_SIZE, 32'h1234_0000 + offset, 4'hF, done);
        end
        begin
          repeat (offset) @(posedge cfg_clk);
          cfg_reset(4);
        end
      join
      wait_cycles(2);
      expect_register(REG_MAP_SIZE, 0, "MAP_SIZE after a configuration reset during its write");
      fork
        begin
          axil_read(REG_CLAIM_AGE, data, done);
        end
        begin
          repeat (offset) @(posedge cfg_clk);
          cfg_reset(4);
        end
      join
      wait_cycles(2);
      expect_register(REG_CLAIM_AGE, 256, "CLAIM_AGE after a configuration reset during a read");
    end

    // core reset during an AXI4-Lite write, which still completes
    for (int offset = 0; offset < 4; offset++) begin
      fork
        write_register(REG_MAP_SIZE, 32'h0008_0000 + offset);
        begin
          wait_cycles(offset);
          core_reset(8, offset % 2);
        end
      join
      wait_cycles(20);
      expect_register(REG_MAP_SIZE, 32'h0008_0000 + offset, "MAP_SIZE written during a core reset");
    end

    // both resets together at their minimum lengths, in traffic
    enable(base, 32'h0008_0000);
    traffic_on = 1;
    fork
      run_traffic();
    join_none
    wait_cycles(500);
    both_resets(4);
    traffic_on = 0;
    wait_cycles(2);
    read_register(REG_ID, data);
    if (data !== 32'h484D_4201)
      fail($sformatf("resets: ID reads %h after both resets", data));
    expect_register(REG_MAP_BASE_LO, 0, "MAP_BASE_LO after both resets");
    expect_after_core_reset();

    // a core reset with deltas not yet written back loses them
    enable(base, 32'h0008_0000);
    add_fault(1, 0, 64'hFFFF_FFFF_FFFF_FFFF, -1, OKAY, 0, 2000);
    for (int index = 0; index < 6; index++)
      update(5000 + 131 * index, random32());
    wait_accepted();
    wait_cycles(100);
    core_reset(8, 0);
    faults.delete();
    enable(base, 32'h0008_0000);
    for (int index = 0; index < 6; index++)
      lookup(5000 + 131 * index, 2);
    wait_responses();
    disable_engine();
    settle();
  endtask

  // expected bist_fail from +sram_stuck: u_ringS/u_collar_bBhH or
  // u_journal/u_collar_N, with '/' or '.' between the names
  function automatic int stuck_index(string path);
    for (int first = 0; first + 18 <= path.len(); first++) begin
      if (path.substr(first, first + 5) == "u_ring" && path.substr(first + 8, first + 16) == "u_collar_")
        return 4 * (path.getc(first + 6) - "0") + 2 * (path.getc(first + 18) - "0")
               + (path.getc(first + 20) - "0");
    end
    for (int first = 0; first + 19 <= path.len(); first++)
      if (path.substr(first, first + 8) == "u_journal" && path.substr(first + 10, first + 18) == "u_collar_")
        return 16 + (path.getc(first + 19) - "0");
    return -1;
  endfunction

  task automatic run_bist(logic [17:0] expected_fail, bit report);
    longint start;
    longint measured;
    logic [31:0] data;
    bit done_seen;

    write_register(REG_CTRL, CTRL_BIST_START);
    start = b_presented_edge;
    done_seen = 0;
    while (!done_seen && cycle < start + 20000) begin
      wait_sample();
      if (bist_done === 1'b1 && cycle + 1 > start + 4)
        done_seen = 1;
    end
    measured = cycle + 1 - start;
    if (!done_seen) begin
      fail("bist: bist_done not raised within 20,000 cycles");
      return;
    end
    $display("bist: bist_done seen %0d cycles after the B of BIST_START", measured);
    read_register(REG_BIST_CYCLES, data);
    if (report)
      $display("FIGURE bist_cycles %0d", data);
    if (data >= BIST_CYCLES_LIMIT || data == 0 || data > measured)
      fail($sformatf("bist: BIST_CYCLES %0d, bist_done seen after %0d", data, measured));
    expect_register(REG_BIST_STATUS, expected_fail == 0 ? 32'h6 : 32'h2, "BIST_STATUS after a run");
    expect_register(REG_BIST_FAIL, 32'(expected_fail), "BIST_FAIL after a run");
    if (bist_fail !== expected_fail)
      fail($sformatf("bist: bist_fail %h, expected %h", bist_fail, expected_fail));
    if (bist_done !== 1'b1)
      fail("bist: bist_done fell");
  endtask

  task automatic test_bist();
    string stuck;
    logic [17:0] expected_fail;
    int index;
    logic [31:0] status;
    longint unsigned low;

    quiet_host();
    expected_fail = '0;
    if ($value$plusargs("sram_stuck=%s", stuck)) begin
      index = stuck_index(stuck);
      if (index < 0) begin
        fail($sformatf("bist: no macro named in +sram_stuck=%s", stuck));
        return;
      end
      expected_fail[index] = 1'b1;
      $display("bist: macro %0d bit 0 stuck at 1", index);
    end
    if ($value$plusargs("sram_stuck0=%s", stuck)) begin
      index = stuck_index(stuck);
      if (index < 0) begin
        fail($sformatf("bist: no macro named in +sram_stuck0=%s", stuck));
        return;
      end
      expected_fail[index] = 1'b1;
      $display("bist: macro %0d bit 1 stuck at 0", index);
    end
    if (bist_done !== 1'b0 || bist_fail !== '0)
      fail("bist: outputs not clear after reset");
    run_bist(expected_fail, 1);
    if (expected_fail != 0)
      return;

    // ENABLE is refused while BIST runs, CLEAR clears the refusal
    write_register(REG_CTRL, CTRL_BIST_START);
    if (bist_done !== 1'b0)
      fail("bist: bist_done still high after BIST_START");
    write_register(REG_CTRL, CTRL_ENABLE);
    read_register(REG_STATUS, status);
    if ((status & (STATUS_ENABLED | STATUS_BIST_RUNNING | STATUS_ENABLE_REFUSED))
        != (STATUS_BIST_RUNNING | STATUS_ENABLE_REFUSED))
      fail($sformatf("bist: STATUS %h after ENABLE during BIST", status));
    write_register(REG_CTRL, CTRL_CLEAR);
    wait_cycles(8);
    read_register(REG_STATUS, status);
    if (status & (STATUS_ENABLE_REFUSED | STATUS_BIST_REFUSED))
      fail($sformatf("bist: STATUS %h after CLEAR", status));
    wait_status(STATUS_BIST_RUNNING, 0, 8000, "BIST still running");
    expect_register(REG_BIST_STATUS, 32'h6, "BIST_STATUS after the second run");

    // ENABLE written together with BIST_START is refused, and BIST runs alone
    write_register(REG_CTRL, CTRL_ENABLE | CTRL_BIST_START);
    read_register(REG_STATUS, status);
    if ((status & (STATUS_ENABLED | STATUS_BIST_RUNNING | STATUS_ENABLE_REFUSED | STATUS_BIST_REFUSED))
        != (STATUS_BIST_RUNNING | STATUS_ENABLE_REFUSED))
      fail($sformatf("bist: STATUS %h after ENABLE with BIST_START", status));
    if (lkup_req_ready === 1'b1)
      fail("bist: lookups accepted while BIST runs");
    wait_status(STATUS_BIST_RUNNING, 0, 8000, "BIST still running");
    expect_register(REG_BIST_STATUS, 32'h6, "BIST_STATUS after the run started with ENABLE");
    read_register(REG_STATUS, status);
    if (status & STATUS_ENABLED)
      fail($sformatf("bist: STATUS %h, enabled after a run started with ENABLE", status));
    write_register(REG_CTRL, CTRL_CLEAR);
    wait_cycles(8);

    // the windows hold no march pattern afterwards
    enable(64'h0000_0000_1000_0000, 32'h0004_0000);
    build_stream(1000, 600);
    for (int entry = 0; entry < 256; entry++)
      lookup(1600 + entry, 2);
    wait_responses();

    // BIST refused while enabled
    write_register(REG_CTRL, CTRL_BIST_START);
    read_register(REG_STATUS, status);
    if ((status & (STATUS_BIST_RUNNING | STATUS_BIST_REFUSED | STATUS_ENABLED))
        != (STATUS_BIST_REFUSED | STATUS_ENABLED))
      fail($sformatf("bist: STATUS %h after BIST_START while enabled", status));
    write_register(REG_CTRL, CTRL_CLEAR);

    // BIST refused while disabled with a read outstanding
    read_latency_min = 3000;
    read_latency_max = 3000;
    lookup(40000, 2);
    wait_accepted();
    disable_engine();
    write_register(REG_CTRL, CTRL_BIST_START);
    read_register(REG_STATUS, status);
    if ((status & (STATUS_IDLE | STATUS_BIST_RUNNING | STATUS_BIST_REFUSED)) != STATUS_BIST_REFUSED)
      fail($sformatf("bist: STATUS %h after BIST_START with a read outstanding", status));
    write_register(REG_CTRL, CTRL_CLEAR);
    wait_responses();
    settle();
    read_latency_min = 20;
    read_latency_max = 60;

    // BIST refused while a poisoned slot holds deltas
    enable(64'h0000_0000_1000_0000, 32'h0004_0000);
    low = 64'h0000_0000_1000_0000 + 4 * 20000;
    low = low & ~longint'(4095);
    add_fault(1, low, low + 4095, -1, SLVERR, 0, 0);
    update(20000, 32'h5EED_0001);
    wait_accepted();
    wait_poison(2000);
    faults.delete();
    disable_engine();
    wait_status(STATUS_IDLE, STATUS_IDLE, 2000, "idle with a poisoned slot");
    write_register(REG_CTRL, CTRL_BIST_START);
    read_register(REG_STATUS, status);
    if ((status & (STATUS_JOURNAL_EMPTY | STATUS_BIST_RUNNING | STATUS_BIST_REFUSED)) != STATUS_BIST_REFUSED)
      fail($sformatf("bist: STATUS %h after BIST_START with a poisoned slot", status));
    release_poisoned(low >> 12);
    write_register(REG_CTRL, CTRL_CLEAR);
    settle();

    // a core reset clears the results
    run_bist('0, 0);
    core_reset(8, 1);
    wait_cycles(4);
    if (bist_done !== 1'b0 || bist_fail !== '0)
      fail("bist: results kept over a core reset");
    expect_register(REG_BIST_STATUS, 0, "BIST_STATUS after core reset");
  endtask

  // the random lookups land in even chunks never used before, far from the
  // streams, so no two of them can confirm a stream and no live stream is
  // claimed away. each stream then fetches every chunk of its run once, and
  // the bound on chunks fetched again while their stream is live is zero
  task automatic test_streams();
    int unsigned first[4];
    int unsigned random_chunk;
    int refetched;
    int turn;
    int total;

    quiet_host();
    busy_host();
    read_latency_min = 120;
    read_latency_max = 180;
    response_ready_percent = 90;
    lookup_valid_percent = 100;
    enable(64'h0000_0000_4000_0000, 32'h0040_0000);
    for (int s = 0; s < 4; s++) begin
      first[s] = 32'h0001_0000 * (s + 1);
      stream_lpn[s] = first[s];
      stream_stride[s] = s == 3 ? 5 : s + 1;
    end
    random_chunk = 32'h0000_6000;
    turn = 0;
    total = 0;
    for (int index = 0; index < 2400; index++) begin
      if (index % 16 == 15) begin
        lookup(random_chunk * 128 + random_range(0, 127));
        random_chunk += 2 * random_range(1, 10);
      end else begin
        lookup(stream_lpn[turn]);
        stream_lpn[turn] += stream_stride[turn];
        turn = (turn + 1) % 4;
      end
      if (index % 200 == 100)
        update(stream_lpn[turn] + 100, random32());
      if (lookup_queue.size() > 24)
        wait_accepted();
    end
    wait_responses();
    refetched = 0;
    foreach (chunk_fetches[address])
      for (int s = 0; s < 4; s++)
        if (address >= chunk_address(first[s]) && address <= chunk_address(stream_lpn[s])
            && chunk_fetches[address] > 1)
          refetched += chunk_fetches[address] - 1;
    $display("streams: %0d chunks fetched, %0d fetched again while their stream was live (bound 0)",
             chunk_fetches.num(), refetched);
    if (refetched > 0)
      fail($sformatf("streams: %0d chunks fetched again", refetched));
    aged_claim();
    claim_with_reads_in_flight();
    claim_far_above_window();
    drain_race();
    set_drain(1);
    wait_journal_empty();
    set_drain(0);
    disable_engine();
    settle();
  endtask

  // the first two streams stop for longer than CLAIM_AGE while the other two
  // go on, so a new stream must be claimed in place of an old one
  task automatic aged_claim();
    int unsigned fresh;
    int chunk_reads;
    longint unsigned low;

    for (int round = 0; round < 300; round++)
      for (int s = 2; s < 4; s++) begin
        lookup(stream_lpn[s]);
        stream_lpn[s] += stream_stride[s];
        if (lookup_queue.size() > 24)
          wait_accepted();
      end
    wait_responses();
    fresh = 32'h0020_0000;
    for (int round = 0; round < 600; round++) begin
      lookup(fresh + round);
      for (int s = 2; s < 4; s++) begin
        lookup(stream_lpn[s]);
        stream_lpn[s] += stream_stride[s];
      end
      if (lookup_queue.size() > 24)
        wait_accepted();
    end
    wait_responses();
    low = chunk_address(fresh);
    chunk_reads = 0;
    foreach (chunk_fetches[address])
      if (address >= low && address < low + 4 * 600 + 512 * 16)
        chunk_reads++;
    $display("streams: %0d chunks fetched for a stream started after two others aged", chunk_reads);
    if (chunk_reads == 0)
      fail("streams: no stream claimed while two streams had no hit for CLAIM_AGE cycles");
  endtask

  // a stream is claimed while its victim still has prefetches in flight,
  // which the host holds back. the new window must issue no 512-byte read
  // before the last beat of the held reads, and the ring slots that those
  // reads were bound for must then answer with the new window's entries
  task automatic claim_with_reads_in_flight();
    int unsigned first[4];
    int unsigned fresh;
    longint unsigned fresh_low;
    longint unsigned fresh_high;
    longint first_fresh_read;
    longint limit;
    int held;
    int early;

    disable_engine();
    settle();
    quiet_host();
    read_latency_min = 40;
    read_latency_max = 80;
    enable(current_base, current_size, 256);

    // streams 0 to 3 take rings 0 to 3, each with a full window
    for (int s = 0; s < 4; s++) begin
      first[s] = 32'h0030_0000 + 32'h0001_0000 * s;
      build_stream(first[s], 256);
    end

    // stream 0 moves its window by four chunks, and the host keeps back the
    // four prefetches that follow, bound for ring slots 1 to 4
    hold_low = chunk_address(first[0]);
    hold_high = chunk_address(first[0] + 32'h0000_FFFF);
    hold_last_beat = -1;
    hold_reads = 1;
    lookup(first[0] + 128 * 5 + 3);
    wait_responses();
    limit = cycle + 2000;
    held = 0;
    while (held < 4 && cycle < limit) begin
      wait_sample();
      held = 0;
      for (int chunk = 17; chunk <= 20; chunk++)
        held += chunk_fetches.exists(chunk_address(first[0] + 128 * chunk));
    end
    if (held < 4)
      fail($sformatf("streams: %0d of 4 prefetches issued after the window of stream 0 moved", held));

    // the other three streams are hit after it, so stream 0 is the least
    // recently hit one once all four are older than CLAIM_AGE
    for (int s = 1; s < 4; s++)
      lookup(first[s] + 128 + 7);
    wait_responses();
    wait_cycles(300);

    // two misses in one chunk confirm a new stream, with stream 0 as victim
    fresh = 32'h0038_0000;
    fresh_low = chunk_address(fresh);
    fresh_high = fresh_low + 512 * 32 - 1;
    lookup(fresh + 10);
    lookup(fresh + 20);
    wait_responses();
    wait_cycles(1500);

    held = 0;
    foreach (u_model.reads[id])
      if (in_hold_range(u_model.reads[id].address))
        held++;
    early = 0;
    foreach (chunk_fetches[address])
      if (address >= fresh_low && address <= fresh_high)
        early++;
    if (held != 4)
      fail($sformatf("streams: %0d reads of stream 0 held back, expected 4", held));
    if (early != 0)
      fail($sformatf("streams: %0d chunks of the new window read while the victim had reads in flight", early));

    // release the held reads, then the claim may take stream 0
    hold_reads = 0;
    wait_reads_done(32, 10000);
    first_fresh_read = -1;
    foreach (chunk_first_edge[address])
      if (address >= fresh_low && address <= fresh_high
          && (first_fresh_read < 0 || chunk_first_edge[address] < first_fresh_read))
        first_fresh_read = chunk_first_edge[address];
    $display("streams: claim_with_reads_in_flight: last held beat at edge %0d, first read of the new window at edge %0d",
             hold_last_beat, first_fresh_read);
    if (first_fresh_read < 0)
      fail("streams: no stream claimed after the victim's reads returned");
    else if (hold_last_beat < 0 || first_fresh_read <= hold_last_beat)
      fail("streams: the new window was read before the victim's last beat");

    // every ring slot of the new window, read after the held data landed
    for (int index = 0; index < 16 * 128; index += 3)
      lookup(fresh + index, 2);
    wait_responses();
    hold_low = 0;
    hold_high = 0;
  endtask

  // a new stream 2^13 chunks above the base of each window in turn, so that
  // its chunk number differs from that base in bit 13 alone. the window
  // check must not take it for a chunk of that window, and the stream of
  // that window, left the oldest, is the one claimed
  task automatic claim_far_above_window();
    int unsigned first[4];
    int unsigned live[4];
    int unsigned fresh;

    disable_engine();
    settle();
    quiet_host();
    read_latency_min = 40;
    read_latency_max = 80;
    enable(current_base, current_size, 256);
    for (int s = 0; s < 4; s++) begin
      first[s] = 32'h0002_0000 * (s + 1);
      build_stream(first[s], 256);
      live[s] = first[s] + 128 + 7;
    end

    for (int s = 0; s < 4; s++) begin
      for (int other = 0; other < 4; other++)
        if (other != s)
          lookup(live[other]);
      wait_responses();
      wait_cycles(300);
      fresh = first[s] + 128 + 32'h0010_0000;
      lookup(fresh + 3);
      lookup(fresh + 9);
      wait_responses();
      for (int wait_count = 0; wait_count < 3000 && !chunk_fetches.exists(chunk_address(fresh)); wait_count++)
        wait_sample();
      if (!chunk_fetches.exists(chunk_address(fresh)))
        fail($sformatf("streams: no stream claimed at %h, 2^20 entries above the window of stream %0d", fresh, s));
      for (int index = 0; index < 128; index += 2)
        lookup(fresh + index, 2);
      wait_responses();
      live[s] = fresh + 7;
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    bit done;

    quiet_host();
    expect_register(REG_ID, 32'h484D_4201, "ID");
    expect_register(REG_CTRL, 0, "CTRL");
    expect_register(REG_CONFIG, 0, "CONFIG");
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_JOURNAL_EMPTY, "STATUS");
    expect_register(REG_MAP_BASE_LO, 0, "MAP_BASE_LO");
    expect_register(REG_MAP_BASE_HI, 0, "MAP_BASE_HI");
    expect_register(REG_MAP_SIZE, 0, "MAP_SIZE");
    expect_register(REG_CLAIM_AGE, 256, "CLAIM_AGE");
    expect_register(REG_POISON, 0, "POISON");
    expect_register(REG_RELEASE, 0, "RELEASE");
    check_counters();
    expect_register(REG_BIST_STATUS, 0, "BIST_STATUS");
    expect_register(REG_BIST_FAIL, 0, "BIST_FAIL");
    expect_register(REG_BIST_CYCLES, 0, "BIST_CYCLES");

    // read-write fields, strobes, ignored address bits
    write_register(REG_MAP_BASE_LO, 32'hFFFF_FFFF);
    expect_register(REG_MAP_BASE_LO, 32'hFFFF_F000, "MAP_BASE_LO low bits");
    write_register(REG_MAP_BASE_HI, 32'hA5A5_5A5A);
    expect_register(REG_MAP_BASE_HI, 32'hA5A5_5A5A, "MAP_BASE_HI");
    write_register(REG_MAP_SIZE, 32'hFFFF_FFFF);
    axil_write(REG_MAP_SIZE, 32'h1234_5678, 4'b0101, done);
    expect_register(REG_MAP_SIZE, 32'hFF34_FF78, "MAP_SIZE with strobes 0101");
    axil_write(REG_MAP_SIZE | 12'h003, 32'h0000_0ABC, 4'hF, done);
    expect_register(REG_MAP_SIZE | 12'h002, 32'h0000_0ABC, "MAP_SIZE through address bits 1:0");
    write_register(REG_CLAIM_AGE, 32'h0000_0040);
    expect_register(REG_CLAIM_AGE, 32'h40, "CLAIM_AGE");
    write_register(REG_CONFIG, 32'hFFFF_FFFF);
    expect_register(REG_CONFIG, 32'h1, "CONFIG");
    write_register(REG_CONFIG, 0);

    // read-only and unmapped addresses ignore writes
    write_register(REG_ID, 0);
    expect_register(REG_ID, 32'h484D_4201, "ID after a write");
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, STATUS_IDLE | STATUS_JOURNAL_EMPTY, "STATUS after a write");
    write_register(REG_BIST_FAIL, 32'hFFFF_FFFF);
    expect_register(REG_BIST_FAIL, 0, "BIST_FAIL after a write");
    write_register(12'h034, 32'hFFFF_FFFF);
    expect_register(12'h034, 0, "unmapped 034");
    expect_register(12'h04C, 0, "unmapped 04C");
    expect_register(12'hFFC, 0, "unmapped FFC");

    // refused ENABLE and CLEAR
    enable(64'h0000_0000_2000_0000, 32'h0001_0000);
    write_register(REG_CTRL, CTRL_ENABLE);
    read_register(REG_STATUS, status);
    if ((status & (STATUS_ENABLED | STATUS_ENABLE_REFUSED)) != (STATUS_ENABLED | STATUS_ENABLE_REFUSED))
      fail($sformatf("registers: STATUS %h after ENABLE while enabled", status));
    write_register(REG_CTRL, CTRL_CLEAR);
    wait_cycles(8);
    expect_register(REG_STATUS, STATUS_ENABLED | STATUS_IDLE | STATUS_JOURNAL_EMPTY, "STATUS after CLEAR");

    // a changed MAP_BASE waits for the next ENABLE
    build_stream(100, 300);
    write_register(REG_MAP_BASE_LO, 32'h3000_0000);
    for (int entry = 0; entry < 64; entry++)
      lookup(400 + entry, 2);
    wait_responses();
    disable_engine();
    settle();
    enable(64'h0000_0000_3000_0000, 32'h0001_0000);
    for (int entry = 0; entry < 64; entry++)
      lookup(400 + entry, 2);
    wait_responses();

    // DRAIN holds updates back
    set_drain(1);
    update(5, 32'h1111_2222);
    wait_cycles(300);
    if (update_queue.size() != 1)
      fail("registers: update taken while CONFIG.DRAIN is set");
    set_drain(0);
    wait_accepted();
    lookup(5, 2);
    wait_responses();
    wait_journal_empty();

    // ENABLE refused while disabled with a read outstanding
    read_latency_min = 2000;
    read_latency_max = 2000;
    lookup(9000, 2);
    wait_accepted();
    disable_engine();
    write_register(REG_CTRL, CTRL_ENABLE);
    read_register(REG_STATUS, status);
    if ((status & (STATUS_ENABLED | STATUS_IDLE | STATUS_ENABLE_REFUSED)) != STATUS_ENABLE_REFUSED)
      fail($sformatf("registers: STATUS %h after ENABLE with a read outstanding", status));
    write_register(REG_CTRL, CTRL_CLEAR);
    wait_responses();
    settle();
    check_counters();
  endtask
