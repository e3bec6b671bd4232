package nbr_tb_pkg;
  import nbr_model_pkg::*;

  // REPORTING
  int errors;
  int error_limit = 20;
  bit finished;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= error_limit && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // HOST FAULTS
  localparam int CORRUPT_NEXT = 0;       // next new COMMAND or DATA flit gets a bad CRC
  localparam int SKIP_NEXT = 1;          // next new COMMAND or DATA flit is numbered but not sent
  localparam int DUPLICATE = 2;          // an acknowledged flit is sent again
  localparam int BREAK_FLIT = 3;         // a CONTROL flit loses valid after two words
  localparam int STRAY_WORD = 4;         // one valid word without the marker
  localparam int BOGUS_STATUS = 5;       // a STATUS flit from the host
  localparam int BOGUS_TYPE = 6;         // a flit of an invalid type
  localparam int INIT_WHILE_UP = 7;      // an INIT while the link is up
  localparam int CORRUPT_CONTROL = 8;    // a CONTROL flit with a bad CRC
  localparam int STRAY_DROPPED = 9;      // a stray word that the bridge must drop, being in reset

  // HOST FLITS
  class host_flit;
    flit_t flit;
    nbr_command command;
    bit timed;
    real sample_ns;
    bit busy_at_sample;
    longint starts_at_sample;

    function new(flit_t flit, nbr_command command);
      this.flit = flit;
      this.command = command;
      this.sample_ns = -1.0;
    endfunction
  endclass

  // Register contents the bench has written, and each port's flash as commands leave it.
  register_model registers;
  flash_image images [PORTS];
  bit checks_on;

  // CLOCKS AND RESET REQUESTS
  localparam real NAND_PERIOD = 1.666;
  real hrx_stretch;                      // added once to the next low phase of clk_hrx
  int reset_pin;
  int reset_cycles;
  bit reset_busy;
  real reset_width_ns = 0.0;             // pulse length in ns when above 0, else reset_cycles
  bit reset_aligned = 1'b0;              // pulse starts at one fixed phase of clk_nand against clk_ctl
  real reset_asserted_ns = -1.0;
  real reset_released_ns = -1.0;
  real pin_periods [5] = '{0.714, 1.0, 1.0, NAND_PERIOD, 1.428};

  function automatic string pin_name(int pin);
    case (pin)
      0: return "rst_core_n";
      1: return "rst_hrx_n";
      2: return "rst_htx_n";
      3: return "rst_nand_n";
      default: return "rst_ctl_n";
    endcase
  endfunction

  // FLASH PHY SETTINGS
  // Busy time in clk_nand cycles that each die holds rb_n low after a confirm command.
  int busy_program [PORTS];
  int busy_read [PORTS];
  int busy_erase [PORTS];
  int read_latency_max = 3;
  bit busy_hold [PORTS];                 // a die stays busy while this is set
  bit stray_word [PORTS];
  bit phy_noise = 1'b1;

  // One operation seen at a die port.
  class phy_op;
    int port;
    logic [7:0] code;
    logic die;
    logic [31:0] row;
    real start_ns;
    int adl_gap;
    int data_count;
    page_t data;
    bit confirmed;
    longint confirm_cycle;
    real confirm_ns;
    int wb_gap;
    int requests;
    page_t served;
    bit cut;
    nbr_command command;

    function new(int port, logic [7:0] code, logic die);
      this.port = port;
      this.code = code;
      this.die = die;
      this.start_ns = $realtime;
      this.wb_gap = -1;
      this.adl_gap = 0;
    endfunction

    function string name();
      return $sformatf("port %0d op %02h die %0d row %08h at %0.1f ns", port, code, die, row, start_ns);
    endfunction
  endclass

  // SCOREBOARD
  // Commands that must reach each port's flash, in order. An entry that was
  // outstanding at a link reset is marked aborted, and may appear or not.
  nbr_command flash_expect [PORTS][$];
  phy_op ops [PORTS][$];
  page_t served_reads [PORTS][$];

  function automatic bit op_matches(nbr_command command, phy_op op);
    logic [7:0] expected_code;
    case (command.opcode)
      OP_PROGRAM: expected_code = NAND_PROGRAM;
      OP_READ: expected_code = NAND_READ;
      default: expected_code = NAND_ERASE;
    endcase
    return expected_code == op.code && command.die == op.die && command.row == op.row;
  endfunction

  // Finds the command that an operation belongs to when its address is known.
  function automatic nbr_command expect_operation(phy_op op);
    nbr_command command;
    while (flash_expect[op.port].size() > 0) begin
      command = flash_expect[op.port][0];
      if (op_matches(command, op)) begin
        void'(flash_expect[op.port].pop_front());
        return command;
      end
      if (!command.aborted)
        break;
      void'(flash_expect[op.port].pop_front());
    end
    if (flash_expect[op.port].size() > 0)
      fail($sformatf("%s does not match the next command, %s", op.name(), flash_expect[op.port][0].name()));
    else
      fail($sformatf("%s has no command", op.name()));
    return null;
  endfunction

  // LINK RESETS
  // Time of the last assertion of any link-group reset pin.
  int link_resets;

  // Commands sent before a link reset are aborted; the host learns it from the INIT.
  function automatic void abort_flash_expectations();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < flash_expect[p].size(); i++)
        if (flash_expect[p][i].first_sent)
          flash_expect[p][i].aborted = 1'b1;
  endfunction


  // WORKLOAD FIGURES
  bit measure;
  longint requested_words [PORTS];       // read requests seen at each die port
  longint returned_words [PORTS];        // read words seen in DATA flits on htx
  longint rx_window_cycles;
  longint rx_busy_words;
  longint tx_window_cycles;
  longint tx_busy_words;
  longint port_ready_cycles [PORTS];
  longint port_moved_words [PORTS];
  // A program word counts as ready at the port this long after the bridge
  // sampled the last word of the DATA flit that carries it.
  real ready_ns = 100.0;

  // Time at which the PHY delivered the last word of each page read at a port.
  real page_delivered_ns [PORTS][$];
  int pages_in_bridge [PORTS];
  // A page counts as held in the bridge this long after its last word left the PHY.
  real page_latency_ns = 40.0;

  // Ports that hold read data the bridge may send: whole pages read from the
  // flash, less the words already seen in DATA flits.
  function automatic int ports_holding_read_data(int threshold);
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      while (pages_in_bridge[p] < page_delivered_ns[p].size() &&
             page_delivered_ns[p][pages_in_bridge[p]] <= $realtime - page_latency_ns)
        pages_in_bridge[p]++;
      if (longint'(PAGE_WORDS) * pages_in_bridge[p] - returned_words[p] >= threshold)
        count++;
    end
    return count;
  endfunction

  // RECEIVE BUFFER
  localparam int QUEUE_ENTRIES = 4;

  // ACK TURNAROUND
  real ack_turnaround_max = -1.0;
  int ack_measurements;
  int ack_contended;

endpackage
