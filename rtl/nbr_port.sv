// Port engine of one die port, from the dispatch bus to the flash PHY pins.
module nbr_port
  import nbr_pkg::*;
(
  input  logic         clk_core,
  input  logic         reset_core,
  input  logic         clk_nand,
  input  logic         reset_nand,
  input  logic         scan_en,

  // DISPATCH, EAST
  input  logic         disp_valid,
  input  logic [2:0]   disp_port,
  input  logic         disp_last,
  input  logic         disp_kind,
  input  logic [7:0]   disp_tag,
  input  logic [4:0]   disp_index,
  input  logic [127:0] disp_data,
  input  logic [2:0]   port_id,
  output logic         entry_freed,
  output logic         chunk_freed,

  // DISPATCH, WEST
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic         ret_last,
  output logic         ret_kind,
  output logic [7:0]   ret_tag,
  output logic [4:0]   ret_index,
  output logic [127:0] ret_data,

  // REGISTERS
  input  logic [31:0]  timing,
  input  logic         timing_load_req,
  output logic         timing_load_done,
  output logic [15:0]  data_errors,

  // DIE PORT
  output logic [1:0]   out_type,
  output logic [31:0]  out_data,
  output logic         die,
  output logic         read,
  input  logic [31:0]  in_data,
  input  logic         in_valid,
  input  logic [1:0]   rb_n
);

  localparam int INDEX_BITS = $clog2(QUEUE_ENTRIES);
  localparam int COMMAND_BITS = 37 + INDEX_BITS;  // entry, chunk, op, die, row
  localparam int STATUS_BITS = 4 + INDEX_BITS;    // entry, chunk, read, timeout

  // PROGRAM PATH
  logic                    program_write;
  logic [7:0]              program_address;
  logic [127:0]            program_write_data;
  logic                    stream_start;
  logic [1:0]              stream_chunk;
  logic                    stream_busy;
  logic                    stream_done;
  logic                    program_bank_ce;
  logic                    program_bank_we;
  logic [7:0]              program_bank_address;
  logic [127:0]            program_bank_wdata;
  logic [127:0]            program_bank_rdata;
  logic                    program_wvalid;
  logic [127:0]            program_wdata;
  logic                    program_wfull;
  logic                    program_rvalid;
  logic [127:0]            program_rdata;
  logic                    program_rready;

  // READ PATH
  logic                    writer_start;
  logic [1:0]              writer_chunk;
  logic                    writer_done;
  logic                    return_start;
  logic                    return_read;
  logic [1:0]              return_chunk;
  logic [7:0]              return_tag;
  logic [127:0]            return_status;
  logic                    return_done;
  logic                    read_bank_ce;
  logic                    read_bank_we;
  logic [7:0]              read_bank_address;
  logic [127:0]            read_bank_wdata;
  logic [127:0]            read_bank_rdata;
  logic                    read_wvalid;
  logic [127:0]            read_wdata;
  logic                    read_wfull;
  logic                    read_rvalid;
  logic [127:0]            read_rdata;
  logic                    read_rready;

  // OPERATIONS AND STATUS
  logic                    command_wvalid;
  logic [COMMAND_BITS-1:0] command_wdata;
  logic                    command_wfull;
  logic                    command_rvalid;
  logic [COMMAND_BITS-1:0] command_rdata;
  logic                    command_rready;
  logic                    status_wvalid;
  logic [STATUS_BITS-1:0]  status_wdata;
  logic                    status_wfull;
  logic                    status_rvalid;
  logic [STATUS_BITS-1:0]  status_rdata;
  logic                    status_rready;

  // TIMING
  logic                    timing_ready;
  logic [31:0]             nand_timing;

  // CORE SIDE
  nbr_port_queue #(
    .INDEX_BITS   (INDEX_BITS),
    .COMMAND_BITS (COMMAND_BITS),
    .STATUS_BITS  (STATUS_BITS)
  ) u_queue (
    .clk             (clk_core),
    .reset           (reset_core),
    .scan_en         (scan_en),
    .disp_valid      (disp_valid),
    .disp_port       (disp_port),
    .disp_last       (disp_last),
    .disp_kind       (disp_kind),
    .disp_tag        (disp_tag),
    .disp_index      (disp_index),
    .disp_data       (disp_data),
    .port_id         (port_id),
    .program_write   (program_write),
    .program_address (program_address),
    .program_data    (program_write_data),
    .stream_start    (stream_start),
    .stream_chunk    (stream_chunk),
    .stream_busy     (stream_busy),
    .stream_done     (stream_done),
    .writer_start    (writer_start),
    .writer_chunk    (writer_chunk),
    .writer_done     (writer_done),
    .return_start    (return_start),
    .return_read     (return_read),
    .return_chunk    (return_chunk),
    .return_tag      (return_tag),
    .return_status   (return_status),
    .return_done     (return_done),
    .command_valid   (command_wvalid),
    .command_data    (command_wdata),
    .command_full    (command_wfull),
    .status_valid    (status_rvalid),
    .status_data     (status_rdata),
    .status_ready    (status_rready),
    .timing_ready    (timing_ready),
    .entry_freed     (entry_freed),
    .chunk_freed     (chunk_freed),
    .data_errors     (data_errors)
  );

  nbr_port_program u_program (
    .clk           (clk_core),
    .reset         (reset_core),
    .write_request (program_write),
    .write_address (program_address),
    .write_data    (program_write_data),
    .stream_start  (stream_start),
    .stream_chunk  (stream_chunk),
    .stream_busy   (stream_busy),
    .stream_done   (stream_done),
    .bank_ce       (program_bank_ce),
    .bank_we       (program_bank_we),
    .bank_address  (program_bank_address),
    .bank_wdata    (program_bank_wdata),
    .bank_rdata    (program_bank_rdata),
    .fifo_wvalid   (program_wvalid),
    .fifo_wdata    (program_wdata),
    .fifo_wfull    (program_wfull)
  );

  nbr_port_readback u_readback (
    .clk           (clk_core),
    .reset         (reset_core),
    .scan_en       (scan_en),
    .fifo_rvalid   (read_rvalid),
    .fifo_rdata    (read_rdata),
    .fifo_rready   (read_rready),
    .writer_start  (writer_start),
    .writer_chunk  (writer_chunk),
    .writer_done   (writer_done),
    .return_start  (return_start),
    .return_read   (return_read),
    .return_chunk  (return_chunk),
    .return_tag    (return_tag),
    .return_status (return_status),
    .return_done   (return_done),
    .bank_ce       (read_bank_ce),
    .bank_we       (read_bank_we),
    .bank_address  (read_bank_address),
    .bank_wdata    (read_bank_wdata),
    .bank_rdata    (read_bank_rdata),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_last      (ret_last),
    .ret_kind      (ret_kind),
    .ret_tag       (ret_tag),
    .ret_index     (ret_index),
    .ret_data      (ret_data)
  );

  // STAGING BANKS
  nbr_sram_256x128 u_program_bank (
    .clk   (clk_core),
    .ce    (program_bank_ce),
    .we    (program_bank_we),
    .addr  (program_bank_address),
    .wdata (program_bank_wdata),
    .rdata (program_bank_rdata)
  );

  nbr_sram_256x128 u_read_bank (
    .clk   (clk_core),
    .ce    (read_bank_ce),
    .we    (read_bank_we),
    .addr  (read_bank_address),
    .wdata (read_bank_wdata),
    .rdata (read_bank_rdata)
  );

  // CROSSINGS
  nbr_async_fifo #(
    .WIDTH      (COMMAND_BITS),
    .DEPTH_LOG2 (1)
  ) u_command_fifo (
    .wclk   (clk_core),
    .wreset (reset_core),
    .wvalid (command_wvalid),
    .wdata  (command_wdata),
    .wfull  (command_wfull),
    .rclk   (clk_nand),
    .rreset (reset_nand),
    .rvalid (command_rvalid),
    .rready (command_rready),
    .rdata  (command_rdata)
  );

  nbr_async_fifo #(
    .WIDTH      (128),
    .DEPTH_LOG2 (1)
  ) u_program_fifo (
    .wclk   (clk_core),
    .wreset (reset_core),
    .wvalid (program_wvalid),
    .wdata  (program_wdata),
    .wfull  (program_wfull),
    .rclk   (clk_nand),
    .rreset (reset_nand),
    .rvalid (program_rvalid),
    .rready (program_rready),
    .rdata  (program_rdata)
  );

  nbr_async_fifo #(
    .WIDTH      (128),
    .DEPTH_LOG2 (1)
  ) u_read_fifo (
    .wclk   (clk_nand),
    .wreset (reset_nand),
    .wvalid (read_wvalid),
    .wdata  (read_wdata),
    .wfull  (read_wfull),
    .rclk   (clk_core),
    .rreset (reset_core),
    .rvalid (read_rvalid),
    .rready (read_rready),
    .rdata  (read_rdata)
  );

  nbr_async_fifo #(
    .WIDTH      (STATUS_BITS),
    .DEPTH_LOG2 (1)
  ) u_status_fifo (
    .wclk   (clk_nand),
    .wreset (reset_nand),
    .wvalid (status_wvalid),
    .wdata  (status_wdata),
    .wfull  (status_wfull),
    .rclk   (clk_core),
    .rreset (reset_core),
    .rvalid (status_rvalid),
    .rready (status_rready),
    .rdata  (status_rdata)
  );

  nbr_port_timing u_timing (
    .clk_core         (clk_core),
    .reset_core       (reset_core),
    .timing           (timing),
    .timing_load_req  (timing_load_req),
    .timing_load_done (timing_load_done),
    .timing_ready     (timing_ready),
    .clk_nand         (clk_nand),
    .reset_nand       (reset_nand),
    .nand_timing      (nand_timing)
  );

  // NAND SIDE
  nbr_port_phy #(
    .INDEX_BITS   (INDEX_BITS),
    .COMMAND_BITS (COMMAND_BITS),
    .STATUS_BITS  (STATUS_BITS)
  ) u_phy (
    .clk           (clk_nand),
    .reset         (reset_nand),
    .scan_en       (scan_en),
    .timing        (nand_timing),
    .command_valid (command_rvalid),
    .command_data  (command_rdata),
    .command_ready (command_rready),
    .program_valid (program_rvalid),
    .program_data  (program_rdata),
    .program_ready (program_rready),
    .read_valid    (read_wvalid),
    .read_data     (read_wdata),
    .read_full     (read_wfull),
    .status_valid  (status_wvalid),
    .status_data   (status_wdata),
    .status_full   (status_wfull),
    .out_type      (out_type),
    .out_data      (out_data),
    .die           (die),
    .read          (read),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .rb_n          (rb_n)
  );

endmodule
