module nbr_reset_xcheck;
  timeunit 1ps;
  timeprecision 100fs;

  parameter real CORE_HALF = 357.0;        // ps, half the design file's clk_core period
  localparam int PORTS = 8;
  localparam time RESET_LENGTH = 100_000;  // 60 clk_nand cycles
  localparam time CHECK_START = 60_000;    // every reset synchronizer has asserted
  localparam time RUN_AFTER_RELEASE = 2_000_000;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ctl = 1'b0;
  logic clk_hrx = 1'b0;
  logic clk_htx = 1'b0;
  logic clk_nand = 1'b0;

  // clk_ctl is clk_core divided by two, with rising edges aligned.
  always #(CORE_HALF) begin
    clk_core = !clk_core;
    if (clk_core)
      clk_ctl = !clk_ctl;
  end

  initial begin
    #123;
    forever #500 clk_hrx = !clk_hrx;
  end

  initial begin
    #311;
    forever #500 clk_htx = !clk_htx;
  end

  initial begin
    #57;
    forever #833 clk_nand = !clk_nand;
  end

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic rst_hrx_n = 1'b0;
  logic rst_htx_n = 1'b0;
  logic rst_nand_n = 1'b0;

  // IDLE INPUTS
  logic [127:0] hrx_data = '0;
  logic hrx_valid = 1'b0;
  logic [31:0] in_data [PORTS];
  logic in_valid [PORTS];
  logic [1:0] rb_n [PORTS];
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      in_data[port] = '0;
      in_valid[port] = 1'b0;
      rb_n[port] = 2'b11;
    end
  end

  // OUTPUTS
  logic [127:0] htx_data;
  logic htx_valid;
  logic [1:0] out_type [PORTS];
  logic [31:0] out_data [PORTS];
  logic die [PORTS];
  logic read [PORTS];
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [15:0] scan_out;

  `define NBR_DIE_PORT(n) \
    .dp``n``_out_type (out_type[n]), \
    .dp``n``_out_data (out_data[n]), \
    .dp``n``_die (die[n]), \
    .dp``n``_read (read[n]), \
    .dp``n``_in_data (in_data[n]), \
    .dp``n``_in_valid (in_valid[n]), \
    .dp``n``_rb_n (rb_n[n]),

  nbr u_nbr (
    .clk_core,
    .clk_ctl,
    .clk_hrx,
    .clk_htx,
    .clk_nand,
    .rst_core_n,
    .rst_ctl_n,
    .rst_hrx_n,
    .rst_htx_n,
    .rst_nand_n,
    .hrx_data,
    .hrx_valid,
    .htx_data,
    .htx_valid,
    `NBR_DIE_PORT(0)
    `NBR_DIE_PORT(1)
    `NBR_DIE_PORT(2)
    `NBR_DIE_PORT(3)
    `NBR_DIE_PORT(4)
    `NBR_DIE_PORT(5)
    `NBR_DIE_PORT(6)
    `NBR_DIE_PORT(7)
    .s_axi_awaddr,
    .s_axi_awvalid,
    .s_axi_awready,
    .s_axi_wdata,
    .s_axi_wstrb,
    .s_axi_wvalid,
    .s_axi_wready,
    .s_axi_bresp,
    .s_axi_bvalid,
    .s_axi_bready,
    .s_axi_araddr,
    .s_axi_arvalid,
    .s_axi_arready,
    .s_axi_rdata,
    .s_axi_rresp,
    .s_axi_rvalid,
    .s_axi_rready,
    .scan_en,
    .scan_in,
    .scan_out
  );

  `undef NBR_DIE_PORT

  // CHECKS
  // Each output is sampled on the falling edge of the clock that launches it,
  // from CHECK_START to the end of the run. A sample is bad when it holds an
  // unknown bit, or for htx_data, when it is not 0 while htx_valid is low.
  localparam int OUTPUTS = 9 + 3 * PORTS;

  string output_name [OUTPUTS];
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  time first_unknown [OUTPUTS];
  logic checking = 1'b0;

  task automatic sample(int index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $time;
      unknown[index]++;
    end
  endtask

  initial begin
    output_name[0] = "htx_valid";
    output_name[1] = "s_axi_awready";
    output_name[2] = "s_axi_wready";
    output_name[3] = "s_axi_bvalid";
    output_name[4] = "s_axi_arready";
    output_name[5] = "s_axi_rvalid";
    output_name[6] = "s_axi_bresp";
    output_name[7] = "s_axi_rresp";
    output_name[8] = "htx_data, valid low";
    for (int port = 0; port < PORTS; port++) begin
      output_name[9 + 3 * port] = $sformatf("dp%0d_out_type", port);
      output_name[10 + 3 * port] = $sformatf("dp%0d_die", port);
      output_name[11 + 3 * port] = $sformatf("dp%0d_read", port);
    end
  end

  always @(negedge clk_htx) begin
    if (checking) begin
      sample(0, htx_valid);
      if (htx_valid !== 1'b1) begin
        samples[8]++;
        if (htx_data !== '0) begin
          if (unknown[8] == 0)
            first_unknown[8] = $time;
          unknown[8]++;
        end
      end
    end
  end

  always @(negedge clk_ctl) begin
    if (checking) begin
      sample(1, s_axi_awready);
      sample(2, s_axi_wready);
      sample(3, s_axi_bvalid);
      sample(4, s_axi_arready);
      sample(5, s_axi_rvalid);
      if (s_axi_bvalid !== 1'b0)
        sample(6, ^s_axi_bresp);
      if (s_axi_rvalid !== 1'b0)
        sample(7, ^s_axi_rresp);
    end
  end

  always @(negedge clk_nand) begin
    if (checking) begin
      for (int port = 0; port < PORTS; port++) begin
        sample(9 + 3 * port, ^out_type[port]);
        sample(10 + 3 * port, die[port]);
        sample(11 + 3 * port, read[port]);
      end
    end
  end

  // SEQUENCE
  initial begin
    int failures;
    string first;

    #CHECK_START;
    checking = 1'b1;
    #(RESET_LENGTH - CHECK_START);
    {rst_core_n, rst_ctl_n, rst_hrx_n, rst_htx_n, rst_nand_n} = '1;
    #RUN_AFTER_RELEASE;
    checking = 1'b0;

    // REPORT
    // bresp and rresp are sampled only while their valid is high.
    failures = 0;
    $display("%8s %8s %12s  %s", "samples", "bad", "first (ps)", "output");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0)
        failures++;
      first = unknown[index] != 0 ? $sformatf("%0d", first_unknown[index]) : "-";
      $display("%8d %8d %12s  %s", samples[index], unknown[index], first, output_name[index]);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0 && index != 6 && index != 7) begin
        $display("no sample of %s", output_name[index]);
        failures++;
      end
    end
    $display("reset released at %0d ps, checked from %0d to %0d ps", RESET_LENGTH, CHECK_START, $time);
    if (failures != 0) begin
      $error("RESET X CHECK FAIL: %0d outputs unknown or wrong after reset", failures);
    end else begin
      $display("RESET X CHECK PASS");
    end
    $finish;
  end

endmodule
