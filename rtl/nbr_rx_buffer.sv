// Receive buffer: 128 flit slots in two SRAM banks, per-port lists, credits.
module nbr_rx_buffer
  import nbr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // FROM THE HRX FIFO
  input  logic         fifo_rvalid,
  output logic         fifo_rready,
  input  logic [383:0] fifo_rdata,

  // CREDITS
  input  logic [63:0]  credit_limit,
  output logic [63:0]  credit_gray,

  // TOKEN RETURNS
  input  logic [7:0]   entry_freed,
  input  logic [7:0]   chunk_freed,

  // TO DISPATCH
  output logic         disp_valid,
  output logic [2:0]   disp_port,
  output logic         disp_last,
  output logic         disp_kind,
  output logic [7:0]   disp_tag,
  output logic [4:0]   disp_index,
  output logic [127:0] disp_data
);

  localparam int SLOTS = 128;
  localparam logic [2:0] CHUNKS = 3'd4;

  // class of a buffered flit: bit 0 DATA, bit 1 PROGRAM command
  localparam int CLASS_DATA = 0;
  localparam int CLASS_PROGRAM = 1;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_WORD0,
    WRITE_WORD2,
    WRITE_DONE
  } write_state_t;

  // BANK SLOTS
  // Bank 0 takes its writes when phase is 0 and its reads when phase is 1,
  // counted at the cycle that loads the SRAM input registers. Bank 1 follows
  // the same split, so reads and writes never meet on a bank.
  logic phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // FREE SLOTS
  logic [SLOTS-1:0] slot_free;
  logic [15:0]      group_any;
  logic [2:0]       group_first [16];
  logic [6:0]       free_slot;
  logic             free_any;
  logic             allocated_d1;
  logic             allocated_d2;
  logic             free_ok;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] <= |slot_free[8*g+:8];
      group_first[g] <= 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (slot_free[8*g+b]) begin
          group_first[g] <= 3'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    free_any <= |group_any;
    free_slot <= 7'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        free_slot <= {4'(g), group_first[g]};
      end
    end
  end

  // free_slot trails slot_free by two cycles, so it is not used for two
  // cycles after an allocation.
  assign free_ok = free_any & ~allocated_d1 & ~allocated_d2;

  // INPUT STAGE
  write_state_t write_state;
  logic [127:0] in_w1;
  logic [127:0] in_w2;
  logic [2:0]   in_port;
  logic [1:0]   in_class;
  logic [6:0]   in_slot;
  logic [2:0]   fifo_port;
  logic [1:0]   fifo_class;
  logic         capture;
  logic         accept;
  logic [7:0]   credit_spent;         // C[p] equals the flits received
  logic         input_clk;

  assign fifo_port = fifo_rdata[256+97:256+95];
  assign fifo_class[CLASS_DATA] = (fifo_rdata[256+111:256+108] == FLIT_DATA);
  assign fifo_class[CLASS_PROGRAM] = (fifo_rdata[256+111:256+108] != FLIT_DATA) & (fifo_rdata[255:248] == OP_PROGRAM);

  assign fifo_rready = ~reset & free_ok & ((write_state == WRITE_IDLE) | (write_state == WRITE_DONE));
  assign capture = fifo_rvalid & fifo_rready;

  // a flit beyond its port's credit is dropped here
  assign accept = capture & ~credit_spent[fifo_port];

  nbr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_w1 <= fifo_rdata[255:128];
    in_w2 <= fifo_rdata[127:0];
    in_port <= fifo_port;
    in_class <= fifo_class;
    in_slot <= free_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_state <= WRITE_IDLE;
      allocated_d1 <= 1'b0;
      allocated_d2 <= 1'b0;
    end else begin
      allocated_d1 <= accept;
      allocated_d2 <= allocated_d1;
      case (write_state)
        WRITE_IDLE: begin
          if (accept) begin
            write_state <= WRITE_WORD0;
          end
        end
        WRITE_WORD0: begin
          if (!phase) begin
            write_state <= WRITE_WORD2;
          end
        end
        WRITE_WORD2: begin
          if (!phase) begin
            write_state <= WRITE_DONE;
          end
        end
        default: begin
          write_state <= accept ? WRITE_WORD0 : WRITE_IDLE;
        end
      endcase
    end
  end

  // BANK INPUT REGISTERS
  logic         write_word0;
  logic         write_word2;
  logic         read_word0;
  logic         read_word12;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_addr [2];
  logic [127:0] bank0_wdata;
  logic [127:0] bank_rdata [2];
  logic [6:0]   read_slot;
  logic         bank0_data_clk;
  logic [8:1]   stage_valid;

  assign write_word0 = (write_state == WRITE_WORD0) & ~phase;
  assign write_word2 = (write_state == WRITE_WORD2) & ~phase;
  assign read_word0 = stage_valid[2];
  assign read_word12 = stage_valid[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= 2'b00;
    end else begin
      bank_ce[0] <= write_word0 | write_word2 | read_word0 | read_word12;
      bank_ce[1] <= write_word0 | read_word12;
    end
  end

  always_ff @(posedge clk) begin
    bank_we[0] <= ~phase;
    bank_we[1] <= ~phase;
    if (!phase) begin
      bank_addr[0] <= {in_slot, write_word2};
      bank_addr[1] <= {in_slot, 1'b0};
    end else begin
      bank_addr[0] <= {read_slot, read_word12};
      bank_addr[1] <= {read_slot, 1'b0};
    end
  end

  // w0 is loaded with the flit, w2 after w0 has been written
  nbr_clock_gate u_bank0_data_gate (
    .clk         (clk),
    .enable      (accept | write_word2),
    .test_enable (scan_en),
    .gclk        (bank0_data_clk)
  );

  always_ff @(posedge bank0_data_clk) begin
    bank0_wdata <= write_word2 ? in_w2 : fifo_rdata[383:256];
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    nbr_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata ((b == 0) ? bank0_wdata : in_w1),
      .rdata (bank_rdata[b])
    );
  end

  // PORT LISTS
  logic [6:0] next_slot [SLOTS];
  logic [1:0] next_class [SLOTS];
  logic [6:0] head [8];
  logic [6:0] tail [8];
  logic [1:0] head_class [8];
  logic [7:0] count [8];
  logic [7:0] nonempty;
  logic       append;
  logic       link_tail;
  logic [6:0] link_slot;
  logic       pop;
  logic [2:0] read_port;
  logic [7:0] read_grant;
  logic [1:0] read_class;

  // a flit joins its port list in the cycle after its last word is written
  assign append = (write_state == WRITE_DONE);
  assign link_tail = append & nonempty[in_port];
  assign link_slot = tail[in_port];
  assign pop = stage_valid[1];

  for (genvar s = 0; s < SLOTS; s++) begin : g_link
    logic       link_clk;
    logic [6:0] link_next;
    logic [1:0] link_class;

    nbr_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_tail & (link_slot == 7'(s))),
      .test_enable (scan_en),
      .gclk        (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_next <= in_slot;
      link_class <= in_class;
    end

    assign next_slot[s] = link_next;
    assign next_class[s] = link_class;
  end

  for (genvar p = 0; p < 8; p++) begin : g_list
    assign nonempty[p] = (count[p] != 8'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        count[p] <= 8'd0;
      end else if (append && (in_port == 3'(p))) begin
        count[p] <= count[p] + 8'd1;
      end else if (pop && read_grant[p]) begin
        count[p] <= count[p] - 8'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (append && (in_port == 3'(p))) begin
        tail[p] <= in_slot;
        if (!nonempty[p]) begin
          head[p] <= in_slot;
          head_class[p] <= in_class;
        end
      end else if (pop && read_grant[p]) begin
        head[p] <= next_slot[read_slot];
        head_class[p] <= next_class[read_slot];
      end
    end
  end

  // TOKENS
  logic [4:0] queue_tokens [8];
  logic [2:0] chunk_tokens [8];
  logic [7:0] eligible;

  for (genvar p = 0; p < 8; p++) begin : g_token
    logic take_entry;
    logic take_chunk;

    assign take_entry = pop & read_grant[p] & ~read_class[CLASS_DATA];
    assign take_chunk = pop & read_grant[p] & read_class[CLASS_PROGRAM];

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_tokens[p] <= 5'(QUEUE_ENTRIES);
        chunk_tokens[p] <= CHUNKS;
      end else begin
        queue_tokens[p] <= queue_tokens[p] + 5'(entry_freed[p]) - 5'(take_entry);
        chunk_tokens[p] <= chunk_tokens[p] + 3'(chunk_freed[p]) - 3'(take_chunk);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        eligible[p] <= 1'b0;
      end else begin
        eligible[p] <= nonempty[p]
                       & (head_class[p][CLASS_DATA]
                          | ((queue_tokens[p] != 5'd0) & (~head_class[p][CLASS_PROGRAM] | (chunk_tokens[p] != 3'd0))));
      end
    end
  end

  // RELEASE ARBITER
  // One flit is released every four cycles at most. The eligible bits are
  // rebuilt within that time from the counts and tokens the last release changed.
  logic       decide;
  logic [7:0] last_grant;
  logic [7:0] above_last;
  logic [7:0] masked;
  logic [7:0] grant;
  logic [2:0] grant_port;

  assign decide = phase & ~stage_valid[2] & (|eligible);

  always_comb begin
    above_last = '0;
    for (int p = 1; p < 8; p++) begin
      above_last[p] = above_last[p-1] | last_grant[p-1];
    end
    masked = eligible & above_last;
    grant = '0;
    grant_port = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (eligible[p]) begin
        grant = 8'(1) << p;
        grant_port = 3'(p);
      end
    end
    for (int p = 7; p >= 0; p--) begin
      if (masked[p]) begin
        grant = 8'(1) << p;
        grant_port = 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      last_grant <= 8'h80;
    end else begin
      stage_valid <= {stage_valid[7:1], decide};
      if (decide) begin
        last_grant <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      read_grant <= grant;
      read_port <= grant_port;
      read_slot <= head[grant_port];
      read_class <= head_class[grant_port];
    end
  end

  // SLOT RELEASE
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (accept && (free_slot == 7'(s))) begin
          slot_free[s] <= 1'b0;
        end else if (read_word12 && (read_slot == 7'(s))) begin
          slot_free[s] <= 1'b1;
        end
      end
    end
  end

  // HEADER AND PAYLOAD CAPTURE
  logic [2:0]   header_port;
  logic         header_kind;
  logic [7:0]   header_tag;
  logic [4:0]   header_index;
  logic [127:0] payload_w1;
  logic [127:0] payload_w2;
  logic         payload_clk;

  always_ff @(posedge clk) begin
    if (read_word12) begin
      header_port <= read_port;
      header_kind <= read_class[CLASS_DATA];
      header_tag <= bank_rdata[0][71:64];
      header_index <= bank_rdata[0][76:72];
    end
    if (stage_valid[6]) begin
      disp_port <= header_port;
      disp_kind <= header_kind;
      disp_tag <= header_tag;
      disp_index <= header_index;
    end
  end

  nbr_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (scan_en),
    .gclk        (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_w1 <= bank_rdata[1];
    payload_w2 <= bank_rdata[0];
  end

  // DISPATCH BEATS
  assign disp_valid = stage_valid[7] | stage_valid[8];
  assign disp_last = stage_valid[8];
  assign disp_data = stage_valid[8] ? payload_w2 : payload_w1;

  // CREDITS
  // The grant reads an eligibility registered a cycle earlier. That register
  // already counts the grant made in its own cycle, and a flit leaving in
  // that cycle can only make it cautious, so no port is granted past its limit.
  logic [7:0] credit [8];             // C[p]
  logic [7:0][7:0] in_use;            // U[p]
  logic [7:0] received [8];
  logic [7:0] in_use_total;
  logic [7:0] total_up;
  logic [7:0] total_down;
  logic [7:0] below_limit;
  logic [7:0] credit_after;           // ports after the last grant
  logic [7:0] credit_masked;
  logic [7:0] credit_grant;
  logic [7:0] credit_leave;
  logic       credit_room;
  logic       credit_any;

  assign credit_room = in_use_total < 8'd128;
  assign credit_any = credit_room & (|below_limit);
  assign credit_masked = below_limit & credit_after;

  // ROUND ROBIN GRANT
  always_comb begin
    credit_grant = '0;
    if (credit_room) begin
      for (int p = 7; p >= 0; p--) begin
        if (below_limit[p]) begin
          credit_grant = 8'(1) << p;
        end
      end
      for (int p = 7; p >= 0; p--) begin
        if (credit_masked[p]) begin
          credit_grant = 8'(1) << p;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_after <= '0;
    end else if (credit_any) begin
      for (int p = 0; p < 8; p++) begin
        credit_after[p] <= |(credit_grant & ((8'(1) << p) - 8'd1));
      end
    end
  end

  // a flit leaves when its slot is freed
  assign credit_leave = read_word12 ? read_grant : 8'd0;

  // both neighbours are formed ahead, so the late grant only selects
  assign total_up = in_use_total + 8'd1;
  assign total_down = in_use_total - 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_use_total <= 8'd0;
    end else begin
      case ({credit_any, read_word12})
        2'b10: in_use_total <= total_up;
        2'b01: in_use_total <= total_down;
        default: in_use_total <= in_use_total;
      endcase
    end
  end

  // PORT COUNTS
  for (genvar p = 0; p < 8; p++) begin : g_credit
    logic [7:0] limit;
    logic [7:0] credit_up;
    logic [7:0] in_use_up;
    logic [7:0] in_use_down;

    assign limit = credit_limit[8*p+:8];
    assign credit_up = credit[p] + 8'd1;
    assign in_use_up = in_use[p] + 8'd1;
    assign in_use_down = in_use[p] - 8'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[p] <= 8'd0;
        in_use[p] <= 8'd0;
        below_limit[p] <= 1'b0;
        received[p] <= 8'd0;
        credit_spent[p] <= 1'b1;
        credit_gray[8*p+:8] <= 8'd0;
      end else begin
        if (credit_grant[p]) begin
          credit[p] <= credit_up;
        end
        case ({credit_grant[p], credit_leave[p]})
          2'b10: in_use[p] <= in_use_up;
          2'b01: in_use[p] <= in_use_down;
          default: in_use[p] <= in_use[p];
        endcase
        if (credit_grant[p]) begin
          below_limit[p] <= {1'b0, in_use_up} < {1'b0, limit};
        end else begin
          below_limit[p] <= in_use[p] < limit;
        end
        if (accept && (fifo_port == 3'(p))) begin
          received[p] <= received[p] + 8'd1;
        end
        credit_spent[p] <= (credit[p] == received[p]);
        credit_gray[8*p+:8] <= credit[p] ^ (credit[p] >> 1);
      end
    end

    a_credit_gray_step : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      ((credit_gray[8*p+:8] ^ $past(credit_gray[8*p+:8])) & ((credit_gray[8*p+:8] ^ $past(credit_gray[8*p+:8])) - 1'b1)) == '0);
    a_in_use_max : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      in_use[p] <= 8'd128);
    a_in_use_leave : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      ~credit_leave[p] | (in_use[p] != 8'd0));
  end

  // CREDIT CHECKS
  a_in_use_total_max : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    in_use_total <= 8'd128);
  a_in_use_total_sum : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (9'(in_use[0]) + 9'(in_use[1]) + 9'(in_use[2]) + 9'(in_use[3]) + 9'(in_use[4]) + 9'(in_use[5])
     + 9'(in_use[6]) + 9'(in_use[7])) == {1'b0, in_use_total});
  a_credit_one_grant : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    ((credit_grant & (credit_grant - 8'd1)) == '0) && ((credit_grant != '0) == credit_any));
  a_credit_one_leave : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (credit_leave & (credit_leave - 8'd1)) == '0);

endmodule
