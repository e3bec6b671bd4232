// Host receive deframer with the CRC, sequence and acknowledgment state.
module nbr_rx_link
  import nbr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic [9:0]   session_gray,
  input  logic         session_busy,
  input  logic [127:0] hrx_data,
  input  logic         hrx_valid,
  output logic         fifo_wvalid,
  output logic [383:0] fifo_wdata,
  input  logic         fifo_wfull,
  output logic         link_up,
  output logic [9:0]   ack_gray,
  output logic         ack_resend_toggle,
  output logic         nak_toggle,
  output logic [9:0]   host_ack_gray,
  output logic         host_nak_toggle,
  output logic [9:0]   host_nak_seq,
  output logic [15:0]  crc_errors_gray,
  output logic [15:0]  sequence_errors_gray,
  output logic [15:0]  duplicate_flits_gray,
  output logic [15:0]  framing_errors_gray,
  output logic [15:0]  protocol_errors_gray
);

  logic [127:0] in_data;
  logic         in_valid;
  logic         in_flit;
  logic [1:0]   word_index;           // word now in in_data, while in_flit
  logic         marker_found;
  logic         flit_start;
  logic         flit_end;
  logic         stray_word;
  logic         broken_flit;

  logic [31:0]  crc_seed;
  logic [31:0]  crc_word;
  logic [31:0]  crc_last;
  logic [31:0]  crc_state;
  logic [31:0]  crc_final;
  logic [31:0]  crc_field;

  logic [127:0] word0;
  logic [127:0] word1;
  logic [127:0] word2;
  logic [127:0] word0_held;

  logic [9:0]   expected_seq;
  logic [9:0]   seq_offset;
  logic         type_control;
  logic         type_init;
  logic         type_sequenced;
  logic         type_other;
  logic         session_match;
  logic         seq_match;
  logic         seq_behind;
  logic [9:0]   flit_ack;
  logic         flit_nak;

  logic         check;
  logic         crc_good;
  logic         flit_good;
  logic         crc_error;
  logic         accept;
  logic         duplicate;
  logic         ahead;
  logic         protocol_error;
  logic         nak_needed;
  logic         nak_outstanding;

  logic [9:0]   session_gray_sync;
  logic         session_busy_sync;
  logic [9:0]   session;
  logic         session_ready;

  logic [9:0]   host_ack_target;
  logic [9:0]   host_ack_count;
  logic [9:0]   host_ack_distance;
  logic         host_ack_behind;
  logic         host_nak_event;
  logic         host_nak_issue;
  logic         host_nak_waiting;
  logic [9:0]   host_nak_waiting_seq;
  logic [2:0]   host_nak_spacing;

  // SESSION NUMBER
  // The number is taken only while the register side marks it settled, so
  // an INIT cannot match the number from before a link reset.
  nbr_sync #(.WIDTH(11)) u_session_sync (
    .clk (clk),
    .d   ({session_busy, session_gray}),
    .q   ({session_busy_sync, session_gray_sync})
  );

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

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= hrx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= hrx_data;
  end

  // FLIT ALIGNMENT
  assign marker_found = in_data[127:112] == FLIT_MARKER;
  assign flit_start = in_valid & ~in_flit & marker_found;
  assign stray_word = in_valid & ~in_flit & ~marker_found;
  assign broken_flit = in_flit & ~in_valid;
  assign flit_end = in_flit & in_valid & (word_index == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flit <= 1'b0;
      word_index <= '0;
      check <= 1'b0;
    end else begin
      check <= flit_end;
      if (flit_start) begin
        in_flit <= 1'b1;
        word_index <= 2'd1;
      end else if (broken_flit | flit_end) begin
        in_flit <= 1'b0;
      end else if (in_flit) begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  // FLIT WORDS
  always_ff @(posedge clk) begin
    if (flit_start) begin
      word0 <= in_data;
    end
    if (in_flit & (word_index == 2'd1)) begin
      word1 <= in_data;
    end
    if (in_flit & (word_index == 2'd2)) begin
      word2 <= in_data;
    end
    if (flit_end) begin
      word0_held <= word0;
    end
  end

  // RUNNING CRC
  assign crc_seed = in_flit ? crc_state : 32'hFFFF_FFFF;

  nbr_crc32 #(.WIDTH(128)) u_crc_word (
    .crc_in  (crc_seed),
    .data    (in_data),
    .crc_out (crc_word)
  );

  nbr_crc32 #(.WIDTH(96)) u_crc_last (
    .crc_in  (crc_state),
    .data    (in_data[127:32]),
    .crc_out (crc_last)
  );

  always_ff @(posedge clk) begin
    crc_state <= crc_word;
    crc_final <= ~crc_last;
    crc_field <= in_data[31:0];
  end

  // HEADER DECODE
  // These are refreshed every cycle. expected_seq changes only at the end of
  // a check cycle and checks are at least four cycles apart, so a check sees
  // the values of its own flit.
  assign seq_offset = word0[107:98] - expected_seq;

  always_ff @(posedge clk) begin
    type_control <= word0[111:108] == FLIT_CONTROL;
    type_init <= word0[111:108] == FLIT_INIT;
    type_sequenced <= (word0[111:108] == FLIT_COMMAND) | (word0[111:108] == FLIT_DATA);
    seq_match <= seq_offset == 10'd0;
    seq_behind <= seq_offset[9];
    session_match <= session_ready & (word0[107:98] == session);
    flit_ack <= word0[93:84];
    flit_nak <= word0[94];
  end

  assign type_other = ~type_control & ~type_init & ~type_sequenced;

  // FLIT CHECK
  assign crc_good = crc_final == crc_field;
  assign flit_good = check & crc_good;
  assign crc_error = check & ~crc_good;
  assign accept = flit_good & link_up & type_sequenced & seq_match & ~fifo_wfull;
  assign duplicate = flit_good & link_up & type_sequenced & seq_behind;
  assign ahead = flit_good & link_up & type_sequenced & ~seq_match & ~seq_behind;
  assign protocol_error = flit_good & (type_other | (type_init & (link_up | ~session_match)) | (type_sequenced & ~link_up));
  assign nak_needed = link_up & (crc_error | ahead);

  always_ff @(posedge clk) begin
    if (reset) begin
      link_up <= 1'b0;
      expected_seq <= '0;
      ack_gray <= 10'h200;
      fifo_wvalid <= 1'b0;
      ack_resend_toggle <= 1'b0;
      nak_toggle <= 1'b0;
      nak_outstanding <= 1'b0;
    end else begin
      fifo_wvalid <= accept;
      if (flit_good & type_init & session_match) begin
        link_up <= 1'b1;
      end
      if (accept) begin
        expected_seq <= expected_seq + 10'd1;
        ack_gray <= expected_seq ^ (expected_seq >> 1);
      end
      if (duplicate) begin
        ack_resend_toggle <= ~ack_resend_toggle;
      end
      if (accept) begin
        nak_outstanding <= 1'b0;
      end else if (nak_needed & ~nak_outstanding) begin
        nak_toggle <= ~nak_toggle;
        nak_outstanding <= 1'b1;
      end
    end
  end

  // The next flit can overwrite word0 on the cycle that fifo_wvalid is high,
  // so the FIFO takes a copy made at the flit's last word.
  assign fifo_wdata = {word0_held, word1, word2};

  // HOST ACK
  // The local count steps towards the host's ack one per cycle, so its Gray
  // code is safe to cross. A value behind the count (an INIT, for example)
  // is not followed.
  assign host_ack_distance = host_ack_target - host_ack_count;
  assign host_ack_behind = host_ack_distance[9];

  always_ff @(posedge clk) begin
    if (reset) begin
      host_ack_target <= 10'h3FF;
      host_ack_count <= 10'h3FF;
      host_ack_gray <= 10'h200;
    end else begin
      if (flit_good) begin
        host_ack_target <= flit_ack;
      end
      if ((host_ack_distance != 10'd0) & ~host_ack_behind) begin
        host_ack_count <= host_ack_count + 10'd1;
      end
      host_ack_gray <= host_ack_count ^ (host_ack_count >> 1);
    end
  end

  // HOST NAK
  // host_nak_seq is sampled directly by the transmitter when it sees the
  // toggle, so it is held for at least eight cycles after each toggle. A NAK
  // arriving inside that window waits, and a later one replaces it.
  assign host_nak_event = flit_good & flit_nak;
  assign host_nak_issue = (host_nak_event | host_nak_waiting) & (host_nak_spacing == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      host_nak_toggle <= 1'b0;
      host_nak_waiting <= 1'b0;
      host_nak_spacing <= '0;
    end else if (host_nak_issue) begin
      host_nak_toggle <= ~host_nak_toggle;
      host_nak_waiting <= 1'b0;
      host_nak_spacing <= 3'd7;
    end else begin
      if (host_nak_event) begin
        host_nak_waiting <= 1'b1;
      end
      if (host_nak_spacing != 3'd0) begin
        host_nak_spacing <= host_nak_spacing - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_nak_issue) begin
      host_nak_seq <= host_nak_event ? flit_ack : host_nak_waiting_seq;
    end
    if (host_nak_event) begin
      host_nak_waiting_seq <= flit_ack;
    end
  end

  // ERROR COUNTERS
  nbr_rx_error_count u_crc_errors (
    .clk        (clk),
    .reset      (reset),
    .increment  (crc_error),
    .count_gray (crc_errors_gray)
  );

  nbr_rx_error_count u_sequence_errors (
    .clk        (clk),
    .reset      (reset),
    .increment  (ahead),
    .count_gray (sequence_errors_gray)
  );

  nbr_rx_error_count u_duplicate_flits (
    .clk        (clk),
    .reset      (reset),
    .increment  (duplicate),
    .count_gray (duplicate_flits_gray)
  );

  nbr_rx_error_count u_framing_errors (
    .clk        (clk),
    .reset      (reset),
    .increment  (stray_word | broken_flit),
    .count_gray (framing_errors_gray)
  );

  nbr_rx_error_count u_protocol_errors (
    .clk        (clk),
    .reset      (reset),
    .increment  (protocol_error),
    .count_gray (protocol_errors_gray)
  );

  // GRAY STEP CHECKS
  a_ack_gray_step : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (((ack_gray ^ $past(ack_gray)) & ((ack_gray ^ $past(ack_gray)) - 1'b1)) == '0));
  a_host_ack_gray_step : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (((host_ack_gray ^ $past(host_ack_gray)) & ((host_ack_gray ^ $past(host_ack_gray)) - 1'b1)) == '0));

endmodule
