module gates_top (clk, enable, scan_en, gclk);
  input clk;
  input enable;
  input scan_en;
  output [5:0] gclk;

  wire se_buffered;
  wire se_inverted;
  wire se_logic;
  wire tie_low;

  BUFx2_ASAP7_75t_R buffer (.A(scan_en), .Y(se_buffered));
  INVx1_ASAP7_75t_R inverter (.A(scan_en), .Y(se_inverted));
  AND2x2_ASAP7_75t_R logic_gate (.A(scan_en), .B(enable), .Y(se_logic));
  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  ICGx1_ASAP7_75t_R gate_good (.CLK(clk), .ENA(enable), .SE(se_buffered), .GCLK(gclk[0]));
  ICGx1_ASAP7_75t_R gate_inverted (.CLK(clk), .ENA(enable), .SE(se_inverted), .GCLK(gclk[1]));
  ICGx1_ASAP7_75t_R gate_logic (.CLK(clk), .ENA(enable), .SE(se_logic), .GCLK(gclk[2]));
  ICGx1_ASAP7_75t_R gate_tied (.CLK(clk), .ENA(enable), .SE(tie_low), .GCLK(gclk[3]));
  ICGx1_ASAP7_75t_R gate_constant (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gclk[4]));
  ICGx1_ASAP7_75t_R gate_open (.CLK(clk), .ENA(enable), .SE(), .GCLK(gclk[5]));
endmodule
