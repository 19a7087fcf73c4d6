// Clock multiplexer at a tree root.
module darter_clkmux (
  input  wire clk0,
  input  wire clk1,
  input  wire select,
  output wire clk_out
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0(clk0),
    .A1(clk1),
    .S(select),
    .X(clk_out)
  );

endmodule
