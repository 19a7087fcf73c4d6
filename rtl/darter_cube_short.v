// Radar cube of the short-range part: eight banks of 256 words, one for each bank of the interleaved map.
module darter_cube_short (
  input  wire         clk,
  input  wire         scan_mode,

  input  wire [7:0]   bank_csb0,
  input  wire [63:0]  bank_addr0,
  input  wire [255:0] bank_din0,

  input  wire [7:0]   bank_csb1,
  input  wire [63:0]  bank_addr1,
  output wire [255:0] bank_dout1
);

  darter_bank_short u_bank0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (bank_csb0[0]),
    .addr0     (bank_addr0[7:0]),
    .din0      (bank_din0[31:0]),
    .csb1      (bank_csb1[0]),
    .addr1     (bank_addr1[7:0]),
    .dout1     (bank_dout1[31:0])
  );

  darter_bank_short u_bank1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (bank_csb0[1]),
    .addr0     (bank_addr0[15:8]),
    .din0      (bank_din0[63:32]),
    .csb1      (bank_csb1[1]),
    .addr1     (bank_addr1[15:8]),
    .dout1     (bank_dout1[63:32])
  );

  darter_bank_short u_bank2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (bank_csb0[2]),
    .addr0     (bank_addr0[23:16]),
    .din0      (bank_din0[95:64]),
    .csb1      (bank_csb1[2]),
    .addr1     (bank_addr1[23:16]),
    .dout1     (bank_dout1[95:64])
  );

  darter_bank_short u_bank3 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (bank_csb0[3]),
    .addr0     (bank_addr0[31:24]),
    .din0      (bank_din0[127:96]),
    .csb1      (bank_csb1[3]),
    .addr1     (bank_addr1[31:24]),
    .dout1     (bank_dout1[127:96])
  );

  darter_bank_short u_bank4 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (bank_csb0[4]),
    .addr0     (bank_addr0[39:32]),
    .din0      (bank_din0[159:128]),
    .csb1      (bank_csb1[4]),
    .addr1     (bank_addr1[39:32]),
    .dout1     (bank_dout1[159:128])
  );

  darter_bank_short u_bank5 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (bank_csb0[5]),
    .addr0     (bank_addr0[47:40]),
    .din0      (bank_din0[191:160]),
    .csb1      (bank_csb1[5]),
    .addr1     (bank_addr1[47:40]),
    .dout1     (bank_dout1[191:160])
  );

  darter_bank_short u_bank6 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (bank_csb0[6]),
    .addr0     (bank_addr0[55:48]),
    .din0      (bank_din0[223:192]),
    .csb1      (bank_csb1[6]),
    .addr1     (bank_addr1[55:48]),
    .dout1     (bank_dout1[223:192])
  );

  darter_bank_short u_bank7 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .csb0      (bank_csb0[7]),
    .addr0     (bank_addr0[63:56]),
    .din0      (bank_din0[255:224]),
    .csb1      (bank_csb1[7]),
    .addr1     (bank_addr1[63:56]),
    .dout1     (bank_dout1[255:224])
  );

endmodule
