// Program bank port and the stream of program words towards clk_nand.
module nbr_port_program (
  input  logic         clk,
  input  logic         reset,

  // WRITES FROM DISPATCH
  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  // STREAM CONTROL
  input  logic         stream_start,
  input  logic [1:0]   stream_chunk,
  output logic         stream_busy,
  output logic         stream_done,

  // BANK
  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_address,
  output logic [127:0] bank_wdata,
  input  logic [127:0] bank_rdata,

  // PROGRAM-DATA FIFO
  output logic         fifo_wvalid,
  output logic [127:0] fifo_wdata,
  input  logic         fifo_wfull
);

  logic       chunk_done;
  logic [1:0] chunk;
  logic [5:0] request_word;
  logic [5:0] push_word;
  logic       read_try;
  logic       read_issued;
  logic       read_returned;

  // BANK ARBITRATION
  // Dispatch writes cannot wait, so a write takes the bank and the stream read
  // tried in that cycle is tried again. The try depends on flops only, which
  // keeps the late dispatch beat off the stream counters. One read is in
  // flight at a time and only while the FIFO has room, so the read word can
  // be written into the FIFO in the cycle it returns.
  assign read_try = stream_busy & ~chunk_done & ~read_issued & ~read_returned & ~fifo_wfull;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= write_request | read_try;
      bank_we <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      bank_address <= write_address;
    end else begin
      bank_address <= {chunk, request_word};
    end
  end

  assign bank_wdata = write_data;

  // STREAM
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_busy <= 1'b0;
      stream_done <= 1'b0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= read_try & ~write_request;
      read_returned <= read_issued;
      stream_done <= read_returned & (push_word == 6'd63);
      if (stream_start) begin
        stream_busy <= 1'b1;
      end else if (read_returned && push_word == 6'd63) begin
        stream_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      chunk <= stream_chunk;
      request_word <= '0;
      chunk_done <= 1'b0;
      push_word <= '0;
    end else begin
      if (read_issued) begin
        request_word <= request_word + 6'd1;
        chunk_done <= request_word == 6'd63;
      end
      if (read_returned) begin
        push_word <= push_word + 6'd1;
      end
    end
  end

  // The FIFO entry is the register that takes the bank's read data.
  assign fifo_wvalid = read_returned;
  assign fifo_wdata = bank_rdata;

  // CHECKS
  a_stream_idle : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    stream_start |-> ~stream_busy);
  a_fifo_room : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    fifo_wvalid |-> ~fifo_wfull);

endmodule
