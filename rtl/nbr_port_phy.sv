// Flash operation sequencer of one die port, with its pin registers and gearboxes.
module nbr_port_phy #(
  parameter int INDEX_BITS = 4,
  parameter int COMMAND_BITS = 37 + INDEX_BITS,
  parameter int STATUS_BITS = 4 + INDEX_BITS
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [31:0]             timing,

  // CROSSINGS
  input  logic                    command_valid,
  input  logic [COMMAND_BITS-1:0] command_data,
  output logic                    command_ready,
  input  logic                    program_valid,
  input  logic [127:0]            program_data,
  output logic                    program_ready,
  output logic                    read_valid,
  output logic [127:0]            read_data,
  input  logic                    read_full,
  output logic                    status_valid,
  output logic [STATUS_BITS-1:0]  status_data,
  input  logic                    status_full,

  // DIE PORT
  output logic [1:0]              out_type,
  output logic [31:0]             out_data,
  output logic                    die,
  output logic                    read,
  input  logic [31:0]             in_data,
  input  logic                    in_valid,
  input  logic [1:0]              rb_n
);

  // WORD TYPES
  localparam logic [1:0] TYPE_IDLE = 2'b00;
  localparam logic [1:0] TYPE_COMMAND = 2'b01;
  localparam logic [1:0] TYPE_ADDRESS = 2'b10;
  localparam logic [1:0] TYPE_DATA = 2'b11;

  // OPERATIONS (low bits of the opcode)
  localparam logic [1:0] OP_PROGRAM = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;

  localparam int READ_HALVES = 3;

  // SEQUENCER STATES
  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_ADDRESS = 4'd1;
  localparam logic [3:0] STATE_ADL = 4'd2;
  localparam logic [3:0] STATE_DATA = 4'd3;
  localparam logic [3:0] STATE_CONFIRM = 4'd4;
  localparam logic [3:0] STATE_WB = 4'd5;
  localparam logic [3:0] STATE_WAIT = 4'd6;
  localparam logic [3:0] STATE_STATUS = 4'd7;
  localparam logic [3:0] STATE_READS = 4'd8;

  logic [3:0]            state;
  logic [1:0]            op;
  logic [31:0]           row;
  logic [INDEX_BITS+1:0] op_entry;
  logic [7:0]            t_adl;
  logic [7:0]            t_wb;
  logic [15:0]           busy_timeout;
  logic [8:0]            count;
  logic [7:0]            words;
  logic [23:0]           wait_left;
  logic                  timed_out;
  logic [8:0]            requested;
  logic [8:0]            received;
  logic [3:0]            outstanding;
  logic [3:0]            credits;
  logic [7:0]            first_code;
  logic [7:0]            confirm_code;
  logic                  die_ready;
  logic                  request;
  logic                  word_accept;
  logic                  push;
  logic                  program_word_valid;
  logic [31:0]           program_word;
  logic                  program_take;
  logic [31:0]           in_data_pin;
  logic                  in_valid_pin;
  logic [1:0]            rb_n_pin;

  // PIN INPUTS
  always_ff @(posedge clk) begin
    in_data_pin <= in_data;
    rb_n_pin <= rb_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_pin <= 1'b0;
    end else begin
      in_valid_pin <= in_valid;
    end
  end

  // COMMAND CODES
  always_comb begin
    case (command_data[34:33])
      OP_PROGRAM: first_code = 8'h80;
      OP_READ: first_code = 8'h00;
      default: first_code = 8'h60;
    endcase
    case (op)
      OP_PROGRAM: confirm_code = 8'h10;
      OP_READ: confirm_code = 8'h30;
      default: confirm_code = 8'hD0;
    endcase
  end

  // SEQUENCER
  assign command_ready = state == STATE_IDLE;
  assign program_take = (state == STATE_DATA) & program_word_valid;
  assign die_ready = die ? rb_n_pin[1] : rb_n_pin[0];
  assign status_valid = state == STATE_STATUS;
  assign status_data = {op_entry, op == OP_READ, timed_out};

  // The sequencer runs a cycle ahead of the output pins and sees rb_n a cycle
  // behind its pin. WB therefore lasts t_wb + 2 cycles, so that the first WAIT
  // cycle looks at rb_n in the first pin cycle after the t_wb idle cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      out_type <= TYPE_IDLE;
      out_data <= '0;
      die <= 1'b0;
    end else begin
      out_type <= TYPE_IDLE;
      out_data <= '0;
      case (state)
        STATE_IDLE: begin
          if (command_valid) begin
            out_type <= TYPE_COMMAND;
            out_data <= {24'd0, first_code};
            die <= command_data[32];
            state <= STATE_ADDRESS;
          end
        end
        STATE_ADDRESS: begin
          out_type <= TYPE_ADDRESS;
          out_data <= row;
          if (op != OP_PROGRAM) begin
            state <= STATE_CONFIRM;
          end else if (t_adl == 8'd0) begin
            state <= STATE_DATA;
          end else begin
            state <= STATE_ADL;
          end
        end
        STATE_ADL: begin
          if (count == 9'd1) begin
            state <= STATE_DATA;
          end
        end
        STATE_DATA: begin
          if (program_take) begin
            out_type <= TYPE_DATA;
            out_data <= program_word;
            if (words == 8'd255) begin
              state <= STATE_CONFIRM;
            end
          end
        end
        STATE_CONFIRM: begin
          out_type <= TYPE_COMMAND;
          out_data <= {24'd0, confirm_code};
          state <= STATE_WB;
        end
        STATE_WB: begin
          if (count == 9'd0) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (die_ready || (busy_timeout != 16'd0 && wait_left == 24'd1)) begin
            state <= STATE_STATUS;
          end
        end
        STATE_STATUS: begin
          if (!status_full) begin
            state <= (op == OP_READ && !timed_out) ? STATE_READS : STATE_IDLE;
          end
        end
        STATE_READS: begin
          if (received[8]) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // OPERATION FIELDS AND COUNTERS
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        if (command_valid) begin
          op <= command_data[34:33];
          row <= command_data[31:0];
          op_entry <= command_data[COMMAND_BITS-1:35];
          t_adl <= timing[7:0];
          t_wb <= timing[15:8];
          busy_timeout <= timing[31:16];
        end
        words <= '0;
      end
      STATE_ADDRESS: begin
        count <= {1'b0, t_adl};
      end
      STATE_ADL: begin
        count <= count - 9'd1;
      end
      STATE_DATA: begin
        if (program_take) begin
          words <= words + 8'd1;
        end
      end
      STATE_CONFIRM: begin
        count <= {1'b0, t_wb} + 9'd1;
        wait_left <= {busy_timeout, 8'd0};
      end
      STATE_WB: begin
        count <= count - 9'd1;
      end
      STATE_WAIT: begin
        timed_out <= ~die_ready;
        wait_left <= wait_left - 24'd1;
      end
      default: begin
      end
    endcase
  end

  // READ REQUESTS
  // credits counts the words that the gearbox can still take, less those
  // asked for and not yet back, so the PHY never has to hold a word. Words
  // freed by a push count in the same cycle.
  assign request = (state == STATE_READS) & ~requested[8] & ((credits != 4'd0) | push);
  assign word_accept = in_valid_pin & (outstanding != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      read <= 1'b0;
      outstanding <= '0;
      credits <= 4'(4 * READ_HALVES);
    end else begin
      read <= request;
      outstanding <= outstanding + {3'd0, request} - {3'd0, word_accept};
      credits <= credits - {3'd0, request} + (push ? 4'd4 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_STATUS) begin
      requested <= '0;
      received <= '0;
    end else begin
      requested <= requested + {8'd0, request};
      received <= received + {8'd0, word_accept};
    end
  end

  // GEARBOXES
  nbr_port_gearbox_out u_gearbox_out (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .fifo_rvalid (program_valid),
    .fifo_rdata  (program_data),
    .fifo_rready (program_ready),
    .word_valid  (program_word_valid),
    .word        (program_word),
    .word_take   (program_take)
  );

  nbr_port_gearbox_in #(
    .HALVES (READ_HALVES)
  ) u_gearbox_in (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .word_valid  (word_accept),
    .word        (in_data_pin),
    .fifo_wvalid (read_valid),
    .fifo_wdata  (read_data),
    .fifo_wfull  (read_full),
    .push        (push)
  );

  // CHECKS
  a_credit_range : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    credits <= 4'(4 * READ_HALVES));

endmodule
