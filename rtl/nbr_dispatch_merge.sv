// One westward return stage: merges a port pair into the stream from the east.
module nbr_dispatch_merge #(
  parameter int FIRST_PORT = 0,
  parameter bit HAS_EAST = 1'b1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // LOCAL PORT PAIR
  input  logic [1:0]   local_valid,
  output logic [1:0]   local_ready,
  input  logic [1:0]   local_last,
  input  logic [1:0]   local_kind,
  input  logic [15:0]  local_tag,
  input  logic [9:0]   local_index,
  input  logic [255:0] local_data,

  // STREAM FROM THE EAST
  input  logic         east_valid,
  output logic         east_ready,
  input  logic [2:0]   east_port,
  input  logic         east_last,
  input  logic         east_kind,
  input  logic [7:0]   east_tag,
  input  logic [4:0]   east_index,
  input  logic [127:0] east_data,

  // STREAM TO THE WEST
  output logic         out_valid,
  input  logic         out_ready,
  output logic [2:0]   out_port,
  output logic         out_last,
  output logic         out_kind,
  output logic [7:0]   out_tag,
  output logic [4:0]   out_index,
  output logic [127:0] out_data
);

  localparam int BEAT_BITS = 3 + 1 + 1 + 8 + 5 + 128;
  localparam logic [1:0] SOURCE_LOCAL0 = 2'd0;
  localparam logic [1:0] SOURCE_LOCAL1 = 2'd1;
  localparam logic [1:0] SOURCE_EAST = 2'd2;

  // ARBITRATION
  // Round robin over the ports this stage serves. Every port east of the pair
  // requests through the east stream, so each port gets an equal share of
  // whole flits when all are busy.
  logic [7:0] request;
  logic [7:0] last_grant;
  logic [7:0] above_last;
  logic [7:0] masked;
  logic [7:0] grant;
  logic [1:0] grant_source;
  logic       owner_busy;
  logic [1:0] owner;

  always_comb begin
    request = '0;
    request[FIRST_PORT] = local_valid[0];
    request[FIRST_PORT+1] = local_valid[1];
    for (int p = FIRST_PORT + 2; p < 8; p++) begin
      request[p] = HAS_EAST & east_valid;
    end
  end

  always_comb begin
    above_last = '0;
    for (int p = 1; p < 8; p++) begin
      above_last[p] = above_last[p-1] | last_grant[p-1];
    end
    masked = request & above_last;
    grant = '0;
    for (int p = 7; p >= 0; p--) begin
      if (request[p]) begin
        grant = 8'(1) << p;
      end
    end
    for (int p = 7; p >= 0; p--) begin
      if (masked[p]) begin
        grant = 8'(1) << p;
      end
    end
    if (grant[FIRST_PORT]) begin
      grant_source = SOURCE_LOCAL0;
    end else if (grant[FIRST_PORT+1]) begin
      grant_source = SOURCE_LOCAL1;
    end else begin
      grant_source = SOURCE_EAST;
    end
  end

  // TRANSFER
  logic [1:0] count;
  logic       space;
  logic       source_valid;
  logic       source_last;
  logic       push;
  logic       pop;

  assign space = (count != 2'd2);

  always_comb begin
    case (owner)
      SOURCE_LOCAL0: begin
        source_valid = local_valid[0];
        source_last = local_last[0];
      end
      SOURCE_LOCAL1: begin
        source_valid = local_valid[1];
        source_last = local_last[1];
      end
      default: begin
        source_valid = HAS_EAST & east_valid;
        source_last = east_last;
      end
    endcase
  end

  assign push = owner_busy & source_valid & space;
  assign pop = out_valid & out_ready;
  assign local_ready[0] = owner_busy & (owner == SOURCE_LOCAL0) & space;
  assign local_ready[1] = owner_busy & (owner == SOURCE_LOCAL1) & space;
  assign east_ready = HAS_EAST & owner_busy & (owner == SOURCE_EAST) & space;

  always_ff @(posedge clk) begin
    if (reset) begin
      owner_busy <= 1'b0;
      owner <= SOURCE_LOCAL0;
      last_grant <= 8'h80;
    end else if (!owner_busy) begin
      if (|request) begin
        owner_busy <= 1'b1;
        owner <= grant_source;
        last_grant <= grant;
      end
    end else if (push && source_last) begin
      owner_busy <= 1'b0;
    end
  end

  // OUTPUT FIFO
  // Two entries keep out_ready local to the next stage, so no ready signal
  // runs through more than one stage in a cycle.
  logic [BEAT_BITS-1:0] beat_in;
  logic [BEAT_BITS-1:0] entry [2];
  logic                 write_pointer;
  logic                 read_pointer;

  always_comb begin
    case (owner)
      SOURCE_LOCAL0: beat_in = {3'(FIRST_PORT), local_last[0], local_kind[0], local_tag[7:0], local_index[4:0], local_data[127:0]};
      SOURCE_LOCAL1: beat_in = {3'(FIRST_PORT + 1), local_last[1], local_kind[1], local_tag[15:8], local_index[9:5], local_data[255:128]};
      default: beat_in = {east_port, east_last, east_kind, east_tag, east_index, east_data};
    endcase
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] beat;

    nbr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= beat_in;
    end

    assign entry[e] = beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  assign out_valid = (count != 2'd0);
  assign {out_port, out_last, out_kind, out_tag, out_index, out_data} = entry[read_pointer];

endmodule
