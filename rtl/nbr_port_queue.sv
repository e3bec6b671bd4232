// Command queue of one port engine, from dispatch beats to return requests.
module nbr_port_queue
  import nbr_pkg::*;
#(
  parameter int INDEX_BITS = 4,
  parameter int COMMAND_BITS = 37 + INDEX_BITS,
  parameter int STATUS_BITS = 4 + INDEX_BITS
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // DISPATCH BEATS
  input  logic                    disp_valid,
  input  logic [2:0]              disp_port,
  input  logic                    disp_last,
  input  logic                    disp_kind,
  input  logic [7:0]              disp_tag,
  input  logic [4:0]              disp_index,
  input  logic [127:0]            disp_data,
  input  logic [2:0]              port_id,

  // PROGRAM BANK
  output logic                    program_write,
  output logic [7:0]              program_address,
  output logic [127:0]            program_data,
  output logic                    stream_start,
  output logic [1:0]              stream_chunk,
  input  logic                    stream_busy,
  input  logic                    stream_done,

  // READ BANK
  output logic                    writer_start,
  output logic [1:0]              writer_chunk,
  input  logic                    writer_done,
  output logic                    return_start,
  output logic                    return_read,
  output logic [1:0]              return_chunk,
  output logic [7:0]              return_tag,
  output logic [127:0]            return_status,
  input  logic                    return_done,

  // CROSSINGS
  output logic                    command_valid,
  output logic [COMMAND_BITS-1:0] command_data,
  input  logic                    command_full,
  input  logic                    status_valid,
  input  logic [STATUS_BITS-1:0]  status_data,
  output logic                    status_ready,

  input  logic                    timing_ready,
  output logic                    entry_freed,
  output logic                    chunk_freed,
  output logic [15:0]             data_errors
);

  localparam int ENTRIES = QUEUE_ENTRIES;

  // RETIRE STATES
  localparam logic [1:0] RETIRE_SELECT = 2'd0;
  localparam logic [1:0] RETIRE_CHECK = 2'd1;
  localparam logic [1:0] RETIRE_BUSY = 2'd2;

  // BEAT INTAKE
  logic         beat_match;
  logic         beat_clock;
  logic         beat_valid;
  logic         beat_last;
  logic         beat_kind;
  logic [127:0] beat_data;

  // PROGRAM WAITING FOR DATA
  logic               wait_active;
  logic [7:0]         wait_tag;
  logic [ENTRIES-1:0] wait_entry;
  logic [1:0]         wait_chunk;
  logic [4:0]         next_index;
  logic               flit_accepted;

  // BEAT DECODE
  logic       command_beat;
  logic       data_first;
  logic       data_second;
  logic [7:0] beat_opcode;
  logic       is_program;
  logic       is_read;
  logic       is_erase;
  logic       is_known;
  logic       data_accept;
  logic       data_reject;
  logic       second_write;
  logic       abort;
  logic       program_complete;

  // PROGRAM CHUNKS
  logic [3:0] chunk_free;
  logic [3:0] chunk_first;
  logic [1:0] chunk_first_index;
  logic [1:0] streaming_chunk;
  logic [2:0] chunk_pending;
  logic [2:0] chunk_total;

  // ENTRIES
  logic [ENTRIES-1:0] alloc_pointer;
  logic [ENTRIES-1:0] issue_pointer;
  logic [ENTRIES-1:0] head_pointer;
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] entry_queued;
  logic [ENTRIES-1:0] entry_ready;
  logic [ENTRIES-1:0] entry_local;
  logic [ENTRIES-1:0] entry_done;
  logic [ENTRIES-1:0] entry_timeout;
  logic [ENTRIES-1:0] entry_read;
  logic [7:0]         entry_opcode [ENTRIES];
  logic [7:0]         entry_tag [ENTRIES];
  logic               entry_die [ENTRIES];
  logic [31:0]        entry_row [ENTRIES];
  logic [1:0]         entry_chunk [ENTRIES];
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] issue_clear;
  logic [ENTRIES-1:0] read_assign;
  logic [ENTRIES-1:0] completed;
  logic [ENTRIES-1:0] retired;

  // ISSUE
  logic                  issue_decide;
  logic [1:0]            select_op;
  logic                  select_die;
  logic [31:0]           select_row;
  logic [1:0]            select_chunk;
  logic [INDEX_BITS-1:0] select_index;
  logic                  candidate_queued;
  logic                  candidate_ready;
  logic                  candidate_local;
  logic [1:0]            candidate_op;
  logic                  candidate_program;
  logic                  candidate_read;
  logic                  issue_skip;
  logic                  issue_send;
  logic                  issue_take;
  logic [1:0]            read_alloc;
  logic [2:0]            read_used;

  // COMPLETION
  logic                  status_hold;
  logic [INDEX_BITS-1:0] status_index;
  logic [1:0]            status_chunk;
  logic                  status_read;
  logic                  status_timeout;
  logic [ENTRIES-1:0]    status_entry;
  logic                  writer_busy;
  logic [ENTRIES-1:0]    writer_entry;

  // RETIRE
  logic [1:0]  retire_state;
  logic [7:0]  head_select_opcode;
  logic [7:0]  head_select_tag;
  logic        head_select_die;
  logic [31:0] head_select_row;
  logic [1:0]  head_select_chunk;
  logic        head_busy;
  logic        head_done;
  logic        head_local;
  logic        head_timeout;
  logic        head_read;
  logic [7:0]  head_code;
  logic        retire_free;

  // BEAT INTAKE
  assign beat_match = disp_valid & (disp_port == port_id);

  nbr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_match),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_match;
    end
  end

  // The opcode is decoded on the way in, because the decode fans out to every
  // entry's flags in the next cycle.
  always_ff @(posedge beat_clock) begin
    beat_last <= disp_last;
    beat_kind <= disp_kind;
    beat_data <= disp_data;
    is_program <= disp_data[127:120] == OP_PROGRAM;
    is_read <= disp_data[127:120] == OP_READ;
    is_erase <= disp_data[127:120] == OP_ERASE;
  end

  // BEAT DECODE
  assign command_beat = beat_valid & ~beat_kind & ~beat_last;

  assign beat_opcode = beat_data[127:120];
  assign is_known = is_program | is_read | is_erase;
  assign abort = command_beat & wait_active;

  // DATA CHECK
  // A DATA beat is checked as it arrives and its bank write is decided in the
  // same cycle, so the bank sees the beat register as its write data.
  assign data_first = beat_match & disp_kind & ~disp_last;
  assign data_second = beat_match & disp_kind & disp_last;
  assign data_accept = data_first & wait_active & (disp_tag == wait_tag) & (disp_index == next_index);
  assign second_write = data_second & flit_accepted;

  assign program_write = data_accept | second_write;
  assign program_address = {wait_chunk, disp_index, disp_last};
  assign program_data = beat_data;

  // PROGRAM WAITING FOR DATA
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_active <= 1'b0;
      flit_accepted <= 1'b0;
      data_reject <= 1'b0;
      program_complete <= 1'b0;
    end else begin
      if (command_beat) begin
        wait_active <= is_program;
      end else if (data_accept && disp_index == 5'd31) begin
        wait_active <= 1'b0;
      end
      if (data_first) begin
        flit_accepted <= data_accept;
      end
      data_reject <= data_first & ~data_accept;
      program_complete <= second_write & (disp_index == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (command_beat) begin
      wait_tag <= beat_data[119:112];
      wait_entry <= alloc_pointer;
      wait_chunk <= chunk_first_index;
      next_index <= '0;
    end else if (data_accept) begin
      next_index <= next_index + 5'd1;
    end
  end

  // DATA ERRORS
  always_ff @(posedge clk) begin
    if (reset) begin
      data_errors <= '0;
    end else if (data_reject) begin
      data_errors <= data_errors + 16'd1;
    end
  end

  // PROGRAM CHUNKS
  assign chunk_first = chunk_free & ~(chunk_free - 4'd1);
  assign chunk_first_index = {chunk_first[3] | chunk_first[2], chunk_first[3] | chunk_first[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_free <= 4'b1111;
    end else begin
      chunk_free <= (chunk_free & ~((command_beat & is_program) ? chunk_first : 4'b0000))
                  | (abort ? 4'b0001 << wait_chunk : 4'b0000)
                  | (stream_done ? 4'b0001 << streaming_chunk : 4'b0000);
    end
  end

  // An abort and the end of a stream can free two chunks in one cycle, so
  // the pulses are counted and sent one per cycle.
  assign chunk_total = chunk_pending + {2'b00, abort} + {2'b00, stream_done};

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_pending <= '0;
      chunk_freed <= 1'b0;
    end else begin
      chunk_freed <= chunk_total != 3'd0;
      chunk_pending <= chunk_total - {2'b00, chunk_total != 3'd0};
    end
  end

  // ENTRIES
  assign allocate = command_beat ? alloc_pointer : '0;
  assign issue_clear = issue_take ? issue_pointer : '0;
  assign read_assign = (issue_send & candidate_read) ? issue_pointer : '0;
  assign completed = (status_hold & ~(status_read & ~status_timeout)) ? status_entry : '0;
  assign retired = retire_free ? head_pointer : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_pointer <= ENTRIES'(1);
      entry_busy <= '0;
      entry_queued <= '0;
      entry_ready <= '0;
      entry_local <= '0;
      entry_done <= '0;
      entry_timeout <= '0;
      entry_read <= '0;
    end else begin
      if (command_beat) begin
        alloc_pointer <= {alloc_pointer[ENTRIES-2:0], alloc_pointer[ENTRIES-1]};
      end
      entry_busy <= (entry_busy | allocate) & ~retired;
      entry_queued <= (entry_queued | allocate) & ~issue_clear;
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate[i]) begin
          entry_ready[i] <= is_read | is_erase;
          entry_local[i] <= ~is_known;
          entry_done[i] <= ~is_known;
          entry_timeout[i] <= 1'b0;
          entry_read[i] <= is_read;
        end else begin
          if (program_complete && wait_entry[i]) begin
            entry_ready[i] <= 1'b1;
          end
          if (abort && wait_entry[i]) begin
            entry_local[i] <= 1'b1;
          end
          if ((abort && wait_entry[i]) || completed[i] || (writer_done && writer_entry[i])) begin
            entry_done[i] <= 1'b1;
          end
          if (completed[i]) begin
            entry_timeout[i] <= status_timeout;
          end
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        payload_clock;
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic        die;
    logic [31:0] row;

    nbr_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gclk        (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      opcode <= beat_opcode;
      tag <= beat_data[119:112];
      die <= beat_data[111];
      row <= beat_data[95:64];
    end

    assign entry_opcode[i] = opcode;
    assign entry_tag[i] = tag;
    assign entry_die[i] = die;
    assign entry_row[i] = row;

    // A PROGRAM takes its program chunk when it arrives, a READ its read
    // chunk when it is issued.
    always_ff @(posedge clk) begin
      if (allocate[i]) begin
        entry_chunk[i] <= chunk_first_index;
      end else if (read_assign[i]) begin
        entry_chunk[i] <= read_alloc;
      end
    end
  end

  // ISSUE
  // One cycle reads the entry under the issue pointer into flops, the next
  // acts on them, so the selection and the decision are separate paths.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_decide <= 1'b0;
    end else begin
      issue_decide <= ~issue_decide;
    end
  end

  always_comb begin
    select_op = '0;
    select_die = 1'b0;
    select_row = '0;
    select_chunk = '0;
    select_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      select_op |= entry_opcode[i][1:0] & {2{issue_pointer[i]}};
      select_die |= entry_die[i] & issue_pointer[i];
      select_row |= entry_row[i] & {32{issue_pointer[i]}};
      select_chunk |= entry_chunk[i] & {2{issue_pointer[i]}};
      select_index |= INDEX_BITS'(i) & {INDEX_BITS{issue_pointer[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_decide) begin
      candidate_queued <= |(entry_queued & issue_pointer);
      candidate_ready <= |(entry_ready & issue_pointer);
      candidate_local <= |(entry_local & issue_pointer);
      candidate_op <= select_op;
    end
  end

  assign candidate_program = candidate_op == OP_PROGRAM[1:0];
  assign candidate_read = candidate_op == OP_READ[1:0];

  assign issue_skip = issue_decide & candidate_queued & candidate_local;
  assign issue_send = issue_decide & candidate_queued & ~candidate_local & candidate_ready
                    & timing_ready & ~command_full
                    & ~(candidate_program & stream_busy)
                    & ~(candidate_read & read_used[2]);
  assign issue_take = issue_skip | issue_send;

  assign command_valid = issue_send;
  // The pointer and the entry hold still from selection to decision, so the
  // payload is taken straight from the selection.
  assign command_data = {select_index, candidate_read ? read_alloc : select_chunk,
                         candidate_op, select_die, select_row};

  assign stream_start = issue_send & candidate_program;
  assign stream_chunk = select_chunk;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_pointer <= ENTRIES'(1);
      read_alloc <= '0;
      read_used <= '0;
    end else begin
      if (issue_take) begin
        issue_pointer <= {issue_pointer[ENTRIES-2:0], issue_pointer[ENTRIES-1]};
      end
      if (issue_send && candidate_read) begin
        read_alloc <= read_alloc + 2'd1;
      end
      read_used <= read_used + {2'b00, issue_send & candidate_read}
                             - {2'b00, retire_free & head_read};
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      streaming_chunk <= select_chunk;
    end
  end

  // COMPLETION
  // A READ that found its die ready arms the read-data writer, and its entry
  // is done once the writer has stored the whole page.
  assign status_ready = ~writer_busy & ~status_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_hold <= 1'b0;
      writer_busy <= 1'b0;
    end else begin
      status_hold <= status_valid & status_ready;
      if (writer_start) begin
        writer_busy <= 1'b1;
      end else if (writer_done) begin
        writer_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_valid && status_ready) begin
      {status_index, status_chunk, status_read, status_timeout} <= status_data;
    end
    if (writer_start) begin
      writer_entry <= status_entry;
    end
  end

  always_comb begin
    status_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      status_entry[i] = status_index == INDEX_BITS'(i);
    end
  end

  assign writer_start = status_hold & status_read & ~status_timeout;
  assign writer_chunk = status_chunk;

  // RETIRE
  always_comb begin
    head_select_opcode = '0;
    head_select_tag = '0;
    head_select_die = 1'b0;
    head_select_row = '0;
    head_select_chunk = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_select_opcode |= entry_opcode[i] & {8{head_pointer[i]}};
      head_select_tag |= entry_tag[i] & {8{head_pointer[i]}};
      head_select_die |= entry_die[i] & head_pointer[i];
      head_select_row |= entry_row[i] & {32{head_pointer[i]}};
      head_select_chunk |= entry_chunk[i] & {2{head_pointer[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (retire_state == RETIRE_SELECT) begin
      head_busy <= |(entry_busy & head_pointer);
      head_done <= |(entry_done & head_pointer);
      head_local <= |(entry_local & head_pointer);
      head_timeout <= |(entry_timeout & head_pointer);
      head_read <= |(entry_read & head_pointer);
    end
  end

  assign retire_free = (retire_state == RETIRE_BUSY) & return_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_state <= RETIRE_SELECT;
      head_pointer <= ENTRIES'(1);
      entry_freed <= 1'b0;
    end else begin
      entry_freed <= retire_free;
      case (retire_state)
        RETIRE_SELECT: begin
          retire_state <= RETIRE_CHECK;
        end
        RETIRE_CHECK: begin
          retire_state <= (head_busy & head_done) ? RETIRE_BUSY : RETIRE_SELECT;
        end
        default: begin
          if (return_done) begin
            retire_state <= RETIRE_SELECT;
            head_pointer <= {head_pointer[ENTRIES-2:0], head_pointer[ENTRIES-1]};
          end
        end
      endcase
    end
  end

  assign head_code = head_local ? STATUS_PROTOCOL : head_timeout ? STATUS_TIMEOUT : STATUS_OK;

  assign return_start = (retire_state == RETIRE_CHECK) & head_busy & head_done;
  assign return_read = head_read & ~head_local & ~head_timeout;
  assign return_chunk = head_select_chunk;
  assign return_tag = head_select_tag;
  assign return_status = {head_select_opcode, head_select_tag, head_select_die, 7'd0, head_code,
                          head_select_row, 64'd0};

  // CHECKS
  // The receive buffer releases a COMMAND only against a free entry token, and
  // a PROGRAM only against a free chunk token.
  a_entry_token : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    command_beat |-> ~|(alloc_pointer & entry_busy));
  a_chunk_token : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (command_beat & is_program) |-> |chunk_free);
  a_writer_idle : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    writer_start |-> ~writer_busy);

endmodule
