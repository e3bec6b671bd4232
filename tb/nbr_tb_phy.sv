module nbr_tb_phy #(
  parameter int PORT = 0
) (
  input  logic        clk_nand,
  input  logic        link_reset,
  input  logic [1:0]  out_type,
  input  logic [31:0] out_data,
  input  logic        die,
  input  logic        read,
  output logic [31:0] in_data,
  output logic        in_valid,
  output logic [1:0]  rb_n
);
  import nbr_tb_pkg::*;
  import nbr_tb_phy_pkg::*;

  real edge_ns;

  initial begin
    in_data = '0;
    in_valid = 1'b0;
    rb_n = 2'b11;
  end

  always @(posedge clk_nand) begin
    edge_ns = $realtime;
    phys[PORT].nand_edge(out_type, out_data, die, read, link_reset);
    in_data <= phys[PORT].in_data;
    in_valid <= phys[PORT].in_valid;
    rb_n <= phys[PORT].rb_n;
  end

  // Outputs change only at rising edges of clk_nand.
  always @(out_type or out_data or die or read)
    if (checks_on && $realtime != edge_ns)
      fail($sformatf("die port %0d: output changed between clk_nand edges", PORT));

endmodule
