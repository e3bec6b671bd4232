--- a/rtl/nbr.sv
+++ b/rtl/nbr.sv
@@ -115,7 +115,6 @@
   logic       reset_htx;
   logic       reset_nand;
   logic       reset_ctl;
-  logic       reset_ctl_early;
   logic       link_reset_ctl;
 
   assign link_reset_n = {rst_nand_n, rst_htx_n, rst_hrx_n, rst_core_n};
@@ -123,36 +122,31 @@
   nbr_reset_sync #(.PINS(4)) u_reset_core (
     .clk         (clk_core),
     .rst_n       (link_reset_n),
-    .reset       (reset_core),
-    .reset_early ()
+    .reset       (reset_core)
   );
 
   nbr_reset_sync #(.PINS(4)) u_reset_hrx (
     .clk         (clk_hrx),
     .rst_n       (link_reset_n),
-    .reset       (reset_hrx),
-    .reset_early ()
+    .reset       (reset_hrx)
   );
 
   nbr_reset_sync #(.PINS(4)) u_reset_htx (
     .clk         (clk_htx),
     .rst_n       (link_reset_n),
-    .reset       (reset_htx),
-    .reset_early ()
+    .reset       (reset_htx)
   );
 
   nbr_reset_sync #(.PINS(4)) u_reset_nand (
     .clk         (clk_nand),
     .rst_n       (link_reset_n),
-    .reset       (reset_nand),
-    .reset_early ()
+    .reset       (reset_nand)
   );
 
   nbr_reset_sync #(.PINS(1)) u_reset_ctl (
     .clk         (clk_ctl),
     .rst_n       (rst_ctl_n),
-    .reset       (reset_ctl),
-    .reset_early (reset_ctl_early)
+    .reset       (reset_ctl)
   );
 
   // The register group counts link resets for the session number, so it
@@ -160,8 +154,7 @@
   nbr_reset_sync #(.PINS(4)) u_reset_link_ctl (
     .clk         (clk_ctl),
     .rst_n       (link_reset_n),
-    .reset       (link_reset_ctl),
-    .reset_early ()
+    .reset       (link_reset_ctl)
   );
 
   // HOST RECEIVE
@@ -487,7 +480,6 @@
   nbr_regs u_regs (
     .clk                  (clk_ctl),
     .reset                (reset_ctl),
-    .reset_early          (reset_ctl_early),
     .s_axi_awaddr         (s_axi_awaddr),
     .s_axi_awvalid        (s_axi_awvalid),
     .s_axi_awready        (s_axi_awready),
--- a/rtl/nbr_regs.sv
+++ b/rtl/nbr_regs.sv
@@ -2,7 +2,6 @@
 module nbr_regs (
   input  logic         clk,
   input  logic         reset,
-  input  logic         reset_early,    // high from the pin's assertion to the end of reset
 
   // AXI4-LITE
   /* verilator lint_off UNUSEDSIGNAL */
@@ -47,13 +46,16 @@
 );
 
   // READY GATING
+  // The readies are low from the clk_ctl edge at which reset rises until it
+  // falls, so every AXI4-Lite output changes only on a clk_ctl edge and no
+  // transfer is taken while the block is in reset.
   logic awready_q;
   logic wready_q;
   logic arready_q;
 
-  assign s_axi_awready = awready_q & ~reset_early;
-  assign s_axi_wready = wready_q & ~reset_early;
-  assign s_axi_arready = arready_q & ~reset_early;
+  assign s_axi_awready = awready_q & ~reset;
+  assign s_axi_wready = wready_q & ~reset;
+  assign s_axi_arready = arready_q & ~reset;
 
   localparam logic [31:0] BLOCK_ID = 32'h4E42_5231;
   localparam logic [7:0] CREDIT_LIMIT_RESET = 8'd16;
--- a/rtl/nbr_reset_sync.sv
+++ b/rtl/nbr_reset_sync.sv
@@ -4,8 +4,7 @@
 ) (
   input  logic            clk,
   input  logic [PINS-1:0] rst_n,
-  output logic            reset,
-  output logic            reset_early   // asserted with the pin, released with reset
+  output logic            reset
 );
 
   logic [PINS-1:0] pin_released;
@@ -49,10 +48,8 @@
     reset_pipe <= {reset_pipe[0], hold};
   end
 
+  // The level changes only on a clock edge of this domain: the asynchronous
+  // part reaches no logic outside the synchronizer.
   assign reset = reset_pipe[1];
 
-  // Ports with a handshake close on this, so that nothing is taken in the
-  // cycles before the synchronous reset arrives.
-  assign reset_early = hold | reset_pipe[1];
-
 endmodule
--- a/rtl/nbr_rx_link.sv
+++ b/rtl/nbr_rx_link.sv
@@ -247,9 +247,11 @@
   assign fifo_wdata = {word0_held, word1, word2};
 
   // HOST ACK
-  // The local count steps towards the host's ack one per cycle, so its Gray
-  // code is safe to cross. A value behind the count (an INIT, for example)
-  // is not followed.
+  // Only flits received while the link is up set the host's ack and NAK, so
+  // flits of an earlier link that arrive while the link is down leave
+  // nothing behind. The local count steps towards the host's ack one per
+  // cycle, so its Gray code is safe to cross. A value behind the count is not
+  // followed.
   assign host_ack_distance = host_ack_target - host_ack_count;
   assign host_ack_behind = host_ack_distance[9];
 
@@ -259,7 +261,7 @@
       host_ack_count <= 10'h3FF;
       host_ack_gray <= 10'h200;
     end else begin
-      if (flit_good) begin
+      if (flit_good & link_up) begin
         host_ack_target <= flit_ack;
       end
       if ((host_ack_distance != 10'd0) & ~host_ack_behind) begin
@@ -273,7 +275,7 @@
   // host_nak_seq is sampled directly by the transmitter when it sees the
   // toggle, so it is held for at least eight cycles after each toggle. A NAK
   // arriving inside that window waits, and a later one replaces it.
-  assign host_nak_event = flit_good & flit_nak;
+  assign host_nak_event = flit_good & link_up & flit_nak;
   assign host_nak_issue = (host_nak_event | host_nak_waiting) & (host_nak_spacing == 3'd0);
 
   always_ff @(posedge clk) begin
