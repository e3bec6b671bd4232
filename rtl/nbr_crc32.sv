// CRC-32 step (polynomial 04C11DB7) over one word, most significant bit first.
module nbr_crc32 #(
  parameter int WIDTH = 128,
  parameter int TAIL = 0              // zero bits that follow the word
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  // Each output bit is the parity of a fixed set of inputs. The sets are
  // found here by running the serial CRC on symbolic inputs, so every bit is
  // one balanced XOR tree rather than a chain of WIDTH steps. Rows are a
  // fixed 512 bits wide (WIDTH at most 480), because Verilator sized a row
  // type that depends on WIDTH from another instance of this module.
  function automatic logic [511:0] crc_row(int row);
    logic [31:0][511:0] state;
    logic [511:0]       feedback;
    for (int k = 0; k < 32; k++) begin
      state[k] = '0;
      state[k][WIDTH + k] = 1'b1;
    end
    for (int i = WIDTH + TAIL - 1; i >= 0; i--) begin
      feedback = state[31];
      if (i >= TAIL) begin
        feedback[i - TAIL] = ~feedback[i - TAIL];
      end
      for (int k = 31; k > 0; k--) begin
        state[k] = state[k - 1] ^ (POLYNOMIAL[k] ? feedback : '0);
      end
      state[0] = POLYNOMIAL[0] ? feedback : '0;
    end
    return state[row];
  endfunction

  for (genvar k = 0; k < 32; k++) begin : g_bit
    localparam logic [511:0] ROW = crc_row(k);
    assign crc_out[k] = ^(ROW[WIDTH+31:0] & {crc_in, data});
  end

endmodule
