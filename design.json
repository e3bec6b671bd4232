{
  "top": "nbr",
  "files": [
    "rtl/nbr_pkg.sv",
    "rtl/nbr.sv",
    "rtl/nbr_async_fifo.sv",
    "rtl/nbr_clock_gate.sv",
    "rtl/nbr_crc32.sv",
    "rtl/nbr_dispatch.sv",
    "rtl/nbr_dispatch_merge.sv",
    "rtl/nbr_port.sv",
    "rtl/nbr_port_gearbox_in.sv",
    "rtl/nbr_port_gearbox_out.sv",
    "rtl/nbr_port_phy.sv",
    "rtl/nbr_port_program.sv",
    "rtl/nbr_port_queue.sv",
    "rtl/nbr_port_readback.sv",
    "rtl/nbr_port_timing.sv",
    "rtl/nbr_regs.sv",
    "rtl/nbr_reset_sync.sv",
    "rtl/nbr_rx_buffer.sv",
    "rtl/nbr_rx_error_count.sv",
    "rtl/nbr_rx_link.sv",
    "rtl/nbr_sram_256x128.sv",
    "rtl/nbr_sync.sv",
    "rtl/nbr_tx_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_ctl",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "clk_hrx",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_htx",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_nand",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_hrx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_htx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_nand_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nbr_tb",
    "files": [
      "model/nbr_model_pkg.sv",
      "tb/nbr_tb_pkg.sv",
      "tb/nbr_tb_host_pkg.sv",
      "tb/nbr_tb_phy_pkg.sv",
      "tb/nbr_tb_axi_pkg.sv",
      "tb/nbr_tb_tests_pkg.sv",
      "tb/nbr_tb_host.sv",
      "tb/nbr_tb_phy.sv",
      "tb/nbr_tb_axi.sv",
      "tb/nbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=ack",
      "+test=link_errors",
      "+test=credits",
      "+test=resets_link",
      "+test=resets_nand",
      "+test=resets_ctl",
      "+test=timing",
      "+test=protocol",
      "+test=buffer",
      "+test=sessions",
      "+test=chunks"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": null
}
