module clock_gate #(
  parameter integer DRIVE = 1
) (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  // layout may size the cell again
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
