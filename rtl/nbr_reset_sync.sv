// Reset synchronizer with asynchronous assertion and a stretched release.
module nbr_reset_sync #(
  parameter int PINS = 1
) (
  input  logic            clk,
  input  logic [PINS-1:0] rst_n,
  output logic            reset,
  output logic            reset_early   // asserted with the pin, released with reset
);

  logic [PINS-1:0] pin_released;
  logic            released;
  logic [2:0]      hold_count;
  logic            hold;
  logic [1:0]      reset_pipe;

  // PIN SYNCHRONIZERS
  for (genvar i = 0; i < PINS; i++) begin : g_pin
    logic [1:0] stage;

    always_ff @(posedge clk or negedge rst_n[i]) begin
      if (!rst_n[i]) begin
        stage <= '0;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end

    assign pin_released[i] = stage[1];
  end

  assign released = &pin_released;

  // RELEASE STRETCH
  // The stretch flops are cleared by the synchronized level, which rises on a
  // clock edge of this domain, so their release is an ordinary timed path.
  always_ff @(posedge clk or negedge released) begin
    if (!released) begin
      hold_count <= '0;
      hold <= 1'b1;
    end else if (hold) begin
      hold_count <= hold_count + 3'd1;
      hold <= (hold_count != 3'd7);
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], hold};
  end

  assign reset = reset_pipe[1];

  // Ports with a handshake close on this, so that nothing is taken in the
  // cycles before the synchronous reset arrives.
  assign reset_early = hold | reset_pipe[1];

endmodule
