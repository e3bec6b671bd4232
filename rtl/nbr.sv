// Mistigris-NBR bridge core top level.
module nbr (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_ctl,
  input  logic         clk_hrx,
  input  logic         clk_htx,
  input  logic         clk_nand,
  input  logic         rst_core_n,
  input  logic         rst_ctl_n,
  input  logic         rst_hrx_n,
  input  logic         rst_htx_n,
  input  logic         rst_nand_n,

  // HOST LINK
  input  logic [127:0] hrx_data,
  input  logic         hrx_valid,
  output logic [127:0] htx_data,
  output logic         htx_valid,

  // DIE PORTS
  output logic [1:0]   dp0_out_type,
  output logic [31:0]  dp0_out_data,
  output logic         dp0_die,
  output logic         dp0_read,
  input  logic [31:0]  dp0_in_data,
  input  logic         dp0_in_valid,
  input  logic [1:0]   dp0_rb_n,
  output logic [1:0]   dp1_out_type,
  output logic [31:0]  dp1_out_data,
  output logic         dp1_die,
  output logic         dp1_read,
  input  logic [31:0]  dp1_in_data,
  input  logic         dp1_in_valid,
  input  logic [1:0]   dp1_rb_n,
  output logic [1:0]   dp2_out_type,
  output logic [31:0]  dp2_out_data,
  output logic         dp2_die,
  output logic         dp2_read,
  input  logic [31:0]  dp2_in_data,
  input  logic         dp2_in_valid,
  input  logic [1:0]   dp2_rb_n,
  output logic [1:0]   dp3_out_type,
  output logic [31:0]  dp3_out_data,
  output logic         dp3_die,
  output logic         dp3_read,
  input  logic [31:0]  dp3_in_data,
  input  logic         dp3_in_valid,
  input  logic [1:0]   dp3_rb_n,
  output logic [1:0]   dp4_out_type,
  output logic [31:0]  dp4_out_data,
  output logic         dp4_die,
  output logic         dp4_read,
  input  logic [31:0]  dp4_in_data,
  input  logic         dp4_in_valid,
  input  logic [1:0]   dp4_rb_n,
  output logic [1:0]   dp5_out_type,
  output logic [31:0]  dp5_out_data,
  output logic         dp5_die,
  output logic         dp5_read,
  input  logic [31:0]  dp5_in_data,
  input  logic         dp5_in_valid,
  input  logic [1:0]   dp5_rb_n,
  output logic [1:0]   dp6_out_type,
  output logic [31:0]  dp6_out_data,
  output logic         dp6_die,
  output logic         dp6_read,
  input  logic [31:0]  dp6_in_data,
  input  logic         dp6_in_valid,
  input  logic [1:0]   dp6_rb_n,
  output logic [1:0]   dp7_out_type,
  output logic [31:0]  dp7_out_data,
  output logic         dp7_die,
  output logic         dp7_read,
  input  logic [31:0]  dp7_in_data,
  input  logic         dp7_in_valid,
  input  logic [1:0]   dp7_rb_n,

  // REGISTERS
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // SCAN
  input  logic         scan_en,
  // scan_in is connected when the chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // RESETS
  // Every link domain is reset by any of the four link reset pins, so both
  // sides of each crossing are cleared together.
  logic [3:0] link_reset_n;
  logic       reset_core;
  logic       reset_hrx;
  logic       reset_htx;
  logic       reset_nand;
  logic       reset_ctl;
  logic       reset_ctl_early;
  logic       link_reset_ctl;

  assign link_reset_n = {rst_nand_n, rst_htx_n, rst_hrx_n, rst_core_n};

  nbr_reset_sync #(.PINS(4)) u_reset_core (
    .clk         (clk_core),
    .rst_n       (link_reset_n),
    .reset       (reset_core),
    .reset_early ()
  );

  nbr_reset_sync #(.PINS(4)) u_reset_hrx (
    .clk         (clk_hrx),
    .rst_n       (link_reset_n),
    .reset       (reset_hrx),
    .reset_early ()
  );

  nbr_reset_sync #(.PINS(4)) u_reset_htx (
    .clk         (clk_htx),
    .rst_n       (link_reset_n),
    .reset       (reset_htx),
    .reset_early ()
  );

  nbr_reset_sync #(.PINS(4)) u_reset_nand (
    .clk         (clk_nand),
    .rst_n       (link_reset_n),
    .reset       (reset_nand),
    .reset_early ()
  );

  nbr_reset_sync #(.PINS(1)) u_reset_ctl (
    .clk         (clk_ctl),
    .rst_n       (rst_ctl_n),
    .reset       (reset_ctl),
    .reset_early (reset_ctl_early)
  );

  // The register group counts link resets for the session number, so it
  // watches the link pins as well. This level resets nothing.
  nbr_reset_sync #(.PINS(4)) u_reset_link_ctl (
    .clk         (clk_ctl),
    .rst_n       (link_reset_n),
    .reset       (link_reset_ctl),
    .reset_early ()
  );

  // HOST RECEIVE
  logic         rx_fifo_wvalid;
  logic [383:0] rx_fifo_wdata;
  logic         rx_fifo_wfull;
  logic         rx_fifo_rvalid;
  logic         rx_fifo_rready;
  logic [383:0] rx_fifo_rdata;
  logic         link_up;
  logic [9:0]   ack_gray;
  logic         ack_resend_toggle;
  logic         nak_toggle;
  logic [9:0]   host_ack_gray;
  logic         host_nak_toggle;
  logic [9:0]   host_nak_seq;
  logic [15:0]  crc_errors_gray;
  logic [15:0]  sequence_errors_gray;
  logic [15:0]  duplicate_flits_gray;
  logic [15:0]  framing_errors_gray;
  logic [15:0]  protocol_errors_gray;
  logic [9:0]   session_gray;
  logic         session_busy;

  nbr_rx_link u_rx_link (
    .clk                  (clk_hrx),
    .reset                (reset_hrx),
    .session_gray         (session_gray),
    .session_busy         (session_busy),
    .hrx_data             (hrx_data),
    .hrx_valid            (hrx_valid),
    .fifo_wvalid          (rx_fifo_wvalid),
    .fifo_wdata           (rx_fifo_wdata),
    .fifo_wfull           (rx_fifo_wfull),
    .link_up              (link_up),
    .ack_gray             (ack_gray),
    .ack_resend_toggle    (ack_resend_toggle),
    .nak_toggle           (nak_toggle),
    .host_ack_gray        (host_ack_gray),
    .host_nak_toggle      (host_nak_toggle),
    .host_nak_seq         (host_nak_seq),
    .crc_errors_gray      (crc_errors_gray),
    .sequence_errors_gray (sequence_errors_gray),
    .duplicate_flits_gray (duplicate_flits_gray),
    .framing_errors_gray  (framing_errors_gray),
    .protocol_errors_gray (protocol_errors_gray)
  );

  nbr_async_fifo #(
    .WIDTH      (384),
    .DEPTH_LOG2 (2)
  ) u_rx_fifo (
    .wclk   (clk_hrx),
    .wreset (reset_hrx),
    .wvalid (rx_fifo_wvalid),
    .wdata  (rx_fifo_wdata),
    .wfull  (rx_fifo_wfull),
    .rclk   (clk_core),
    .rreset (reset_core),
    .rvalid (rx_fifo_rvalid),
    .rready (rx_fifo_rready),
    .rdata  (rx_fifo_rdata)
  );

  // RECEIVE BUFFER
  logic [63:0]  credit_limit;
  logic [63:0]  credit_gray;
  logic [7:0]   buf_entry_freed;
  logic [7:0]   buf_chunk_freed;
  logic         buf_valid;
  logic [2:0]   buf_port;
  logic         buf_last;
  logic         buf_kind;
  logic [7:0]   buf_tag;
  logic [4:0]   buf_index;
  logic [127:0] buf_data;

  nbr_rx_buffer u_rx_buffer (
    .clk          (clk_core),
    .reset        (reset_core),
    .scan_en      (scan_en),
    .fifo_rvalid  (rx_fifo_rvalid),
    .fifo_rready  (rx_fifo_rready),
    .fifo_rdata   (rx_fifo_rdata),
    .credit_limit (credit_limit),
    .credit_gray  (credit_gray),
    .entry_freed  (buf_entry_freed),
    .chunk_freed  (buf_chunk_freed),
    .disp_valid   (buf_valid),
    .disp_port    (buf_port),
    .disp_last    (buf_last),
    .disp_kind    (buf_kind),
    .disp_tag     (buf_tag),
    .disp_index   (buf_index),
    .disp_data    (buf_data)
  );

  // DISPATCH
  logic [3:0]    pair_valid;
  logic [11:0]   pair_port;
  logic [3:0]    pair_last;
  logic [3:0]    pair_kind;
  logic [31:0]   pair_tag;
  logic [19:0]   pair_index;
  logic [511:0]  pair_data;
  logic [7:0]    ret_valid;
  logic [7:0]    ret_ready;
  logic [7:0]    ret_last;
  logic [7:0]    ret_kind;
  logic [63:0]   ret_tag;
  logic [39:0]   ret_index;
  logic [1023:0] ret_data;
  logic [7:0]    port_entry_freed;
  logic [7:0]    port_chunk_freed;
  logic          tx_fifo_wvalid;
  logic [272:0]  tx_fifo_wdata;
  logic          tx_fifo_wfull;
  logic [255:0]  regs_timing;
  logic [7:0]    regs_timing_load_req;
  logic [7:0]    regs_timing_load_done;
  logic [127:0]  regs_data_errors;
  logic [255:0]  port_timing;
  logic [7:0]    port_timing_load_req;
  logic [7:0]    port_timing_load_done;
  logic [127:0]  port_data_errors;

  nbr_dispatch u_dispatch (
    .clk                   (clk_core),
    .reset                 (reset_core),
    .scan_en               (scan_en),
    .buf_valid             (buf_valid),
    .buf_port              (buf_port),
    .buf_last              (buf_last),
    .buf_kind              (buf_kind),
    .buf_tag               (buf_tag),
    .buf_index             (buf_index),
    .buf_data              (buf_data),
    .pair_valid            (pair_valid),
    .pair_port             (pair_port),
    .pair_last             (pair_last),
    .pair_kind             (pair_kind),
    .pair_tag              (pair_tag),
    .pair_index            (pair_index),
    .pair_data             (pair_data),
    .ret_valid             (ret_valid),
    .ret_ready             (ret_ready),
    .ret_last              (ret_last),
    .ret_kind              (ret_kind),
    .ret_tag               (ret_tag),
    .ret_index             (ret_index),
    .ret_data              (ret_data),
    .port_entry_freed      (port_entry_freed),
    .port_chunk_freed      (port_chunk_freed),
    .buf_entry_freed       (buf_entry_freed),
    .buf_chunk_freed       (buf_chunk_freed),
    .tx_wvalid             (tx_fifo_wvalid),
    .tx_wdata              (tx_fifo_wdata),
    .tx_wfull              (tx_fifo_wfull),
    .regs_timing           (regs_timing),
    .regs_timing_load_req  (regs_timing_load_req),
    .regs_timing_load_done (regs_timing_load_done),
    .regs_data_errors      (regs_data_errors),
    .port_timing           (port_timing),
    .port_timing_load_req  (port_timing_load_req),
    .port_timing_load_done (port_timing_load_done),
    .port_data_errors      (port_data_errors)
  );

  // PORT ENGINES
  logic [15:0]  die_out_type;
  logic [255:0] die_out_data;
  logic [7:0]   die_select;
  logic [7:0]   die_read;
  logic [255:0] die_in_data;
  logic [7:0]   die_in_valid;
  logic [15:0]  die_rb_n;

  for (genvar n = 0; n < 8; n++) begin : g_port
    nbr_port u_port (
      .clk_core         (clk_core),
      .reset_core       (reset_core),
      .clk_nand         (clk_nand),
      .reset_nand       (reset_nand),
      .scan_en          (scan_en),
      .disp_valid       (pair_valid[n/2]),
      .disp_port        (pair_port[3*(n/2)+:3]),
      .disp_last        (pair_last[n/2]),
      .disp_kind        (pair_kind[n/2]),
      .disp_tag         (pair_tag[8*(n/2)+:8]),
      .disp_index       (pair_index[5*(n/2)+:5]),
      .disp_data        (pair_data[128*(n/2)+:128]),
      .port_id          (3'(n)),
      .entry_freed      (port_entry_freed[n]),
      .chunk_freed      (port_chunk_freed[n]),
      .ret_valid        (ret_valid[n]),
      .ret_ready        (ret_ready[n]),
      .ret_last         (ret_last[n]),
      .ret_kind         (ret_kind[n]),
      .ret_tag          (ret_tag[8*n+:8]),
      .ret_index        (ret_index[5*n+:5]),
      .ret_data         (ret_data[128*n+:128]),
      .timing           (port_timing[32*n+:32]),
      .timing_load_req  (port_timing_load_req[n]),
      .timing_load_done (port_timing_load_done[n]),
      .data_errors      (port_data_errors[16*n+:16]),
      .out_type         (die_out_type[2*n+:2]),
      .out_data         (die_out_data[32*n+:32]),
      .die              (die_select[n]),
      .read             (die_read[n]),
      .in_data          (die_in_data[32*n+:32]),
      .in_valid         (die_in_valid[n]),
      .rb_n             (die_rb_n[2*n+:2])
    );
  end

  // DIE PORT PINS
  assign dp0_out_type = die_out_type[1:0];
  assign dp0_out_data = die_out_data[31:0];
  assign dp0_die = die_select[0];
  assign dp0_read = die_read[0];
  assign die_in_data[31:0] = dp0_in_data;
  assign die_in_valid[0] = dp0_in_valid;
  assign die_rb_n[1:0] = dp0_rb_n;

  assign dp1_out_type = die_out_type[3:2];
  assign dp1_out_data = die_out_data[63:32];
  assign dp1_die = die_select[1];
  assign dp1_read = die_read[1];
  assign die_in_data[63:32] = dp1_in_data;
  assign die_in_valid[1] = dp1_in_valid;
  assign die_rb_n[3:2] = dp1_rb_n;

  assign dp2_out_type = die_out_type[5:4];
  assign dp2_out_data = die_out_data[95:64];
  assign dp2_die = die_select[2];
  assign dp2_read = die_read[2];
  assign die_in_data[95:64] = dp2_in_data;
  assign die_in_valid[2] = dp2_in_valid;
  assign die_rb_n[5:4] = dp2_rb_n;

  assign dp3_out_type = die_out_type[7:6];
  assign dp3_out_data = die_out_data[127:96];
  assign dp3_die = die_select[3];
  assign dp3_read = die_read[3];
  assign die_in_data[127:96] = dp3_in_data;
  assign die_in_valid[3] = dp3_in_valid;
  assign die_rb_n[7:6] = dp3_rb_n;

  assign dp4_out_type = die_out_type[9:8];
  assign dp4_out_data = die_out_data[159:128];
  assign dp4_die = die_select[4];
  assign dp4_read = die_read[4];
  assign die_in_data[159:128] = dp4_in_data;
  assign die_in_valid[4] = dp4_in_valid;
  assign die_rb_n[9:8] = dp4_rb_n;

  assign dp5_out_type = die_out_type[11:10];
  assign dp5_out_data = die_out_data[191:160];
  assign dp5_die = die_select[5];
  assign dp5_read = die_read[5];
  assign die_in_data[191:160] = dp5_in_data;
  assign die_in_valid[5] = dp5_in_valid;
  assign die_rb_n[11:10] = dp5_rb_n;

  assign dp6_out_type = die_out_type[13:12];
  assign dp6_out_data = die_out_data[223:192];
  assign dp6_die = die_select[6];
  assign dp6_read = die_read[6];
  assign die_in_data[223:192] = dp6_in_data;
  assign die_in_valid[6] = dp6_in_valid;
  assign die_rb_n[13:12] = dp6_rb_n;

  assign dp7_out_type = die_out_type[15:14];
  assign dp7_out_data = die_out_data[255:224];
  assign dp7_die = die_select[7];
  assign dp7_read = die_read[7];
  assign die_in_data[255:224] = dp7_in_data;
  assign die_in_valid[7] = dp7_in_valid;
  assign die_rb_n[15:14] = dp7_rb_n;

  // HOST TRANSMIT
  logic         tx_fifo_rvalid;
  logic         tx_fifo_rready;
  logic [272:0] tx_fifo_rdata;

  nbr_async_fifo #(
    .WIDTH      (273),
    .DEPTH_LOG2 (2)
  ) u_tx_fifo (
    .wclk   (clk_core),
    .wreset (reset_core),
    .wvalid (tx_fifo_wvalid),
    .wdata  (tx_fifo_wdata),
    .wfull  (tx_fifo_wfull),
    .rclk   (clk_htx),
    .rreset (reset_htx),
    .rvalid (tx_fifo_rvalid),
    .rready (tx_fifo_rready),
    .rdata  (tx_fifo_rdata)
  );

  nbr_tx_link u_tx_link (
    .clk               (clk_htx),
    .reset             (reset_htx),
    .htx_data          (htx_data),
    .htx_valid         (htx_valid),
    .fifo_rvalid       (tx_fifo_rvalid),
    .fifo_rready       (tx_fifo_rready),
    .fifo_rdata        (tx_fifo_rdata),
    .credit_gray       (credit_gray),
    .session_gray      (session_gray),
    .session_busy      (session_busy),
    .link_up           (link_up),
    .ack_gray          (ack_gray),
    .ack_resend_toggle (ack_resend_toggle),
    .nak_toggle        (nak_toggle),
    .host_ack_gray     (host_ack_gray),
    .host_nak_toggle   (host_nak_toggle),
    .host_nak_seq      (host_nak_seq)
  );

  // REGISTERS
  nbr_regs u_regs (
    .clk                  (clk_ctl),
    .reset                (reset_ctl),
    .reset_early          (reset_ctl_early),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .credit_limit         (credit_limit),
    .timing               (regs_timing),
    .timing_load_req      (regs_timing_load_req),
    .timing_load_done     (regs_timing_load_done),
    .data_errors          (regs_data_errors),
    .link_reset           (link_reset_ctl),
    .session_gray         (session_gray),
    .session_busy         (session_busy),
    .link_up              (link_up),
    .crc_errors_gray      (crc_errors_gray),
    .sequence_errors_gray (sequence_errors_gray),
    .duplicate_flits_gray (duplicate_flits_gray),
    .framing_errors_gray  (framing_errors_gray),
    .protocol_errors_gray (protocol_errors_gray)
  );

endmodule
