package hmb_bench_pkg;

  // must track the READ_WINDOW default of the top
  localparam int READ_WINDOW = 34;
  localparam int WRITES_OUTSTANDING = 8;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  real period_ns = 1.0;
  longint cycle = 0;
  int failures = 0;

  // check failures
  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, text);
  endfunction

  // random numbers, one stream for the whole bench
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed(int unsigned value);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(value) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + (random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // host memory: words never written follow a hash of their address
  int unsigned written[longint unsigned];

  function automatic int unsigned initial_word(longint unsigned address);
    longint unsigned mixed;
    mixed = address ^ 64'h9E37_79B9_7F4A_7C15;
    mixed ^= mixed >> 31;
    mixed *= 64'hBF58_476D_1CE4_E5B9;
    mixed ^= mixed >> 29;
    return mixed[31:0];
  endfunction

  function automatic int unsigned host_word(longint unsigned address);
    if (written.exists(address))
      return written[address];
    return initial_word(address);
  endfunction

  // host behaviour, set by the tests
  int read_latency_min = 20;
  int read_latency_max = 80;
  int beat_gap_percent = 0;
  bit read_interleave = 1;
  int arready_percent = 100;
  int awready_percent = 100;
  int wready_percent = 100;
  int b_delay_min = 1;
  int b_delay_max = 10;

  // requester behaviour
  int lookup_valid_percent = 100;
  int update_valid_percent = 100;
  int response_ready_percent = 100;

  // injected faults: the next matching transfers end with resp, or their
  // B response is held back for b_delay cycles
  typedef struct {
    bit write;
    longint unsigned low;
    longint unsigned high;
    int length;
    logic [1:0] resp;
    int beat;
    int b_delay;
    int count;
  } fault_t;

  fault_t faults[$];

  function automatic void add_fault(bit write, longint unsigned low, longint unsigned high,
                                    int length, logic [1:0] resp, int beat, int b_delay);
    fault_t entry;
    entry.write = write;
    entry.low = low;
    entry.high = high;
    entry.length = length;
    entry.resp = resp;
    entry.beat = beat;
    entry.b_delay = b_delay;
    entry.count = 1;
    faults.push_back(entry);
  endfunction

  // returns the index of the first fault matching a transfer, or -1
  function automatic int match_fault(bit write, longint unsigned address, int length);
    for (int index = 0; index < faults.size(); index++) begin
      if (faults[index].write == write && address >= faults[index].low
          && address <= faults[index].high
          && (faults[index].length < 0 || faults[index].length == length))
        return index;
    end
    return -1;
  endfunction

  // stray responses for IDs with nothing outstanding
  int stray_beats = 0;
  int stray_b = 0;

  // reads that start in [hold_low, hold_high] send no beat while hold_reads
  // is set, and hold_last_beat keeps the edge of the last beat taken of any
  // read in that range, held or not
  bit hold_reads = 0;
  longint unsigned hold_low = 0;
  longint unsigned hold_high = 0;
  longint hold_last_beat = -1;

  function automatic bit in_hold_range(longint unsigned address);
    return address >= hold_low && address <= hold_high;
  endfunction

endpackage
