// Dispatch: eastward flit bus, westward return bus and register traffic, staged per port pair.
module nbr_dispatch (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // FROM THE RECEIVE BUFFER
  input  logic          buf_valid,
  input  logic [2:0]    buf_port,
  input  logic          buf_last,
  input  logic          buf_kind,
  input  logic [7:0]    buf_tag,
  input  logic [4:0]    buf_index,
  input  logic [127:0]  buf_data,

  // TO THE PORTS, ONE BUS PER PAIR
  output logic [3:0]    pair_valid,
  output logic [11:0]   pair_port,
  output logic [3:0]    pair_last,
  output logic [3:0]    pair_kind,
  output logic [31:0]   pair_tag,
  output logic [19:0]   pair_index,
  output logic [511:0]  pair_data,

  // RETURN BEATS FROM THE PORTS
  input  logic [7:0]    ret_valid,
  output logic [7:0]    ret_ready,
  input  logic [7:0]    ret_last,
  input  logic [7:0]    ret_kind,
  input  logic [63:0]   ret_tag,
  input  logic [39:0]   ret_index,
  input  logic [1023:0] ret_data,

  // TOKEN RETURNS
  input  logic [7:0]    port_entry_freed,
  input  logic [7:0]    port_chunk_freed,
  output logic [7:0]    buf_entry_freed,
  output logic [7:0]    buf_chunk_freed,

  // TO THE HTX FIFO
  output logic          tx_wvalid,
  output logic [272:0]  tx_wdata,
  input  logic          tx_wfull,

  // REGISTER TRAFFIC
  input  logic [255:0]  regs_timing,
  input  logic [7:0]    regs_timing_load_req,
  output logic [7:0]    regs_timing_load_done,
  output logic [127:0]  regs_data_errors,
  output logic [255:0]  port_timing,
  output logic [7:0]    port_timing_load_req,
  input  logic [7:0]    port_timing_load_done,
  input  logic [127:0]  port_data_errors
);

  localparam int BEAT_BITS = 3 + 1 + 1 + 8 + 5 + 128;

  // EASTWARD BUS
  logic [3:0]           east_valid;
  logic [BEAT_BITS-1:0] east_beat [4];

  for (genvar k = 0; k < 4; k++) begin : g_east
    logic                 stage_in_valid;
    logic [BEAT_BITS-1:0] stage_in_beat;
    logic                 beat_clk;
    logic [BEAT_BITS-1:0] beat;

    if (k == 0) begin : g_first
      assign stage_in_valid = buf_valid;
      assign stage_in_beat = {buf_port, buf_last, buf_kind, buf_tag, buf_index, buf_data};
    end else begin : g_next
      assign stage_in_valid = east_valid[k-1];
      assign stage_in_beat = east_beat[k-1];
    end

    nbr_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (stage_in_valid),
      .test_enable (scan_en),
      .gclk        (beat_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        east_valid[k] <= 1'b0;
      end else begin
        east_valid[k] <= stage_in_valid;
      end
    end

    always_ff @(posedge beat_clk) begin
      beat <= stage_in_beat;
    end

    assign east_beat[k] = beat;

    assign pair_valid[k] = east_valid[k];
    assign {pair_port[3*k+:3], pair_last[k], pair_kind[k], pair_tag[8*k+:8], pair_index[5*k+:5], pair_data[128*k+:128]} = east_beat[k];
  end

  // WESTWARD RETURN BUS
  logic [4:0]           west_valid;
  logic [3:0]           west_ready;
  logic [BEAT_BITS-1:0] west_beat [5];

  assign west_valid[4] = 1'b0;
  assign west_beat[4] = '0;

  for (genvar k = 0; k < 4; k++) begin : g_west
    /* verilator lint_off UNUSEDSIGNAL */
    logic east_ready;  // constant low at the east end
    /* verilator lint_on UNUSEDSIGNAL */

    nbr_dispatch_merge #(
      .FIRST_PORT (2 * k),
      .HAS_EAST   (k < 3)
    ) u_merge (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .local_valid (ret_valid[2*k+:2]),
      .local_ready (ret_ready[2*k+:2]),
      .local_last  (ret_last[2*k+:2]),
      .local_kind  (ret_kind[2*k+:2]),
      .local_tag   (ret_tag[16*k+:16]),
      .local_index (ret_index[10*k+:10]),
      .local_data  (ret_data[256*k+:256]),
      .east_valid  (west_valid[k+1]),
      .east_ready  (east_ready),
      .east_port   (west_beat[k+1][145:143]),
      .east_last   (west_beat[k+1][142]),
      .east_kind   (west_beat[k+1][141]),
      .east_tag    (west_beat[k+1][140:133]),
      .east_index  (west_beat[k+1][132:128]),
      .east_data   (west_beat[k+1][127:0]),
      .out_valid   (west_valid[k]),
      .out_ready   (west_ready[k]),
      .out_port    (west_beat[k][145:143]),
      .out_last    (west_beat[k][142]),
      .out_kind    (west_beat[k][141]),
      .out_tag     (west_beat[k][140:133]),
      .out_index   (west_beat[k][132:128]),
      .out_data    (west_beat[k][127:0])
    );

    if (k < 3) begin : g_link
      assign west_ready[k+1] = east_ready;
    end
  end

  // FLIT ASSEMBLY
  // The first beat of a flit is held and written to the FIFO together with
  // the second, so one FIFO entry holds one whole flit.
  logic         first_held;
  logic         first_kind;
  logic [2:0]   first_port;
  logic [12:0]  first_tag_index;
  logic [127:0] first_data;
  logic         first_clk;
  logic         take_first;

  assign take_first = west_valid[0] & ~first_held;
  assign west_ready[0] = ~first_held | ~tx_wfull;
  assign tx_wvalid = west_valid[0] & first_held;
  assign tx_wdata = {first_kind, first_port, first_tag_index, first_data, west_beat[0][127:0]};

  nbr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (take_first),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_kind <= west_beat[0][141];
    first_port <= west_beat[0][145:143];
    first_tag_index <= west_beat[0][140:128];
    first_data <= west_beat[0][127:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_held <= 1'b0;
    end else if (take_first) begin
      first_held <= 1'b1;
    end else if (tx_wvalid && !tx_wfull) begin
      first_held <= 1'b0;
    end
  end

  // PER-PORT PIPELINES
  // Port p sits behind p/2 + 1 register stages in each direction, the same
  // depth as its flit bus.
  for (genvar p = 0; p < 8; p++) begin : g_port_pipe
    localparam int DEPTH = p / 2 + 1;

    logic [31:0] timing_pipe [DEPTH];
    logic [DEPTH-1:0] request_pipe;
    logic [DEPTH-1:0] done_pipe;
    logic [15:0] errors_pipe [DEPTH];
    logic [DEPTH-1:0] entry_pipe;
    logic [DEPTH-1:0] chunk_pipe;

    always_ff @(posedge clk) begin
      timing_pipe[0] <= regs_timing[32*p+:32];
      request_pipe[0] <= regs_timing_load_req[p];
      done_pipe[DEPTH-1] <= port_timing_load_done[p];
      errors_pipe[DEPTH-1] <= port_data_errors[16*p+:16];
      for (int i = 1; i < DEPTH; i++) begin
        timing_pipe[i] <= timing_pipe[i-1];
        request_pipe[i] <= request_pipe[i-1];
        done_pipe[i-1] <= done_pipe[i];
        errors_pipe[i-1] <= errors_pipe[i];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_pipe <= '0;
        chunk_pipe <= '0;
      end else begin
        entry_pipe[DEPTH-1] <= port_entry_freed[p];
        chunk_pipe[DEPTH-1] <= port_chunk_freed[p];
        for (int i = 1; i < DEPTH; i++) begin
          entry_pipe[i-1] <= entry_pipe[i];
          chunk_pipe[i-1] <= chunk_pipe[i];
        end
      end
    end

    assign port_timing[32*p+:32] = timing_pipe[DEPTH-1];
    assign port_timing_load_req[p] = request_pipe[DEPTH-1];
    assign regs_timing_load_done[p] = done_pipe[0];
    assign regs_data_errors[16*p+:16] = errors_pipe[0];
    assign buf_entry_freed[p] = entry_pipe[0];
    assign buf_chunk_freed[p] = chunk_pipe[0];
  end

endmodule
