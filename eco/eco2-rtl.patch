--- a/rtl/nbr_regs.sv
+++ b/rtl/nbr_regs.sv
@@ -322,6 +322,8 @@
   logic [31:0] read_value;
   logic        read_error;
   logic [2:0]  read_port;
+  logic        link_lost;
+  logic        link_status_read;
 
   assign read_port = read_word[4:2];
 
@@ -338,7 +340,7 @@
     end else begin
       case (read_word)
         14'h0000: read_value = BLOCK_ID;
-        14'h0001: read_value = {31'd0, link_up_sync};
+        14'h0001: read_value = {30'd0, link_lost, link_up_sync};
         14'h0004: read_value = {16'd0, counter_value[15:0]};
         14'h0005: read_value = {16'd0, counter_value[31:16]};
         14'h0006: read_value = {16'd0, counter_value[47:32]};
@@ -373,6 +375,21 @@
     end
   end
 
+  // LINK LOST (ECO 2)
+  // LINK_STATUS bit 1 is set in every cycle in which the synchronized link_up
+  // is low and cleared by a read of LINK_STATUS, in the cycle whose data the
+  // read returns; set wins over the clear. The read returns the value from
+  // before its own clear.
+  assign link_status_read = read_decode & (read_word == 14'h0001);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      link_lost <= 1'b0;
+    end else begin
+      link_lost <= ~link_up_sync | (link_lost & ~link_status_read);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (s_axi_arvalid & s_axi_arready) begin
       read_word <= s_axi_araddr[15:2];
