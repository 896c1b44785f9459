module workload_latency (
  input       clk,
  input       rst_n,
  input       arvalid,
  input       arready,
  input [5:0] arid,
  input       rvalid,
  input       rready,
  input [5:0] rid
);

  import hmb_bench_pkg::*;

  int latency;

  // the workload run sets its host to 1,000 cycles just before ENABLE, and
  // the new value goes in within the same time step, before the first read
  initial begin
    if (!$value$plusargs("host_latency=%d", latency)) begin
      fail("workload_latency: no +host_latency given");
    end else begin
      wait (read_latency_min == 1000 && read_latency_max == 1000);
      read_latency_min = latency;
      read_latency_max = latency;
      $display("WORKLOAD host latency %0d cycles from cycle %0d", latency, cycle);
    end
  end

  // latency at the ports, AR handshake to first R beat
  longint issued[64];
  longint shortest = -1;
  longint longest = -1;
  longint reads = 0;

  initial
    foreach (issued[id])
      issued[id] = -1;

  always begin
    @(posedge clk);
    #(period_ns * 0.75);
    if (rst_n !== 1'b1) begin
      foreach (issued[id])
        issued[id] = -1;
    end else begin
      if (rvalid === 1'b1 && rready === 1'b1 && issued[rid] >= 0) begin
        if (shortest < 0 || cycle - issued[rid] < shortest)
          shortest = cycle - issued[rid];
        if (cycle - issued[rid] > longest)
          longest = cycle - issued[rid];
        reads++;
        issued[rid] = -1;
      end
      if (arvalid === 1'b1 && arready === 1'b1)
        issued[arid] = cycle;
    end
  end

  // printed when the strided phase ends, since Verilator runs no final
  // block after the $fatal of a failed run
  initial begin
    wait (orrville_hmb_tb.streaming);
    wait (!orrville_hmb_tb.streaming);
    $display("WORKLOAD read latency %0d to %0d cycles over %0d reads", shortest, longest, reads);
  end

endmodule

bind orrville_hmb_tb workload_latency u_workload_latency (
  .clk     (clk),
  .rst_n   (rst_n),
  .arvalid (m_axi_arvalid),
  .arready (m_axi_arready),
  .arid    (m_axi_arid),
  .rvalid  (m_axi_rvalid),
  .rready  (m_axi_rready),
  .rid     (m_axi_rid)
);
