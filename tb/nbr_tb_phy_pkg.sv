package nbr_tb_phy_pkg;
  import nbr_model_pkg::*;
  import nbr_tb_pkg::*;

  class phy_port;
    int port;
    logic [1:0] out_type;
    logic [31:0] out_data;
    logic die;
    logic read;
    logic [31:0] in_data;
    logic in_valid;
    logic [1:0] rb_n = 2'b11;

    localparam int IDLE = 0;
    localparam int ADDRESS = 1;
    localparam int ADL = 2;
    localparam int DATA = 3;
    localparam int CONFIRM = 4;

    int phase;
    phy_op op;
    phy_op read_op;
    phy_op waiting_op;
    longint cycle;
    real edge_ns;
    bit last_idle = 1'b1;
    int busy_left [2];
    longint ready_cycle [2];
    longint earliest_start;
    page_t flash [longint];
    longint due [$];
    logic [31:0] due_word [$];
    bit due_last [$];
    longint last_due;
    int seen_resets;
    int edges_since_reset = 1000;

    // FLASH ARRAY
    function page_t flash_page(logic die_select, logic [31:0] row);
      page_t page;
      if (flash.exists(longint'(page_key(die_select, row))))
        return flash[longint'(page_key(die_select, row))];
      for (int j = 0; j < PAGE_WORDS; j++)
        page[j] = fresh_word(port, die_select, row, j);
      return page;
    endfunction

    function string where();
      return $sformatf("die port %0d", port);
    endfunction

    function logic [7:0] confirm_code(logic [7:0] code);
      case (code)
        NAND_PROGRAM: return NAND_PROGRAM_CONFIRM;
        NAND_READ: return NAND_READ_CONFIRM;
        default: return NAND_ERASE_CONFIRM;
      endcase
    endfunction

    function bit timeout_expected(phy_op finished);
      if (finished == null)
        return 1'b0;
      if (finished.command == null)
        return 1'b0;
      return finished.command.code == CODE_TIMEOUT;
    endfunction

    // A READ ends when its last request is seen, or without requests when it timed out.
    function void close_read();
      if (read_op == null)
        return;
      if (read_op.requests == 0 && !timeout_expected(read_op) && read_op.command != null)
        fail($sformatf("%s: %s ended without read requests", where(), read_op.name()));
      if (read_op.requests > 0 && read_op.requests < PAGE_WORDS)
        fail($sformatf("%s: %s stopped after %0d read requests", where(), read_op.name(), read_op.requests));
      read_op = null;
    endfunction

    function bit known_page(phy_op finished);
      if (finished.command == null)
        return 1'b0;
      return finished.command.page_known;
    endfunction

    // Busy-waiting operation whose die must stay selected
    function bit waiting_on_die();
      if (op != null || waiting_op == null)
        return 1'b0;
      if (waiting_op.command == null || timeout_expected(waiting_op))
        return 1'b0;
      return busy_left[waiting_op.die] > 0;
    endfunction

    function void start_busy(logic die_select, int cycles);
      busy_left[die_select] = cycles;
      if (cycles > 0)
        rb_n[die_select] = 1'b0;
      else
        ready_cycle[die_select] = cycle;
    endfunction

    function void complete_operation();
      int bad_words;
      page_t page;
      op.confirmed = 1'b1;
      op.confirm_cycle = cycle;
      op.confirm_ns = $realtime;
      ops[port].push_back(op);
      case (op.code)
        NAND_PROGRAM: begin
          if (op.command != null) begin
            bad_words = 0;
            for (int j = 0; j < PAGE_WORDS; j++)
              if (op.data[j] !== op.command.page[j])
                bad_words++;
            if (bad_words > 0)
              fail($sformatf("%s: %0d program words differ for %s", where(), bad_words, op.command.name()));
          end
          flash[longint'(page_key(op.die, op.row))] = op.data;
          start_busy(op.die, busy_program[port]);
        end
        NAND_READ: begin
          op.served = flash_page(op.die, op.row);
          if (known_page(op)) begin
            bad_words = 0;
            for (int j = 0; j < PAGE_WORDS; j++)
              if (op.served[j] !== op.command.page[j])
                bad_words++;
            if (bad_words > 0)
              fail($sformatf("%s: flash holds %0d words other than the model's for %s", where(), bad_words,
                             op.command.name()));
          end
          read_op = op;
          start_busy(op.die, busy_read[port]);
        end
        default: begin
          for (int j = 0; j < PAGE_WORDS; j++)
            page[j] = ERASED_WORD;
          flash[longint'(page_key(op.die, op.row))] = page;
          start_busy(op.die, busy_erase[port]);
        end
      endcase
      waiting_op = op;
      earliest_start = cycle + 2;
      op = null;
    endfunction

    // Program words count as ready once their DATA flit has had time to reach the port.
    function void count_program_cycle(bit moved);
      int index;
      bit ready;
      if (!measure || op == null)
        return;
      if (op.command == null)
        return;
      index = op.data_count / 8;
      ready = index < PAGE_FLITS && op.command.data_sample_ns[index] >= 0.0 &&
              $realtime - op.command.data_sample_ns[index] >= ready_ns;
      if (moved) begin
        port_moved_words[port]++;
        port_ready_cycles[port]++;
      end else if (ready) begin
        port_ready_cycles[port]++;
      end
    endfunction

    function void take_data_word();
      count_program_cycle(1'b1);
      op.data[op.data_count] = out_data;
      op.data_count++;
      phase = (op.data_count == PAGE_WORDS) ? CONFIRM : DATA;
    endfunction

    function void take_request();
      int latency;
      if (read_op == null) begin
        fail($sformatf("%s: read request with no READ due", where()));
        return;
      end
      if (read_op.requests >= PAGE_WORDS) begin
        fail($sformatf("%s: read request with no READ due", where()));
        return;
      end
      if (read_op.requests == 0) begin
        read_op.wb_gap = int'(cycle - read_op.confirm_cycle - 1);
        if (busy_left[read_op.die] > 0 || cycle < ready_cycle[read_op.die] + 2)
          fail($sformatf("%s: read requests before ready for %s", where(), read_op.name()));
      end
      if (measure) begin
        port_moved_words[port]++;
        port_ready_cycles[port]++;
      end
      latency = 1 + int'($urandom_range(read_latency_max - 1));
      last_due = (cycle + latency > last_due) ? cycle + latency : last_due + 1;
      due.push_back(last_due);
      due_word.push_back(read_op.served[read_op.requests]);
      due_last.push_back(read_op.requests == PAGE_WORDS - 1);
      read_op.requests++;
      requested_words[port]++;
      if (read_op.requests == PAGE_WORDS) begin
        served_reads[port].push_back(read_op.served);
        earliest_start = cycle + 2;
        read_op = null;
      end
    endfunction

    // Read requests that a port could have taken but did not, while little read data is held.
    function void count_read_cycle();
      if (!measure || read_op == null)
        return;
      if (read_op.requests == 0 || read_op.requests >= PAGE_WORDS)
        return;
      if (requested_words[port] - returned_words[port] < PAGE_WORDS)
        port_ready_cycles[port]++;
    endfunction

    function void decode();
      bit idle_word;
      idle_word = out_type == WORD_IDLE && !read;
      if (out_type == WORD_IDLE && out_data != '0)
        fail($sformatf("%s: out_data %h while idle", where(), out_data));
      if (op != null)
        if (die !== op.die)
          fail($sformatf("%s: die changed during %s", where(), op.name()));
      if (waiting_on_die())
        if (die !== waiting_op.die)
          fail($sformatf("%s: die changed while waiting for %s", where(), waiting_op.name()));
      if (read && phase != IDLE)
        fail($sformatf("%s: read request during an operation", where()));

      case (phase)
        IDLE: begin
          if (read)
            take_request();
          else
            count_read_cycle();
          if (out_type == WORD_COMMAND) begin
            if (!last_idle)
              fail($sformatf("%s: operation starts without an idle cycle", where()));
            if (cycle < earliest_start)
              fail($sformatf("%s: operation starts before the last one ended", where()));
            if (waiting_on_die())
              fail($sformatf("%s: operation starts while %s waits for ready", where(), waiting_op.name()));
            close_read();
            waiting_op = null;
            if (out_data[7:0] inside {NAND_PROGRAM, NAND_READ, NAND_ERASE}) begin
              op = new(port, out_data[7:0], die);
              phase = ADDRESS;
            end else
              fail($sformatf("%s: command %02h outside an operation", where(), out_data[7:0]));
          end else if (out_type != WORD_IDLE)
            fail($sformatf("%s: word of type %b outside an operation", where(), out_type));
        end
        ADDRESS: begin
          if (out_type != WORD_ADDRESS) begin
            fail($sformatf("%s: %s not followed by its address", where(), op.name()));
            op = null;
            phase = IDLE;
          end else begin
            op.row = out_data;
            op.command = expect_operation(op);
            if (op.code == NAND_PROGRAM && op.command != null)
              for (int i = 0; i < PAGE_FLITS; i++)
                if (op.command.data_sample_ns[i] < 0.0) begin
                  fail($sformatf("%s: %s starts before its DATA flit %0d reached the bridge", where(), op.name(), i));
                  break;
                end
            phase = (op.code == NAND_PROGRAM) ? ADL : CONFIRM;
          end
        end
        ADL: begin
          if (out_type == WORD_IDLE) begin
            op.adl_gap++;
            if (op.adl_gap > timing_adl(registers.timing[port]))
              count_program_cycle(1'b0);
          end else if (out_type == WORD_DATA)
            take_data_word();
          else begin
            fail($sformatf("%s: word of type %b before the data of %s", where(), out_type, op.name()));
            op = null;
            phase = IDLE;
          end
        end
        DATA: begin
          if (out_type == WORD_DATA)
            take_data_word();
          else if (out_type == WORD_IDLE)
            count_program_cycle(1'b0);
          else begin
            fail($sformatf("%s: word of type %b inside the data of %s", where(), out_type, op.name()));
            op = null;
            phase = IDLE;
          end
        end
        default: begin
          if (out_type == WORD_COMMAND && out_data[7:0] == confirm_code(op.code)) begin
            complete_operation();
            phase = IDLE;
          end else begin
            fail($sformatf("%s: %s got type %b data %h where its confirm command belongs", where(), op.name(),
                           out_type, out_data));
            op = null;
            phase = IDLE;
          end
        end
      endcase
      last_idle = idle_word;
    endfunction

    function new(int port);
      this.port = port;
    endfunction

    function void nand_edge(logic [1:0] type_in, logic [31:0] data_in, logic die_in, logic read_in, logic link_reset);
      out_type = type_in;
      out_data = data_in;
      die = die_in;
      read = read_in;
      cycle++;
      edge_ns = $realtime;

      // Busy time of each die
      for (int d = 0; d < 2; d++)
        if (busy_left[d] > 1 || (busy_left[d] == 1 && !busy_hold[port])) begin
          busy_left[d]--;
          if (busy_left[d] == 0) begin
            rb_n[d] = 1'b1;
            ready_cycle[d] = cycle;
          end
        end

      // Link resets cut the operation in progress; the port may go on for six
      // cycles, as its reset passes two flops, and must then stay idle.
      if (seen_resets != link_resets) begin
        seen_resets = link_resets;
        edges_since_reset = 0;
        if (op != null)
          op.cut = 1'b1;
        op = null;
        read_op = null;
        waiting_op = null;
        phase = IDLE;
        earliest_start = 0;
      end
      if (edges_since_reset < 1000)
        edges_since_reset++;
      if (edges_since_reset <= 6 || !checks_on) begin
        last_idle = 1'b1;
      end else if (link_reset) begin
        if (out_type != WORD_IDLE || out_data != '0 || read)
          fail($sformatf("%s: not idle six cycles into a link reset", where()));
        last_idle = 1'b1;
      end else
        decode();

      // Read words back to the port
      if (due.size() > 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        in_valid = 1'b1;
        in_data = due_word.pop_front();
        if (due_last.pop_front())
          page_delivered_ns[port].push_back($realtime);
      end else if (stray_word[port] && due.size() == 0 && read_op == null && !read) begin
        stray_word[port] = 1'b0;
        in_valid = 1'b1;
        in_data = $urandom;
      end else begin
        in_valid = 1'b0;
        in_data = phy_noise ? $urandom : '0;
      end
    endfunction
  endclass

  phy_port phys [PORTS];

endpackage
