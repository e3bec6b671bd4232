package nbr_model_pkg;

  // FLIT FORMAT
  localparam logic [15:0] MARKER = 16'h5AC3;
  localparam logic [3:0] FLIT_CONTROL = 4'h0;
  localparam logic [3:0] FLIT_INIT = 4'h1;
  localparam logic [3:0] FLIT_COMMAND = 4'h2;
  localparam logic [3:0] FLIT_DATA = 4'h3;
  localparam logic [3:0] FLIT_STATUS = 4'h4;
  localparam logic [9:0] SEQ_NONE = 10'h3FF;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;

  localparam int PORTS = 8;
  localparam int PAGE_WORDS = 256;
  localparam int PAGE_FLITS = 32;
  localparam int BUFFER_FLITS = 128;

  // COMMANDS AND STATUS
  localparam logic [7:0] OP_PROGRAM = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_ERASE = 8'h03;
  localparam logic [7:0] CODE_OK = 8'h00;
  localparam logic [7:0] CODE_TIMEOUT = 8'h01;
  localparam logic [7:0] CODE_PROTOCOL = 8'h02;

  // DIE PORT WORDS
  localparam logic [1:0] WORD_IDLE = 2'b00;
  localparam logic [1:0] WORD_COMMAND = 2'b01;
  localparam logic [1:0] WORD_ADDRESS = 2'b10;
  localparam logic [1:0] WORD_DATA = 2'b11;
  localparam logic [7:0] NAND_PROGRAM = 8'h80;
  localparam logic [7:0] NAND_PROGRAM_CONFIRM = 8'h10;
  localparam logic [7:0] NAND_READ = 8'h00;
  localparam logic [7:0] NAND_READ_CONFIRM = 8'h30;
  localparam logic [7:0] NAND_ERASE = 8'h60;
  localparam logic [7:0] NAND_ERASE_CONFIRM = 8'hD0;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_LINK_STATUS = 16'h0004;
  localparam logic [15:0] REG_CRC_ERRORS = 16'h0010;
  localparam logic [15:0] REG_SEQUENCE_ERRORS = 16'h0014;
  localparam logic [15:0] REG_DUPLICATE_FLITS = 16'h0018;
  localparam logic [15:0] REG_FRAMING_ERRORS = 16'h001C;
  localparam logic [15:0] REG_PROTOCOL_ERRORS = 16'h0020;
  localparam logic [15:0] REG_PORT_BASE = 16'h0100;
  localparam logic [15:0] REG_CREDIT_LIMIT = 16'h0000;
  localparam logic [15:0] REG_TIMING = 16'h0004;
  localparam logic [15:0] REG_DATA_ERRORS = 16'h0008;
  localparam logic [31:0] ID_VALUE = 32'h4E42_5231;
  localparam logic [31:0] TIMING_RESET = 32'h0100_0804;
  localparam logic [7:0] CREDIT_LIMIT_RESET = 8'd16;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef logic [3:0][127:0] flit_words_t;
  typedef logic [31:0] page_t [PAGE_WORDS];

  typedef struct {
    logic [3:0] kind;
    logic [9:0] seq;
    logic [2:0] port;
    logic nak;
    logic [9:0] ack;
    logic [4:0] index;
    logic [7:0] tag;
    logic [63:0] credits;
    logic [127:0] w1;
    logic [127:0] w2;
  } flit_t;

  function automatic logic [15:0] port_register(int port, logic [15:0] offset);
    return REG_PORT_BASE + 16'(16 * port) + offset;
  endfunction

  function automatic string flit_kind_name(logic [3:0] kind);
    case (kind)
      FLIT_CONTROL: return "CONTROL";
      FLIT_INIT: return "INIT";
      FLIT_COMMAND: return "COMMAND";
      FLIT_DATA: return "DATA";
      FLIT_STATUS: return "STATUS";
      default: return $sformatf("type%0h", kind);
    endcase
  endfunction

  function automatic bit is_sequenced(logic [3:0] kind);
    return kind == FLIT_COMMAND || kind == FLIT_DATA || kind == FLIT_STATUS;
  endfunction

  // CRC-32
  // Bits go in most significant first, so the 480 bits are shifted through
  // one at a time; a table would save time but flits are few.
  function automatic logic [31:0] crc32(logic [479:0] bits);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 479; i >= 0; i--) begin
      feedback = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] flit_crc(flit_words_t words);
    return crc32({words[0], words[1], words[2], words[3][127:32]});
  endfunction

  function automatic bit flit_crc_good(flit_words_t words);
    return flit_crc(words) == words[3][31:0];
  endfunction

  // FLIT PACKING
  function automatic logic [127:0] header_word(flit_t flit);
    logic [127:0] word;
    word = '0;
    word[127:112] = MARKER;
    word[111:108] = flit.kind;
    word[107:98] = flit.seq;
    word[97:95] = flit.port;
    word[94] = flit.nak;
    word[93:84] = flit.ack;
    word[76:72] = flit.index;
    word[71:64] = flit.tag;
    word[63:0] = flit.credits;
    return word;
  endfunction

  function automatic flit_words_t flit_pack(flit_t flit);
    flit_words_t words;
    words[0] = header_word(flit);
    words[1] = flit.w1;
    words[2] = flit.w2;
    words[3] = '0;
    words[3][31:0] = flit_crc(words);
    return words;
  endfunction

  function automatic flit_t flit_unpack(flit_words_t words);
    flit_t flit;
    flit.kind = words[0][111:108];
    flit.seq = words[0][107:98];
    flit.port = words[0][97:95];
    flit.nak = words[0][94];
    flit.ack = words[0][93:84];
    flit.index = words[0][76:72];
    flit.tag = words[0][71:64];
    flit.credits = words[0][63:0];
    flit.w1 = words[1];
    flit.w2 = words[2];
    return flit;
  endfunction

  function automatic flit_t flit_empty(logic [3:0] kind);
    flit_t flit;
    flit.kind = kind;
    flit.seq = '0;
    flit.port = '0;
    flit.nak = 1'b0;
    flit.ack = SEQ_NONE;
    flit.index = '0;
    flit.tag = '0;
    flit.credits = '0;
    flit.w1 = '0;
    flit.w2 = '0;
    return flit;
  endfunction

  function automatic logic [7:0] credit_of(logic [63:0] credits, int port);
    return credits[8 * port +: 8];
  endfunction

  // SEQUENCE ARITHMETIC
  function automatic int seq_distance(logic [9:0] from, logic [9:0] to);
    return int'(10'(to - from));
  endfunction

  // 0 for equal, 1 for behind (within 512 below), 2 for ahead (within 511 above)
  function automatic int seq_compare(logic [9:0] seq, logic [9:0] expected);
    int distance;
    distance = seq_distance(expected, seq);
    if (distance == 0)
      return 0;
    if (distance >= 512)
      return 1;
    return 2;
  endfunction

  // COMMAND AND STATUS WORDS
  function automatic logic [127:0] command_word(logic [7:0] opcode, logic [7:0] tag, logic die, logic [31:0] row);
    logic [127:0] word;
    word = '0;
    word[127:120] = opcode;
    word[119:112] = tag;
    word[111] = die;
    word[95:64] = row;
    return word;
  endfunction

  function automatic logic [7:0] status_code(logic [127:0] word);
    return word[103:96];
  endfunction

  // PAGE DATA
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] pattern_word(logic [31:0] seed, int word);
    return mix32(seed ^ mix32(32'(word) + 32'h9E37_79B9));
  endfunction

  // Content of a page that was never written, so reads of fresh pages are checkable.
  function automatic logic [31:0] fresh_word(int port, logic die, logic [31:0] row, int word);
    return pattern_word(mix32(row ^ {28'(port), 3'b000, die} ^ 32'h5EED_0000), word);
  endfunction

  localparam logic [31:0] ERASED_WORD = 32'hFFFF_FFFF;

  function automatic logic [63:0] page_key(logic die, logic [31:0] row);
    return {31'd0, die, row};
  endfunction

  // Flit k carries page words 8k to 8k+7, byte 4j of word j in bits [7:0].
  function automatic logic [127:0] payload_word(page_t page, int index, int half);
    logic [127:0] word;
    for (int i = 0; i < 4; i++)
      word[32 * i +: 32] = page[8 * index + 4 * half + i];
    return word;
  endfunction

  // ONE COMMAND
  class nbr_command;
    int id;
    int port;
    logic [7:0] opcode;
    logic [7:0] tag;
    logic die;
    logic [31:0] row;
    page_t page;              // program data, or expected read data
    bit page_known;
    logic [7:0] code;         // expected completion code
    int data_flits;           // DATA flits sent after a PROGRAM
    bit reaches_flash;
    bit first_sent;
    bit aborted;
    bit done;
    int data_received;
    real data_sample_ns [PAGE_FLITS];
    real command_sample_ns = -1.0;      // the bridge took the last word of the COMMAND flit
    page_t received;

    function new(int id, int port, logic [7:0] opcode, logic [7:0] tag, logic die, logic [31:0] row);
      this.id = id;
      this.port = port;
      this.opcode = opcode;
      this.tag = tag;
      this.die = die;
      this.row = row;
      this.code = CODE_OK;
      this.data_flits = (opcode == OP_PROGRAM) ? PAGE_FLITS : 0;
      this.reaches_flash = (opcode == OP_PROGRAM || opcode == OP_READ || opcode == OP_ERASE);
      if (!this.reaches_flash)
        this.code = CODE_PROTOCOL;
      for (int i = 0; i < PAGE_FLITS; i++)
        this.data_sample_ns[i] = -1.0;
    endfunction

    function string name();
      return $sformatf("port %0d tag %02h op %02h die %0d row %08h (#%0d)", port, tag, opcode, die, row, id);
    endfunction

    function logic [127:0] command_w1();
      return command_word(opcode, tag, die, row);
    endfunction
  endclass

  // FLASH IMAGE
  // What a page holds after the commands issued so far, per port, in issue order.
  class flash_image;
    page_t pages [longint];
    bit unknown [longint];

    function void program_page(logic die, logic [31:0] row, page_t page);
      pages[longint'(page_key(die, row))] = page;
      unknown.delete(longint'(page_key(die, row)));
    endfunction

    function void erase_page(logic die, logic [31:0] row);
      page_t page;
      for (int j = 0; j < PAGE_WORDS; j++)
        page[j] = ERASED_WORD;
      program_page(die, row, page);
    endfunction

    function void forget(logic die, logic [31:0] row);
      unknown[longint'(page_key(die, row))] = 1'b1;
    endfunction

    function bit known(logic die, logic [31:0] row);
      return !unknown.exists(longint'(page_key(die, row)));
    endfunction

    function page_t read_page(int port, logic die, logic [31:0] row);
      page_t page;
      if (pages.exists(longint'(page_key(die, row))))
        return pages[longint'(page_key(die, row))];
      for (int j = 0; j < PAGE_WORDS; j++)
        page[j] = fresh_word(port, die, row, j);
      return page;
    endfunction
  endclass

  // BRIDGE RECEIVER
  // Follows every word the host puts on the link and predicts the error counters
  // and the bridge's expected sequence number.
  class receiver_model;
    bit link_up;
    logic [9:0] session;
    logic [9:0] expected;
    logic [9:0] last_accepted;
    int crc_errors;
    int sequence_errors;
    int duplicate_flits;
    int framing_errors;
    int protocol_errors;
    int accepted;

    function new();
      clear();
      link_up = 1'b0;
    endfunction

    function void clear();
      expected = '0;
      last_accepted = SEQ_NONE;
      crc_errors = 0;
      sequence_errors = 0;
      duplicate_flits = 0;
      framing_errors = 0;
      protocol_errors = 0;
      accepted = 0;
    endfunction

    // Returns 0 accepted, 1 duplicate, 2 ahead, 3 dropped otherwise.
    function int receive(flit_t flit, bit crc_good);
      int order;
      if (!crc_good) begin
        crc_errors++;
        return 3;
      end
      case (flit.kind)
        FLIT_INIT: begin
          if (link_up || flit.seq != session)
            protocol_errors++;
          else begin
            link_up = 1'b1;
            expected = '0;
            last_accepted = SEQ_NONE;
          end
          return 3;
        end
        FLIT_CONTROL:
          return 3;
        FLIT_COMMAND, FLIT_DATA: begin
          if (!link_up) begin
            protocol_errors++;
            return 3;
          end
          order = seq_compare(flit.seq, expected);
          if (order == 0) begin
            last_accepted = expected;
            expected = expected + 10'd1;
            accepted++;
            return 0;
          end
          if (order == 1) begin
            duplicate_flits++;
            return 1;
          end
          sequence_errors++;
          return 2;
        end
        default: begin
          protocol_errors++;
          return 3;
        end
      endcase
    endfunction

    function void framing();
      framing_errors++;
    endfunction
  endclass

  // REGISTERS
  class register_model;
    logic [7:0] credit_limit [PORTS];
    logic [31:0] timing [PORTS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < PORTS; p++) begin
        credit_limit[p] = CREDIT_LIMIT_RESET;
        timing[p] = TIMING_RESET;
      end
    endfunction

    static function logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value;
      value = old_value;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          value[8 * b +: 8] = data[8 * b +: 8];
      return value;
    endfunction

    function bit is_port_register(logic [15:0] address, output int port, output logic [15:0] offset);
      logic [15:0] word_address;
      word_address = {address[15:2], 2'b00};
      port = 0;
      offset = '0;
      if (word_address < REG_PORT_BASE || word_address >= REG_PORT_BASE + 16'h0080)
        return 1'b0;
      port = int'((word_address - REG_PORT_BASE) >> 4);
      offset = (word_address - REG_PORT_BASE) & 16'h000F;
      return offset != 16'h000C;
    endfunction

    function bit is_mapped(logic [15:0] address);
      int port;
      logic [15:0] offset;
      logic [15:0] word_address;
      word_address = {address[15:2], 2'b00};
      if (is_port_register(address, port, offset))
        return 1'b1;
      return word_address inside {REG_ID, REG_LINK_STATUS, REG_CRC_ERRORS, REG_SEQUENCE_ERRORS,
                                  REG_DUPLICATE_FLITS, REG_FRAMING_ERRORS, REG_PROTOCOL_ERRORS};
    endfunction

    // Applies a write and returns its response.
    function logic [1:0] write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
      int port;
      logic [15:0] offset;
      int sum;
      logic [7:0] limit;
      if (!is_port_register(address, port, offset))
        return RESP_SLVERR;
      if (offset == REG_DATA_ERRORS)
        return RESP_SLVERR;
      if (offset == REG_TIMING) begin
        timing[port] = merge(timing[port], data, strobe);
        return RESP_OKAY;
      end
      limit = strobe[0] ? data[7:0] : credit_limit[port];
      sum = 0;
      for (int p = 0; p < PORTS; p++)
        sum += (p == port) ? int'(limit) : int'(credit_limit[p]);
      if (limit > 8'd128 || sum > BUFFER_FLITS)
        return RESP_SLVERR;
      credit_limit[port] = limit;
      return RESP_OKAY;
    endfunction

    // Value of a register with a fixed or written value; counters are read elsewhere.
    function logic [31:0] value(logic [15:0] address);
      int port;
      logic [15:0] offset;
      if (is_port_register(address, port, offset)) begin
        if (offset == REG_CREDIT_LIMIT)
          return {24'd0, credit_limit[port]};
        if (offset == REG_TIMING)
          return timing[port];
        return '0;
      end
      if ({address[15:2], 2'b00} == REG_ID)
        return ID_VALUE;
      return '0;
    endfunction

    // Bits of a register that the specification defines.
    function logic [31:0] defined_bits(logic [15:0] address);
      int port;
      logic [15:0] offset;
      logic [15:0] word_address;
      word_address = {address[15:2], 2'b00};
      if (is_port_register(address, port, offset)) begin
        if (offset == REG_CREDIT_LIMIT)
          return 32'h0000_00FF;
        if (offset == REG_TIMING)
          return 32'hFFFF_FFFF;
        return 32'h0000_FFFF;
      end
      if (word_address == REG_ID)
        return 32'hFFFF_FFFF;
      if (word_address == REG_LINK_STATUS)
        return 32'h0000_0001;
      if (is_mapped(address))
        return 32'h0000_FFFF;
      return 32'hFFFF_FFFF;
    endfunction
  endclass

  // TIMING FIELDS
  function automatic int timing_adl(logic [31:0] timing);
    return int'(timing[7:0]);
  endfunction

  function automatic int timing_wb(logic [31:0] timing);
    return int'(timing[15:8]);
  endfunction

  function automatic int timing_busy_limit(logic [31:0] timing);
    return 256 * int'(timing[31:16]);
  endfunction

endpackage
