`timescale 1ns/1ps

module darter_power_top;

  darter_rsp_tb bench ();

  // ACTIVITY WINDOW
  real   from_ns;
  real   to_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $display("POWER FAIL +dump_file needs +dump_from_ns and a later +dump_to_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER window %0.1f ns to %0.1f ns in %s", from_ns, to_ns, dump_file);
      $finish;
    end
  end

endmodule
