// Sixteen-word queue that carries ADC beats from clk_adc into clk_core.
module darter_async_fifo #(
  parameter WIDTH = 49
) (
  // WRITE SIDE (clk_adc)
  input              clk_write,        // pointer synchronizers
  input              clk_write_gated,  // words, write pointer and flag
  input              write_block_n,    // no push while low
  input              write_clear_n,    // pointer and overflow flag cleared while low
  input              write_valid,
  input  [WIDTH-1:0] write_data,

  // READ SIDE (clk_core)
  input              clk_read,
  input              read_rst_n,
  input              read_pop,
  output             read_valid,
  output [WIDTH-1:0] read_data,
  output             read_overflow     // sticky overflow flag, synchronized
);

  // STORAGE
  reg  [WIDTH-1:0] storage [0:15];

  // WRITE POINTER
  reg  [4:0] write_binary;
  reg  [4:0] write_gray;
  reg        overflow;
  wire [4:0] read_gray_synced;
  wire [4:0] write_binary_next;
  wire       full;
  wire       push;

  assign write_binary_next = write_binary + 5'd1;
  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign push = write_valid & write_block_n & write_clear_n & ~full;

  always @(posedge clk_write_gated) begin
    if (!write_clear_n) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always @(posedge clk_write_gated) begin
    if (push) begin
      storage[write_binary[3:0]] <= write_data;
    end
  end

  // A beat that meets a full queue is lost, so the flag stays set until the next clear.
  always @(posedge clk_write_gated) begin
    if (!write_clear_n) begin
      overflow <= 1'b0;
    end else if (write_valid & write_block_n & full) begin
      overflow <= 1'b1;
    end
  end

  // READ POINTER
  reg  [4:0] read_binary;
  reg  [4:0] read_gray;
  wire [4:0] write_gray_synced;
  wire [4:0] read_binary_next;
  wire       pop;

  assign read_binary_next = read_binary + 5'd1;
  assign read_valid = read_rst_n & (read_gray != write_gray_synced);
  assign pop = read_pop & read_valid;
  assign read_data = storage[read_binary[3:0]];

  always @(posedge clk_read) begin
    if (!read_rst_n) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // POINTER SYNCHRONIZERS
  // The stages have no reset. Each follows a source pointer that is cleared at least three of its
  // own clock cycles before the far side leaves reset, so both chains read zero when pushes resume.
  darter_sync2 u_write_gray_sync0 (.clk(clk_read), .d(write_gray[0]), .q(write_gray_synced[0]));
  darter_sync2 u_write_gray_sync1 (.clk(clk_read), .d(write_gray[1]), .q(write_gray_synced[1]));
  darter_sync2 u_write_gray_sync2 (.clk(clk_read), .d(write_gray[2]), .q(write_gray_synced[2]));
  darter_sync2 u_write_gray_sync3 (.clk(clk_read), .d(write_gray[3]), .q(write_gray_synced[3]));
  darter_sync2 u_write_gray_sync4 (.clk(clk_read), .d(write_gray[4]), .q(write_gray_synced[4]));

  darter_sync2 u_read_gray_sync0 (.clk(clk_write), .d(read_gray[0]), .q(read_gray_synced[0]));
  darter_sync2 u_read_gray_sync1 (.clk(clk_write), .d(read_gray[1]), .q(read_gray_synced[1]));
  darter_sync2 u_read_gray_sync2 (.clk(clk_write), .d(read_gray[2]), .q(read_gray_synced[2]));
  darter_sync2 u_read_gray_sync3 (.clk(clk_write), .d(read_gray[3]), .q(read_gray_synced[3]));
  darter_sync2 u_read_gray_sync4 (.clk(clk_write), .d(read_gray[4]), .q(read_gray_synced[4]));

  darter_sync2 u_overflow_sync (.clk(clk_read), .d(overflow), .q(read_overflow));

  // POINTER CHECKS
  wire [4:0] write_binary_synced;
  wire [4:0] read_binary_synced;
  wire [4:0] read_occupancy;
  wire [4:0] write_occupancy;

  assign write_binary_synced[4] = write_gray_synced[4];
  assign write_binary_synced[3] = ^write_gray_synced[4:3];
  assign write_binary_synced[2] = ^write_gray_synced[4:2];
  assign write_binary_synced[1] = ^write_gray_synced[4:1];
  assign write_binary_synced[0] = ^write_gray_synced[4:0];
  assign read_occupancy = write_binary_synced - read_binary;

  assign read_binary_synced[4] = read_gray_synced[4];
  assign read_binary_synced[3] = ^read_gray_synced[4:3];
  assign read_binary_synced[2] = ^read_gray_synced[4:2];
  assign read_binary_synced[1] = ^read_gray_synced[4:1];
  assign read_binary_synced[0] = ^read_gray_synced[4:0];
  assign write_occupancy = write_binary - read_binary_synced;

  // Checks start at each side's first reset, since the state before it is arbitrary.
`ifndef SYNTHESIS
  reg read_checks_on = 1'b0;

  always @(posedge clk_read) begin
    if (!read_rst_n) begin
      read_checks_on <= 1'b1;
    end
  end

  reg write_checks_on = 1'b0;

  always @(posedge clk_write) begin
    if (!write_clear_n) begin
      write_checks_on <= 1'b1;
    end
  end

  always @(posedge clk_read) begin
    if (read_checks_on && read_rst_n) begin
      assert (read_occupancy <= 5'd16);
    end
  end

  always @(posedge clk_write) begin
    if (write_checks_on && write_block_n && write_clear_n) begin
      assert (write_occupancy <= 5'd16);
    end
  end
`endif

endmodule
