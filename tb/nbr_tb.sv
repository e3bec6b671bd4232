module nbr_tb;
  import nbr_model_pkg::*;
  import nbr_tb_pkg::*;
  import nbr_tb_host_pkg::*;
  import nbr_tb_phy_pkg::*;
  import nbr_tb_axi_pkg::*;
  import nbr_tb_tests_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_ctl = 1'b0;
  logic clk_hrx = 1'b0;
  logic clk_htx = 1'b0;
  logic clk_nand = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  logic rst_hrx_n = 1'b0;
  logic rst_htx_n = 1'b0;
  logic rst_nand_n = 1'b0;
  logic link_reset;

  real core_period = 0.714;
  real hrx_period = 1.0;
  real htx_period = 1.0;
  real nand_period = NAND_PERIOD;

  // PINS
  logic [127:0] hrx_data;
  logic hrx_valid;
  logic [127:0] htx_data;
  logic htx_valid;
  logic [1:0] dp_out_type [PORTS];
  logic [31:0] dp_out_data [PORTS];
  logic dp_die [PORTS];
  logic dp_read [PORTS];
  logic [31:0] dp_in_data [PORTS];
  logic dp_in_valid [PORTS];
  logic [1:0] dp_rb_n [PORTS];
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign link_reset = !(rst_core_n && rst_hrx_n && rst_htx_n && rst_nand_n);

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    pin_periods[0] = core_period;
    pin_periods[4] = 2.0 * core_period;
  end

  // clk_ctl is clk_core divided by two; both change in one step so that their
  // rising edges fall in the same time slot.
  initial begin
    #(core_period / 2.0);
    forever begin
      clk_core = 1'b1;
      clk_ctl = !clk_ctl;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(0.001 * $urandom_range(999) + 0.01);
    forever begin
      real stretch;
      clk_hrx = 1'b1;
      #(hrx_period / 2.0);
      clk_hrx = 1'b0;
      stretch = hrx_stretch;
      hrx_stretch = 0.0;
      #(hrx_period / 2.0 + stretch);
    end
  end

  initial begin
    #(0.001 * $urandom_range(999) + 0.01);
    forever begin
      clk_htx = 1'b1;
      #(htx_period / 2.0);
      clk_htx = 1'b0;
      #(htx_period / 2.0);
    end
  end

  initial begin
    #(0.001 * $urandom_range(1665) + 0.01);
    forever begin
      clk_nand = 1'b1;
      #(nand_period / 2.0);
      clk_nand = 1'b0;
      #(nand_period / 2.0);
    end
  end

  // DESIGN
  nbr dut (
    .clk_core       (clk_core),
    .clk_ctl        (clk_ctl),
    .clk_hrx        (clk_hrx),
    .clk_htx        (clk_htx),
    .clk_nand       (clk_nand),
    .rst_core_n     (rst_core_n),
    .rst_ctl_n      (rst_ctl_n),
    .rst_hrx_n      (rst_hrx_n),
    .rst_htx_n      (rst_htx_n),
    .rst_nand_n     (rst_nand_n),
    .hrx_data       (hrx_data),
    .hrx_valid      (hrx_valid),
    .htx_data       (htx_data),
    .htx_valid      (htx_valid),
    .dp0_out_type   (dp_out_type[0]),
    .dp0_out_data   (dp_out_data[0]),
    .dp0_die        (dp_die[0]),
    .dp0_read       (dp_read[0]),
    .dp0_in_data    (dp_in_data[0]),
    .dp0_in_valid   (dp_in_valid[0]),
    .dp0_rb_n       (dp_rb_n[0]),
    .dp1_out_type   (dp_out_type[1]),
    .dp1_out_data   (dp_out_data[1]),
    .dp1_die        (dp_die[1]),
    .dp1_read       (dp_read[1]),
    .dp1_in_data    (dp_in_data[1]),
    .dp1_in_valid   (dp_in_valid[1]),
    .dp1_rb_n       (dp_rb_n[1]),
    .dp2_out_type   (dp_out_type[2]),
    .dp2_out_data   (dp_out_data[2]),
    .dp2_die        (dp_die[2]),
    .dp2_read       (dp_read[2]),
    .dp2_in_data    (dp_in_data[2]),
    .dp2_in_valid   (dp_in_valid[2]),
    .dp2_rb_n       (dp_rb_n[2]),
    .dp3_out_type   (dp_out_type[3]),
    .dp3_out_data   (dp_out_data[3]),
    .dp3_die        (dp_die[3]),
    .dp3_read       (dp_read[3]),
    .dp3_in_data    (dp_in_data[3]),
    .dp3_in_valid   (dp_in_valid[3]),
    .dp3_rb_n       (dp_rb_n[3]),
    .dp4_out_type   (dp_out_type[4]),
    .dp4_out_data   (dp_out_data[4]),
    .dp4_die        (dp_die[4]),
    .dp4_read       (dp_read[4]),
    .dp4_in_data    (dp_in_data[4]),
    .dp4_in_valid   (dp_in_valid[4]),
    .dp4_rb_n       (dp_rb_n[4]),
    .dp5_out_type   (dp_out_type[5]),
    .dp5_out_data   (dp_out_data[5]),
    .dp5_die        (dp_die[5]),
    .dp5_read       (dp_read[5]),
    .dp5_in_data    (dp_in_data[5]),
    .dp5_in_valid   (dp_in_valid[5]),
    .dp5_rb_n       (dp_rb_n[5]),
    .dp6_out_type   (dp_out_type[6]),
    .dp6_out_data   (dp_out_data[6]),
    .dp6_die        (dp_die[6]),
    .dp6_read       (dp_read[6]),
    .dp6_in_data    (dp_in_data[6]),
    .dp6_in_valid   (dp_in_valid[6]),
    .dp6_rb_n       (dp_rb_n[6]),
    .dp7_out_type   (dp_out_type[7]),
    .dp7_out_data   (dp_out_data[7]),
    .dp7_die        (dp_die[7]),
    .dp7_read       (dp_read[7]),
    .dp7_in_data    (dp_in_data[7]),
    .dp7_in_valid   (dp_in_valid[7]),
    .dp7_rb_n       (dp_rb_n[7]),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // HOST, FLASH AND REGISTER MODELS
  nbr_tb_host u_host (
    .clk_hrx    (clk_hrx),
    .clk_htx    (clk_htx),
    .link_reset (link_reset),
    .hrx_data   (hrx_data),
    .hrx_valid  (hrx_valid),
    .htx_data   (htx_data),
    .htx_valid  (htx_valid)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_phy
    nbr_tb_phy #(.PORT(p)) u_phy (
      .clk_nand   (clk_nand),
      .link_reset (link_reset),
      .out_type   (dp_out_type[p]),
      .out_data   (dp_out_data[p]),
      .die        (dp_die[p]),
      .read       (dp_read[p]),
      .in_data    (dp_in_data[p]),
      .in_valid   (dp_in_valid[p]),
      .rb_n       (dp_rb_n[p])
    );
  end

  nbr_tb_axi u_axi (
    .clk_ctl   (clk_ctl),
    .rst_ctl_n (rst_ctl_n),
    .awaddr    (s_axi_awaddr),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bresp     (s_axi_bresp),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .araddr    (s_axi_araddr),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready)
  );

  // RESETS
  function automatic void drive_reset(int pin, logic value);
    case (pin)
      0: rst_core_n = value;
      1: rst_hrx_n = value;
      2: rst_htx_n = value;
      3: rst_nand_n = value;
      default: rst_ctl_n = value;
    endcase
  endfunction

  task automatic wait_edge(int pin);
    case (pin)
      0: @(posedge clk_core);
      1: @(posedge clk_hrx);
      2: @(posedge clk_htx);
      3: @(posedge clk_nand);
      default: @(posedge clk_ctl);
    endcase
  endtask

  // clk_nand and clk_ctl repeat their relative phase every 7 clk_ctl cycles
  // (9.996 ns). A pulse started at one such phase meets clk_core, clk_ctl and
  // clk_nand the same way each time.
  function automatic real ctl_phase();
    real since;
    since = $realtime - core_period / 2.0;
    return since - 2.0 * core_period * $floor(since / (2.0 * core_period));
  endfunction

  real aligned_phase = -1.0;

  task automatic wait_aligned();
    forever begin
      @(posedge clk_nand);
      if (aligned_phase < 0.0 && ctl_phase() > 0.2 && ctl_phase() < 1.2)
        aligned_phase = ctl_phase();
      if (aligned_phase >= 0.0 && ctl_phase() > aligned_phase - 0.002 && ctl_phase() < aligned_phase + 0.002)
        return;
    end
  endtask

  // Pulses asked for by the test: low just after one rising edge of the pin's own
  // clock, high again just after the given number of further edges.
  initial begin
    forever begin
      while (!reset_busy)
        #(0.5);
      if (reset_aligned)
        wait_aligned();
      else
        wait_edge(reset_pin);
      #(0.1);
      if (reset_width_ns > 0.0)
        note($sformatf("%s low for %0.3f ns", pin_name(reset_pin), reset_width_ns));
      else
        note($sformatf("%s low for %0d cycles", pin_name(reset_pin), reset_cycles));
      drive_reset(reset_pin, 1'b0);
      reset_asserted_ns = $realtime;
      if (reset_pin == 4)
        host.ctl_reset_event();
      else begin
        link_resets++;
        abort_flash_expectations();
        host.link_reset_event();
      end
      if (reset_width_ns > 0.0)
        #(reset_width_ns);
      else begin
        repeat (reset_cycles)
          wait_edge(reset_pin);
        #(0.1);
      end
      drive_reset(reset_pin, 1'b1);
      reset_released_ns = $realtime;
      reset_busy = 1'b0;
    end
  end

  // SEQUENCE
  initial begin
    real watchdog_ns;
    int seed;
    string test_name;
    int order [$];
    nbr_tb_tests tests;
    registers = new();
    host = new();
    axi = new();
    for (int p = 0; p < PORTS; p++) begin
      images[p] = new();
      phys[p] = new(p);
      busy_program[p] = 40;
      busy_read[p] = 16;
      busy_erase[p] = 16;
    end
    tests = new();
    axi.trace = $test$plusargs("axi_trace");
    host.trace = $test$plusargs("host_trace");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // About twice each run's length
    case (test_name)
      "workload": watchdog_ns = 30000.0;
      "ack": watchdog_ns = 10000.0;
      "link_errors": watchdog_ns = 30000.0;
      "credits": watchdog_ns = 30000.0;
      "resets_link": watchdog_ns = 70000.0;
      "resets_nand": watchdog_ns = 50000.0;
      "resets_ctl": watchdog_ns = 50000.0;
      "timing": watchdog_ns = 20000.0;
      "buffer": watchdog_ns = 40000.0;
      "sessions": watchdog_ns = 60000.0;
      "chunks": watchdog_ns = 80000.0;
      default: watchdog_ns = 20000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    note($sformatf("test %s, clk_core period %0.3f ns", test_name, core_period));

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %0.0f ns", watchdog_ns));
        finished = 1'b1;
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    // Every reset is held from time zero; no output is judged before 20 ns.
    #(20.0);
    checks_on = 1'b1;
    for (int i = 0; i < 5; i++)
      order.push_back(i);
    order.shuffle();
    foreach (order[i]) begin
      #(0.001 * $urandom_range(3000));
      drive_reset(order[i], 1'b1);
    end

    tests.run(test_name);

    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
