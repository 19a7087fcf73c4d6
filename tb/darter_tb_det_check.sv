`timescale 1ns/1ps

module darter_tb_det_check (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        det_valid,
  input  logic        det_ready,
  input  logic        det_last,
  input  logic [31:0] det_data,
  output int          errors
);

  bit          started = 0;
  bit          stalled = 0;
  logic [31:0] held_data = 0;
  logic        held_last = 0;
  int          edges_in_reset = 0;
  int          edges_since_reset = 1000;
  bit          reset_fell = 0;

  initial errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.1f ns det_protocol: %s", $realtime, what);
  endtask

  always @(negedge rst_core_n)
    reset_fell = 1;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1 || reset_fell) begin
      edges_since_reset = 0;
      edges_in_reset = rst_core_n !== 1'b1 ? edges_in_reset + 1 : 0;
    end else begin
      edges_in_reset = 0;
      if (edges_since_reset < 1000)
        edges_since_reset++;
      started = 1;
    end
    reset_fell = 0;

    if (started) begin
      if ($isunknown(det_valid))
        fail("det_valid unknown after reset");
      else if (det_valid && $isunknown({det_last, det_data}))
        fail("det_data or det_last unknown while det_valid is high");

      // the synchronized core reset acts within three edges of the pin
      if (edges_in_reset > 4 && det_valid !== 1'b0)
        fail("det_valid high while rst_core_n is low");

      // a stalled word holds until it is taken, unless rst_core_n intervenes
      if (stalled && edges_since_reset > 4) begin
        if (det_valid !== 1'b1)
          fail("det_valid fell without a transfer");
        else if (det_data !== held_data || det_last !== held_last)
          fail($sformatf("det_data/det_last changed under back-pressure: %0d/%08h became %0d/%08h",
                         held_last, held_data, det_last, det_data));
      end
      stalled = det_valid === 1'b1 && det_ready === 1'b0;
      held_data = det_data;
      held_last = det_last;
    end
  end

endmodule
