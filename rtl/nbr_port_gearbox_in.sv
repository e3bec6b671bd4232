// Gathers 32-bit PHY read words into 128-bit words, the first word in bits [31:0].
module nbr_port_gearbox_in #(
  parameter int HALVES = 3
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // PHY WORDS
  input  logic         word_valid,
  input  logic [31:0]  word,

  // READ-DATA FIFO
  output logic         fifo_wvalid,
  output logic [127:0] fifo_wdata,
  input  logic         fifo_wfull,
  output logic         push
);

  logic [HALVES-1:0] write_half;  // one-hot
  logic [1:0]        write_slot;
  logic [HALVES-1:0] half_full;
  logic [HALVES-1:0] push_half;   // one-hot
  logic [127:0]      half_word [HALVES];

  // The halves are filled and pushed in turn. The sequencer asks for a word
  // only while a slot is free for it.
  assign fifo_wvalid = |(half_full & push_half);
  assign push = fifo_wvalid & ~fifo_wfull;

  always_comb begin
    fifo_wdata = '0;
    for (int h = 0; h < HALVES; h++) begin
      fifo_wdata |= half_word[h] & {128{push_half[h]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_half <= HALVES'(1);
      write_slot <= '0;
      half_full <= '0;
      push_half <= HALVES'(1);
    end else begin
      if (word_valid) begin
        write_slot <= write_slot + 2'd1;
        if (write_slot == 2'd3) begin
          write_half <= {write_half[HALVES-2:0], write_half[HALVES-1]};
        end
      end
      half_full <= (half_full | ((word_valid && write_slot == 2'd3) ? write_half : '0))
                 & ~(push ? push_half : '0);
      if (push) begin
        push_half <= {push_half[HALVES-2:0], push_half[HALVES-1]};
      end
    end
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic        slot_clock;
      logic [31:0] held;

      nbr_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (word_valid && write_half[h] && write_slot == 2'(s)),
        .test_enable (scan_en),
        .gclk        (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        held <= word;
      end

      assign half_word[h][32*s +: 32] = held;
    end
  end

  // CHECKS
  a_slot_free : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    word_valid |-> ~|(half_full & write_half));

endmodule
