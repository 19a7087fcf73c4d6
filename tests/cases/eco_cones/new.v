module part(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire q1;
  wire q2;
  wire open_gate;
  sky130_fd_sc_hd__and2_1 _7_ (
    .A(a),
    .B(b),
    .X(n1)
  );
  sky130_fd_sc_hd__dfxtp_1 \r1$_DFF_P_  (
    .CLK(clk),
    .D(n1),
    .Q(q1)
  );
  sky130_fd_sc_hd__and2_1 _12_ (
    .A(b),
    .B(a),
    .X(n4)
  );
  sky130_fd_sc_hd__xor2_1 _8_ (
    .A(q1),
    .B(n4),
    .X(n2)
  );
  sky130_fd_sc_hd__buf_4 _9_ (
    .A(n2),
    .X(n3)
  );
  sky130_fd_sc_hd__dfxtp_1 \r2$_DFF_P_  (
    .CLK(clk),
    .D(n3),
    .Q(q2)
  );
  sky130_fd_sc_hd__nor2_1 _10_ (
    .A(q2),
    .B(b),
    .Y(open_gate)
  );
  sky130_fd_sc_hd__and2_1 _11_ (
    .A(q1),
    .B(open_gate),
    .X(y)
  );
endmodule
