// One cube bank of the short-range part: a 256x32 macro, written on port 0 and read on port 1.
module darter_bank_short (
  input  wire        clk,
  input  wire        scan_mode,

  input  wire        csb0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,

  input  wire        csb1,
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);

  // PORT CLOCK GATES

  // Each port clock passes only the edges at which its port is selected, since the macro
  // draws the same energy on an edge with the port deselected. Both gates stay closed in
  // reset, where the crossbar deselects both ports, and in shift.
  wire write_clk;
  wire read_clk;

  darter_clkgate u_write_clkgate (
    .clk         (clk),
    .enable      (!csb0 && !scan_mode),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  darter_clkgate u_read_clkgate (
    .clk         (clk),
    .enable      (!csb1 && !scan_mode),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  // MACRO

  // Port 0 only writes, so its read data is left unused.
  wire [31:0] unused_dout0;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (write_clk),
    .csb0   (csb0 | scan_mode),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (unused_dout0),
    .clk1   (read_clk),
    .csb1   (csb1 | scan_mode),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
