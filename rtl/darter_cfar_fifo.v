// Small synchronous queue of detection groups between the CFAR lanes and the detection port.
module darter_cfar_fifo #(
  parameter WIDTH = 78,
  parameter DEPTH_LOG2 = 3
) (
  input                   clk,
  input                   rst_n,
  input                   push,
  input  [WIDTH-1:0]      push_data,
  input                   pop,
  output [WIDTH-1:0]      head,
  output [DEPTH_LOG2:0]   count
);

  localparam DEPTH = 1 << DEPTH_LOG2;

  reg [WIDTH-1:0]      entries [0:DEPTH-1];
  reg [DEPTH_LOG2-1:0] write_pointer;
  reg [DEPTH_LOG2-1:0] read_pointer;
  reg [DEPTH_LOG2:0]   fill;

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {DEPTH_LOG2{1'b0}};
      read_pointer <= {DEPTH_LOG2{1'b0}};
      fill <= {(DEPTH_LOG2+1){1'b0}};
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push & ~pop) begin
        fill <= fill + 1'b1;
      end else if (pop & ~push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // STORAGE
  always @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign head = entries[read_pointer];
  assign count = fill;

  // CHECKS
  // Checks start at the first reset, since the state before it is arbitrary.
`ifndef SYNTHESIS
  reg checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!push | pop | (fill != DEPTH));
      assert (!pop | (fill != 0));
    end
  end
`endif

endmodule
