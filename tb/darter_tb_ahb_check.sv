`timescale 1ns/1ps

module darter_tb_ahb_check (
  input  logic        clk_fab,
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        rst_fab_n,
  input  logic        hsel,
  input  logic        hready,
  input  logic        hwrite,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [15:0] haddr,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output int          errors,
  output int          windows_cut                 // window data phases ended early by a fabric reset
);

  // DATA PHASE KINDS
  localparam int NO_TRANSFER = 0;
  localparam int REGISTER = 1;
  localparam int WINDOW = 2;
  localparam int REFUSED = 3;

  // FABRIC RESET AS THE FRONT END MAY SEE IT AT AN EDGE
  localparam int OUT = 0;
  localparam int EITHER = 1;
  localparam int IN = 2;

  bit          started = 0;
  bit          checking = 0;
  bit          active = 0;
  int          kind = 0;
  bit          read = 0;
  int          cycles = 0;
  int          error_cycles = 0;
  bit          error_first = 0;
  int          phase_class [0:5];
  logic [15:0] address = 0;

  // edges counted from the last change of the pin; the pin starts low at power-up
  int          edges_since_fall = 1000;
  int          edges_since_rise = 0;
  bit          fell = 0;
  bit          rose = 0;
  bit          low_was_seen = 1;

  initial begin
    errors = 0;
    windows_cut = 0;
  end

  always @(negedge rst_fab_n)
    fell = 1;

  always @(posedge rst_fab_n)
    rose = 1;

  function automatic int classify(input logic [1:0] trans, input logic [2:0] size, input logic [15:0] addr);
    if (!trans[1])
      return NO_TRANSFER;
    if (size != 3'd2 || addr[1:0] != 2'b00)
      return REFUSED;
`ifdef DARTER_SHORT_RANGE
    if (addr[15:13] == 3'b010)
      return WINDOW;
`else
    if (addr[15:14] == 2'b01)
      return WINDOW;
`endif
    if (addr < 16'h002C)
      return REGISTER;
    return REFUSED;
  endfunction

  // The fabric takes the pin through a synchronizer. After a fall an address phase at the first edge is served,
  // at the second and third either, and from the fourth it meets the reset. After a rise the first two edges
  // meet the reset, the third either, and from the fourth it is served. In scan mode the pin acts directly.
  function automatic int reset_class();
    int from_fall;
    int from_rise;
    if (scan_mode) begin
      if (rst_fab_n !== 1'b1)
        return edges_since_fall >= 4 ? IN : EITHER;
      return edges_since_rise >= 4 ? OUT : EITHER;
    end
    from_rise = edges_since_rise <= 2 ? (low_was_seen ? IN : EITHER) : (edges_since_rise == 3 ? EITHER : OUT);
    if (rst_fab_n === 1'b1)
      return from_rise;
    from_fall = edges_since_fall >= 4 ? IN : (edges_since_fall >= 2 ? EITHER : OUT);
    return from_fall > from_rise ? from_fall : from_rise;
  endfunction

  function automatic string response(input bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns ahb_protocol: %s (address 0x%04h, kind %0d, cycle %0d)", $realtime, what, address, kind, cycles);
  endtask

  // Judge a finished data phase from its length, its ERROR cycles, its kind and the fabric reset at its edges.
  task automatic finish_phase();
    bit error;
    bit refused;
    error = error_cycles != 0;
    refused = cycles == 2 && error;
    if (error && (error_cycles != 2 || !error_first))
      fail("ERROR response is not the two-cycle shape");
    case (kind)
      NO_TRANSFER: begin
        if (cycles != 1 || error)
          fail($sformatf("IDLE or BUSY transfer did not get a zero-wait OKAY (%0d cycles with %s)", cycles, response(error)));
      end
      REFUSED: begin
        if (!refused)
          fail($sformatf("refused address, size or alignment: %0d cycles with %s, not the two-cycle ERROR", cycles,
                         response(error)));
      end
      REGISTER: begin
        if (phase_class[0] == IN && !refused)
          fail($sformatf("register transfer while the fabric is in reset: %0d cycles with %s, not the two-cycle ERROR",
                         cycles, response(error)));
        else if (phase_class[0] == OUT && (cycles != 1 || error))
          fail($sformatf("register transfer out of reset: %0d cycles with %s, not a zero-wait OKAY", cycles,
                         response(error)));
        else if (phase_class[0] == EITHER && !refused && (cycles != 1 || error))
          fail($sformatf("register transfer near a fabric reset: %0d cycles with %s, neither a zero-wait OKAY nor the two-cycle ERROR",
                         cycles, response(error)));
      end
      default: begin
        // a window access runs 5 cycles, or ends with the two-cycle ERROR two edges after the fabric meets
        // its reset at the address phase or in the first two data-phase cycles
        if (cycles > 5 || cycles < 2) begin
          fail($sformatf("window data phase of %0d cycles", cycles));
        end else if (cycles < 5 && !error) begin
          fail($sformatf("window data phase of %0d cycles ends with OKAY", cycles));
        end else if (cycles < 5 && phase_class[cycles - 2] == OUT) begin
          fail($sformatf("window data phase cut to %0d cycles with no fabric reset at its edge %0d", cycles, cycles - 2));
        end else begin
          windows_cut += cycles < 5;
          for (int k = 0; k <= 2; k++)
            if (phase_class[k] == IN && cycles > k + 2)
              fail($sformatf("window data phase of %0d cycles, the fabric was in reset at its edge %0d", cycles, k));
        end
      end
    endcase
    // cube words never written since power-up may read unknown, so only register reads are judged here
    if (read && !error && kind == REGISTER && $isunknown(hrdata))
      fail("register read data unknown at the end of an OKAY read");
  endtask

  // clk_scan clocks the slave in scan mode
  always @(posedge clk_fab)
    if (!scan_mode)
      bus_edge();

  always @(posedge clk_scan)
    if (scan_mode)
      bus_edge();

  task automatic bus_edge();
    int edge_class;

    // pin history
    if (fell) begin
      edges_since_fall = 0;
      low_was_seen = 0;
    end
    if (rose)
      edges_since_rise = 0;
    fell = 0;
    rose = 0;
    if (edges_since_fall < 1000)
      edges_since_fall++;
    if (edges_since_rise < 1000)
      edges_since_rise++;
    edge_class = reset_class();
    if (rst_fab_n !== 1'b1 && edge_class == IN)
      low_was_seen = 1;

    // the front end has no reset and is known after its first edge with hready high
    checking = started;
    started = started || hready === 1'b1;

    if (checking) begin
      if ($isunknown({hreadyout, hresp})) begin
        fail("hreadyout or hresp unknown");
      end else if (active) begin
        cycles++;
        if (cycles <= 5)
          phase_class[cycles] = edge_class;
        if (hresp) begin
          error_cycles++;
          if (!hreadyout)
            error_first = 1;
        end else if (error_cycles != 0) begin
          fail("hresp fell inside an ERROR response");
        end
        if (hreadyout) begin
          finish_phase();
          active = 0;
        end else if (cycles > 12) begin
          fail("data phase does not end");
          active = 0;
        end
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail("hreadyout low or hresp high outside a data phase of this slave");
      end

      // address phase taken at this edge
      if (hready === 1'b1 && hsel === 1'b1) begin
        active = 1;
        kind = classify(htrans, hsize, haddr);
        read = !hwrite;
        address = haddr;
        cycles = 0;
        error_cycles = 0;
        error_first = 0;
        phase_class[0] = edge_class;
      end
    end
  endtask

endmodule
