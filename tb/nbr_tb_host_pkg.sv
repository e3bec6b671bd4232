package nbr_tb_host_pkg;
  import nbr_model_pkg::*;
  import nbr_tb_pkg::*;

  // Start of each bridge flit on htx, kept while a test asks for it.
  typedef struct {
    real start_ns;
    logic [3:0] kind;
    bit nak;
    bit replayed;
  } flit_record_t;

  class host_link;

    // LINK STATE
    bit up;
    bit own_init_sent;
    logic [9:0] init_answers [$];       // session numbers owed, oldest first
    real init_answer_due [$];
    real init_delay_ns;                  // wire delay of each INIT answer
    int drop_inits;                      // INITs from the bridge lost on the wire
    int stale_answers;
    real reset_ns = -1.0e9;
    bit expect_init = 1'b1;
    int inits_received;
    real last_init_ns = -1.0;
    logic [63:0] last_init_credits;
    int link_ups;
    logic [9:0] session;
    bit session_known;

    // TRANSMIT STATE
    logic [9:0] next_seq;
    host_flit held [$];
    int replay_index = -1;
    real replay_start_ns;
    int replays;
    logic [9:0] bridge_ack = SEQ_NONE;
    real ack_moved_ns;
    logic [9:0] last_nak_ack;
    real last_nak_ns = -1.0e9;
    int ignore_nak;
    real nak_times [$];
    logic [9:0] wire_seq;
    bit wire_seq_valid;
    logic [9:0] delivered_ack = SEQ_NONE;
    real delivered_ack_ns;
    real host_nak_ns = -1.0e9;
    bit nak_replay_due;                  // the host's last NAK still waits for its replay
    logic [9:0] nak_replay_seq;
    real nak_replay_sent_ns;
    logic [9:0] nak_replays [$];         // seqs replayed after host NAKs, as checked

    // A NAK replay follows the flit in progress, so 200 ns is ample. The bound
    // stays far below the 2048-cycle replay timer, which would hide a lost NAK.
    real nak_replay_ns = 200.0;
    real bridge_replay_ns = -1.0e9;
    int bridge_replays;
    logic [7:0] credit [PORTS];
    logic [7:0] sent [PORTS];
    int max_limit [PORTS];
    host_flit pending [PORTS][$];
    int current_port;
    int burst;
    host_flit last_acked;
    int injections [$];
    bit noise;
    int words_since_reset;
    longint starved [PORTS];
    int idle_after;
    int read_pages_started [PORTS];
    int holdback [PORTS];
    bit track_use [PORTS];               // the port's first flits are commands held behind a busy die
    int track_sent [PORTS];
    int track_done [PORTS];
    int most_in_use;

    // RECEIVE STATE
    logic [9:0] expected;
    logic [9:0] host_ack = SEQ_NONE;
    bit ack_dirty;
    bit freeze_ack;
    logic [9:0] frozen_ack;
    bit nak_due;
    bit nak_outstanding;
    real nak_sent_ns;
    int rx_drop;
    int rx_drop_skip;                    // DATA and STATUS flits let through before the next drop
    bit lose_control;
    bit gap_expected;
    int duplicates_received;
    flit_t copies [int];
    nbr_command outstanding [PORTS][$];
    receiver_model bridge_rx;
    bit counters_exact = 1'b1;
    real last_flit_ns;
    real longest_flit_gap_ns;
    int flits_received;
    bit log_flits = 1'b0;
    flit_record_t flit_log [$];
    real rx_start_ns = -1.0;
    real corrupt_control_ns = -1.0;      // hrx edge that sent the last corrupted CONTROL

    // HTX MONITOR STATE
    int htx_idle_cycles;
    real htx_edge_ns;
    real htx_last_edge_ns;
    int reset_edges;
    longint flit_starts;
    bit rx_in_flit;
    logic [3:0] rx_kind;
    bit tolerate_rx;
    flit_words_t rx_words;
    int rx_position;

    // HRX DRIVER STATE
    flit_words_t tx_words;
    int tx_length;
    int tx_position;
    host_flit tx_item;
    bit tx_item_sequenced_kind;
    host_flit sampled_item;
    logic [3:0] tx_kind;

    function new();
      bridge_rx = new();
      for (int p = 0; p < PORTS; p++) begin
        credit[p] = '0;
        sent[p] = '0;
        max_limit[p] = CREDIT_LIMIT_RESET;
      end
    endfunction

    // COMMANDS FROM THE TEST
    function void queue_flit(int port, flit_t flit, nbr_command command);
      host_flit item;
      item = new(flit, command);
      pending[port].push_back(item);
    endfunction

    function void queue_command_flit(nbr_command command, bit timed = 1'b0);
      flit_t flit;
      host_flit item;
      flit = flit_empty(FLIT_COMMAND);
      flit.port = 3'(command.port);
      flit.w1 = command.command_w1();
      item = new(flit, command);
      item.timed = timed;
      pending[command.port].push_back(item);
    endfunction

    function void queue_data_flit(nbr_command command, int index);
      flit_t flit;
      flit = flit_empty(FLIT_DATA);
      flit.port = 3'(command.port);
      flit.tag = command.tag;
      flit.index = 5'(index);
      flit.w1 = payload_word(command.page, index, 0);
      flit.w2 = payload_word(command.page, index, 1);
      queue_flit(command.port, flit, command);
    endfunction

    function void queue_command(nbr_command command);
      queue_command_flit(command);
      for (int i = 0; i < command.data_flits; i++)
        queue_data_flit(command, i);
    endfunction

    function void queue_raw(int port, logic [3:0] kind, logic [7:0] tag, int index, logic [127:0] w1, logic [127:0] w2);
      flit_t flit;
      flit = flit_empty(kind);
      flit.port = 3'(port);
      flit.tag = tag;
      flit.index = 5'(index);
      flit.w1 = w1;
      flit.w2 = w2;
      queue_flit(port, flit, null);
    endfunction

    function void inject(int fault, int count = 1);
      for (int i = 0; i < count; i++)
        injections.push_back(fault);
    endfunction

    function int pending_flits();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++)
        count += pending[p].size();
      return count;
    endfunction

    function int outstanding_commands();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++)
        count += outstanding[p].size();
      return count;
    endfunction

    function bit quiet();
      return up && pending_flits() == 0 && held.size() == 0 && outstanding_commands() == 0 &&
             replay_index < 0 && injections.size() == 0 && tx_position >= tx_length && !ack_dirty && !nak_due;
    endfunction

    function int available_credit(int port);
      return int'(8'(credit[port] - sent[port]));
    endfunction

    // rst_ctl_n clears the session number; the next link reset makes it 1.
    function void ctl_reset_event();
      session = '0;
      session_known = 1'b1;
    endfunction

    // A link-group reset pin was asserted.
    function void link_reset_event();
      if (session_known) begin
        session = session + 10'd1;
        bridge_rx.session = session;
      end
      up = 1'b0;
      own_init_sent = 1'b0;
      last_init_ns = -1.0;
      reset_ns = $realtime;
      expect_init = 1'b1;
      tolerate_rx = 1'b1;
      bridge_rx.link_up = 1'b0;
      bridge_rx.clear();
      words_since_reset = 0;
      counters_exact = 1'b1;
      nak_replay_due = 1'b0;
    endfunction

    // LINK RESTART
    function void restart_link(logic [63:0] credits);
      host_flit keep [$];
      up = 1'b0;
      own_init_sent = 1'b0;
      next_seq = '0;
      expected = '0;
      host_ack = SEQ_NONE;
      ack_dirty = 1'b0;
      nak_due = 1'b0;
      nak_outstanding = 1'b0;
      gap_expected = 1'b0;
      held.delete();
      replay_index = -1;
      bridge_ack = SEQ_NONE;
      wire_seq_valid = 1'b0;
      delivered_ack = SEQ_NONE;
      delivered_ack_ns = $realtime;
      bridge_replay_ns = $realtime;
      nak_replay_due = 1'b0;
      copies.delete();
      last_acked = null;
      for (int p = 0; p < PORTS; p++) begin
        credit[p] = credit_of(credits, p);
        sent[p] = '0;
        max_limit[p] = int'(registers.credit_limit[p]);
        holdback[p] = 0;
        track_use[p] = 1'b0;
        for (int i = 0; i < outstanding[p].size(); i++) begin
          outstanding[p][i].aborted = 1'b1;
          if (outstanding[p][i].opcode != OP_READ)
            images[p].forget(outstanding[p][i].die, outstanding[p][i].row);
          note($sformatf("aborted %s", outstanding[p][i].name()));
        end
        outstanding[p].delete();
        keep.delete();
        for (int i = 0; i < pending[p].size(); i++)
          if (pending[p][i].command != null)
            if (pending[p][i].command.opcode == OP_READ && !images[p].known(pending[p][i].command.die,
                                                                          pending[p][i].command.row))
              pending[p][i].command.page_known = 1'b0;
        for (int i = 0; i < pending[p].size(); i++)
          if (pending[p][i].command == null)
            keep.push_back(pending[p][i]);
          else if (!pending[p][i].command.first_sent)
            keep.push_back(pending[p][i]);
        pending[p] = keep;
        served_reads[p].delete();
      end
      if (words_since_reset > 0)
        counters_exact = 1'b0;
    endfunction

    // CREDITS, ACK AND NAK FROM THE BRIDGE
    function void take_credits(logic [63:0] credits, bit initializing);
      logic [7:0] value;
      int rise;
      int total;
      for (int p = 0; p < PORTS; p++) begin
        value = credit_of(credits, p);
        rise = int'(8'(value - credit[p]));
        if (rise >= 128)
          fail($sformatf("credit count of port %0d fell from %0d to %0d", p, credit[p], value));
        credit[p] = value;
        if (available_credit(p) > max_limit[p])
          fail($sformatf("port %0d has %0d credits, above its limit of %0d", p, available_credit(p), max_limit[p]));
      end
      total = 0;
      for (int p = 0; p < PORTS; p++)
        total += available_credit(p) + flits_surely_held(p);
      if (total > most_in_use)
        most_in_use = total;
      if (total > BUFFER_FLITS)
        fail($sformatf("%0d credits granted and flits held in all, more than the buffer holds", total));
    endfunction

    // While a port's die is held busy, no command of the port completes, so at
    // most its queue entries and one more of its flits can have left the buffer.
    function int flits_surely_held(int port);
      int count;
      if (!track_use[port])
        return 0;
      count = track_sent[port] - track_done[port] - (QUEUE_ENTRIES + 1);
      return count > 0 ? count : 0;
    endfunction

    function void free_held(logic [9:0] ack, real launch_ns);
      host_flit item;
      real turnaround;
      while (held.size() > 0 && seq_distance(held[0].flit.seq, ack) < 512) begin
        item = held.pop_front();
        if (replay_index > 0)
          replay_index--;
        last_acked = item;
        if (item.timed && item.sample_ns >= 0.0) begin
          turnaround = launch_ns - item.sample_ns;
          if (!item.busy_at_sample && flit_starts == item.starts_at_sample + 1) begin
            ack_measurements++;
            if (turnaround > ack_turnaround_max)
              ack_turnaround_max = turnaround;
            note($sformatf("ack turnaround %0.3f ns for seq %0d", turnaround, item.flit.seq));
          end else begin
            ack_contended++;
            note($sformatf("ack turnaround %0.3f ns for seq %0d not counted, transmitter was busy", turnaround, item.flit.seq));
          end
        end
      end
    endfunction

    function void take_ack(logic [9:0] ack, logic nak, real launch_ns);
      logic [9:0] last_sent;
      last_sent = next_seq - 10'd1;
      if (ack != bridge_ack) begin
        if (bridge_ack != SEQ_NONE && seq_compare(ack, bridge_ack) != 2)
          fail($sformatf("bridge ack moved back from %0d to %0d", bridge_ack, ack));
        if (seq_distance(ack, last_sent) >= 512)
          fail($sformatf("bridge ack %0d covers flits never sent (last sent %0d)", ack, last_sent));
        bridge_ack = ack;
        ack_moved_ns = $realtime;
        free_held(ack, launch_ns);
      end
      if (nak) begin
        nak_times.push_back($realtime);
        if (ignore_nak > 0) begin
          ignore_nak--;
          note($sformatf("ignoring NAK with ack %0d", ack));
          return;
        end
        if (held.size() == 0)
          return;
        if (ack == last_nak_ack && $realtime - last_nak_ns < 900.0)
          return;
        last_nak_ack = ack;
        last_nak_ns = $realtime;
        replay_index = 0;
        replay_start_ns = $realtime;
        replays++;
        note($sformatf("replay from seq %0d after NAK", held[0].flit.seq));
      end
    endfunction

    function void schedule_nak();
      if (!nak_outstanding) begin
        nak_due = 1'b1;
        nak_outstanding = 1'b1;
        nak_sent_ns = $realtime;
      end
    endfunction

    // FLITS FROM THE BRIDGE
    function void handle_init(flit_t flit);
      if (drop_inits > 0) begin
        drop_inits--;
        note($sformatf("losing INIT with session %0d on its way to the host", flit.seq));
        return;
      end
      if (flit.ack != SEQ_NONE || flit.nak)
        fail($sformatf("INIT with ack %0d and nak %0d", flit.ack, flit.nak));
      if (session_known && flit.seq != session)
        fail($sformatf("INIT with session %0d, expected %0d", flit.seq, session));
      session = flit.seq;
      session_known = 1'b1;
      bridge_rx.session = flit.seq;
      if (!expect_init)
        fail("INIT from the bridge with no link reset");
      if (!up && last_init_ns >= 0.0 && inits_received > 0 && !own_init_sent) begin
        for (int p = 0; p < PORTS; p++)
          if (int'(8'(credit_of(flit.credits, p) - credit_of(last_init_credits, p))) >= 128)
            fail($sformatf("INIT credits of port %0d fell", p));
      end
      for (int p = 0; p < PORTS; p++)
        if (credit_of(flit.credits, p) > registers.credit_limit[p] && credit_of(flit.credits, p) > 8'(max_limit[p]))
          fail($sformatf("INIT credit %0d of port %0d above its limit", credit_of(flit.credits, p), p));
      if (last_init_ns >= 0.0 && !up) begin
        if ($realtime - last_init_ns < 60.0 || $realtime - last_init_ns > 72.0)
          if (!own_init_sent || $realtime - last_init_ns < 60.0)
            fail($sformatf("INIT flits %0.1f ns apart while the link is down", $realtime - last_init_ns));
      end
      last_init_ns = $realtime;
      last_init_credits = flit.credits;
      inits_received++;
      tolerate_rx = 1'b0;
      restart_link(flit.credits);
      init_answers.push_back(flit.seq);
      init_answer_due.push_back($realtime + init_delay_ns);
    endfunction

    function void deliver_data(flit_t flit);
      nbr_command command;
      int port;
      port = int'(flit.port);
      if (outstanding[port].size() == 0) begin
        fail($sformatf("DATA flit for port %0d tag %02h with no command outstanding", port, flit.tag));
        return;
      end
      command = outstanding[port][0];
      if (command.opcode != OP_READ || flit.tag != command.tag || int'(flit.index) != command.data_received) begin
        fail($sformatf("DATA flit tag %02h index %0d, expected one for %s index %0d", flit.tag, flit.index,
                       command.name(), command.data_received));
        return;
      end
      if (flit.index == 0) begin
        read_pages_started[port]++;
        if (page_delivered_ns[port].size() < read_pages_started[port])
          fail($sformatf("DATA flit of %s before its page was read from the flash", command.name()));
      end
      for (int i = 0; i < 4; i++) begin
        command.received[8 * flit.index + i] = flit.w1[32 * i +: 32];
        command.received[8 * flit.index + 4 + i] = flit.w2[32 * i +: 32];
      end
      command.data_received++;
      returned_words[port] += 8;
    endfunction

    function void deliver_status(flit_t flit);
      nbr_command command;
      int port;
      page_t served;
      int bad_words;
      port = int'(flit.port);
      if (outstanding[port].size() == 0) begin
        fail($sformatf("STATUS for port %0d with no command outstanding (w1 %h)", port, flit.w1));
        return;
      end
      command = outstanding[port].pop_front();
      command.done = 1'b1;
      track_done[port]++;
      if (flit.w1[127:120] != command.opcode || flit.w1[119:112] != command.tag || flit.w1[111] != command.die ||
          flit.w1[95:64] != command.row)
        fail($sformatf("STATUS w1 %h does not match %s", flit.w1, command.name()));
      if (status_code(flit.w1) != command.code)
        fail($sformatf("STATUS code %02h, expected %02h, for %s", status_code(flit.w1), command.code, command.name()));
      if (command.opcode == OP_READ && command.code == CODE_OK) begin
        if (command.data_received != PAGE_FLITS)
          fail($sformatf("STATUS after %0d DATA flits for %s", command.data_received, command.name()));
        else begin
          if (served_reads[port].size() == 0)
            fail($sformatf("read data for %s was never served by the PHY", command.name()));
          else begin
            served = served_reads[port][0];
            served_reads[port].delete(0);
            bad_words = 0;
            for (int j = 0; j < PAGE_WORDS; j++)
              if (served[j] !== command.received[j])
                bad_words++;
            if (bad_words > 0)
              fail($sformatf("%0d read words differ from the PHY's for %s", bad_words, command.name()));
          end
          if (command.page_known) begin
            bad_words = 0;
            for (int j = 0; j < PAGE_WORDS; j++)
              if (command.page[j] !== command.received[j])
                bad_words++;
            if (bad_words > 0)
              fail($sformatf("%0d read words differ from the model for %s", bad_words, command.name()));
          end
        end
      end else if (command.data_received != 0)
        fail($sformatf("%0d DATA flits before a STATUS with code %02h for %s", command.data_received,
                       status_code(flit.w1), command.name()));
    endfunction

    function void receive_sequenced(flit_t flit);
      int order;
      flit_t copy;
      order = seq_compare(flit.seq, expected);
      if (order == 1) begin
        duplicates_received++;
        if (copies.exists(int'(flit.seq))) begin
          copy = copies[int'(flit.seq)];
          if (copy.kind != flit.kind || copy.port != flit.port || copy.tag != flit.tag || copy.index != flit.index ||
              copy.w1 != flit.w1 || copy.w2 != flit.w2)
            fail($sformatf("replayed flit seq %0d differs from the first copy", flit.seq));
        end
        ack_dirty = 1'b1;
        return;
      end
      if (order == 2) begin
        if (!gap_expected)
          fail($sformatf("bridge flit seq %0d ahead of expected %0d", flit.seq, expected));
        schedule_nak();
        return;
      end
      copies[int'(flit.seq)] = flit;
      expected = expected + 10'd1;
      host_ack = flit.seq;
      ack_dirty = 1'b1;
      nak_outstanding = 1'b0;
      gap_expected = 1'b0;
      if (flit.kind == FLIT_DATA)
        deliver_data(flit);
      else
        deliver_status(flit);
    endfunction

    // The bridge may go back in its sequence only after a NAK from the host, or
    // when its replay timer ran out: 2048 cycles since the host's ack last
    // moved or the last replay started. Time at the host bounds both from below.
    function void check_replay(logic [9:0] seq);
      real quiet_ns;
      if (wire_seq_valid && seq != wire_seq + 10'd1) begin
        if (seq_compare(seq, wire_seq + 10'd1) != 1)
          fail($sformatf("bridge seq %0d follows %0d", seq, wire_seq));
        else begin
          quiet_ns = $realtime - (delivered_ack_ns > bridge_replay_ns ? delivered_ack_ns : bridge_replay_ns);
          if (host_nak_ns <= bridge_replay_ns && quiet_ns < 2000.0)
            fail($sformatf("bridge replays from seq %0d with no NAK, %0.1f ns after the ack last moved", seq, quiet_ns));
          if (nak_replay_due && seq != nak_replay_seq)
            fail($sformatf("bridge replays from seq %0d after a NAK with ack %0d", seq, nak_replay_seq - 10'd1));
          bridge_replays++;
          bridge_replay_ns = $realtime;
        end
      end
      if (!wire_seq_valid && seq != 10'd0)
        fail($sformatf("first bridge flit after INIT has seq %0d", seq));
      if (nak_replay_due && seq == nak_replay_seq) begin
        nak_replay_due = 1'b0;
        nak_replays.push_back(seq);
        note($sformatf("seq %0d sent again %0.1f ns after the host's NAK", seq, $realtime - nak_replay_sent_ns));
      end
      wire_seq = seq;
      wire_seq_valid = 1'b1;
    endfunction

    function void receive_flit(flit_words_t words, real launch_ns);
      flit_t flit;
      flit = flit_unpack(words);
      flits_received++;
      if (trace)
        note($sformatf("host got %s seq %0d port %0d ack %0d nak %0d tag %02h index %0d credits %h",
                       flit_kind_name(flit.kind), flit.seq, flit.port, flit.ack, flit.nak, flit.tag, flit.index,
                       flit.credits));
      if (!flit_crc_good(words)) begin
        fail($sformatf("bad CRC on a %s flit from the bridge", flit_kind_name(flit.kind)));
        schedule_nak();
        return;
      end
      if (words[0][83:77] != 0 || words[3][127:32] != 0)
        fail("reserved bits set in a bridge flit");
      if (flit.kind == FLIT_INIT) begin
        handle_init(flit);
        return;
      end
      if (flit.nak && flit.kind != FLIT_CONTROL)
        fail($sformatf("nak set on a %s flit", flit_kind_name(flit.kind)));
      if (!up && !own_init_sent && $realtime - reset_ns < 8.0) begin
        note($sformatf("%s flit cut short by the link reset", flit_kind_name(flit.kind)));
        return;
      end
      if (is_sequenced(flit.kind))
        check_replay(flit.seq);
      if (rx_drop > 0 && rx_drop_skip > 0 && (flit.kind == FLIT_DATA || flit.kind == FLIT_STATUS))
        rx_drop_skip--;
      else if (rx_drop > 0 && (flit.kind == FLIT_DATA || flit.kind == FLIT_STATUS)) begin
        rx_drop--;
        gap_expected = 1'b1;
        note($sformatf("dropping bridge flit seq %0d as if its CRC were bad", flit.seq));
        schedule_nak();
        return;
      end
      if (lose_control && flit.kind == FLIT_CONTROL && !flit.nak) begin
        lose_control = 1'b0;
        note("losing a CONTROL flit from the bridge");
        return;
      end
      if (!up) begin
        if (!own_init_sent) begin
          fail($sformatf("%s flit from the bridge before the link is up", flit_kind_name(flit.kind)));
          return;
        end
        up = 1'b1;
        expect_init = 1'b0;
        link_ups++;
        if (flit.kind != FLIT_CONTROL)
          fail($sformatf("first flit after INIT is %s, not CONTROL", flit_kind_name(flit.kind)));
        note("link up");
      end
      if (log_flits) begin
        flit_record_t record;
        record.start_ns = rx_start_ns;
        record.kind = flit.kind;
        record.nak = flit.nak;
        record.replayed = is_sequenced(flit.kind) && seq_compare(flit.seq, expected) == 1;
        flit_log.push_back(record);
      end
      take_credits(flit.credits, 1'b0);
      take_ack(flit.ack, flit.nak, launch_ns);
      case (flit.kind)
        FLIT_CONTROL: ;
        FLIT_DATA, FLIT_STATUS:
          receive_sequenced(flit);
        default:
          fail($sformatf("%s flit from the bridge", flit_kind_name(flit.kind)));
      endcase
    endfunction

    // HTX MONITOR
    function void htx_edge(logic valid, logic [127:0] data, logic link_reset);
      htx_last_edge_ns = htx_edge_ns;
      htx_edge_ns = $realtime;
      htx_idle_cycles = valid ? 0 : htx_idle_cycles + 1;
      if (link_reset)
        reset_edges++;
      else
        reset_edges = 0;
      if (checks_on) begin
        if (nak_replay_due && up && $realtime - nak_replay_sent_ns > nak_replay_ns) begin
          fail($sformatf("seq %0d not sent again within %0.0f ns of the host's NAK", nak_replay_seq, nak_replay_ns));
          nak_replay_due = 1'b0;
        end
        if (reset_edges > 6 && valid)
          fail("htx_valid high while the framer is in reset");
        if (!valid && data != '0)
          fail("htx_data not zero while htx_valid is low");
      end
      if (measure && ports_holding_read_data(8) >= 7) begin
        tx_window_cycles++;
        if (valid && ((rx_position == 0 && is_sequenced(data[111:108])) || (rx_position > 0 && is_sequenced(rx_kind))))
          tx_busy_words++;
      end
      if (!checks_on) begin
        rx_position = 0;
      end else if (!valid) begin
        if (rx_position != 0 && !tolerate_rx)
          fail($sformatf("bridge flit cut after %0d words", rx_position));
        rx_position = 0;
      end else begin
        if (rx_position == 0) begin
          if (data[127:112] != MARKER) begin
            if (!tolerate_rx)
              fail($sformatf("bridge word without marker outside a flit: %h", data));
          end else begin
            flit_starts++;
            rx_start_ns = htx_edge_ns;
            rx_kind = data[111:108];
            if (up && last_flit_ns > 0.0 && htx_last_edge_ns - last_flit_ns > longest_flit_gap_ns)
              longest_flit_gap_ns = htx_last_edge_ns - last_flit_ns;
            rx_words[0] = data;
            rx_position = 1;
          end
        end else begin
          rx_words[rx_position] = data;
          rx_position++;
          if (rx_position == 4) begin
            rx_position = 0;
            last_flit_ns = htx_last_edge_ns;
            receive_flit(rx_words, htx_last_edge_ns);
          end
        end
      end
    endfunction

    // HRX DRIVER
    function flit_t header_fields(flit_t flit);
      flit_t result;
      result = flit;
      result.ack = freeze_ack ? frozen_ack : host_ack;
      result.credits = '0;
      return result;
    endfunction

    // Words that the bridge drops whole carry no ack, and words that fall into a
    // reset are not counted against the error counters.
    function void start_words(flit_words_t words, int length, host_flit item, logic [3:0] kind,
                              bit delivers_ack = 1'b1, bit counted = 1'b1);
      tx_words = words;
      tx_length = length;
      tx_position = 0;
      tx_item = item;
      tx_kind = kind;
      if (!freeze_ack && delivers_ack)
        ack_dirty = 1'b0;
      if (counted)
        words_since_reset += length;
    endfunction

    function void send_flit(flit_t flit, host_flit item, bit corrupt);
      flit_words_t words;
      int outcome;
      flit = header_fields(flit);
      words = flit_pack(flit);
      if (corrupt)
        words[2][5] = ~words[2][5];
      if (trace)
        note($sformatf("host sends %s seq %0d port %0d ack %0d nak %0d tag %02h index %0d%s", flit_kind_name(flit.kind),
                       flit.seq, flit.port, flit.ack, flit.nak, flit.tag, flit.index, corrupt ? " corrupted" : ""));
      outcome = bridge_rx.receive(flit, !corrupt);
      if (!corrupt) begin
        if (flit.nak) begin
          host_nak_ns = $realtime;
          if (up) begin
            nak_replay_due = 1'b1;
            nak_replay_seq = flit.ack + 10'd1;
            nak_replay_sent_ns = $realtime;
          end
        end
        if (flit.ack != delivered_ack) begin
          delivered_ack = flit.ack;
          delivered_ack_ns = $realtime;
        end
      end
      start_words(words, 4, item, flit.kind, !corrupt);
    endfunction

    function int pick_port();
      int port;
      for (int p = 0; p < PORTS; p++)
        if (pending[p].size() > 0 && available_credit(p) == 0)
          starved[p]++;
      if (burst > 0 && pending[current_port].size() > 0 && available_credit(current_port) > 0 &&
          available_credit(current_port) < 128)
        return current_port;
      for (int i = 1; i <= PORTS; i++) begin
        port = (current_port + i) % PORTS;
        if (pending[port].size() > 0 && available_credit(port) > 0 && available_credit(port) < 128) begin
          current_port = port;
          burst = 1 + PAGE_FLITS;
          return port;
        end
      end
      return -1;
    endfunction

    function bit try_injection();
      flit_t flit;
      flit_words_t words;
      int fault;
      if (injections.size() == 0)
        return 1'b0;
      fault = injections[0];
      case (fault)
        DUPLICATE: begin
          if (last_acked == null)
            return 1'b0;
          void'(injections.pop_front());
          note($sformatf("sending acknowledged flit seq %0d again", last_acked.flit.seq));
          send_flit(last_acked.flit, null, 1'b0);
          return 1'b1;
        end
        BREAK_FLIT: begin
          void'(injections.pop_front());
          flit = header_fields(flit_empty(FLIT_CONTROL));
          bridge_rx.framing();
          start_words(flit_pack(flit), 2, null, FLIT_CONTROL, 1'b0);
          idle_after = 1;
          return 1'b1;
        end
        STRAY_WORD, STRAY_DROPPED: begin
          void'(injections.pop_front());
          words = '0;
          words[0] = {$urandom, $urandom, $urandom, $urandom};
          words[0][127:112] = 16'h1234;
          if (fault == STRAY_WORD)
            bridge_rx.framing();
          start_words(words, 1, null, FLIT_CONTROL, 1'b0, fault == STRAY_WORD);
          return 1'b1;
        end
        BOGUS_STATUS, BOGUS_TYPE: begin
          void'(injections.pop_front());
          flit = flit_empty(fault == BOGUS_STATUS ? FLIT_STATUS : 4'h9);
          flit.seq = next_seq;
          send_flit(flit, null, 1'b0);
          return 1'b1;
        end
        INIT_WHILE_UP: begin
          void'(injections.pop_front());
          flit = flit_empty(FLIT_INIT);
          flit = header_fields(flit);
          flit.seq = session;
          flit.ack = SEQ_NONE;
          void'(bridge_rx.receive(flit, 1'b1));
          start_words(flit_pack(flit), 4, null, FLIT_INIT);
          return 1'b1;
        end
        CORRUPT_CONTROL: begin
          void'(injections.pop_front());
          corrupt_control_ns = $realtime;
          send_flit(flit_empty(FLIT_CONTROL), null, 1'b1);
          return 1'b1;
        end
        default:
          return 1'b0;
      endcase
    endfunction

    function void choose_next();
      flit_t flit;
      host_flit item;
      int port;
      bit corrupt;
      bit skip;
      tx_length = 0;
      tx_position = 0;
      tx_item = null;

      // Link initialization answers
      if (init_answers.size() > 0 && init_answer_due[0] <= $realtime) begin
        flit = flit_empty(FLIT_INIT);
        flit.seq = init_answers.pop_front();
        void'(init_answer_due.pop_front());
        void'(bridge_rx.receive(flit, 1'b1));
        start_words(flit_pack(flit), 4, null, FLIT_INIT);
        if (flit.seq == session)
          own_init_sent = 1'b1;
        else begin
          stale_answers++;
          note($sformatf("INIT answer with old session %0d on the link", flit.seq));
        end
        return;
      end
      if (injections.size() > 0 && injections[0] == STRAY_DROPPED && try_injection())
        return;
      if (!up)
        return;

      // Faults
      if (try_injection())
        return;

      // Replay
      if (replay_index >= 0) begin
        if (replay_index < held.size()) begin
          item = held[replay_index];
          replay_index++;
          send_flit(item.flit, item, 1'b0);
          return;
        end
        replay_index = -1;
      end

      // NAK
      if (nak_due) begin
        nak_due = 1'b0;
        nak_sent_ns = $realtime;
        flit = flit_empty(FLIT_CONTROL);
        flit.nak = 1'b1;
        send_flit(flit, null, 1'b0);
        return;
      end

      // New COMMAND and DATA flits
      while (held.size() < 256) begin
        port = pick_port();
        if (port < 0)
          break;
        item = pending[port].pop_front();
        burst--;
        item.flit.seq = next_seq;
        next_seq = next_seq + 10'd1;
        if (held.size() == 0)
          ack_moved_ns = $realtime;
        sent[port] = sent[port] + 8'd1;
        track_sent[port]++;
        if (holdback[port] > 0)
          holdback[port]--;
        held.push_back(item);
        if (item.command != null && item.flit.kind == FLIT_COMMAND)
          if (!item.command.first_sent) begin
            item.command.first_sent = 1'b1;
            outstanding[port].push_back(item.command);
          end
        corrupt = 1'b0;
        skip = 1'b0;
        if (injections.size() > 0 && injections[0] == CORRUPT_NEXT) begin
          void'(injections.pop_front());
          corrupt = 1'b1;
          note($sformatf("corrupting seq %0d", item.flit.seq));
        end else if (injections.size() > 0 && injections[0] == SKIP_NEXT) begin
          void'(injections.pop_front());
          skip = 1'b1;
          note($sformatf("losing seq %0d", item.flit.seq));
        end
        if (!skip) begin
          send_flit(item.flit, item, corrupt);
          return;
        end
      end

      // Acknowledgment
      if (ack_dirty && !freeze_ack) begin
        send_flit(flit_empty(FLIT_CONTROL), null, 1'b0);
        return;
      end
    endfunction

    function void hrx_edge(logic htx_busy);
      begin

        // The bridge samples the last word of a flit at this edge.
        if (sampled_item != null) begin
          sampled_item.sample_ns = $realtime;
          sampled_item.busy_at_sample = rx_position != 0 || htx_busy;
          sampled_item.starts_at_sample = flit_starts;
          if (sampled_item.command != null && sampled_item.flit.kind == FLIT_DATA)
            sampled_item.command.data_sample_ns[sampled_item.flit.index] = $realtime;
          if (sampled_item.command != null && sampled_item.flit.kind == FLIT_COMMAND &&
              sampled_item.command.command_sample_ns < 0.0)
            sampled_item.command.command_sample_ns = $realtime;
          sampled_item = null;
        end

        // Host replay timer and NAK repeat
        if (up && held.size() > 0 && replay_index < 0 && $realtime - ack_moved_ns >= 2048.0 &&
            $realtime - replay_start_ns >= 2048.0) begin
          replay_index = 0;
          replay_start_ns = $realtime;
          replays++;
          note($sformatf("host replay timer: resending from seq %0d", held[0].flit.seq));
          if (!replays_expected)
            fail($sformatf("bridge left seq %0d without an ack for 2048 ns", held[0].flit.seq));
        end
        if (up && nak_outstanding && !nak_due && $realtime - nak_sent_ns >= 1024.0)
          nak_due = 1'b1;

        if (tx_position >= tx_length) begin
          if (idle_after > 0)
            idle_after--;
          else
            choose_next();
        end
        if (tx_position < tx_length) begin
          out_valid = 1'b1;
          out_data = tx_words[tx_position];
          if (measure && pending_ports() >= 7) begin
            rx_window_cycles++;
            if (tx_kind == FLIT_COMMAND || tx_kind == FLIT_DATA)
              rx_busy_words++;
          end
          tx_position++;
          if (tx_position == tx_length && tx_length == 4 && tx_item != null)
            sampled_item = tx_item;
        end else begin
          out_valid = 1'b0;
          out_data = noise ? {$urandom, $urandom, $urandom, $urandom} : '0;
          if (measure && pending_ports() >= 7)
            rx_window_cycles++;
        end
      end
    endfunction

    function int pending_ports();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++)
        if (pending[p].size() > 0)
          count++;
      return count;
    endfunction

    bit trace;
    bit replays_expected;

    // Pins for the next hrx cycle
    logic out_valid;
    logic [127:0] out_data;
  endclass

  host_link host;

endpackage
