package nbr_tb_tests_pkg;
  import nbr_model_pkg::*;
  import nbr_tb_pkg::*;
  import nbr_tb_host_pkg::*;
  import nbr_tb_phy_pkg::*;
  import nbr_tb_axi_pkg::*;

  class nbr_tb_tests;
    // COMMANDS
    nbr_command commands [$];
    int next_id;
    logic [7:0] next_tag [PORTS];
    int data_errors [PORTS];
    string test_name;

    function logic [7:0] expected_code(int port, logic [7:0] opcode);
      int busy;
      int limit;
      case (opcode)
        OP_PROGRAM: busy = busy_program[port];
        OP_READ: busy = busy_read[port];
        OP_ERASE: busy = busy_erase[port];
        default: return CODE_PROTOCOL;
      endcase
      limit = timing_busy_limit(registers.timing[port]);
      if (limit == 0 || busy + 64 <= limit)
        return CODE_OK;
      if (busy >= limit + 64)
        return CODE_TIMEOUT;
      fail($sformatf("busy time %0d on port %0d too close to its timeout of %0d", busy, port, limit));
      return CODE_OK;
    endfunction

    // Creates a command and its expected outcome; data_flits below 32 leave a
    // PROGRAM waiting for data, to be ended by the next COMMAND.
    function nbr_command make_command(int port, logic [7:0] opcode, logic die, logic [31:0] row,
                                      int data_flits = PAGE_FLITS);
      nbr_command command;
      logic [31:0] seed;
      command = new(next_id, port, opcode, next_tag[port], die, row);
      next_id++;
      next_tag[port] = next_tag[port] + 8'd1;
      command.code = expected_code(port, opcode);
      case (opcode)
        OP_PROGRAM: begin
          seed = $urandom;
          for (int j = 0; j < PAGE_WORDS; j++)
            command.page[j] = pattern_word(seed, j);
          command.page_known = 1'b1;
          command.data_flits = data_flits;
          if (data_flits < PAGE_FLITS) begin
            command.code = CODE_PROTOCOL;
            command.reaches_flash = 1'b0;
          end else
            images[port].program_page(die, row, command.page);
        end
        OP_READ: begin
          command.page_known = images[port].known(die, row);
          command.page = images[port].read_page(port, die, row);
        end
        OP_ERASE:
          images[port].erase_page(die, row);
        default: ;
      endcase
      if (command.reaches_flash)
        flash_expect[port].push_back(command);
      commands.push_back(command);
      return command;
    endfunction

    function nbr_command issue(int port, logic [7:0] opcode, logic die, logic [31:0] row);
      nbr_command command;
      command = make_command(port, opcode, die, row);
      host.queue_command(command);
      return command;
    endfunction

    function int commands_open();
      int count;
      count = 0;
      foreach (commands[i])
        if (!commands[i].done && !commands[i].aborted)
          count++;
      return count;
    endfunction

    // WAITING
    task wait_commands(real timeout_ns, string what);
      real start;
      start = $realtime;
      while (commands_open() > 0) begin
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("%0d commands still open after %0.0f ns (%s)", commands_open(), timeout_ns, what));
          foreach (commands[i])
            if (!commands[i].done && !commands[i].aborted)
              note($sformatf("open: %s sent %0d", commands[i].name(), commands[i].first_sent));
          return;
        end
        #(10.0);
      end
    endtask

    // A lowered limit stops a port's count until its flits drain, so a quiet port
    // may keep up to the difference above its limit. A port below its limit is
    // settled only when the credit in use fills the buffer.
    function bit credits_settled();
      int total;
      bit below;
      total = 0;
      below = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        total += host.available_credit(p);
        if (host.available_credit(p) > int'(registers.credit_limit[p]) + host.holdback[p])
          return 1'b0;
        if (host.available_credit(p) < int'(registers.credit_limit[p]))
          below = 1'b1;
      end
      return !below || total == BUFFER_FLITS;
    endfunction

    function void limit_changed(int port, logic [7:0] old_limit);
      if (registers.credit_limit[port] > old_limit) begin
        if (int'(registers.credit_limit[port]) > host.max_limit[port])
          host.max_limit[port] = int'(registers.credit_limit[port]);
      end else
        host.holdback[port] += int'(old_limit - registers.credit_limit[port]);
    endfunction

    function void registers_reset();
      logic [7:0] old_limits [PORTS];
      for (int p = 0; p < PORTS; p++)
        old_limits[p] = registers.credit_limit[p];
      registers.reset();
      for (int p = 0; p < PORTS; p++)
        limit_changed(p, old_limits[p]);
    endfunction

    // Waits until every command is done, the host has nothing left and every credit is back.
    task wait_quiet(real timeout_ns, string what);
      real start;
      int settled;
      start = $realtime;
      wait_commands(timeout_ns, what);
      settled = 0;
      while (settled < 10) begin
        if (host.quiet() && credits_settled())
          settled++;
        else
          settled = 0;
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("link not quiet after %0.0f ns (%s)", timeout_ns, what));
          for (int p = 0; p < PORTS; p++)
            note($sformatf("port %0d: credit %0d sent %0d limit %0d pending %0d", p, host.credit[p], host.sent[p],
                           registers.credit_limit[p], host.pending[p].size()));
          note($sformatf("held %0d replay %0d up %0d", host.held.size(), host.replay_index, host.up));
          return;
        end
        #(10.0);
      end
    endtask

    task wait_link_up(int ups_before, real timeout_ns);
      real start;
      start = $realtime;
      while (host.link_ups <= ups_before) begin
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("link not up %0.0f ns after reset", timeout_ns));
          return;
        end
        #(5.0);
      end
    endtask

    task wait_htx_idle(int cycles);
      while (host.htx_idle_cycles < cycles)
        #(1.0);
    endtask

    // REGISTER ACCESS
    task reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int order = 0);
      logic [1:0] expected;
      logic [1:0] response;
      bit lost;
      int port;
      logic [15:0] offset;
      logic [7:0] old_limit;
      bit limit;
      limit = registers.is_port_register(address, port, offset) && offset == REG_CREDIT_LIMIT;
      old_limit = registers.credit_limit[port];
      expected = registers.write(address, data, strobe);
      if (limit && int'(registers.credit_limit[port]) > host.max_limit[port])
        host.max_limit[port] = int'(registers.credit_limit[port]);
      axi.write(address, data, strobe, response, lost, order);
      if (limit && expected == RESP_OKAY)
        limit_changed(port, old_limit);
      if (lost)
        fail($sformatf("write to %04h lost", address));
      else if (response !== expected)
        fail($sformatf("write %08h to %04h answered %b, expected %b", data, address, response, expected));
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit lost;
      axi.read(address, data, response, lost);
      if (lost)
        fail($sformatf("read of %04h lost", address));
      else if (response !== (registers.is_mapped(address) ? RESP_OKAY : RESP_SLVERR))
        fail($sformatf("read of %04h answered %b", address, response));
    endtask

    // Reads a register whose value the model holds.
    task reg_check(logic [15:0] address);
      logic [31:0] data;
      logic [31:0] mask;
      reg_read(address, data);
      mask = registers.defined_bits(address);
      if ((data & mask) !== (registers.value(address) & mask))
        fail($sformatf("register %04h reads %08h, expected %08h", address, data, registers.value(address)));
    endtask

    task check_counter(logic [15:0] address, int expected, string name);
      logic [31:0] data;
      reg_read(address, data);
      if (data[15:0] !== 16'(expected))
        fail($sformatf("%s reads %0d, expected %0d", name, data[15:0], expected));
      else
        note($sformatf("%s = %0d", name, expected));
    endtask

    task check_link_counters();
      check_counter(REG_CRC_ERRORS, host.bridge_rx.crc_errors, "CRC_ERRORS");
      check_counter(REG_SEQUENCE_ERRORS, host.bridge_rx.sequence_errors, "SEQUENCE_ERRORS");
      check_counter(REG_DUPLICATE_FLITS, host.bridge_rx.duplicate_flits, "DUPLICATE_FLITS");
      check_counter(REG_FRAMING_ERRORS, host.bridge_rx.framing_errors, "FRAMING_ERRORS");
      check_counter(REG_PROTOCOL_ERRORS, host.bridge_rx.protocol_errors, "PROTOCOL_ERRORS");
    endtask

    task check_port_registers();
      for (int p = 0; p < PORTS; p++) begin
        reg_check(port_register(p, REG_CREDIT_LIMIT));
        reg_check(port_register(p, REG_TIMING));
      end
    endtask

    // RESETS
    // The top pulses the pin, edge-aligned to its own clock, and returns at the release.
    task pulse_reset(int pin, int cycles);
      reset_pin = pin;
      reset_cycles = cycles;
      reset_busy = 1'b1;
      while (reset_busy)
        #(0.1);
    endtask

    task start_up();
      wait_link_up(0, 3000.0);
      wait_quiet(2000.0, "start");
      note("link up and credits in");
    endtask

    // END OF TEST
    task final_checks(bit counters);
      logic [31:0] data;
      wait_quiet(20000.0, "end");
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < flash_expect[p].size(); i++)
          if (!flash_expect[p][i].aborted)
            fail($sformatf("%s never reached the flash", flash_expect[p][i].name()));
      reg_read(REG_LINK_STATUS, data);
      if (data[0] !== 1'b1)
        fail("LINK_STATUS does not show the link up");
      reg_check(REG_ID);
      check_port_registers();
      for (int p = 0; p < PORTS; p++)
        check_counter(port_register(p, REG_DATA_ERRORS), data_errors[p], $sformatf("DATA_ERRORS[%0d]", p));
      if (counters)
        check_link_counters();
    endtask

    // TEST PROGRAMS
    // OPERATION LOOKUP
    function phy_op find_op(nbr_command command);
      for (int i = 0; i < ops[command.port].size(); i++)
        if (ops[command.port][i].command == command)
          return ops[command.port][i];
      return null;
    endfunction

    // Checks the gaps of an operation against the TIMING value it should have used.
    function void check_op_timing(nbr_command command, logic [31:0] timing, string what);
      phy_op op;
      op = find_op(command);
      if (op == null) begin
        fail($sformatf("%s: no operation seen for %s", what, command.name()));
        return;
      end
      if (command.opcode == OP_PROGRAM && op.adl_gap != timing_adl(timing))
        fail($sformatf("%s: %s had %0d cycles before its data, t_adl is %0d", what, command.name(), op.adl_gap,
                       timing_adl(timing)));
      if (command.opcode == OP_READ && (op.wb_gap < timing_wb(timing) || op.wb_gap > timing_wb(timing) + 6))
        fail($sformatf("%s: %s waited %0d cycles before its first request, t_wb is %0d", what, command.name(),
                       op.wb_gap, timing_wb(timing)));
    endfunction

    function logic [31:0] timing_value(int busy_timeout, int t_wb, int t_adl);
      return {16'(busy_timeout), 8'(t_wb), 8'(t_adl)};
    endfunction

    // WORKLOAD
    // link_rx_busy_pct: hrx words that belong to COMMAND or DATA flits, over the
    //   clk_hrx cycles in which seven or more ports have flits waiting in the host.
    // link_tx_busy_pct: htx words that belong to DATA or STATUS flits, over the
    //   clk_htx cycles in which seven or more ports hold read data the bridge may
    //   send: a whole page delivered by the die port page_latency_ns earlier, of
    //   which at least one flit's words have not yet been seen in a DATA flit.
    // port_word_pct: per port, words moved over clk_nand cycles in which a word was
    //   ready, and the least of these over ports that moved data. A program word is
    //   ready once its DATA flit reached the bridge ready_ns earlier and the port is
    //   past t_adl; a read word is ready while the READ is in its request phase and
    //   the port holds less than one page of unsent read data.
    task test_workload();
      int pages;
      int half;
      nbr_command list [$];
      real rx_pct;
      real tx_pct;
      real port_pct;
      real pct;
      pages = 4;
      void'($value$plusargs("pages=%d", pages));
      half = (7 * pages) / 2;
      measure = 1'b1;

      // Programs on seven ports, then eight
      for (int k = 0; k < pages; k++)
        for (int p = 0; p < 7; p++)
          list.push_back(issue(p, OP_PROGRAM, 1'(k % 2), 32'h0001_0000 * p + k));
      while (7 * pages - commands_open() < half)
        #(10.0);
      for (int k = 0; k < pages; k++)
        list.push_back(issue(7, OP_PROGRAM, 1'(k % 2), 32'h0007_0000 + k));
      wait_commands(100000.0, "programs");

      // Reads of every page, seven ports and then eight
      for (int k = 0; k < pages; k++)
        for (int p = 0; p < 7; p++)
          void'(issue(p, OP_READ, 1'(k % 2), 32'h0001_0000 * p + k));
      while (7 * pages - commands_open() < half)
        #(10.0);
      for (int k = 0; k < pages; k++)
        void'(issue(7, OP_READ, 1'(k % 2), 32'h0007_0000 + k));
      wait_commands(100000.0, "reads");

      // Reads on two ports at a time, so that the link never holds back a port
      for (int pair = 0; pair < PORTS / 2; pair++) begin
        for (int k = 0; k < 2; k++)
          for (int p = 2 * pair; p < 2 * pair + 2; p++)
            void'(issue(p, OP_READ, 1'(k % 2), 32'h0001_0000 * p + k));
        wait_commands(20000.0, "paired reads");
      end
      measure = 1'b0;

      rx_pct = (rx_window_cycles > 0) ? 100.0 * real'(rx_busy_words) / real'(rx_window_cycles) : 0.0;
      tx_pct = (tx_window_cycles > 0) ? 100.0 * real'(tx_busy_words) / real'(tx_window_cycles) : 0.0;
      port_pct = -1.0;
      for (int p = 0; p < PORTS; p++) begin
        if (port_ready_cycles[p] == 0)
          continue;
        pct = 100.0 * real'(port_moved_words[p]) / real'(port_ready_cycles[p]);
        note($sformatf("port %0d moved %0d words in %0d ready cycles", p, port_moved_words[p], port_ready_cycles[p]));
        if (port_pct < 0.0 || pct < port_pct)
          port_pct = pct;
      end
      note($sformatf("RX window %0d cycles, %0d busy; TX window %0d cycles, %0d busy", rx_window_cycles, rx_busy_words,
                     tx_window_cycles, tx_busy_words));
      if (rx_window_cycles < 200)
        fail("too few cycles with seven ports busy to measure the receive link");
      if (tx_window_cycles < 200)
        fail("too few cycles with seven ports holding read data to measure the transmit link");
      if (port_pct < 0.0)
        fail("no port moved data");
      $display("FIGURE link_rx_busy_pct %0.2f", rx_pct);
      $display("FIGURE link_tx_busy_pct %0.2f", tx_pct);
      $display("FIGURE port_word_pct %0.2f", port_pct);
      if (rx_pct < 100.0)
        fail($sformatf("link_rx_busy_pct %0.2f is below 100", rx_pct));
      if (tx_pct < 100.0)
        fail($sformatf("link_tx_busy_pct %0.2f is below 100", tx_pct));
      if (port_pct < 100.0)
        fail($sformatf("port_word_pct %0.2f is below 100", port_pct));
      final_checks(1'b1);
    endtask

    // ACK TURNAROUND
    task test_ack();
      nbr_command command;
      int rounds;
      for (int p = 0; p < PORTS; p++)
        busy_erase[p] = 24;
      rounds = 0;
      while (ack_measurements < 16 && rounds < 32) begin
        wait_quiet(5000.0, "ack");
        wait_htx_idle(40);
        hrx_stretch = 0.001 * $urandom_range(999);
        #(4.0);
        command = make_command(rounds % PORTS, OP_ERASE, 1'(rounds / PORTS), 32'h0200_0000 + rounds);
        host.queue_command_flit(command, 1'b1);
        rounds++;
        wait_commands(3000.0, "ack");
      end
      note($sformatf("%0d turnarounds measured, %0d with the transmitter busy", ack_measurements, ack_contended));
      if (ack_measurements < 4)
        fail("too few uncontended ack turnarounds measured");
      $display("FIGURE ack_turnaround_ns %0.3f", ack_turnaround_max);
      final_checks(1'b1);
    endtask

    // LINK ERRORS
    task test_link_errors();
      nbr_command command;
      int count;
      real start;
      real gap;
      host.noise = 1'b1;
      host.replays_expected = 1'b1;

      note("CRC error on a host flit");
      count = host.replays;
      void'(issue(0, OP_PROGRAM, 0, 32'h0300_0000));
      void'(issue(1, OP_PROGRAM, 1, 32'h0300_0001));
      #(40.0);
      host.inject(CORRUPT_NEXT);
      wait_quiet(5000.0, "CRC error");
      if (host.replays == count)
        fail("no replay after a CRC error");

      note("host flit lost");
      count = host.replays;
      void'(issue(2, OP_PROGRAM, 0, 32'h0300_0002));
      void'(issue(3, OP_ERASE, 0, 32'h0300_0003));
      #(30.0);
      host.inject(SKIP_NEXT);
      wait_quiet(5000.0, "sequence gap");
      if (host.replays == count)
        fail("no replay after a lost flit");

      note("acknowledged flits sent again");
      void'(issue(4, OP_PROGRAM, 0, 32'h0300_0004));
      #(60.0);
      host.inject(DUPLICATE, 2);
      wait_quiet(5000.0, "duplicates");
      count = host.flits_received;
      host.inject(DUPLICATE);
      #(100.0);
      if (host.flits_received == count)
        fail("no ack sent again after a duplicate flit");
      wait_quiet(5000.0, "duplicate");

      note("stray words, a broken flit and flits of the wrong type");
      host.inject(STRAY_WORD, 3);
      host.inject(BREAK_FLIT);
      host.inject(BOGUS_STATUS);
      host.inject(BOGUS_TYPE);
      host.inject(INIT_WHILE_UP);
      void'(issue(5, OP_PROGRAM, 0, 32'h0300_0005));
      wait_quiet(5000.0, "framing");

      note("bridge DATA flit lost on its way to the host");
      count = host.replays;
      host.rx_drop = 1;
      void'(issue(5, OP_READ, 0, 32'h0300_0005));
      wait_quiet(5000.0, "host NAK");
      if (host.rx_drop != 0)
        fail("no bridge flit was dropped");

      // A second NAK at another ack must move the replay's start with it.
      note("bridge DATA flit lost later in a page");
      host.rx_drop = 1;
      host.rx_drop_skip = 13;
      void'(issue(5, OP_READ, 0, 32'h0300_0005));
      wait_quiet(5000.0, "second host NAK");
      if (host.rx_drop != 0)
        fail("no second bridge flit was dropped");
      if (host.nak_replays.size() < 2)
        fail($sformatf("%0d replays checked after host NAKs, expected two", host.nak_replays.size()));
      else if (host.nak_replays[0] == host.nak_replays[1])
        fail($sformatf("both host NAKs asked for seq %0d", host.nak_replays[0]));

      note("NAK repeated without progress");
      count = host.nak_times.size();
      host.ignore_nak = 1;
      host.inject(CORRUPT_NEXT);
      void'(issue(6, OP_ERASE, 0, 32'h0300_0006));
      wait_quiet(6000.0, "NAK repeat");
      if (host.nak_times.size() < count + 2)
        fail("the bridge did not send its NAK again");
      else begin
        gap = host.nak_times[count + 1] - host.nak_times[count];
        note($sformatf("NAK repeated after %0.1f ns", gap));
        if (gap < 1000.0 || gap > 1100.0)
          fail($sformatf("NAK repeated after %0.1f ns, not 1024 clk_htx cycles", gap));
      end

      note("CONTROL flit from the bridge lost");
      host.lose_control = 1'b1;
      void'(issue(7, OP_ERASE, 1, 32'h0300_0007));
      wait_quiet(5000.0, "lost CONTROL");
      #(1200.0);
      if (host.lose_control)
        fail("no CONTROL flit was lost");
      note($sformatf("longest gap between bridge flits %0.1f ns", host.longest_flit_gap_ns));
      if (host.longest_flit_gap_ns > 520.0)
        fail($sformatf("bridge silent for %0.1f ns with the link up", host.longest_flit_gap_ns));

      note("host acks lost, replay timer");
      void'(issue(6, OP_PROGRAM, 1, 32'h0300_0016));
      wait_quiet(5000.0, "page for the replay timer");
      host.frozen_ack = host.host_ack;
      host.freeze_ack = 1'b1;
      host.inject(CORRUPT_CONTROL);
      count = host.duplicates_received;
      start = $realtime;
      command = issue(6, OP_READ, 1, 32'h0300_0016);
      while (host.duplicates_received == count && $realtime - start < 5000.0)
        #(1.0);
      gap = $realtime - start;
      note($sformatf("replay %0.1f ns after the last ack", gap));
      if (host.duplicates_received == count)
        fail("no replay while acks were lost");
      else if (gap < 2040.0 || gap > 2900.0)
        fail($sformatf("replay %0.1f ns after the last ack, not 2048 clk_htx cycles", gap));
      host.freeze_ack = 1'b0;
      wait_quiet(5000.0, "replay timer");

      note("replay timer runs out with a CONTROL flit due");
      replay_timer_first();

      host.noise = 1'b0;
      final_checks(1'b1);
    endtask

    // REPLAY TIMER AGAINST A DUE CONTROL FLIT
    // First logged bridge flit of a kind, from an index on
    task wait_logged(int after, bit nak, bit sequenced, output int index);
      real start;
      start = $realtime;
      index = -1;
      while (index < 0 && $realtime - start < 3000.0) begin
        for (int i = after; i < host.flit_log.size(); i++)
          if (host.flit_log[i].nak == nak && is_sequenced(host.flit_log[i].kind) == sequenced) begin
            index = i;
            break;
          end
        #(1.0);
      end
      if (index < 0)
        fail($sformatf("no bridge flit with nak %0d, sequenced %0d, in %0.0f ns", nak, sequenced, $realtime - start));
    endtask

    // The bridge holds one flit and the host's ack stays put. Keep-alive CONTROL
    // flits then follow at a fixed interval, and a NAK (from a corrupted host
    // CONTROL, timed by the delay measured first) is placed so that the next
    // keep-alive falls due in the cycle in which the replay timer runs out. No
    // flit but the replay may start from that cycle on.
    task replay_timer_first();
      int nak_index;
      int held_index;
      int keepalive_index;
      int replay_index;
      real shift_ns;
      real held_ns;
      real interval_ns;
      real nak_ns;
      real due_ns;
      wait_quiet(5000.0, "before the replay timer case");
      while (host.ack_dirty)
        #(1.0);
      #(20.0);
      host.flit_log.delete();
      host.log_flits = 1'b1;
      host.inject(CORRUPT_CONTROL);
      wait_logged(0, 1'b1, 1'b0, nak_index);
      if (nak_index < 0)
        return;
      shift_ns = host.flit_log[nak_index].start_ns - host.corrupt_control_ns;

      host.frozen_ack = host.host_ack;
      host.freeze_ack = 1'b1;
      void'(issue(6, OP_ERASE, 0, 32'h0300_0036));
      wait_logged(nak_index + 1, 1'b0, 1'b1, held_index);
      if (held_index < 0)
        return;
      wait_logged(held_index + 1, 1'b0, 1'b0, keepalive_index);
      if (keepalive_index < 0)
        return;
      held_ns = host.flit_log[held_index].start_ns;
      interval_ns = host.flit_log[keepalive_index].start_ns - host.flit_log[keepalive_index - 1].start_ns;
      due_ns = held_ns + 2048.0;
      nak_ns = due_ns - interval_ns;
      note($sformatf("held flit at %0.1f ns, keep-alive after %0.1f ns, NAK %0.1f ns after the CONTROL", held_ns,
                     interval_ns, shift_ns));
      if (interval_ns < 500.0 || interval_ns > 530.0) begin
        fail($sformatf("keep-alive CONTROL %0.1f ns after the flit before it", interval_ns));
        return;
      end
      if (nak_ns - shift_ns - 0.5 < $realtime) begin
        fail("too late to place the NAK before the replay timer runs out");
        return;
      end
      #(nak_ns - shift_ns - $realtime - 0.5);
      host.inject(CORRUPT_CONTROL);
      wait_logged(keepalive_index + 1, 1'b1, 1'b0, nak_index);
      if (nak_index < 0)
        return;
      if (host.flit_log[nak_index].start_ns > nak_ns + 0.01 || host.flit_log[nak_index].start_ns < nak_ns - 0.01)
        fail($sformatf("NAK at %0.3f ns, placed for %0.3f ns", host.flit_log[nak_index].start_ns, nak_ns));
      replay_index = -1;
      while (replay_index < 0 && $realtime < due_ns + 500.0) begin
        for (int i = nak_index + 1; i < host.flit_log.size(); i++)
          if (host.flit_log[i].replayed) begin
            replay_index = i;
            break;
          end
        #(1.0);
      end
      if (replay_index < 0)
        fail("no replay after the replay timer ran out");
      else
        for (int i = nak_index + 1; i < replay_index; i++)
          if (host.flit_log[i].start_ns > due_ns - 0.01)
            fail($sformatf("%s flit started %0.1f ns after the held flit, ahead of the replay",
                           flit_kind_name(host.flit_log[i].kind), host.flit_log[i].start_ns - held_ns));
      host.freeze_ack = 1'b0;
      host.log_flits = 1'b0;
      wait_quiet(5000.0, "after the replay timer case");
    endtask

    // CREDITS
    task test_credits();
      nbr_command slow [$];
      nbr_command others [$];
      nbr_command blocked;
      int slow_open;
      busy_program[2] = 600;
      for (int k = 0; k < 7; k++)
        slow.push_back(issue(2, OP_PROGRAM, 1'(k % 2), 32'h0400_0000 + k));
      for (int k = 0; k < 3; k++)
        for (int p = 0; p < 5; p++)
          if (p != 2)
            others.push_back(issue(p, OP_PROGRAM, 0, 32'h0400_0100 * p + k));
      #(200.0);

      note("credit limits changed in mid-traffic");
      reg_write(port_register(7, REG_CREDIT_LIMIT), 32'd8);
      reg_write(port_register(0, REG_CREDIT_LIMIT), 32'd24);
      reg_write(port_register(1, REG_CREDIT_LIMIT), 32'd17);
      reg_write(port_register(5, REG_CREDIT_LIMIT), 32'd200);
      reg_check(port_register(1, REG_CREDIT_LIMIT));
      reg_check(port_register(5, REG_CREDIT_LIMIT));
      for (int k = 0; k < 3; k++)
        for (int p = 0; p < 5; p++)
          if (p != 2)
            others.push_back(issue(p, OP_READ, 0, 32'h0400_0100 * p + k));

      note("port 5 at a limit of zero");
      reg_write(port_register(5, REG_CREDIT_LIMIT), 32'd0);
      blocked = issue(5, OP_PROGRAM, 0, 32'h0400_0500);
      #(800.0);
      if (blocked.done)
        fail("port 5 finished a page with a credit limit of zero");
      if (host.available_credit(5) != 0)
        fail($sformatf("port 5 has %0d credits with a limit of zero", host.available_credit(5)));
      reg_write(port_register(5, REG_CREDIT_LIMIT), 32'd16);

      foreach (others[i])
        while (!others[i].done)
          #(10.0);
      slow_open = 0;
      foreach (slow[i])
        if (!slow[i].done)
          slow_open++;
      note($sformatf("other ports done with %0d slow pages still open on port 2", slow_open));
      if (slow_open < 2)
        fail("other ports did not stream past the busy port");
      if (host.starved[2] == 0)
        fail("port 2 never ran out of credits");
      wait_commands(20000.0, "credits");
      final_checks(1'b1);
    endtask

    // RESETS
    function void issue_pair(int port, int round, logic die);
      void'(issue(port, OP_PROGRAM, die, 32'h0500_0000 + 32'h100 * round + port));
      void'(issue(port, OP_READ, die, 32'h0500_0000 + 32'h100 * round + port));
    endfunction

    // One link-group reset: in mid-traffic or on a quiet link, then traffic on every port.
    task link_reset_round(int pin, int cycles, bit mid_traffic, int round);
      int ups;
      logic [31:0] data;
      if (mid_traffic) begin
        for (int p = 0; p < 4; p++)
          issue_pair(p, round, 1'(round % 2));
        #(150.0 + 0.1 * $urandom_range(2000));
      end else begin
        wait_quiet(5000.0, "before reset");
        reg_read(REG_FRAMING_ERRORS, data);
        host.inject(STRAY_WORD, 2);
        #(100.0);
        check_counter(REG_FRAMING_ERRORS, int'(data[15:0]) + 2, "FRAMING_ERRORS");
      end
      ups = host.link_ups;
      if (pin == 3)
        for (int p = 0; p < PORTS; p++)
          stray_word[p] = 1'b1;
      pulse_reset(pin, cycles);
      if (!mid_traffic && pin != 3)
        host.inject(STRAY_DROPPED, 4);
      wait_link_up(ups, 5000.0);
      check_port_registers();
      if (!mid_traffic) begin
        #(50.0);
        if (host.counters_exact)
          check_link_counters();
        else
          fail("host words reached the bridge around a quiet reset");
      end
      for (int p = 0; p < PORTS; p++)
        issue_pair(p, round + 1, 1'(p % 2));
      wait_quiet(20000.0, "after reset");
      reg_read(REG_LINK_STATUS, data);
      if (data[0] !== 1'b1)
        fail("LINK_STATUS does not show the link up again");
    endtask

    task set_link_registers();
      reg_write(port_register(7, REG_CREDIT_LIMIT), 32'd8);
      reg_write(port_register(0, REG_CREDIT_LIMIT), 32'd24);
      for (int p = 0; p < PORTS; p++)
        reg_write(port_register(p, REG_TIMING), timing_value(16'h0100, 20 + p, 2 + p));
    endtask

    // ERROR COUNTERS ACROSS A LINK RESET
    // A counter read taken within COUNTER_WINDOW clk_ctl cycles after a link pin
    // falls may return any value whose Gray code has no 1 outside the Gray code
    // of the count before the reset. A LINK_STATUS read that returns 1 within
    // STATUS_WINDOW cycles after a counter read vouches for the counter value.
    localparam int COUNTER_WINDOW = 10;
    localparam int STATUS_WINDOW = 8;
    localparam real CTL_PERIOD = 1.428;

    function bit gray_within(int value, int count);
      int value_gray;
      int count_gray;
      value_gray = value ^ (value >> 1);
      count_gray = count ^ (count >> 1);
      return (value_gray & ~count_gray) == 0;
    endfunction

    function int model_count(int counter);
      case (counter)
        0: return host.bridge_rx.crc_errors;
        1: return host.bridge_rx.sequence_errors;
        2: return host.bridge_rx.duplicate_flits;
        3: return host.bridge_rx.framing_errors;
        default: return host.bridge_rx.protocol_errors;
      endcase
    endfunction

    // Errors of every counted kind, a few of each
    task count_link_errors(int round);
      host.inject(CORRUPT_NEXT);
      for (int p = 0; p < 4; p++)
        void'(issue(p, OP_ERASE, 0, 32'h0510_0000 + 32'h100 * round + p));
      wait_quiet(5000.0, "CRC error before the counter reads");
      host.inject(SKIP_NEXT);
      for (int p = 4; p < 8; p++)
        void'(issue(p, OP_ERASE, 1, 32'h0510_0000 + 32'h100 * round + p));
      wait_quiet(5000.0, "sequence gap before the counter reads");
      host.inject(DUPLICATE, 3);
      host.inject(CORRUPT_CONTROL, 2);
      host.inject(STRAY_WORD, 5);
      host.inject(BREAK_FLIT);
      host.inject(BOGUS_TYPE, 2);
      host.inject(BOGUS_STATUS);
      host.inject(INIT_WHILE_UP, 2);
      wait_quiet(5000.0, "errors before the counter reads");
      #(50.0);
    endtask

    // Shared with the reader below. They are class members because a process
    // forked from a task works on copies of the task's variables in the bench
    // as built by Verilator, and a stop flag local to the task never reached it.
    logic [15:0] counter_address [5] = '{REG_CRC_ERRORS, REG_SEQUENCE_ERRORS, REG_DUPLICATE_FLITS,
                                         REG_FRAMING_ERRORS, REG_PROTOCOL_ERRORS};
    axi_request counter_reads [$];
    axi_request status_reads [$];
    int counter_read_index [$];
    axi_request first_after;
    real pulse_start_ns;
    real pulse_end_ns;
    bit reader_stop;
    bit reader_busy;

    // Counter reads in turn, each followed by LINK_STATUS. In the pulse the
    // LINK_STATUS reads are left out, and the counter read posted last before the
    // release is held for the first clk_ctl edge after it. A read takes at most
    // six clk_ctl cycles (8.6 ns), so one posted earlier ends in time.
    task read_counters();
      axi_request request;
      axi_request status;
      int counter;
      counter = 0;
      while (!reader_stop) begin
        request = axi.post_read(counter_address[counter]);
        if (pulse_start_ns >= 0.0 && first_after == null && $realtime > pulse_end_ns - 11.5) begin
          request.earliest_ns = pulse_end_ns;
          first_after = request;
        end
        axi.wait_done(request);
        counter_reads.push_back(request);
        counter_read_index.push_back(counter);
        status = null;
        if (pulse_start_ns < 0.0 || first_after != null) begin
          status = axi.post_read(REG_LINK_STATUS);
          axi.wait_done(status);
        end
        status_reads.push_back(status);
        counter = (counter + 1) % 5;
      end
      reader_busy = 1'b0;
    endtask

    task counters_across_reset(int pin, int cycles, int round);
      string names [5];
      int counts [5];
      axi_request request;
      axi_request status;
      real window_end_ns;
      int counter;
      int value;
      int ups;
      int resets;
      int in_window;
      names = '{"CRC_ERRORS", "SEQUENCE_ERRORS", "DUPLICATE_FLITS", "FRAMING_ERRORS", "PROTOCOL_ERRORS"};

      count_link_errors(round);
      check_link_counters();
      for (int c = 0; c < 5; c++) begin
        counts[c] = model_count(c);
        if (counts[c] == 0)
          fail($sformatf("%s still 0 before the reset", names[c]));
      end

      // Reads across the pulse
      ups = host.link_ups;
      counter_reads.delete();
      status_reads.delete();
      counter_read_index.delete();
      first_after = null;
      pulse_start_ns = -1.0;
      pulse_end_ns = -1.0;
      reader_stop = 1'b0;
      reader_busy = 1'b1;
      fork
        read_counters();
      join_none
      #(60.0);
      resets = link_resets;
      fork
        pulse_reset(pin, cycles);
      join_none
      while (link_resets == resets)
        #(0.1);
      pulse_end_ns = reset_asserted_ns + cycles * pin_periods[pin];
      pulse_start_ns = reset_asserted_ns;
      window_end_ns = pulse_start_ns + COUNTER_WINDOW * CTL_PERIOD;
      while (reset_busy)
        #(0.5);
      if (reset_released_ns > pulse_end_ns + 0.001 || reset_released_ns < pulse_end_ns - 0.001)
        fail($sformatf("%s released at %0.3f ns, expected %0.3f ns", pin_name(pin), reset_released_ns, pulse_end_ns));
      #(100.0);
      reader_stop = 1'b1;
      while (reader_busy)
        #(0.5);
      wait_link_up(ups, 5000.0);

      // Reads against the rule
      if (first_after == null)
        fail("no counter read timed for the first clk_ctl cycle after the pulse");
      else if (first_after.taken_ns < pulse_end_ns || first_after.taken_ns >= pulse_end_ns + CTL_PERIOD)
        fail($sformatf("counter read after the pulse taken at %0.3f ns, release at %0.3f ns", first_after.taken_ns,
                       pulse_end_ns));
      for (int i = 0; i < counter_reads.size(); i++) begin
        request = counter_reads[i];
        counter = counter_read_index[i];
        value = int'(request.read_data[15:0]);
        if (request.lost || request.response !== RESP_OKAY || request.read_data[31:16] !== 16'd0)
          fail($sformatf("%s read at %0.3f ns answered %b with %08h", names[counter], request.taken_ns,
                         request.response, request.read_data));
        else if (request.taken_ns < pulse_start_ns) begin
          if (value != counts[counter])
            fail($sformatf("%s read %0d before the reset, count %0d", names[counter], value, counts[counter]));
        end else if (request.taken_ns < window_end_ns) begin
          if (!gray_within(value, counts[counter]) && value != model_count(counter))
            fail($sformatf("%s read %0d at %0.3f ns, %0.3f ns into the reset, outside the Gray code of %0d",
                           names[counter], value, request.taken_ns, request.taken_ns - pulse_start_ns,
                           counts[counter]));
        end else if (value != model_count(counter))
          fail($sformatf("%s read %0d at %0.3f ns, %0.3f ns after the reset, count %0d", names[counter], value,
                         request.taken_ns, request.taken_ns - pulse_start_ns, model_count(counter)));
        status = status_reads[i];
        if (status != null)
          if (status.read_data[0] === 1'b1 && status.taken_ns - request.taken_ns < STATUS_WINDOW * CTL_PERIOD + 0.01)
            if (value != counts[counter] && value != model_count(counter))
              fail($sformatf("%s read %0d with the link up %0.3f ns later, count %0d", names[counter], value,
                             status.taken_ns - request.taken_ns, counts[counter]));
      end
      in_window = 0;
      foreach (counter_reads[i])
        if (counter_reads[i].taken_ns >= pulse_start_ns && counter_reads[i].taken_ns < window_end_ns)
          in_window++;
      note($sformatf("%0d counter reads across a %s pulse, %0d in the window, one %0.3f ns after the release",
                     counter_reads.size(), pin_name(pin), in_window,
                     first_after == null ? -1.0 : first_after.taken_ns - pulse_end_ns));
    endtask

    // LINK PINS ALIKE
    // Every link pin reaches every link domain through the same synchronizer, so
    // pulses of one length at one clock phase release each domain in the same
    // cycle whichever pin carries them. A TIMING write taken in the pulse is
    // answered once the port's clk_nand side holds the value, which shows that
    // domain's release at the pins.
    task pins_alike();
      real latency [4];
      axi_request request;
      logic [31:0] value;
      int ups;
      int resets;
      reset_aligned = 1'b1;
      reset_width_ns = 12.0;
      for (int pin = 0; pin < 4; pin++) begin
        wait_quiet(5000.0, "before an aligned pulse");
        ups = host.link_ups;
        resets = link_resets;
        fork
          pulse_reset(pin, 0);
        join_none
        while (link_resets == resets)
          #(0.1);
        value = timing_value(16'h0100, 24 + pin, 3 + pin);
        void'(registers.write(port_register(5, REG_TIMING), value, 4'hF));
        request = axi.post_write(port_register(5, REG_TIMING), value);
        axi.wait_done(request);
        while (reset_busy)
          #(0.5);
        latency[pin] = request.response_ns - reset_released_ns;
        note($sformatf("TIMING write answered %0.3f ns after %s rose", latency[pin], pin_name(pin)));
        if (request.lost || request.response !== RESP_OKAY)
          fail($sformatf("TIMING write in a %s pulse answered %b", pin_name(pin), request.response));
        else if (latency[pin] < 8.0 * NAND_PERIOD)
          fail($sformatf("TIMING write answered %0.3f ns after %s rose, before clk_nand left reset", latency[pin],
                         pin_name(pin)));
        wait_link_up(ups, 5000.0);
      end
      reset_aligned = 1'b0;
      reset_width_ns = 0.0;
      for (int pin = 1; pin < 4; pin++)
        if (latency[pin] > latency[0] + 0.001 || latency[pin] < latency[0] - 0.001)
          fail($sformatf("TIMING write answered %0.3f ns after %s rose and %0.3f ns after %s", latency[pin],
                         pin_name(pin), latency[0], pin_name(0)));
    endtask

    task test_resets_link();
      set_link_registers();
      for (int pin = 0; pin < 3; pin++) begin
        link_reset_round(pin, 12, 1'b1, 10 * pin);
        link_reset_round(pin, 1, 1'b1, 10 * pin + 3);
        link_reset_round(pin, 1, 1'b0, 10 * pin + 6);
      end
      counters_across_reset(1, 16, 1);
      counters_across_reset(0, 24, 2);
      pins_alike();
      final_checks(1'b0);
    endtask

    // TIMING after a clk_nand reset: an ERASE gives the PROGRAM's data time to arrive.
    task check_reloaded_timing(int round);
      nbr_command programs [PORTS];
      nbr_command reads [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        void'(issue(p, OP_ERASE, 0, 32'h0600_0000 + round));
        programs[p] = issue(p, OP_PROGRAM, 0, 32'h0600_0100 + round);
        reads[p] = issue(p, OP_READ, 0, 32'h0600_0100 + round);
      end
      wait_quiet(20000.0, "timing after reset");
      for (int p = 0; p < PORTS; p++) begin
        check_op_timing(programs[p], registers.timing[p], "after reset");
        check_op_timing(reads[p], registers.timing[p], "after reset");
      end
    endtask

    task test_resets_nand();
      set_link_registers();
      for (int p = 0; p < PORTS; p++) begin
        busy_read[p] = 0;
        busy_erase[p] = 300;
      end
      link_reset_round(3, 12, 1'b1, 40);
      check_reloaded_timing(1);
      link_reset_round(3, 1, 1'b1, 43);
      check_reloaded_timing(2);
      link_reset_round(3, 1, 1'b0, 46);
      check_reloaded_timing(3);
      final_checks(1'b0);
    endtask

    task test_resets_ctl();
      logic [31:0] value;
      axi_request request;
      axi_request read_request;
      for (int p = 0; p < PORTS; p++) begin
        busy_read[p] = 0;
        busy_erase[p] = 300;
      end
      set_link_registers();

      note("clk_ctl reset in mid-traffic with a TIMING write in flight");
      for (int p = 0; p < 4; p++)
        issue_pair(p, 50, 0);
      #(100.0);
      value = timing_value(16'h0100, 31, 5);
      request = axi.post_write(port_register(3, REG_TIMING), value);
      while (request.taken_ns < 0.0)
        #(0.5);
      pulse_reset(4, 10);
      axi.wait_done(request);
      if (!request.lost)
        note("TIMING write answered before the reset; no transaction was lost");
      registers_reset();
      check_port_registers();
      check_reloaded_timing(10);
      for (int p = 0; p < 4; p++)
        issue_pair(p, 51, 1);
      wait_quiet(20000.0, "after clk_ctl reset");

      note("clk_ctl pulse with accesses in the first cycle after it");
      set_link_registers();
      for (int p = 0; p < 4; p++)
        issue_pair(p, 52, 0);
      #(150.0);
      value = timing_value(16'h0100, 33, 9);
      pulse_reset(4, 1);
      registers_reset();
      void'(registers.write(port_register(3, REG_TIMING), value, 4'hF));
      request = axi.post_write(port_register(3, REG_TIMING), value);
      read_request = axi.post_read(port_register(0, REG_CREDIT_LIMIT));
      axi.wait_done(request);
      axi.wait_done(read_request);
      if (request.lost || request.response !== RESP_OKAY)
        fail("TIMING write right after the clk_ctl reset failed");
      if (read_request.lost || read_request.response !== RESP_OKAY || read_request.read_data[7:0] !== CREDIT_LIMIT_RESET)
        fail($sformatf("CREDIT_LIMIT read right after the clk_ctl reset gave %0d", read_request.read_data[7:0]));
      check_port_registers();
      check_reloaded_timing(11);

      note("link reset after the clk_ctl reset: session number 1");
      link_reset_round(0, 1, 1'b0, 60);
      final_checks(1'b1);
    endtask

    // TIMING WRITES
    // Each operation must use exactly one of the written values, in the order written.
    task check_timing_order(int port, logic [31:0] values [$], real written_ns [$], nbr_command list [$]);
      int current;
      int chosen;
      int least;
      phy_op op;
      bit fits;
      current = 0;
      foreach (list[i]) begin
        if (list[i].opcode == OP_ERASE)
          continue;
        op = find_op(list[i]);
        if (op == null) begin
          fail($sformatf("no operation seen for %s", list[i].name()));
          continue;
        end
        least = 0;
        foreach (written_ns[k])
          if (op.start_ns > written_ns[k] + 2.0 * NAND_PERIOD)
            least = k;
        chosen = -1;
        foreach (values[k]) begin
          if (list[i].opcode == OP_PROGRAM)
            fits = op.adl_gap == timing_adl(values[k]);
          else
            fits = op.wb_gap >= timing_wb(values[k]) && op.wb_gap <= timing_wb(values[k]) + 6;
          if (fits && k >= current && k >= least && chosen < 0)
            chosen = k;
        end
        if (chosen < 0)
          fail($sformatf("%s (t_adl gap %0d, t_wb gap %0d) used no TIMING value written at or after value %0d",
                         list[i].name(), op.adl_gap, op.wb_gap, current > least ? current : least));
        else begin
          note($sformatf("%s used TIMING value %0d", list[i].name(), chosen));
          current = chosen;
        end
      end
    endtask

    task test_timing();
      logic [31:0] values [2][$];
      real written_ns [2][$];
      nbr_command list [2][$];
      int ports [2];
      ports[0] = 2;
      ports[1] = 5;
      for (int i = 0; i < 2; i++) begin
        busy_program[ports[i]] = 0;
        busy_read[ports[i]] = 0;
        busy_erase[ports[i]] = 300;
        values[i].push_back(TIMING_RESET);
        written_ns[i].push_back(0.0);
        list[i].push_back(issue(ports[i], OP_ERASE, 0, 32'h0700_0000));
        for (int k = 0; k < 5; k++) begin
          list[i].push_back(issue(ports[i], OP_PROGRAM, 1'(k % 2), 32'h0700_0100 + k));
          list[i].push_back(issue(ports[i], OP_READ, 1'(k % 2), 32'h0700_0100 + k));
        end
      end
      #(300.0);

      note("back-to-back TIMING writes");
      values[0].push_back(timing_value(16'h0100, 17, 0));
      values[0].push_back(timing_value(16'h0100, 26, 9));
      values[1].push_back(timing_value(16'h0100, 35, 2));
      for (int k = 0; k < values[0].size(); k++)
        if (k > 0) begin
          reg_write(port_register(ports[0], REG_TIMING), values[0][k]);
          written_ns[0].push_back($realtime);
        end
      reg_write(port_register(ports[1], REG_TIMING), values[1][1]);
      written_ns[1].push_back($realtime);
      #(700.0);
      values[0].push_back(timing_value(16'h0100, 35, 2));
      values[0].push_back(timing_value(16'h0100, 44, 13));
      values[0].push_back(timing_value(16'h0100, 44, 6));
      reg_write(port_register(ports[0], REG_TIMING), values[0][3]);
      written_ns[0].push_back($realtime);
      reg_write(port_register(ports[0], REG_TIMING), values[0][4]);
      written_ns[0].push_back($realtime);
      reg_write(port_register(ports[0], REG_TIMING), 32'h0000_0006, 4'b0001);
      written_ns[0].push_back($realtime);
      values[1].push_back(timing_value(16'h0100, 17, 11));
      values[1].push_back(timing_value(16'h0100, 8, 0));
      reg_write(port_register(ports[1], REG_TIMING), values[1][2], 4'hF, 1);
      written_ns[1].push_back($realtime);
      reg_write(port_register(ports[1], REG_TIMING), values[1][3], 4'hF, 2);
      written_ns[1].push_back($realtime);

      wait_quiet(20000.0, "timing");
      for (int i = 0; i < 2; i++)
        check_timing_order(ports[i], values[i], written_ns[i], list[i]);
      final_checks(1'b1);
    endtask

    // PROTOCOL ERRORS AND REGISTER MAP
    task check_unmapped(logic [15:0] address);
      logic [31:0] data;
      logic [1:0] response;
      bit lost;
      axi.read(address, data, response, lost);
      if (lost || response !== RESP_SLVERR || data !== '0)
        fail($sformatf("read of unmapped %04h gave %08h with response %b", address, data, response));
      reg_write(address, 32'hFFFF_FFFF);
    endtask

    task same_cycle_access(logic [15:0] address, logic [31:0] value);
      logic [31:0] old_value;
      axi_request write_request;
      axi_request read_request;
      old_value = registers.value(address);
      void'(registers.write(address, value, 4'hF));
      write_request = axi.post_write(address, value);
      read_request = axi.post_read(address);
      axi.wait_done(write_request);
      axi.wait_done(read_request);
      if (write_request.lost || read_request.lost || write_request.response !== RESP_OKAY ||
          read_request.response !== RESP_OKAY)
        fail("read and write in the same cycle failed");
      else if (read_request.taken_ns <= write_request.taken_ns) begin
        if (read_request.read_data !== old_value)
          fail($sformatf("read taken with the write returned %08h, not the old %08h", read_request.read_data, old_value));
        if (read_request.taken_ns == write_request.taken_ns)
          note("read and write taken in the same cycle");
      end else if (read_request.taken_ns > write_request.response_ns && read_request.read_data !== value)
        fail($sformatf("read taken after the write response returned %08h, not %08h", read_request.read_data, value));
      reg_check(address);
    endtask

    task test_protocol();
      logic [31:0] data;
      nbr_command command;
      nbr_command page_program;

      note("register map");
      reg_check(REG_ID);
      reg_check(16'h0001);
      reg_check(16'h0003);
      for (int p = 0; p < PORTS; p++) begin
        reg_check(port_register(p, REG_CREDIT_LIMIT));
        reg_check(port_register(p, REG_TIMING));
      end
      check_link_counters();
      foreach (data_errors[p])
        check_counter(port_register(p, REG_DATA_ERRORS), 0, "DATA_ERRORS");
      check_unmapped(16'h0008);
      check_unmapped(16'h000C);
      check_unmapped(16'h0024);
      check_unmapped(16'h00FC);
      check_unmapped(16'h010C);
      check_unmapped(16'h017C);
      check_unmapped(16'h0180);
      check_unmapped(16'h8000);
      check_unmapped(16'hFFFC);
      reg_write(REG_ID, 32'h0);
      reg_write(REG_LINK_STATUS, 32'h0);
      reg_write(REG_CRC_ERRORS, 32'h1);
      reg_write(REG_PROTOCOL_ERRORS, 32'h1);
      reg_write(port_register(3, REG_DATA_ERRORS), 32'h5);
      reg_check(REG_ID);
      check_link_counters();
      check_counter(port_register(3, REG_DATA_ERRORS), 0, "DATA_ERRORS[3]");
      reg_write(port_register(6, REG_TIMING), 32'hAABB_CCDD, 4'b0101);
      reg_check(port_register(6, REG_TIMING));
      reg_write(port_register(6, REG_TIMING) + 16'h3, TIMING_RESET, 4'hF, 1);
      reg_check(port_register(6, REG_TIMING));
      reg_write(port_register(4, REG_CREDIT_LIMIT), 32'hFFFF_FF10, 4'b1110, 2);
      reg_check(port_register(4, REG_CREDIT_LIMIT));
      same_cycle_access(port_register(7, REG_TIMING), timing_value(16'h0100, 9, 3));
      same_cycle_access(port_register(7, REG_TIMING), TIMING_RESET);

      note("errors in the order of a port's flits");
      host.queue_raw(1, FLIT_DATA, 8'hE1, 0, {$urandom, $urandom, $urandom, $urandom}, '0);
      data_errors[1]++;
      page_program = make_command(1, OP_PROGRAM, 0, 32'h0800_0001);
      host.queue_command_flit(page_program);
      host.queue_raw(1, FLIT_DATA, page_program.tag ^ 8'h55, 0, '0, '0);
      for (int i = 0; i < 4; i++)
        host.queue_data_flit(page_program, i);
      host.queue_raw(1, FLIT_DATA, page_program.tag, 9, '0, '0);
      host.queue_raw(1, FLIT_DATA, page_program.tag, 3, '0, '0);
      for (int i = 4; i < PAGE_FLITS; i++)
        host.queue_data_flit(page_program, i);
      data_errors[1] += 3;
      void'(issue(1, OP_READ, 0, 32'h0800_0001));

      command = make_command(2, OP_PROGRAM, 0, 32'h0800_0002, 10);
      host.queue_command(command);
      void'(issue(2, OP_READ, 0, 32'h0800_0002));
      void'(issue(2, OP_PROGRAM, 1, 32'h0800_0012));

      void'(issue(3, OP_ERASE, 0, 32'h0800_0003));
      void'(issue(3, 8'h07, 0, 32'h0800_0013));
      void'(issue(3, OP_READ, 0, 32'h0800_0003));
      void'(issue(3, 8'h00, 1, 32'h0800_0023));
      void'(issue(3, 8'hFF, 1, 32'h0800_0033));
      wait_quiet(10000.0, "port protocol errors");

      note("busy timeout");
      reg_write(port_register(0, REG_TIMING), timing_value(1, 8, 4));
      busy_erase[0] = 400;
      void'(issue(0, OP_ERASE, 0, 32'h0800_0000));
      wait_commands(5000.0, "erase timeout");
      busy_read[0] = 400;
      void'(issue(0, OP_READ, 1, 32'h0800_0010));
      wait_commands(5000.0, "read timeout");
      busy_read[0] = 100;
      busy_program[0] = 400;
      void'(issue(0, OP_READ, 1, 32'h0800_0010));
      void'(issue(0, OP_PROGRAM, 1, 32'h0800_0020));
      wait_commands(5000.0, "program timeout");
      busy_program[0] = 40;
      busy_read[0] = 16;
      busy_erase[0] = 16;
      reg_write(port_register(0, REG_TIMING), TIMING_RESET);

      note("READ timeout on every port");
      for (int p = 0; p < PORTS; p++) begin
        reg_write(port_register(p, REG_TIMING), timing_value(1, 8, 4));
        busy_read[p] = 400;
      end
      for (int p = 0; p < PORTS; p++)
        void'(issue(p, OP_READ, 1'(p % 2), 32'h0800_0040 + p));
      wait_commands(5000.0, "read timeouts");
      for (int p = 0; p < PORTS; p++) begin
        busy_read[p] = 16;
        reg_write(port_register(p, REG_TIMING), TIMING_RESET);
      end
      for (int p = 0; p < PORTS; p++)
        void'(issue(p, OP_READ, 1'(p % 2), 32'h0800_0040 + p));
      wait_quiet(5000.0, "reads after the timeouts");

      note("read word from the PHY with no request");
      stray_word[4] = 1'b1;
      #(20.0);
      void'(issue(4, OP_READ, 0, 32'h0800_0004));
      wait_quiet(5000.0, "stray read word");
      if (stray_word[4])
        fail("PHY sent no stray word");
      final_checks(1'b1);
    endtask


    // RECEIVE BUFFER AT ITS LIMIT
    // Holds a port's die busy and sends it four ERASEs for its queue, then
    // the given flits, which stay in the buffer until the die is let go.
    function void stall_port(int port, int erases, logic [31:0] row);
      busy_hold[port] = 1'b1;
      busy_erase[port] = 40;
      host.track_use[port] = 1'b1;
      host.track_sent[port] = 0;
      host.track_done[port] = 0;
      for (int k = 0; k < QUEUE_ENTRIES + erases; k++)
        void'(issue(port, OP_ERASE, 0, row + k));
    endfunction

    function void release_port(int port);
      host.track_use[port] = 1'b0;
      busy_hold[port] = 1'b0;
    endfunction

    task wait_sent(int port, real timeout_ns);
      real start;
      start = $realtime;
      while (host.pending[port].size() > 0 && $realtime - start < timeout_ns)
        #(5.0);
    endtask

    function int credit_total();
      int total;
      total = 0;
      for (int p = 0; p < PORTS; p++)
        total += host.available_credit(p);
      return total;
    endfunction

    task test_buffer();
      nbr_command page [PORTS];
      int order [$];
      int ups;
      nbr_command passing;

      note("every port stalled with its share of the buffer full");
      for (int p = 0; p < PORTS; p++) begin
        if (p % 2 == 0)
          stall_port(p, 16, 32'h0900_0000 + 32'h100 * p);
        else begin
          stall_port(p, 0, 32'h0900_0000 + 32'h100 * p);
          page[p] = issue(p, OP_PROGRAM, 1, 32'h0900_0080 + 32'h100 * p);
          void'(issue(p, OP_READ, 1, 32'h0900_0080 + 32'h100 * p));
        end
      end
      #(1500.0);
      for (int p = 0; p < PORTS; p++)
        if (host.available_credit(p) != 0 || host.flits_surely_held(p) < 15)
          fail($sformatf("port %0d has %0d credits left and %0d flits held", p, host.available_credit(p),
                         host.flits_surely_held(p)));
      note($sformatf("%0d flits known to be in the buffer", host.most_in_use));

      note("limit of a stalled port to 0 and back to 16");
      reg_write(port_register(2, REG_CREDIT_LIMIT), 32'd0);
      #(200.0);
      reg_write(port_register(2, REG_CREDIT_LIMIT), 32'd16);
      #(200.0);

      note("port 0 lowered, port 1 raised and drained");
      reg_write(port_register(0, REG_CREDIT_LIMIT), 32'd0);
      reg_write(port_register(1, REG_CREDIT_LIMIT), 32'd32);
      for (int k = 0; k < 24; k++)
        void'(issue(1, OP_ERASE, 0, 32'h0910_0000 + k));
      release_port(1);
      busy_erase[1] = 4;
      #(1500.0);
      if (host.available_credit(1) + host.flits_surely_held(0) > 32)
        fail($sformatf("port 1 holds %0d credits while port 0 still fills its share", host.available_credit(1)));
      reg_write(port_register(1, REG_CREDIT_LIMIT), 32'd16);
      reg_write(port_register(0, REG_CREDIT_LIMIT), 32'd16);

      note("ports let go in turn while the others refill");
      for (int p = 0; p < PORTS; p++)
        if (p != 1)
          order.push_back(p);
      order.shuffle();
      foreach (order[i]) begin
        release_port(order[i]);
        busy_erase[order[i]] = 16;
        #(120.0 + 0.1 * $urandom_range(600));
        void'(issue(order[(i + 3) % order.size()], OP_ERASE, 1, 32'h0920_0000 + i));
        void'(issue(order[(i + 5) % order.size()], OP_PROGRAM, 0, 32'h0920_0100 + i));
      end
      for (int p = PORTS - 1; p >= 0; p--)
        void'(issue(p, OP_READ, 0, 32'h0920_0100 + p));
      wait_quiet(20000.0, "buffer drained");

      // Seven held ports fill all but the two last places. One flit passes
      // through the first of them, then a held port's last credit and another
      // flit arrive back to back, so both places are taken again.
      note("buffer filled to its last places");
      reg_write(port_register(7, REG_CREDIT_LIMIT), 32'd1);
      reg_write(port_register(6, REG_CREDIT_LIMIT), 32'd19);
      for (int p = 0; p < 6; p++)
        reg_write(port_register(p, REG_CREDIT_LIMIT), 32'd18);
      for (int k = 0; k < 16; k++)
        void'(issue(7, OP_ERASE, 1, 32'h0941_0100 + k));
      wait_quiet(5000.0, "limits for the last places");
      for (int p = 0; p < 6; p++)
        stall_port(p, 18, 32'h0940_0000 + 32'h100 * p);
      stall_port(6, 0, 32'h0940_0600);
      #(600.0);
      for (int k = 0; k < 24 && host.available_credit(6) > 1; k++) begin
        void'(issue(6, OP_ERASE, 0, 32'h0940_0610 + k));
        #(60.0);
      end
      #(300.0);
      if (host.available_credit(6) != 1 || host.available_credit(7) != 1)
        fail($sformatf("ports 6 and 7 hold %0d and %0d credits, not one each", host.available_credit(6),
                       host.available_credit(7)));
      passing = issue(7, OP_ERASE, 0, 32'h0941_0000);
      while (!passing.done)
        #(5.0);
      #(20.0);
      void'(issue(6, OP_ERASE, 0, 32'h0940_0640));
      #(12.0);
      void'(issue(7, OP_ERASE, 1, 32'h0941_0001));
      #(300.0);
      for (int p = 0; p < 7; p++)
        release_port(p);
      wait_quiet(20000.0, "last places");
      reg_write(port_register(6, REG_CREDIT_LIMIT), 32'd16);
      for (int p = 0; p < 6; p++)
        reg_write(port_register(p, REG_CREDIT_LIMIT), 32'd16);
      reg_write(port_register(7, REG_CREDIT_LIMIT), 32'd16);

      note("link reset with port 3's share full");
      stall_port(3, 16, 32'h0930_0000);
      wait_sent(3, 2000.0);
      #(200.0);
      if (host.available_credit(3) != 0)
        fail($sformatf("port 3 kept %0d credits", host.available_credit(3)));
      ups = host.link_ups;
      pulse_reset(0, 2);
      release_port(3);
      wait_link_up(ups, 5000.0);
      stall_port(3, 16, 32'h0931_0000);
      for (int p = 0; p < PORTS; p++)
        if (p != 3)
          issue_pair(p, 70, 1'(p % 2));
      #(1500.0);
      release_port(3);
      final_checks(1'b0);
      note($sformatf("at most %0d flits in use in all", host.most_in_use));
      if (host.most_in_use < 120)
        fail("the buffer was never near full");
    endtask

    // LINK SESSIONS AND TIMING LOADS AROUND A RESET
    // A TIMING write taken in the cycles around a link reset must still reach
    // the next READ of the port.
    task timing_across_reset(int port, int step);
      axi_request request;
      nbr_command command;
      logic [31:0] value;
      int ups;
      value = timing_value(16'h0100, (step % 2 == 0) ? 60 : 20, 3);
      void'(registers.write(port_register(port, REG_TIMING), value, 4'hF));
      ups = host.link_ups;
      fork
        pulse_reset(step % 3 == 2 ? 3 : 0, 1);
        begin
          #(1.3 * step);
          request = axi.post_write(port_register(port, REG_TIMING), value);
          axi.wait_done(request);
        end
      join
      if (request.lost || request.response !== RESP_OKAY)
        fail($sformatf("TIMING write %0d around a link reset failed", step));
      wait_link_up(ups, 5000.0);
      command = issue(port, OP_READ, 0, 32'h0a00_0000 + step);
      wait_quiet(5000.0, "timing after reset");
      check_op_timing(command, value, $sformatf("TIMING write %0.1f ns into a link reset", 1.3 * step));
    endtask

    task test_sessions();
      logic [31:0] data;
      int ups;
      int errors_before;
      set_link_registers();

      note("stale INIT answer across a rst_core_n pulse");
      for (int p = 0; p < 4; p++)
        issue_pair(p, 80, 0);
      #(200.0);
      host.init_delay_ns = 110.0;
      ups = host.link_ups;
      pulse_reset(0, 1);
      wait_link_up(ups, 3000.0);
      if (host.init_answers.size() != 1)
        fail($sformatf("%0d INIT answers on the wire when the link came up, expected one", host.init_answers.size()));
      for (int p = 0; p < 4; p++)
        issue_pair(p, 81, 1);
      host.drop_inits = 1;
      ups = host.link_ups;
      pulse_reset(0, 1);
      wait_link_up(ups, 3000.0);
      host.init_delay_ns = 0.0;
      if (host.stale_answers != 1)
        fail($sformatf("%0d stale INIT answers sent, expected one", host.stale_answers));
      if (host.drop_inits != 0)
        fail("no INIT was lost");
      #(50.0);
      check_counter(REG_PROTOCOL_ERRORS, 1, "PROTOCOL_ERRORS after the stale INIT");
      for (int p = 0; p < PORTS; p++)
        issue_pair(p, 82, 0);
      wait_quiet(20000.0, "after the stale INIT");

      note("TIMING writes swept across link resets");
      for (int p = 0; p < PORTS; p++) begin
        busy_read[p] = 0;
        busy_erase[p] = 16;
      end
      for (int step = 0; step < 16; step++)
        timing_across_reset(step % 4 == 3 ? 6 : 2, step);
      final_checks(1'b0);
    endtask

    // PROGRAM CHUNKS
    // PROGRAM A with its data, PROGRAM B without, then a READ that ends B
    // with PROTOCOL; the READ is aimed at the end of A's data on the die port.
    task test_chunks();
      nbr_command first [PORTS];
      nbr_command broken [PORTS];
      nbr_command reads [PORTS];
      nbr_command pages [PORTS][$];
      phy_op op;
      int ports [4];
      real delay [PORTS];
      real offset;
      real slack;
      ports = '{1, 3, 4, 6};
      foreach (ports[i]) begin
        delay[ports[i]] = 440.0;
        busy_program[ports[i]] = 8;
        reg_write(port_register(ports[i], REG_TIMING), timing_value(16'h0100, 8, 4));
      end
      for (int round = 0; round < 10; round++) begin
        foreach (ports[i]) begin
          first[ports[i]] = issue(ports[i], OP_PROGRAM, 0, 32'h0b00_0000 + 32'h100 * round + ports[i]);
          broken[ports[i]] = make_command(ports[i], OP_PROGRAM, 1, 32'h0b10_0000 + 32'h100 * round + ports[i], 0);
        end
        fork
          begin
            foreach (ports[i]) begin
              automatic int port = ports[i];
              fork
                begin
                  while (first[port].data_sample_ns[PAGE_FLITS - 1] < 0.0)
                    #(1.0);
                  host.queue_command_flit(broken[port]);
                  #(delay[port]);
                  reads[port] = issue(port, OP_READ, 0, 32'h0b00_0000 + 32'h100 * round + port);
                end
              join_none
            end
            wait fork;
          end
        join
        wait_quiet(10000.0, "chunk round");
        foreach (ports[i]) begin
          op = find_op(first[ports[i]]);
          if (op == null || reads[ports[i]].command_sample_ns < 0.0)
            continue;
          offset = reads[ports[i]].command_sample_ns - op.confirm_ns;
          note($sformatf("port %0d round %0d: READ reached the bridge %0.1f ns after the end of A's data",
                         ports[i], round, offset));
          delay[ports[i]] += -offset - 40.0 + 1.25 * (4 * round + i);
        end
      end

      note("four PROGRAMs in the bridge at once on each port");
      foreach (ports[i]) begin
        reg_write(port_register(ports[i], REG_TIMING), timing_value(16'h0100, 8, 255));
        for (int k = 0; k < 4; k++)
          pages[ports[i]].push_back(issue(ports[i], OP_PROGRAM, 1'(k % 2), 32'h0b20_0000 + 32'h100 * k + ports[i]));
        wait_quiet(20000.0, "four chunks");
        op = find_op(pages[ports[i]][0]);
        if (op == null)
          continue;
        slack = op.confirm_ns - pages[ports[i]][3].data_sample_ns[PAGE_FLITS - 1];
        note($sformatf("port %0d: last page's data in %0.1f ns before the first page left its chunk", ports[i], slack));
        if (slack < 0.0)
          fail($sformatf("port %0d took the fourth PROGRAM's data only after the first PROGRAM ended", ports[i]));
      end
      final_checks(1'b1);
    endtask

    task run(string name);
      test_name = name;
      for (int p = 0; p < PORTS; p++)
        next_tag[p] = 8'(16 * p);
      start_up();
      case (name)
        "workload": test_workload();
        "ack": test_ack();
        "link_errors": test_link_errors();
        "credits": test_credits();
        "resets_link": test_resets_link();
        "resets_nand": test_resets_nand();
        "resets_ctl": test_resets_ctl();
        "timing": test_timing();
        "protocol": test_protocol();
        "buffer": test_buffer();
        "sessions": test_sessions();
        "chunks": test_chunks();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask
  endclass

endpackage
