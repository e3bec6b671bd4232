// Host transmit framer with the replay buffer.
module nbr_tx_link
  import nbr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  output logic [127:0] htx_data,
  output logic         htx_valid,
  input  logic         fifo_rvalid,
  output logic         fifo_rready,
  input  logic [272:0] fifo_rdata,
  input  logic [63:0]  credit_gray,
  input  logic [9:0]   session_gray,
  input  logic         session_busy,
  input  logic         link_up,
  input  logic [9:0]   ack_gray,
  input  logic         ack_resend_toggle,
  input  logic         nak_toggle,
  input  logic [9:0]   host_ack_gray,
  input  logic         host_nak_toggle,
  input  logic [9:0]   host_nak_seq
);

  logic         link_up_sync;
  logic [9:0]   ack_gray_sync;
  logic         ack_resend_sync;
  logic         nak_sync;
  logic [9:0]   host_ack_gray_sync;
  logic         host_nak_sync;
  logic [63:0]  credit_gray_sync;
  logic         ack_resend_seen;
  logic         nak_seen;
  logic         host_nak_seen;
  logic         ack_resend_event;
  logic         nak_event;
  logic         host_nak_event;
  logic [9:0]   ack_now;
  logic [9:0]   host_ack_now;
  logic [9:0]   host_ack_seq;
  logic [63:0]  credits_now;
  logic [9:0]   session_gray_sync;
  logic         session_busy_sync;
  logic [9:0]   session;
  logic         session_ready;

  logic         payload_kind;         // 0 DATA, 1 STATUS
  logic [2:0]   payload_port;
  logic [7:0]   payload_tag;
  logic [4:0]   payload_index;
  logic [127:0] payload_word1;
  logic [127:0] payload_word2;

  logic [9:0]   next_seq;
  logic [9:0]   acked_seq;
  logic [8:0]   held_count;
  logic         ack_step;

  logic         replay_request;
  logic [9:0]   replay_nak_seq;
  logic [9:0]   replay_offset;
  logic         replay_nak_valid;
  logic [9:0]   replay_nak_from;
  logic [10:0]  replay_timer;
  logic         replay_timeout;
  logic         replay_begin;
  logic [9:0]   replay_from;
  logic         replay_active;
  logic [9:0]   replay_seq;
  logic         read_issue;
  logic         read_issued;
  logic         read_returning;
  logic         replay_ready;
  logic         replay_done;
  logic [29:0]  replay_header;        // type, seq, port, index, tag
  logic [127:0] replay_word0;
  logic [127:0] replay_word1;
  logic [127:0] replay_word2;
  logic [31:0]  replay_crc;

  logic         busy;
  logic [1:0]   phase;                // word that the output register takes next
  logic         current_replay;
  logic         current_new;
  logic [7:0]   current_slot;         // replay buffer address of the flit being stored
  logic         slot;
  logic         replay_hold;
  logic         payload_ready;
  logic         control_due;
  logic         ack_changed;
  logic         start_init;
  logic         start_replay;
  logic         start_nak;
  logic         start_new;
  logic         start_control;
  logic         start;

  logic         init_due;
  logic [5:0]   init_timer;
  logic [9:0]   idle_count;
  logic         up_announced;
  logic         resend_pending;
  logic [9:0]   ack_sent_gray;
  logic [63:0]  credit_sent_gray;
  logic         credit_changed;
  logic         nak_pending;
  logic         nak_armed;
  logic [9:0]   nak_timer;
  logic [9:0]   nak_ack_gray;

  logic [127:0] header;
  logic [127:0] stage;
  logic         field_nak;
  logic [9:0]   field_ack;
  logic [63:0]  field_credits;
  logic [127:0] dynamic_word;
  logic [127:0] word_out;

  logic [31:0]  crc_seed;
  logic [31:0]  crc_word;
  logic [31:0]  crc_state;
  logic [31:0]  crc_tail;
  logic [31:0]  crc_static;
  logic [31:0]  ack_patch;
  logic [31:0]  credit_patch;
  logic [31:0]  ack_patch_held;
  logic [31:0]  credit_patch_held;
  logic [31:0]  crc_patch;
  logic [31:0]  crc_out;
  logic [31:0]  crc_store;

  logic [3:0]   memory_ce;
  logic [3:0]   memory_we;
  logic [31:0]  memory_addr;
  logic [511:0] memory_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0] memory_rdata;         // marker, header fields and the upper part of word3 are not read back
  /* verilator lint_on UNUSEDSIGNAL */

  // CROSSINGS
  nbr_sync #(.WIDTH(1)) u_link_up_sync (
    .clk (clk),
    .d   (link_up),
    .q   (link_up_sync)
  );

  nbr_sync #(.WIDTH(10)) u_ack_sync (
    .clk (clk),
    .d   (ack_gray),
    .q   (ack_gray_sync)
  );

  nbr_sync #(.WIDTH(1)) u_ack_resend_sync (
    .clk (clk),
    .d   (ack_resend_toggle),
    .q   (ack_resend_sync)
  );

  nbr_sync #(.WIDTH(1)) u_nak_sync (
    .clk (clk),
    .d   (nak_toggle),
    .q   (nak_sync)
  );

  nbr_sync #(.WIDTH(10)) u_host_ack_sync (
    .clk (clk),
    .d   (host_ack_gray),
    .q   (host_ack_gray_sync)
  );

  nbr_sync #(.WIDTH(1)) u_host_nak_sync (
    .clk (clk),
    .d   (host_nak_toggle),
    .q   (host_nak_sync)
  );

  nbr_sync #(.WIDTH(64)) u_credit_sync (
    .clk (clk),
    .d   (credit_gray),
    .q   (credit_gray_sync)
  );

  nbr_sync #(.WIDTH(11)) u_session_sync (
    .clk (clk),
    .d   ({session_busy, session_gray}),
    .q   ({session_busy_sync, session_gray_sync})
  );

  // Toggle history runs through reset, so an event from before the release
  // is dropped rather than taken late.
  always_ff @(posedge clk) begin
    ack_resend_seen <= ack_resend_sync;
    nak_seen <= nak_sync;
    host_nak_seen <= host_nak_sync;
  end

  assign ack_resend_event = ack_resend_sync ^ ack_resend_seen;
  assign nak_event = nak_sync ^ nak_seen;
  assign host_nak_event = host_nak_sync ^ host_nak_seen;

  // GRAY DECODE
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      ack_now[i] = ^(ack_gray_sync >> i);
      host_ack_now[i] = ^(host_ack_gray_sync >> i);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 8; i++) begin
        credits_now[8 * p + i] = ^(credit_gray_sync[8 * p +: 8] >> i);
      end
    end
  end

  // SESSION NUMBER
  // INIT waits until the register side marks the number settled, so the
  // first INIT after a link reset already carries the new one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      session[i] <= ^(session_gray_sync >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      session_ready <= 1'b0;
    end else begin
      session_ready <= ~session_busy_sync;
    end
  end

  // PAYLOAD ENTRY
  assign payload_kind = fifo_rdata[272];
  assign payload_port = fifo_rdata[271:269];
  assign payload_tag = fifo_rdata[268:261];
  assign payload_index = fifo_rdata[260:256];
  assign payload_word1 = fifo_rdata[255:128];
  assign payload_word2 = fifo_rdata[127:0];

  // HELD FLITS
  // The local ack follows the host's one step a cycle and never passes the
  // last flit sent, so a wrong ack from the host cannot free unsent slots.
  always_ff @(posedge clk) begin
    host_ack_seq <= host_ack_now;
  end

  assign ack_step = (host_ack_seq != acked_seq) & (held_count != 9'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_seq <= '0;
      acked_seq <= 10'h3FF;
      held_count <= '0;
    end else begin
      if (start_new) begin
        next_seq <= next_seq + 10'd1;
      end
      if (ack_step) begin
        acked_seq <= acked_seq + 10'd1;
      end
      if (start_new & ~ack_step) begin
        held_count <= held_count + 9'd1;
      end else if (~start_new & ack_step) begin
        held_count <= held_count - 9'd1;
      end
    end
  end

  // REPLAY REQUESTS
  // A host NAK whose ack + 1 is not a held flit asks for nothing and is
  // dropped. The check takes a cycle of its own.
  assign replay_offset = replay_nak_seq - acked_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_request <= 1'b0;
      replay_nak_valid <= 1'b0;
    end else begin
      replay_request <= host_nak_event & link_up_sync;
      replay_nak_valid <= replay_request & (replay_offset < {1'b0, held_count});
    end
  end

  always_ff @(posedge clk) begin
    if (host_nak_event) begin
      replay_nak_seq <= host_nak_seq;
    end
    replay_nak_from <= replay_nak_seq + 10'd1;
  end

  assign replay_begin = replay_nak_valid | replay_timeout;
  assign replay_from = replay_nak_valid ? replay_nak_from : acked_seq + 10'd1;

  // replay_timeout is high in the 2048th cycle, registered to keep it off
  // the flit selection path.
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_timer <= '0;
      replay_timeout <= 1'b0;
    end else if ((held_count == 9'd0) | ack_step | replay_begin) begin
      replay_timer <= '0;
      replay_timeout <= 1'b0;
    end else begin
      replay_timer <= replay_timer + 11'd1;
      replay_timeout <= replay_timer == 11'd2046;
    end
  end

  // REPLAY READS
  // All four macros are read together one flit ahead of its slot. Reads wait
  // while a new flit is being stored, which also keeps the last flit stored
  // ahead of a read of it.
  assign read_issue = replay_active & ~replay_begin & ~read_issued & ~read_returning & ~replay_ready
                    & (replay_seq != next_seq) & ~(busy & current_new);
  assign replay_done = replay_active & ~read_issued & ~read_returning & ~replay_ready
                     & (replay_seq == next_seq);

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_active <= 1'b0;
      read_issued <= 1'b0;
      read_returning <= 1'b0;
      replay_ready <= 1'b0;
    end else if (replay_begin) begin
      replay_active <= 1'b1;
      read_issued <= 1'b0;
      read_returning <= 1'b0;
      replay_ready <= 1'b0;
    end else begin
      read_issued <= read_issue;
      read_returning <= read_issued;
      if (read_returning) begin
        replay_ready <= 1'b1;
      end else if (start_replay) begin
        replay_ready <= 1'b0;
      end
      if (replay_done) begin
        replay_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_begin) begin
      replay_seq <= replay_from;
    end else if (read_issue) begin
      replay_seq <= replay_seq + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      replay_header <= {memory_rdata[111:95], memory_rdata[76:64]};
      replay_word1 <= memory_rdata[255:128];
      replay_word2 <= memory_rdata[383:256];
      replay_crc <= memory_rdata[415:384];
    end
  end

  assign replay_word0 = {FLIT_MARKER, replay_header[29:13], 11'd0, 7'd0, replay_header[12:0], 64'd0};

  // FLIT SELECTION
  // A replay that is waiting for its first read holds back every other flit,
  // and so does a host NAK or a timeout that is about to start one.
  assign slot = ~busy | (phase == 2'd3);
  assign ack_changed = ack_gray_sync != ack_sent_gray;
  assign control_due = ~up_announced | ack_changed | credit_changed | resend_pending | idle_count[9];
  assign replay_hold = replay_active | replay_request | replay_nak_valid | replay_timeout | host_nak_event;
  assign payload_ready = fifo_rvalid & ~held_count[8];

  assign start_init = slot & ~link_up_sync & session_ready & (init_due | (&init_timer));
  assign start_replay = slot & link_up_sync & replay_active & replay_ready & ~replay_request & ~replay_nak_valid
                      & ~replay_timeout;
  assign start_nak = slot & link_up_sync & ~replay_hold & nak_pending;
  assign start_new = slot & link_up_sync & ~replay_hold & ~nak_pending & payload_ready;
  assign start_control = slot & link_up_sync & ~replay_hold & ~nak_pending & ~payload_ready & control_due;
  assign start = start_init | start_replay | start_nak | start_new | start_control;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      phase <= '0;
      current_replay <= 1'b0;
      current_new <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      phase <= '0;
      current_replay <= start_replay;
      current_new <= start_new;
    end else if (busy) begin
      busy <= phase != 2'd3;
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_new) begin
      current_slot <= next_seq[7:0];
    end
  end

  // The FIFO entry is popped after word2 has been staged.
  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_rready <= 1'b0;
    end else begin
      fifo_rready <= busy & current_new & (phase == 2'd0);
    end
  end

  // SEND TRIGGERS
  always_ff @(posedge clk) begin
    if (reset) begin
      init_due <= 1'b1;
      init_timer <= '0;
    end else if (start_init) begin
      init_due <= 1'b0;
      init_timer <= '0;
    end else begin
      init_timer <= init_timer + 6'd1;
      if (&init_timer) begin
        init_due <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_count <= '0;
      up_announced <= 1'b0;
      resend_pending <= 1'b0;
      ack_sent_gray <= 10'h200;
      credit_sent_gray <= '0;
      credit_changed <= 1'b0;
    end else begin
      if (start) begin
        idle_count <= '0;
      end else if (~idle_count[9]) begin
        idle_count <= idle_count + 10'd1;
      end
      if (start & link_up_sync) begin
        up_announced <= 1'b1;
      end
      if (start) begin
        resend_pending <= 1'b0;
      end else if (ack_resend_event) begin
        resend_pending <= 1'b1;
      end
      if (start) begin
        ack_sent_gray <= ack_gray_sync;
        credit_sent_gray <= credit_gray_sync;
      end
      credit_changed <= ~start & (credit_gray_sync != credit_sent_gray);
    end
  end

  // OUR NAK
  always_ff @(posedge clk) begin
    if (reset) begin
      nak_pending <= 1'b0;
      nak_armed <= 1'b0;
      nak_timer <= '0;
    end else if (start_nak) begin
      nak_pending <= 1'b0;
      nak_armed <= 1'b1;
      nak_timer <= '0;
    end else begin
      if (nak_event | (nak_armed & (&nak_timer))) begin
        nak_pending <= 1'b1;
      end
      if (nak_armed & (ack_gray_sync != nak_ack_gray)) begin
        nak_armed <= 1'b0;
      end
      if (nak_armed) begin
        nak_timer <= nak_timer + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_nak) begin
      nak_ack_gray <= ack_gray_sync;
    end
  end

  // HEADER
  always_comb begin
    header = '0;
    header[127:112] = FLIT_MARKER;
    if (~link_up_sync) begin
      header[111:108] = FLIT_INIT;
      header[107:98] = session;
    end else if (start_new) begin
      header[111:108] = payload_kind ? FLIT_STATUS : FLIT_DATA;
      header[107:98] = next_seq;
      header[97:95] = payload_port;
      if (~payload_kind) begin
        header[76:72] = payload_index;
        header[71:64] = payload_tag;
      end
    end
  end

  // STAGE
  // The stage holds word0 without its ack, nak and credit fields, then word1
  // and word2. Those fields join at the output and in the CRC patch, so the
  // ack path does not pass through the CRC.
  always_ff @(posedge clk) begin
    if (slot) begin
      stage <= header;
    end else if (phase == 2'd0) begin
      stage <= current_new ? payload_word1 : '0;
    end else if (phase == 2'd1) begin
      stage <= current_new ? payload_word2 : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      field_nak <= start_nak;
      field_ack <= link_up_sync ? ack_now : 10'h3FF;
      field_credits <= credits_now;
    end
  end

  assign dynamic_word = {33'd0, field_nak, field_ack, 20'd0, field_credits};

  // CRC
  // The stage is covered word by word with the header fields at zero. The
  // fields' own share is linear, so it is added at the end as a patch.
  assign crc_seed = (phase == 2'd0) ? 32'hFFFF_FFFF : crc_state;

  nbr_crc32 #(.WIDTH(128)) u_crc_word (
    .crc_in  (crc_seed),
    .data    (stage),
    .crc_out (crc_word)
  );

  nbr_crc32 #(.WIDTH(96)) u_crc_tail (
    .crc_in  (crc_state),
    .data    (96'd0),
    .crc_out (crc_tail)
  );

  assign crc_static = ~crc_tail;

  always_ff @(posedge clk) begin
    if (phase != 2'd3) begin
      crc_state <= crc_word;
    end
  end

  // PATCH
  // Each patch is the CRC share of its fields, run on through the zero bits
  // to the end of the flit (436 after the ack field, 352 after the credits).
  // The halves are registered apart and joined a cycle later, because one
  // parity tree over all 75 bits does not fit in a cycle at the slow corner.
  nbr_crc32 #(.WIDTH(11), .TAIL(436)) u_ack_patch (
    .crc_in  (32'd0),
    .data    ({field_nak, field_ack}),
    .crc_out (ack_patch)
  );

  nbr_crc32 #(.WIDTH(64), .TAIL(352)) u_credit_patch (
    .crc_in  (32'd0),
    .data    (field_credits),
    .crc_out (credit_patch)
  );

  // A replayed flit takes its stored CRC, made with the fields at zero, and
  // the patch for its new fields.
  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      ack_patch_held <= ack_patch;
      credit_patch_held <= credit_patch;
    end
    if (phase == 2'd1) begin
      crc_patch <= ack_patch_held ^ credit_patch_held ^ (current_replay ? replay_crc : 32'd0);
    end
  end

  assign crc_out = (current_replay ? 32'd0 : crc_static) ^ crc_patch;

  // OUTPUT REGISTER
  always_comb begin
    case (phase)
      2'd0: word_out = (current_replay ? replay_word0 : stage) | dynamic_word;
      2'd1: word_out = current_replay ? replay_word1 : stage;
      2'd2: word_out = current_replay ? replay_word2 : stage;
      default: word_out = {96'd0, crc_out};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      htx_valid <= 1'b0;
      htx_data <= '0;
    end else begin
      htx_valid <= busy;
      htx_data <= busy ? word_out : '0;
    end
  end

  // REPLAY BUFFER
  // Macro k holds word k of flit seq mod 256: word0 without the ack, nak and
  // credit fields, word1, word2, and the CRC of the flit with those fields at
  // zero. Every write is issued at the cycle its word sits in the stage.
  always_ff @(posedge clk) begin
    if (busy & current_new & (phase == 2'd3)) begin
      crc_store <= crc_static;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_ce <= '0;
      memory_we <= '0;
    end else if (read_issue) begin
      memory_ce <= 4'b1111;
      memory_we <= 4'b0000;
    end else begin
      memory_ce[0] <= start_new;
      memory_we[0] <= start_new;
      memory_ce[1] <= busy & current_new & (phase == 2'd0);
      memory_we[1] <= busy & current_new & (phase == 2'd0);
      memory_ce[2] <= busy & current_new & (phase == 2'd1);
      memory_we[2] <= busy & current_new & (phase == 2'd1);
      memory_ce[3] <= busy & current_new & (phase == 2'd3);
      memory_we[3] <= busy & current_new & (phase == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      memory_addr <= {4{replay_seq[7:0]}};
    end else begin
      if (start_new) begin
        memory_addr[7:0] <= next_seq[7:0];
      end
      if (phase == 2'd0) begin
        memory_addr[15:8] <= current_slot;
      end
      if (phase == 2'd1) begin
        memory_addr[23:16] <= current_slot;
      end
      if (phase == 2'd3) begin
        memory_addr[31:24] <= current_slot;
      end
    end
  end

  assign memory_wdata = {96'd0, crc_store, stage, stage, stage};

  nbr_sram_256x128 u_replay [3:0] (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

endmodule
