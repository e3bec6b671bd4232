// Read bank port, read-data writer and the return beats to dispatch.
module nbr_port_readback (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // READ-DATA FIFO
  input  logic         fifo_rvalid,
  input  logic [127:0] fifo_rdata,
  output logic         fifo_rready,

  // WRITER CONTROL
  input  logic         writer_start,
  input  logic [1:0]   writer_chunk,
  output logic         writer_done,

  // RETURN CONTROL
  input  logic         return_start,
  input  logic         return_read,
  input  logic [1:0]   return_chunk,
  input  logic [7:0]   return_tag,
  input  logic [127:0] return_status,
  output logic         return_done,

  // BANK
  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_address,
  output logic [127:0] bank_wdata,
  input  logic [127:0] bank_rdata,

  // DISPATCH
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic         ret_last,
  output logic         ret_kind,
  output logic [7:0]   ret_tag,
  output logic [4:0]   ret_index,
  output logic [127:0] ret_data
);

  // RETURN STATES
  localparam logic [1:0] RETURN_IDLE = 2'd0;
  localparam logic [1:0] RETURN_FETCH_FIRST = 2'd1;
  localparam logic [1:0] RETURN_FETCH_SECOND = 2'd2;
  localparam logic [1:0] RETURN_SEND = 2'd3;

  logic         write_clock;
  logic         first_clock;
  logic         second_clock;
  logic         writer_active;
  logic [1:0]   writer_bank_chunk;
  logic [5:0]   writer_word;
  logic         pop;
  logic [1:0]   return_state;
  logic         fetch;
  logic [1:0]   flit_chunk;
  logic         sending_status;
  logic         issued_first;
  logic         issued_second;
  logic         returned_first;
  logic         returned_second;
  logic         beat_taken;
  logic         flit_taken;
  logic         load_status;
  logic         advance;
  logic         first_enable;
  logic         second_enable;
  logic [127:0] first_word;
  logic [127:0] second_word;

  // BANK ARBITRATION
  // Return fetches take the bank first so that the two beats of a flit stay
  // close. The writer only waits, because its chunk is already reserved.
  assign fetch = (return_state == RETURN_FETCH_FIRST) | (return_state == RETURN_FETCH_SECOND);
  assign fifo_rready = writer_active & ~fetch;
  assign pop = fifo_rvalid & fifo_rready;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= fetch | pop;
      bank_we <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      bank_address <= {flit_chunk, ret_index, return_state == RETURN_FETCH_SECOND};
    end else if (pop) begin
      bank_address <= {writer_bank_chunk, writer_word};
    end
  end

  nbr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    bank_wdata <= fifo_rdata;
  end

  // WRITER
  always_ff @(posedge clk) begin
    if (reset) begin
      writer_active <= 1'b0;
      writer_done <= 1'b0;
    end else begin
      writer_done <= pop & (writer_word == 6'd63);
      if (writer_start) begin
        writer_active <= 1'b1;
      end else if (pop && writer_word == 6'd63) begin
        writer_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writer_start) begin
      writer_bank_chunk <= writer_chunk;
      writer_word <= '0;
    end else if (pop) begin
      writer_word <= writer_word + 6'd1;
    end
  end

  // RETURN SEQUENCE
  assign beat_taken = ret_valid & ret_ready;
  assign flit_taken = beat_taken & ret_last;
  assign load_status = ((return_state == RETURN_IDLE) & return_start & ~return_read)
                     | (flit_taken & ~sending_status & (ret_index == 5'd31));

  always_ff @(posedge clk) begin
    if (reset) begin
      return_state <= RETURN_IDLE;
      issued_first <= 1'b0;
      issued_second <= 1'b0;
      returned_first <= 1'b0;
      returned_second <= 1'b0;
      ret_valid <= 1'b0;
      ret_last <= 1'b0;
      return_done <= 1'b0;
    end else begin
      issued_first <= return_state == RETURN_FETCH_FIRST;
      issued_second <= return_state == RETURN_FETCH_SECOND;
      returned_first <= issued_first;
      returned_second <= issued_second;
      return_done <= flit_taken & sending_status;

      case (return_state)
        RETURN_IDLE: begin
          if (return_start) begin
            return_state <= return_read ? RETURN_FETCH_FIRST : RETURN_SEND;
          end
        end
        RETURN_FETCH_FIRST: begin
          return_state <= RETURN_FETCH_SECOND;
        end
        RETURN_FETCH_SECOND: begin
          return_state <= RETURN_SEND;
        end
        default: begin
          if (flit_taken) begin
            if (sending_status) begin
              return_state <= RETURN_IDLE;
            end else if (ret_index != 5'd31) begin
              return_state <= RETURN_FETCH_FIRST;
            end
          end
        end
      endcase

      if (returned_second || load_status) begin
        ret_valid <= 1'b1;
      end else if (flit_taken) begin
        ret_valid <= 1'b0;
      end
      if (beat_taken) begin
        ret_last <= ~ret_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_state == RETURN_IDLE && return_start) begin
      flit_chunk <= return_chunk;
      ret_tag <= return_tag;
      ret_index <= '0;
      ret_kind <= ~return_read;
      sending_status <= ~return_read;
    end else if (flit_taken && !sending_status) begin
      if (ret_index == 5'd31) begin
        ret_index <= '0;
        ret_kind <= 1'b1;
        sending_status <= 1'b1;
      end else begin
        ret_index <= ret_index + 5'd1;
      end
    end
  end

  // RETURN WORDS
  // ret_data is driven by first_word alone. The second word moves up when the
  // first beat is taken, and the selects below come from flops only, because
  // that move waits for ret_ready.
  assign advance = beat_taken & ~ret_last;
  assign first_enable = returned_first | advance | load_status;
  assign second_enable = returned_second | load_status;

  nbr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gclk        (first_clock)
  );

  nbr_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gclk        (second_clock)
  );

  always_ff @(posedge first_clock) begin
    if (returned_first) begin
      first_word <= bank_rdata;
    end else if (ret_last || return_state == RETURN_IDLE) begin
      first_word <= return_status;
    end else begin
      first_word <= second_word;
    end
  end

  always_ff @(posedge second_clock) begin
    second_word <= bank_rdata & {128{returned_second}};
  end

  assign ret_data = first_word;

  // CHECKS
  a_writer_idle : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    writer_start |-> ~writer_active);
  a_return_idle : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    return_start |-> (return_state == RETURN_IDLE));

endmodule
