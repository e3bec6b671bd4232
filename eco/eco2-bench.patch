--- a/design.json
+++ b/design.json
@@ -88,6 +88,7 @@
       "tb/nbr_tb_host_pkg.sv",
       "tb/nbr_tb_phy_pkg.sv",
       "tb/nbr_tb_axi_pkg.sv",
+      "tb/nbr_tb_status_pkg.sv",
       "tb/nbr_tb_tests_pkg.sv",
       "tb/nbr_tb_host.sv",
       "tb/nbr_tb_phy.sv",
@@ -104,7 +105,7 @@
       "+test=credits",
       "+test=resets_link",
       "+test=resets_nand",
-      "+test=resets_ctl",
+      "+test=resets_ctl,link_lost",
       "+test=timing",
       "+test=protocol",
       "+test=buffer",
--- a/tb/nbr_tb.sv
+++ b/tb/nbr_tb.sv
@@ -4,6 +4,7 @@
   import nbr_tb_host_pkg::*;
   import nbr_tb_phy_pkg::*;
   import nbr_tb_axi_pkg::*;
+  import nbr_tb_status_pkg::*;
   import nbr_tb_tests_pkg::*;
 
   // CLOCKS AND RESETS
@@ -296,11 +297,48 @@
     end
   endtask
 
-  always @(posedge clk_ctl)
+  always @(posedge clk_ctl) begin
+    if (ctl_first_edge_ns < 0.0)
+      ctl_first_edge_ns = $realtime;
     ctl_edge_ns = $realtime;
+  end
+
+  // Every reset is low from time zero.
+  function automatic void log_link_fall();
+    link_fall_ns.push_back($realtime);
+    link_down_early_ns.push_back(-1.0);
+    link_down_late_ns.push_back(-1.0);
+    fall_hrx_edges.push_back(0);
+  endfunction
+
+  initial begin
+    log_link_fall();
+    ctl_low_ns.push_back(0.0);
+  end
 
-  always @(posedge clk_hrx)
+  always @(posedge link_reset)
+    if ($realtime > 0.0)
+      log_link_fall();
+
+  always @(negedge rst_ctl_n)
+    if ($realtime > 0.0)
+      ctl_low_ns.push_back($realtime);
+
+  always @(posedge rst_ctl_n)
+    ctl_high_ns.push_back($realtime);
+
+  always @(posedge clk_hrx) begin
     hrx_edge_ns = $realtime;
+    for (int i = fall_open; i < fall_hrx_edges.size(); i++) begin
+      fall_hrx_edges[i]++;
+      if (fall_hrx_edges[i] == 2)
+        link_down_early_ns[i] = $realtime;
+      if (fall_hrx_edges[i] == 3) begin
+        link_down_late_ns[i] = $realtime;
+        fall_open = i + 1;
+      end
+    end
+  end
 
   // Pulses asked for by the test: low just after one rising edge of the pin's own
   // clock, high again just after the given number of further edges. A pulse with a
