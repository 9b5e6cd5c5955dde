module rdc_top (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R g_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_X g_1 (.A(n1), .Y(y));
endmodule
