// Two of four flops behind a clock gate and half the cells in SLVT, so both shares miss

module misses_targets(clk, enable, scan_en, data, out);
  input clk;
  input enable;
  input scan_en;
  input [1:0] data;
  output [3:0] out;
  wire gated_clk;
  wire clk_buffered;
  wire \stage[0] ;
  wire [1:0] inverted;

  BUFx2_ASAP7_75t_SL clock_buffer (.A(clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_buffered), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  INVx1_ASAP7_75t_SL invert_0 (.A(data[0]), .Y(inverted[0]));
  INVx1_ASAP7_75t_SL invert_1 (.A(data[1]), .Y(inverted[1]));
  DFFHQNx1_ASAP7_75t_L \held_reg[0]  (.CLK(gated_clk), .D(inverted[0]), .QN(out[0]));
  DFFHQNx1_ASAP7_75t_L \held_reg[1]  (.CLK(gated_clk), .D(inverted[1]), .QN(out[1]));
  DFFHQNx1_ASAP7_75t_SL \free_reg[0]  (.CLK(clk_buffered), .D(\stage[0] ), .QN(out[2]));
  DFFHQNx1_ASAP7_75t_SL \free_reg[1]  (.CLK(clk), .D(data[1]), .QN(out[3]));
  assign \stage[0]  = data[0];
endmodule
