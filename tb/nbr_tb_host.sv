module nbr_tb_host (
  input  logic         clk_hrx,
  input  logic         clk_htx,
  input  logic         link_reset,
  output logic [127:0] hrx_data,
  output logic         hrx_valid,
  input  logic [127:0] htx_data,
  input  logic         htx_valid
);
  import nbr_tb_host_pkg::*;

  initial begin
    hrx_valid = 1'b0;
    hrx_data = '0;
  end

  always @(posedge clk_hrx) begin
    host.hrx_edge(htx_valid);
    hrx_valid <= host.out_valid;
    hrx_data <= host.out_data;
  end

  always @(posedge clk_htx)
    host.htx_edge(htx_valid, htx_data, link_reset);

endmodule
