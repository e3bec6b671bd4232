// AXI4-Lite register block on clk_ctl.
module nbr_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,    // high from the pin's assertion to the end of reset

  // AXI4-LITE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // PORT SETTINGS, clk_core side
  output logic [63:0]  credit_limit,
  output logic [255:0] timing,
  output logic [7:0]   timing_load_req,
  input  logic [7:0]   timing_load_done,
  input  logic [127:0] data_errors,

  // LINK SESSION, to clk_hrx and clk_htx
  input  logic         link_reset,     // link reset pins synchronized to clk_ctl
  output logic [9:0]   session_gray,
  output logic         session_busy,

  // LINK STATUS, clk_hrx side
  input  logic         link_up,
  input  logic [15:0]  crc_errors_gray,
  input  logic [15:0]  sequence_errors_gray,
  input  logic [15:0]  duplicate_flits_gray,
  input  logic [15:0]  framing_errors_gray,
  input  logic [15:0]  protocol_errors_gray
);

  // READY GATING
  logic awready_q;
  logic wready_q;
  logic arready_q;

  assign s_axi_awready = awready_q & ~reset_early;
  assign s_axi_wready = wready_q & ~reset_early;
  assign s_axi_arready = arready_q & ~reset_early;

  localparam logic [31:0] BLOCK_ID = 32'h4E42_5231;
  localparam logic [7:0] CREDIT_LIMIT_RESET = 8'd16;
  localparam logic [31:0] TIMING_RESET = 32'h0100_0804;
  localparam logic [8:0] BUFFER_SLOTS = 9'd128;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_DECODE,
    WRITE_CREDIT_CHECK,
    WRITE_TIMING_WAIT,
    WRITE_TIMING_LOAD,
    WRITE_RESPOND
  } write_state_t;

  // HRX STATUS SYNCHRONIZERS
  logic [79:0] counter_gray;
  logic [79:0] counter_gray_sync;
  logic [79:0] counter_binary;
  logic [79:0] counter_value;
  logic        link_up_sync;

  assign counter_gray = {protocol_errors_gray, framing_errors_gray, duplicate_flits_gray,
                         sequence_errors_gray, crc_errors_gray};

  nbr_sync #(.WIDTH(80)) u_counter_sync (
    .clk (clk),
    .d   (counter_gray),
    .q   (counter_gray_sync)
  );

  nbr_sync #(.WIDTH(1)) u_link_up_sync (
    .clk (clk),
    .d   (link_up),
    .q   (link_up_sync)
  );

  for (genvar c = 0; c < 5; c++) begin : g_counter
    for (genvar b = 0; b < 16; b++) begin : g_bit
      assign counter_binary[16*c+b] = ^counter_gray_sync[16*c+15:16*c+b];
    end
  end

  always_ff @(posedge clk) begin
    counter_value <= counter_binary;
  end

  // LINK SESSION
  // The session number counts the ends of link resets and crosses as a Gray
  // count. session_busy tells the link side not to use it. Busy rises two
  // cycles before a clear by reset reaches the Gray code and falls two cycles
  // after a step, so a link domain that sees it low also holds the new number.
  logic [9:0] session;
  logic       session_clear;
  logic [2:0] link_reset_pipe;
  logic       link_reset_end;

  assign link_reset_end = link_reset_pipe[0] & ~link_reset;

  always_ff @(posedge clk) begin
    link_reset_pipe <= {link_reset_pipe[1:0], link_reset};
    session_clear <= reset;
    session_busy <= reset | link_reset | (|link_reset_pipe);
    session_gray <= session ^ (session >> 1);
  end

  always_ff @(posedge clk) begin
    if (session_clear) begin
      session <= '0;
    end else if (link_reset_end) begin
      session <= session + 10'd1;
    end
  end

  a_session_gray_step : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (((session_gray ^ $past(session_gray)) & ((session_gray ^ $past(session_gray)) - 1'b1)) == '0));

  // SETTINGS
  logic [7:0]  limit [8];
  logic [31:0] timing_value [8];
  logic [8:0]  limit_sum;
  logic [7:0]  load_pending;
  logic [7:0]  load_req;

  for (genvar p = 0; p < 8; p++) begin : g_port_out
    assign credit_limit[8*p+7:8*p] = limit[p];
    assign timing[32*p+31:32*p] = timing_value[p];
  end

  assign timing_load_req = load_req;

  // WRITE CHANNEL
  write_state_t write_state;
  logic         aw_have;
  logic         w_have;
  logic [13:0]  write_word;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         aw_take;
  logic         w_take;
  logic [2:0]   write_port;
  logic         write_is_port;
  logic [1:0]   write_field;
  logic [7:0]   limit_new;
  logic [8:0]   limit_others;
  logic [8:0]   limit_total;
  logic [31:0]  timing_new;
  logic         port_idle;
  logic         credit_commit;
  logic         timing_commit;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;

  assign write_port = write_word[4:2];
  assign write_is_port = (write_word[13:5] == 9'b0_0000_0010);
  assign write_field = write_word[1:0];
  assign port_idle = ~load_pending[write_port] & ~load_req[write_port] & ~timing_load_done[write_port];
  assign limit_total = limit_others + {1'b0, limit_new};
  assign credit_commit = (write_state == WRITE_CREDIT_CHECK) & (limit_total <= BUFFER_SLOTS) & (limit_new <= BUFFER_SLOTS[7:0]);
  assign timing_commit = (write_state == WRITE_TIMING_WAIT) & port_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_state <= WRITE_IDLE;
      aw_have <= 1'b0;
      w_have <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (aw_take) begin
            aw_have <= 1'b1;
            awready_q <= 1'b0;
          end else if (!aw_have) begin
            awready_q <= 1'b1;
          end
          if (w_take) begin
            w_have <= 1'b1;
            wready_q <= 1'b0;
          end else if (!w_have) begin
            wready_q <= 1'b1;
          end
          if ((aw_have | aw_take) & (w_have | w_take)) begin
            write_state <= WRITE_DECODE;
            awready_q <= 1'b0;
            wready_q <= 1'b0;
          end
        end

        WRITE_DECODE: begin
          if (write_is_port & (write_field == 2'd0)) begin
            write_state <= WRITE_CREDIT_CHECK;
          end else if (write_is_port & (write_field == 2'd1)) begin
            write_state <= WRITE_TIMING_WAIT;
          end else begin
            write_state <= WRITE_RESPOND;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
          end
        end

        WRITE_CREDIT_CHECK: begin
          write_state <= WRITE_RESPOND;
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= credit_commit ? RESP_OKAY : RESP_SLVERR;
        end

        WRITE_TIMING_WAIT: begin
          if (port_idle) begin
            write_state <= WRITE_TIMING_LOAD;
          end
        end

        WRITE_TIMING_LOAD: begin
          if (!load_pending[write_port]) begin
            write_state <= WRITE_RESPOND;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_OKAY;
          end
        end

        default: begin
          if (s_axi_bready) begin
            write_state <= WRITE_IDLE;
            s_axi_bvalid <= 1'b0;
            aw_have <= 1'b0;
            w_have <= 1'b0;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // write address and data are held from their handshakes until the response
  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_word <= s_axi_awaddr[15:2];
    end
    if (w_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // CREDIT LIMIT CHECK
  always_ff @(posedge clk) begin
    limit_new <= write_strobe[0] ? write_data[7:0] : limit[write_port];
    limit_others <= limit_sum - {1'b0, limit[write_port]};
  end

  for (genvar b = 0; b < 4; b++) begin : g_timing_byte
    assign timing_new[8*b+7:8*b] = write_strobe[b] ? write_data[8*b+7:8*b] : timing_value[write_port][8*b+7:8*b];
  end

  // SETTING REGISTERS AND TIMING LOADS
  // A load is requested once the port has dropped its done from the load
  // before, so the handshake always runs through all four phases.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < 8; p++) begin
        limit[p] <= CREDIT_LIMIT_RESET;
        timing_value[p] <= TIMING_RESET;
      end
      limit_sum <= 9'd8 * {1'b0, CREDIT_LIMIT_RESET};
      load_pending <= '1;
      load_req <= '0;
    end else begin
      if (credit_commit) begin
        limit[write_port] <= limit_new;
        limit_sum <= limit_total;
      end
      for (int p = 0; p < 8; p++) begin
        if (timing_commit && (write_port == 3'(p))) begin
          timing_value[p] <= timing_new;
          load_pending[p] <= 1'b1;
        end else if (load_req[p] & timing_load_done[p]) begin
          load_pending[p] <= 1'b0;
        end
        if (load_req[p]) begin
          load_req[p] <= ~timing_load_done[p];
        end else begin
          load_req[p] <= load_pending[p] & ~timing_load_done[p];
        end
      end
    end
  end

  // READ CHANNEL
  logic        read_busy;
  logic        read_decode;
  logic [13:0] read_word;
  logic [31:0] read_value;
  logic        read_error;
  logic [2:0]  read_port;

  assign read_port = read_word[4:2];

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (read_word[13:5] == 9'b0_0000_0010) begin
      case (read_word[1:0])
        2'd0: read_value = {24'd0, limit[read_port]};
        2'd1: read_value = timing_value[read_port];
        2'd2: read_value = {16'd0, data_errors[16*read_port+:16]};
        default: read_error = 1'b1;
      endcase
    end else begin
      case (read_word)
        14'h0000: read_value = BLOCK_ID;
        14'h0001: read_value = {31'd0, link_up_sync};
        14'h0004: read_value = {16'd0, counter_value[15:0]};
        14'h0005: read_value = {16'd0, counter_value[31:16]};
        14'h0006: read_value = {16'd0, counter_value[47:32]};
        14'h0007: read_value = {16'd0, counter_value[63:48]};
        14'h0008: read_value = {16'd0, counter_value[79:64]};
        default: read_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_busy <= 1'b0;
      read_decode <= 1'b0;
      arready_q <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (s_axi_arvalid & s_axi_arready) begin
        read_busy <= 1'b1;
        read_decode <= 1'b1;
        arready_q <= 1'b0;
      end else if (read_decode) begin
        read_decode <= 1'b0;
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rvalid & s_axi_rready) begin
        read_busy <= 1'b0;
        s_axi_rvalid <= 1'b0;
        arready_q <= 1'b1;
      end else if (!read_busy) begin
        arready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid & s_axi_arready) begin
      read_word <= s_axi_araddr[15:2];
    end
    if (read_decode) begin
      s_axi_rdata <= read_error ? 32'd0 : read_value;
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
