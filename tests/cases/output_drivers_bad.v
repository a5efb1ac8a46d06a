// Outputs that the output driver check must reject (gated, tied, latched, undriven) beside ones it must accept
module blt(clk, d, a, flop_direct, flop_buffered, gated, tied, latched, undriven, cpl_token);
  input clk;
  input d;
  input a;
  output flop_direct;
  output flop_buffered;
  output gated;
  output tied;
  output latched;
  output undriven;
  output [3:2] cpl_token;
  wire flop_output;
  wire inverted;

  DFFHQNx1_ASAP7_75t_L direct_reg (.CLK(clk), .D(d), .QN(flop_direct));
  DFFHQNx1_ASAP7_75t_L buffered_reg (.CLK(clk), .D(d), .QN(flop_output));
  INVx2_ASAP7_75t_L buffered_inverter (.A(flop_output), .Y(inverted));
  BUFx2_ASAP7_75t_L buffered_buffer (.A(inverted), .Y(flop_buffered));
  NAND2x1_ASAP7_75t_L gated_nand (.A(flop_output), .B(a), .Y(gated));
  TIELOx1_ASAP7_75t_L tied_low (.L(tied));
  DHLx1_ASAP7_75t_L latched_latch (.CLK(clk), .D(d), .Q(latched));
  TIELOx1_ASAP7_75t_L token_tie_2 (.L(cpl_token[2]));
  TIELOx1_ASAP7_75t_L token_tie_3 (.L(cpl_token[3]));
endmodule
