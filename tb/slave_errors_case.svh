  // AXI4-Lite master with the order of AW and W chosen: 0 AW first, 1 W first,
  // 2 both together. the second follows the first's handshake after gap
  // cycles. the address pins carry moved_address whenever AW is not
  // presented, and the data pins change once W is taken, so a slave that
  // reads its pins after the handshake answers for the wrong address
  task automatic ordered_write(input logic [11:0] address, input logic [11:0] moved_address,
                               input logic [31:0] data, input logic [3:0] strobe,
                               input int order, input int gap, input int b_wait, input bit immediate,
                               output logic [1:0] response, output bit done);
    bit aw_done;
    bit w_done;
    int wait_left;
    int gap_left;
    longint limit;
    aw_done = 0;
    w_done = 0;
    done = 0;
    response = 2'bxx;
    gap_left = gap;
    wait_left = b_wait;
    limit = cycle + 400;
    for (int turn = 0; ; turn++) begin
      if (turn == 0 && immediate)
        #(period_ns * 0.15);
      else
        cfg_drive_point();
      if (cfg_rst_n !== 1'b1) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_bready = 0;
        return;
      end
      if (cycle > limit) begin
        fail($sformatf("slave_errors: write to %h not answered", address));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        return;
      end
      case (order)
        0: begin
          s_axil_awvalid = !aw_done;
          s_axil_wvalid = aw_done && !w_done && gap_left == 0;
        end
        1: begin
          s_axil_wvalid = !w_done;
          s_axil_awvalid = w_done && !aw_done && gap_left == 0;
        end
        default: begin
          s_axil_awvalid = !aw_done;
          s_axil_wvalid = !w_done;
        end
      endcase
      s_axil_awaddr = s_axil_awvalid ? address : moved_address;
      s_axil_wdata = w_done ? ~data : data;
      s_axil_wstrb = w_done ? ~strobe : strobe;
      s_axil_bready = s_axil_bvalid === 1'b1 && wait_left == 0;
      if (s_axil_bvalid === 1'b1 && wait_left > 0)
        wait_left--;
      if ((order == 0 && aw_done) || (order == 1 && w_done))
        if (gap_left > 0)
          gap_left--;
      cfg_sample_point();
      if (cfg_rst_n !== 1'b1)
        continue;
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        aw_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        w_done = 1;
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        response = s_axil_bresp;
        done = 1;
        return;
      end
    end
  endtask

  // read whose address pins move once AR is taken; R is taken r_wait cycles
  // after it is presented
  task automatic ordered_read(input logic [11:0] address, input logic [11:0] moved_address,
                              input int r_wait, input bit immediate,
                              output logic [31:0] data, output logic [1:0] response, output bit done);
    bit address_done;
    int wait_left;
    longint limit;
    address_done = 0;
    done = 0;
    data = 'x;
    response = 2'bxx;
    wait_left = r_wait;
    limit = cycle + 400;
    for (int turn = 0; ; turn++) begin
      if (turn == 0 && immediate)
        #(period_ns * 0.15);
      else
        cfg_drive_point();
      if (cfg_rst_n !== 1'b1) begin
        s_axil_arvalid = 0;
        s_axil_rready = 0;
        return;
      end
      if (cycle > limit) begin
        fail($sformatf("slave_errors: read of %h not answered", address));
        s_axil_arvalid = 0;
        return;
      end
      s_axil_arvalid = !address_done;
      s_axil_araddr = address_done ? moved_address : address;
      s_axil_rready = s_axil_rvalid === 1'b1 && wait_left == 0;
      if (s_axil_rvalid === 1'b1 && wait_left > 0)
        wait_left--;
      cfg_sample_point();
      if (cfg_rst_n !== 1'b1)
        continue;
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        address_done = 1;
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        done = 1;
        return;
      end
    end
  endtask

  // register values held by the slave's own registers
  logic [31:0] slave_shadow[int];

  function automatic void reset_shadow();
    slave_shadow.delete();
    slave_shadow[int'(REG_CONFIG[11:2])] = 0;
    slave_shadow[int'(REG_MAP_BASE_LO[11:2])] = 0;
    slave_shadow[int'(REG_MAP_BASE_HI[11:2])] = 0;
    slave_shadow[int'(REG_MAP_SIZE[11:2])] = 0;
    slave_shadow[int'(REG_CLAIM_AGE[11:2])] = 256;
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address[11:2])
      REG_CONFIG[11:2]: return 32'h0000_0001;
      REG_MAP_BASE_LO[11:2]: return 32'hFFFF_F000;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & field_mask(address);
    if (slave_shadow.exists(int'(address[11:2])))
      slave_shadow[address[11:2]] = (slave_shadow[address[11:2]] & ~mask) | (data & mask);
  endfunction

  // value a read must return where the run knows it
  function automatic bit known_value(logic [11:0] address, output logic [31:0] value);
    if (slave_shadow.exists(int'(address[11:2]))) begin
      value = slave_shadow[address[11:2]];
      return 1;
    end
    case (address[11:2])
      REG_ID[11:2]: value = 32'h484D_4201;
      REG_CTRL[11:2], REG_RELEASE[11:2]: value = 0;
      default: begin
        value = 0;
        return !u_model.register_mapped(address);
      end
    endcase
    return 1;
  endfunction

  // an address of another class: writable, read-only or unmapped
  function automatic logic [11:0] other_class(logic [11:0] address);
    logic [11:0] candidate;
    bit writable;
    writable = u_model.register_writable(address);
    do
      candidate = random_range(0, 2) == 0 ? 12'(random32()) : 12'(random_range(0, 19) * 4 + random_range(0, 3));
    while (u_model.register_writable(candidate) == writable);
    return candidate;
  endfunction

  // data that starts no command and releases no slot
  function automatic logic [31:0] harmless(logic [11:0] address, logic [31:0] data);
    case (address[11:2])
      REG_CTRL[11:2]: return data & CTRL_CLEAR;
      REG_RELEASE[11:2]: return data & ~32'h100;
      default: return data;
    endcase
  endfunction

  int slave_accesses;

  task automatic checked_write(input logic [11:0] address, input logic [11:0] moved_address,
                               input logic [31:0] data, input logic [3:0] strobe,
                               input int order, input int gap, input int b_wait, input string what);
    logic [1:0] response;
    bit done;
    ordered_write(address, moved_address, data, strobe, order, gap, b_wait, 0, response, done);
    slave_accesses++;
    if (!done)
      fail($sformatf("slave_errors: %s: write to %h cut short", what, address));
    else if (response !== u_model.write_response(address))
      fail($sformatf("slave_errors: %s: write to %h (order %0d, pins moved to %h) answered %b, expected %b",
                     what, address, order, moved_address, response, u_model.write_response(address)));
    if (done && response === OKAY)
      shadow_write(address, data, strobe);
  endtask

  task automatic checked_read(input logic [11:0] address, input logic [11:0] moved_address,
                              input int r_wait, input string what);
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    ordered_read(address, moved_address, r_wait, 0, data, response, done);
    slave_accesses++;
    if (!done)
      fail($sformatf("slave_errors: %s: read of %h cut short", what, address));
    else if (response !== u_model.read_response(address))
      fail($sformatf("slave_errors: %s: read of %h (pins moved to %h) answered %b, expected %b",
                     what, address, moved_address, response, u_model.read_response(address)));
    else if (known_value(address, value) && data !== value)
      fail($sformatf("slave_errors: %s: read of %h returns %h, expected %h", what, address, data, value));
  endtask

  task automatic check_shadow(input string what);
    foreach (slave_shadow[index])
      checked_read(12'(index << 2), other_class(12'(index << 2)), 0, what);
  endtask

  // a configuration reset alone that starts after delay cfg_clk edges; the
  // caller resumes a tenth of a period after the first edge with the reset
  // high, so an access it starts at once is presented in the first cycle
  // after the reset
  task automatic slave_reset(int delay, int length);
    repeat (delay) @(posedge cfg_clk);
    cfg_reset(length);
  endtask

  task automatic test_slave_errors();
    logic [11:0] targets[$];
    logic [11:0] moves[$];
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] response;
    bit done;

    quiet_host();
    reset_shadow();
    slave_accesses = 0;

    // every word offset written and read back, address bits [1:0] at random
    for (int index = 0; index < 1024; index++) begin
      address = {10'(index), 2'(random_range(0, 3))};
      checked_write(address, chance(50) ? other_class(address) : 12'(random32()),
                    harmless(address, random32()), 4'(random_range(0, 15)),
                    random_range(0, 2), random_range(0, 2), random_range(0, 2), "offset sweep");
      checked_read({address[11:2], 2'(random_range(0, 3))}, other_class(address), random_range(0, 2), "offset sweep");
    end
    check_shadow("after the offset sweep");

    // each order of AW and W, with the pins moved after AW to each class
    targets = {REG_CONFIG, REG_MAP_SIZE, REG_RELEASE, REG_CTRL, REG_ID, REG_STATUS, REG_POISON, REG_BIST_CYCLES,
                12'h034, 12'h04C, 12'h3FC, 12'hFFC, 12'h037, 12'h00E, 12'h04B, 12'h800};
    moves = {REG_CLAIM_AGE, REG_WRITE_ERRORS, 12'h038};
    for (int order = 0; order < 3; order++)
      for (int gap = 0; gap < 3; gap += 2)
        foreach (targets[target])
          foreach (moves[move]) begin
            checked_write(targets[target], moves[move], harmless(targets[target], random32()), 4'hF,
                          order, gap, move, $sformatf("order %0d", order));
            checked_read(targets[target], moves[(move + 1) % 3], move, $sformatf("order %0d", order));
          end
    check_shadow("after the ordered writes");

    // back to back: each access presented in the cycle after the last one
    // ended, writes and reads at once
    fork
      for (int index = 0; index < 60; index++) begin
        address = index % 2 ? other_class(targets[index % 16]) : targets[index % 16];
        checked_write(address, other_class(address), harmless(address, random32()), 4'(random_range(0, 15)),
                      random_range(0, 2), 0, 0, "back to back");
      end
      for (int index = 0; index < 60; index++)
        checked_read(targets[(index * 7) % 16], other_class(targets[(index * 7) % 16]), 0, "back to back");
    join
    check_shadow("after the back-to-back accesses");

    // configuration reset in mid-write and in mid-read; the slave must take
    // an access presented in the first cycle after it, W before AW
    for (int offset = 0; offset < 6; offset++) begin
      checked_write(REG_CONFIG, 12'h034, 32'h1, 4'hF, 2, 0, 0, "before a configuration reset");
      fork
        begin
          address = offset % 2 ? 12'h034 : REG_MAP_SIZE;
          ordered_write(address, REG_STATUS, 32'h1234_0000 + offset, 4'hF, offset % 3, 1, 1, 0, response, done);
        end
        slave_reset(offset, offset < 3 ? 4 : 5);
      join
      reset_shadow();
      address = offset % 3 == 0 ? 12'h034 : offset % 3 == 1 ? REG_ID : REG_MAP_BASE_HI;
      ordered_write(address, REG_CONFIG, 32'h5A5A_0000 + offset, 4'hF, 1, 0, 0, 1, response, done);
      if (!done || response !== u_model.write_response(address))
        fail($sformatf("slave_errors: first write after a configuration reset, to %h: done %b, answered %b",
                       address, done, response));
      if (done && response === OKAY)
        shadow_write(address, 32'h5A5A_0000 + offset, 4'hF);
      check_shadow("after a configuration reset in mid-write");

      checked_write(REG_CONFIG, 12'h034, 32'h1, 4'hF, 2, 0, 0, "before a configuration reset");
      checked_read(12'h034, REG_ID, 0, "before a configuration reset");
      fork
        begin
          address = offset % 2 ? REG_ID : 12'h3FC;
          ordered_read(address, REG_CONFIG, offset % 3, 0, data, response, done);
        end
        slave_reset(offset, 4);
      join
      reset_shadow();
      address = offset % 2 ? 12'hFFC : REG_CLAIM_AGE;
      ordered_read(address, 12'h034, 0, 1, data, response, done);
      if (!done || response !== u_model.read_response(address))
        fail($sformatf("slave_errors: first read after a configuration reset, of %h: done %b, answered %b",
                       address, done, response));
      check_shadow("after a configuration reset in mid-read");
    end

    // a refused command answers OKAY, its refused bit being the report
    enable(64'h0000_0000_5000_0000, 32'h0004_0000);
    checked_write(REG_CTRL, 12'h034, CTRL_ENABLE, 4'hF, 1, 1, 1, "ENABLE while enabled");
    checked_write(REG_CTRL, REG_ID, CTRL_BIST_START, 4'hF, 0, 0, 0, "BIST_START while enabled");
    wait_cycles(8);
    read_register(REG_STATUS, data);
    if ((data & (STATUS_ENABLED | STATUS_ENABLE_REFUSED | STATUS_BIST_REFUSED))
        != (STATUS_ENABLED | STATUS_ENABLE_REFUSED | STATUS_BIST_REFUSED))
      fail($sformatf("slave_errors: STATUS %h after refused ENABLE and BIST_START", data));
    checked_write(REG_CTRL, 12'hFFC, CTRL_CLEAR, 4'hF, 2, 0, 0, "CLEAR");
    wait_cycles(8);
    expect_register(REG_STATUS, STATUS_ENABLED | STATUS_IDLE | STATUS_JOURNAL_EMPTY, "STATUS after CLEAR");

    release_by_slot();

    disable_engine();
    settle();
    check_counters();
    if (axil_b_checked[SLVERR] == 0 || axil_r_checked[SLVERR] == 0 || axil_b_checked[OKAY] == 0
        || axil_r_checked[OKAY] == 0)
      fail("slave_errors: a response class was never seen");
    $display("slave_errors: %0d directed accesses", slave_accesses);
  endtask

  // four failed write-backs poison four slots, which are released one at a
  // time, slot numbers with bit 1 set first, so that a slot number that
  // loses a bit on its way to the engine frees the wrong slot
  task automatic release_by_slot();
    int unsigned lpn[4];
    longint unsigned page[4];
    int slot_of[4];
    logic [31:0] poison;
    logic [31:0] remaining;
    longint limit;
    int order[$];

    remaining = 0;
    for (int index = 0; index < 4; index++) begin
      lpn[index] = 32'h0002_0000 + index * 32'h0000_0400 + 9 * index;
      page[index] = (current_base + 4 * longint'(lpn[index])) >> 12;
      add_fault(1, page[index] << 12, (page[index] << 12) + 4095, -1, SLVERR, 0, 0);
      update(lpn[index], 32'hE500_0000 + index);
      wait_accepted();
      limit = cycle + 3000;
      do begin
        wait_cycles(16);
        read_register(REG_POISON, poison);
      end while (poison == remaining && cycle < limit);
      if ($countones(poison ^ remaining) != 1 || (poison & remaining) != remaining) begin
        fail($sformatf("slave_errors: POISON %h after write-back %0d failed, %h before", poison, index, remaining));
        faults.delete();
        return;
      end
      for (int slot = 0; slot < 16; slot++)
        if ((poison ^ remaining) & (1 << slot))
          slot_of[index] = slot;
      remaining = poison;
    end
    faults.delete();
    if ((remaining & 32'hCCCC) == 0)
      fail($sformatf("slave_errors: POISON %h holds no slot with bit 1 set", remaining));

    for (int index = 0; index < 4; index++)
      if (slot_of[index] & 2)
        order.push_front(index);
      else
        order.push_back(index);
    foreach (order[position]) begin
      int index;
      index = order[position];
      write_register(REG_RELEASE, 32'h100 | slot_of[index]);
      u_model.release_page(page[index]);
      remaining &= ~(32'd1 << slot_of[index]);
      wait_cycles(8);
      expect_register(REG_POISON, remaining, $sformatf("POISON after RELEASE of slot %0d", slot_of[index]));
    end
    wait_journal_empty();
  endtask
