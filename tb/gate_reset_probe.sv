// bound into the kit's clock gates by the reset check: a gate that opens for
// its bank's reset passes one of the first five edges of its clock, and no
// gate's enable is unknown once the resets have acted
module gate_reset_probe (
  input CLK,
  input ENA,
  input SE
);

  int edges = 0;
  int first_passed = 0;
  int unknown_after_reset = 0;

  always @(posedge CLK) begin
    edges++;
    if (first_passed == 0 && (ENA === 1'b1 || SE === 1'b1))
      first_passed = edges;
    if (edges > 12 && $isunknown({ENA, SE}))
      unknown_after_reset++;
  end

  final
    $display("GATE RESET %m first %0d unknown %0d edges %0d", first_passed, unknown_after_reset, edges);

endmodule

bind ICGx1_ASAP7_75t_L gate_reset_probe u_reset_probe (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2_ASAP7_75t_L gate_reset_probe u_reset_probe (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2p67DC_ASAP7_75t_L gate_reset_probe u_reset_probe (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx3_ASAP7_75t_L gate_reset_probe u_reset_probe (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4_ASAP7_75t_L gate_reset_probe u_reset_probe (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4DC_ASAP7_75t_L gate_reset_probe u_reset_probe (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5_ASAP7_75t_L gate_reset_probe u_reset_probe (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5p33DC_ASAP7_75t_L gate_reset_probe u_reset_probe (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx6p67DC_ASAP7_75t_L gate_reset_probe u_reset_probe (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx8DC_ASAP7_75t_L gate_reset_probe u_reset_probe (.CLK(CLK), .ENA(ENA), .SE(SE));
