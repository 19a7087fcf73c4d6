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
  output int          errors
);

  // DATA PHASE KINDS
  localparam int NO_TRANSFER = 0;
  localparam int REGISTER = 1;
  localparam int WINDOW = 2;
  localparam int WINDOW_MALFORMED = 3;

  bit        checking = 0;
  bit        active = 0;
  int        kind = 0;
  bit        read = 0;
  int        capture_edge = 1000;
  int        cycles = 0;
  int        error_cycles = 0;
  bit        error_first = 0;
  int        edges_since_reset = 1000;
  logic [15:0] address = 0;

  initial errors = 0;

  function automatic int classify(input logic [1:0] trans, input logic [2:0] size, input logic [15:0] addr);
    if (!trans[1])
      return NO_TRANSFER;
    if (addr[15:14] == 2'b01)
      return (size == 3'd2 && addr[1:0] == 2'b00) ? WINDOW : WINDOW_MALFORMED;
    return REGISTER;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns ahb_protocol: %s (address 0x%04h, kind %0d, cycle %0d)", $realtime, what, address, kind, cycles);
  endtask

  // Judge a finished data phase from its length, its ERROR cycles and its kind.
  // A transfer taken at the first or second edge after rst_fab_n rises is held and refused, at the third it may be.
  task automatic finish_phase();
    bit error;
    bit held;
    bit normal;
    error = error_cycles != 0;
    held = error && cycles >= 3 && cycles <= 5;
    if (error && (error_cycles != 2 || !error_first))
      fail("ERROR response is not the two-cycle shape");
    case (kind)
      NO_TRANSFER: normal = cycles == 1 && !error;
      REGISTER: normal = (cycles == 1 && !error) || (cycles == 2 && error);
      WINDOW: normal = cycles == 5;
      default: normal = cycles == 2 && error;
    endcase
    if (kind != NO_TRANSFER && capture_edge <= 2) begin
      if (!held)
        fail($sformatf("transfer taken at edge %0d after rst_fab_n rose: %0d cycles%s, not held then ERROR",
                       capture_edge, cycles, error ? " with ERROR" : " with OKAY"));
    end else if (kind != NO_TRANSFER && capture_edge == 3) begin
      if (!held && !normal)
        fail($sformatf("transfer taken at edge 3 after rst_fab_n rose: %0d cycles", cycles));
    end else if (!normal) begin
      case (kind)
        NO_TRANSFER: fail($sformatf("IDLE or BUSY transfer did not get a zero-wait OKAY (%0d cycles)", cycles));
        REGISTER: fail($sformatf("register space data phase of %0d cycles%s", cycles, error ? " with ERROR" : ""));
        WINDOW: fail($sformatf("window data phase of %0d cycles, not 5", cycles));
        default: fail($sformatf("size or alignment fault: %0d cycles%s, not the two-cycle ERROR", cycles,
                                error ? "" : " and OKAY"));
      endcase
    end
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
    if (rst_fab_n !== 1'b1) begin
      if (checking && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("hreadyout is not high with OKAY while rst_fab_n is low");
      active = 0;
      edges_since_reset = 0;
      checking = 1;
    end else if (checking) begin
      if (edges_since_reset < 1000)
        edges_since_reset++;
      if ($isunknown({hreadyout, hresp})) begin
        fail("hreadyout or hresp unknown");
      end else if (active) begin
        cycles++;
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
        capture_edge = edges_since_reset;
      end
    end
  endtask

endmodule
