module vt_share_over (input a, output y);
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_2 (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
