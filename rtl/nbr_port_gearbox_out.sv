// Splits 128-bit program words into four 32-bit PHY words, bits [31:0] first.
module nbr_port_gearbox_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // PROGRAM-DATA FIFO
  input  logic         fifo_rvalid,
  input  logic [127:0] fifo_rdata,
  output logic         fifo_rready,

  // PHY WORDS
  output logic         word_valid,
  output logic [31:0]  word,
  input  logic         word_take
);

  logic         load;
  logic         load_clock;
  logic [127:0] held;
  logic [1:0]   slot;

  assign fifo_rready = ~word_valid | (word_take & (slot == 2'd3));
  assign load = fifo_rvalid & fifo_rready;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      slot <= '0;
    end else begin
      if (load) begin
        word_valid <= 1'b1;
      end else if (word_take && slot == 2'd3) begin
        word_valid <= 1'b0;
      end
      if (word_take) begin
        slot <= slot + 2'd1;
      end
    end
  end

  nbr_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (load_clock)
  );

  always_ff @(posedge load_clock) begin
    held <= fifo_rdata;
  end

  always_comb begin
    case (slot)
      2'd0: word = held[31:0];
      2'd1: word = held[63:32];
      2'd2: word = held[95:64];
      default: word = held[127:96];
    endcase
  end

  // CHECKS
  a_take_valid : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    word_take |-> word_valid);

endmodule
