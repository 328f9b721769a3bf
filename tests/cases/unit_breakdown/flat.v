module blk(clk, in, out);
  input clk;
  input in;
  output out;
  AND2 _10_ (
    .A(in)
  );
  AND2 _11_ (
    .A(in)
  );
  AND2 _12_ (
    .A(in)
  );
  AND2 _13_ (
    .A(in)
  );
  AND2 _14_ (
    .A(in)
  );
  AND2 _15_ (
    .A(in)
  );
  BUF _20_ (
    .A(in)
  );
  TIEHI _21_ (
    .A(in)
  );
  RAM16X8 \u_a.u_sram.u_macro  (
    .A(in)
  );
  DFF \u_b.count[0]$_DFF_P_  (
    .A(in)
  );
  DFF \u_b.count[1]$_DFF_P_  (
    .A(in)
  );
  DFF \u_b.count[2]$_DFF_P_  (
    .A(in)
  );
  DFF \u_b.count[3]$_DFF_P_  (
    .A(in)
  );
  DFF \u_b.count[4]$_DFF_P_  (
    .A(in)
  );
  DFF \u_b.count[5]$_DFF_P_  (
    .A(in)
  );
  DFF \u_b.count[6]$_DFF_P_  (
    .A(in)
  );
  DFF \u_b.count[7]$_DFF_P_  (
    .A(in)
  );
  DFF \u_a.data[0]$_DFFE_PP_  (
    .A(in)
  );
  DFF _30_ (
    .A(in)
  );
  DFF \state$_DFF_P_  (
    .A(in)
  );
endmodule
