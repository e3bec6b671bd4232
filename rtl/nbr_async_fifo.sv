// Dual-clock FIFO with Gray-coded pointers and flop entries.
module nbr_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             wclk,
  input  logic             wreset,
  input  logic             wvalid,
  input  logic [WIDTH-1:0] wdata,
  output logic             wfull,
  input  logic             rclk,
  input  logic             rreset,
  output logic             rvalid,
  input  logic             rready,
  output logic [WIDTH-1:0] rdata
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] write_next;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] write_gray_at_read;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] read_next;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_gray_at_write;
  logic                write_enable;
  logic                read_enable;

  // WRITE SIDE
  assign wfull = wreset | (write_gray == (read_gray_at_write ^ ((DEPTH_LOG2 + 1)'(3) << (DEPTH_LOG2 - 1))));
  assign write_enable = wvalid & ~wfull;
  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge wclk) begin
    if (wreset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge wclk) begin
    if (write_enable) begin
      entry[write_pointer[DEPTH_LOG2-1:0]] <= wdata;
    end
  end

  nbr_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_read_gray_sync (
    .clk (wclk),
    .d   (read_gray),
    .q   (read_gray_at_write)
  );

  // READ SIDE
  assign rvalid = ~rreset & (read_gray != write_gray_at_read);
  assign read_enable = rvalid & rready;
  assign read_next = read_pointer + 1'b1;
  assign rdata = entry[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge rclk) begin
    if (rreset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  nbr_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_write_gray_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_at_read)
  );

  // GRAY STEP CHECKS
  // x & (x - 1) is zero when at most one bit of x is set.
  a_write_gray_step : assert property (@(posedge wclk) disable iff (wreset !== 1'b0)
    ((write_gray ^ $past(write_gray)) & ((write_gray ^ $past(write_gray)) - 1'b1)) == '0);
  a_read_gray_step : assert property (@(posedge rclk) disable iff (rreset !== 1'b0)
    ((read_gray ^ $past(read_gray)) & ((read_gray ^ $past(read_gray)) - 1'b1)) == '0);

endmodule
