// AHB-Lite slave front end for the register file and the cube window.
module darter_ahb_slave #(
  parameter RANGE_LOG2 = 7
) (
  input  wire        clk,
  input  wire        fab_rst_n,
  input  wire        core_rst_in_fab_n,
  input  wire        hsel,
  input  wire        hwrite,
  input  wire        hready,
  input  wire [15:0] haddr,
  input  wire [1:0]  htrans,
  input  wire [2:0]  hsize,
  output reg         hreadyout,
  output reg         hresp,
  output wire [31:0] hrdata,
  output wire        reg_write,
  output reg  [3:0]  reg_index,
  input  wire [31:0] reg_rdata,
  output wire        window_start,
  output wire        window_write,
  output wire [RANGE_LOG2+4:0] window_cell,
  input  wire        window_ok,
  input  wire [31:0] window_rdata
);

  localparam [1:0] TRANS_NONSEQ = 2'b10;
  localparam [1:0] TRANS_SEQ = 2'b11;

  localparam [1:0] PHASE_OPEN = 2'd0;     // no wait state pending
  localparam [1:0] PHASE_ERROR = 2'd1;    // first cycle of an ERROR response
  localparam [1:0] PHASE_WINDOW = 2'd2;   // cycles 1 to 4 of a window access

  // The window starts at 0x4000 and holds one word a cell, so a short cube leaves the top of the
  // window unmapped.
  localparam CELL_BITS = RANGE_LOG2 + 5;
  localparam [15:0] WINDOW_BASE = 16'h4000;

  reg [1:0] phase;
  reg [1:0] window_count;
  reg       window_active;
  reg       reg_active;
  reg       reg_write_phase;

  wire transfer;
  wire word_access;
  wire reg_hit;
  wire window_hit;

  // ADDRESS PHASE DECODE
  assign transfer = hsel & hready & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ));
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign reg_hit = (haddr[15:6] == 10'd0) & (haddr[5:2] <= 4'd10);
  assign window_hit = haddr[15:CELL_BITS+2] == WINDOW_BASE[15:CELL_BITS+2];

  // A window request goes to the core only when the core is seen out of reset.
  // Without a request the access runs its full length and ends with ERROR.
  assign window_start = transfer & fab_rst_n & word_access & window_hit & core_rst_in_fab_n;
  assign window_write = hwrite;
  assign window_cell = haddr[CELL_BITS+1:2];

  // DATA PHASE CONTROL
  // No reset. At an edge with hready high the data phase in progress ends and
  // the next one follows from the address phase alone, so the state is known
  // after the first such edge. While the fabric is in reset every transfer
  // gets ERROR, and a window access still waiting for the core is ended with
  // ERROR, so a manager that runs on never waits on the block.
  always @(posedge clk) begin
    if (hready) begin
      window_count <= 2'd0;
      window_active <= 1'b0;
      reg_active <= 1'b0;
      if (!transfer) begin
        phase <= PHASE_OPEN;
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end else if (!fab_rst_n || !word_access || !(reg_hit || window_hit)) begin
        phase <= PHASE_ERROR;
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (window_hit) begin
        phase <= PHASE_WINDOW;
        window_active <= 1'b1;
        hreadyout <= 1'b0;
        hresp <= 1'b0;
      end else begin
        phase <= PHASE_OPEN;
        reg_active <= 1'b1;
        reg_index <= haddr[5:2];
        reg_write_phase <= hwrite;
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end else begin
      case (phase)
        PHASE_ERROR: begin
          phase <= PHASE_OPEN;
          hreadyout <= 1'b1;
        end
        PHASE_WINDOW: begin
          window_count <= window_count + 2'd1;
          if (window_count == 2'd3) begin
            phase <= PHASE_OPEN;
            hreadyout <= 1'b1;
          end else if (!fab_rst_n) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else if (window_count == 2'd2) begin
            hresp <= ~window_ok;
          end
        end
        default: begin
          phase <= PHASE_OPEN;
          reg_active <= 1'b0;
          window_active <= 1'b0;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  // REGISTER ACCESS AND READ DATA
  assign reg_write = reg_active & reg_write_phase;
  assign hrdata = window_active ? window_rdata : reg_rdata;

endmodule
