module nbr_tb_axi (
  input  logic        clk_ctl,
  input  logic        rst_ctl_n,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  import nbr_tb_axi_pkg::*;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  always @(posedge clk_ctl) begin
    axi.ctl_edge(rst_ctl_n, awready, wready, bresp, bvalid, arready, rdata, rresp, rvalid);
    awaddr <= axi.awaddr;
    awvalid <= axi.awvalid;
    wdata <= axi.wdata;
    wstrb <= axi.wstrb;
    wvalid <= axi.wvalid;
    bready <= axi.bready;
    araddr <= axi.araddr;
    arvalid <= axi.arvalid;
    rready <= axi.rready;
  end

endmodule
