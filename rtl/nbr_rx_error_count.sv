// Link error counter with a Gray-coded copy for the register domain.
module nbr_rx_error_count (
  input  logic        clk,
  input  logic        reset,
  input  logic        increment,
  output logic [15:0] count_gray
);

  logic        pending;
  logic [15:0] count;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      count <= '0;
      count_gray <= '0;
    end else begin
      pending <= increment;
      if (pending) begin
        count <= count + 16'd1;
      end
      count_gray <= count ^ (count >> 1);
    end
  end

  // GRAY STEP CHECK
  a_count_gray_step : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (((count_gray ^ $past(count_gray)) & ((count_gray ^ $past(count_gray)) - 1'b1)) == '0));

endmodule
