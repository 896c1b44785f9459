module mbist_ctrl (
  input          clk,
  input          rst,
  input          start,
  input          allowed,
  output         running,
  output         done,
  output         pass,
  output [15:0]  cycles,
  output         bist_sel,
  output         bist_ce,
  output         bist_we,
  output [7:0]   bist_addr,
  output [127:0] bist_wdata,
  output         bist_cmp,
  output [127:0] bist_expect,
  output         bist_clear,
  input  [9:0]   fail
);

  localparam [2:0] UP_W0 = 3'd0;
  localparam [2:0] UP_R0_W1 = 3'd1;
  localparam [2:0] UP_R1_W0 = 3'd2;
  localparam [2:0] DOWN_R0_W1 = 3'd3;
  localparam [2:0] DOWN_R1_W0 = 3'd4;
  localparam [2:0] UP_R0 = 3'd5;

  wire begin_run = start & allowed;

  // march position
  reg       active_q;
  reg [2:0] element_q;
  reg [7:0] address_q;
  reg       second_q;
  reg       checker_q;

  wire two_ops = (element_q != UP_W0) & (element_q != UP_R0);
  wire descending = (element_q == DOWN_R0_W1) | (element_q == DOWN_R1_W0);
  wire last_address = descending ? (address_q == 8'd0) : (address_q == 8'd255);
  wire address_done = ~two_ops | second_q;
  wire element_done = address_done & last_address;
  wire march_done = element_done & (element_q == UP_R0);
  wire run_done = march_done & checker_q;

  always @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      element_q <= UP_W0;
      address_q <= 8'd0;
      second_q <= 1'b0;
      checker_q <= 1'b0;
    end else if (begin_run) begin
      active_q <= 1'b1;
      element_q <= UP_W0;
      address_q <= 8'd0;
      second_q <= 1'b0;
      checker_q <= 1'b0;
    end else if (active_q) begin
      second_q <= two_ops & ~second_q;

      if (element_done) begin
        element_q <= march_done ? UP_W0 : element_q + 3'd1;
        address_q <= ((element_q == UP_R1_W0) | (element_q == DOWN_R0_W1)) ? 8'd255 : 8'd0;
      end else if (address_done) begin
        address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
      end

      if (march_done)
        checker_q <= 1'b1;

      if (run_done)
        active_q <= 1'b0;
    end
  end

  // operation decode
  wire op_write = (element_q == UP_W0) | second_q;

  reg invert;

  always @(*) begin
    case (element_q)
      UP_R0_W1: invert = second_q;
      UP_R1_W0: invert = ~second_q;
      DOWN_R0_W1: invert = second_q;
      DOWN_R1_W0: invert = ~second_q;
      default: invert = 1'b0;
    endcase
  end

  wire even_bit = (checker_q & ~address_q[0]) ^ invert;
  wire odd_bit = (checker_q & address_q[0]) ^ invert;

  // operation registers
  reg       ce_q;
  reg       we_q;
  reg       read_q;
  reg [7:0] addr_q;
  reg       even_q;
  reg       odd_q;

  always @(posedge clk) begin
    if (rst | begin_run) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ce_q <= active_q;
      we_q <= active_q & op_write;
      read_q <= active_q & ~op_write;
    end
  end

  always @(posedge clk) begin
    addr_q <= address_q;
    even_q <= even_bit;
    odd_q <= odd_bit;
  end

  // compare stage
  // the macro samples the operation registers at the next edge and its word is on
  // rd_out during the cycle after, which is when the collars compare.
  reg cmp_q;
  reg expect_even_q;
  reg expect_odd_q;

  always @(posedge clk) begin
    if (rst | begin_run)
      cmp_q <= 1'b0;
    else
      cmp_q <= read_q;
  end

  always @(posedge clk) begin
    expect_even_q <= even_q;
    expect_odd_q <= odd_q;
  end

  // run control and results
  reg [2:0]  drain_q;
  reg        sel_q;
  reg        clear_q;
  reg        running_q;
  reg        done_q;
  reg        pass_q;
  reg [15:0] cycles_q;

  always @(posedge clk) begin
    if (rst | begin_run)
      drain_q <= 3'b000;
    else
      drain_q <= {drain_q[1:0], active_q & run_done};
  end

  always @(posedge clk) begin
    if (rst) begin
      sel_q <= 1'b0;
      clear_q <= 1'b0;
      running_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      cycles_q <= 16'd0;
    end else if (begin_run) begin
      sel_q <= 1'b1;
      clear_q <= 1'b1;
      running_q <= 1'b1;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      cycles_q <= 16'd0;
    end else begin
      clear_q <= 1'b0;

      if (running_q)
        cycles_q <= cycles_q + 16'd1;

      if (drain_q[2]) begin
        sel_q <= 1'b0;
        running_q <= 1'b0;
        done_q <= 1'b1;
        pass_q <= ~(|fail);
      end
    end
  end

  // collar select leaves through a named buffer for case analysis
  BUFx2_ASAP7_75t_R u_sel_buf (
    .A (sel_q),
    .Y (bist_sel)
  );

  assign running = running_q;
  assign done = done_q;
  assign pass = pass_q;
  assign cycles = cycles_q;
  assign bist_ce = ce_q;
  assign bist_we = we_q;
  assign bist_addr = addr_q;
  assign bist_wdata = {64{odd_q, even_q}};
  assign bist_cmp = cmp_q;
  assign bist_expect = {64{expect_odd_q, expect_even_q}};
  assign bist_clear = clear_q;

endmodule
