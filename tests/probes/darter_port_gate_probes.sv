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
  int unsigned group_checks = 0;
  int unsigned group_edges = 0;
  int unsigned shift_edges = 0;                  // bank clock edges judged in shift
  int unsigned shift_group_edges = 0;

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
  input wire        window_write,
  input wire        address_clk,
  input wire        data_clk,
  input wire        scan_mode,
  input wire        scan_en,
  input wire        core_reset_n,
  input wire        crossbar_reset_n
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
  // pin, scan_mode or scan_en in between can move a select or a gate enable in the low phase, and the checks of
  // that rising edge are then set aside.
  logic        write_selected = 0;
  logic        read_selected = 0;
  logic        window_selected = 0;
  logic [40:0] write_word = 0;
  logic        crossbar_running = 0;
  logic        shifting = 0;
  realtime     falling_time = -1.0;
  realtime     control_moved = -1.0;

  always @(negedge clk or negedge core_clk) begin
    write_selected = write_csb === 1'b0;
    read_selected = read_csb === 1'b0;
    window_selected = window_write === 1'b1;
    write_word = {write_address, write_data};
    crossbar_running = crossbar_reset_n === 1'b1;
    shifting = scan_en === 1'b1;
    falling_time = $realtime;
  end

  always @(core_reset_n or scan_mode or scan_en)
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

  int unsigned address_edges = 0;
  int unsigned data_edges = 0;

  always @(posedge address_clk)
    if ($realtime > 0.0) begin
      address_edges++;
      group_edges++;
    end

  always @(posedge data_clk)
    if ($realtime > 0.0) begin
      data_edges++;
      group_edges++;
    end

  // GATE AND HELD INPUT CHECKS
  // Every port clock edge must fall in the look window of a bank clock edge at which its port is selected, so a
  // stray edge between bank clock edges also shows as one too many.
  // An idle port 0 shows the held word: the address of its last write and the data of its last engine or ingress
  // write. A window write moves the held address only, and its data reaches the pins through the window's own
  // select in the cycle of the write. The held word is taken from the pins at the first idle cycle, and is
  // forgotten in reset and in scan mode, where the held registers may load without a write. A write in cycle n, an
  // idle cycle n + 1 and a write in cycle n + 2 make the pattern that the extra bench counts. The extra bench turns
  // this check on, and make bench leaves it off.
  int unsigned write_edges_judged = 0;
  int unsigned read_edges_judged = 0;
  int unsigned address_edges_judged = 0;
  int unsigned data_edges_judged = 0;
  logic [8:0]  held_address = 0;
  logic [31:0] held_data = 0;
  bit          address_known = 0;
  bit          data_known = 0;
  bit          held_pending = 0;
  bit          pattern_pending = 0;
  int unsigned group_address_seen = 0;
  int unsigned group_data_seen = 0;
  bit          group_judged = 0;
  bit          group_shift = 0;
  bit          group_functional = 0;
  realtime     group_edge_time = -1.0;

  function automatic logic [40:0] held_word();
    return {held_address, held_data};
  endfunction

  // Held data that is not known yet is left out of the comparison.
  function automatic bit held_matches(input logic [40:0] seen);
    return address_known && seen[40:32] === held_address && (!data_known || seen[31:0] === held_data);
  endfunction

  always @(posedge clk) begin : port_check
    logic write_wanted;
    logic read_wanted;
    logic window;
    logic [40:0] word;
    bit judged;
    bit functional;
    int unsigned write_seen;
    int unsigned read_seen;

    write_wanted = write_selected;
    read_wanted = read_selected;
    window = window_selected;
    word = write_word;
    judged = falling_time >= 0.0 && control_moved < falling_time;
    functional = judged && core_reset_n === 1'b1 && crossbar_running && scan_mode === 1'b0 && !shifting;

    if (pattern_pending && write_wanted)
      held_patterns++;
    pattern_pending = 0;
    if (!functional) begin
      address_known = 0;
      data_known = 0;
    end else if (held_checked && write_wanted) begin
      held_address = word[40:32];
      address_known = 1;
      if (!window) begin
        held_data = word[31:0];
        data_known = 1;
      end
    end else if (held_checked) begin
      if (address_known) begin
        held_checks++;
        if (held_pending)
          pattern_pending = 1;
        if (!held_matches(word)) begin
          held_errors++;
          report($sformatf("port 0 pins read %h in an idle cycle, the held word is %h", word, held_word()));
        end
      end
      if (!address_known)
        held_address = word[40:32];
      if (!data_known)
        held_data = word[31:0];
      address_known = 1;
      data_known = 1;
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

    if (functional && write_wanted && write_csb === 1'b1 && held_checked) begin
      held_checks++;
      held_pending = 1;
      if (!held_matches({write_address, write_data})) begin
        held_errors++;
        report($sformatf("port 0 pins moved from %h to %h after a write with no write next",
                         held_word(), {write_address, write_data}));
      end
    end

    group_address_seen = address_edges - address_edges_judged;
    group_data_seen = data_edges - data_edges_judged;
    address_edges_judged = address_edges;
    data_edges_judged = data_edges;
    group_judged = judged;
    group_shift = shifting && scan_mode === 1'b1;
    group_functional = functional;
    group_edge_time = $realtime - LOOK_NS;
  end

  // GROUP GATE CHECKS
  // The held address of the bank loads at exactly the edges that start a write to it, and the held data at those
  // that start an engine or ingress write, which the selects after the edge show. In shift both gates pass every
  // edge, since the held registers are on the scan chains. Edges in reset and in capture are not judged.
  function automatic void judge_group(input string kind, input int unsigned seen, input bit wanted,
                                      input string edge_kind);
    group_checks++;
    if (seen != int'(wanted))
      report($sformatf("group %s gate passed %0d edges at an edge that starts %s", kind, seen, edge_kind));
  endfunction

  always @(negedge clk) begin : group_check
    logic write_next;
    logic window_next;

    write_next = write_csb === 1'b0;
    window_next = window_write === 1'b1;
    if (group_judged && control_moved < group_edge_time) begin
      if (group_shift) begin
        shift_edges++;
        shift_group_edges += group_address_seen + group_data_seen;
        judge_group("address", group_address_seen, 1, "a shift cycle");
        judge_group("data", group_data_seen, 1, "a shift cycle");
      end else if (group_functional && crossbar_reset_n === 1'b1 && core_reset_n === 1'b1) begin
        judge_group("address", group_address_seen, write_next,
                    !write_next ? "no write" : window_next ? "a window write" : "an engine or ingress write");
        judge_group("data", group_data_seen, write_next && !window_next,
                    !write_next ? "no write" : window_next ? "a window write" : "an engine or ingress write");
      end
    end
    group_judged = 0;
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
  input wire core_reset_n,
  input wire scan_en
);

  import darter_port_probe_pkg::*;

  // Bank of a window cell {t, a, r}, from the specification's mapping, so that the probes judge the window's own
  // request and not the crossbar's decode of it.
  function automatic logic [2:0] cell_bank(input logic [11:0] target);
`ifdef DARTER_SHORT_RANGE
    logic [5:0] r;
    r = target[5:0];
    return target[8:6] ^ r[2:0] ^ r[5:3] ^ {target[9], target[10], 1'b0};
`else
    logic [6:0] r;
    r = target[6:0];
    return target[9:7] ^ r[2:0] ^ r[5:3] ^ {3{r[6]}} ^ {target[10], target[11], 1'b0};
`endif
  endfunction

  wire [7:0] window_write_bank = (u_xbar.win_req && u_xbar.win_write) ? 8'd1 << cell_bank(u_xbar.win_cell) : 8'd0;

  darter_port_gate_bank_probe #(.BANK(0)) u_bank0_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank0.clk), .write_clk(u_cube.u_bank0.write_clk), .read_clk(u_cube.u_bank0.read_clk),
    .write_csb(u_cube.u_bank0.u_sram.csb0), .read_csb(u_cube.u_bank0.u_sram.csb1),
    .write_address(u_cube.u_bank0.u_sram.addr0), .write_data(u_cube.u_bank0.u_sram.din0),
    .window_write(window_write_bank[0]),
    .address_clk(u_xbar.gen_held[0].u_address_clkgate.gated_clk), .data_clk(u_xbar.gen_held[0].u_data_clkgate.gated_clk),
    .scan_mode(u_cube.u_bank0.scan_mode), .scan_en(scan_en), .core_reset_n(core_reset_n), .crossbar_reset_n(u_xbar.rst_n));

  darter_port_gate_bank_probe #(.BANK(1)) u_bank1_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank1.clk), .write_clk(u_cube.u_bank1.write_clk), .read_clk(u_cube.u_bank1.read_clk),
    .write_csb(u_cube.u_bank1.u_sram.csb0), .read_csb(u_cube.u_bank1.u_sram.csb1),
    .write_address(u_cube.u_bank1.u_sram.addr0), .write_data(u_cube.u_bank1.u_sram.din0),
    .window_write(window_write_bank[1]),
    .address_clk(u_xbar.gen_held[1].u_address_clkgate.gated_clk), .data_clk(u_xbar.gen_held[1].u_data_clkgate.gated_clk),
    .scan_mode(u_cube.u_bank1.scan_mode), .scan_en(scan_en), .core_reset_n(core_reset_n), .crossbar_reset_n(u_xbar.rst_n));

  darter_port_gate_bank_probe #(.BANK(2)) u_bank2_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank2.clk), .write_clk(u_cube.u_bank2.write_clk), .read_clk(u_cube.u_bank2.read_clk),
    .write_csb(u_cube.u_bank2.u_sram.csb0), .read_csb(u_cube.u_bank2.u_sram.csb1),
    .write_address(u_cube.u_bank2.u_sram.addr0), .write_data(u_cube.u_bank2.u_sram.din0),
    .window_write(window_write_bank[2]),
    .address_clk(u_xbar.gen_held[2].u_address_clkgate.gated_clk), .data_clk(u_xbar.gen_held[2].u_data_clkgate.gated_clk),
    .scan_mode(u_cube.u_bank2.scan_mode), .scan_en(scan_en), .core_reset_n(core_reset_n), .crossbar_reset_n(u_xbar.rst_n));

  darter_port_gate_bank_probe #(.BANK(3)) u_bank3_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank3.clk), .write_clk(u_cube.u_bank3.write_clk), .read_clk(u_cube.u_bank3.read_clk),
    .write_csb(u_cube.u_bank3.u_sram.csb0), .read_csb(u_cube.u_bank3.u_sram.csb1),
    .write_address(u_cube.u_bank3.u_sram.addr0), .write_data(u_cube.u_bank3.u_sram.din0),
    .window_write(window_write_bank[3]),
    .address_clk(u_xbar.gen_held[3].u_address_clkgate.gated_clk), .data_clk(u_xbar.gen_held[3].u_data_clkgate.gated_clk),
    .scan_mode(u_cube.u_bank3.scan_mode), .scan_en(scan_en), .core_reset_n(core_reset_n), .crossbar_reset_n(u_xbar.rst_n));

  darter_port_gate_bank_probe #(.BANK(4)) u_bank4_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank4.clk), .write_clk(u_cube.u_bank4.write_clk), .read_clk(u_cube.u_bank4.read_clk),
    .write_csb(u_cube.u_bank4.u_sram.csb0), .read_csb(u_cube.u_bank4.u_sram.csb1),
    .write_address(u_cube.u_bank4.u_sram.addr0), .write_data(u_cube.u_bank4.u_sram.din0),
    .window_write(window_write_bank[4]),
    .address_clk(u_xbar.gen_held[4].u_address_clkgate.gated_clk), .data_clk(u_xbar.gen_held[4].u_data_clkgate.gated_clk),
    .scan_mode(u_cube.u_bank4.scan_mode), .scan_en(scan_en), .core_reset_n(core_reset_n), .crossbar_reset_n(u_xbar.rst_n));

  darter_port_gate_bank_probe #(.BANK(5)) u_bank5_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank5.clk), .write_clk(u_cube.u_bank5.write_clk), .read_clk(u_cube.u_bank5.read_clk),
    .write_csb(u_cube.u_bank5.u_sram.csb0), .read_csb(u_cube.u_bank5.u_sram.csb1),
    .write_address(u_cube.u_bank5.u_sram.addr0), .write_data(u_cube.u_bank5.u_sram.din0),
    .window_write(window_write_bank[5]),
    .address_clk(u_xbar.gen_held[5].u_address_clkgate.gated_clk), .data_clk(u_xbar.gen_held[5].u_data_clkgate.gated_clk),
    .scan_mode(u_cube.u_bank5.scan_mode), .scan_en(scan_en), .core_reset_n(core_reset_n), .crossbar_reset_n(u_xbar.rst_n));

  darter_port_gate_bank_probe #(.BANK(6)) u_bank6_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank6.clk), .write_clk(u_cube.u_bank6.write_clk), .read_clk(u_cube.u_bank6.read_clk),
    .write_csb(u_cube.u_bank6.u_sram.csb0), .read_csb(u_cube.u_bank6.u_sram.csb1),
    .write_address(u_cube.u_bank6.u_sram.addr0), .write_data(u_cube.u_bank6.u_sram.din0),
    .window_write(window_write_bank[6]),
    .address_clk(u_xbar.gen_held[6].u_address_clkgate.gated_clk), .data_clk(u_xbar.gen_held[6].u_data_clkgate.gated_clk),
    .scan_mode(u_cube.u_bank6.scan_mode), .scan_en(scan_en), .core_reset_n(core_reset_n), .crossbar_reset_n(u_xbar.rst_n));

  darter_port_gate_bank_probe #(.BANK(7)) u_bank7_probe (
    .core_clk(core_clk), .clk(u_cube.u_bank7.clk), .write_clk(u_cube.u_bank7.write_clk), .read_clk(u_cube.u_bank7.read_clk),
    .write_csb(u_cube.u_bank7.u_sram.csb0), .read_csb(u_cube.u_bank7.u_sram.csb1),
    .write_address(u_cube.u_bank7.u_sram.addr0), .write_data(u_cube.u_bank7.u_sram.din0),
    .window_write(window_write_bank[7]),
    .address_clk(u_xbar.gen_held[7].u_address_clkgate.gated_clk), .data_clk(u_xbar.gen_held[7].u_data_clkgate.gated_clk),
    .scan_mode(u_cube.u_bank7.scan_mode), .scan_en(scan_en), .core_reset_n(core_reset_n), .crossbar_reset_n(u_xbar.rst_n));

  // Each run prints one summary line, which run_bench.sh requires, so a probe file left out of the build or a
  // bind that attached nowhere fails the run.
  final begin
    if (banks_watched != 8)
      $error("port gate probes attached to %0d banks, expected 8", banks_watched);
    $display("PORT GATES %0d banks, %0d checks, %0d port clock edges, %0d writes, %0d group gate checks, %0d group gate edges, %0d held word checks, %0d errors",
             banks_watched, gate_checks, port_edges, writes, group_checks, group_edges, held_checks, gate_errors);
  end

endmodule

`ifdef DARTER_SHORT_RANGE
bind darter_rsp_short darter_port_gate_probes u_port_gate_probes (.core_clk(clk_core), .core_reset_n(rst_core_n),
                                                                .scan_en(scan_en));
`else
bind darter_rsp darter_port_gate_probes u_port_gate_probes (.core_clk(clk_core), .core_reset_n(rst_core_n),
                                                          .scan_en(scan_en));
`endif