@@ -325,7 +363,7 @@
       drive_reset(reset_pin, 1'b0);
       reset_asserted_ns = $realtime;
       if (reset_pin == 4)
-        host.ctl_reset_event();
+        host.ctl_reset_event(link_reset);
       else begin
         link_resets++;
         abort_flash_expectations();
@@ -346,11 +384,48 @@
     end
   end
 
+  // A rst_ctl_n pulse inside a link-group pulse, which the process above holds
+  initial begin
+    forever begin
+      while (ctl_pulse_start_ns < 0.0)
+        #(0.5);
+      #(ctl_pulse_start_ns - $realtime);
+      note($sformatf("rst_ctl_n low for %0.3f ns", ctl_pulse_width_ns));
+      drive_reset(4, 1'b0);
+      host.ctl_reset_event(link_reset);
+      #(ctl_pulse_width_ns);
+      drive_reset(4, 1'b1);
+      ctl_pulse_start_ns = -1.0;
+    end
+  end
+
+  // About twice each run's length
+  function automatic real test_length_ns(string name);
+    case (name)
+      "workload": return 30000.0;
+      "ack": return 10000.0;
+      "link_errors": return 30000.0;
+      "credits": return 30000.0;
+      "resets_link": return 250000.0;
+      "resets_nand": return 50000.0;
+      "resets_ctl": return 50000.0;
+      "timing": return 20000.0;
+      "buffer": return 40000.0;
+      "sessions": return 60000.0;
+      "chunks": return 80000.0;
+      "link_lost": return 30000.0;
+      default: return 20000.0;
+    endcase
+  endfunction
+
   // SEQUENCE
   initial begin
+    link_status_model status;
     real watchdog_ns;
     int seed;
     string test_name;
+    string test_names [$];
+    int name_start;
     int order [$];
     nbr_tb_tests tests;
     registers = new();
@@ -364,6 +439,7 @@
       busy_erase[p] = 16;
     end
     tests = new();
+    status = new();
     axi.trace = $test$plusargs("axi_trace");
     host.trace = $test$plusargs("host_trace");
     if ($value$plusargs("seed=%d", seed))
@@ -371,21 +447,17 @@
     void'($value$plusargs("error_limit=%d", error_limit));
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    // About twice each run's length
-    case (test_name)
-      "workload": watchdog_ns = 30000.0;
-      "ack": watchdog_ns = 10000.0;
-      "link_errors": watchdog_ns = 30000.0;
-      "credits": watchdog_ns = 30000.0;
-      "resets_link": watchdog_ns = 250000.0;
-      "resets_nand": watchdog_ns = 50000.0;
-      "resets_ctl": watchdog_ns = 50000.0;
-      "timing": watchdog_ns = 20000.0;
-      "buffer": watchdog_ns = 40000.0;
-      "sessions": watchdog_ns = 60000.0;
-      "chunks": watchdog_ns = 80000.0;
-      default: watchdog_ns = 20000.0;
-    endcase
+
+    // Tests named in one run, separated by commas, run one after the other.
+    name_start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        test_names.push_back(test_name.substr(name_start, i - 1));
+        name_start = i + 1;
+      end
+    watchdog_ns = 0.0;
+    foreach (test_names[i])
+      watchdog_ns += test_length_ns(test_names[i]);
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
     note($sformatf("test %s, clk_core period %0.3f ns", test_name, core_period));
 
@@ -410,7 +482,9 @@
       drive_reset(order[i], 1'b1);
     end
 
-    tests.run(test_name);
+    foreach (test_names[i])
+      tests.run(test_names[i]);
+    status.check();
 
     finished = 1'b1;
     if (errors == 0)
--- a/tb/nbr_tb_axi_pkg.sv
+++ b/tb/nbr_tb_axi_pkg.sv
@@ -39,6 +39,7 @@
     axi_request reads [$];
     axi_request write_now;
     axi_request read_now;
+    axi_request status_reads [$];
     int write_phase;          // 0 idle, 1 address and data, 2 response
     int read_phase;
     bit address_done;
@@ -213,6 +214,8 @@
                            read_now.address, edges_after_reset));
           read_ready_reported = 1'b0;
           read_now.taken_ns = $realtime;
+          if ({read_now.address[15:2], 2'b00} == REG_LINK_STATUS)
+            status_reads.push_back(read_now);
           arvalid = 1'b0;
           read_phase = 2;
           read_delay = int'($urandom_range(response_delay_max));
--- a/tb/nbr_tb_host_pkg.sv
+++ b/tb/nbr_tb_host_pkg.sv
@@ -210,9 +210,11 @@
       return int'(8'(credit[port] - sent[port]));
     endfunction
 
-    // rst_ctl_n clears the session number; the next link reset makes it 1.
-    function void ctl_reset_event();
-      session = '0;
+    // rst_ctl_n clears the session number; the next link reset makes it 1. A
+    // link reset still in progress makes it 1 when it ends.
+    function void ctl_reset_event(bit link_reset);
+      session = link_reset ? 10'd1 : 10'd0;
+      bridge_rx.session = session;
       session_known = 1'b1;
     endfunction
 
@@ -847,8 +849,10 @@
         void'(init_answer_due.pop_front());
         void'(bridge_rx.receive(flit, 1'b1));
         start_words(flit_pack(flit), 4, null, FLIT_INIT);
-        if (flit.seq == session)
+        if (flit.seq == session) begin
           own_init_sent = 1'b1;
+          own_answer_ns.push_back($realtime);
+        end
         else begin
           stale_answers++;
           note($sformatf("INIT answer with old session %0d on the link", flit.seq));
--- a/tb/nbr_tb_pkg.sv
+++ b/tb/nbr_tb_pkg.sv
@@ -68,6 +68,19 @@
   real reset_asserted_ns = -1.0;
   real reset_released_ns = -1.0;
   real pin_periods [5] = '{0.714, 1.0, 1.0, NAND_PERIOD, 1.428};
+  real ctl_pulse_start_ns = -1.0;        // a rst_ctl_n pulse placed inside a link-group pulse
+  real ctl_pulse_width_ns;
+
+  // PIN HISTORY FOR THE LINK_STATUS MODEL
+  real ctl_first_edge_ns = -1.0;
+  real link_fall_ns [$];                 // link_reset rose: the first link-group pin fell
+  real link_down_early_ns [$];           // second clk_hrx edge after each fall, or -1
+  real link_down_late_ns [$];            // third clk_hrx edge after each fall, or -1
+  int fall_hrx_edges [$];
+  int fall_open;                         // first fall still counting clk_hrx edges
+  real ctl_low_ns [$];
+  real ctl_high_ns [$];
+  real own_answer_ns [$];                // the host started an INIT answer with the current session
 
   function automatic string pin_name(int pin);
     case (pin)
--- a/tb/nbr_tb_status_pkg.sv
+++ b/tb/nbr_tb_status_pkg.sv
@@ -0,0 +1,218 @@
+package nbr_tb_status_pkg;
+  import nbr_model_pkg::*;
+  import nbr_tb_pkg::*;
+  import nbr_tb_axi_pkg::*;
+
+  localparam byte LOW = 0;
+  localparam byte HIGH = 1;
+  localparam byte UNKNOWN = 2;
+
+  // Pin edges closer than this to a clk_ctl edge may be taken by either edge.
+  localparam real TIE_NS = 0.0005;
+
+  // A clk_ctl reset is held inside the block for some cycles after the pin
+  // rises. Bit 1 is not judged in that window unless the link was up all along.
+  localparam int CTL_HOLD_EDGES = 16;
+
+  // LINK_STATUS REFERENCE
+  // The run's pin history and LINK_STATUS reads are replayed edge by edge of
+  // clk_ctl once the test has ended. sync[k] is link_up as synchronized into
+  // clk_ctl in the cycle that starts at edge k, and lost[k] is bit 1 in that
+  // cycle. A read whose address is taken at edge k returns both, and clears
+  // bit 1 at edge k + 1 unless that edge sets it.
+  class link_status_model;
+    byte sync [];
+    byte lost [];
+    bit clear [];
+    int edges;
+    int conflicts;
+
+    function int edge_after(real time_ns, real margin_ns);
+      return int'($floor((time_ns + margin_ns - ctl_first_edge_ns) / pin_periods[4])) + 1;
+    endfunction
+
+    function int edge_at(real time_ns);
+      return int'($floor((time_ns - ctl_first_edge_ns) / pin_periods[4] + 0.5));
+    endfunction
+
+    function real edge_time(int k);
+      return ctl_first_edge_ns + k * pin_periods[4];
+    endfunction
+
+    function int bounded(int k);
+      return k < edges ? k : edges - 1;
+    endfunction
+
+    // The link-group reset reaches the clk_hrx side at H2, the second clk_hrx
+    // edge after the pin falls (two plain flops), and link_up falls there or
+    // at H3. The synchronizer's first flop takes the fall at the next clk_ctl
+    // edge, F1, and the link reads down from F2. It can read up again no
+    // earlier than two edges after the bridge sampled the last word of the
+    // host's INIT answer.
+    function int first_taken(int fall);
+      return edge_after(link_down_early_ns[fall] < 0.0 ? link_fall_ns[fall] : link_down_early_ns[fall], -TIE_NS);
+    endfunction
+
+    function int last_taken(int fall);
+      return link_down_late_ns[fall] < 0.0 ? edges : edge_after(link_down_late_ns[fall], TIE_NS);
+    endfunction
+
+    function void mark_drops();
+      int early;
+      int late;
+      int rise;
+      real answer_ns;
+      foreach (link_fall_ns[i]) begin
+        early = first_taken(i);
+        late = last_taken(i);
+        rise = edges;
+        foreach (own_answer_ns[j])
+          if (own_answer_ns[j] > link_fall_ns[i]) begin
+            answer_ns = own_answer_ns[j] + 3.0 * pin_periods[1];
+            rise = edge_after(answer_ns, -TIE_NS) + 1;
+            break;
+          end
+        for (int k = early + 1; k <= bounded(late); k++)
+          if (sync[k] != LOW)
+            sync[k] = UNKNOWN;
+        for (int k = late + 1; k < rise && k < edges; k++)
+          sync[k] = LOW;
+      end
+    endfunction
+
+    function void conflict(int k, string text);
+      conflicts++;
+      if (conflicts <= 5)
+        fail($sformatf("LINK_STATUS[0] at %0.3f ns %s", edge_time(k), text));
+    endfunction
+
+    // A read of bit 0 fixes the synchronized link_up of its cycle, and the
+    // link moves only at a link reset and once after it.
+    function void take_reading(int k, logic value);
+      int last;
+      int first;
+      if (value !== 1'b0 && value !== 1'b1)
+        return;
+      if (value === 1'b1) begin
+        last = edges - 1;
+        foreach (link_fall_ns[i])
+          if (first_taken(i) >= k) begin
+            last = bounded(first_taken(i));
+            break;
+          end
+        for (int m = k; m <= last; m++)
+          if (sync[m] == LOW) begin
+            conflict(m, "read 0 after a read of 1 with no link reset between");
+            break;
+          end else
+            sync[m] = HIGH;
+      end else begin
+        first = 0;
+        foreach (link_fall_ns[i])
+          if (last_taken(i) + 1 <= k)
+            first = last_taken(i) + 1;
+        for (int m = k; m >= first; m--)
+          if (sync[m] == HIGH) begin
+            conflict(m, "read 1 before a read of 0 with no link reset between");
+            break;
+          end else
+            sync[m] = LOW;
+      end
+    endfunction
+
+    function bit ctl_in_reset(real time_ns);
+      foreach (ctl_low_ns[i])
+        if (time_ns >= ctl_low_ns[i] - TIE_NS && (i >= ctl_high_ns.size() || time_ns < ctl_high_ns[i] + TIE_NS))
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function bit ctl_held(real time_ns);
+      foreach (ctl_high_ns[i])
+        if (time_ns >= ctl_high_ns[i] && time_ns <= ctl_high_ns[i] + CTL_HOLD_EDGES * pin_periods[4])
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // Set wins over the clear of a read.
+    function void run_bit();
+      byte kept;
+      real time_ns;
+      lost[0] = UNKNOWN;
+      for (int k = 1; k < edges; k++) begin
+        time_ns = edge_time(k);
+        kept = clear[k] ? LOW : lost[k - 1];
+        if (ctl_in_reset(time_ns))
+          lost[k] = LOW;
+        else if (ctl_held(time_ns))
+          lost[k] = (sync[k - 1] == HIGH && lost[k - 1] == LOW) ? LOW : UNKNOWN;
+        else if (sync[k - 1] == LOW)
+          lost[k] = HIGH;
+        else if (sync[k - 1] == HIGH)
+          lost[k] = kept;
+        else
+          lost[k] = kept == HIGH ? HIGH : UNKNOWN;
+      end
+    endfunction
+
+    function string value_name(byte value);
+      return value == UNKNOWN ? "either" : $sformatf("%0d", value);
+    endfunction
+
+    function void check();
+      axi_request request;
+      int k;
+      int judged_up;
+      int judged_lost;
+      int reads;
+      if (ctl_first_edge_ns < 0.0 || axi.status_reads.size() == 0) begin
+        note("LINK_STATUS model: no reads to judge");
+        return;
+      end
+      edges = edge_at($realtime) + 2;
+      sync = new[edges];
+      lost = new[edges];
+      clear = new[edges];
+      foreach (sync[m])
+        sync[m] = UNKNOWN;
+      mark_drops();
+
+      // Bit 0 against the pins, then as a reading
+      foreach (axi.status_reads[i]) begin
+        request = axi.status_reads[i];
+        k = edge_at(request.taken_ns);
+        if (k + 1 < edges)
+          clear[k + 1] = 1'b1;
+        if (!request.done || request.lost || request.response !== RESP_OKAY)
+          continue;
+        reads++;
+        if (sync[k] != UNKNOWN) begin
+          judged_up++;
+          if (request.read_data[0] !== 1'(sync[k]))
+            fail($sformatf("LINK_STATUS read taken at %0.3f ns has bit 0 = %b, expected %0d", request.taken_ns,
+                           request.read_data[0], sync[k]));
+        end
+        take_reading(k, request.read_data[0]);
+      end
+
+      // Bit 1
+      run_bit();
+      foreach (axi.status_reads[i]) begin
+        request = axi.status_reads[i];
+        if (!request.done || request.lost || request.response !== RESP_OKAY)
+          continue;
+        k = edge_at(request.taken_ns);
+        if (lost[k] == UNKNOWN)
+          continue;
+        judged_lost++;
+        if (request.read_data[1] !== 1'(lost[k]))
+          fail($sformatf("LINK_STATUS read taken at %0.3f ns has bit 1 = %b, expected %s (link %s before, %s in its cycle)",
+                         request.taken_ns, request.read_data[1], value_name(lost[k]),
+                         value_name(k > 0 ? sync[k - 1] : UNKNOWN), value_name(sync[k])));
+      end
+      note($sformatf("LINK_STATUS model: %0d reads, bit 0 judged on %0d and bit 1 on %0d", reads, judged_up,
+                     judged_lost));
+    endfunction
+  endclass
+
+endpackage
--- a/tb/nbr_tb_tests_pkg.sv
+++ b/tb/nbr_tb_tests_pkg.sv
@@ -1810,6 +1810,216 @@
       final_checks(1'b1);
     endtask
 
+    // LINK LOST
+    task expect_status(logic link_up, logic lost, string what);
+      logic [31:0] data;
+      reg_read(REG_LINK_STATUS, data);
+      if (data[1:0] !== {lost, link_up})
+        fail($sformatf("%s: LINK_STATUS reads %b in bits 1:0, expected %b", what, data[1:0], {lost, link_up}));
+    endtask
+
+    function real ctl_edge_from(real after_ns);
+      return ctl_edge_ns + pin_periods[4] * $ceil((after_ns - ctl_edge_ns) / pin_periods[4]);
+    endfunction
+
+    // LINK_STATUS back to back until bit 0 has read 1 twice. A read that finds
+    // the link down must read 1 in bit 1, and so must the read after it: its
+    // clear meets the set of the last low cycle if the link came up at its
+    // data edge.
+    task poll_status(string what, output int down_reads);
+      logic [31:0] data;
+      logic previous_up;
+      int up_reads;
+      down_reads = 0;
+      up_reads = 0;
+      previous_up = 1'b1;
+      for (int i = 0; i < 400 && up_reads < 2; i++) begin
+        reg_read(REG_LINK_STATUS, data);
+        if (data[0] === 1'b1)
+          up_reads++;
+        else begin
+          down_reads++;
+          if (data[1] !== 1'b1)
+            fail($sformatf("%s: LINK_STATUS reads %b in bits 1:0 with the link down", what, data[1:0]));
+        end
+        if (previous_up === 1'b0 && data[1] !== 1'b1)
+          fail($sformatf("%s: LINK_STATUS reads %b in bits 1:0 after a read of the link down", what, data[1:0]));
+        previous_up = data[0];
+      end
+      if (up_reads < 2)
+        fail($sformatf("%s: LINK_STATUS did not show the link up within 400 reads", what));
+    endtask
+
+    // The link-group reset reaches the clk_hrx side at H2, the second clk_hrx
+    // edge after the pin falls, and link_up falls there or at H3. The pin
+    // falls 0.5 ns before H1, with H2 0.1 to 0.33 ns after clk_ctl edge F0, so
+    // that either fall is taken at F1 and the link reads down from F2. A read
+    // with its address at F1 still finds the link up; at F2 it finds it down
+    // with bit 1 not yet set, and its clear at F3 meets the first set, which
+    // wins; at F3 it finds bit 1 set.
+    task aimed_read(int aim, int pin);
+      logic [1:0] expected [3] = '{2'b01, 2'b00, 2'b10};
+      logic [31:0] data;
+      axi_request request;
+      real start_ns;
+      real f0_ns;
+      real h2_ns;
+      real target_ns;
+      bit placed;
+      int ups;
+      expect_status(1'b1, 1'b0, "before the aimed read");
+      start_ns = ctl_edge_from($realtime + 20.0);
+      placed = 1'b0;
+      for (int k = 0; k < 7 && !placed; k++) begin
+        f0_ns = start_ns + k * pin_periods[4];
+        h2_ns = next_hrx_edge(f0_ns + 0.1);
+        placed = h2_ns <= f0_ns + 0.33;
+      end
+      if (!placed)
+        fail($sformatf("no placement against clk_hrx for the read aimed at F%0d", aim));
+      target_ns = f0_ns + aim * pin_periods[4];
+      request = axi.post_read(REG_LINK_STATUS);
+      request.earliest_ns = target_ns;
+      ups = host.link_ups;
+      reset_start_ns = h2_ns - 1.5;
+      reset_width_ns = 4.0;
+      pulse_reset(pin, 0);
+      reset_start_ns = -1.0;
+      reset_width_ns = 0.0;
+      axi.wait_done(request);
+      if (request.lost || request.taken_ns < target_ns - 0.01 || request.taken_ns > target_ns + 0.01)
+        fail($sformatf("read aimed at F%0d (%0.3f ns) taken at %0.3f ns", aim, target_ns, request.taken_ns));
+      else if (request.read_data[1:0] !== expected[aim - 1])
+        fail($sformatf("read with its address at F%0d of a %s drop reads %b in bits 1:0, expected %b", aim,
+                       pin_name(pin), request.read_data[1:0], expected[aim - 1]));
+      else
+        note($sformatf("read with its address at F%0d (%0.3f ns) reads %b in bits 1:0", aim, request.taken_ns,
+                       request.read_data[1:0]));
+      reg_read(REG_LINK_STATUS, data);
+      if (data[1] !== 1'b1)
+        fail($sformatf("read after the one aimed at F%0d reads %b in bits 1:0", aim, data[1:0]));
+      wait_link_up(ups, 5000.0);
+      #(30.0);
+      expect_status(1'b1, 1'b1, "first read with the link up again");
+      expect_status(1'b1, 1'b0, "second read with the link up again");
+    endtask
+
+    task test_link_lost();
+      logic [31:0] data;
+      axi_request request;
+      real start_ns;
+      int down_reads;
+      int answers;
+      int ups;
+      axi.response_delay_max = 0;
+
+      note("link up throughout");
+      if (axi.status_reads.size() == 0)
+        expect_status(1'b1, 1'b1, "first read, with the link down since the clk_ctl reset");
+      else
+        reg_read(REG_LINK_STATUS, data);
+      for (int p = 0; p < 4; p++)
+        issue_pair(p, 90, 1'(p % 2));
+      for (int i = 0; i < 40; i++) begin
+        expect_status(1'b1, 1'b0, "link up throughout");
+        case (i % 4)
+          1: reg_check(REG_ID);
+          2: reg_read(REG_CRC_ERRORS, data);
+          3: #(1.0 * $urandom_range(40));
+          default: ;
+        endcase
+      end
+      wait_quiet(20000.0, "reads with the link up");
+      expect_status(1'b1, 1'b0, "after traffic with the link up");
+
+      note("drop and recovery between two reads");
+      for (int pin = 0; pin < 4; pin++) begin
+        ups = host.link_ups;
+        pulse_reset(pin, 1 + 3 * pin);
+        wait_link_up(ups, 5000.0);
+        #(20.0 + 50.0 * pin);
+        reg_check(REG_ID);
+        reg_write(REG_LINK_STATUS, 32'h0);
+        reg_read(REG_FRAMING_ERRORS, data);
+        expect_status(1'b1, 1'b1, $sformatf("first read after a %s pulse", pin_name(pin)));
+        expect_status(1'b1, 1'b0, $sformatf("second read after a %s pulse", pin_name(pin)));
+      end
+
+      note("drop held across reads");
+      ups = host.link_ups;
+      host.drop_inits = 3;
+      pulse_reset(1, 4);
+      #(10.0);
+      poll_status("drop held", down_reads);
+      note($sformatf("%0d reads found the link down", down_reads));
+      if (down_reads < 8)
+        fail($sformatf("only %0d reads while the link was held down", down_reads));
+      expect_status(1'b1, 1'b0, "after the held drop");
+      wait_link_up(ups, 5000.0);
+      if (host.drop_inits != 0)
+        fail("the bridge's INITs were not lost");
+
+      note("reads aimed at the first cycles of a drop");
+      for (int aim = 1; aim <= 3; aim++)
+        aimed_read(aim, aim - 1);
+
+      note("clk_ctl reset with the link up");
+      expect_status(1'b1, 1'b0, "before the clk_ctl reset");
+      pulse_reset(4, 3);
+      registers_reset();
+      expect_status(1'b1, 1'b0, "first read after a clk_ctl reset with the link up");
+
+      note("clk_ctl reset after a drop with no read");
+      ups = host.link_ups;
+      pulse_reset(2, 2);
+      wait_link_up(ups, 5000.0);
+      #(30.0);
+      pulse_reset(4, 2);
+      registers_reset();
+      expect_status(1'b1, 1'b0, "first read after a clk_ctl reset that followed a drop");
+
+      note("clk_ctl reset inside a link reset");
+      ups = host.link_ups;
+      start_ns = $realtime;
+      ctl_pulse_start_ns = start_ns + 20.0;
+      ctl_pulse_width_ns = 6.0;
+      request = axi.post_read(REG_LINK_STATUS);
+      request.earliest_ns = start_ns + 28.0;
+      reset_width_ns = 80.0;
+      pulse_reset(0, 0);
+      reset_width_ns = 0.0;
+      registers_reset();
+      axi.wait_done(request);
+      if (request.lost || request.taken_ns > $realtime)
+        fail("LINK_STATUS read after the clk_ctl reset lost or late");
+      else if (request.read_data[1:0] !== 2'b10)
+        fail($sformatf("first read after a clk_ctl reset inside a link reset reads %b in bits 1:0, expected 10",
+                       request.read_data[1:0]));
+      wait_link_up(ups, 5000.0);
+      #(30.0);
+      expect_status(1'b1, 1'b1, "first read with the link up after the clk_ctl reset");
+      expect_status(1'b1, 1'b0, "second read with the link up after the clk_ctl reset");
+
+      note("link recoveries swept against back-to-back reads");
+      for (int round = 0; round < 12; round++) begin
+        ups = host.link_ups;
+        answers = own_answer_ns.size();
+        pulse_reset(round % 4, 1);
+        start_ns = $realtime;
+        while (own_answer_ns.size() == answers && $realtime < start_ns + 3000.0)
+          #(1.0);
+        #(pin_periods[4] * (round % 4) + 0.1 * $urandom_range(10));
+        poll_status($sformatf("recovery %0d", round), down_reads);
+        wait_link_up(ups, 5000.0);
+        expect_status(1'b1, 1'b0, $sformatf("after recovery %0d", round));
+      end
+
+      axi.response_delay_max = 2;
+      for (int p = 0; p < PORTS; p++)
+        issue_pair(p, 91, 1'(p % 2));
+      final_checks(1'b0);
+    endtask
+
     task run(string name);
       test_name = name;
       for (int p = 0; p < PORTS; p++)
@@ -1828,6 +2038,7 @@
         "buffer": test_buffer();
         "sessions": test_sessions();
         "chunks": test_chunks();
+        "link_lost": test_link_lost();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
