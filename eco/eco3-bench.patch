--- a/design.json
+++ b/design.json
@@ -101,13 +101,13 @@
     "plusargs": [
       "+test=workload",
       "+test=ack",
-      "+test=link_errors",
+      "+test=link_errors,stale_ack",
       "+test=credits",
       "+test=resets_link",
       "+test=resets_nand",
       "+test=resets_ctl,link_lost",
       "+test=timing",
-      "+test=protocol",
+      "+test=protocol,ctl_phases",
       "+test=buffer",
       "+test=sessions",
       "+test=chunks"
--- a/tb/nbr_tb.sv
+++ b/tb/nbr_tb.sv
@@ -414,6 +414,8 @@
       "sessions": return 60000.0;
       "chunks": return 80000.0;
       "link_lost": return 30000.0;
+      "stale_ack": return 80000.0;
+      "ctl_phases": return 20000.0;
       default: return 20000.0;
     endcase
   endfunction
--- a/tb/nbr_tb_axi.sv
+++ b/tb/nbr_tb_axi.sv
@@ -46,4 +46,8 @@
     rready <= axi.rready;
   end
 
+  always @(awready or wready or arready or bvalid or bresp or rvalid or rdata or rresp)
+    if (axi != null)
+      axi.outputs_changed({awready, wready, arready, bvalid, bresp, rvalid, rdata, rresp});
+
 endmodule
--- a/tb/nbr_tb_axi_pkg.sv
+++ b/tb/nbr_tb_axi_pkg.sv
@@ -6,6 +6,40 @@
   localparam int ADDRESS_FIRST = 1;
   localparam int DATA_FIRST = 2;
 
+  // Outputs of the slave, as last seen on the pins
+  typedef struct packed {
+    logic awready;
+    logic wready;
+    logic arready;
+    logic bvalid;
+    logic [1:0] bresp;
+    logic rvalid;
+    logic [31:0] rdata;
+    logic [1:0] rresp;
+  } axi_outputs_t;
+
+  function automatic string output_changes(axi_outputs_t earlier, axi_outputs_t later);
+    string text;
+    text = "";
+    if (earlier.awready !== later.awready)
+      text = {text, $sformatf(" s_axi_awready %b to %b", earlier.awready, later.awready)};
+    if (earlier.wready !== later.wready)
+      text = {text, $sformatf(" s_axi_wready %b to %b", earlier.wready, later.wready)};
+    if (earlier.arready !== later.arready)
+      text = {text, $sformatf(" s_axi_arready %b to %b", earlier.arready, later.arready)};
+    if (earlier.bvalid !== later.bvalid)
+      text = {text, $sformatf(" s_axi_bvalid %b to %b", earlier.bvalid, later.bvalid)};
+    if (earlier.bresp !== later.bresp)
+      text = {text, $sformatf(" s_axi_bresp %b to %b", earlier.bresp, later.bresp)};
+    if (earlier.rvalid !== later.rvalid)
+      text = {text, $sformatf(" s_axi_rvalid %b to %b", earlier.rvalid, later.rvalid)};
+    if (earlier.rdata !== later.rdata)
+      text = {text, $sformatf(" s_axi_rdata %h to %h", earlier.rdata, later.rdata)};
+    if (earlier.rresp !== later.rresp)
+      text = {text, $sformatf(" s_axi_rresp %b to %b", earlier.rresp, later.rresp)};
+    return text;
+  endfunction
+
   class axi_request;
     bit write;
     logic [15:0] address;
@@ -53,6 +87,10 @@
     int edges_since_assertion = 1000;
     bit write_ready_reported;
     bit read_ready_reported;
+    axi_outputs_t outputs;
+    bit watch_outputs;                   // an output change between clk_ctl edges fails
+    real judged_ns = -1.0;               // a change at this time is judged by the test
+    int changes_between_edges;
     int response_delay_max = 2;
     int wait_limit = 4000;
     bit trace;
@@ -124,9 +162,12 @@
           fail("AXI ready high while the registers are in reset");
         if (in_reset && (bvalid || rvalid))
           fail("AXI response during the register reset");
-        if (bvalid && write_phase != 2)
+
+        // Until the reset reaches the register logic, a transfer that the
+        // master dropped at the pin's fall may still be answered.
+        if (bvalid && write_phase != 2 && edges_since_assertion >= 4)
           fail("AXI write response with no write");
-        if (rvalid && read_phase != 2)
+        if (rvalid && read_phase != 2 && edges_since_assertion >= 4)
           fail("AXI read response with no read");
         if (write_phase == 2 && (awready || wready) && !(bvalid && bready) && !write_ready_reported) begin
           fail($sformatf("awready or wready high before the response to the write of %04h was accepted",
@@ -263,6 +304,22 @@
       end
     endfunction
 
+    // OUTPUT CHANGES
+    // Called on every change of an output. A change in the time slot of a
+    // clk_ctl edge may come before or after ctl_edge has run in that slot.
+    function void outputs_changed(axi_outputs_t now);
+      real since;
+      if (watch_outputs && edge_ns >= 0.0) begin
+        since = $realtime - edge_ns;
+        if (since > 0.0001 && since < period_ns - 0.0001) begin
+          changes_between_edges++;
+          if ($realtime > judged_ns + 0.0005 || $realtime < judged_ns - 0.0005)
+            fail($sformatf("AXI output changed %0.3f ns after a clk_ctl edge:%s", since, output_changes(outputs, now)));
+        end
+      end
+      outputs = now;
+    endfunction
+
     // REQUESTS FROM THE TEST
     function axi_request post_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                     int order = TOGETHER);
--- a/tb/nbr_tb_host_pkg.sv
+++ b/tb/nbr_tb_host_pkg.sv
@@ -125,6 +125,21 @@
     int release_edges = -1;              // clk_hrx edges since the link pins rose, while those are due
     int strays_due;
 
+    // OLD-LINK FLITS ACROSS A LINK RESET
+    bit stale_stream;                    // keep sending flits with the old ack until the INIT arrives
+    bit stale_active;
+    logic [9:0] stale_ack;
+    logic [9:0] stale_seq;
+    int stale_edges = -1;                // clk_hrx edges since the link pins rose
+    int stale_sent;
+    int stale_taken;                     // whole flits driven from the twelfth edge on
+    int stale_naks_taken;
+    bit nak_off;                         // a gap in the bridge's flits draws no NAK
+    logic [9:0] dropped_seq;
+    logic [9:0] nak_sent_ack;
+    real nak_sent_at_ns = -1.0;
+    logic [9:0] replay_starts [$];       // first seq of each replay seen on htx
+
     function new();
       bridge_rx = new();
       for (int p = 0; p < PORTS; p++) begin
@@ -235,17 +250,34 @@
       words_since_reset = 0;
       counters_exact = 1'b1;
       nak_replay_due = 1'b0;
+      if (stale_stream) begin
+        stale_active = 1'b1;
+        stale_ack = host_ack;
+        stale_seq = next_seq;
+        stale_edges = -1;
+        stale_sent = 0;
+        stale_taken = 0;
+        stale_naks_taken = 0;
+      end
     endfunction
 
     // The last link-group reset pin rose.
     function void link_release_event();
       if (release_strays > 0)
         release_edges = 0;
+      if (stale_active)
+        stale_edges = 0;
     endfunction
 
     // LINK RESTART
     function void restart_link(logic [63:0] credits);
       host_flit keep [$];
+      if (stale_active) begin
+        stale_active = 1'b0;
+        stale_edges = -1;
+        note($sformatf("INIT reached the host after %0d flits with the old ack %0d, %0d of them driven from H12",
+                       stale_sent, stale_ack, stale_taken));
+      end
       up = 1'b0;
       own_init_sent = 1'b0;
       next_seq = '0;
@@ -385,6 +417,8 @@
     endfunction
 
     function void schedule_nak();
+      if (nak_off)
+        return;
       if (!nak_outstanding) begin
         nak_due = 1'b1;
         nak_outstanding = 1'b1;
@@ -554,6 +588,7 @@
             fail($sformatf("bridge replays from seq %0d after a NAK with ack %0d", seq, nak_replay_seq - 10'd1));
           bridge_replays++;
           bridge_replay_ns = $realtime;
+          replay_starts.push_back(seq);
         end
       end
       if (!wire_seq_valid && seq != 10'd0)
@@ -599,6 +634,7 @@
       else if (rx_drop > 0 && (flit.kind == FLIT_DATA || flit.kind == FLIT_STATUS)) begin
         rx_drop--;
         gap_expected = 1'b1;
+        dropped_seq = flit.seq;
         note($sformatf("dropping bridge flit seq %0d as if its CRC were bad", flit.seq));
         schedule_nak();
         return;
@@ -733,6 +769,8 @@
       if (!corrupt) begin
         if (flit.nak) begin
           host_nak_ns = $realtime;
+          nak_sent_ack = flit.ack;
+          nak_sent_at_ns = $realtime;
           if (up) begin
             nak_replay_due = 1'b1;
             nak_replay_seq = flit.ack + 10'd1;
@@ -776,6 +814,45 @@
       start_words(words, 1, null, FLIT_CONTROL, 1'b0, counted);
     endfunction
 
+    // The hrx side leaves reset at H12, as for the stray words. A flit that it
+    // would take only in part is held back, so that each one is either lost in
+    // the reset or taken whole while the link is down. Every third flit is a
+    // NAK with the old ack, which the bridge must not take either.
+    function bit start_stale();
+      flit_t flit;
+      bit taken;
+      if (stale_edges >= 9 && stale_edges < 12)
+        return 1'b0;
+      taken = stale_edges >= 12;
+      if (stale_sent % 3 == 2) begin
+        flit = flit_empty(FLIT_CONTROL);
+        flit.nak = 1'b1;
+      end else begin
+        flit = flit_empty(FLIT_DATA);
+        flit.seq = stale_seq;
+        flit.port = 3'(stale_sent % PORTS);
+        flit.tag = 8'hA5;
+        flit.index = 5'(stale_sent);
+        flit.w1 = {$urandom, $urandom, $urandom, $urandom};
+        flit.w2 = {$urandom, $urandom, $urandom, $urandom};
+        stale_seq = stale_seq + 10'd1;
+      end
+      flit.ack = stale_ack;
+      flit.credits = '0;
+      stale_sent++;
+      if (taken) begin
+        stale_taken++;
+        if (flit.nak)
+          stale_naks_taken++;
+        void'(bridge_rx.receive(flit, 1'b1));
+      end
+      if (trace)
+        note($sformatf("host sends old-link %s seq %0d ack %0d nak %0d, taken %0d", flit_kind_name(flit.kind), flit.seq,
+                       flit.ack, flit.nak, taken));
+      start_words(flit_pack(flit), 4, null, flit.kind, 1'b0, 1'b0);
+      return 1'b1;
+    endfunction
+
     function bit try_injection();
       flit_t flit;
       int fault;
@@ -861,6 +938,8 @@
       end
       if (injections.size() > 0 && injections[0] == STRAY_DROPPED && try_injection())
         return;
+      if (stale_active && !up && start_stale())
+        return;
       if (!up)
         return;
 
@@ -969,6 +1048,8 @@
         // flops), so a word driven from that edge on is the first it counts.
         if (release_edges >= 0)
           release_edges++;
+        if (stale_edges >= 0)
+          stale_edges++;
         if (release_edges == 12) begin
           release_edges = -1;
           strays_due = release_strays;
--- a/tb/nbr_tb_tests_pkg.sv
+++ b/tb/nbr_tb_tests_pkg.sv
@@ -2020,6 +2020,265 @@
       final_checks(1'b0);
     endtask
 
+    // OLD HOST ACK ACROSS A LINK RESET
+    // The host streams program data with its ack at a when a link pin is
+    // pulsed, and goes on with DATA flits and NAKs that carry ack a until the
+    // new INIT reaches it. The rise is placed 0.4 ns after a clk_hrx edge, so
+    // that the hrx side leaves reset at the twelfth edge after it. In the new
+    // link the bridge's first flit, DATA seq 0 of a READ, is lost on the way.
+    // The host then either sends a NAK with ack 3FF or waits for the bridge's
+    // replay timer.
+    task stale_round(int pin, real width_ns, bit timer, int round);
+      nbr_command stream;
+      nbr_command read;
+      logic [9:0] old_ack;
+      real rise_ns;
+      real up_ns;
+      real start_ns;
+      int ups;
+      int naks;
+      int replays;
+
+      // Old link
+      wait_quiet(5000.0, "before the old link's reads");
+      for (int p = 0; p < 4; p++)
+        issue_pair(p, round, 1'(p % 2));
+      wait_quiet(20000.0, "old link's reads");
+      old_ack = host.host_ack;
+
+      // Pulse with the host sending
+      stream = issue(4, OP_PROGRAM, 1'(round % 2), 32'h0700_0000 + round);
+      while (!stream.first_sent)
+        #(1.0);
+      #(12.0);
+      ups = host.link_ups;
+      rise_ns = next_hrx_edge($realtime + 3.0 + width_ns) + 0.4;
+      host.stale_stream = 1'b1;
+      reset_start_ns = rise_ns - width_ns;
+      reset_width_ns = width_ns;
+      pulse_reset(pin, 0);
+      reset_start_ns = -1.0;
+      reset_width_ns = 0.0;
+      wait_link_up(ups, 5000.0);
+      host.stale_stream = 1'b0;
+      up_ns = $realtime;
+      if (old_ack == SEQ_NONE)
+        fail("no bridge flit acknowledged before the pulse");
+      else if (host.stale_ack != old_ack)
+        fail($sformatf("host ack moved from %0d to %0d while the host was sending program data", old_ack,
+                       host.stale_ack));
+      if (host.stale_taken == host.stale_naks_taken || host.stale_naks_taken == 0)
+        fail($sformatf("%0d flits with the old ack %0d, %0d of them NAKs, reached the bridge between the release of its hrx side and the link coming up (%s, %0.1f ns)",
+                       host.stale_taken, host.stale_ack, host.stale_naks_taken, pin_name(pin), width_ns));
+      else
+        note($sformatf("%0d flits with the old ack %0d, %0d of them NAKs, reached the bridge while the link was down (%s, %0.1f ns)",
+                       host.stale_taken, host.stale_ack, host.stale_naks_taken, pin_name(pin), width_ns));
+      #(50.0);
+      if (host.counters_exact)
+        check_link_counters();
+      else
+        fail("host words other than the old-link flits reached the bridge around the reset");
+
+      // New link
+      if (host.wire_seq_valid)
+        fail("bridge sent a sequenced flit in the new link before the READ");
+      naks = host.nak_replays.size();
+      replays = host.replay_starts.size();
+      host.nak_off = timer;
+      host.rx_drop = 1;
+      host.rx_drop_skip = 0;
+      read = issue(0, OP_READ, 1'b0, 32'h0500_0000 + 32'h100 * round);
+      start_ns = $realtime;
+      if (timer) begin
+        while (host.replay_starts.size() == replays && $realtime - start_ns < 3500.0)
+          #(5.0);
+        if (host.replay_starts.size() == replays)
+          fail($sformatf("no replay within 3500 ns of a READ whose first DATA flit was lost (%s)", pin_name(pin)));
+        else if (host.replay_starts[replays] != 10'd0)
+          fail($sformatf("replay timer resent from seq %0d, not seq 0, with the host's ack at 3FF (%s)",
+                         host.replay_starts[replays], pin_name(pin)));
+        else
+          note($sformatf("replay timer resent from seq 0, %0.1f ns after the READ", $realtime - start_ns));
+        start_ns = $realtime;
+      end else
+        while (host.nak_sent_at_ns < up_ns && $realtime - start_ns < 1000.0)
+          #(1.0);
+      while (!read.done && $realtime - start_ns < 1000.0)
+        #(5.0);
+      if (host.rx_drop != 0 || host.dropped_seq != 10'd0)
+        fail("the bridge's first flit in the new link was not lost as DATA seq 0");
+      if (!timer) begin
+        if (host.nak_sent_at_ns < up_ns)
+          fail("the host sent no NAK in the new link");
+        else if (host.nak_sent_ack != SEQ_NONE)
+          fail($sformatf("the host's NAK carried ack %0d, not 3FF", host.nak_sent_ack));
+        else if (read.done && (host.nak_replays.size() == naks || host.nak_replays[naks] != 10'd0))
+          fail("READ completed without a replay of seq 0 after the host's NAK");
+      end
+      host.nak_off = 1'b0;
+      if (!read.done) begin
+        fail($sformatf("%s not completed in the link after a %0.1f ns %s pulse", read.name(), width_ns,
+                       pin_name(pin)));
+        ups = host.link_ups;
+        pulse_reset(pin, 2);
+        wait_link_up(ups, 5000.0);
+      end
+    endtask
+
+    task test_stale_ack();
+      real widths [4] = '{1.7, 2.4, 3.1, 3.7};
+      for (int pin = 0; pin < 4; pin++) begin
+        note($sformatf("%s pulse with the host sending, NAK in the new link", pin_name(pin)));
+        stale_round(pin, widths[pin], 1'b0, 200 + 2 * pin);
+        note($sformatf("%s pulse with the host sending, replay timer in the new link", pin_name(pin)));
+        stale_round(pin, widths[3 - pin], 1'b1, 201 + 2 * pin);
+      end
+      final_checks(1'b1);
+    endtask
+
+    // RST_CTL_N BETWEEN CLK_CTL EDGES
+    task wait_axi_idle();
+      while (axi.write_phase != 0 || axi.read_phase != 0 || axi.writes.size() > 0 || axi.reads.size() > 0)
+        #(1.0);
+      #(3.0 * pin_periods[4]);
+    endtask
+
+    // Starts a rst_ctl_n pulse that falls and rises at fractions of a clk_ctl
+    // period after the edges E0 and E(cycles), and returns at once.
+    task start_ctl_pulse(real fall_fraction, real rise_fraction, int cycles, output real edge_ns,
+                         output real fall_ns, output real rise_ns);
+      real period;
+      period = pin_periods[4];
+      edge_ns = ctl_edge_from($realtime + 5.0);
+      fall_ns = edge_ns + 0.001 * $floor(1000.0 * fall_fraction * period + 0.5);
+      rise_ns = edge_ns + 0.001 * $floor(1000.0 * (cycles + rise_fraction) * period + 0.5);
+      if (rise_ns - fall_ns < period)
+        rise_ns += period;
+      reset_pin = 4;
+      reset_cycles = 0;
+      reset_start_ns = fall_ns;
+      reset_width_ns = rise_ns - fall_ns;
+      reset_busy = 1'b1;
+    endtask
+
+    task end_ctl_pulse();
+      while (reset_busy)
+        #(0.1);
+      reset_start_ns = -1.0;
+      reset_width_ns = 0.0;
+    endtask
+
+    // With the slave idle and its readies high, every output is compared
+    // 10 ps before and after the fall. The readies must be low after E2, the
+    // edge at which the register logic is in reset, until the pin rises.
+    task ctl_fall(real fall_fraction, real rise_fraction, int cycles, int round);
+      axi_outputs_t earlier;
+      axi_outputs_t later;
+      real edge_ns;
+      real fall_ns;
+      real rise_ns;
+      int low_from;
+      int port;
+      wait_axi_idle();
+      start_ctl_pulse(fall_fraction, rise_fraction, cycles, edge_ns, fall_ns, rise_ns);
+      #(fall_ns - 0.01 - $realtime);
+      earlier = axi.outputs;
+      axi.judged_ns = fall_ns;
+      #(0.02);
+      later = axi.outputs;
+      if (earlier.awready !== 1'b1 || earlier.wready !== 1'b1 || earlier.arready !== 1'b1 || earlier.bvalid !== 1'b0 ||
+          earlier.rvalid !== 1'b0)
+        fail($sformatf("AXI slave not idle with its readies high before the rst_ctl_n fall:%s",
+                       output_changes('0, earlier)));
+      else if (earlier !== later)
+        fail($sformatf("AXI outputs changed at a rst_ctl_n fall %0.3f ns after a clk_ctl edge:%s", fall_ns - edge_ns,
+                       output_changes(earlier, later)));
+      low_from = -1;
+      for (int k = 1; edge_ns + k * pin_periods[4] < rise_ns; k++) begin
+        #(edge_ns + k * pin_periods[4] + 0.01 - $realtime);
+        if (axi.outputs.awready !== 1'b0 || axi.outputs.wready !== 1'b0 || axi.outputs.arready !== 1'b0) begin
+          if (k >= 2)
+            fail($sformatf("AXI readies %b%b%b after clk_ctl edge E%0d of a rst_ctl_n fall %0.3f ns after E0",
+                           axi.outputs.awready, axi.outputs.wready, axi.outputs.arready, k, fall_ns - edge_ns));
+        end else if (low_from < 0)
+          low_from = k;
+      end
+      end_ctl_pulse();
+      if (low_from >= 0)
+        note($sformatf("rst_ctl_n fall %0.3f ns after a clk_ctl edge: readies low from E%0d", fall_ns - edge_ns,
+                       low_from));
+      registers_reset();
+
+      // Access after the reset
+      port = round % PORTS;
+      reg_write(port_register(port, REG_CREDIT_LIMIT), 32'd8 + round);
+      reg_check(port_register(port, REG_CREDIT_LIMIT));
+      reg_check(REG_ID);
+    endtask
+
+    // rst_ctl_n pulses with link traffic and AXI reads in flight. A write and a
+    // read wait in the master, so that both start in the first clk_ctl cycle
+    // after the pin rises.
+    task ctl_pulse_in_traffic(real fall_fraction, real rise_fraction, int cycles, int round);
+      axi_request write;
+      axi_request read;
+      axi_request traffic [$];
+      int lost;
+      real edge_ns;
+      real fall_ns;
+      real rise_ns;
+      int port;
+      logic [7:0] old_limit;
+      logic [1:0] expected;
+      port = round % PORTS;
+      for (int p = 0; p < 4; p++)
+        issue_pair(p, 320 + round, 1'(round % 2));
+      #(60.0 + 0.1 * $urandom_range(400));
+      for (int i = 0; i < 4; i++)
+        traffic.push_back(axi.post_read(i % 2 == 0 ? REG_ID : REG_CRC_ERRORS));
+      start_ctl_pulse(fall_fraction, rise_fraction, cycles, edge_ns, fall_ns, rise_ns);
+      #(fall_ns + 0.1 - $realtime);
+      registers_reset();
+      old_limit = registers.credit_limit[port];
+      expected = registers.write(port_register(port, REG_CREDIT_LIMIT), 32'd10, 4'hF);
+      if (int'(registers.credit_limit[port]) > host.max_limit[port])
+        host.max_limit[port] = int'(registers.credit_limit[port]);
+      axi.reads.delete();
+      write = axi.post_write(port_register(port, REG_CREDIT_LIMIT), 32'd10);
+      read = axi.post_read(port_register((port + 1) % PORTS, REG_CREDIT_LIMIT));
+      end_ctl_pulse();
+      axi.wait_done(write);
+      axi.wait_done(read);
+      if (write.lost || write.response !== expected)
+        fail($sformatf("CREDIT_LIMIT write posted during a rst_ctl_n pulse %s",
+                       write.lost ? "lost" : $sformatf("answered %b", write.response)));
+      else
+        limit_changed(port, old_limit);
+      if (read.lost || read.response !== RESP_OKAY || read.read_data[7:0] !== CREDIT_LIMIT_RESET)
+        fail($sformatf("CREDIT_LIMIT read posted during a rst_ctl_n pulse gave %0d", read.read_data[7:0]));
+      lost = 0;
+      foreach (traffic[i])
+        if (traffic[i].lost)
+          lost++;
+      note($sformatf("rst_ctl_n low %0.3f ns after a clk_ctl edge for %0.3f ns: %0d read lost, write and read taken %0.3f and %0.3f ns after the rise",
+                     fall_ns - edge_ns, rise_ns - fall_ns, lost, write.taken_ns - rise_ns, read.taken_ns - rise_ns));
+    endtask
+
+    task test_ctl_phases();
+      real fractions [9] = '{0.04, 0.15, 0.25, 0.4, 0.5, 0.6, 0.75, 0.85, 0.96};
+      axi.watch_outputs = 1'b1;
+      note("rst_ctl_n falls between clk_ctl edges with the AXI4-Lite slave idle");
+      foreach (fractions[i])
+        ctl_fall(fractions[i], i % 2 == 0 ? 0.3 : 0.7, 2 + i % 3, i);
+      note("rst_ctl_n pulses in mid-traffic");
+      for (int round = 0; round < 4; round++)
+        ctl_pulse_in_traffic(fractions[2 * round + 1], round % 2 == 0 ? 0.65 : 0.35, 1 + round % 3, round);
+      wait_quiet(20000.0, "after the rst_ctl_n pulses");
+      axi.watch_outputs = 1'b0;
+      note($sformatf("%0d AXI output changes between clk_ctl edges", axi.changes_between_edges));
+      final_checks(1'b1);
+    endtask
+
     task run(string name);
       test_name = name;
       for (int p = 0; p < PORTS; p++)
@@ -2039,6 +2298,8 @@
         "sessions": test_sessions();
         "chunks": test_chunks();
         "link_lost": test_link_lost();
+        "stale_ack": test_stale_ack();
+        "ctl_phases": test_ctl_phases();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
