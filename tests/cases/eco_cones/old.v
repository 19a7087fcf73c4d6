module part(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire q1;
  sky130_fd_sc_hd__and2_1 _1_ (
    .A(a),
    .B(b),
    .X(n1)
  );
  sky130_fd_sc_hd__dfxtp_1 \r1$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .Q(q1)
  );
  sky130_fd_sc_hd__buf_2 _2_ (
    .A(q1),
    .X(y)
  );
endmodule
