`timescale 1ns/1ps

package darter_port_probe_pkg;

  // TOTALS OVER ALL BANKS
  int unsigned banks_watched = 0;
  int unsigned gate_checks = 0;
  int unsigned gate_errors = 0;
  int unsigned port_edges = 0;
  int unsigned selected_edges = 0;
  int unsigned writes = 0;
  bit          held_checked = 0;                 // set by the extra bench
  int unsigned held_checks = 0;
  int unsigned held_patterns = 0;
  int unsigned held_errors = 0;

endpackage

module darter_port_gate_bank_probe #(
  parameter int BANK = 0
) (
  input wire        core_clk,
  input wire        clk,
  input wire        write_clk,
  input wire        read_clk,
  input wire        write_csb,
  input wire        read_csb,
  input wire [8:0]  write_address,
  input wire [31:0] write_data,
  input wire        scan_mode,
  input wire        core_reset_n
);

  import darter_port_probe_pkg::*;

  // The port clock is looked at this long after the bank clock rises, well inside the high phase.
  localparam real LOOK_NS = 2.0;
  localparam int REPORTED = 20;

  int unsigned checks = 0;
  int unsigned errors = 0;

  function automatic void report(input string what);
    errors++;
    gate_errors++;
    if (errors <= REPORTED)
      $error("bank %0d: %s at %0.3f ns", BANK, what, $realtime);
  endfunction

  // SELECTS BEFORE THE EDGE
  // The selects and write pins move only at rising clk_core edges, so the values at the last falling edge of
  // clk_core or of the bank clock are those that the next rising edge takes. The bank clock alone is not enough,
  // because a window request selects its port while the cube branch is still stopped. An edge of the core reset
  // pin or of scan_mode in between can move a select in the low phase, and the checks of that rising edge are
  // then set aside.
  logic        write_selected = 0;
  logic        read_selected = 0;
  logic [40:0] write_word = 0;
  realtime     falling_time = -1.0;
  realtime     control_moved = -1.0;

  always @(negedge clk or negedge core_clk) begin
    write_selected = write_csb === 1'b0;
    read_selected = read_csb === 1'b0;
    write_word = {write_address, write_data};
    falling_time = $realtime;
  end

  always @(core_reset_n or scan_mode)
    control_moved = $realtime;

  // PORT CLOCK EDGES
  int unsigned write_edges = 0;
  int unsigned read_edges = 0;

  always @(posedge write_clk)
    if ($realtime > 0.0) begin
      write_edges++;
      port_edges++;
    end

  always @(posedge read_clk)
    if ($realtime > 0.0) begin
      read_edges++;
      port_edges++;
    end

  // GATE AND HELD INPUT CHECKS
  // Every port clock edge must fall in the look window of a bank clock edge at which its port is selected, so a
  // stray edge between bank clock edges also shows as one too many.
  // After a write in cycle n and none in cycle n + 1, the address and data pins keep the word of cycle n until the
  // end of cycle n + 1. They are compared just after the edge that ends cycle n and at the falling edge of cycle
  // n + 1. A write in cycle n + 2 completes the pattern that the extra bench counts. The extra bench turns this
  // check on, and make bench leaves it off.
  int unsigned write_edges_judged = 0;
  int unsigned read_edges_judged = 0;
  logic [40:0] kept_word = 0;
  bit          held_pending = 0;
  bit          pattern_pending = 0;

  always @(posedge clk) begin : port_check
    logic write_wanted;
    logic read_wanted;
    logic [40:0] word;
    bit judged;
    int unsigned write_seen;
    int unsigned read_seen;

    write_wanted = write_selected;
    read_wanted = read_selected;
    word = write_word;
    judged = falling_time >= 0.0 && control_moved < falling_time;

    if (pattern_pending && write_wanted)
      held_patterns++;
    pattern_pending = 0;
    if (held_pending && judged && core_reset_n === 1'b1 && held_checked) begin
      pattern_pending = 1;
      if (word !== kept_word) begin
        held_errors++;
        report($sformatf("port 0 pins read %h in an idle cycle after the write of %h", word, kept_word));
      end
    end
    held_pending = 0;

    #(LOOK_NS);
    write_seen = write_edges - write_edges_judged;
    read_seen = read_edges - read_edges_judged;
    write_edges_judged = write_edges;
    read_edges_judged = read_edges;
    if (judged) begin
      checks++;
      gate_checks++;
      selected_edges += write_wanted + read_wanted;
      writes += write_wanted && write_seen != 0;
      if (write_seen != int'(write_wanted) && write_wanted)
        report($sformatf("write_clk had %0d rising edges with port 0 selected", write_seen));
      if (write_seen != int'(write_wanted) && !write_wanted)
        report($sformatf("write_clk had %0d rising edges with port 0 not selected", write_seen));
      if (read_seen != int'(read_wanted) && read_wanted)
        report($sformatf("read_clk had %0d rising edges with port 1 selected", read_seen));
      if (read_seen != int'(read_wanted) && !read_wanted)
        report($sformatf("read_clk had %0d rising edges with port 1 not selected", read_seen));
    end

    if (write_wanted && judged && core_reset_n === 1'b1 && write_csb === 1'b1 && held_checked) begin
      kept_word = word;
      held_checks++;
      held_pending = 1;
      if ({write_address, write_data} !== kept_word) begin
        held_errors++;
        report($sformatf("port 0 pins moved from %h to %h after a write with no write next",
                         kept_word, {write_address, write_data}));
      end
    end
  end

  initial
    banks_watched++;

  final begin
    if (checks == 0)
      $error("bank %0d: the port gate probe made no check", BANK);
    if (errors != 0)
      $error("bank %0d: %0d port gate or held input errors", BANK, errors);
  end

endmodule

module darter_port_gate_probes (
  input wire core_clk,
  input wire core_reset_n
);

  import darter_port_probe_pkg::*;

  darter_port_gate_bank_probe #(.BANK(0)) u_bank0_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank0.clk), .write_clk(u_cube.u_bank0.write_clk), .read_clk(u_cube.u_bank0.read_clk),
    .write_csb(u_cube.u_bank0.u_sram.csb0), .read_csb(u_cube.u_bank0.u_sram.csb1),
    .write_address(u_cube.u_bank0.u_sram.addr0), .write_data(u_cube.u_bank0.u_sram.din0),
    .scan_mode(u_cube.u_bank0.scan_mode), .core_reset_n(core_reset_n));

  darter_port_gate_bank_probe #(.BANK(1)) u_bank1_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank1.clk), .write_clk(u_cube.u_bank1.write_clk), .read_clk(u_cube.u_bank1.read_clk),
    .write_csb(u_cube.u_bank1.u_sram.csb0), .read_csb(u_cube.u_bank1.u_sram.csb1),
    .write_address(u_cube.u_bank1.u_sram.addr0), .write_data(u_cube.u_bank1.u_sram.din0),
    .scan_mode(u_cube.u_bank1.scan_mode), .core_reset_n(core_reset_n));

  darter_port_gate_bank_probe #(.BANK(2)) u_bank2_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank2.clk), .write_clk(u_cube.u_bank2.write_clk), .read_clk(u_cube.u_bank2.read_clk),
    .write_csb(u_cube.u_bank2.u_sram.csb0), .read_csb(u_cube.u_bank2.u_sram.csb1),
    .write_address(u_cube.u_bank2.u_sram.addr0), .write_data(u_cube.u_bank2.u_sram.din0),
    .scan_mode(u_cube.u_bank2.scan_mode), .core_reset_n(core_reset_n));

  darter_port_gate_bank_probe #(.BANK(3)) u_bank3_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank3.clk), .write_clk(u_cube.u_bank3.write_clk), .read_clk(u_cube.u_bank3.read_clk),
    .write_csb(u_cube.u_bank3.u_sram.csb0), .read_csb(u_cube.u_bank3.u_sram.csb1),
    .write_address(u_cube.u_bank3.u_sram.addr0), .write_data(u_cube.u_bank3.u_sram.din0),
    .scan_mode(u_cube.u_bank3.scan_mode), .core_reset_n(core_reset_n));

  darter_port_gate_bank_probe #(.BANK(4)) u_bank4_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank4.clk), .write_clk(u_cube.u_bank4.write_clk), .read_clk(u_cube.u_bank4.read_clk),
    .write_csb(u_cube.u_bank4.u_sram.csb0), .read_csb(u_cube.u_bank4.u_sram.csb1),
    .write_address(u_cube.u_bank4.u_sram.addr0), .write_data(u_cube.u_bank4.u_sram.din0),
    .scan_mode(u_cube.u_bank4.scan_mode), .core_reset_n(core_reset_n));

  darter_port_gate_bank_probe #(.BANK(5)) u_bank5_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank5.clk), .write_clk(u_cube.u_bank5.write_clk), .read_clk(u_cube.u_bank5.read_clk),
    .write_csb(u_cube.u_bank5.u_sram.csb0), .read_csb(u_cube.u_bank5.u_sram.csb1),
    .write_address(u_cube.u_bank5.u_sram.addr0), .write_data(u_cube.u_bank5.u_sram.din0),
    .scan_mode(u_cube.u_bank5.scan_mode), .core_reset_n(core_reset_n));

  darter_port_gate_bank_probe #(.BANK(6)) u_bank6_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank6.clk), .write_clk(u_cube.u_bank6.write_clk), .read_clk(u_cube.u_bank6.read_clk),
    .write_csb(u_cube.u_bank6.u_sram.csb0), .read_csb(u_cube.u_bank6.u_sram.csb1),
    .write_address(u_cube.u_bank6.u_sram.addr0), .write_data(u_cube.u_bank6.u_sram.din0),
    .scan_mode(u_cube.u_bank6.scan_mode), .core_reset_n(core_reset_n));

  darter_port_gate_bank_probe #(.BANK(7)) u_bank7_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank7.clk), .write_clk(u_cube.u_bank7.write_clk), .read_clk(u_cube.u_bank7.read_clk),
    .write_csb(u_cube.u_bank7.u_sram.csb0), .read_csb(u_cube.u_bank7.u_sram.csb1),
    .write_address(u_cube.u_bank7.u_sram.addr0), .write_data(u_cube.u_bank7.u_sram.din0),
    .scan_mode(u_cube.u_bank7.scan_mode), .core_reset_n(core_reset_n));

  // Each run prints one summary line, which run_bench.sh requires, so a probe file left out of the build or a
  // bind that attached nowhere fails the run.
  final begin
    if (banks_watched != 8)
      $error("port gate probes attached to %0d banks, expected 8", banks_watched);
    $display("PORT GATES %0d banks, %0d checks, %0d port clock edges, %0d writes, %0d held pairs, %0d errors",
             banks_watched, gate_checks, port_edges, writes, held_checks, gate_errors);
  end

endmodule

bind darter_rsp darter_port_gate_probes u_port_gate_probes (.core_clk(clk_core), .core_reset_n(rst_core_n));
