  function automatic bit read_outstanding(longint unsigned address);
    foreach (u_model.reads[id])
      if (u_model.reads[id].address == address)
        return 1;
    return 0;
  endfunction

  function automatic int fetch_count(longint unsigned address);
    return chunk_fetches.exists(address) ? chunk_fetches[address] : 0;
  endfunction

  // a claim that becomes pending at the edge where a limit scan widens a
  // window over its chunk leaves that window free to fetch the chunk, and
  // the next scan load shrinks the window below it while the read is in
  // flight. the host holds every 512-byte read of the chunk. the scan runs
  // freely from reset, so each trial starts the hits and the second miss at
  // another of its seven phases, until one trial reads the chunk twice
  task automatic drain_race();
    int unsigned first;
    int unsigned contested;
    longint unsigned contested_address;
    longint miss_edge;
    longint first_done;
    longint second_edge;
    longint limit;
    longint line_reads_before;
    int fetches_before;
    int fetches;
    bit raced;

    if (32'h003A_0000 + 32'h0000_2000 * 7 >= current_size) begin
      fail("drain_race: the map is too small for the trials");
      return;
    end

    raced = 0;
    for (int offset = 0; offset < 7 && !raced; offset++) begin
      disable_engine();
      settle();
      quiet_host();
      read_latency_min = 20;
      read_latency_max = 40;
      enable(current_base, current_size, 256);

      // chunk 17 of each trial falls in slot 0
      first = 32'h0039_FF80 + 32'h0000_2000 * offset;
      contested = first + 17 * 128;
      contested_address = chunk_address(contested);
      fetches_before = fetch_count(contested_address);
      hold_low = contested_address;
      hold_high = contested_address;
      hold_last_beat = -1;
      hold_reads = 1;

      // misses in chunks 0 and 1 claim stream 0 at chunk 1, which fetches
      // chunks 1 to 16, then a miss in chunk 17 enters the history
      lookup(first + 5);
      wait_responses();
      lookup(first + 128 + 5);
      wait_responses();
      wait_reads_done(32, 10000);
      lookup(contested + 9);
      wait_responses();

      // hits on chunks 15 and 16, then the second miss in chunk 17
      while (cycle % 7 != offset)
        wait_sample();
      lookup(first + 15 * 128 + 1);
      wait_cycles(4);
      lookup(first + 16 * 128 + 1);
      wait_cycles(4);
      lookup(contested + 21);
      wait_accepted();
      miss_edge = u_model.last_lookup_edge;

      // lookups in the chunk while its read is held, which may wait for it
      wait_cycles(100);
      lookup(contested + 47, 2);
      lookup(contested + 110, 2);
      wait_cycles(200);
      if (fetch_count(contested_address) - fetches_before > 1)
        fail($sformatf("drain_race: chunk %h read again while its first read was held", contested_address));

      // release the held read, note its last beat, and wait for a second read
      hold_reads = 0;
      first_done = -1;
      second_edge = -1;
      limit = cycle + 2000;
      while ((first_done < 0 || second_edge < 0) && cycle < limit) begin
        wait_sample();
        if (first_done < 0 && !read_outstanding(contested_address))
          first_done = hold_last_beat;
        if (second_edge < 0 && fetch_count(contested_address) - fetches_before == 2)
          second_edge = cycle;
      end
      wait_responses();
      wait_reads_done(32, 10000);
      fetches = fetch_count(contested_address) - fetches_before;
      $display("drain_race: offset %0d: miss accepted at edge %0d, chunk read %0d times, first read ended at edge %0d, second read by edge %0d",
               offset, miss_edge, fetches, first_done, second_edge);
      if (fetches > 2)
        fail($sformatf("drain_race: chunk %h read %0d times", contested_address, fetches));
      if (fetches == 2) begin
        raced = 1;
        if (first_done < 0 || second_edge <= first_done)
          fail("drain_race: chunk read again before the last beat of its first read");
      end

      // every entry of the chunk from the window that holds it now
      lookup(contested - 1, 2);
      wait_responses();
      line_reads_before = u_model.line_reads;
      for (int index = 0; index < 128; index++)
        lookup(contested + index, 2);
      wait_responses();
      if (u_model.line_reads != line_reads_before)
        fail($sformatf("drain_race: %0d line reads in a resident chunk", u_model.line_reads - line_reads_before));
      lookup(contested + 128, 2);
      wait_responses();
    end
    hold_low = 0;
    hold_high = 0;
    if (!raced)
      fail("drain_race: no trial read the chunk twice");
  endtask
