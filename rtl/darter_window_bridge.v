// Cube window handshake between the fabric clock and the core clock.
module darter_window_bridge #(
  parameter RANGE_LOG2 = 7
) (
  input  wire        clk_fab,
  input  wire        fab_rst_n,
  input  wire        start,
  input  wire        start_write,
  input  wire [RANGE_LOG2+4:0] start_cell,
  input  wire [31:0] hwdata,
  output wire        window_ok,
  output reg  [31:0] response_data,
  input  wire        clk_core,
  input  wire        core_rst_n,
  input  wire        fab_rst_in_core_n,
  input  wire        window_open,
  output wire        granting,
  output wire        busy_next,
  output reg         busy,
  output reg         win_req,
  output reg         win_write,
  output reg  [RANGE_LOG2+4:0] win_cell,
  output wire [31:0] win_wdata,
  output wire        win_next_write,  // a write in the next cycle
  output wire [RANGE_LOG2+4:0] win_next_cell,
  input  wire        win_done,
  input  wire [31:0] win_rdata
);

  // fabric side, read by the core
  reg        request;
  reg        request_write;
  reg [RANGE_LOG2+4:0] request_cell;
  reg [31:0] request_wdata;
  reg [2:0]  fab_count;
  reg        write_accepted;

  // core side, read by the fabric
  reg        ack;
  reg        grant;
  reg        done;
  reg [31:0] reply_data;

  // core side, local
  reg        request_seen;
  reg        write_wait;

  wire request_fresh;
  wire launch_read;
  wire launch_write;
  wire abandon;

  // FABRIC SIDE
  // The request rises at the end of the address phase and falls after data
  // phase cycle 4, whatever the core answered; the data phase length is fixed.
  always @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      request <= 1'b0;
      fab_count <= 3'd0;
      write_accepted <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
      fab_count <= 3'd1;
    end else if (fab_count != 3'd0) begin
      if (fab_count == 3'd4) begin
        request <= 1'b0;
        fab_count <= 3'd0;
      end else begin
        fab_count <= fab_count + 3'd1;
      end
      write_accepted <= (fab_count == 3'd2) & ack & grant;
    end
  end

  // The read data has no reset. A fabric reset seen at the end of data phase
  // cycle 4 ends the read with OKAY, and the data taken a cycle earlier must
  // still be there in cycle 5.
  always @(posedge clk_fab) begin
    if (fab_count != 3'd0 && done) begin
      response_data <= reply_data;
    end
  end

  always @(posedge clk_fab) begin
    if (start) begin
      request_write <= start_write;
      request_cell <= start_cell;
    end
    if (fab_count == 3'd1) begin
      request_wdata <= hwdata;
    end
  end

  // A write is sampled at the end of data phase cycle 2, at the core edge
  // after the one at which the cube takes it, so a core reset that stops the
  // write also withdraws the grant that the fabric sees. A read is good once
  // its data is back, at the end of cycle 3.
  assign window_ok = request_write ? write_accepted : done;

  // The core must have dropped its last acknowledge before a new request, and
  // a granted read must be answered by the end of cycle 3.
  // Checks start at each side's first reset, since the state before it is arbitrary.
`ifndef SYNTHESIS
  reg fab_checks_on = 1'b0;

  always @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      fab_checks_on <= 1'b1;
    end
  end

  reg core_checks_on = 1'b0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_checks_on <= 1'b1;
    end
  end

  always @(posedge clk_fab) begin
    if (fab_checks_on && fab_rst_n && start) begin
      assert (!ack);
    end
    if (fab_checks_on && fab_rst_n && fab_count == 3'd3 && ack && grant && !request_write) begin
      assert (done);
    end
  end
`endif

  // CORE SIDE
  // A request is taken only at the first core edge that sees it rise, so a
  // request left over from before a core or fabric reset is never served.
  assign request_fresh = request & ~request_seen & fab_rst_in_core_n;
  assign granting = request_fresh & window_open;
  assign launch_read = granting & ~request_write;

  // The write goes out at the fabric edge that registers its data, and the
  // crossbar takes the data straight from the fabric register.
  assign launch_write = write_wait & request & fab_rst_in_core_n;
  assign abandon = write_wait & ~(request & fab_rst_in_core_n);
  assign busy_next = granting | (busy & ~win_done & ~abandon);
  assign win_wdata = request_wdata;

  // The crossbar loads a bank's write select and address one cycle ahead of the write.
  assign win_next_write = launch_write & request_write;
  assign win_next_cell = request_cell;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      request_seen <= 1'b1;
      ack <= 1'b0;
      grant <= 1'b0;
      done <= 1'b0;
      busy <= 1'b0;
      write_wait <= 1'b0;
      win_req <= 1'b0;
    end else begin
      request_seen <= request | ~fab_rst_in_core_n;
      if (request_fresh) begin
        ack <= 1'b1;
        grant <= window_open;
      end else if (!request) begin
        ack <= 1'b0;
        grant <= 1'b0;
      end
      if (!request) begin
        done <= 1'b0;
      end else if (busy && win_done) begin
        done <= 1'b1;
      end
      busy <= busy_next;
      write_wait <= granting & request_write;
      win_req <= launch_read | launch_write;
    end
  end

  always @(posedge clk_core) begin
    if (launch_read || launch_write) begin
      win_write <= request_write;
      win_cell <= request_cell;
    end
    if (win_done) begin
      reply_data <= win_rdata;
    end
  end

  // A new request must find the previous access finished.
`ifndef SYNTHESIS
  always @(posedge clk_core) begin
    if (core_checks_on && core_rst_n && request_fresh) begin
      assert (!busy);
    end
  end
`endif

endmodule
