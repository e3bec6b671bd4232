// Shared constants and sizes of the bridge core.
package nbr_pkg;

  // SIZES
  parameter int QUEUE_ENTRIES = 4;
  localparam int PORTS = 8;

  // FLIT HEADER
  localparam logic [15:0] FLIT_MARKER = 16'h5AC3;
  localparam logic [3:0] FLIT_CONTROL = 4'h0;
  localparam logic [3:0] FLIT_INIT = 4'h1;
  localparam logic [3:0] FLIT_COMMAND = 4'h2;
  localparam logic [3:0] FLIT_DATA = 4'h3;
  localparam logic [3:0] FLIT_STATUS = 4'h4;

  // COMMAND OPCODES
  localparam logic [7:0] OP_PROGRAM = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_ERASE = 8'h03;

  // COMPLETION CODES
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_TIMEOUT = 8'h01;
  localparam logic [7:0] STATUS_PROTOCOL = 8'h02;

endpackage
