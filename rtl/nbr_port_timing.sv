// Loads a port's TIMING value into clk_nand with a toggle and its acknowledgment.
module nbr_port_timing (
  // CORE SIDE
  input  logic        clk_core,
  input  logic        reset_core,
  input  logic [31:0] timing,
  input  logic        timing_load_req,
  output logic        timing_load_done,
  output logic        timing_ready,

  // NAND SIDE
  input  logic        clk_nand,
  input  logic        reset_nand,
  output logic [31:0] nand_timing
);

  // CORE STATES
  localparam logic [1:0] LOAD_START = 2'd0;
  localparam logic [1:0] LOAD_WAIT = 2'd1;
  localparam logic [1:0] LOAD_IDLE = 2'd2;
  localparam logic [1:0] LOAD_DONE = 2'd3;

  logic [1:0]  load_state;
  logic [31:0] held_timing;
  logic        load_toggle;
  logic        load_for_request;
  logic        ack_at_core;
  logic        load_at_nand;
  logic        ack_toggle;

  // CORE SIDE
  // After a reset the value in the registers is loaded once without a
  // request, so a port never starts an operation on an unknown timing value.
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      load_state <= LOAD_START;
      load_toggle <= 1'b0;
      load_for_request <= 1'b0;
      timing_ready <= 1'b0;
      timing_load_done <= 1'b0;
    end else begin
      case (load_state)
        LOAD_START: begin
          load_toggle <= ~load_toggle;
          load_for_request <= timing_load_req;
          load_state <= LOAD_WAIT;
        end
        LOAD_WAIT: begin
          if (ack_at_core == load_toggle) begin
            timing_ready <= 1'b1;
            timing_load_done <= load_for_request;
            load_state <= load_for_request ? LOAD_DONE : LOAD_IDLE;
          end
        end
        LOAD_IDLE: begin
          if (timing_load_req) begin
            load_toggle <= ~load_toggle;
            load_for_request <= 1'b1;
            load_state <= LOAD_WAIT;
          end
        end
        default: begin
          if (!timing_load_req) begin
            timing_load_done <= 1'b0;
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_state == LOAD_START || (load_state == LOAD_IDLE && timing_load_req)) begin
      held_timing <= timing;
    end
  end

  nbr_sync u_ack_sync (
    .clk (clk_core),
    .d   (ack_toggle),
    .q   (ack_at_core)
  );

  // NAND SIDE
  // held_timing is stable from before the toggle until the acknowledgment
  // returns, so the bus is taken here without its own synchronizer.
  nbr_sync u_load_sync (
    .clk (clk_nand),
    .d   (load_toggle),
    .q   (load_at_nand)
  );

  always_ff @(posedge clk_nand) begin
    if (reset_nand) begin
      ack_toggle <= 1'b0;
    end else begin
      ack_toggle <= load_at_nand;
    end
  end

  always_ff @(posedge clk_nand) begin
    if (!reset_nand && load_at_nand != ack_toggle) begin
      nand_timing <= held_timing;
    end
  end

  // CHECKS
  a_load_toggle_step : assert property (@(posedge clk_core) disable iff (reset_core !== 1'b0)
    (load_toggle != $past(load_toggle)) |-> ($past(ack_at_core) == $past(load_toggle)));
  a_held_timing_stable : assert property (@(posedge clk_core) disable iff (reset_core !== 1'b0)
    (ack_at_core != load_toggle) && ($past(ack_at_core) != $past(load_toggle)) |-> $stable(held_timing));
  a_ack_toggle_step : assert property (@(posedge clk_nand) disable iff (reset_nand !== 1'b0)
    (ack_toggle != $past(ack_toggle)) |-> ($past(load_at_nand) != $past(ack_toggle)));

endmodule
