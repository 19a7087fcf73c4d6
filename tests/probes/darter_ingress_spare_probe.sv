`timescale 1ns/1ps

package darter_spare_probe_pkg;

  int unsigned fills = 0;                        // cycles that load the spare register
  int unsigned hand_backs = 0;                   // cycles that pass its result to the request register

endpackage

module darter_ingress_spare_probe (
  input wire clk,
  input wire held_valid,
  input wire request_taken
);

  import darter_spare_probe_pkg::*;

  // The register is looked at in the low phase, after the rising edge that may have loaded it. A hand-back is a
  // cycle in which the full register meets an accepted request and is empty after the edge that ends it.
  logic was_full = 0;
  logic was_taken = 0;

  always @(negedge clk) begin
    if (!was_full && held_valid === 1'b1)
      fills++;
    if (was_full && was_taken && held_valid === 1'b0)
      hand_backs++;
    was_full = held_valid === 1'b1;
    was_taken = request_taken === 1'b1;
  end

endmodule

bind darter_ingress darter_ingress_spare_probe u_spare_probe (.clk(clk_core), .held_valid(held_valid),
                                                             .request_taken(request_taken));
