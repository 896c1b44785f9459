// integrated clock gate of the kit, latch-based and transparent while clk is low:
// gclk follows clk in every cycle whose rising edge finds enable or scan_en high.
// DRIVE picks the cell's strength (1, 2, 3 or 4); layout may size it again.
module clock_gate #(
  parameter integer DRIVE = 1
) (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  generate
    if (DRIVE >= 4) begin : g_x4
      ICGx4_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
    end else if (DRIVE == 3) begin : g_x3
      ICGx3_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
    end else if (DRIVE == 2) begin : g_x2
      ICGx2_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
    end else begin : g_x1
      ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));
    end
  endgenerate

endmodule
